// ----------------------------------------------------------------------------
// clock_switch_netlist_tb.sv    Rate switching on the netlist while idle
// ----------------------------------------------------------------------------

`timescale 1ps/1ps

module clock_switch_netlist_tb;

  `include "netlist_bench.svh"

`ifdef NETLIST_SDF
  `include "sdf_probes.svh"
`endif

  localparam int RST_N_MINIMUM   = 160000;
  localparam int PRESETN_MINIMUM = 80000;
`ifdef NETLIST_SDF
  localparam int SETTLE_TIME     = 60000;
`else
  localparam int SETTLE_TIME     = 100000;
`endif
  localparam int SHORT_PULSE     = 3000;
  localparam int SWITCH_TIMEOUT  = 100000;
  localparam int GRANT_TIMEOUT   = 4000;

  localparam logic [7:0]  COLLECTIVE     = 8'd42;
  localparam int          CHUNKS         = 24;
  localparam int          EARLY_GRANTS   = 8;
  localparam int          EARLY_RETIRED  = 4;
  localparam logic [31:0] MASK_PATTERN   = 32'hA5C3_0F96;
  localparam logic [11:0] PATTERN_MASK   = TREE_MASK_ADDRESS + 12'h02C;
  localparam logic [31:0] THRESHOLD      = 32'h0000_1234;
  localparam logic [31:0] CTRL_VALUE     = 32'h0000_0002;
  localparam int          SNAPSHOT_WORDS = 8;

  // ==========================================================================
  // Log of the clock root
  // ==========================================================================

  always @(sched_clock) begin
    $fdisplay(log_file, "E %0t %b", $time, sched_clock);
  end

  always @(rate_sel) begin
    $fdisplay(log_file, "R %0t %b", $time, rate_sel);
  end

  // ==========================================================================
  // Held grant
  // ==========================================================================

  // While grant_ready is low the skid must show the same grant throughout
  logic        holding = 1'b0;
  logic [39:0] held_grant;

  always @(grant_valid or grant_data) begin
    if (holding && (grant_valid !== 1'b1 || grant_data !== held_grant))
      bench_error($sformatf("held grant changed to %b %h", grant_valid, grant_data));
  end

  // ==========================================================================
  // Register snapshot
  // ==========================================================================

  function automatic logic [11:0] snapshot_address(input int index);
    case (index)
      0:       return GRANT_COUNT_ADDRESS;
      1:       return RETIRE_ADDRESS;
      2:       return OUTSTANDING_ADDRESS;
      3:       return ACTIVE_ADDRESS + 12'h004;
      4:       return TREE_MASK_ADDRESS;
      5:       return PATTERN_MASK;
      6:       return THRESHOLD_ADDRESS;
      default: return CTRL_ADDRESS;
    endcase
  endfunction

  logic [31:0] reference [SNAPSHOT_WORDS];

  task automatic take_reference;
    logic [31:0] data;
    for (int index = 0; index < SNAPSHOT_WORDS; index++) begin
      apb_read(snapshot_address(index), data);
      reference[index] = data;
    end
`ifdef NETLIST_SDF
    take_macro_reference();
`endif
  endtask

  task automatic compare_snapshot(input string step);
    logic [31:0] data;
    for (int index = 0; index < SNAPSHOT_WORDS; index++) begin
      apb_read(snapshot_address(index), data);
      if (data !== reference[index])
        bench_error($sformatf("%s: register %03h reads %h, before the switches %h",
                              step, snapshot_address(index), data, reference[index]));
    end
  endtask

  // Nothing is written to the macros while the rate switches. The timed run
  // reads the registers back once, after the last switch, to save run time.
  task automatic compare_state(input string step);
`ifdef NETLIST_SDF
    compare_macros(step);
`else
    compare_snapshot(step);
`endif
  endtask

  task automatic check_rate(input string step, input logic expected);
    logic [31:0] status;
    apb_read(STATUS_ADDRESS, status);
    if (status[1] !== expected)
      bench_error($sformatf("%s: STATUS.RATE is %b, expected %b", step, status[1], expected));
    $fdisplay(log_file, "SETTLED %0t %b %s", $time, expected, step);
  endtask

  // ==========================================================================
  // Switches
  // ==========================================================================

  task automatic switch_to(input logic rate, input string step);
    rate_sel = rate;
    #SETTLE_TIME;
    check_rate(step, rate);
    compare_state(step);
  endtask

  // rate_sel returns as soon as the first gate enable moves, which is after
  // the selection register has taken the new value and before the other gate
  // opens. The mux must finish that switch and then switch back.
  task automatic reverse_in_switch(input logic rate, input string step);
    rate_sel = rate;
    fork
      @(gate_enable_0 or gate_enable_1);
      #SWITCH_TIMEOUT bench_error($sformatf("%s: no gate enable moved", step));
    join_any
    disable fork;
    $fdisplay(log_file, "REVERSE %0t %s", $time, step);
    rate_sel = ~rate;
    #SETTLE_TIME;
    check_rate(step, ~rate);
    compare_state(step);
  endtask

  task automatic pulse(input logic rate, input string step);
    rate_sel = rate;
    #SHORT_PULSE;
    rate_sel = ~rate;
    #SETTLE_TIME;
    check_rate(step, ~rate);
    compare_state(step);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  logic [39:0] grant;
  int          waited;

  initial begin
`ifdef NETLIST_SDF
    string sdf_folder;
    if (!$value$plusargs("sdf=%s", sdf_folder))
      $fatal(1, "no +sdf=FOLDER given");
    annotate_groups(sdf_folder);
`endif
    open_log();
    rate_sel = 1'b0;

    // The rate mux has no reset and settles from any state, but its flops
    // would stay unknown here forever. They start at 0 instead.
    preset_mux_flops();

    fork
      #PRESETN_MINIMUM presetn = 1'b1;
      #RST_N_MINIMUM rst_n = 1'b1;
    join
    $fdisplay(log_file, "RELEASED %0t", $time);
    wait_drain_end();

    // Known state
    apb_write(TREE_MASK_ADDRESS, 32'h0000_0001);
    apb_write(PATTERN_MASK, MASK_PATTERN);
    apb_write(THRESHOLD_ADDRESS, THRESHOLD);
    apb_write(CTRL_ADDRESS, CTRL_VALUE);
    send_descriptor(COLLECTIVE, 16'(CHUNKS), 16'h0001, 8'd4);

    grant_ready = 1'b1;
    waited      = 0;
    while (grants.size() < EARLY_GRANTS && waited < GRANT_TIMEOUT) begin
      @(posedge sched_clock);
      waited++;
    end
    #DRIVE_DELAY;
    grant_ready = 1'b0;
    for (int index = 0; index < EARLY_RETIRED; index++) begin
      grant = grants[index];
      completions.push_back(grant[21:12]);
    end
    wait_sched_cycles(40);

    take_reference();
    for (int index = 0; index < SNAPSHOT_WORDS; index++)
      $fdisplay(log_file, "REFERENCE %03h %h", snapshot_address(index), reference[index]);
    held_grant = grant_data;
    holding    = grant_valid === 1'b1;
    if (!holding)
      bench_error("no grant waiting in the skid before the switches");

    // Full, reduced, full while idle, and changes within a switch
    switch_to(1'b1, "full_to_reduced");
    switch_to(1'b0, "reduced_to_full");
    reverse_in_switch(1'b1, "full_to_reduced_reversed");
    switch_to(1'b1, "full_to_reduced_again");
    reverse_in_switch(1'b0, "reduced_to_full_reversed");
    pulse(1'b0, "short_pulse_from_reduced");
    switch_to(1'b0, "reduced_to_full_last");
`ifdef NETLIST_SDF
    compare_snapshot("after_switches");
`endif

    // Traffic resumes and must finish the collective in order
    holding     = 1'b0;
    grant_ready = 1'b1;
    waited      = 0;
    while (grants.size() < CHUNKS && waited < GRANT_TIMEOUT) begin
      @(posedge sched_clock);
      waited++;
    end
    #DRIVE_DELAY;
    grant_ready = 1'b0;
    for (int index = EARLY_RETIRED; index < grants.size(); index++) begin
      grant = grants[index];
      completions.push_back(grant[21:12]);
    end
    wait_sched_cycles(CHUNKS + 40);

    if (grants.size() != CHUNKS)
      bench_error($sformatf("%0d grants, expected %0d", grants.size(), CHUNKS));
    for (int index = 0; index < grants.size(); index++) begin
      grant = grants[index];
      if (grant[7:0] !== COLLECTIVE || grant[11:8] !== 4'd0 || grant[37:22] !== 16'(index) ||
          grant[38] !== (index == 0) || grant[39] !== (index == CHUNKS - 1))
        bench_error($sformatf("grant %0d is %h", index, grant));
    end

    // Final counts
    reference[0] = CHUNKS;
    reference[1] = 1;
    reference[2] = 0;
    reference[3] = 0;
    compare_snapshot("after_traffic");

    $fdisplay(log_file, "END %0t errors %0d grants %0d", $time, bench_errors, grants.size());
    $fclose(log_file);
    $finish;
  end

endmodule
