// ----------------------------------------------------------------------------
// csched_grant_skid.sv    Two-entry grant output buffer
// ----------------------------------------------------------------------------

module csched_grant_skid (
  input  logic        clock,
  input  logic        reset,
  input  logic        push,
  input  logic [39:0] push_data,
  output logic        full,
  output logic        grant_valid,
  output logic [39:0] grant_data,
  input  logic        grant_ready
);

  // Entry 0 drives the pins, entry 1 catches a grant made while the output
  // is stalled. full comes from a flop so grant_ready never reaches the loop.
  logic [39:0] spare;
  logic        pop;

  assign pop = grant_valid & grant_ready;

  logic head_from_push;
  logic head_from_spare;
  logic spare_from_push;

  assign head_from_push  = push & (~grant_valid | (pop & ~full));
  assign head_from_spare = pop & full;
  assign spare_from_push = push & grant_valid & ~(pop & ~full);

  always_ff @(posedge clock) begin
    if (reset) begin
      grant_valid <= 1'b0;
      full        <= 1'b0;
    end else begin
      grant_valid <= push | (grant_valid & ~pop) | full;
      full        <= spare_from_push | (full & ~pop);
    end
  end

  always_ff @(posedge clock) begin
    if (reset)
      grant_data <= '0;
    else if (head_from_push)
      grant_data <= push_data;
    else if (head_from_spare)
      grant_data <= spare;
  end

  always_ff @(posedge clock) begin
    if (spare_from_push)
      spare <= push_data;
  end

endmodule
