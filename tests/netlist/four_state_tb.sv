// ----------------------------------------------------------------------------
// four_state_tb.sv    Unknown-value check of the netlist after reset
// ----------------------------------------------------------------------------

`timescale 1ps/1ps

module four_state_tb;

  `include "netlist_bench.svh"

  localparam int RST_N_MINIMUM   = 160000;
  localparam int PRESETN_MINIMUM = 80000;
  localparam int CHUNKS          = 6;
  localparam int GRANT_TIMEOUT   = 2000;

  // ==========================================================================
  // Output check
  // ==========================================================================

  logic sched_checked = 1'b0;
  logic apb_checked   = 1'b0;
  int   checks        = 0;
  int   unknowns      = 0;

  task automatic unknown(input string name, input logic [39:0] value);
    unknowns++;
    if (unknowns <= 20)
      $fdisplay(log_file, "X %0t %s %h", $time, name, value);
  endtask

  always @(desc_ready or grant_valid or grant_data or scan_out or sched_checked or posedge sched_clock) begin
    if (sched_checked) begin
      checks++;
      if ($isunknown(desc_ready))
        unknown("desc_ready", desc_ready);
      if ($isunknown(grant_valid))
        unknown("grant_valid", grant_valid);
      if (grant_valid === 1'b1 && $isunknown(grant_data))
        unknown("grant_data", grant_data);
      if ($isunknown(scan_out))
        unknown("scan_out", scan_out);
    end
  end

  always @(apb_pready or apb_pslverr or apb_prdata or apb_checked or posedge pclk) begin
    if (apb_checked) begin
      checks++;
      if ($isunknown(apb_pready))
        unknown("apb_pready", apb_pready);
      if ($isunknown(apb_pslverr))
        unknown("apb_pslverr", apb_pslverr);
      if (apb_pready === 1'b1 && $isunknown(apb_prdata))
        unknown("apb_prdata", apb_prdata);
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  logic [31:0] data;
  logic [39:0] grant;
  logic        error;
  int          waited;

  initial begin
    open_log();
    if (!$value$plusargs("rate=%d", rate_sel))
      rate_sel = 1'b0;

    // The rate mux has no reset and settles from any state, but its flops
    // would stay unknown here forever. They start at 0 instead.
    preset_mux_flops();

    // Resets at their minimum lengths, with a read as soon as the bridge is out
    fork
      begin
        #PRESETN_MINIMUM;
        presetn     = 1'b1;
        apb_checked = 1'b1;
        $fdisplay(log_file, "PRESETN %0t", $time);
        apb_access(1'b0, ID_ADDRESS, 32'h0, data, error);
      end
      begin
        #RST_N_MINIMUM;
        rst_n         = 1'b1;
        sched_checked = 1'b1;
        $fdisplay(log_file, "RST_N %0t", $time);
      end
    join

    // Traffic
    wait_drain_end();
    apb_write(TREE_MASK_ADDRESS, 32'h0000_0001);
    send_descriptor(8'd7, 16'(CHUNKS), 16'h0001, 8'd2);
    grant_ready = 1'b1;
    waited = 0;
    while (grants.size() < CHUNKS && waited < GRANT_TIMEOUT) begin
      @(posedge sched_clock);
      waited++;
    end
    #DRIVE_DELAY;
    grant_ready = 1'b0;
    if (grants.size() < CHUNKS)
      bench_error($sformatf("%0d of %0d grants", grants.size(), CHUNKS));
    foreach (grants[index]) begin
      grant = grants[index];
      completions.push_back(grant[21:12]);
    end
    wait_sched_cycles(CHUNKS + 40);

    // Registers
    apb_read(ID_ADDRESS, data);
    apb_read(CTRL_ADDRESS, data);
    apb_read(THRESHOLD_ADDRESS, data);
    apb_read(STATUS_ADDRESS, data);
    apb_read(GRANT_COUNT_ADDRESS, data);
    apb_read(RETIRE_ADDRESS, data);
    apb_read(OUTSTANDING_ADDRESS, data);
    apb_read(ACTIVE_ADDRESS, data);
    apb_read(TREE_MASK_ADDRESS, data);

    $fdisplay(log_file, "END %0t checks %0d unknowns %0d errors %0d grants %0d",
              $time, checks, unknowns, bench_errors, grants.size());
    $fclose(log_file);
    $finish;
  end

endmodule
