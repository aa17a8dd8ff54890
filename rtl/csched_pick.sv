// ----------------------------------------------------------------------------
// csched_pick.sv    Round-robin pick of the next ready collective
// ----------------------------------------------------------------------------

module csched_pick (
  input  logic         clock,
  input  logic         reset,
  input  logic [255:0] pending,
  input  logic [255:0] held,
  input  logic [255:0] busy,
  input  logic [255:0] round,
  input  logic         current_round,
  input  logic         outside_due,
  input  logic         pick_enable,
  output logic         pick_valid,
  output logic [7:0]   pick_collective,
  output logic [255:0] pick_select,
  output logic         pick_round
);

  // Each bit gets its own reduction of the bits below it rather than a
  // running chain, so synthesis starts from a balanced tree.
  function automatic logic [15:0] lowest_set(input logic [15:0] bits);
    for (int i = 0; i < 16; i++)
      lowest_set[i] = bits[i] & ~|(bits & ((16'd1 << i) - 16'd1));
  endfunction

  function automatic logic [3:0] encode(input logic [15:0] one_hot);
    encode = '0;
    for (int i = 0; i < 16; i++)
      encode = encode | (4'(i) & {4{one_hot[i]}});
  endfunction

  // ===========================================================================
  // Search phases
  // ===========================================================================

  // A search takes three cycles: the groups are searched, the group is
  // chosen and the pick registered, and the pick sets its busy bit. A new
  // search starts only after that, so it never sees a picked collective as
  // ready. One pick in three cycles is still faster than the five cycles a
  // candidate needs to be read and settled.
  logic [2:0] phase;

  always_ff @(posedge clock) begin
    if (reset)
      phase <= 3'b001;
    else
      phase <= {phase[1:0], phase[2]};
  end

  // ===========================================================================
  // Stage 1: inside each group of sixteen
  // ===========================================================================

  // The search starts just after the last pick, so the pointer resets to 255
  // to make collective 0 the first one searched.
  logic [7:0]  last_pick;
  logic [15:0] group_above;
  logic [15:0] group_equal;
  logic [15:0] member_above;

  assign group_above  = 16'hFFFE << last_pick[7:4];
  assign group_equal  = 16'h0001 << last_pick[7:4];
  assign member_above = 16'hFFFE << last_pick[3:0];

  // Collectives due in the current round go first. The others are searched
  // only while none is due, so the next round's candidates are fetched early.
  logic [255:0] ready;
  logic [255:0] due;

  assign due   = ~(round ^ {256{current_round}});
  assign ready = pending & ~held & ~busy & (due | {256{~outside_due}});

  logic [15:0]      any_ready;
  logic [15:0]      any_after;
  logic [15:0][3:0] first_ready;
  logic [15:0][3:0] first_after;

  for (genvar g = 0; g < 16; g++) begin : group
    logic [15:0] slice;
    logic [15:0] above;
    logic [3:0]  ready_index;
    logic [3:0]  above_index;

    assign slice       = ready[16*g +: 16];
    assign above       = slice & member_above;
    assign ready_index = encode(lowest_set(slice));
    assign above_index = encode(lowest_set(above));

    always_ff @(posedge clock) begin
      any_ready[g]   <= |slice;
      any_after[g]   <= (group_above[g] & |slice) | (group_equal[g] & |above);
      first_ready[g] <= ready_index;
      first_after[g] <= group_equal[g] ? above_index : ready_index;
    end
  end

  // ===========================================================================
  // Stage 2: across groups, with wrap-around
  // ===========================================================================

  logic        wrap;
  logic [15:0] group_after;
  logic [15:0] group_wrap;
  logic [15:0] group_select;
  logic [3:0]  member_after;
  logic [3:0]  member_wrap;

  assign wrap         = ~|any_after;
  assign group_after  = lowest_set(any_after);
  assign group_wrap   = lowest_set(any_ready);
  assign group_select = wrap ? group_wrap : group_after;

  always_comb begin
    member_after = '0;
    member_wrap  = '0;
    for (int g = 0; g < 16; g++) begin
      member_after = member_after | (first_after[g] & {4{group_after[g]}});
      member_wrap  = member_wrap | (first_ready[g] & {4{group_wrap[g]}});
    end
  end

  logic       choose;
  logic [7:0] chosen;

  assign choose = phase[1] & pick_enable & |any_ready;
  assign chosen = {encode(group_select), wrap ? member_wrap : member_after};

  always_ff @(posedge clock) begin
    if (reset) begin
      pick_valid <= 1'b0;
      last_pick  <= 8'hFF;
    end else begin
      pick_valid <= choose;
      if (choose)
        last_pick <= chosen;
    end
  end

  always_ff @(posedge clock) begin
    pick_collective <= chosen;
  end

  // ===========================================================================
  // Busy bit of the pick
  // ===========================================================================

  logic [15:0] pick_group;
  logic [15:0] pick_member;

  assign pick_group  = {15'd0, pick_valid} << pick_collective[7:4];
  assign pick_member = 16'd1 << pick_collective[3:0];

  for (genvar i = 0; i < 256; i++) begin : select_bit
    assign pick_select[i] = pick_group[i/16] & pick_member[i%16];
  end

  assign pick_round = |(pick_select & round);

endmodule
