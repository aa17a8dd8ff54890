// ----------------------------------------------------------------------------
// scheduler_tb.sv    Unit testbench of the scheduler and context table
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module scheduler_tb;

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

  localparam int REFRESH_CYCLES = 4;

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

  // A collective that leaves its slot unfinished and unheld was displaced.
  // The wait counts the picks of other collectives until pick chooses it again.
  int picks = 0;
  int displaced_at [256];
  int displaced_worst = 0;
  int displacements = 0;

  initial begin
    for (int i = 0; i < 256; i++)
      displaced_at[i] = -1;
  end

  always @(posedge clock) begin
    if (!reset) begin
      if (dut.u_pick.pick_valid) begin
        automatic int chosen = dut.u_pick.pick_collective;

        picks++;
        if (displaced_at[chosen] >= 0) begin
          if (picks - displaced_at[chosen] - 1 > displaced_worst)
            displaced_worst = picks - displaced_at[chosen] - 1;
          displaced_at[chosen] = -1;
        end
      end
      if (dut.u_arbiter.leave_valid && !dut.u_arbiter.leave_held && !dut.u_arbiter.current_finished) begin
        displaced_at[dut.u_arbiter.leave_collective] = picks;
        displacements++;
      end
    end
  end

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

      // Three long collectives and a stream of short newcomers every 4 cycles.
      // A displaced long collective must be picked again within one sweep of
      // the pointer over the collective numbers.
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

      // A held resident displaced by a candidate, then its cost falls
      "residual": begin
        automatic int worst = 0;

        hold_threshold = 15'd100;
        for (int i = 1; i <= 3; i++)
          submit(i, 3000, 16'h00FF, 32'h0, 1);
        run(60);
        for (int n = 0; n < 12; n++) begin
          automatic int collective = 16 + 2 * n;
          automatic int set_cycle;

          tree_cost[12*9 +: 12] = 12'd4000;
          submit(collective, 4, 16'h0200, 32'h0, 4);
          run(60);
          submit(collective + 1, 2, 16'h00FF, 32'h0, 2);
          release_watch     = collective;
          release_held_seen = 0;
          fork
            begin
              fork
                wait (release_held_seen);
                run(60);
              join_any
              disable fork;
            end
          join
          run(n % 6);
          tree_cost[12*9 +: 12] = 12'd10;
          set_cycle           = cycle;
          release_grant_cycle = -1;
          while (release_grant_cycle < 0)
            @(negedge clock);
          if (release_grant_cycle - set_cycle > worst)
            worst = release_grant_cycle - set_cycle;
          run(40);
        end
        // Bound 2R + 19 plus the turns of the three residents ahead
        $display("FIGURE residual_cost_to_grant %0d cycles, sample_to_grant %0d (bound %0d)", worst,
                 worst + REFRESH_CYCLES + 5, 2 * REFRESH_CYCLES + 22);
        if (worst + REFRESH_CYCLES + 5 > 2 * REFRESH_CYCLES + 22) begin
          $display("ERROR residual sample to grant %0d cycles", worst + REFRESH_CYCLES + 5);
          errors++;
        end
        release_watch = -1;
        final_checks();
      end

      // More ready collectives than slots, equal quanta or a larger last one
      "mix": begin
        automatic int last_quantum;

        if (!$value$plusargs("last=%d", last_quantum))
          last_quantum = quantum;
        for (int i = 0; i < count; i++)
          submit(4 * i + (i % 4), 30000, 16'hFFFF, 32'h0, (i == count - 1) ? last_quantum : quantum);
        run(300);
        measure(6000);
        $display("FIGURE grants_per_kcycle %0d (mix over 6000 cycles)", window_total / 6);
        for (int i = 0; i < count; i++)
          $display("  collective %0d quantum %0d: %0d grants (%0.1f%%)", 4 * i + (i % 4),
                   (i == count - 1) ? last_quantum : quantum, window_grants[4 * i + (i % 4)],
                   100.0 * real'(window_grants[4 * i + (i % 4)]) / real'(window_total));
        if (window_total != 6000) begin
          $display("ERROR throughput %0d per 6000 cycles", window_total);
          errors++;
        end
        for (int i = 0; i < count; i++)
          if (window_grants[4 * i + (i % 4)] == 0) begin
            $display("ERROR collective %0d starved", 4 * i + (i % 4));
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

  // Displaced wait of the newcomer run, taken once every collective is done
  task automatic final_checks_displaced();
    drain_all(400000);
    for (int i = 0; i < 256; i++)
      if (displaced_at[i] >= 0) begin
        $display("ERROR collective %0d was displaced and never picked again", i);
        errors++;
      end
    $display("FIGURE displaced_wait_picks %0d (limit 255), %0d displacements", displaced_worst, displacements);
    if (displacements == 0) begin
      $display("ERROR no collective was displaced");
      errors++;
    end
    if (displaced_worst > 255) begin
      $display("ERROR a displaced collective waited %0d picks", displaced_worst);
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
