// ----------------------------------------------------------------------------
// csched_grant_loop.sv    Resident slots and deficit round-robin turns
// ----------------------------------------------------------------------------

module csched_grant_loop #(
  parameter int RESIDENTS = 4,
  localparam int RANK     = $clog2(RESIDENTS)
) (
  input  logic         clock,
  input  logic         reset,
  input  logic [191:0] tree_cost,
  input  logic [15:0]  tree_empty,
  input  logic [14:0]  hold_threshold,
  input  logic         candidate_valid,
  input  logic [7:0]   candidate_collective,
  input  logic [15:0]  candidate_total,
  input  logic [15:0]  candidate_issued,
  input  logic [15:0]  candidate_allowed,
  input  logic [7:0]   candidate_quantum,
  input  logic [7:0]   candidate_deficit,
  input  logic [7:0]   candidate_renewed,
  input  logic [31:0]  candidate_weights,
  input  logic         candidate_first,
  input  logic         candidate_last_chunk,
  input  logic         candidate_last_credit,
  input  logic [3:0]   candidate_tree,
  input  logic         candidate_hold,
  input  logic         candidate_round,
  input  logic         outside_due,
  input  logic         path_due,
  output logic         candidate_take,
  output logic         candidate_drop,
  input  logic         stall,
  input  logic [9:0]   free_tag,
  output logic         grant,
  output logic [39:0]  grant_data,
  output logic         write_valid,
  output logic [7:0]   write_collective,
  output logic [63:0]  write_word_l,
  output logic         current_leave,
  output logic [7:0]   current_collective,
  output logic         current_finished,
  output logic         evict_valid,
  output logic         evict_held,
  output logic [7:0]   evict_collective,
  output logic         leave_round,
  output logic         current_round
);

  function automatic logic [RESIDENTS-1:0] lowest_set(input logic [RESIDENTS-1:0] bits);
    logic [RESIDENTS-1:0] below;

    below[0] = 1'b0;
    for (int i = 1; i < RESIDENTS; i++)
      below[i] = below[i-1] | bits[i-1];
    lowest_set = bits & ~below;
  endfunction

  // First set bit after the current slot, wrapping round
  function automatic logic [RESIDENTS-1:0] rotate(input logic [RESIDENTS-1:0] bits,
                                                  input logic [RESIDENTS-1:0] after);
    rotate = (|(bits & after)) ? lowest_set(bits & after) : lowest_set(bits);
  endfunction

  // ===========================================================================
  // Slot registers
  // ===========================================================================

  logic [RESIDENTS-1:0]       slot_valid;
  logic [RESIDENTS-1:0][7:0]  slot_collective;
  logic [RESIDENTS-1:0][15:0] slot_total;
  logic [RESIDENTS-1:0][15:0] slot_issued;
  logic [RESIDENTS-1:0][15:0] slot_allowed;
  logic [RESIDENTS-1:0][7:0]  slot_quantum;
  logic [RESIDENTS-1:0][7:0]  slot_deficit;
  logic [RESIDENTS-1:0][31:0] slot_weights;
  logic [RESIDENTS-1:0]       slot_first;
  logic [RESIDENTS-1:0]       slot_last_chunk;
  logic [RESIDENTS-1:0]       slot_last_credit;
  logic [RESIDENTS-1:0][1:0]  slot_young;
  logic [RESIDENTS-1:0]       slot_round;
  logic [RESIDENTS-1:0][RANK-1:0] slot_rank;

  logic                       turn_active;
  logic [RESIDENTS-1:0]       turn_slot;

  // ===========================================================================
  // Tree selects
  // ===========================================================================

  // A slot's own select needs two cycles after a load, and until then the
  // slot uses the waiting candidate's select. The waiting register keeps the
  // same fields for at least those two cycles, so its outputs still describe
  // the collective that moved into the slot.
  logic [RESIDENTS-1:0][3:0] slot_tree;
  logic [RESIDENTS-1:0]      slot_hold;

  for (genvar k = 0; k < RESIDENTS; k++) begin : slot
    logic [3:0] own_tree;
    logic       own_hold;

    csched_tree_select u_select (
      .clock      (clock),
      .reset      (reset),
      .tree_cost  (tree_cost),
      .tree_empty (tree_empty),
      .allowed    (slot_allowed[k]),
      .weights    (slot_weights[k]),
      .threshold  (hold_threshold),
      .tree       (own_tree),
      .hold       (own_hold)
    );

    assign slot_tree[k] = slot_young[k][0] ? candidate_tree : own_tree;
    assign slot_hold[k] = slot_young[k][0] ? candidate_hold : own_hold;
  end

  // ===========================================================================
  // Current turn
  // ===========================================================================

  logic [15:0] current_issued;
  logic [3:0]  current_tree;
  logic        current_hold;
  logic        current_first;
  logic        current_last_chunk;
  logic        current_last_credit;

  always_comb begin
    current_collective  = '0;
    current_issued      = '0;
    current_tree        = '0;
    current_hold        = 1'b0;
    current_first       = 1'b0;
    current_last_chunk  = 1'b0;
    current_last_credit = 1'b0;
    for (int k = 0; k < RESIDENTS; k++) begin
      current_collective  = current_collective | (slot_collective[k] & {8{turn_slot[k]}});
      current_issued      = current_issued | (slot_issued[k] & {16{turn_slot[k]}});
      current_tree        = current_tree | (slot_tree[k] & {4{turn_slot[k]}});
      current_hold        = current_hold | (slot_hold[k] & turn_slot[k]);
      current_first       = current_first | (slot_first[k] & turn_slot[k]);
      current_last_chunk  = current_last_chunk | (slot_last_chunk[k] & turn_slot[k]);
      current_last_credit = current_last_credit | (slot_last_credit[k] & turn_slot[k]);
    end
  end

  logic advance;
  logic hold_end;
  logic turn_end;
  logic finish;
  logic change;
  logic same_again;

  assign advance    = ~stall;
  assign grant      = advance & turn_active & ~current_hold;
  assign hold_end   = advance & turn_active & current_hold;
  assign finish     = grant & current_last_chunk;
  assign turn_end   = hold_end | (grant & (current_last_chunk | current_last_credit));
  assign change     = advance & (turn_end | ~turn_active);
  assign same_again = turn_active & ~current_hold & ~current_last_chunk;

  // ===========================================================================
  // Rounds
  // ===========================================================================

  logic                 round_end;
  logic                 round_next;
  logic                 round_end_q;
  logic                 left_due_q;
  logic [RESIDENTS-1:0] slot_due;
  logic                 resident_due;
  logic                 none_due;

  assign slot_due     = ~(slot_round ^ {RESIDENTS{current_round}});
  assign resident_due = |(slot_valid & ~slot_hold & slot_due);

  // The outside reduction lags by a cycle and sees the old flag after a round
  // end, so a round never ends in the cycle after another one. A collective
  // that left in the previous cycle is not yet in that reduction.
  assign none_due   = ~outside_due & ~path_due & ~resident_due & ~left_due_q & ~round_end_q;
  assign round_end  = change & none_due;
  assign round_next = current_round ^ round_end;

  // ===========================================================================
  // Slot for the candidate
  // ===========================================================================

  // The candidate only enters a slot and never takes the turn itself. A slot
  // is open when free or when its collective issues its last chunk now. A
  // held candidate takes only an open slot and is dropped otherwise. An
  // unheld one that is due replaces the longest-resident collective that has
  // had its turn in this round and is not granting, so every resident leaves in turn and
  // early turns spread over all collectives. It displaces a held resident
  // only when every resident is held, so a held resident keeps its select
  // whenever possible.
  logic [RESIDENTS-1:0] current_mask;
  logic [RESIDENTS-1:0] open;
  logic [RESIDENTS-1:0] held_slots;
  logic [RESIDENTS-1:0] spent;
  logic [RESIDENTS-1:0] oldest_spent;
  logic                 any_open;
  logic                 any_spent;
  logic                 oldest_current;
  logic                 all_held;
  logic                 take_open;
  logic                 take_spent;
  logic                 take_held;
  logic                 take_current;
  logic                 candidate_due;
  logic [RESIDENTS-1:0] target;
  logic [RESIDENTS-1:0] load;

  assign current_mask = turn_slot & {RESIDENTS{turn_active}};
  assign open         = ~slot_valid | (current_mask & {RESIDENTS{finish}});
  assign held_slots   = slot_valid & slot_hold;
  assign any_open     = |open;
  assign all_held     = &held_slots;

  assign candidate_due = candidate_round == current_round;

  // The oldest spent resident is chosen from flops alone. When it is the
  // current collective, the candidate waits for the end of its turn.
  assign spent          = slot_valid & ~slot_hold & ~slot_due;
  assign any_spent      = |spent;
  assign oldest_current = |(oldest_spent & current_mask);

  always_comb begin
    for (int k = 0; k < RESIDENTS; k++) begin
      oldest_spent[k] = spent[k];
      for (int j = 0; j < RESIDENTS; j++)
        if (j != k && spent[j] && slot_rank[j] > slot_rank[k])
          oldest_spent[k] = 1'b0;
    end
  end

  assign take_open    = advance & candidate_valid & any_open;
  assign take_spent   = advance & candidate_valid & ~candidate_hold & candidate_due & ~any_open & any_spent
                      & (~oldest_current | (turn_end & ~current_hold));
  assign take_held    = advance & candidate_valid & ~candidate_hold & ~any_open & all_held;
  assign take_current = take_spent & oldest_current;

  assign candidate_take = take_open | take_spent | take_held;
  assign candidate_drop = advance & candidate_valid & candidate_hold & ~any_open;

  assign target = any_open ? lowest_set(open) : (all_held ? lowest_set(held_slots) : oldest_spent);
  assign load   = target & {RESIDENTS{candidate_take}};

  // Ranks stay a permutation, 0 for the newest resident
  logic [RANK-1:0] target_rank;

  always_comb begin
    target_rank = '0;
    for (int k = 0; k < RESIDENTS; k++)
      target_rank = target_rank | (slot_rank[k] & {RANK{target[k]}});
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      for (int k = 0; k < RESIDENTS; k++)
        slot_rank[k] <= RANK'(k);
    end else if (candidate_take) begin
      for (int k = 0; k < RESIDENTS; k++)
        if (load[k])
          slot_rank[k] <= '0;
        else if (slot_rank[k] < target_rank)
          slot_rank[k] <= slot_rank[k] + RANK'(1);
    end
  end

  // A collective displaced in the cycle of a round end is due in the new round
  always_ff @(posedge clock) begin
    if (reset) begin
      current_round <= 1'b0;
      round_end_q   <= 1'b0;
      left_due_q    <= 1'b0;
    end else begin
      current_round <= round_next;
      round_end_q   <= round_end;
      left_due_q    <= take_spent & round_end;
    end
  end

  // ===========================================================================
  // Next turn
  // ===========================================================================

  // Rotation in slot order after the current slot, which comes last. A slot
  // loaded in this cycle counts with the candidate's hold and round. Due
  // residents go first. With none due, the same rotation over all eligible
  // residents serves both a round end and an early turn.
  logic [RESIDENTS-1:0] eligible;
  logic [RESIDENTS-1:0] due_now;
  logic [RESIDENTS-1:0] eligible_due;
  logic [RESIDENTS-1:0] after_current;
  logic [RESIDENTS-1:0] next_resident;
  logic                 any_eligible;
  logic                 any_due;

  assign eligible     = (slot_valid & ~slot_hold & ~current_mask & ~load) | (load & {RESIDENTS{~candidate_hold}});
  assign due_now      = (slot_due & ~load) | (load & {RESIDENTS{candidate_due}});
  assign eligible_due = eligible & due_now;

  assign after_current[0] = 1'b0;

  for (genvar k = 1; k < RESIDENTS; k++) begin : rotation
    assign after_current[k] = |turn_slot[k-1:0];
  end

  assign any_eligible  = |eligible;
  assign any_due       = |eligible_due;
  assign next_resident = any_due ? rotate(eligible_due, after_current) : rotate(eligible, after_current);

  logic                 start_resident;
  logic                 start_again;
  logic [RESIDENTS-1:0] renew;

  assign start_resident = change & any_eligible;
  assign start_again    = change & ~any_eligible & same_again;
  assign renew          = next_resident & {RESIDENTS{start_resident}};

  always_ff @(posedge clock) begin
    if (reset) begin
      turn_active <= 1'b0;
      turn_slot   <= RESIDENTS'(1);
    end else if (start_resident) begin
      turn_active <= 1'b1;
      turn_slot   <= next_resident;
    end else if (change & ~start_again) begin
      turn_active <= 1'b0;
    end
  end

  // ===========================================================================
  // Displaced resident
  // ===========================================================================

  // A resident other than the current one leaves without a grant
  logic [RESIDENTS-1:0] evict;

  assign evict = target & {RESIDENTS{take_held | (take_spent & ~take_current)}};

  always_comb begin
    evict_collective = '0;
    for (int k = 0; k < RESIDENTS; k++)
      evict_collective = evict_collective | (slot_collective[k] & {8{evict[k]}});
  end

  assign evict_valid = |evict;
  assign evict_held  = take_held;

  // ===========================================================================
  // Slot updates
  // ===========================================================================

  logic [RESIDENTS-1:0]       slot_grant;
  logic [RESIDENTS-1:0]       slot_clear;
  logic [RESIDENTS-1:0][15:0] slot_issued_next;

  assign slot_grant = turn_slot & {RESIDENTS{grant}};
  assign slot_clear = turn_slot & {RESIDENTS{finish}};

  for (genvar k = 0; k < RESIDENTS; k++) begin : slot_data
    logic [15:0] issued_next;
    logic        last_chunk_next;
    logic        last_credit_next;
    logic [8:0]  renewed_sum;
    logic [7:0]  renewed;

    always_ff @(posedge clock) begin
      if (reset) begin
        slot_valid[k] <= 1'b0;
        slot_young[k] <= '0;
      end else begin
        if (load[k])
          slot_valid[k] <= 1'b1;
        else if (slot_clear[k])
          slot_valid[k] <= 1'b0;
        slot_young[k] <= load[k] ? 2'b11 : {1'b0, slot_young[k][1]};
      end
    end

    assign issued_next         = slot_issued[k] + 16'd1;
    assign slot_issued_next[k] = issued_next;
    assign last_chunk_next     = (issued_next + 16'd1) == slot_total[k];
    assign last_credit_next    = slot_deficit[k] == 8'd2;
    assign renewed_sum         = {1'b0, slot_deficit[k]} + {1'b0, slot_quantum[k]};
    assign renewed             = renewed_sum[8] ? 8'hFF : renewed_sum[7:0];

    // The candidate's last-credit flag belongs to its renewed deficit. Every
    // turn start rewrites the flag, so a candidate loaded without a turn can
    // carry it unchanged.
    always_ff @(posedge clock) begin
      if (load[k]) begin
        slot_collective[k]  <= candidate_collective;
        slot_total[k]       <= candidate_total;
        slot_allowed[k]     <= candidate_allowed;
        slot_quantum[k]     <= candidate_quantum;
        slot_weights[k]     <= candidate_weights;
        slot_issued[k]      <= candidate_issued;
        slot_deficit[k]     <= renew[k] ? candidate_renewed : candidate_deficit;
        slot_first[k]       <= candidate_first;
        slot_last_chunk[k]  <= candidate_last_chunk;
        slot_last_credit[k] <= candidate_last_credit;
        slot_round[k]       <= renew[k] ? ~round_next : candidate_round;
      end else begin
        // A resident that is held at a round end is due in the new round,
        // since it has missed its turn in the old one.
        if (renew[k] | (turn_slot[k] & start_again))
          slot_round[k] <= ~round_next;
        else if (round_end)
          slot_round[k] <= round_next;
        if (slot_grant[k]) begin
          slot_issued[k]     <= issued_next;
          slot_first[k]      <= 1'b0;
          slot_last_chunk[k] <= last_chunk_next;
        end
        if (renew[k]) begin
          slot_deficit[k]     <= renewed;
          slot_last_credit[k] <= renewed == 8'd1;
        end else if (turn_slot[k] & start_again) begin
          // This renewal follows the grant that emptied the deficit, so the
          // quantum alone is loaded.
          slot_deficit[k]     <= slot_quantum[k];
          slot_last_credit[k] <= slot_quantum[k] == 8'd1;
        end else if (slot_grant[k]) begin
          slot_deficit[k]     <= slot_deficit[k] - 8'd1;
          slot_last_credit[k] <= last_credit_next;
        end else if (turn_slot[k] & hold_end) begin
          // A hold forfeits the rest of the turn, as an empty flow does in DRR
          slot_deficit[k]     <= 8'd0;
          slot_last_credit[k] <= 1'b0;
        end
      end
    end
  end

  // ===========================================================================
  // Grant and tag entry
  // ===========================================================================

  assign grant_data = {current_last_chunk, current_first, current_issued, free_tag, current_tree, current_collective};

  assign current_leave    = finish | take_current;
  assign current_finished = finish;

  // ===========================================================================
  // Word L write-back
  // ===========================================================================

  // Word L is written only when a collective leaves its slot, which leaves
  // the port to the descriptor load in almost every cycle. A grant in the
  // leaving cycle is the last chunk or the last credit, and a held resident
  // keeps no deficit, so the deficit written in both cases is zero.
  logic [RESIDENTS-1:0] leave_slot;
  logic                 leave_grant;
  logic [15:0]          leave_total;
  logic [15:0]          leave_issued;
  logic [15:0]          leave_allowed;
  logic [7:0]           leave_quantum;
  logic [7:0]           leave_deficit;

  assign leave_slot  = evict | (turn_slot & {RESIDENTS{current_leave}});
  assign leave_grant = grant & current_leave;

  always_comb begin
    write_collective = '0;
    leave_total      = '0;
    leave_issued     = '0;
    leave_allowed    = '0;
    leave_quantum    = '0;
    leave_deficit    = '0;
    for (int k = 0; k < RESIDENTS; k++) begin
      write_collective = write_collective | (slot_collective[k] & {8{leave_slot[k]}});
      leave_total      = leave_total | (slot_total[k] & {16{leave_slot[k]}});
      leave_issued     = leave_issued | ((leave_grant ? slot_issued_next[k] : slot_issued[k]) & {16{leave_slot[k]}});
      leave_allowed    = leave_allowed | (slot_allowed[k] & {16{leave_slot[k]}});
      leave_quantum    = leave_quantum | (slot_quantum[k] & {8{leave_slot[k]}});
      leave_deficit    = leave_deficit | (slot_deficit[k] & {8{leave_slot[k]}});
    end
  end

  assign leave_round = |(slot_round & leave_slot);

  assign write_valid  = current_leave | evict_valid;
  assign write_word_l = {(leave_grant | evict_held) ? 8'd0 : leave_deficit, leave_quantum, leave_allowed, leave_issued, leave_total};

endmodule
