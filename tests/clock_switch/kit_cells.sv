// ----------------------------------------------------------------------------
// kit_cells.sv    Behavioural clock gate and OR for simulation
// ----------------------------------------------------------------------------

`timescale 1ps/1ps

module ICGx1_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latched;

  // Latch transparent while CLK is low
  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign #15 GCLK = CLK & enable_latched;

endmodule

module OR2x2_ASAP7_75t_L (
  input  logic A,
  input  logic B,
  output logic Y
);

  assign #12 Y = A | B;

endmodule
