// ----------------------------------------------------------------------------
// scheduler_tb.sv    Unit testbench of the scheduler and context table
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module scheduler_tb #(
  parameter int LANES = 4
);

  // ==========================================================================
  // Clock, reset and unit pins
  // ==========================================================================

  logic clock = 1'b0;
  logic reset = 1'b1;

  always #0.625 clock = ~clock;

  logic         desc_valid = 1'b0;
  logic [127:0] desc_data = '0;
  logic         desc_ready;
  logic         grant_valid;
  logic [39:0]  grant_data;
  logic         grant_ready = 1'b1;
  logic [191:0] tree_cost = '0;
  logic [15:0]  tree_empty = '0;
  logic         refresh_done = 1'b0;
  logic [14:0]  hold_threshold = 15'h7FFF;
  logic [2:0]   read_word = '0;
  logic [31:0]  read_active;
  logic         event_grant;
  logic         event_retire;
  logic         event_desc_reject;
  logic         intake_waiting;
  logic         drain_active = 1'b0;
  logic         tag_available = 1'b0;
  logic [9:0]   free_tag = '0;
  logic         tag_allocate;
  logic [7:0]   entry_collective;
  logic [3:0]   entry_tree;
  logic [15:0]  entry_sequence;
  logic [1:0]   retire_valid = '0;
  logic [15:0]  retire_collective = '0;
  logic [1:0]   retire_ready;

  csched_scheduler #(
    .RESIDENTS (4)
  ) dut (
    .*
  );

  int    cycle = 0;
  int    errors = 0;
  string test;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam int REFRESH_CYCLES = 16 / LANES;

  // Sample to first grant of a collective outside the path
  localparam int PATH_SLACK = 2 * REFRESH_CYCLES + 19;

  int grant_ready_percent = 100;
  int grant_ready_gap     = 0;
  int tag_percent         = 100;
  int latency_min         = 8;
  int latency_max         = 40;
  int cost_mode           = 0;
  int cost_max            = 4095;

  // ==========================================================================
  // Expected state
  // ==========================================================================

  typedef struct {
    logic [7:0]  collective;
    logic [15:0] total;
    logic [15:0] allowed;
    logic [31:0] weights;
    logic [7:0]  quantum;
  } descriptor_t;

  descriptor_t expected_queue [256][$];
  int          next_sequence [256];
  int          granted [256];
  int          window_grants [256];
  int          completed = 0;
  int          submitted = 0;
  int          rejects_expected = 0;
  int          rejects_seen = 0;
  int          retires_seen = 0;
  int          grants_seen = 0;
  int          event_grants = 0;
  int          waiting_cycles = 0;
  int          check_runs = 0;
  int          run_collective = -1;
  int          run_length = 0;
  int          run_quantum = 0;
  int          run_finished = 0;
  int          hold_ends = 0;
  int          evictions = 0;
  int          drops = 0;
  int          takes = 0;
  int          renewals = 0;
  int          load_stalls = 0;

  function automatic logic [127:0] make_descriptor(int collective, int total, int allowed,
                                                   logic [31:0] weights, int quantum);
    logic [127:0] word;

    word          = '0;
    word[7:0]     = collective;
    word[23:8]    = total;
    word[39:24]   = allowed;
    word[71:40]   = weights;
    word[79:72]   = quantum;
    word[127:80]  = {48{1'b1}};
    return word;
  endfunction

  logic [127:0] desc_queue [$];

  task automatic submit(int collective, int total, int allowed, logic [31:0] weights, int quantum);
    desc_queue.push_back(make_descriptor(collective, total, allowed, weights, quantum));
  endtask

  // Reference select, {hold, tree}
  function automatic logic [4:0] reference_select(logic [191:0] cost, logic [15:0] empty,
                                                  logic [15:0] allowed, logic [31:0] weights,
                                                  logic [14:0] threshold);
    int best;
    int best_key;
    int key;

    best     = -1;
    best_key = 0;
    for (int t = 0; t < 16; t++) begin
      if (!allowed[t] || empty[t])
        continue;
      key = int'(cost[12*t +: 12]) << weights[2*t +: 2];
      if (best < 0 || key < best_key) begin
        best     = t;
        best_key = key;
      end
    end
    if (best < 0)
      return {1'b1, 4'd0};
    return {(best_key > int'(threshold)), 4'(best)};
  endfunction

  logic [191:0] cost_history [16];
  logic [15:0]  empty_history [16];
  logic [14:0]  threshold_history [16];

  // ==========================================================================
  // Descriptor source
  // ==========================================================================

  always @(posedge clock) begin
    if (!reset && desc_valid && desc_ready) begin
      automatic logic [127:0] word = desc_queue.pop_front();
      automatic descriptor_t  entry;

      if (word !== desc_data) begin
        $display("ERROR %0d: descriptor on the pins is not the one queued", cycle);
        errors++;
      end
      entry.collective = word[7:0];
      entry.total      = word[23:8];
      entry.allowed    = word[39:24];
      entry.weights    = word[71:40];
      entry.quantum    = word[79:72];
      if (entry.total == 0 || entry.allowed == 0 || entry.quantum == 0) begin
        rejects_expected++;
      end else begin
        expected_queue[entry.collective].push_back(entry);
        submitted++;
      end
    end
  end

  always @(negedge clock) begin
    desc_valid = desc_queue.size() != 0;
    if (desc_queue.size() != 0)
      desc_data = desc_queue[0];
  end

  // ==========================================================================
  // Cost table and refresh
  // ==========================================================================

  int refresh_phase = 0;

  always @(posedge clock) begin
    cost_history[cycle % 16]      <= tree_cost;
    empty_history[cycle % 16]     <= tree_empty;
    threshold_history[cycle % 16] <= hold_threshold;
    refresh_phase                 <= (refresh_phase + 1) % REFRESH_CYCLES;
    refresh_done                  <= (refresh_phase == REFRESH_CYCLES - 1);
    if (cost_mode == 1 || (cost_mode == 2 && $urandom_range(15) == 0)) begin
      automatic int t = $urandom_range(15);
      tree_cost[12*t +: 12] <= 12'($urandom_range(cost_max));
    end
  end

  // ==========================================================================
  // Tracker model
  // ==========================================================================

  typedef struct {
    int due;
    int tag;
  } completion_t;

  typedef struct {
    logic [7:0]  collective;
    logic [3:0]  tree;
    logic [15:0] sequence_number;
    logic [9:0]  tag;
  } allocation_t;

  int          free_pool [$];
  int          tag_owner [1024];
  completion_t completions [$];
  int          outstanding = 0;
  int          retire_queue [2][$];
  int          retire_turn = 0;
  allocation_t allocations [$];

  initial begin
    for (int i = 0; i < 1024; i++) begin
      free_pool.push_back(i);
      tag_owner[i] = -1;
    end
  end

  always @(posedge clock) begin
    if (reset) begin
      tag_available <= 1'b0;
      retire_valid  <= '0;
    end else begin
      // Allocation
      if (tag_allocate) begin
        if (!tag_available) begin
          $display("ERROR %0d: tag allocated without tag_available", cycle);
          errors++;
        end
        if (free_pool[0] != free_tag) begin
          $display("ERROR %0d: allocated tag is not the offered one", cycle);
          errors++;
        end
        void'(free_pool.pop_front());
        tag_owner[free_tag] = entry_collective;
        allocations.push_back('{entry_collective, entry_tree, entry_sequence, free_tag});
        outstanding++;
      end

      // Due completions, alternating over the two retire pipes
      for (int r = 0; r < 2; r++)
        if (retire_valid[r] && retire_ready[r])
          void'(retire_queue[r].pop_front());
      for (int i = 0; i < completions.size(); i++) begin
        if (completions[i].due <= cycle) begin
          retire_queue[retire_turn].push_back(tag_owner[completions[i].tag]);
          retire_turn = 1 - retire_turn;
          free_pool.push_back(completions[i].tag);
          tag_owner[completions[i].tag] = -1;
          completions.delete(i);
          i--;
          outstanding--;
        end
      end
      for (int r = 0; r < 2; r++) begin
        retire_valid[r] <= retire_queue[r].size() != 0;
        if (retire_queue[r].size() != 0)
          retire_collective[8*r +: 8] <= 8'(retire_queue[r][0]);
      end

      tag_available <= (free_pool.size() > 0) && ($urandom_range(99) < tag_percent);
      free_tag      <= 10'(free_pool[0]);
    end
  end

  // ==========================================================================
  // Grant checks
  // ==========================================================================

  always @(posedge clock) begin
    if (!reset && tag_allocate) begin
      automatic int collective = entry_collective;

      if (expected_queue[collective].size() == 0) begin
        $display("ERROR %0d: grant for collective %0d without a descriptor", cycle, collective);
        errors++;
      end else begin
        automatic descriptor_t entry = expected_queue[collective][0];
        automatic logic [4:0]  expected;

        // Sequence, tree and hold against the costs of two cycles ago
        if (entry_sequence != next_sequence[collective]) begin
          $display("ERROR %0d: collective %0d sequence %0d, expected %0d", cycle, collective,
                   entry_sequence, next_sequence[collective]);
          errors++;
        end
        expected = reference_select(cost_history[(cycle - 2) % 16], empty_history[(cycle - 2) % 16],
                                    entry.allowed, entry.weights, threshold_history[(cycle - 2) % 16]);
        if (expected[4]) begin
          $display("ERROR %0d: collective %0d granted while its select holds", cycle, collective);
          errors++;
        end else if (expected[3:0] != entry_tree) begin
          $display("ERROR %0d: collective %0d tree %0d, expected %0d", cycle, collective, entry_tree,
                   expected[3:0]);
          errors++;
        end

        // First and last flags
        if (dut.u_arbiter.loop_grant_data[39] != (entry_sequence == entry.total - 1)) begin
          $display("ERROR %0d: last flag of %0d/%0d", cycle, collective, entry_sequence);
          errors++;
        end
        if (dut.u_arbiter.loop_grant_data[38] != (entry_sequence == 0)) begin
          $display("ERROR %0d: first flag of %0d/%0d", cycle, collective, entry_sequence);
          errors++;
        end

        // A turn grants a whole quantum unless the collective finishes
        if (collective != run_collective) begin
          if (check_runs && run_collective >= 0 && !run_finished && run_length % run_quantum != 0) begin
            $display("ERROR %0d: run of %0d grants to collective %0d at quantum %0d", cycle, run_length,
                     run_collective, run_quantum);
            errors++;
          end
          run_collective = collective;
          run_length     = 0;
        end
        run_length++;
        run_quantum  = entry.quantum;
        run_finished = (entry_sequence == entry.total - 1);

        next_sequence[collective]++;
        granted[collective]++;
        window_grants[collective]++;
        grants_seen++;
        if (next_sequence[collective] == entry.total) begin
          void'(expected_queue[collective].pop_front());
          next_sequence[collective] = 0;
          completed++;
        end
      end
    end

    // Coverage counts
    if (!reset) begin
      hold_ends   += int'(dut.u_arbiter.u_loop.hold_end);
      evictions   += int'(dut.u_arbiter.u_loop.evict_valid);
      drops       += int'(dut.u_arbiter.drop);
      takes       += int'(dut.u_arbiter.candidate_take);
      renewals    += int'(dut.u_arbiter.u_loop.start_again);
      load_stalls += int'(dut.u_context.load_stall);
    end
  end

  // ==========================================================================
  // Grant sink
  // ==========================================================================

  int gap_left = 0;

  always @(posedge clock) begin
    if (!reset && grant_valid && grant_ready) begin
      automatic allocation_t allocation;

      if (allocations.size() == 0) begin
        $display("ERROR %0d: grant without an allocation", cycle);
        errors++;
      end else begin
        allocation = allocations.pop_front();
        if (grant_data[7:0] != allocation.collective || grant_data[11:8] != allocation.tree
            || grant_data[21:12] != allocation.tag || grant_data[37:22] != allocation.sequence_number) begin
          $display("ERROR %0d: grant data %h does not match its allocation", cycle, grant_data);
          errors++;
        end
        if (grant_data[38] != (allocation.sequence_number == 0)) begin
          $display("ERROR %0d: first flag on grant_data", cycle);
          errors++;
        end
        completions.push_back('{cycle + $urandom_range(latency_max, latency_min), int'(allocation.tag)});
      end
    end

    if (gap_left > 0) begin
      gap_left    <= gap_left - 1;
      grant_ready <= 1'b0;
    end else if (grant_ready_gap > 0 && $urandom_range(grant_ready_gap) == 0) begin
      gap_left    <= $urandom_range(60, 5);
      grant_ready <= 1'b0;
    end else begin
      grant_ready <= ($urandom_range(99) < grant_ready_percent);
    end
  end

  // ==========================================================================
  // Event counts
  // ==========================================================================

  always @(posedge clock) begin
    if (!reset) begin
      rejects_seen   += int'(event_desc_reject);
      retires_seen   += int'(event_retire);
      event_grants   += int'(event_grant);
      waiting_cycles += int'(intake_waiting);
    end
    cycle <= cycle + 1;
  end

  // ==========================================================================
  // Path invariants
  // ==========================================================================

  int last_write_cycle [256];

  initial begin
    for (int i = 0; i < 256; i++)
      last_write_cycle[i] = -100;
  end

  always @(posedge clock) begin
    if (!reset) begin
      automatic int places [256];

      // One place in the path per collective
      for (int i = 0; i < 256; i++)
        places[i] = 0;
      for (int k = 0; k < 4; k++)
        if (dut.u_arbiter.u_loop.slot_valid[k])
          places[dut.u_arbiter.u_loop.slot_collective[k]]++;
      if (dut.u_arbiter.waiting_valid)
        places[dut.u_arbiter.waiting_collective]++;
      for (int q = 0; q < 2; q++)
        if (dut.u_arbiter.queue_valid[q])
          places[dut.u_arbiter.queue_entry[q]]++;
      for (int i = 0; i < 256; i++)
        if (places[i] > 1) begin
          $display("ERROR %0d: collective %0d has %0d places in the path", cycle, i, places[i]);
          errors++;
        end

      // No context read of a row in the cycle of its word L write or the next
      if (dut.read_request && dut.read_accept) begin
        if (dut.write_valid && dut.write_collective == dut.read_collective) begin
          $display("ERROR %0d: read of %0d in the cycle of its word L write", cycle, dut.read_collective);
          errors++;
        end
        if (cycle - last_write_cycle[dut.read_collective] < 2) begin
          $display("ERROR %0d: read of %0d one cycle after its word L write", cycle, dut.read_collective);
          errors++;
        end
      end
      if (dut.write_valid) begin
        if (dut.load_stall) begin
          $display("ERROR %0d: word L write during load_stall", cycle);
          errors++;
        end
        last_write_cycle[dut.write_collective] = cycle;
      end
    end
  end

  // ==========================================================================
  // Watches for the hold release and the displaced wait
  // ==========================================================================

  int release_watch = -1;
  int release_held_seen = 0;
  int release_grant_cycle = -1;

  always @(posedge clock) begin
    if (!reset && release_watch >= 0) begin
      if (dut.held[release_watch])
        release_held_seen <= 1;
      if (grant_valid && grant_ready && grant_data[7:0] == release_watch && release_grant_cycle < 0)
        release_grant_cycle <= cycle;
    end
  end

  // Grants of other collectives after a release are turns ahead of the
  // watched one. With from_slot they count only once it holds a slot.
  int watch_collective = -1;
  int watch_from = 0;
  bit watch_from_slot = 1'b0;
  bit watch_in_slot = 1'b0;
  int watch_loop_cycle = -1;
  int watch_grant_cycle = -1;
  int watch_ahead = 0;
  int watch_last = -1;
  int watch_turns [256];
  int watch_turns_worst = 0;
  int evicted = -1;

  task automatic watch_start(int collective, int from, bit from_slot);
    for (int i = 0; i < 256; i++)
      watch_turns[i] = 0;
    watch_from        = from;
    watch_from_slot   = from_slot;
    watch_in_slot     = 1'b0;
    watch_loop_cycle  = -1;
    watch_grant_cycle = -1;
    watch_ahead       = 0;
    watch_last        = -1;
    watch_turns_worst = 0;
    watch_collective  = collective;
  endtask

  always @(posedge clock) begin
    if (!reset) begin
      if (dut.u_arbiter.evict_valid)
        evicted = dut.u_arbiter.evict_collective;
      if (watch_collective >= 0) begin
        for (int k = 0; k < 4; k++)
          if (dut.u_arbiter.u_loop.slot_valid[k] && dut.u_arbiter.u_loop.slot_collective[k] == watch_collective)
            watch_in_slot = 1'b1;
        if (tag_allocate && watch_loop_cycle < 0) begin
          if (entry_collective == watch_collective) begin
            watch_loop_cycle = cycle;
          end else if (cycle >= watch_from && (watch_in_slot || !watch_from_slot)) begin
            watch_ahead++;
            if (entry_collective != watch_last) begin
              watch_turns[entry_collective]++;
              if (watch_turns[entry_collective] > watch_turns_worst)
                watch_turns_worst = watch_turns[entry_collective];
            end
          end
          watch_last = entry_collective;
        end
        if (grant_valid && grant_ready && grant_data[7:0] == watch_collective && watch_grant_cycle < 0)
          watch_grant_cycle = cycle;
      end
    end
  end

  // A collective that leaves its slot unfinished and unheld was displaced.
  // Its wait counts the picks of every other collective until pick chooses it
  // again, and a collective loaded after the next round has begun must not be
  // picked ahead of it.
  localparam int WAIT_PICKS_EACH = 2;

  int picks = 0;
  int picks_of [256];
  int displaced_at [256];
  int displaced_cycle [256];
  int displaced_rounds [256];
  int displaced_picks [256][256];
  int displaced_worst = 0;
  int displaced_each_worst = 0;
  int displaced_cycles_worst = 0;
  int displacements = 0;
  int overtakes = 0;
  int round_changes = 0;
  int round_change_cycle [$];
  int load_cycle [256];
  int load_rounds [256];
  bit round_flag = 1'b0;

  initial begin
    for (int i = 0; i < 256; i++) begin
      displaced_at[i] = -1;
      picks_of[i]     = 0;
      load_cycle[i]   = -1;
    end
  end

  always @(posedge clock) begin
    if (!reset) begin
      // Round changes and descriptor loads
      if (dut.current_round !== round_flag) begin
        round_flag = dut.current_round;
        round_changes++;
        round_change_cycle.push_back(cycle);
      end
      if (dut.activate_valid) begin
        load_cycle[dut.activate_collective]  = cycle;
        load_rounds[dut.activate_collective] = round_changes;
      end

      if (dut.u_pick.pick_valid) begin
        automatic int chosen = dut.u_pick.pick_collective;

        picks++;
        picks_of[chosen]++;
        if (displaced_at[chosen] >= 0) begin
          automatic int each = 0;

          for (int other = 0; other < 256; other++)
            if (other != chosen && picks_of[other] - displaced_picks[chosen][other] > each)
              each = picks_of[other] - displaced_picks[chosen][other];
          if (picks - displaced_at[chosen] - 1 > displaced_worst)
            displaced_worst = picks - displaced_at[chosen] - 1;
          if (cycle - displaced_cycle[chosen] > displaced_cycles_worst)
            displaced_cycles_worst = cycle - displaced_cycle[chosen];
          if (each > displaced_each_worst)
            displaced_each_worst = each;
          if (each > WAIT_PICKS_EACH) begin
            $display("ERROR %0d: displaced collective %0d waited %0d picks of one other collective", cycle,
                     chosen, each);
            errors++;
          end
          displaced_at[chosen] = -1;
        end

        // A load one cycle after the round change may still count as before it
        for (int waiting = 0; waiting < 256; waiting++)
          if (displaced_at[waiting] >= 0 && waiting != chosen && load_cycle[chosen] >= 0
              && load_rounds[chosen] > displaced_rounds[waiting]
              && load_cycle[chosen] > round_change_cycle[displaced_rounds[waiting]] + 1) begin
            $display("ERROR %0d: collective %0d, loaded in a later round, picked ahead of displaced %0d", cycle,
                     chosen, waiting);
            errors++;
            overtakes++;
          end
      end

      if (dut.u_arbiter.leave_valid && !dut.u_arbiter.leave_held && !dut.u_arbiter.current_finished) begin
        automatic int leaving = dut.u_arbiter.leave_collective;

        displaced_at[leaving]     = picks;
        displaced_cycle[leaving]  = cycle;
        displaced_rounds[leaving] = round_changes;
        for (int other = 0; other < 256; other++)
          displaced_picks[leaving][other] = picks_of[other];
        displacements++;
      end
    end
  end

  // ==========================================================================
  // Turns and waits on the grant stream
  // ==========================================================================

  // A turn on grant_data is a run of grants of one collective. A watched
  // collective must see its next grant within its gap limit, counted from its
  // descriptor, its last grant or the end of its hold.
  typedef struct {
    int collective;
    int length;
    bit last;
    int start_cycle;
    int end_cycle;
  } turn_t;

  turn_t turn_log [$];
  bit    turn_logging = 1'b0;
  int    turn_collective = -1;
  int    turn_length = 0;
  bit    turn_last = 1'b0;
  int    turn_start = 0;
  int    gap_limit [256];
  int    gap_from [256];
  int    gap_worst [256];
  int    gap_violations = 0;

  initial begin
    for (int i = 0; i < 256; i++) begin
      gap_limit[i] = 0;
      gap_from[i]  = -1;
      gap_worst[i] = 0;
    end
  end

  always @(posedge clock) begin
    if (!reset) begin
      if (desc_valid && desc_ready && gap_limit[desc_data[7:0]] > 0)
        gap_from[desc_data[7:0]] = cycle;

      if (grant_valid && grant_ready) begin
        automatic int collective = grant_data[7:0];

        if (collective != turn_collective) begin
          if (turn_logging && turn_collective >= 0)
            turn_log.push_back('{turn_collective, turn_length, turn_last, turn_start, cycle - 1});
          turn_collective = collective;
          turn_length     = 0;
          turn_start      = cycle;
        end
        turn_length++;
        turn_last = grant_data[39];

        if (gap_limit[collective] > 0 && gap_from[collective] >= 0) begin
          automatic int gap = cycle - gap_from[collective];

          if (gap > gap_worst[collective])
            gap_worst[collective] = gap;
          if (gap > gap_limit[collective]) begin
            if (gap_violations < 5) begin
              $display("ERROR %0d: collective %0d waited %0d cycles for a grant, limit %0d", cycle, collective, gap,
                       gap_limit[collective]);
              errors++;
            end
            gap_violations++;
          end
        end
        gap_from[collective] = grant_data[39] ? -1 : cycle;
      end
    end
  end

  // A turn is exactly one quantum. The same collective takes two turns in a
  // row only across a round end, so a run of its grants is one or two quanta
  // unless it issues the last chunk.
  task automatic check_turns(int members [$], int quanta [$]);
    automatic int checked = 0;
    automatic int doubled = 0;
    automatic int wrong = 0;

    foreach (turn_log[t])
      foreach (members[m])
        if (turn_log[t].collective == members[m] && !turn_log[t].last) begin
          checked++;
          if (turn_log[t].length == 2 * quanta[m]) begin
            doubled++;
          end else if (turn_log[t].length != quanta[m]) begin
            if (wrong < 5) begin
              $display("ERROR %0d: run of %0d grants to collective %0d at quantum %0d", turn_log[t].end_cycle,
                       turn_log[t].length, members[m], quanta[m]);
              errors++;
            end
            wrong++;
          end
        end
    $display("FIGURE turn_runs %0d checked, %0d of two quanta, %0d of neither one nor two", checked, doubled, wrong);
    if (checked == 0) begin
      $display("ERROR no run of grants was checked");
      errors++;
    end
  endtask

  // ==========================================================================
  // Rounds, rotation and displacement order
  // ==========================================================================

  // The bench keeps the round in which each collective is due from its own
  // bookkeeping and takes from the loop's flag only the cycle of each round
  // end, which it checks. A turn starts at the first grant after the previous
  // turn ended on its quantum, its last chunk or a hold on the reference
  // select. Because the select lags the costs by two cycles, a hold counts as
  // certain when the costs of the last three cycles all hold and as possible
  // when any of the last four do. A collective whose round the bench cannot
  // tell is left out of the checks until its next turn start or, as a
  // resident, the next round end.
  typedef struct {
    int          total;
    int          quantum;
    logic [15:0] allowed;
    logic [31:0] weights;
  } order_entry_t;

  // The loop ends a round at the first turn change at which no ready
  // collective is due. Its view of the collectives outside the path is
  // registered, one cycle late, and a round never ends in the cycle after
  // another round end, so the turn change at the end of the last due turn
  // can be missed once. The early turn that starts there ends at the next
  // turn change, at which the round must end. A round therefore stays open
  // for at most one turn start after its last due turn has ended. The limit
  // is counted in turn starts rather than cycles, because that turn grants up
  // to one quantum (255 grants) and grant_ready stalls stretch it further.
  localparam int ROUND_END_TURNS = 1;

  order_entry_t order_queue [256][$];
  bit           order_flag = 1'b0;
  int           order_round = 0;
  int           flip_cycle = -100;
  bit           order_live [256];
  int           due_round [256];
  bit           due_unknown [256];
  bit           held_bit [256];
  int           held_changed [256];
  bit           costs_maybe_held [256];
  bit           costs_sure_held [256];
  int           resident_since [256];
  int           left_cycle [256];
  int           order_recheck = 0;
  logic [191:0] order_cost_last = '0;
  logic [15:0]  order_empty_last = '0;
  logic [14:0]  order_threshold_last = '0;

  int           loop_collective = -1;
  int           loop_length = 0;
  int           loop_quantum = 0;
  int           loop_slot = -1;
  bit           turn_open = 1'b0;
  int           turn_end_cycle = -100;
  int           quiet_from = -1;
  int           quiet_end = -1;
  int           quiet_turns = 0;

  int           slot_entered [4];
  bit           slot_was_valid [4];
  int           slot_was [4];
  bit           slot_displaced [4];
  int           displaced_slot = -1;

  int           round_ends = 0;
  int           round_ends_quiet = 0;
  int           round_end_turns_worst = 0;
  int           round_end_cycles_worst = 0;
  int           late_rounds = 0;
  int           early_ends = 0;
  int           split_turns = 0;
  int           cut_turns = 0;
  int           hold_turn_ends = 0;
  int           unknown_marks = 0;
  int           regular_turns = 0;
  int           early_turns = 0;
  int           unclassified_turns = 0;
  int           early_unchecked = 0;
  int           passed_over = 0;
  int           passed_over_displaced = 0;
  int           early_violations = 0;
  int           early_violations_displaced = 0;
  int           order_displacements = 0;
  int           contested_displacements = 0;
  int           unchecked_displacements = 0;
  int           displacement_violations = 0;

  initial begin
    for (int i = 0; i < 256; i++) begin
      order_live[i]     = 1'b0;
      due_round[i]      = 0;
      due_unknown[i]    = 1'b0;
      held_bit[i]       = 1'b0;
      held_changed[i]   = -100;
      resident_since[i] = -1;
      left_cycle[i]     = -100;
    end
    for (int k = 0; k < 4; k++) begin
      slot_entered[k]   = 0;
      slot_was_valid[k] = 1'b0;
      slot_was[k]       = -1;
      slot_displaced[k] = 1'b0;
    end
  end

  // Select hold of a collective on the costs of age cycles ago
  function automatic bit order_held_on(int collective, int age);
    order_entry_t entry;

    entry = order_queue[collective][0];
    if (age == 0)
      return reference_select(tree_cost, tree_empty, entry.allowed, entry.weights, hold_threshold) >> 4;
    return reference_select(cost_history[(cycle - age) % 16], empty_history[(cycle - age) % 16], entry.allowed,
                            entry.weights, threshold_history[(cycle - age) % 16]) >> 4;
  endfunction

  function automatic void order_update_holds(int collective);
    bit any;
    bit all;

    any = order_held_on(collective, 0);
    all = 1'b1;
    for (int age = 1; age <= 3; age++) begin
      automatic bit held = order_held_on(collective, age);

      any |= held;
      all &= held;
    end
    costs_maybe_held[collective] = any;
    costs_sure_held[collective]  = all;
  endfunction

  function automatic bit maybe_held(int collective);
    return held_bit[collective] || cycle - held_changed[collective] < 2 || costs_maybe_held[collective];
  endfunction

  // Outside the slots only the held bit holds, as pick does not see the costs
  function automatic bit sure_held(int collective);
    return (held_bit[collective] && cycle - held_changed[collective] >= 2)
           || (resident_since[collective] >= 0 && cycle - resident_since[collective] >= 4
               && costs_sure_held[collective]);
  endfunction

  function automatic bit known_due(int collective);
    return order_live[collective] && !due_unknown[collective] && due_round[collective] <= order_round;
  endfunction

  function automatic void mark_unknown(int collective);
    if (order_live[collective] && !due_unknown[collective]) begin
      due_unknown[collective] = 1'b1;
      unknown_marks++;
    end
  endfunction

  function automatic bit resident_spent(int k);
    int collective;

    collective = dut.u_arbiter.u_loop.slot_collective[k];
    return dut.u_arbiter.u_loop.slot_valid[k] && order_live[collective] && !due_unknown[collective]
           && due_round[collective] > order_round && !maybe_held(collective);
  endfunction

  // A resident whose spent or held state the bench cannot tell
  function automatic bit resident_unclear(int k);
    int collective;

    collective = dut.u_arbiter.u_loop.slot_collective[k];
    return dut.u_arbiter.u_loop.slot_valid[k] && order_live[collective]
           && (due_unknown[collective] || (maybe_held(collective) && !sure_held(collective)));
  endfunction

  always @(posedge clock) begin
    if (!reset) begin
      automatic bit grant = tag_allocate && order_queue[entry_collective].size() != 0;
      automatic bit quiet;

      // Descriptors
      if (desc_valid && desc_ready && desc_data[23:8] != 0 && desc_data[39:24] != 0 && desc_data[79:72] != 0)
        order_queue[desc_data[7:0]].push_back('{int'(desc_data[23:8]), int'(desc_data[79:72]), desc_data[39:24],
                                                desc_data[71:40]});

      // Holds on the costs
      if (tree_cost != order_cost_last || tree_empty != order_empty_last || hold_threshold != order_threshold_last)
        order_recheck = 5;
      order_cost_last      = tree_cost;
      order_empty_last     = tree_empty;
      order_threshold_last = hold_threshold;
      if (order_recheck > 0) begin
        for (int c = 0; c < 256; c++)
          if (order_live[c])
            order_update_holds(c);
        order_recheck--;
      end

      // Residence, leaves before entries
      for (int k = 0; k < 4; k++)
        if (slot_was_valid[k] && (!dut.u_arbiter.u_loop.slot_valid[k]
                                  || dut.u_arbiter.u_loop.slot_collective[k] != slot_was[k])) begin
          resident_since[slot_was[k]] = -1;
          left_cycle[slot_was[k]]     = cycle;
        end
      for (int k = 0; k < 4; k++) begin
        automatic bit valid = dut.u_arbiter.u_loop.slot_valid[k];
        automatic int collective = dut.u_arbiter.u_loop.slot_collective[k];

        if (valid && (!slot_was_valid[k] || collective != slot_was[k])) begin
          slot_entered[k]            = cycle;
          slot_displaced[k]          = (k == displaced_slot);
          resident_since[collective] = cycle;

          // A held entry is due in the next round
          if (known_due(collective)) begin
            if (costs_sure_held[collective])
              due_round[collective] = order_round + 1;
            else if (costs_maybe_held[collective])
              mark_unknown(collective);
          end
        end
        slot_was_valid[k] = valid;
        slot_was[k]       = collective;
      end
      displaced_slot = -1;

      // Round end, which falls on a turn change once nothing ready is due
      if (dut.current_round !== order_flag) begin
        order_flag = dut.current_round;
        round_ends++;
        if (turn_open) begin
          if (split_turns < 5) begin
            $display("ERROR %0d: round %0d ended in a turn of collective %0d after %0d of %0d grants", cycle,
                     order_round, loop_collective, loop_length, loop_quantum);
            errors++;
          end
          split_turns++;
        end
        for (int c = 0; c < 256; c++)
          if (known_due(c) && !maybe_held(c)) begin
            if (early_ends < 5) begin
              $display("ERROR %0d: round %0d ended before collective %0d had its turn", cycle, order_round, c);
              errors++;
            end
            early_ends++;
          end
        if (quiet_from >= 0 && quiet_end >= 0) begin
          round_ends_quiet++;
          if (quiet_turns > round_end_turns_worst)
            round_end_turns_worst = quiet_turns;
          if (cycle - quiet_end > round_end_cycles_worst)
            round_end_cycles_worst = cycle - quiet_end;
        end
        order_round++;
        flip_cycle = cycle;

        // Every resident of the round-end cycle is due in the new round. A
        // slot loaded in that cycle keeps the candidate's bit, and a bit
        // outside the slots keeps its value, which now means the next round.
        for (int c = 0; c < 256; c++)
          if (order_live[c]) begin
            if ((resident_since[c] >= 0 && resident_since[c] < cycle) || left_cycle[c] == cycle) begin
              due_round[c]   = order_round;
              due_unknown[c] = 1'b0;
            end else if (!held_bit[c] && cycle - held_changed[c] < 2) begin
              mark_unknown(c);
            end else if (due_round[c] < order_round) begin
              due_round[c] = order_round + 1;
            end
          end
        quiet_from  = -1;
        quiet_end   = -1;
        quiet_turns = 0;
      end

      // Loads
      if (dut.activate_valid) begin
        automatic int collective = dut.activate_collective;

        order_live[collective]   = 1'b1;
        due_round[collective]    = order_round + 1;
        due_unknown[collective]  = 1'b0;
        held_bit[collective]     = 1'b0;
        held_changed[collective] = -100;
        order_update_holds(collective);
      end

      // Held bits. The bit is set two cycles after the leave, and a
      // refresh_done in either of those cycles does not clear it.
      if (refresh_done)
        for (int c = 0; c < 256; c++)
          if (held_bit[c] && cycle - held_changed[c] >= 2) begin
            held_bit[c]     = 1'b0;
            held_changed[c] = cycle;
            due_round[c]    = order_round + 1;
            due_unknown[c]  = 1'b0;
            if (cycle - flip_cycle < 2)
              mark_unknown(c);
          end
      if (dut.u_arbiter.leave_valid && dut.u_arbiter.leave_held) begin
        held_bit[dut.u_arbiter.leave_collective]     = 1'b1;
        held_changed[dut.u_arbiter.leave_collective] = cycle;
      end

      // A turn that starts and meets a hold before its first grant does not
      // show on the grants. Its hold begins in a cycle without a grant.
      if (!turn_open && !grant)
        for (int k = 0; k < 4; k++) begin
          automatic int resident = dut.u_arbiter.u_loop.slot_collective[k];

          if (dut.u_arbiter.u_loop.slot_valid[k] && known_due(resident) && order_held_on(resident, 2)
              && !order_held_on(resident, 3))
            mark_unknown(resident);
        end

      // Hold of the collective that has the turn
      if (turn_open && !grant && order_held_on(loop_collective, 2)) begin
        turn_open      = 1'b0;
        turn_end_cycle = cycle;
        hold_turn_ends++;
      end

      // Turn starts on the loop's grants
      if (grant) begin
        automatic int           collective = entry_collective;
        automatic order_entry_t entry = order_queue[collective][0];

        if (turn_open && collective != loop_collective) begin
          if (cut_turns < 5) begin
            $display("ERROR %0d: turn of collective %0d ended after %0d of %0d grants without a hold", cycle,
                     loop_collective, loop_length, loop_quantum);
            errors++;
          end
          cut_turns++;
          turn_open      = 1'b0;
          turn_end_cycle = cycle - 1;
        end

        if (!turn_open) begin
          automatic int slot = -1;

          for (int k = 0; k < 4; k++)
            if (dut.u_arbiter.u_loop.slot_valid[k] && dut.u_arbiter.u_loop.slot_collective[k] == collective)
              slot = k;

          // A turn start in a round whose last due turn has ended
          if (quiet_from >= 0 && quiet_from <= turn_end_cycle) begin
            quiet_turns++;
            if (quiet_turns > ROUND_END_TURNS) begin
              if (late_rounds < 5) begin
                $display("ERROR %0d: round %0d still open at turn start %0d after its last due turn ended in cycle %0d",
                         cycle, order_round, quiet_turns, quiet_end);
                errors++;
              end
              late_rounds++;
            end
          end

          if (due_unknown[collective]) begin
            unclassified_turns++;
          end else if (due_round[collective] <= order_round) begin
            // Spent residents that the rotation passed over
            if (loop_slot >= 0 && slot >= 0)
              for (int step = 1; step < 4 && (loop_slot + step) % 4 != slot; step++)
                if (resident_spent((loop_slot + step) % 4)) begin
                  passed_over++;
                  passed_over_displaced += int'(slot_displaced[slot]);
                end
            regular_turns++;
          end else if (cycle != turn_end_cycle + 1) begin
            early_turns++;
            early_unchecked++;
          end else begin
            // An early turn must not pass over a due resident
            early_turns++;
            for (int k = 0; k < 4; k++) begin
              automatic int resident = dut.u_arbiter.u_loop.slot_collective[k];

              if (dut.u_arbiter.u_loop.slot_valid[k] && resident != collective && known_due(resident)
                  && !maybe_held(resident) && slot_entered[k] < turn_end_cycle) begin
                if (early_violations < 5) begin
                  $display("ERROR %0d: collective %0d took an early turn while resident %0d was due in round %0d",
                           cycle, collective, resident, order_round);
                  errors++;
                end
                early_violations++;
                early_violations_displaced += int'(slot_displaced[k]);
              end
            end
          end
          due_round[collective]   = order_round + 1;
          due_unknown[collective] = 1'b0;
          loop_collective         = collective;
          loop_length             = 0;
          loop_quantum            = entry.quantum;
          loop_slot               = slot;
          turn_open               = 1'b1;
        end

        loop_length++;
        if (loop_length == loop_quantum || entry_sequence == entry.total - 1) begin
          turn_open      = 1'b0;
          turn_end_cycle = cycle;
        end
        if (entry_sequence == entry.total - 1) begin
          void'(order_queue[collective].pop_front());
          order_live[collective] = 1'b0;
          if (order_queue[collective].size() != 0)
            order_update_holds(collective);
        end
      end

      // Displacement of the longest-resident spent collective
      if (dut.u_arbiter.leave_valid && !dut.u_arbiter.leave_held && !dut.u_arbiter.current_finished) begin
        automatic int leaving = dut.u_arbiter.leave_collective;
        automatic int oldest = -1;
        automatic int spent = 0;
        automatic bit unclear = 1'b0;

        for (int k = 0; k < 4; k++) begin
          if (resident_spent(k)) begin
            spent++;
            if (oldest < 0 || slot_entered[k] < slot_entered[oldest])
              oldest = k;
          end
          unclear |= resident_unclear(k);
          if (dut.u_arbiter.u_loop.slot_valid[k] && dut.u_arbiter.u_loop.slot_collective[k] == leaving)
            displaced_slot = k;
        end
        order_displacements++;
        if (spent > 1)
          contested_displacements++;
        if (unclear) begin
          unchecked_displacements++;
        end else if (oldest < 0 || dut.u_arbiter.u_loop.slot_collective[oldest] != leaving) begin
          if (displacement_violations < 5) begin
            $display("ERROR %0d: displaced collective %0d instead of the longest-resident spent collective %0d",
                     cycle, leaving, oldest < 0 ? -1 : int'(dut.u_arbiter.u_loop.slot_collective[oldest]));
            errors++;
          end
          displacement_violations++;
        end
      end

      // Nothing left that can keep the round open
      quiet = 1'b1;
      for (int c = 0; c < 256 && quiet; c++)
        if (order_live[c] && (due_unknown[c] || due_round[c] <= order_round) && !sure_held(c))
          quiet = 1'b0;
      if (!quiet) begin
        quiet_from  = -1;
        quiet_end   = -1;
        quiet_turns = 0;
      end else if (quiet_from < 0) begin
        quiet_from = cycle;
      end
      if (quiet_from >= 0 && quiet_end < 0 && !turn_open && turn_end_cycle >= quiet_from)
        quiet_end = turn_end_cycle;
    end
  end


  task automatic report_order();
    $display("FIGURE round_ends %0d rounds, %0d after a quiet stretch, at most %0d turn starts (limit %0d) and %0d cycles after the last due turn, %0d early, %0d late, %0d within a turn, %0d collectives left out",
             round_ends, round_ends_quiet, round_end_turns_worst, ROUND_END_TURNS, round_end_cycles_worst,
             early_ends, late_rounds, split_turns, unknown_marks);
    $display("FIGURE turn_order %0d regular turns, %0d early (%0d unchecked), %0d unclassified, %0d ended on a hold, %0d cut, %0d spent residents passed over (%0d to a displacing candidate), %0d early turns ahead of a due resident (%0d of a displacing candidate)",
             regular_turns, early_turns, early_unchecked, unclassified_turns, hold_turn_ends, cut_turns,
             passed_over, passed_over_displaced, early_violations, early_violations_displaced);
    $display("FIGURE displacement_order %0d displacements, %0d with a choice of spent residents, %0d unchecked, %0d not of the longest-resident",
             order_displacements, contested_displacements, unchecked_displacements, displacement_violations);
    if (early_ends > 0) begin
      $display("ERROR %0d ready collectives missed a round", early_ends);
      errors++;
    end
    if (late_rounds > 0) begin
      $display("ERROR %0d turns started in a round after its last due turn", late_rounds);
      errors++;
    end
    if (split_turns > 0) begin
      $display("ERROR %0d rounds ended within a turn", split_turns);
      errors++;
    end
    if (cut_turns > 0) begin
      $display("ERROR %0d turns ended early without a hold", cut_turns);
      errors++;
    end
  endtask

  // ==========================================================================
  // DRR fairness on the grant stream
  // ==========================================================================

  // For a pair a < b the bench follows G_a * q_b - G_b * q_a, so the bound
  // |g_a / q_a - g_b / q_b| <= 2 over a stretch becomes a range of at most
  // 2 * q_a * q_b. A stretch ends when either collective stops being ready or
  // becomes held, or when the condition of its regime fails: the few-ready
  // condition, the large-quanta condition, or none (measured only).
  localparam int FAIR_BOUND       = 2;
  localparam int FAIR_FEW         = 4;
  localparam int FAIR_QUANTUM_MIN = 8;
  localparam int FAIR_LEAD_IN     = 32;
  localparam int REGIMES          = 3;
  localparam int UNCONDITIONED    = 2;

  descriptor_t fair_queue [256][$];
  bit          fair_ready [256];
  bit          fair_held [256];
  int          fair_epoch [256];
  int          fair_quantum [256];
  longint      fair_grants [256];
  int          fair_live = 0;
  int          fair_small = 0;
  int          fair_few_cycles = 0;
  int          epoch_next = 1;
  int          regime_epoch [REGIMES];
  bit          regime_valid [REGIMES];
  longint      pair_low [REGIMES][256][256];
  longint      pair_high [REGIMES][256][256];
  int          pair_key [REGIMES][256][256][3];
  real         fair_worst [REGIMES];
  int          fair_worst_pair [REGIMES][2];
  longint      fair_updates [REGIMES];
  int          fair_violations = 0;
  int          fair_recheck = 0;
  logic [191:0] fair_cost_last = '0;
  logic [15:0]  fair_empty_last = '0;
  logic [14:0]  fair_threshold_last = '0;

  // A hold seen on the costs of this or any of the last three cycles counts,
  // so the select's own two-cycle lag never splits a stretch the wrong way.
  function automatic bit held_by_costs(int collective);
    descriptor_t entry;
    bit          held;

    entry = fair_queue[collective][0];
    held  = reference_select(tree_cost, tree_empty, entry.allowed, entry.weights, hold_threshold) >> 4;
    for (int k = 1; k <= 3; k++)
      if (cycle >= k)
        held |= reference_select(cost_history[(cycle - k) % 16], empty_history[(cycle - k) % 16],
                                 entry.allowed, entry.weights, threshold_history[(cycle - k) % 16]) >> 4;
    return held;
  endfunction

  function automatic void fair_pair(int regime, int granted_one, int other);
    int     a;
    int     b;
    longint old_difference;
    longint new_difference;
    longint spread;
    longint limit;
    real    value;

    a              = granted_one < other ? granted_one : other;
    b              = granted_one < other ? other : granted_one;
    old_difference = fair_grants[a] * fair_quantum[b] - fair_grants[b] * fair_quantum[a];
    new_difference = old_difference + ((granted_one == a) ? longint'(fair_quantum[b]) : -longint'(fair_quantum[a]));
    if (pair_key[regime][a][b][0] != regime_epoch[regime] || pair_key[regime][a][b][1] != fair_epoch[a]
        || pair_key[regime][a][b][2] != fair_epoch[b]) begin
      pair_key[regime][a][b] = '{regime_epoch[regime], fair_epoch[a], fair_epoch[b]};
      pair_low[regime][a][b]  = old_difference;
      pair_high[regime][a][b] = old_difference;
    end
    if (new_difference < pair_low[regime][a][b])
      pair_low[regime][a][b] = new_difference;
    if (new_difference > pair_high[regime][a][b])
      pair_high[regime][a][b] = new_difference;
    fair_updates[regime]++;

    spread = pair_high[regime][a][b] - pair_low[regime][a][b];
    limit  = longint'(FAIR_BOUND) * fair_quantum[a] * fair_quantum[b];
    value  = real'(spread) / real'(fair_quantum[a] * fair_quantum[b]);
    if (value > fair_worst[regime]) begin
      fair_worst[regime]      = value;
      fair_worst_pair[regime] = '{a, b};
    end
    if (regime != UNCONDITIONED && spread > limit) begin
      if (fair_violations < 5) begin
        $display("ERROR %0d: |g/q| spread of %0d (quantum %0d) and %0d (quantum %0d) is %0.3f, bound %0d", cycle,
                 a, fair_quantum[a], b, fair_quantum[b], value, FAIR_BOUND);
        errors++;
      end
      fair_violations++;
    end
  endfunction

  always @(posedge clock) begin
    if (!reset) begin
      automatic bit grant_seen = grant_valid && grant_ready;
      automatic int granted_one = grant_data[7:0];
      automatic bit first = grant_data[38];
      automatic bit last = grant_data[39];

      // Accepted descriptors
      if (desc_valid && desc_ready) begin
        automatic descriptor_t entry;

        entry.collective = desc_data[7:0];
        entry.total      = desc_data[23:8];
        entry.allowed    = desc_data[39:24];
        entry.weights    = desc_data[71:40];
        entry.quantum    = desc_data[79:72];
        if (entry.total != 0 && entry.allowed != 0 && entry.quantum != 0) begin
          if (fair_queue[entry.collective].size() == 0)
            fair_live++;
          if (entry.quantum < FAIR_QUANTUM_MIN)
            fair_small++;
          fair_queue[entry.collective].push_back(entry);
        end
      end

      // First grant of a descriptor
      if (grant_seen && first && fair_queue[granted_one].size() != 0) begin
        fair_ready[granted_one]   = 1'b1;
        fair_epoch[granted_one]   = epoch_next++;
        fair_quantum[granted_one] = fair_queue[granted_one][0].quantum;
        fair_held[granted_one]    = held_by_costs(granted_one);
      end

      // Holds follow the costs for a few cycles after each change
      if (tree_cost != fair_cost_last || tree_empty != fair_empty_last || hold_threshold != fair_threshold_last)
        fair_recheck = 5;
      fair_cost_last      = tree_cost;
      fair_empty_last     = tree_empty;
      fair_threshold_last = hold_threshold;
      if (fair_recheck > 0) begin
        for (int c = 0; c < 256; c++)
          if (fair_ready[c] && held_by_costs(c) != fair_held[c]) begin
            fair_held[c]  = !fair_held[c];
            fair_epoch[c] = epoch_next++;
          end
        fair_recheck--;
      end

      // Conditions of this cycle. Condition 1 must also have held for the
      // 32 cycles before, which the specification gives as its lead-in.
      fair_few_cycles = (fair_live <= FAIR_FEW) ? fair_few_cycles + 1 : 0;
      regime_valid[0]             = fair_few_cycles > FAIR_LEAD_IN;
      regime_valid[1]             = fair_small == 0 && !(grant_seen && last);
      regime_valid[UNCONDITIONED] = 1'b1;
      for (int r = 0; r < REGIMES; r++)
        if (!regime_valid[r])
          regime_epoch[r] = epoch_next++;

      // Pairs of the granted collective
      if (grant_seen && fair_ready[granted_one] && !fair_held[granted_one])
        for (int other = 0; other < 256; other++)
          if (other != granted_one && fair_ready[other] && !fair_held[other])
            for (int r = 0; r < REGIMES; r++)
              if (regime_valid[r])
                fair_pair(r, granted_one, other);
      if (grant_seen)
        fair_grants[granted_one]++;

      // Last grant of a descriptor
      if (grant_seen && last && fair_queue[granted_one].size() != 0) begin
        if (fair_queue[granted_one][0].quantum < FAIR_QUANTUM_MIN)
          fair_small--;
        void'(fair_queue[granted_one].pop_front());
        if (fair_queue[granted_one].size() == 0)
          fair_live--;
        fair_ready[granted_one] = 1'b0;
        fair_epoch[granted_one] = epoch_next++;
      end
    end
  end

  task automatic report_fairness();
    automatic int worst_regime = fair_worst[0] >= fair_worst[1] ? 0 : 1;

    $display("FIGURE drr_spread %0.3f (bound %0d, pair %0d %0d, %0d and %0d pair updates under conditions 1 and 2)",
             fair_worst[worst_regime], FAIR_BOUND, fair_worst_pair[worst_regime][0],
             fair_worst_pair[worst_regime][1], fair_updates[0], fair_updates[1]);
    $display("FIGURE drr_spread_unconditioned %0.3f (pair %0d %0d, not bounded)", fair_worst[UNCONDITIONED],
             fair_worst_pair[UNCONDITIONED][0], fair_worst_pair[UNCONDITIONED][1]);
    $display("FIGURE displaced_wait %0d picks of one other collective (limit %0d), %0d picks, %0d cycles, %0d displacements, %0d overtakes",
             displaced_each_worst, WAIT_PICKS_EACH, displaced_worst, displaced_cycles_worst, displacements, overtakes);
    if (fair_violations > 0) begin
      $display("ERROR %0d pair updates broke the fairness bound", fair_violations);
      errors++;
    end
    for (int i = 0; i < 256; i++)
      if (displaced_at[i] >= 0) begin
        $display("ERROR collective %0d was displaced and never picked again", i);
        errors++;
      end
  endtask

  // ==========================================================================
  // Helpers
  // ==========================================================================

  task automatic run(int cycles);
    repeat (cycles) @(posedge clock);
    @(negedge clock);
  endtask

  task automatic drain_all(int limit);
    int waited = 0;

    while ((completed < submitted || outstanding != 0 || completions.size() != 0 || desc_queue.size() != 0
            || retire_queue[0].size() != 0 || retire_queue[1].size() != 0) && waited < limit) begin
      @(negedge clock);
      waited++;
    end
    run(20);
  endtask

  int window_total;

  task automatic measure(int cycles);
    int start;

    for (int i = 0; i < 256; i++)
      window_grants[i] = 0;
    start = grants_seen;
    run(cycles);
    window_total = grants_seen - start;
  endtask

  task automatic set_costs_flat(int value);
    for (int t = 0; t < 16; t++)
      tree_cost[12*t +: 12] = 12'(value);
  endtask

  task automatic final_checks();
    drain_all(400000);
    if (completed != submitted) begin
      $display("ERROR completed %0d of %0d collectives", completed, submitted);
      errors++;
      for (int c = 0; c < 256; c++)
        if (expected_queue[c].size() != 0)
          $display("  collective %0d at %0d of %0d, active %0b pending %0b held %0b busy %0b", c, next_sequence[c],
                   expected_queue[c][0].total, dut.active[c], dut.pending[c], dut.held[c], dut.busy[c]);
    end
    if (dut.active != 0) begin
      $display("ERROR active bits left %h", dut.active);
      errors++;
    end
    if (dut.pending != 0) begin
      $display("ERROR pending bits left");
      errors++;
    end
    if (rejects_seen != rejects_expected) begin
      $display("ERROR rejects %0d, expected %0d", rejects_seen, rejects_expected);
      errors++;
    end
    if (retires_seen != submitted) begin
      $display("ERROR retire events %0d, expected %0d", retires_seen, submitted);
      errors++;
    end
    if (event_grants != grants_seen) begin
      $display("ERROR grant events %0d for %0d grants", event_grants, grants_seen);
      errors++;
    end
    report_fairness();
    report_order();
    $display("RESULT %s grants=%0d collectives=%0d rejects=%0d waiting_cycles=%0d errors=%0d",
             test, grants_seen, completed, rejects_seen, waiting_cycles, errors);
    $display("COVER hold_ends=%0d evictions=%0d drops=%0d takes=%0d renewals=%0d load_stalls=%0d cycles=%0d",
             hold_ends, evictions, drops, takes, renewals, load_stalls, cycle);
    if (errors == 0)
      $display("PASS %s", test);
    else
      $display("FAIL %s", test);
    $finish;
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  int count;
  int quantum;
  int spread;
  int total;

  initial begin
    if (!$value$plusargs("test=%s", test))
      test = "rate";
    if (!$value$plusargs("count=%d", count))
      count = 1;
    if (!$value$plusargs("quantum=%d", quantum))
      quantum = 1;
    if (!$value$plusargs("spread=%d", spread))
      spread = 0;
    if (!$value$plusargs("total=%d", total))
      total = 4000;
    check_runs = (test == "rate" || test == "shares" || test == "backpressure" || test == "reload" || test == "late");
    for (int i = 0; i < 256; i++) begin
      next_sequence[i] = 0;
      granted[i]       = 0;
    end
    set_costs_flat(100);
    run(5);
    reset = 1'b0;

    case (test)
      // Throughput with one to six collectives in one bank or spread
      "rate": begin
        for (int i = 0; i < count; i++)
          submit(spread ? i : 4 * i, total, 16'hFFFF, 32'h0, quantum);
        run(200);
        measure(1000);
        $display("FIGURE grants_per_kcycle %0d (count %0d, quantum %0d, %s)", window_total, count, quantum,
                 spread ? "spread" : "one bank");
        if (window_total != 1000) begin
          $display("ERROR throughput %0d per 1000 cycles", window_total);
          errors++;
        end
        for (int i = 0; i < count; i++)
          if (window_grants[spread ? i : 4 * i] < 1000 / count / 2) begin
            $display("ERROR collective %0d starved", spread ? i : 4 * i);
            errors++;
          end
        final_checks();
      end

      // Quanta 1 to count in one bank, shares follow the quanta up to four
      "shares": begin
        for (int i = 0; i < count; i++)
          submit(4 * i, 20000, 16'hFFFF, 32'h0, (i + 1) * quantum);
        run(300);
        measure(1200);
        $display("FIGURE grants_per_kcycle %0d (shares over 1200 cycles)", window_total * 1000 / 1200);
        for (int i = 0; i < count; i++)
          $display("  collective %0d quantum %0d: %0d grants", 4 * i, (i + 1) * quantum, window_grants[4 * i]);
        if (window_total != 1200) begin
          $display("ERROR throughput %0d per 1200 cycles", window_total);
          errors++;
        end
        if (count <= 4) begin
          automatic int sum = 0;

          for (int i = 0; i < count; i++)
            sum += (i + 1) * quantum;
          for (int i = 0; i < count; i++) begin
            automatic int expected = window_total * (i + 1) * quantum / sum;

            if (window_grants[4 * i] > expected + (i + 1) * quantum
                || window_grants[4 * i] + (i + 1) * quantum < expected) begin
              $display("ERROR share of collective %0d is %0d, expected %0d", 4 * i, window_grants[4 * i], expected);
              errors++;
            end
          end
        end
        final_checks();
      end

      // Random costs with a threshold that holds often
      "holds": begin
        cost_mode      = 1;
        hold_threshold = 15'd3000;
        for (int i = 0; i < count; i++)
          submit(i * 3, 300 + i * 50, $urandom_range(16'hFFFF, 1), $urandom, 1 + $urandom_range(7));
        run(3000);
        cost_mode = 0;
        set_costs_flat(10);
        final_checks();
      end

      // Seven held collectives, the eighth is granted in every cycle
      "seven_held": begin
        hold_threshold = 15'd500;
        set_costs_flat(100);
        tree_cost[12*15 +: 12] = 12'd4000;
        for (int i = 0; i < 7; i++)
          submit(i, 100, 16'h8000, 32'h0, 4);
        submit(7, 5000, 16'h0001, 32'h0, 4);
        run(300);
        measure(1000);
        $display("FIGURE grants_per_kcycle %0d (seven held), collective 7 got %0d", window_total, window_grants[7]);
        if (window_grants[7] != 1000) begin
          $display("ERROR collective 7 got %0d of 1000", window_grants[7]);
          errors++;
        end
        tree_cost[12*15 +: 12] = 12'd10;
        final_checks();
      end

      // A collective allowed only on empty trees is never granted
      "empty": begin
        tree_empty             = 16'h00F0;
        tree_cost[12*4 +: 12]  = 12'd4095;
        submit(0, 500, 16'h00F0, 32'h0, 3);
        submit(4, 500, 16'h0011, 32'hFFFF_FFFF, 2);
        submit(8, 500, 16'hFFFF, 32'h0, 5);
        run(1500);
        if (granted[0] != 0) begin
          $display("ERROR collective 0 granted on empty trees");
          errors++;
        end
        if (granted[4] != 500 || granted[8] != 500) begin
          $display("ERROR collectives 4 and 8 did not finish");
          errors++;
        end
        tree_empty = '0;
        final_checks();
      end

      // grant_ready low for any time loses nothing
      "backpressure": begin
        grant_ready_percent = 60;
        grant_ready_gap     = 50;
        for (int i = 0; i < 6; i++)
          submit(i * 4 + (i % 2), 400, 16'hFFFF, 32'h0, 1 + (i % 3) * 3);
        final_checks();
      end

      // Descriptors for active collectives wait and rejects are dropped
      "reload": begin
        latency_min = 30;
        latency_max = 200;
        for (int r = 0; r < 4; r++) begin
          submit(5, 37 + r, 16'h0F0F, 32'h0, 2);
          submit(5, 3 + r, 16'h0F0F, 32'h0, 1);
          submit(9, 0, 16'h0F0F, 32'h0, 2);
          submit(9, 10, 16'h0000, 32'h0, 2);
          submit(9, 10, 16'h0001, 32'h0, 0);
          submit(13, 20 + r, 16'h0001, 32'h5, 1);
        end
        final_checks();
      end

      // Random traffic, costs, backpressure and tag gaps
      "stress": begin
        grant_ready_percent = 80;
        grant_ready_gap     = 200;
        tag_percent         = 90;
        cost_mode           = 2;
        hold_threshold      = 15'd9000;
        for (int i = 0; i < 300; i++) begin
          automatic int collective = $urandom_range(count - 1);

          submit(collective, $urandom_range(60), $urandom_range(16'hFFFF), $urandom, $urandom_range(12));
        end
        final_checks();
      end

      // A collective alone renews its deficit, then others join
      "late": begin
        submit(0, 3000, 16'hFFFF, 32'h0, 5);
        run(300);
        submit(4, 600, 16'hFFFF, 32'h0, 3);
        submit(8, 600, 16'hFFFF, 32'h0, 7);
        run(300);
        submit(12, 600, 16'hFFFF, 32'h0, 2);
        submit(16, 600, 16'hFFFF, 32'h0, 1);
        submit(20, 600, 16'hFFFF, 32'h0, 4);
        final_checks();
      end

      // Three long collectives and a stream of short newcomers every 4 cycles,
      // which must not keep a displaced long collective out of the path
      "newcomers": begin
        for (int i = 1; i <= 3; i++)
          submit(i, 10000, 16'hFFFF, 32'h0, 8);
        run(100);
        fork
          for (int n = 0; n < 240; n++) begin
            submit(4 + n, 4, 16'hFFFF, 32'h0, 4);
            run(4);
          end
          begin
            run(100);
            measure(800);
          end
        join
        $display("FIGURE long_grants %0d %0d %0d of %0d in the stream, %0d %0d %0d before it",
                 window_grants[1], window_grants[2], window_grants[3], window_total,
                 granted[1] - window_grants[1], granted[2] - window_grants[2], granted[3] - window_grants[3]);
        final_checks_displaced();
      end

      // A held collective alone, its cost falls at every refresh phase
      "release": begin
        automatic int worst = 0;

        hold_threshold = 15'd100;
        for (int n = 0; n < 16; n++) begin
          automatic int collective = 16 + n;
          automatic int set_cycle;

          tree_cost[12*9 +: 12] = 12'd4000;
          run(8);
          submit(collective, 4, 16'h0200, 32'h0, 4);
          release_watch     = collective;
          release_held_seen = 0;
          fork
            begin
              fork
                wait (release_held_seen);
                run(40);
              join_any
              disable fork;
            end
          join
          run(n % 8);
          tree_cost[12*9 +: 12] = 12'd10;
          set_cycle           = cycle;
          release_grant_cycle = -1;
          while (release_grant_cycle < 0)
            @(negedge clock);
          if (release_grant_cycle - set_cycle > worst)
            worst = release_grant_cycle - set_cycle;
          drain_all(2000);
        end
        // A sample reaches the cost table in R + 4 cycles and is used from the next
        $display("FIGURE release_cost_to_grant %0d cycles, sample_to_grant %0d (limit %0d)", worst,
                 worst + REFRESH_CYCLES + 5, REFRESH_CYCLES + 11);
        if (worst + REFRESH_CYCLES + 5 > REFRESH_CYCLES + 11) begin
          $display("ERROR sample to grant %0d cycles", worst + REFRESH_CYCLES + 5);
          errors++;
        end
        final_checks();
      end

      // A held resident beside unheld ones keeps its slot while a candidate
      // takes the slot of an ending turn, then its cost falls. In every
      // second release the other residents become held at the same time, so
      // the turn comes at once and nothing is subtracted. Next, four
      // held residents and an unheld candidate force one of them out of the
      // path, and its cost falls once the candidate has finished.
      "residual": begin
        automatic int kept_worst = 0;
        automatic int kept_raw_worst = 0;
        automatic int out_worst = 0;
        automatic int out_raw_worst = 0;
        automatic int turns_worst = 0;
        automatic int kept = 0;
        automatic int dropped = 0;

        hold_threshold = 15'd100;
        for (int i = 1; i <= 3; i++)
          submit(i, 1500, 16'h00FF, 32'h0, 1);
        run(60);
        for (int n = 0; n < 24; n++) begin
          automatic int collective = 16 + 2 * n;
          automatic bit alone = (n % 2 == 0);
          automatic int set_cycle;
          automatic int sample_to_grant;

          tree_cost[12*9 +: 12] = 12'd4000;
          submit(collective, 4, 16'h0200, 32'h0, 4);
          release_watch     = collective;
          release_held_seen = 0;
          run(60);
          evicted = -1;
          submit(collective + 1, 2, 16'h00FF, 32'h0, 2);
          run(20 + n / 2);
          if (evicted == collective) begin
            $display("ERROR %0d: held collective %0d left its slot beside unheld residents", cycle, collective);
            errors++;
          end

          // A held candidate that found no open slot was dropped, which is
          // the out-of-path case
          tree_cost[12*9 +: 12] = 12'd10;
          if (alone)
            for (int t = 0; t < 8; t++)
              tree_cost[12*t +: 12] = 12'd4000;
          set_cycle = cycle;
          watch_start(collective, set_cycle + 3, 1'b0);
          while (watch_grant_cycle < 0)
            @(negedge clock);
          set_costs_flat(100);
          sample_to_grant = watch_grant_cycle - set_cycle + REFRESH_CYCLES + 5 - (alone ? 0 : watch_ahead);
          if (release_held_seen) begin
            dropped++;
            if (sample_to_grant > out_worst)
              out_worst = sample_to_grant;
          end else begin
            kept++;
            if (watch_grant_cycle - set_cycle + REFRESH_CYCLES + 5 > kept_raw_worst)
              kept_raw_worst = watch_grant_cycle - set_cycle + REFRESH_CYCLES + 5;
            if (sample_to_grant > kept_worst)
              kept_worst = sample_to_grant;
          end
          if (watch_turns_worst > turns_worst)
            turns_worst = watch_turns_worst;
          run(40);
        end
        drain_all(20000);

        for (int n = 0; n < 12; n++) begin
          automatic int first = 100 + 4 * n;
          automatic int set_cycle;
          automatic int sample_to_grant;
          automatic int displaced;

          tree_cost[12*9 +: 12] = 12'd4000;
          for (int i = 0; i < 4; i++)
            submit(first + i, 3, 16'h0200, 32'h0, 1);
          run(40);
          evicted = -1;
          submit(200 + n, 6, 16'h00FF, 32'h0, 2);
          while (evicted < 0 || granted[200 + n] < 6)
            @(negedge clock);
          displaced = evicted;
          run(n);
          tree_cost[12*9 +: 12] = 12'd10;
          set_cycle = cycle;
          watch_start(displaced, set_cycle, 1'b1);
          while (watch_grant_cycle < 0)
            @(negedge clock);
          sample_to_grant = watch_grant_cycle - set_cycle + REFRESH_CYCLES + 5 - watch_ahead;
          if (watch_grant_cycle - set_cycle + REFRESH_CYCLES + 5 > out_raw_worst)
            out_raw_worst = watch_grant_cycle - set_cycle + REFRESH_CYCLES + 5;
          if (sample_to_grant > out_worst)
            out_worst = sample_to_grant;
          if (watch_turns_worst > turns_worst)
            turns_worst = watch_turns_worst;
          drain_all(2000);
        end
        watch_collective = -1;
        release_watch    = -1;

        // R + 9 for a held resident that keeps its slot, 2R + 19 for one
        // outside the path, both without the turns of residents ahead of it
        $display("FIGURE residual_sample_to_grant %0d cycles kept (bound %0d, %0d with turns ahead, %0d of 24 kept), %0d out of the path (bound %0d, %0d with turns ahead), R %0d",
                 kept_worst, REFRESH_CYCLES + 9, kept_raw_worst, kept, out_worst, 2 * REFRESH_CYCLES + 19,
                 out_raw_worst, REFRESH_CYCLES);
        if (kept_worst > REFRESH_CYCLES + 9) begin
          $display("ERROR sample to grant %0d cycles for a held resident that kept its slot", kept_worst);
          errors++;
        end
        if (out_worst > 2 * REFRESH_CYCLES + 19) begin
          $display("ERROR sample to grant %0d cycles for a held collective out of the path", out_worst);
          errors++;
        end
        if (kept == 0) begin
          $display("ERROR no held collective kept its slot");
          errors++;
        end
        if (turns_worst > 1) begin
          $display("ERROR a resident had %0d turns ahead of a collective released from a hold", turns_worst);
          errors++;
        end
        final_checks();
      end

      // More ready collectives than slots, with equal quanta, a larger last
      // one, or a repeating pattern. Given rounds, each collective has that
      // many quanta of chunks, so all of them finish in the same round.
      "mix": begin
        automatic int    last_quantum;
        automatic int    rounds;
        automatic string pattern;
        automatic int    wide [8] = '{8, 255, 16, 100, 8, 37, 200, 64};
        automatic int    low [8] = '{1, 8, 255, 3, 1, 40, 2, 16};
        automatic int    members [] = new[count];
        automatic int    quanta [] = new[count];
        automatic int    sum = 0;

        if (!$value$plusargs("last=%d", last_quantum))
          last_quantum = quantum;
        if (!$value$plusargs("quanta=%s", pattern))
          pattern = "equal";
        if (!$value$plusargs("rounds=%d", rounds))
          rounds = 0;
        for (int i = 0; i < count; i++) begin
          members[i] = (count <= 64) ? 4 * i + (i % 4) : i;
          case (pattern)
            "wide":  quanta[i] = wide[i % 8];
            "low":   quanta[i] = low[i % 8];
            default: quanta[i] = (i == count - 1) ? last_quantum : quantum;
          endcase
          sum += quanta[i];
        end
        if (rounds > 0 && rounds * sum < 8000)
          rounds = (8000 + sum - 1) / sum;
        for (int i = 0; i < count; i++)
          submit(members[i], (rounds > 0) ? quanta[i] * rounds : 30000, 16'hFFFF, 32'h0, quanta[i]);
        run(300);
        measure(6000);
        $display("FIGURE grants_per_kcycle %0d (mix over 6000 cycles)", window_total / 6);
        for (int i = 0; i < count && i < 16; i++)
          $display("  collective %0d quantum %0d: %0d grants (%0.1f%%)", members[i], quanta[i],
                   window_grants[members[i]], 100.0 * real'(window_grants[members[i]]) / real'(window_total));
        if (window_total != 6000) begin
          $display("ERROR throughput %0d per 6000 cycles", window_total);
          errors++;
        end

        // A round longer than half the window need not reach every collective
        if (2 * sum <= 6000)
          for (int i = 0; i < count; i++)
            if (window_grants[members[i]] == 0) begin
              $display("ERROR collective %0d starved", members[i]);
              errors++;
            end
        final_checks();
      end

      // Four held collectives on tree 1 and two unheld ones on tree 0. The
      // holds come from a cost above the threshold or from an empty tree,
      // and with release=1 they end while the two unheld ones are running.
      "starve": begin
        automatic string hold_kind;
        automatic int    release_holds;
        automatic int    held_quanta [4] = '{44, 16, 39, 31};
        automatic int    members [$] = '{13, 23};
        automatic int    quanta [$] = '{28, 31};
        automatic int    released = -1;

        if (!$value$plusargs("hold=%s", hold_kind))
          hold_kind = "threshold";
        if (!$value$plusargs("release=%d", release_holds))
          release_holds = 0;
        latency_min        = 1;
        latency_max        = 30;
        hold_threshold     = 15'd2000;
        tree_cost[0 +: 12] = 12'd0;
        if (hold_kind == "empty") begin
          tree_empty[1]       = 1'b1;
          tree_cost[12 +: 12] = 12'd4095;
        end else begin
          tree_cost[12 +: 12] = 12'd3583;
        end
        run(4);

        // Two unheld collectives wait at most two turns of the other one
        gap_limit[13] = 2 * 31 + PATH_SLACK;
        gap_limit[23] = 2 * 28 + PATH_SLACK;
        turn_logging  = 1'b1;
        for (int i = 0; i < 4; i++)
          submit(130 + i, 300, 16'h0002, 32'h0, held_quanta[i]);
        submit(13, 3360, 16'h0001, 32'h0, 28);
        submit(23, 3720, 16'h0001, 32'h0, 31);

        if (release_holds) begin
          while (granted[13] < 700 && cycle < 20000)
            @(negedge clock);
          turn_logging = 1'b0;
          if (hold_kind == "empty") begin
            tree_empty[1]       = 1'b0;
            tree_cost[12 +: 12] = 12'd0;
          end else begin
            tree_cost[12 +: 12] = 12'd1791;
          end
          released = cycle;

          // Then every collective waits at most two turns of each other one
          for (int i = 0; i < 4; i++) begin
            gap_limit[130 + i] = 2 * (189 - held_quanta[i]) + PATH_SLACK;
            gap_from[130 + i]  = released;
          end
          gap_limit[13] = 2 * (189 - 28) + PATH_SLACK;
          gap_limit[23] = 2 * (189 - 31) + PATH_SLACK;
        end
        while ((granted[13] < 3360 || granted[23] < 3720) && cycle < 40000)
          @(negedge clock);
        turn_logging = 1'b0;

        $display("FIGURE starve_wait %0d cycles for 13 (limit %0d), %0d for 23 (limit %0d), holds %s, released at %0d",
                 gap_worst[13], gap_limit[13], gap_worst[23], gap_limit[23], hold_kind, released);
        if (release_holds)
          $display("FIGURE released_wait %0d %0d %0d %0d cycles for 130 to 133", gap_worst[130], gap_worst[131],
                   gap_worst[132], gap_worst[133]);
        check_turns(members, quanta);
        if (granted[13] != 3360 || granted[23] != 3720) begin
          $display("ERROR collectives 13 and 23 have %0d and %0d grants, expected 3360 and 3720", granted[13],
                   granted[23]);
          errors++;
        end
        if (!release_holds)
          for (int i = 0; i < 4; i++)
            if (granted[130 + i] != 0) begin
              $display("ERROR held collective %0d granted", 130 + i);
              errors++;
            end
        tree_empty          = '0;
        tree_cost[12 +: 12] = 12'd0;
        final_checks();
      end

      // A is held between two of its turns and released 150 cycles later.
      // The hold ends its turn, so its first turn after the hold is exactly
      // one quantum. The hold starts at a different point of the turn each
      // time.
      "hold_turn": begin
        automatic int starts [8] = '{71, 70, 68, 66, 62, 50, 30, 8};
        automatic int b_quantum = $urandom_range(6, 1);
        automatic int worst = 0;

        latency_min    = 1;
        latency_max    = 30;
        hold_threshold = 15'd2000;
        tree_cost[0 +: 12]  = 12'd0;
        tree_cost[12 +: 12] = 12'd0;
        turn_logging = 1'b1;
        submit(40, 3000, 16'h0001, 32'h0, 72);
        submit(44, 3000, 16'h0002, 32'h0, b_quantum);
        for (int n = 0; n < 8; n++) begin
          automatic int released;
          automatic int after = -1;

          while (!(turn_collective == 40 && turn_length == starts[n]))
            @(negedge clock);
          tree_cost[0 +: 12] = 12'd2047;
          run(150);
          tree_cost[0 +: 12] = 12'd1023;
          released = cycle;
          while (after < 0) begin
            @(negedge clock);
            foreach (turn_log[t])
              if (after < 0 && turn_log[t].collective == 40 && turn_log[t].end_cycle > released)
                after = t;
          end
          if (turn_log[after].length > worst)
            worst = turn_log[after].length;
          if (turn_log[after].length != 72 && !turn_log[after].last) begin
            $display("ERROR %0d: first turn after a hold from grant %0d is %0d grants, quantum 72", cycle,
                     starts[n], turn_log[after].length);
            errors++;
          end
          tree_cost[0 +: 12] = 12'd0;
        end
        turn_logging = 1'b0;
        $display("FIGURE turn_after_hold %0d grants at most (quantum 72, B at quantum %0d)", worst, b_quantum);
        final_checks();
      end

      // Three collectives, one of them held 100 times for R to 3R + 30
      // cycles. The fairness bound holds in every interval without a hold,
      // also in those that start right after one.
      "hold_fairness": begin
        automatic int quanta [3] = '{11, 14, 19};

        latency_min    = 1;
        latency_max    = 30;
        hold_threshold = 15'd2000;
        for (int t = 0; t < 3; t++)
          tree_cost[12*t +: 12] = 12'd0;
        for (int i = 0; i < 3; i++)
          submit(50 + 4 * i, 6000, 16'h0001 << i, 32'h0, quanta[i]);
        run(100);
        for (int n = 0; n < 100; n++) begin
          automatic int victim = $urandom_range(2);

          tree_cost[12*victim +: 12] = 12'd2047;
          run($urandom_range(3 * REFRESH_CYCLES + 30, REFRESH_CYCLES));
          tree_cost[12*victim +: 12] = 12'd1023;
          run($urandom_range(80, 20));
        end
        final_checks();
      end

      // Residents 10, 20 and 30 and a short 41 on tree 0, then 101 held on
      // tree 1. It takes the slot of 41, and its cost falls after 41 has
      // issued its last chunk. Its first grant comes within the bound for a
      // collective outside the path plus one turn of each other resident,
      // none of which takes two turns first. The pair comes back with new
      // numbers and the cost falls 3 cycles later each time, so that the
      // release falls at every point of a round.
      "release_wait": begin
        automatic int residents [3] = '{10, 20, 30};
        automatic int limit = PATH_SLACK + 20 + 16 + 16;
        automatic int worst = 0;
        automatic int turns_worst = 0;

        latency_min    = 1;
        latency_max    = 30;
        hold_threshold = 15'd2000;
        tree_cost[0 +: 12] = 12'd0;
        turn_logging       = 1'b1;
        submit(10, 6000, 16'h0001, 32'h0, 20);
        submit(20, 6000, 16'h0001, 32'h0, 16);
        submit(30, 6000, 16'h0001, 32'h0, 16);
        for (int delay = 0; delay < 32; delay++) begin
          automatic int short_one = 41 + delay;
          automatic int released = 101 + delay;
          automatic int set_cycle;
          automatic int grant_cycle = -1;
          automatic int sample_to_grant;
          automatic int turns [3] = '{0, 0, 0};

          tree_cost[12 +: 12] = 12'd3071;
          submit(short_one, 60, 16'h0001, 32'h0, 32);
          submit(released, 10, 16'h0002, 32'h0, 5);
          @(posedge clock);
          while (!(grant_valid && grant_ready && grant_data[7:0] == short_one && grant_data[39]))
            @(posedge clock);
          @(negedge clock);
          run(3 * delay);
          tree_cost[12 +: 12] = 12'd1535;
          set_cycle = cycle;
          while (grant_cycle < 0 && cycle < set_cycle + 2000) begin
            @(posedge clock);
            if (grant_valid && grant_ready && grant_data[7:0] == released)
              grant_cycle = cycle;
          end
          @(negedge clock);

          // A sample reaches the table R + 4 cycles after it is on the pins
          sample_to_grant = grant_cycle - set_cycle + REFRESH_CYCLES + 5;
          foreach (turn_log[t])
            foreach (residents[r])
              if (turn_log[t].collective == residents[r] && turn_log[t].start_cycle > set_cycle
                  && turn_log[t].end_cycle < grant_cycle)
                turns[r]++;
          if (grant_cycle < 0 || sample_to_grant > limit) begin
            $display("ERROR %0d: sample to grant %0d cycles for collective %0d released from a hold, limit %0d",
                     cycle, sample_to_grant, released, limit);
            errors++;
          end
          foreach (residents[r]) begin
            if (turns[r] > 1) begin
              $display("ERROR %0d: collective %0d took %0d turns ahead of collective %0d released from a hold",
                       cycle, residents[r], turns[r], released);
              errors++;
            end
            if (turns[r] > turns_worst)
              turns_worst = turns[r];
          end
          if (sample_to_grant > worst)
            worst = sample_to_grant;
          while (granted[released] < 10)
            @(negedge clock);
          turn_log.delete();
        end
        turn_logging = 1'b0;
        $display("FIGURE release_wait %0d cycles sample to grant (limit %0d), %0d turns of one resident ahead",
                 worst, limit, turns_worst);
        tree_cost[12 +: 12] = 12'd0;
        final_checks();
      end

      // More ready collectives than slots at short quanta, so that a due
      // candidate often takes the slot of a spent resident behind other
      // spent residents in the rotation. The next turn must pass over them
      // to reach it.
      "rotation": begin
        for (int i = 0; i < count; i++)
          submit(4 * i + (i % 4), total, 16'hFFFF, 32'h0, quantum);
        drain_all(100000);
        if (passed_over_displaced == 0) begin
          $display("ERROR no turn passed over a spent resident to a displacing candidate");
          errors++;
        end
        final_checks();
      end

      // More ready collectives than slots at equal short quanta, so that
      // early turns occur and a due candidate chooses among several spent
      // residents. The early turns then spread evenly, and every share stays
      // within half a percentage point of the exact one.
      "displacement": begin
        automatic int members [] = new[count];
        automatic int tolerance;
        automatic int lowest;
        automatic int highest;

        for (int i = 0; i < count; i++) begin
          members[i] = 4 * i + (i % 4);
          submit(members[i], total, 16'hFFFF, 32'h0, quantum);
        end
        run(300);
        measure(3000);
        tolerance = window_total / 200;
        lowest    = window_total;
        highest   = 0;
        $display("FIGURE grants_per_kcycle %0d (displacement over 3000 cycles)", window_total / 3);
        if (window_total != 3000) begin
          $display("ERROR throughput %0d per 3000 cycles", window_total);
          errors++;
        end
        for (int i = 0; i < count; i++) begin
          automatic int share = window_grants[members[i]];

          $display("  collective %0d quantum %0d: %0d grants (%0.1f%%)", members[i], quantum, share,
                   100.0 * real'(share) / real'(window_total));
          lowest  = (share < lowest) ? share : lowest;
          highest = (share > highest) ? share : highest;
          if (granted[members[i]] >= total) begin
            $display("ERROR collective %0d finished inside the window", members[i]);
            errors++;
          end
          if (share * count > window_total + tolerance * count || share * count < window_total - tolerance * count) begin
            $display("ERROR share of collective %0d is %0.1f%%, equal quanta give %0.1f%%", members[i],
                     100.0 * real'(share) / real'(window_total), 100.0 / real'(count));
            errors++;
          end
        end
        $display("FIGURE equal_shares %0d to %0d grants of %0d (exact %0.1f, tolerance %0d)", lowest, highest,
                 window_total, real'(window_total) / real'(count), tolerance);
        drain_all(100000);
        if (contested_displacements == 0) begin
          $display("ERROR no displacement had a choice of spent residents");
          errors++;
        end
        final_checks();
      end

      // No grant in the drain window
      "drain": begin
        drain_active = 1'b1;
        submit(1, 50, 16'hFFFF, 32'h0, 1);
        run(300);
        if (granted[1] != 0) begin
          $display("ERROR grant during drain");
          errors++;
        end
        drain_active = 1'b0;
        final_checks();
      end

      default: begin
        $display("ERROR unknown test %s", test);
        $display("FAIL %s", test);
        $finish;
      end
    endcase
  end

  // The newcomer run must displace, and its waits are checked as they end
  task automatic final_checks_displaced();
    drain_all(400000);
    if (displacements == 0) begin
      $display("ERROR no collective was displaced");
      errors++;
    end
    final_checks();
  endtask

  // ==========================================================================
  // Time-out
  // ==========================================================================

  initial begin
    #(1.25 * 600000);
    $display("ERROR time-out");
    $display("FAIL %s", test);
    $finish;
  end

endmodule
