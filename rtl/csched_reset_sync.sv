// ----------------------------------------------------------------------------
// csched_reset_sync.sv    Reset synchronizer with scan bypass
// ----------------------------------------------------------------------------

module csched_reset_sync (
  input  logic clock,
  input  logic reset_n,
  input  logic test_mode,
  output logic reset
);

  logic reset_n_synced;

  csched_sync u_sync (
    .clock    (clock),
    .data_in  (reset_n),
    .data_out (reset_n_synced)
  );

  // Scan capture drives the reset pin straight through
  assign reset = test_mode ? ~reset_n : ~reset_n_synced;

endmodule
