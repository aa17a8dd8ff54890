// ----------------------------------------------------------------------------
// csched_clocking.sv    Glitch-free rate mux, test muxes, reset synchronizers
// ----------------------------------------------------------------------------

module csched_clocking (
  input  logic clk_full,
  input  logic clk_reduced,
  input  logic rate_sel,
  input  logic rst_n,
  input  logic pclk,
  input  logic presetn,
  input  logic scan_clk,
  input  logic test_mode,
  output logic sched_clock,
  output logic apb_clock,
  output logic sched_reset,
  output logic apb_reset,
  output logic rate_selected
);

  logic rate_request;
  logic selection;
  logic switch_done;
  logic full_wanted;
  logic reduced_wanted;
  logic full_enable;
  logic reduced_enable;
  logic full_enable_seen;
  logic full_gated;
  logic reduced_gated;
  logic rate_clock;

  // ==========================================================================
  // Selection register (clk_reduced)
  // ==========================================================================

  csched_sync u_rate_sync (
    .clock    (clk_reduced),
    .data_in  (rate_sel),
    .data_out (rate_request)
  );

  csched_sync u_full_seen_sync (
    .clock    (clk_reduced),
    .data_in  (full_enable),
    .data_out (full_enable_seen)
  );

  // A new selection is taken only once the selected side runs and the other
  // side is seen stopped. Both sides then always act on the same value, so a
  // rate_sel change in the middle of a switch cannot open both gates.
  assign switch_done = selection ? ( reduced_enable & ~full_enable_seen)
                                 : (~reduced_enable &  full_enable_seen);

  // No reset, because neither reset may change the rate
  always_ff @(posedge clk_reduced) begin
    if (switch_done) begin
      selection <= rate_request;
    end
  end

  assign rate_selected = selection;

  // ==========================================================================
  // Gate enables, break before make
  // ==========================================================================

  // Each side asks only while the other side's enable is low, and the request
  // passes its own falling-edge synchronizer before it reaches the gate.
  assign full_wanted    = ~selection & ~reduced_enable;
  assign reduced_wanted =  selection & ~full_enable;

  csched_sync #(.FALLING_EDGE(1'b1)) u_full_enable_sync (
    .clock    (clk_full),
    .data_in  (full_wanted),
    .data_out (full_enable)
  );

  csched_sync #(.FALLING_EDGE(1'b1)) u_reduced_enable_sync (
    .clock    (clk_reduced),
    .data_in  (reduced_wanted),
    .data_out (reduced_enable)
  );

  // ==========================================================================
  // Gates and merge
  // ==========================================================================

  // SE is tied low because the test muxes take both roots in scan
  csched_clock_gate u_full_gate (
    .clock       (clk_full),
    .enable      (full_enable),
    .test_enable (1'b0),
    .gated_clock (full_gated)
  );

  csched_clock_gate u_reduced_gate (
    .clock       (clk_reduced),
    .enable      (reduced_enable),
    .test_enable (1'b0),
    .gated_clock (reduced_gated)
  );

  csched_clock_or u_rate_or (
    .clock_a   (full_gated),
    .clock_b   (reduced_gated),
    .clock_out (rate_clock)
  );

  // ==========================================================================
  // Test muxes
  // ==========================================================================

  csched_clock_mux u_sched_test_mux (
    .functional_clock (rate_clock),
    .test_clock       (scan_clk),
    .test_mode        (test_mode),
    .clock_out        (sched_clock)
  );

  csched_clock_mux u_apb_test_mux (
    .functional_clock (pclk),
    .test_clock       (scan_clk),
    .test_mode        (test_mode),
    .clock_out        (apb_clock)
  );

  // ==========================================================================
  // Reset synchronizers
  // ==========================================================================

  csched_reset_sync u_sched_reset_sync (
    .clock     (sched_clock),
    .reset_n   (rst_n),
    .test_mode (test_mode),
    .reset     (sched_reset)
  );

  csched_reset_sync u_apb_reset_sync (
    .clock     (apb_clock),
    .reset_n   (presetn),
    .test_mode (test_mode),
    .reset     (apb_reset)
  );

endmodule
