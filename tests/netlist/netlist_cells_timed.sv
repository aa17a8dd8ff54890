// ----------------------------------------------------------------------------
// netlist_cells_timed.sv    Sequential cell and macro models for SDF runs
// ----------------------------------------------------------------------------

`timescale 1ps/1ps

// Icarus ignores $setup, $hold and $width as well as the TIMINGCHECK entries
// of an SDF. The checks are therefore written out here, and each instance
// takes its limits from the SDF as parameters that the netlist copy sets.
// A limit word holds four signed 16-bit limits in ps, from the top: setup
// with rising data, setup with falling data, hold with rising data, hold with
// falling data. A width word holds the least high and low phase in ps. The
// widths are checked once on each clock net, against the largest limit of
// the pins on it.

// ============================================================================
// Checks
// ============================================================================

// A data change inside the window from SETUP before to HOLD after the active
// clock edge is reported, with the larger limit of the two data directions.
// The checks are built from delayed copies of the pins, so that a process
// wakes only for a data change or a violation. Icarus implements $time as a
// VPI call, and a process on every clock edge of every cell would cost far
// more than the cells. Generate blocks are avoided because Icarus elaborates
// them in a time that grows with the square of their instances. Changes from
// or to an unknown value are not reported.
module netlist_setup_hold #(
  parameter int          WIDTH   = 1,
  parameter bit          FALLING = 1'b0,
  parameter logic [63:0] LIMITS  = '0
) (
  input logic             clock,
  input logic [WIDTH-1:0] data,
  input logic             enable
);

  localparam int SETUP_RISE = $signed(LIMITS[63:48]);
  localparam int SETUP_FALL = $signed(LIMITS[47:32]);
  localparam int HOLD_RISE  = $signed(LIMITS[31:16]);
  localparam int HOLD_FALL  = $signed(LIMITS[15:0]);
  localparam int SETUP      = SETUP_RISE > SETUP_FALL ? SETUP_RISE : SETUP_FALL;
  localparam int HOLD       = HOLD_RISE > HOLD_FALL ? HOLD_RISE : HOLD_FALL;
  localparam int REPORTS    = 10;

  // Part of the window before the edge, from SETUP to BEFORE_END, and part
  // after it, from AFTER_START to HOLD
  localparam int  BEFORE_END  = HOLD < 0 ? -HOLD : 0;
  localparam int  AFTER_START = SETUP < 0 ? -SETUP : 0;
  localparam int  SETUP_DELAY = SETUP > 0 ? SETUP : 0;
  localparam int  HOLD_DELAY  = HOLD > 0 ? HOLD : 0;
  localparam bit  EARLY       = SETUP > BEFORE_END;
  localparam bit  LATE        = HOLD > AFTER_START;

  wire              active = FALLING ? !clock : clock;
  wire              edge_seen;
  wire              opened;
  wire              closed;
  wire [WIDTH-1:0]  start_copy;
  wire [WIDTH-1:0]  end_copy;
  logic [WIDTH-1:0] previous;
  int               reports = 0;

  task automatic report(input string kind);
    if (reports < REPORTS)
      $display("TIMING %0t %s %m", $time, kind);
    reports++;
  endtask

  // A copy delayed by d equals the pin only when the pin has not moved for
  // d, so a change in the early part leaves the two copies different
  assign #1             edge_seen  = active;
  assign #(SETUP_DELAY) start_copy = data;
  assign #(BEFORE_END)  end_copy   = data;

  wire moved = end_copy !== start_copy && ^end_copy !== 1'bx && ^start_copy !== 1'bx;
  wire early_fail = EARLY && active === 1'b1 && edge_seen === 1'b0 && enable === 1'b1 && moved;

  always @(posedge early_fail)
    report("setup");

  // The late part is open while the edge, delayed by its start, has arrived
  // and the edge, delayed by HOLD, has not
  assign #(AFTER_START) opened = active;
  assign #(HOLD_DELAY)  closed = active;

  always @(data) begin
    if (LATE && opened === 1'b1 && closed === 1'b0 && enable === 1'b1 && ^previous !== 1'bx && ^data !== 1'bx)
      report("hold");
    previous = data;
  end

  final begin
    if (reports > REPORTS)
      $display("TIMING total %m %0d", reports);
  end

endmodule

// Least high and low phase of a clock pin. A phase copy rises only once the
// phase has lasted its limit and falls 2 ps after the phase ends, so it is
// still low at the end of a short phase, and still high for 1 ps after the
// end of a long one.
module netlist_pulse_width #(
  parameter logic [31:0] LIMITS = '0
) (
  input logic clock
);

  localparam int HIGH    = LIMITS[31:16];
  localparam int LOW     = LIMITS[15:0];
  localparam int REPORTS = 10;

  wire clock_late;
  wire long_high;
  wire long_low;
  int  reports = 0;

  assign #1          clock_late = clock;
  assign #(HIGH, 2)  long_high  = clock === 1'b1;
  assign #(LOW, 2)   long_low   = clock === 1'b0;

  wire short_high = HIGH > 0 && clock === 1'b0 && clock_late === 1'b1 && !long_high;
  wire short_low  = LOW > 0 && clock === 1'b1 && clock_late === 1'b0 && !long_low;

  always @(posedge short_high) begin
    if (reports < REPORTS)
      $display("TIMING %0t high %m", $time);
    reports++;
  end

  always @(posedge short_low) begin
    if (reports < REPORTS)
      $display("TIMING %0t low %m", $time);
    reports++;
  end

  final begin
    if (reports > REPORTS)
      $display("TIMING total %m %0d", reports);
  end

endmodule

// ============================================================================
// Wires
// ============================================================================

// Carries the delay of one INTERCONNECT entry, from a driver to one load pin.
// Icarus can place its own interconnect delays only between two ports of one
// scope, and the netlist copy splits the block into groups of cells.
module netlist_wire (Y, A);
  output Y;
  input  A;

  buf (Y, A);

  specify
    (A => Y) = 0;
  endspecify
endmodule

// ============================================================================
// Scan flops
// ============================================================================

// The 9,600 scan flops check their own window inside the clock process that
// they run anyway, so a clock edge costs one extra event. The window covers
// the input that the scan multiplexer selects, with the larger limits of D
// and SI. SE is held by the mode and only a change of it is reported.
`define NETLIST_SCAN_FLOP(name) \
module name #( \
  parameter logic [63:0] D_LIMITS  = '0, \
  parameter logic [63:0] SE_LIMITS = '0, \
  parameter logic [63:0] SI_LIMITS = '0 \
) (QN, D, SE, SI, CLK); \
  output QN; \
  input  D, SE, SI, CLK; \
  localparam int SETUP_D     = $signed(D_LIMITS[63:48]) > $signed(D_LIMITS[47:32]) ? \
                               $signed(D_LIMITS[63:48]) : $signed(D_LIMITS[47:32]); \
  localparam int SETUP_SI    = $signed(SI_LIMITS[63:48]) > $signed(SI_LIMITS[47:32]) ? \
                               $signed(SI_LIMITS[63:48]) : $signed(SI_LIMITS[47:32]); \
  localparam int HOLD_D      = $signed(D_LIMITS[31:16]) > $signed(D_LIMITS[15:0]) ? \
                               $signed(D_LIMITS[31:16]) : $signed(D_LIMITS[15:0]); \
  localparam int HOLD_SI     = $signed(SI_LIMITS[31:16]) > $signed(SI_LIMITS[15:0]) ? \
                               $signed(SI_LIMITS[31:16]) : $signed(SI_LIMITS[15:0]); \
  localparam int SETUP       = SETUP_D > SETUP_SI ? SETUP_D : SETUP_SI; \
  localparam int HOLD        = HOLD_D > HOLD_SI ? HOLD_D : HOLD_SI; \
  localparam int BEFORE_END  = HOLD < 0 ? -HOLD : 0; \
  localparam int AFTER_START = SETUP < 0 ? -SETUP : 0; \
  localparam int SETUP_DELAY = SETUP > 0 ? SETUP : 0; \
  localparam int HOLD_DELAY  = HOLD > 0 ? HOLD : 0; \
  localparam int REPORTS     = 10; \
  reg   state; \
  reg   window  = 1'b0; \
  reg   previous; \
  logic se_known = 1'b0; \
  int   reports = 0; \
  wire  selected = SE ? SI : D; \
  wire  start_copy; \
  wire  end_copy; \
  assign #(SETUP_DELAY) start_copy = selected; \
  assign #(BEFORE_END)  end_copy   = selected; \
  task automatic report(input string kind); \
    if (reports < REPORTS) \
      $display("TIMING %0t %s %m", $time, kind); \
    reports++; \
  endtask \
  always @(posedge CLK) begin \
    if (CLK === 1'b1) begin \
      state <= selected; \
      if (SETUP > BEFORE_END && end_copy !== start_copy && end_copy !== 1'bx && start_copy !== 1'bx) \
        report("setup"); \
      if (HOLD > AFTER_START) begin \
        if (AFTER_START > 0) \
          window <= #(AFTER_START) 1'b1; \
        else \
          window = 1'b1; \
        window <= #(HOLD_DELAY) 1'b0; \
      end \
    end else if (state !== selected) \
      state <= 1'bx; \
  end \
  always @(selected) begin \
    if (window && previous !== 1'bx && selected !== 1'bx) \
      report("hold"); \
    previous = selected; \
  end \
  initial begin \
    #0; \
    se_known = SE !== 1'bx; \
  end \
  always @(SE) begin \
    if (se_known) \
      report("scan_enable_moved"); \
    se_known = SE !== 1'bx; \
  end \
  final begin \
    if (reports > REPORTS) \
      $display("TIMING total %m %0d", reports); \
  end \
  assign QN = ~state; \
  specify \
    (CLK => QN) = 0; \
  endspecify \
endmodule

`NETLIST_SCAN_FLOP(SDFHx1_ASAP7_75t_R)
`NETLIST_SCAN_FLOP(SDFHx2_ASAP7_75t_R)
`NETLIST_SCAN_FLOP(SDFHx3_ASAP7_75t_R)
`NETLIST_SCAN_FLOP(SDFHx4_ASAP7_75t_R)

// ============================================================================
// Plain flops
// ============================================================================

module DFFHQNx1_ASAP7_75t_R #(
  parameter logic [63:0] D_LIMITS = '0
) (QN, D, CLK);
  output QN;
  input  D, CLK;

  reg state;

  always @(posedge CLK) begin
    if (CLK === 1'b1)
      state <= D;
    else if (state !== D)
      state <= 1'bx;
  end

  assign QN = ~state;

  netlist_setup_hold #(.LIMITS(D_LIMITS)) u_d (.clock(CLK), .data(D), .enable(1'b1));

  specify
    (CLK => QN) = 0;
  endspecify
endmodule

module DFFLQx4_ASAP7_75t_R #(
  parameter logic [63:0] D_LIMITS = '0
) (Q, D, CLK);
  output Q;
  input  D, CLK;

  reg state;

  always @(negedge CLK) begin
    if (CLK === 1'b0)
      state <= D;
    else if (state !== D)
      state <= 1'bx;
  end

  assign Q = state;

  netlist_setup_hold #(.FALLING(1'b1), .LIMITS(D_LIMITS)) u_d (.clock(CLK), .data(D), .enable(1'b1));

  specify
    (CLK => Q) = 0;
  endspecify
endmodule

// ============================================================================
// Latches
// ============================================================================

// Lockup latch, transparent while CLK is low and closed by its rising edge
module DLLx1_ASAP7_75t_R #(
  parameter logic [63:0] D_LIMITS = '0
) (Q, D, CLK);
  output Q;
  input  D, CLK;

  reg state;

  always @(CLK or D) begin
    if (CLK === 1'b0)
      state = D;
    else if (CLK !== 1'b1 && state !== D)
      state = 1'bx;
  end

  assign Q = state;

  netlist_setup_hold #(.LIMITS(D_LIMITS)) u_d (.clock(CLK), .data(D), .enable(1'b1));

  specify
    (CLK => Q) = 0;
    (D => Q) = 0;
  endspecify
endmodule

// Clock gate, enable latched while CLK is low
module ICGx1_ASAP7_75t_R #(
  parameter logic [63:0] ENA_LIMITS = '0,
  parameter logic [63:0] SE_LIMITS  = '0
) (GCLK, ENA, SE, CLK);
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

  netlist_setup_hold #(.LIMITS(ENA_LIMITS)) u_ena (.clock(CLK), .data(ENA), .enable(SE === 1'b0));
  netlist_setup_hold #(.LIMITS(SE_LIMITS))  u_se  (.clock(CLK), .data(SE),  .enable(ENA === 1'b0));

  specify
    (CLK => GCLK) = 0;
  endspecify
endmodule

// ============================================================================
// Macros
// ============================================================================

// The function comes from the macro models, renamed with a _core suffix in
// the work copy. A bus check takes the largest limit of its bits for both
// directions.
module fakeregfile_64x64 #(
  parameter logic [63:0] WMASK_LIMITS = '0,
  parameter logic [63:0] WDATA_LIMITS = '0,
  parameter logic [63:0] WADDR_LIMITS = '0,
  parameter logic [63:0] WEN_LIMITS   = '0,
  parameter logic [63:0] RADDR_LIMITS = '0,
  parameter logic [63:0] REN_LIMITS   = '0
) (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic        wen_in,
  input  logic [5:0]  raddr_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  output logic [63:0] rdata_out
);

  fakeregfile_64x64_core u_core (
    .rclk      (rclk),
    .wclk      (wclk),
    .ren_in    (ren_in),
    .wen_in    (wen_in),
    .raddr_in  (raddr_in),
    .waddr_in  (waddr_in),
    .wdata_in  (wdata_in),
    .wmask_in  (wmask_in),
    .rdata_out (rdata_out)
  );

  netlist_setup_hold #(.WIDTH(64), .LIMITS(WMASK_LIMITS)) u_wmask (.clock(wclk), .data(wmask_in), .enable(1'b1));
  netlist_setup_hold #(.WIDTH(64), .LIMITS(WDATA_LIMITS)) u_wdata (.clock(wclk), .data(wdata_in), .enable(1'b1));
  netlist_setup_hold #(.WIDTH(6),  .LIMITS(WADDR_LIMITS)) u_waddr (.clock(wclk), .data(waddr_in), .enable(1'b1));
  netlist_setup_hold #(.LIMITS(WEN_LIMITS))               u_wen   (.clock(wclk), .data(wen_in),   .enable(1'b1));
  netlist_setup_hold #(.WIDTH(6),  .LIMITS(RADDR_LIMITS)) u_raddr (.clock(rclk), .data(raddr_in), .enable(1'b1));
  netlist_setup_hold #(.LIMITS(REN_LIMITS))               u_ren   (.clock(rclk), .data(ren_in),   .enable(1'b1));

  specify
    (rclk *> rdata_out) = 0;
  endspecify

endmodule

module fakeram7_256x34 #(
  parameter logic [63:0] WD_LIMITS   = '0,
  parameter logic [63:0] ADDR_LIMITS = '0,
  parameter logic [63:0] CE_LIMITS   = '0,
  parameter logic [63:0] WE_LIMITS   = '0
) (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [33:0] wd_in,
  output logic [33:0] rd_out
);

  fakeram7_256x34_core u_core (
    .clk     (clk),
    .ce_in   (ce_in),
    .we_in   (we_in),
    .addr_in (addr_in),
    .wd_in   (wd_in),
    .rd_out  (rd_out)
  );

  netlist_setup_hold #(.WIDTH(34), .LIMITS(WD_LIMITS))  u_wd   (.clock(clk), .data(wd_in),   .enable(1'b1));
  netlist_setup_hold #(.WIDTH(8), .LIMITS(ADDR_LIMITS)) u_addr (.clock(clk), .data(addr_in), .enable(1'b1));
  netlist_setup_hold #(.LIMITS(CE_LIMITS))              u_ce   (.clock(clk), .data(ce_in),   .enable(1'b1));
  netlist_setup_hold #(.LIMITS(WE_LIMITS))              u_we   (.clock(clk), .data(we_in),   .enable(1'b1));

  specify
    (clk *> rd_out) = 0;
  endspecify

endmodule
