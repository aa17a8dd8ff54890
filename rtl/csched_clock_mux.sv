// ----------------------------------------------------------------------------
// csched_clock_mux.sv    Static test clock multiplexer
// ----------------------------------------------------------------------------

module csched_clock_mux (
  input  logic functional_clock,
  input  logic test_clock,
  input  logic test_mode,
  output logic clock_out
);

  // The kit has no two-input multiplexer cell. The select is static in every
  // mode, so a plain mapped multiplexer is safe on this clock path.
  assign clock_out = test_mode ? test_clock : functional_clock;

endmodule
