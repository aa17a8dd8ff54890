// ----------------------------------------------------------------------------
// netlist_cells.sv    Sequential cell models for netlist simulation
// ----------------------------------------------------------------------------

`timescale 1ps/1ps

// These replace the kit's sequential models, whose state sits in a UDP that a
// testbench cannot preset. Outputs follow the state after 20 ps, because with
// zero-delay clock buffers a leaf on a deeper branch would otherwise take its
// neighbour's new value. The kit's combinational models are used as they are.

// ============================================================================
// Scan flops
// ============================================================================

module SDFHx1_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output QN;
  input  D, SE, SI, CLK;

  reg state;

  always @(posedge CLK) begin
    if (CLK === 1'b1)
      state <= SE ? SI : D;
    else if (state !== (SE ? SI : D))
      state <= 1'bx;
  end

  assign #20 QN = ~state;
endmodule

module SDFHx2_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output QN;
  input  D, SE, SI, CLK;

  reg state;

  always @(posedge CLK) begin
    if (CLK === 1'b1)
      state <= SE ? SI : D;
    else if (state !== (SE ? SI : D))
      state <= 1'bx;
  end

  assign #20 QN = ~state;
endmodule

module SDFHx3_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output QN;
  input  D, SE, SI, CLK;

  reg state;

  always @(posedge CLK) begin
    if (CLK === 1'b1)
      state <= SE ? SI : D;
    else if (state !== (SE ? SI : D))
      state <= 1'bx;
  end

  assign #20 QN = ~state;
endmodule

module SDFHx4_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output QN;
  input  D, SE, SI, CLK;

  reg state;

  always @(posedge CLK) begin
    if (CLK === 1'b1)
      state <= SE ? SI : D;
    else if (state !== (SE ? SI : D))
      state <= 1'bx;
  end

  assign #20 QN = ~state;
endmodule

// ============================================================================
// Plain flops
// ============================================================================

module DFFHQNx1_ASAP7_75t_R (QN, D, CLK);
  output QN;
  input  D, CLK;

  reg state;

  always @(posedge CLK) begin
    if (CLK === 1'b1)
      state <= D;
    else if (state !== D)
      state <= 1'bx;
  end

  assign #20 QN = ~state;
endmodule

module DFFLQx4_ASAP7_75t_R (Q, D, CLK);
  output Q;
  input  D, CLK;

  reg state;

  always @(negedge CLK) begin
    if (CLK === 1'b0)
      state <= D;
    else if (state !== D)
      state <= 1'bx;
  end

  assign #20 Q = state;
endmodule

// ============================================================================
// Latches
// ============================================================================

// Lockup latch, transparent while CLK is low
module DLLx1_ASAP7_75t_R (Q, D, CLK);
  output Q;
  input  D, CLK;

  reg state;

  always @(CLK or D) begin
    if (CLK === 1'b0)
      state = D;
    else if (CLK !== 1'b1 && state !== D)
      state = 1'bx;
  end

  assign #20 Q = state;
endmodule

// Clock gate, enable latched while CLK is low
module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input  ENA, SE, CLK;

  reg enable;

  always @(CLK or ENA or SE) begin
    if (CLK === 1'b0)
      enable = ENA | SE;
    else if (CLK !== 1'b1 && enable !== (ENA | SE))
      enable = 1'bx;
  end

  assign GCLK = CLK & enable;
endmodule
