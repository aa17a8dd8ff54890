// ----------------------------------------------------------------------------
// csched_clock_or.sv    Clock OR kit cell wrapper
// ----------------------------------------------------------------------------

module csched_clock_or (
  input  logic clock_a,
  input  logic clock_b,
  output logic clock_out
);

  OR2x2_ASAP7_75t_L u_or (
    .A (clock_a),
    .B (clock_b),
    .Y (clock_out)
  );

endmodule
