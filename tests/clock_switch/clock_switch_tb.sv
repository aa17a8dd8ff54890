// ----------------------------------------------------------------------------
// clock_switch_tb.sv    Rate mux switching testbench
// ----------------------------------------------------------------------------

`timescale 1ps/1ps

module clock_switch_tb;

  localparam int FULL_HALF_PERIOD    = 625;
  localparam int REDUCED_HALF_PERIOD = 1000;
  localparam int SETTLE_TIME         = 34000;
  localparam int RANDOM_CHANGES      = 60;

  logic   clk_full;
  logic   clk_reduced;
  logic   rate_sel;
  logic   rst_n;
  logic   pclk;
  logic   presetn;
  logic   scan_clk;
  logic   test_mode;
  logic   sched_clock;
  logic   apb_clock;
  logic   sched_reset;
  logic   apb_reset;
  logic   rate_selected;
  integer seed;
  integer log_file;
  string  log_name;

  csched_clocking dut (
    .clk_full      (clk_full),
    .clk_reduced   (clk_reduced),
    .rate_sel      (rate_sel),
    .rst_n         (rst_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .scan_clk      (scan_clk),
    .test_mode     (test_mode),
    .sched_clock   (sched_clock),
    .apb_clock     (apb_clock),
    .sched_reset   (sched_reset),
    .apb_reset     (apb_reset),
    .rate_selected (rate_selected)
  );

  // ==========================================================================
  // Random power-up state
  // ==========================================================================

  // Every mux flop and gate latch starts from a random value, because the mux
  // has no reset and must settle on its own.
  task automatic power_up;
    dut.selection                           = $random(seed);
    dut.u_rate_sync.stage                   = $random(seed);
    dut.u_full_seen_sync.stage              = $random(seed);
    dut.u_full_enable_sync.stage            = $random(seed);
    dut.u_reduced_enable_sync.stage         = $random(seed);
    dut.u_sched_reset_sync.u_sync.stage     = $random(seed);
    dut.u_apb_reset_sync.u_sync.stage       = $random(seed);
    dut.u_full_gate.u_icg.enable_latched    = $random(seed);
    dut.u_reduced_gate.u_icg.enable_latched = $random(seed);
  endtask

  // ==========================================================================
  // Source clocks
  // ==========================================================================

  initial begin
    clk_full = 1'b0;
    #($urandom(seed) % (2 * FULL_HALF_PERIOD));
    forever begin
      #FULL_HALF_PERIOD clk_full = ~clk_full;
    end
  end

  initial begin
    clk_reduced = 1'b0;
    #($urandom(seed) % (2 * REDUCED_HALF_PERIOD));
    forever begin
      #REDUCED_HALF_PERIOD clk_reduced = ~clk_reduced;
    end
  end

  initial begin
    pclk     = 1'b0;
    scan_clk = 1'b0;
    forever begin
      #5000 pclk = ~pclk;
    end
  end

  // ==========================================================================
  // Log
  // ==========================================================================

  always @(sched_clock) begin
    $fdisplay(log_file, "E %0t %b", $time, sched_clock);
  end

  always @(rate_sel) begin
    $fdisplay(log_file, "R %0t %b", $time, rate_sel);
  end

  always @(dut.full_enable or dut.reduced_enable) begin
    if (dut.full_enable !== 1'b0 && dut.reduced_enable !== 1'b0) begin
      $fdisplay(log_file, "BOTH %0t", $time);
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  task automatic hold_rate(input logic value, input int duration);
    rate_sel = value;
    #duration;
  endtask

  int interval;
  int kind;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("log=%s", log_name)) begin
      log_name = "clock_switch.log";
    end
    log_file = $fopen(log_name, "w");
    $fdisplay(log_file, "SEED %0d", seed);

    test_mode = 1'b0;
    rst_n     = 1'b0;
    presetn   = 1'b0;
    rate_sel  = $random(seed);
    #1;
    power_up();

    #(SETTLE_TIME - 2);
    $fdisplay(log_file, "SETTLED %0t", $time);

    // Full, reduced, full while idle
    hold_rate(1'b0, 400000);
    rst_n   = 1'b1;
    presetn = 1'b1;
    hold_rate(1'b1, 400000);
    hold_rate(1'b0, 400000);

    // Return pulses swept across the whole switch, from each rate
    for (int width = 250; width <= 24000; width += 250) begin
      hold_rate(~rate_sel, width);
      hold_rate(~rate_sel, 100000);
      hold_rate(~rate_sel, 100000);
    end

    // Random changes during a switch and pulses shorter than 16 clk_reduced cycles
    for (int change = 0; change < RANDOM_CHANGES; change++) begin
      kind = $urandom(seed) % 10;
      if (kind < 4) begin
        interval = 100 + $urandom(seed) % 31900;
      end else if (kind < 7) begin
        interval = 32000 + $urandom(seed) % 48000;
      end else begin
        interval = 150000 + $urandom(seed) % 250000;
      end
      hold_rate(~rate_sel, interval);
    end

    hold_rate(~rate_sel, 400000);
    $fdisplay(log_file, "END %0t", $time);
    $fclose(log_file);
    $finish;
  end

endmodule
