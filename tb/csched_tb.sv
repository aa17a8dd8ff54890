// ----------------------------------------------------------------------------
// csched_tb.sv    Self-checking top-level testbench
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module csched_tb;

  import csched_tb_pkg::*;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  localparam real REDUCED_PERIOD_NS  = 2.0;
  localparam real PCLK_PERIOD_NS     = 10.0;
  localparam real RST_N_MINIMUM_NS   = 160.0;
  localparam real PRESETN_MINIMUM_NS = 80.0;

  real  full_period_ns = 1.25;
  logic clk_full       = 1'b0;
  logic clk_reduced    = 1'b0;
  logic pclk           = 1'b0;
  logic reduced_mode   = 1'b0;
  wire  bench_clock    = reduced_mode ? clk_reduced : clk_full;

  initial begin
    void'($value$plusargs("period_ns=%f", full_period_ns));
    forever #(full_period_ns / 2.0) clk_full = ~clk_full;
  end

  // Phases are offset so that no two source edges ever coincide.
  initial begin
    #0.31;
    forever #(REDUCED_PERIOD_NS / 2.0) clk_reduced = ~clk_reduced;
  end

  initial begin
    #0.43;
    forever #(PCLK_PERIOD_NS / 2.0) pclk = ~pclk;
  end

  // ==========================================================================
  // Pins and design
  // ==========================================================================

  logic         rate_sel    = 1'b0;
  logic         rst_n       = 1'b0;
  logic         presetn     = 1'b0;
  logic [7:0]   telem_valid = '0;
  logic [47:0]  telem_port  = '0;
  logic [95:0]  telem_depth = '0;
  logic         desc_valid  = 1'b0;
  logic [127:0] desc_data   = '0;
  wire          desc_ready;
  wire          grant_valid;
  wire  [39:0]  grant_data;
  logic         grant_ready = 1'b0;
  logic         cmpl0_valid = 1'b0;
  logic [9:0]   cmpl0_tag   = '0;
  logic         cmpl1_valid = 1'b0;
  logic [9:0]   cmpl1_tag   = '0;
  logic         apb_psel    = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite  = 1'b0;
  logic [11:0]  apb_paddr   = '0;
  logic [31:0]  apb_pwdata  = '0;
  logic [3:0]   apb_pstrb   = '0;
  logic [2:0]   apb_pprot   = '0;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  logic         scan_clk    = 1'b0;
  logic         test_mode   = 1'b0;
  logic         scan_en     = 1'b0;
  logic [7:0]   scan_in     = '0;
  wire  [7:0]   scan_out;

  // The bench proper keeps the design's parameters. The lane runs outside
  // the sign-off bench define CSCHED_TB_LANES to build other lane counts.
`ifdef CSCHED_TB_LANES
  csched #(
    .LANES (`CSCHED_TB_LANES)
  ) dut (
`else
  csched dut (
`endif
    .clk_full    (clk_full),
    .clk_reduced (clk_reduced),
    .rate_sel    (rate_sel),
    .rst_n       (rst_n),
    .telem_valid (telem_valid),
    .telem_port  (telem_port),
    .telem_depth (telem_depth),
    .desc_valid  (desc_valid),
    .desc_data   (desc_data),
    .desc_ready  (desc_ready),
    .grant_valid (grant_valid),
    .grant_data  (grant_data),
    .grant_ready (grant_ready),
    .cmpl0_valid (cmpl0_valid),
    .cmpl0_tag   (cmpl0_tag),
    .cmpl1_valid (cmpl1_valid),
    .cmpl1_tag   (cmpl1_tag),
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_pstrb   (apb_pstrb),
    .apb_pprot   (apb_pprot),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_clk    (scan_clk),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ==========================================================================
  // Pin drive
  // ==========================================================================

  // Bench procedures write the pins through this copy, which the process
  // below applies from module level. The simulator does not wake logic that
  // depends on a variable written inside a class method.
  typedef struct {
    logic         rate_sel     = 1'b0;
    logic         rst_n        = 1'b0;
    logic         presetn      = 1'b0;
    logic [7:0]   telem_valid  = '0;
    logic [47:0]  telem_port   = '0;
    logic [95:0]  telem_depth  = '0;
    logic         desc_valid   = 1'b0;
    logic [127:0] desc_data    = '0;
    logic         grant_ready  = 1'b0;
    logic         cmpl0_valid  = 1'b0;
    logic [9:0]   cmpl0_tag    = '0;
    logic         cmpl1_valid  = 1'b0;
    logic [9:0]   cmpl1_tag    = '0;
    logic         apb_psel     = 1'b0;
    logic         apb_penable  = 1'b0;
    logic         apb_pwrite   = 1'b0;
    logic [11:0]  apb_paddr    = '0;
    logic [31:0]  apb_pwdata   = '0;
    logic [3:0]   apb_pstrb    = '0;
    logic [2:0]   apb_pprot    = '0;
    logic         test_mode    = 1'b0;
    logic         reduced_mode = 1'b0;
  } drive_t;

  drive_t drive;
  event   pins_changed;

  always @(pins_changed) begin
    rate_sel     = drive.rate_sel;
    rst_n        = drive.rst_n;
    presetn      = drive.presetn;
    telem_valid  = drive.telem_valid;
    telem_port   = drive.telem_port;
    telem_depth  = drive.telem_depth;
    desc_valid   = drive.desc_valid;
    desc_data    = drive.desc_data;
    grant_ready  = drive.grant_ready;
    cmpl0_valid  = drive.cmpl0_valid;
    cmpl0_tag    = drive.cmpl0_tag;
    cmpl1_valid  = drive.cmpl1_valid;
    cmpl1_tag    = drive.cmpl1_tag;
    apb_psel     = drive.apb_psel;
    apb_penable  = drive.apb_penable;
    apb_pwrite   = drive.apb_pwrite;
    apb_paddr    = drive.apb_paddr;
    apb_pwdata   = drive.apb_pwdata;
    apb_pstrb    = drive.apb_pstrb;
    apb_pprot    = drive.apb_pprot;
    test_mode    = drive.test_mode;
    reduced_mode = drive.reduced_mode;
  end

  // ==========================================================================
  // Bench state
  // ==========================================================================

  localparam longint NEVER        = 64'h3FFF_FFFF_FFFF_FFFF;
  localparam int     RESET_GRACE  = 8;
  localparam int     POWER_GRACE  = 48;
  localparam int     DRAIN_MARGIN = 40;
  localparam int     SETTLE       = 64;
  localparam int     HISTORY      = 64;

  // run
  string  test_name      = "workload";
  bit     trace          = 1'b0;
  int     seed           = 1;
  int     errors         = 0;
  string  first_error    = "";
  longint cycle          = 0;
  int     lanes          = 4;
  int     refresh_cycles = 4;
  int     latency_limit  = 15;
  event   step_done;

  // reset bookkeeping, in bench clock cycles
  longint reset_fall_cycle    = 0;
  longint reset_release_cycle = NEVER;
  real    reset_release_ns    = 0.0;

  // collectives as seen at the pins
  logic         live             [COLLECTIVES];
  logic         queued           [COLLECTIVES];
  int           total            [COLLECTIVES];
  int           issued           [COLLECTIVES];
  int           acked            [COLLECTIVES];
  logic [15:0]  allowed          [COLLECTIVES];
  logic [31:0]  weights          [COLLECTIVES];
  int           quantum          [COLLECTIVES];
  longint       last_completion  [COLLECTIVES];
  longint       last_grant_cycle [COLLECTIVES];
  int           first_tree       [COLLECTIVES];
  int           grants_of        [COLLECTIVES];
  logic         expect_valid     [COLLECTIVES];
  int           expect_tree      [COLLECTIVES];
  logic         expect_hold      [COLLECTIVES];
  logic [127:0] descriptor_queue [$];
  logic [127:0] intake           [$];
  int           collectives_with_chunks = 0;
  int           generator_pointer       = 0;

  // tags and completions
  typedef struct packed {
    logic [63:0] due;
    logic [9:0]  tag;
  } pending_t;

  logic        tag_busy       [TAGS];
  int          tag_owner      [TAGS];
  pending_t    pending        [$];
  int          stale_tags     [$];
  int          case_tags      [$];
  int          outstanding    = 0;
  int          both_buses     = 0;
  bit          manual_request = 1'b0;
  logic [1:0]  manual_valid   = '0;
  logic [9:0]  manual_tag     [2];

  // grant monitor
  logic        seen_grant_valid = 1'b0;
  logic [39:0] seen_grant_data  = '0;
  logic        seen_desc_ready  = 1'b0;
  int          ready_streak     = 0;
  longint      grant_total      = 0;
  longint      choice_checks    = 0;
  int          share_log        [$];

  // first grant of one collective on one tree after a given edge
  int          probe_collective  = -1;
  int          probe_tree        = -1;
  longint      probe_after       = NEVER;
  longint      probe_grant_cycle = 0;

  // counters the design must match
  longint expected_grants  = 0;
  longint expected_retires = 0;
  longint expected_rejects = 0;
  longint expected_strays  = 0;
  longint expected_drops   = 0;

  // telemetry and cost model
  logic [11:0] average      [PORTS];
  logic [63:0] tree_mask    [TREES];
  logic [11:0] cost         [TREES];
  logic        tree_empty   [TREES];
  logic [11:0] cost_history [HISTORY][TREES];
  logic        empty_history [HISTORY][TREES];
  int          depth_base   [PORTS];
  int          average_shift         = SHIFT_RESET;
  int          hold_threshold        = THRESHOLD_RESET;
  longint      choice_settle_until   = NEVER;
  bit          telemetry_request     = 1'b0;
  logic [7:0]  request_valid         = '0;
  logic [47:0] request_port          = '0;
  logic [95:0] request_depth         = '0;
  longint      request_capture_cycle = 0;

  // APB master and vector records
  bit           apb_busy          = 1'b0;
  real          last_apb_start_ns = 0.0;
  logic [255:0] records           [4096];

  // Procedures change these while other processes read them. They are
  // members of one structure because the simulator drops a plain variable's
  // write when the same task writes it again after a call that waits.
  typedef struct {
    int  ready_percent            = 100;
    int  descriptor_gap_percent   = 0;
    bit  responder_manual         = 1'b0;
    bit  responder_paused         = 1'b0;
    int  latency_minimum          = 2;
    int  latency_maximum          = 40;
    int  duplicate_percent        = 0;
    int  telemetry_percent        = 0;
    int  telemetry_error_percent  = 0;
    bit  generator_on             = 1'b0;
    int  generator_target         = 16;
    int  generator_total_min      = 16;
    int  generator_total_max      = 96;
    int  generator_quanta [$];
    int  generator_reject_percent = 0;
    bit  apb_background_on        = 1'b0;
    bit  burst_on                 = 1'b0;
    bit  garbage_phase            = 1'b0;
    bit  share_logging            = 1'b0;
    int  reset_grace              = POWER_GRACE;
  } knobs_t;

  knobs_t knob;

  // DRR rounds monitor. The tests set the watch; the clock step reads it.
  localparam int WATCHED = 8;

  typedef struct {
    bit     on                       = 1'b0;
    bit     run_logging              = 1'b0;
    int     members [$];
    int     gap_limit [COLLECTIVES];
    longint gap_from  [COLLECTIVES];
    int     gap_worst [COLLECTIVES];
  } watch_t;

  typedef struct {
    int     collective;
    int     length;
    bit     last;
    longint start_cycle;
    longint end_cycle;
  } run_t;

  watch_t watch;
  int     fair_member [COLLECTIVES];
  bit     fair_ready  [COLLECTIVES];
  bit     fair_held   [COLLECTIVES];
  int     fair_epoch  [COLLECTIVES];
  longint fair_grants [COLLECTIVES];
  int     fair_epoch_next = 1;
  int     fair_regime_epoch [2];
  int     fair_few_cycles = 0;
  longint pair_low  [2][WATCHED][WATCHED];
  longint pair_high [2][WATCHED][WATCHED];
  int     pair_key  [2][WATCHED][WATCHED][3];
  real    fair_worst = 0.0;
  int     fair_violations = 0;
  int     gap_violations = 0;
  run_t   run_log [$];
  run_t   run_now = '{-1, 0, 1'b0, 0, 0};

  // ==========================================================================
  // Bench procedures
  // ==========================================================================

  class Bench;

    // ========================================================================
    // Reporting
    // ========================================================================

    static function automatic void fail(input string text);
      errors++;
      $display("ERROR %0.3f ns, cycle %0d: %s", $realtime, cycle, text);
      if (errors == 1)
        first_error = text;
    endfunction

    static function automatic void finish_bench();
      note($sformatf("%0d grants seen, %0d checked against the cost window", grant_total, choice_checks));
      if (errors == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL %s (%0d errors)", first_error, errors);
      $finish;
    endfunction

    static function automatic void note(input string text);
      $display("%0.3f ns, cycle %0d: %s", $realtime, cycle, text);
    endfunction

    // ========================================================================
    // Cost model
    // ========================================================================

    static function automatic void recompute_costs();
      for (int tree = 0; tree < TREES; tree++) begin
        logic [11:0] highest;
        highest = '0;
        for (int port = 0; port < PORTS; port++)
          if (tree_mask[tree][port] && average[port] > highest)
            highest = average[port];
        tree_empty[tree] = (tree_mask[tree] == '0);
        cost[tree]       = tree_empty[tree] ? 12'(FULL_COST) : highest;
      end
    endfunction

    static function automatic void fill_history();
      for (int entry = 0; entry < HISTORY; entry++)
        for (int tree = 0; tree < TREES; tree++) begin
          cost_history[entry][tree]  = cost[tree];
          empty_history[entry][tree] = tree_empty[tree];
        end
    endfunction

    static function automatic void clear_expectations();
      for (int collective = 0; collective < COLLECTIVES; collective++)
        expect_valid[collective] = 1'b0;
    endfunction

    // The design may act on any cost vector of the last latency_limit cycles,
    // each tree from its own cycle, so the check passes when some such mix
    // makes the granted tree the lowest.
    static function automatic void check_tree(input int collective, input int tree);
      int lowest  [TREES];
      int highest [TREES];
      int usable;

      if (cycle < choice_settle_until)
        return;
      if (!allowed[collective][tree])
        fail($sformatf("collective %0d granted on tree %0d outside its allowed mask %04h",
                       collective, tree, allowed[collective]));
      if (tree_empty[tree])
        fail($sformatf("collective %0d granted on empty tree %0d", collective, tree));
      if (ready_streak < 5)
        return;

      usable = 0;
      for (int t = 0; t < TREES; t++) begin
        lowest[t]  = 32'h7FFF_FFFF;
        highest[t] = 0;
        if (!allowed[collective][t] || tree_empty[t])
          continue;
        usable++;
        for (int age = 0; age <= latency_limit; age++) begin
          int value;
          value = weighted_cost(int'(cost_history[(cycle - age) % HISTORY][t]),
                                int'(weights[collective][2 * t +: 2]));
          if (value < lowest[t])
            lowest[t] = value;
          if (value > highest[t])
            highest[t] = value;
        end
      end
      if (usable == 0 || tree_empty[tree] || !allowed[collective][tree])
        return;
      choice_checks++;
      if (lowest[tree] > hold_threshold)
        fail($sformatf("collective %0d granted on tree %0d at weighted cost %0d above threshold %0d",
                       collective, tree, lowest[tree], hold_threshold));
      for (int t = 0; t < TREES; t++) begin
        if (t == tree || !allowed[collective][t] || tree_empty[t])
          continue;
        if (lowest[tree] > highest[t] || (lowest[tree] == highest[t] && t < tree))
          fail($sformatf("collective %0d granted on tree %0d (weighted %0d), tree %0d is lower (%0d)",
                         collective, tree, lowest[tree], t, highest[t]));
      end
    endfunction

    // ========================================================================
    // Scheduler reset bookkeeping
    // ========================================================================

    static function automatic bit grants_forbidden();
      if (cycle <= reset_fall_cycle + knob.reset_grace)
        return 1'b0;
      if (!drive.rst_n)
        return 1'b1;
      return cycle <= reset_release_cycle + 2 + DRAIN_CYCLES;
    endfunction

    static function automatic bit in_reset_grace();
      return cycle <= reset_fall_cycle + knob.reset_grace;
    endfunction

    static function automatic bit completions_dropped();
      return !drive.rst_n || cycle <= reset_release_cycle + DRAIN_CYCLES + DRAIN_MARGIN;
    endfunction

    static function automatic bit inputs_blocked();
      return !drive.rst_n || knob.garbage_phase || cycle <= reset_release_cycle + 16;
    endfunction

    static function automatic void clear_scheduler_model();
      for (int collective = 0; collective < COLLECTIVES; collective++) begin
        live[collective]            = 1'b0;
        queued[collective]          = 1'b0;
        total[collective]           = 0;
        issued[collective]          = 0;
        acked[collective]           = 0;
        allowed[collective]         = '0;
        weights[collective]         = '0;
        quantum[collective]         = 0;
        last_completion[collective] = -1000;
        last_grant_cycle[collective] = 0;
        first_tree[collective]      = -1;
        grants_of[collective]       = 0;
      end
      for (int tag = 0; tag < TAGS; tag++) begin
        if (tag_busy[tag])
          stale_tags.push_back(tag);
        tag_busy[tag]  = 1'b0;
        tag_owner[tag] = -1;
      end
      pending.delete();
      descriptor_queue.delete();
      intake.delete();
      case_tags.delete();
      clear_expectations();
      outstanding             = 0;
      collectives_with_chunks = 0;
      expected_grants         = 0;
      expected_retires        = 0;
      expected_rejects        = 0;
      expected_strays         = 0;
      expected_drops          = 0;
      for (int port = 0; port < PORTS; port++)
        average[port] = '0;
      for (int tree = 0; tree < TREES; tree++)
        tree_mask[tree] = '0;
      average_shift       = SHIFT_RESET;
      hold_threshold      = THRESHOLD_RESET;
      choice_settle_until = NEVER;
      recompute_costs();
      fill_history();
    endfunction

    static function automatic void scheduler_reset_begin();
      reset_fall_cycle    = cycle;
      reset_release_cycle = NEVER;
      knob.reset_grace         = RESET_GRACE;
      drive.desc_valid          = 1'b0;
      drive.telem_valid         = '0;
      drive.cmpl0_valid         = 1'b0;
      drive.cmpl1_valid         = 1'b0;
      clear_scheduler_model();
    endfunction

    // ========================================================================
    // Monitors
    // ========================================================================

    static function automatic void capture_telemetry();
      bit changed;
      changed = 1'b0;
      for (int lane = 0; lane < 8; lane++) begin
        int port;
        if (!drive.telem_valid[lane] || knob.garbage_phase || !drive.rst_n || drive.test_mode)
          continue;
        port = int'(drive.telem_port[6 * lane +: 6]);
        if (port / 8 != lane) begin
          expected_drops++;
          continue;
        end
        average[port] = average_update(average[port], drive.telem_depth[12 * lane +: 12], average_shift);
        changed       = 1'b1;
      end
      if (changed)
        recompute_costs();
      for (int tree = 0; tree < TREES; tree++) begin
        cost_history[cycle % HISTORY][tree]  = cost[tree];
        empty_history[cycle % HISTORY][tree] = tree_empty[tree];
      end
    endfunction

    static function automatic void completion_arrived(input int tag);
      int collective;
      if (knob.garbage_phase || completions_dropped())
        return;
      if (!tag_busy[tag]) begin
        expected_strays++;
        return;
      end
      tag_busy[tag] = 1'b0;
      outstanding--;
      collective = tag_owner[tag];
      if (collective < 0)
        return;
      acked[collective]++;
      last_completion[collective] = cycle;
      if (acked[collective] == total[collective]) begin
        live[collective] = 1'b0;
        expected_retires++;
        advance_intake();
      end
    endfunction

    static function automatic void observe_grant(input logic [39:0] grant);
      int collective;
      int tree;
      int tag;
      int chunk;

      collective = grant_collective(grant);
      tree       = grant_tree(grant);
      tag        = grant_tag(grant);
      chunk   = grant_sequence(grant);
      grant_total++;
      if (trace)
        note($sformatf("grant collective %0d tree %0d tag %0d chunk %0d first %0b last %0b", collective, tree,
                       tag, chunk, grant[38], grant[39]));
      if (knob.garbage_phase)
        return;
      if (in_reset_grace()) begin
        stale_tags.push_back(tag);
        return;
      end
      if (grants_forbidden())
        fail($sformatf("grant of collective %0d during reset or drain", collective));

      // chunk, flags and ownership
      if (!live[collective]) begin
        fail($sformatf("grant of collective %0d, which is not active", collective));
      end else begin
        if (chunk != issued[collective])
          fail($sformatf("collective %0d granted chunk %0d, expected %0d", collective, chunk,
                         issued[collective]));
        if (chunk >= total[collective])
          fail($sformatf("collective %0d granted chunk %0d of %0d chunks", collective, chunk,
                         total[collective]));
        if (grant[38] != (chunk == 0))
          fail($sformatf("collective %0d chunk %0d first flag %0b", collective, chunk, grant[38]));
        if (grant[39] != (chunk == total[collective] - 1))
          fail($sformatf("collective %0d chunk %0d last flag %0b", collective, chunk, grant[39]));
        issued[collective] = chunk + 1;
        if (issued[collective] == total[collective])
          collectives_with_chunks--;
        if (chunk == 0)
          first_tree[collective] = tree;
        check_tree(collective, tree);
        if (expect_valid[collective]) begin
          if (expect_hold[collective])
            fail($sformatf("collective %0d granted while the model holds it", collective));
          else if (tree != expect_tree[collective])
            fail($sformatf("collective %0d granted on tree %0d, model chose %0d", collective, tree,
                           expect_tree[collective]));
        end
      end

      // tag
      if (tag_busy[tag]) begin
        fail($sformatf("tag %0d granted again while outstanding", tag));
      end else begin
        tag_busy[tag] = 1'b1;
        outstanding++;
      end
      tag_owner[tag] = live[collective] ? collective : -1;

      expected_grants++;
      grants_of[collective]++;
      last_grant_cycle[collective] = cycle;
      if (collective == probe_collective && tree == probe_tree && cycle > probe_after && probe_grant_cycle == 0)
        probe_grant_cycle = cycle;
      case_tags.push_back(tag);
      if (knob.share_logging)
        share_log.push_back(collective);
      if (!knob.responder_manual)
        pending.push_back('{due: 64'(cycle + $urandom_range(knob.latency_maximum, knob.latency_minimum)), tag: 10'(tag)});
    endfunction

    // The intake holds up to two descriptors in order. One for an active
    // collective waits at the head until that collective retires here, which
    // is never later than the design can load it.
    static function automatic void advance_intake();
      while (intake.size() != 0) begin
        logic [127:0] word;
        int           collective;
        word       = intake[0];
        collective = int'(word[7:0]);
        if (word[23:8] == 0 || word[79:72] == 0 || word[39:24] == 0) begin
          expected_rejects++;
          void'(intake.pop_front());
          continue;
        end
        if (live[collective])
          break;
        void'(intake.pop_front());
        live[collective]       = 1'b1;
        total[collective]      = int'(word[23:8]);
        issued[collective]     = 0;
        acked[collective]      = 0;
        allowed[collective]    = word[39:24];
        weights[collective]    = word[71:40];
        quantum[collective]    = int'(word[79:72]);
        first_tree[collective] = -1;
        collectives_with_chunks++;
      end
    endfunction

    static function automatic void accept_descriptor(input logic [127:0] word);
      int collective;
      collective = int'(word[7:0]);
      queued[collective] = 1'b0;
      if (trace)
        note($sformatf("descriptor collective %0d total %0d allowed %04h quantum %0d", collective, word[23:8],
                       word[39:24], word[79:72]));
      if (knob.garbage_phase || in_reset_grace())
        return;
      if (!drive.rst_n)
        fail("descriptor accepted during reset");
      intake.push_back(word);
      advance_intake();
      if (intake.size() > 2)
        fail($sformatf("intake took a third descriptor (collective %0d) while one waits", collective));
    endfunction

    static function automatic void check_reset_ports();
      if (knob.garbage_phase)
        return;
      if (cycle > POWER_GRACE && !drive.test_mode && scan_out != '0)
        fail($sformatf("scan_out %02h in functional mode", scan_out));
      if (in_reset_grace())
        return;
      if (!drive.rst_n && desc_ready)
        fail("desc_ready high during reset");
      if (grants_forbidden() && grant_valid)
        fail("grant_valid high during reset or drain");
    endfunction

    // The sched_clk outputs come from flops on the rising edge of the
    // selected source, so they must hold their values over its falling edge.
    static function automatic void check_falling_edge();
      if (cycle <= POWER_GRACE || drive.rate_sel != drive.reduced_mode || drive.test_mode)
        return;
      if (desc_ready !== seen_desc_ready || grant_valid !== seen_grant_valid || grant_data !== seen_grant_data)
        fail("desc_ready or grant outputs changed at the falling edge of the clock");
    endfunction

    // ========================================================================
    // Drivers
    // ========================================================================

    static function automatic void drive_grant_ready();
      drive.grant_ready = ($urandom_range(99) < knob.ready_percent);
    endfunction

    static function automatic void drive_descriptor(input bit accepted);
      if (accepted || inputs_blocked() && !drive.desc_valid)
        drive.desc_valid = 1'b0;
      if (drive.desc_valid || descriptor_queue.size() == 0 || inputs_blocked())
        return;
      if ($urandom_range(99) < knob.descriptor_gap_percent)
        return;
      drive.desc_data  = descriptor_queue.pop_front();
      drive.desc_valid = 1'b1;
    endfunction

    static function automatic void drive_completions();
      int chosen [$];
      drive.cmpl0_valid = 1'b0;
      drive.cmpl1_valid = 1'b0;
      drive.cmpl0_tag   = 10'($urandom());
      drive.cmpl1_tag   = 10'($urandom());
      -> pins_changed;

      if (manual_request) begin
        drive.cmpl0_valid    = manual_valid[0];
        drive.cmpl0_tag      = manual_tag[0];
        drive.cmpl1_valid    = manual_valid[1];
        drive.cmpl1_tag      = manual_tag[1];
        manual_request = 1'b0;
        return;
      end
      if (knob.responder_manual || knob.responder_paused || completions_dropped() || knob.garbage_phase)
        return;

      for (int index = 0; index < pending.size() && chosen.size() < 2; index++)
        if (pending[index].due <= 64'(cycle))
          chosen.push_back(index);
      if (chosen.size() == 2) begin
        bit swap;
        swap        = $urandom_range(1);
        drive.cmpl0_valid = 1'b1;
        drive.cmpl1_valid = 1'b1;
        drive.cmpl0_tag   = pending[chosen[swap]].tag;
        drive.cmpl1_tag   = pending[chosen[!swap]].tag;
        pending.delete(chosen[1]);
        pending.delete(chosen[0]);
      end else if (chosen.size() == 1) begin
        logic [9:0] tag;
        tag = pending[chosen[0]].tag;
        pending.delete(chosen[0]);
        if ($urandom_range(99) < knob.duplicate_percent) begin
          drive.cmpl0_valid = 1'b1;
          drive.cmpl1_valid = 1'b1;
          drive.cmpl0_tag   = tag;
          drive.cmpl1_tag   = tag;
        end else if ($urandom_range(1) == 0) begin
          drive.cmpl0_valid = 1'b1;
          drive.cmpl0_tag   = tag;
        end else begin
          drive.cmpl1_valid = 1'b1;
          drive.cmpl1_tag   = tag;
        end
      end
    endfunction

    static function automatic void drive_telemetry();
      drive.telem_valid = '0;
      drive.telem_port  = 48'({$urandom(), $urandom()});
      drive.telem_depth = {$urandom(), $urandom(), $urandom()};

      if (telemetry_request) begin
        drive.telem_valid           = request_valid;
        drive.telem_port            = request_port;
        drive.telem_depth           = request_depth;
        telemetry_request     = 1'b0;
        request_capture_cycle = cycle + 1;
        return;
      end
      if (knob.telemetry_percent == 0 || inputs_blocked())
        return;

      for (int lane = 0; lane < 8; lane++) begin
        int port;
        int depth;
        if ($urandom_range(99) >= knob.telemetry_percent)
          continue;
        port = 8 * lane + $urandom_range(7);
        if ($urandom_range(99) < knob.telemetry_error_percent)
          port = (port + 8 * $urandom_range(7, 1)) % PORTS;
        if ($urandom_range(3) == 0)
          depth = $urandom_range(FULL_COST);
        else
          depth = depth_base[port % PORTS] + $urandom_range(128) - 64;
        if (depth < 0)
          depth = 0;
        if (depth > FULL_COST)
          depth = FULL_COST;
        drive.telem_valid[lane]          = 1'b1;
        drive.telem_port[6 * lane +: 6]  = 6'(port);
        drive.telem_depth[12 * lane +: 12] = 12'(depth);
      end
    endfunction

    // ========================================================================
    // Scheduling clock step
    // ========================================================================

    // Outputs are sampled and inputs driven 100 ps after each edge, so the
    // design always sees the previous step's inputs at its next edge.
    static task automatic sched_step();
      bit granted;
      bit accepted;

      cycle++;
      capture_telemetry();
      if (drive.cmpl0_valid)
        completion_arrived(int'(drive.cmpl0_tag));
      if (drive.cmpl1_valid)
        completion_arrived(int'(drive.cmpl1_tag));
      if (drive.cmpl0_valid && drive.cmpl1_valid)
        both_buses++;

      ready_streak = drive.grant_ready ? ready_streak + 1 : 0;
      granted      = seen_grant_valid && drive.grant_ready;
      if (granted)
        observe_grant(seen_grant_data);
      if (seen_grant_valid && !drive.grant_ready && !knob.garbage_phase && drive.rst_n && !in_reset_grace()
          && cycle > reset_fall_cycle + knob.reset_grace + 2)
        if (!grant_valid || grant_data != seen_grant_data)
          fail("grant changed or withdrawn while grant_ready was low");

      accepted = drive.desc_valid && seen_desc_ready;
      if (accepted)
        accept_descriptor(drive.desc_data);
      if (watch.on)
        rounds_step(granted, seen_grant_data, accepted, drive.desc_data);
      check_reset_ports();

      seen_grant_valid = grant_valid;
      seen_grant_data  = grant_data;
      seen_desc_ready  = desc_ready;

      if (!knob.garbage_phase) begin
        drive_grant_ready();
        drive_descriptor(accepted);
        drive_completions();
        drive_telemetry();
      end
      -> pins_changed;
      -> step_done;
    endtask

    static task automatic wait_cycles(input int count);
      repeat (count) @(step_done);
    endtask

    // ========================================================================
    // Descriptor generator
    // ========================================================================

    static function automatic logic [15:0] usable_trees();
      logic [15:0] trees;
      for (int tree = 0; tree < TREES; tree++)
        trees[tree] = !tree_empty[tree];
      return trees;
    endfunction

    static function automatic void push_descriptor(input logic [127:0] word);
      descriptor_queue.push_back(word);
      queued[word[7:0]] = 1'b1;
    endfunction

    static function automatic int free_collective();
      for (int step = 0; step < COLLECTIVES; step++) begin
        int collective;
        collective = (generator_pointer + step) % COLLECTIVES;
        if (!live[collective] && !queued[collective] && cycle > last_completion[collective] + 64) begin
          generator_pointer = (collective + 1) % COLLECTIVES;
          return collective;
        end
      end
      return -1;
    endfunction

    static function automatic logic [127:0] random_descriptor(input int collective);
      logic [15:0] usable;
      logic [15:0] mask;
      int          chunks;
      int          size;
      usable = usable_trees();
      mask   = 16'($urandom()) & usable;
      if (mask == '0)
        mask = usable;
      chunks = $urandom_range(knob.generator_total_max, knob.generator_total_min);
      size   = knob.generator_quanta[$urandom_range(knob.generator_quanta.size() - 1)];
      if ($urandom_range(99) < knob.generator_reject_percent)
        case ($urandom_range(2))
          0:       chunks = 0;
          1:       size   = 0;
          default: mask   = '0;
        endcase
      return descriptor_word(collective, chunks, mask, $urandom(), size, 48'({$urandom(), $urandom()}));
    endfunction

    // ========================================================================
    // APB master
    // ========================================================================

    localparam int CHECK_NONE  = 0;
    localparam int CHECK_OKAY  = 1;
    localparam int CHECK_VALUE = 2;
    localparam int CHECK_ERROR = 3;

    static task automatic apb_call(input bit write, input logic [11:0] address, input logic [31:0] data,
                            input logic [3:0] strobe, input bit start_now, input int check,
                            input logic [31:0] expected, input logic [31:0] mask, input string what,
                            output logic [31:0] read_data, output bit error, output bit completed);
      int    waited;
      bit    delayed;
      string kind;
      completed = 1'b0;
      error     = 1'b0;
      read_data = '0;
      delayed   = 1'b0;
      while (apb_busy) begin
        @(posedge pclk);
        delayed = 1'b1;
      end
      apb_busy = 1'b1;
      if (write && choice_register(address)) begin
        choice_settle_until = NEVER;
        clear_expectations();
      end
      if (delayed)
        #0.1;
      else if (!start_now) begin
        @(posedge pclk);
        #0.1;
      end

      // setup phase
      if (drive.presetn) begin
        last_apb_start_ns = $realtime;
        drive.apb_psel    = 1'b1;
        drive.apb_penable = 1'b0;
        -> pins_changed;
        drive.apb_pwrite  = write;
        drive.apb_paddr   = address;
        drive.apb_pwdata  = write ? data : $urandom();
        drive.apb_pstrb   = write ? strobe : 4'h0;
        drive.apb_pprot   = 3'($urandom());
        -> pins_changed;
        @(posedge pclk);
        #0.1;
      end

      // access phase
      if (drive.presetn)
        drive.apb_penable = 1'b1;
        -> pins_changed;
      waited = 0;
      while (drive.presetn && !completed) begin
        if (apb_pready) begin
          read_data = apb_prdata;
          error     = apb_pslverr;
          completed = 1'b1;
          @(posedge pclk);
          #0.1;
          drive.apb_psel    = 1'b0;
          drive.apb_penable = 1'b0;
          -> pins_changed;
        end else begin
          @(posedge pclk);
          #0.1;
          waited++;
          if (waited > 400) begin
            fail($sformatf("APB transfer to %03h never completed", address));
            break;
          end
        end
      end
      if (!completed) begin
        drive.apb_psel    = 1'b0;
        drive.apb_penable = 1'b0;
        -> pins_changed;
      end

      // response
      kind = write ? "write to" : "read of";
      case (check)
        CHECK_OKAY, CHECK_VALUE: begin
          if (!completed)
            fail($sformatf("APB %s %03h cut short", kind, address));
          else if (error)
            fail($sformatf("APB %s %03h ended with PSLVERR", kind, address));
          else if (write)
            note_register_write(address, data, strobe);
          else if (check == CHECK_VALUE && (read_data & mask) != (expected & mask))
            fail($sformatf("%s reads %08h, expected %08h (mask %08h)", what, read_data, expected, mask));
        end
        CHECK_ERROR: begin
          if (!completed || !error)
            fail($sformatf("APB %s %03h did not end with PSLVERR", kind, address));
          else if (!write && read_data != '0)
            fail($sformatf("APB read of %03h with PSLVERR returned %08h", address, read_data));
        end
        default: ;
      endcase
      if (write && choice_register(address))
        choice_settle_until = cycle + SETTLE;
      apb_busy = 1'b0;
    endtask

    static task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                                input logic [3:0] strobe, input bit start_now,
                                output logic [31:0] read_data, output bit error, output bit completed);
      apb_call(write, address, data, strobe, start_now, CHECK_NONE, '0, '0, "", read_data, error, completed);
    endtask

    static task automatic apb_write(input logic [11:0] address, input logic [31:0] data,
                             input logic [3:0] strobe = 4'hF);
      logic [31:0] ignored;
      bit          error;
      bit          completed;
      apb_call(1'b1, address, data, strobe, 1'b0, CHECK_OKAY, '0, '0, "", ignored, error, completed);
    endtask

    static task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
      bit error;
      bit completed;
      apb_call(1'b0, address, '0, 4'h0, 1'b0, CHECK_OKAY, '0, '0, "", data, error, completed);
    endtask

    static task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected,
                              input logic [31:0] mask, input string what);
      logic [31:0] data;
      bit          error;
      bit          completed;
      apb_call(1'b0, address, '0, 4'h0, 1'b0, CHECK_VALUE, expected, mask, what, data, error, completed);
    endtask

    static task automatic apb_expect_error(input bit write, input logic [11:0] address, input logic [31:0] data);
      logic [31:0] read_data;
      bit          error;
      bit          completed;
      apb_call(write, address, data, 4'hF, 1'b0, CHECK_ERROR, '0, '0, "", read_data, error, completed);
    endtask

    static task automatic read_status(output logic [31:0] status);
      apb_read(ADDRESS_STATUS, status);
    endtask

    static function automatic logic [31:0] merge_strobes(input logic [31:0] old, input logic [31:0] data,
                                                  input logic [3:0] strobe);
      logic [31:0] merged;
      merged = old;
      for (int lane = 0; lane < 4; lane++)
        if (strobe[lane])
          merged[8 * lane +: 8] = data[8 * lane +: 8];
      return merged;
    endfunction

    static function automatic bit choice_register(input logic [11:0] address);
      return address == ADDRESS_CTRL || address == ADDRESS_HOLD_THRESHOLD
          || (address >= ADDRESS_TREE_MASK && address < ADDRESS_COST);
    endfunction

    // Applies an accepted write to the bench model.
    static function automatic void note_register_write(input logic [11:0] address, input logic [31:0] data,
                                                input logic [3:0] strobe);
      if (address == ADDRESS_CTRL) begin
        average_shift = int'(merge_strobes(32'(average_shift), data, strobe) & 32'h3);
      end else if (address == ADDRESS_HOLD_THRESHOLD) begin
        hold_threshold = int'(merge_strobes(32'(hold_threshold), data, strobe) & 32'h7FFF);
      end else if (address >= ADDRESS_TREE_MASK && address < ADDRESS_COST) begin
        int tree;
        int half;
        tree = int'(address - ADDRESS_TREE_MASK) / 8;
        half = int'(address[2]);
        tree_mask[tree][32 * half +: 32] = merge_strobes(tree_mask[tree][32 * half +: 32], data, strobe);
        recompute_costs();
      end
    endfunction

    // ========================================================================
    // Register checks
    // ========================================================================

    static function automatic int chunks_in_flight();
      int count;
      count = 0;
      for (int collective = 0; collective < COLLECTIVES; collective++)
        if (live[collective])
          count++;
      return count + descriptor_queue.size() + intake.size() + int'(drive.desc_valid);
    endfunction

    static task automatic check_counters(input string where);
      logic [31:0] status;
      apb_expect(ADDRESS_GRANT_COUNT,       32'(expected_grants),  '1,      {where, ": GRANT_COUNT"});
      apb_expect(ADDRESS_RETIRE_COUNT,      32'(expected_retires), '1,      {where, ": RETIRE_COUNT"});
      apb_expect(ADDRESS_CMPL_STRAY_COUNT,  32'(expected_strays),  '1,      {where, ": CMPL_STRAY_COUNT"});
      apb_expect(ADDRESS_DESC_REJECT_COUNT, 32'(expected_rejects), '1,      {where, ": DESC_REJECT_COUNT"});
      apb_expect(ADDRESS_TELEM_DROP_COUNT,  32'(expected_drops),   '1,      {where, ": TELEM_DROP_COUNT"});
      apb_expect(ADDRESS_OUTSTANDING,       32'(outstanding),      '1,      {where, ": OUTSTANDING"});
      for (int word = 0; word < 8; word++) begin
        logic [31:0] active;
        for (int bit_index = 0; bit_index < 32; bit_index++)
          active[bit_index] = live[32 * word + bit_index];
        apb_expect(ADDRESS_ACTIVE + 12'(4 * word), active, '1, $sformatf("%s: ACTIVE[%0d]", where, word));
      end
      read_status(status);
      if (status[STATUS_INTAKE_WAITING])
        fail({where, ": STATUS.INTAKE_WAITING set while idle"});
    endtask

    static task automatic check_model_registers(input string where);
      for (int port = 0; port < PORTS; port++)
        apb_expect(ADDRESS_AVERAGE + 12'(4 * port), 32'(average[port]), '1,
                   $sformatf("%s: AVERAGE[%0d]", where, port));
      for (int tree = 0; tree < TREES; tree++)
        apb_expect(ADDRESS_COST + 12'(4 * tree), {15'h0, tree_empty[tree], 4'h0, cost[tree]}, '1,
                   $sformatf("%s: COST[%0d]", where, tree));
    endtask

    static task automatic check_reset_values(input string where);
      apb_expect(ADDRESS_ID,             ID_VALUE,        '1,       {where, ": ID"});
      apb_expect(ADDRESS_CTRL,           SHIFT_RESET,     '1,    {where, ": CTRL"});
      apb_expect(ADDRESS_HOLD_THRESHOLD, THRESHOLD_RESET, '1, {where, ": HOLD_THRESHOLD"});
      for (int word = 0; word < 2 * TREES; word++)
        apb_expect(ADDRESS_TREE_MASK + 12'(4 * word), '0, '1,
                   $sformatf("%s: TREE_MASK[%0d][%0d]", where, word / 2, word % 2));
      check_counters(where);
      check_model_registers(where);
    endtask

    // Waits until every accepted collective is granted and acknowledged.
    static task automatic wait_quiet(input int limit, input string where);
      int waited;
      waited = 0;
      while ((chunks_in_flight() != 0 || pending.size() != 0) && waited <= limit) begin
        wait_cycles(1);
        waited++;
      end
      if (waited > limit)
        fail($sformatf("%s: traffic did not drain in %0d cycles (%0d collectives left)", where, limit,
                       chunks_in_flight()));
      wait_cycles(SETTLE);
    endtask

    static task automatic drain_and_check(input int limit, input string where);
      bit was_on;
      was_on           = knob.generator_on;
      knob.generator_on     = 1'b0;
      knob.ready_percent    = 100;
      knob.responder_paused = 1'b0;
      wait_quiet(limit, where);
      check_counters(where);
      knob.generator_on = was_on;
    endtask

    static task automatic wait_drain_end(input string where);
      logic [31:0] status;
      longint      release_cycle;
      int          polls;
      release_cycle = reset_release_cycle;
      polls         = 0;
      do begin
        read_status(status);
        polls++;
      end while (status[STATUS_DRAIN] && polls <= 100);
      if (status[STATUS_DRAIN])
        fail({where, ": STATUS.DRAIN never cleared"});
      else if (cycle < release_cycle + DRAIN_CYCLES)
        fail($sformatf("%s: STATUS.DRAIN cleared %0d cycles after release", where, cycle - release_cycle));
    endtask

    // ========================================================================
    // Waits
    // ========================================================================

    static task automatic wait_grants_of(input int collective, input int count, input int limit, input string where);
      int waited;
      waited = 0;
      while (grants_of[collective] < count) begin
        wait_cycles(1);
        waited++;
        if (waited > limit) begin
          fail($sformatf("%s: collective %0d reached %0d of %0d grants", where, collective,
                         grants_of[collective], count));
          return;
        end
      end
    endtask

    static task automatic wait_accepted(input int collective, input int limit, input string where);
      int waited;
      waited = 0;
      while (!live[collective]) begin
        wait_cycles(1);
        waited++;
        if (waited > limit) begin
          fail($sformatf("%s: descriptor for collective %0d not accepted", where, collective));
          return;
        end
      end
    endtask

    static task automatic measure_window(input int cycles, output int grants);
      longint start;
      start = grant_total;
      wait_cycles(cycles);
      grants = int'(grant_total - start);
    endtask

    // ========================================================================
    // Resets
    // ========================================================================

    static task automatic first_cycle_read_after_rst_n();
      logic [31:0] data;
      bit          error;
      bit          completed;
      apb_transfer(1'b0, ADDRESS_ID, '0, 4'h0, 1'b1, data, error, completed);
      if (!completed)
        fail("APB read after rst_n release cut short");
      else if (error && data != '0)
        fail($sformatf("APB read with PSLVERR after rst_n release returned %08h", data));
      else if (!error && data != ID_VALUE)
        fail($sformatf("APB read of ID after rst_n release returned %08h", data));
    endtask

    static task automatic pulse_scheduler_reset(input real length_ns, input bit descriptor_after,
                                         input logic [127:0] descriptor, input bit access_after);
      drive.rst_n = 1'b0;
      scheduler_reset_begin();
      -> pins_changed;
      #(length_ns);
      drive.rst_n         = 1'b1;
      reset_release_cycle = cycle;
      reset_release_ns    = $realtime;
      -> pins_changed;
      if (descriptor_after) begin
        drive.desc_data  = descriptor;
        drive.desc_valid = 1'b1;
        queued[descriptor[7:0]] = 1'b1;
        -> pins_changed;
        fork
          begin
            wait_cycles(5);
            if (drive.rst_n && drive.desc_valid && drive.desc_data == descriptor)
              fail("descriptor presented at rst_n release not taken by the fifth edge");
          end
        join_none
      end
      if (access_after)
        fork
          first_cycle_read_after_rst_n();
        join_none
      repeat (5) @(posedge pclk);
    endtask

    // The APB master shares presetn, so it drops its transfer on assertion.
    static task automatic pulse_bridge_reset(input real length_ns);
      drive.presetn     = 1'b0;
      drive.apb_psel    = 1'b0;
      drive.apb_penable = 1'b0;
      -> pins_changed;
      fork
        #(length_ns);
        begin
          repeat (3) @(posedge pclk);
          repeat (4) begin
            #0.1;
            if (apb_pready || apb_pslverr || apb_prdata != '0)
              fail($sformatf("APB outputs %0b %0b %08h while presetn is low", apb_pready, apb_pslverr, apb_prdata));
            @(posedge pclk);
          end
        end
      join
      drive.presetn = 1'b1;
      -> pins_changed;
    endtask

    static task automatic first_cycle_access_after_presetn(input logic [11:0] address, input logic [31:0] expected,
                                                    input logic [31:0] mask, input bit in_reset_allowed);
      logic [31:0] data;
      bit          error;
      bit          completed;
      apb_transfer(1'b0, address, '0, 4'h0, 1'b1, data, error, completed);
      if (!completed)
        fail("APB read after presetn release cut short");
      else if (error && !in_reset_allowed)
        fail($sformatf("APB read of %03h after presetn release ended with PSLVERR", address));
      else if (error && data != '0)
        fail($sformatf("APB read with PSLVERR after presetn release returned %08h", data));
      else if (!error && (data & mask) != (expected & mask))
        fail($sformatf("APB read of %03h after presetn release returned %08h, expected %08h", address, data,
                       expected));
    endtask

    // ========================================================================
    // Setup
    // ========================================================================

    static task automatic program_masks_single_port();
      for (int tree = 0; tree < TREES; tree++) begin
        apb_write(ADDRESS_TREE_MASK + 12'(8 * tree) + 12'(4 * ((4 * tree) / 32)), 32'h3 << ((4 * tree) % 32));
      end
    endtask

    static task automatic program_masks_random(input int empty_tree);
      for (int tree = 0; tree < TREES; tree++) begin
        logic [63:0] mask;
        mask = {$urandom(), $urandom()} & {$urandom(), $urandom()};
        if (tree == empty_tree)
          mask = '0;
        else if (mask == '0)
          mask = 64'h1 << tree;
        if (mask[31:0] != tree_mask[tree][31:0])
          apb_write(ADDRESS_TREE_MASK + 12'(8 * tree), mask[31:0]);
        if (mask[63:32] != tree_mask[tree][63:32])
          apb_write(ADDRESS_TREE_MASK + 12'(8 * tree + 4), mask[63:32]);
      end
    endtask

    // Drives one sample and returns the edge at which the design captures it.
    static task automatic drive_sample(input int port, input int depth, output longint capture);
      logic [7:0]  valid;
      logic [47:0] ports;
      logic [95:0] depths;
      valid  = '0;
      ports  = '0;
      depths = '0;
      valid[port / 8]                 = 1'b1;
      ports[6 * (port / 8) +: 6]      = 6'(port);
      depths[12 * (port / 8) +: 12]   = 12'(depth);
      request_valid     = valid;
      request_port      = ports;
      request_depth     = depths;
      telemetry_request = 1'b1;
      while (telemetry_request)
        @(step_done);
      capture = request_capture_cycle;
    endtask

    // Moves one port's average to target with the shift in force.
    static task automatic set_average(input int port, input int target);
      longint capture;
      for (int attempt = 0; attempt < 16 && int'(average[port]) != target; attempt++) begin
        int wanted;
        wanted = int'(average[port]) + ((target - int'(average[port])) <<< (average_shift + 1));
        if (wanted < 0)
          wanted = 0;
        if (wanted > FULL_COST)
          wanted = FULL_COST;
        drive_sample(port, wanted, capture);
        wait_cycles(1);
      end
      if (int'(average[port]) != target)
        fail($sformatf("bench could not move AVERAGE[%0d] to %0d", port, target));
    endtask

    // Moves one port of each group to its target, all groups together. A
    // negative position leaves that group alone.
    static task automatic set_lane_averages(input int positions [8], input int targets [8]);
      for (int attempt = 0; attempt < 16; attempt++) begin
        logic [7:0]  valid;
        logic [47:0] sampled_ports;
        logic [95:0] depths;
        valid         = '0;
        sampled_ports = '0;
        depths        = '0;
        for (int lane = 0; lane < 8; lane++) begin
          int port;
          int wanted;
          if (positions[lane] < 0)
            continue;
          port = 8 * lane + positions[lane];
          if (int'(average[port]) == targets[lane])
            continue;
          wanted = int'(average[port]) + ((targets[lane] - int'(average[port])) <<< (average_shift + 1));
          if (wanted < 0)
            wanted = 0;
          if (wanted > FULL_COST)
            wanted = FULL_COST;
          valid[lane]                  = 1'b1;
          sampled_ports[6 * lane +: 6] = 6'(port);
          depths[12 * lane +: 12]      = 12'(wanted);
        end
        if (valid == '0)
          break;
        request_valid     = valid;
        request_port      = sampled_ports;
        request_depth     = depths;
        telemetry_request = 1'b1;
        while (telemetry_request)
          @(step_done);
        wait_cycles(1);
      end
      for (int lane = 0; lane < 8; lane++)
        if (positions[lane] >= 0 && int'(average[8 * lane + positions[lane]]) != targets[lane])
          fail($sformatf("bench could not move AVERAGE[%0d] to %0d", 8 * lane + positions[lane], targets[lane]));
    endtask

    static task automatic set_two_averages(input int first_port, input int first_target, input int second_port,
                                           input int second_target);
      int positions [8];
      int targets   [8];
      for (int lane = 0; lane < 8; lane++) begin
        positions[lane] = -1;
        targets[lane]   = 0;
      end
      positions[first_port / 8]  = first_port % 8;
      targets[first_port / 8]    = first_target;
      positions[second_port / 8] = second_port % 8;
      targets[second_port / 8]   = second_target;
      set_lane_averages(positions, targets);
    endtask

    static task automatic write_tree_mask(input int tree, input logic [63:0] mask);
      if (mask[31:0] != tree_mask[tree][31:0])
        apb_write(ADDRESS_TREE_MASK + 12'(8 * tree), mask[31:0]);
      if (mask[63:32] != tree_mask[tree][63:32])
        apb_write(ADDRESS_TREE_MASK + 12'(8 * tree + 4), mask[63:32]);
    endtask

    static task automatic power_up();
      logic [31:0] capability;
      clear_scheduler_model();
      stale_tags.delete();
      for (int port = 0; port < PORTS; port++)
        depth_base[port] = $urandom_range(3800, 100);
      drive.rst_n   = 1'b0;
      drive.presetn = 1'b0;
      -> pins_changed;
      fork
        begin
          #(PRESETN_MINIMUM_NS);
          drive.presetn = 1'b1;
          -> pins_changed;
        end
        begin
          #(RST_N_MINIMUM_NS);
          drive.rst_n         = 1'b1;
          reset_release_cycle = cycle;
          reset_release_ns    = $realtime;
          -> pins_changed;
        end
      join

      // APB accesses are served normally from the fifth pclk edge after rst_n.
      repeat (5) @(posedge pclk);
      apb_expect(ADDRESS_ID, ID_VALUE, '1, "ID");
      apb_read(ADDRESS_CAPABILITY, capability);
      lanes          = int'(capability[3:0]);
      refresh_cycles = int'(capability[11:8]);
      if (!(lanes inside {2, 4, 8}) || refresh_cycles != 16 / lanes)
        fail($sformatf("CAPABILITY %08h: LANES %0d, REFRESH_CYCLES %0d", capability, lanes, refresh_cycles));
      if (capability[15:12] != RESIDENTS || capability[31:16] != DRAIN_CYCLES)
        fail($sformatf("CAPABILITY %08h: RESIDENTS or DRAIN_CYCLES", capability));
      if (refresh_cycles < 1 || refresh_cycles > 8)
        refresh_cycles = 4;
      latency_limit = refresh_cycles + 11;
      note($sformatf("LANES %0d, refresh %0d cycles, sample-to-grant limit %0d cycles", lanes, refresh_cycles,
                     latency_limit));
    endtask

    // ========================================================================
    // Vector scripts
    // ========================================================================


    static task automatic run_script(input string path);
      int index;
      int limit;
      for (int entry = 0; entry < 4096; entry++)
        records[entry] = {8'hFF, 248'h0};
      $readmemh(path, records);
      if (records[0][255:248] == 8'hFF) begin
        fail({"cannot read ", path});
        return;
      end
      note({"vectors ", path});

      index = 0;
      forever begin
        logic [255:0] record;
        logic [7:0]   operation;
        logic [7:0]   a;
        logic [15:0]  b;
        logic [31:0]  c;
        logic [191:0] payload;
        record    = records[index];
        operation = record[255:248];
        a         = record[247:240];
        b         = record[239:224];
        c         = record[223:192];
        payload   = record[191:0];
        if (operation == OP_END)
          break;

        case (operation)
          OP_CASE: note($sformatf("case %0d", c));

          OP_RESET: begin
            pulse_scheduler_reset(RST_N_MINIMUM_NS, 1'b0, '0, 1'b0);
            wait_drain_end("script reset");
            knob.responder_manual = 1'b0;
          end

          OP_MASK: begin
            apb_write(ADDRESS_TREE_MASK + 12'(8 * a), payload[31:0]);
            apb_write(ADDRESS_TREE_MASK + 12'(8 * a + 4), payload[63:32]);
          end

          OP_SHIFT:     apb_write(ADDRESS_CTRL, 32'(b));
          OP_THRESHOLD: apb_write(ADDRESS_HOLD_THRESHOLD, 32'(b));

          OP_SAMPLES: begin
            clear_expectations();
            request_valid     = a;
            request_depth     = payload[95:0];
            request_port      = payload[143:96];
            telemetry_request = 1'b1;
            while (telemetry_request)
              @(step_done);
          end

          OP_IDLE: wait_cycles(int'(b));

          OP_EXPECT_AVERAGE: begin
            if (average[a] != b[11:0])
              fail($sformatf("bench model AVERAGE[%0d] %0d differs from vectors %0d", a, average[a], b));
            apb_expect(ADDRESS_AVERAGE + 12'(4 * a), 32'(b), '1, $sformatf("AVERAGE[%0d]", a));
          end

          OP_EXPECT_COST:
            apb_expect(ADDRESS_COST + 12'(4 * a), {15'h0, c[0], 4'h0, b[11:0]}, '1,
                       $sformatf("COST[%0d]", a));

          OP_DESCRIPTOR: push_descriptor(payload[127:0]);

          OP_EXPECT_TREE: begin
            expect_valid[a] = 1'b1;
            expect_tree[a]  = int'(b);
            expect_hold[a]  = c[0];
          end

          OP_EXPECT_SHARE: begin
            int members  [$];
            int expected [$];
            while (records[index][255:248] == OP_EXPECT_SHARE) begin
              members.push_back(int'(records[index][247:240]));
              expected.push_back(int'(records[index][239:224]));
              index++;
            end
            index--;
            measure_shares(members, expected, int'(c));
          end

          OP_EXPECT_REGISTER: apb_expect(b[11:0], c, '1, $sformatf("register %03h", b));

          OP_DRAIN: drain_and_check(20000, "script drain");

          OP_COMPLETE: begin
            for (int bus = 0; bus < 2; bus++) begin
              int grant_index;
              grant_index = bus == 0 ? int'(b) : int'(c);
              manual_valid[bus] = a[bus];
              manual_tag[bus]   = '0;
              if (a[bus] && grant_index >= case_tags.size())
                fail($sformatf("vectors complete grant %0d of %0d", grant_index, case_tags.size()));
              else if (a[bus])
                manual_tag[bus] = 10'(case_tags[grant_index]);
            end
            manual_request = 1'b1;
            while (manual_request)
              @(step_done);
          end

          OP_STRAY: begin
            for (int bus = 0; bus < 2; bus++) begin
              int tag;
              do
                tag = $urandom_range(TAGS - 1);
              while (tag_busy[tag] || (bus == 1 && a[0] && 10'(tag) == manual_tag[0]));
              manual_valid[bus] = a[bus];
              manual_tag[bus]   = 10'(tag);
            end
            manual_request = 1'b1;
            while (manual_request)
              @(step_done);
          end

          OP_WAIT_GRANTS: begin
            limit = 0;
            while (case_tags.size() < int'(b) && limit < 4000) begin
              wait_cycles(1);
              limit++;
            end
            if (case_tags.size() < int'(b))
              fail($sformatf("only %0d of %0d grants arrived", case_tags.size(), b));
          end

          OP_MANUAL: knob.responder_manual = c[0];

          default: begin
            fail($sformatf("unknown vector operation %02h at record %0d", operation, index));
            break;
          end
        endcase
        index++;
      end
    endtask

    // Next grant in the share log, or -1 once the wait passes the limit
    static task automatic next_logged_grant(input int limit, inout int waited, output int collective);
      collective = -1;
      while (share_log.size() == 0) begin
        wait_cycles(1);
        waited++;
        if (waited > limit)
          return;
      end
      collective = share_log.pop_front();
    endtask

    // Counts grants in a window that opens at a turn of the first member,
    // once every member has been granted, and checks each whole turn.
    static task automatic measure_shares(input int members [$], input int expected [$], input int window);
      int counts [COLLECTIVES];
      int seen;
      int previous;
      int run_collective;
      int run_length;
      int taken;
      int waited;
      bit started;

      foreach (members[index])
        grants_of[members[index]] = 0;
      for (int collective = 0; collective < COLLECTIVES; collective++)
        counts[collective] = 0;
      share_log.delete();
      knob.share_logging  = 1'b1;
      previous       = -1;
      started        = 1'b0;
      taken          = 0;
      waited         = 0;
      run_collective = -1;
      run_length     = 0;

      while (taken < window) begin
        int collective;
        next_logged_grant(20 * window + 2000, waited, collective);
        if (collective < 0) begin
          fail($sformatf("share window of %0d grants did not fill", window));
          break;
        end

        if (!started) begin
          seen = 0;
          foreach (members[index])
            if (grants_of[members[index]] > 0)
              seen++;
          if (seen == members.size() && collective == members[0] && previous != members[0])
            started = 1'b1;
          previous = collective;
          if (!started)
            continue;
        end

        counts[collective]++;
        taken++;
        if (collective == run_collective) begin
          run_length++;
        end else begin
          if (run_collective >= 0 && members.size() > 1 && run_length != quantum[run_collective])
            fail($sformatf("collective %0d had a turn of %0d grants at quantum %0d", run_collective,
                           run_length, quantum[run_collective]));
          run_collective = collective;
          run_length     = 1;
        end
      end
      knob.share_logging = 1'b0;

      foreach (members[index])
        if (counts[members[index]] != expected[index])
          fail($sformatf("collective %0d had %0d of %0d grants, expected %0d", members[index],
                         counts[members[index]], window, expected[index]));
    endtask

    // ========================================================================
    // Latency probes
    // ========================================================================

    static task automatic arm_probe(input int collective, input int tree, input longint edge_after);
      probe_collective  = collective;
      probe_tree        = tree;
      probe_after       = edge_after;
      probe_grant_cycle = 0;
    endtask

    // Waits for the first grant of collective on tree after the capture edge.
    static task automatic wait_probe(input int collective, input int tree, input longint capture, output int latency,
                              output bit seen);
      int waited;
      arm_probe(collective, tree, capture);
      waited = 0;
      while (probe_grant_cycle == 0 && waited < 400) begin
        wait_cycles(1);
        waited++;
      end
      seen    = probe_grant_cycle != 0;
      latency = int'(probe_grant_cycle - capture);
      probe_collective = -1;
    endtask

    // One collective grants every cycle on the cheaper of two single-port
    // trees. Each probe raises the cheaper tree past the other with one
    // sample and times the first grant on the other tree.
    static task automatic probe_latency(input int probes, output int worst);
      localparam int COLLECTIVE = 200;
      localparam int TREE_LOW   = 2;
      localparam int TREE_HIGH  = 9;
      int          ports [2];
      int          trees [2];
      logic [31:0] probe_weights;
      longint      capture;

      ports = '{4 * TREE_LOW, 4 * TREE_HIGH};
      trees = '{TREE_LOW, TREE_HIGH};
      worst = 0;
      probe_weights = '0;
      foreach (trees[index]) begin
        logic [63:0] mask;
        mask = 64'h1 << ports[index];
        apb_write(ADDRESS_TREE_MASK + 12'(8 * trees[index]), mask[31:0]);
        apb_write(ADDRESS_TREE_MASK + 12'(8 * trees[index] + 4), mask[63:32]);
      end
      apb_write(ADDRESS_CTRL, 32'h0);
      set_average(ports[0], 100);
      set_average(ports[1], 200);
      wait_cycles(32);
      push_descriptor(descriptor_word(COLLECTIVE, 40 * probes + 300, 16'(1 << TREE_LOW) | 16'(1 << TREE_HIGH),
                                      probe_weights, 255, '0));
      wait_grants_of(COLLECTIVE, 20, 2000, "latency probe");

      for (int probe = 0; probe < probes; probe++) begin
        int  best;
        int  other;
        int  target;
        int  latency;
        bit  seen;

        wait_cycles(24 + $urandom_range(2 * refresh_cycles));
        best   = cost[trees[0]] <= cost[trees[1]] ? 0 : 1;
        other  = 1 - best;
        target = int'(average[ports[other]]) + 150;
        if (target > 3900) begin
          set_average(ports[0], 100);
          set_average(ports[1], 200);
          wait_cycles(32);
          best   = 0;
          other  = 1;
          target = 350;
        end
        drive_sample(ports[best], 2 * target - int'(average[ports[best]]), capture);
        wait_probe(COLLECTIVE, trees[other], capture, latency, seen);
        if (!seen) begin
          fail($sformatf("latency probe %0d: no grant on tree %0d", probe, trees[other]));
          continue;
        end
        if (latency > worst)
          worst = latency;
        if (latency > latency_limit)
          fail($sformatf("sample took %0d cycles to reach a grant, limit %0d", latency, latency_limit));
      end
      drain_and_check(40 * probes + 4000, "latency probe");
    endtask

    // ========================================================================
    // DRR rounds monitor
    // ========================================================================

    // A collective counts as held while any cost vector of the last
    // latency_limit cycles holds it, which covers every cycle in which the
    // design can hold it.
    static function automatic bit held_in_window(input int collective);
      for (int age = 0; age <= latency_limit; age++) begin
        int entry;
        bit usable;
        entry  = int'((cycle - age) % HISTORY);
        usable = 1'b0;
        for (int t = 0; t < TREES; t++)
          if (allowed[collective][t] && !empty_history[entry][t]
              && weighted_cost(int'(cost_history[entry][t]), int'(weights[collective][2 * t +: 2])) <= hold_threshold)
            usable = 1'b1;
        if (!usable)
          return 1'b1;
      end
      return 1'b0;
    endfunction

    static function automatic void rounds_begin(input int members [$]);
      for (int collective = 0; collective < COLLECTIVES; collective++) begin
        fair_member[collective]     = -1;
        fair_ready[collective]      = 1'b0;
        fair_held[collective]       = 1'b0;
        fair_epoch[collective]      = 0;
        fair_grants[collective]     = 0;
        watch.gap_limit[collective] = 0;
        watch.gap_from[collective]  = -1;
        watch.gap_worst[collective] = 0;
      end
      for (int regime = 0; regime < 2; regime++) begin
        fair_regime_epoch[regime] = 0;
        for (int a = 0; a < WATCHED; a++)
          for (int b = 0; b < WATCHED; b++)
            pair_key[regime][a][b] = '{-1, -1, -1};
      end
      foreach (members[index])
        fair_member[members[index]] = index;
      watch.members     = members;
      watch.run_logging = 1'b0;
      fair_few_cycles   = 0;
      fair_worst        = 0.0;
      fair_violations   = 0;
      gap_violations    = 0;
      run_log.delete();
      run_now  = '{-1, 0, 1'b0, 0, 0};
      watch.on = 1'b1;
    endfunction

    static function automatic void rounds_end(input string where);
      watch.on = 1'b0;
      note($sformatf("%s: fairness spread %0.3f (bound 2), %0d pair violations, %0d waits over the limit", where,
                     fair_worst, fair_violations, gap_violations));
      foreach (watch.members[index])
        if (watch.gap_limit[watch.members[index]] > 0)
          note($sformatf("%s: collective %0d waited at most %0d cycles, limit %0d", where, watch.members[index],
                         watch.gap_worst[watch.members[index]], watch.gap_limit[watch.members[index]]));
    endfunction

    // For a pair a < b the monitor follows G_a q_b - G_b q_a, so the bound
    // |g_a/q_a - g_b/q_b| <= 2 over any interval is a range of 2 q_a q_b. The
    // range starts afresh whenever either collective becomes ready, held or
    // unheld, and whenever the condition of the regime fails.
    static function automatic void fair_pair(input int regime, input int granted_one, input int other);
      int     a;
      int     b;
      int     first;
      int     second;
      longint earlier;
      longint later;
      longint spread;
      real    value;

      a      = granted_one < other ? granted_one : other;
      b      = granted_one < other ? other : granted_one;
      first  = fair_member[a];
      second = fair_member[b];
      earlier = fair_grants[a] * quantum[b] - fair_grants[b] * quantum[a];
      later  = earlier + ((granted_one == a) ? longint'(quantum[b]) : -longint'(quantum[a]));
      if (pair_key[regime][first][second][0] != fair_regime_epoch[regime] || pair_key[regime][first][second][1] != fair_epoch[a]
          || pair_key[regime][first][second][2] != fair_epoch[b]) begin
        pair_key[regime][first][second]  = '{fair_regime_epoch[regime], fair_epoch[a], fair_epoch[b]};
        pair_low[regime][first][second]  = earlier;
        pair_high[regime][first][second] = earlier;
      end
      if (later < pair_low[regime][first][second])
        pair_low[regime][first][second] = later;
      if (later > pair_high[regime][first][second])
        pair_high[regime][first][second] = later;

      spread = pair_high[regime][first][second] - pair_low[regime][first][second];
      value  = real'(spread) / real'(quantum[a] * quantum[b]);
      if (value > fair_worst)
        fair_worst = value;
      if (spread > longint'(2) * quantum[a] * quantum[b]) begin
        if (fair_violations == 0)
          fail($sformatf("|g/q| spread of %0d (quantum %0d) and %0d (quantum %0d) is %0.3f, bound 2", a, quantum[a],
                         b, quantum[b], value));
        fair_violations++;
      end
    endfunction

    static function automatic void rounds_step(input bit granted, input logic [39:0] grant, input bit accepted,
                                               input logic [127:0] descriptor);
      int live_count;
      int low_quanta;
      bit started;
      bit valid [2];
      int collective;

      // holds
      foreach (watch.members[index]) begin
        int member;
        bit held;
        member = watch.members[index];
        if (!live[member])
          continue;
        held = held_in_window(member);
        if (held != fair_held[member]) begin
          fair_held[member]  = held;
          fair_epoch[member] = fair_epoch_next++;
          if (!held && watch.gap_from[member] >= 0)
            watch.gap_from[member] = cycle - latency_limit;
        end
      end

      // conditions of the fairness bound
      live_count = intake.size();
      low_quanta      = 0;
      started    = intake.size() == 0;
      foreach (intake[index])
        if (intake[index][79:72] < 8)
          low_quanta++;
      for (int other = 0; other < COLLECTIVES; other++)
        if (live[other] && issued[other] < total[other]) begin
          live_count++;
          if (quantum[other] < 8)
            low_quanta++;
          if (issued[other] == 0)
            started = 1'b0;
        end
      fair_few_cycles = (live_count <= 4 && started) ? fair_few_cycles + 1 : 0;
      valid[0] = fair_few_cycles > 32;
      valid[1] = low_quanta == 0 && !(granted && grant[39]);
      for (int regime = 0; regime < 2; regime++)
        if (!valid[regime])
          fair_regime_epoch[regime] = fair_epoch_next++;

      if (accepted && watch.gap_limit[descriptor[7:0]] > 0)
        watch.gap_from[descriptor[7:0]] = cycle;
      if (!granted)
        return;
      collective = grant_collective(grant);

      // runs of one collective
      if (collective != run_now.collective) begin
        if (watch.run_logging && run_now.collective >= 0)
          run_log.push_back(run_now);
        run_now = '{collective, 0, 1'b0, cycle, cycle};
      end
      run_now.length++;
      run_now.last      = grant[39];
      run_now.end_cycle = cycle;

      // waits
      if (watch.gap_limit[collective] > 0 && watch.gap_from[collective] >= 0 && !fair_held[collective]) begin
        int gap;
        gap = int'(cycle - watch.gap_from[collective]);
        if (gap > watch.gap_worst[collective])
          watch.gap_worst[collective] = gap;
        if (gap > watch.gap_limit[collective]) begin
          if (gap_violations == 0)
            fail($sformatf("collective %0d waited %0d cycles for a grant, limit %0d", collective, gap,
                           watch.gap_limit[collective]));
          gap_violations++;
        end
      end
      watch.gap_from[collective] = grant[39] ? -1 : cycle;

      // pairs
      if (fair_member[collective] < 0)
        return;
      if (grant[38]) begin
        fair_ready[collective] = 1'b1;
        fair_epoch[collective] = fair_epoch_next++;
      end
      if (fair_ready[collective] && !fair_held[collective])
        foreach (watch.members[index]) begin
          int other;
          other = watch.members[index];
          if (other != collective && fair_ready[other] && !fair_held[other])
            for (int regime = 0; regime < 2; regime++)
              if (valid[regime])
                fair_pair(regime, collective, other);
        end
      fair_grants[collective]++;
      if (grant[39]) begin
        fair_ready[collective] = 1'b0;
        fair_epoch[collective] = fair_epoch_next++;
      end
    endfunction

    // A turn is exactly one quantum. The same collective takes two turns in
    // a row only across a round end, so a run of its grants is one or two
    // quanta unless it issues the last chunk.
    static function automatic void check_runs(input string where, input int members [$], input int quanta [$]);
      int checked;
      int doubled;
      int wrong;
      checked = 0;
      doubled = 0;
      wrong   = 0;
      foreach (run_log[index])
        foreach (members[member])
          if (run_log[index].collective == members[member] && !run_log[index].last) begin
            checked++;
            if (run_log[index].length == 2 * quanta[member]) begin
              doubled++;
            end else if (run_log[index].length != quanta[member]) begin
              if (wrong == 0)
                fail($sformatf("%s: run of %0d grants to collective %0d at quantum %0d, cycles %0d to %0d", where,
                               run_log[index].length, members[member], quanta[member], run_log[index].start_cycle,
                               run_log[index].end_cycle));
              wrong++;
            end
          end
      note($sformatf("%s: %0d runs checked, %0d of two quanta, %0d of neither one nor two", where, checked,
                     doubled, wrong));
      if (checked == 0)
        fail($sformatf("%s: no run of grants checked", where));
    endfunction

    // ========================================================================
    // Test support
    // ========================================================================

    static task automatic send_completions(input int first, input int second);
      manual_valid[0] = first >= 0;
      manual_tag[0]   = 10'(first < 0 ? 0 : first);
      manual_valid[1] = second >= 0;
      manual_tag[1]   = 10'(second < 0 ? 0 : second);
      manual_request  = 1'b1;
      while (manual_request)
        @(step_done);
    endtask

    static task automatic send_tags(input int tags [$]);
      for (int index = 0; index < tags.size(); index += 2)
        send_completions(tags[index], index + 1 < tags.size() ? tags[index + 1] : -1);
    endtask

    static task automatic enter_idle();
      knob.ready_percent     = 0;
      knob.responder_paused  = 1'b1;
      knob.telemetry_percent = 0;
      wait_cycles(32);
    endtask

    static task automatic leave_idle(input int telemetry);
      knob.ready_percent     = 100;
      knob.responder_paused  = 1'b0;
      knob.telemetry_percent = telemetry;
    endtask

    static task automatic switch_rate(input bit reduced);
      logic [31:0] status;
      int          polls;
      drive.rate_sel = reduced;
      -> pins_changed;
      polls = 0;
      do begin
        read_status(status);
        polls++;
      end while (status[STATUS_RATE] != reduced && polls < 50);
      if (status[STATUS_RATE] != reduced)
        fail($sformatf("STATUS.RATE did not follow rate_sel %0b", reduced));
      #200;
      wait (!clk_full && !clk_reduced);
      drive.reduced_mode = reduced;
      -> pins_changed;
      wait_cycles(4);
    endtask

    static function automatic int due_completions();
      int count;
      count = 0;
      foreach (pending[index])
        if (pending[index].due <= 64'(cycle))
          count++;
      return count;
    endfunction

    // Bursts of completions keep both buses busy while the backlog drains.
    static task automatic completion_bursts();
      while (knob.burst_on) begin
        knob.responder_paused = 1'b1;
        wait_cycles(48);
        knob.responder_paused = 1'b0;
        while (knob.burst_on && due_completions() >= 2)
          wait_cycles(1);
      end
      knob.responder_paused = 1'b0;
    endtask

    static task automatic apb_background();
      while (knob.apb_background_on) begin
        logic [31:0] data;
        logic [11:0] address;
        bit          error;
        bit          completed;
        bit          write;
        longint      start_fall;
        int          choice;

        choice     = $urandom_range(5);
        write      = choice == 5;
        start_fall = reset_fall_cycle;
        case (choice)
          0:       address = ADDRESS_ID;
          1:       address = ADDRESS_CTRL;
          2:       address = ADDRESS_HOLD_THRESHOLD;
          3:       address = ADDRESS_GRANT_COUNT;
          4:       address = ADDRESS_COST + 12'(4 * $urandom_range(15));
          default: address = ADDRESS_HOLD_THRESHOLD;
        endcase
        apb_transfer(write, address, THRESHOLD_RESET, 4'hF, 1'b0, data, error, completed);
        if (completed) begin
          bit reset_near;
          reset_near = !drive.rst_n || reset_fall_cycle != start_fall
                    || last_apb_start_ns < reset_release_ns + 50.0;
          if (error && !reset_near)
            fail($sformatf("APB access to %03h ended with PSLVERR outside reset", address));
          else if (error && !write && data != '0)
            fail($sformatf("APB read of %03h with PSLVERR returned %08h", address, data));
          else if (!error && !reset_near && !write) begin
            if (address == ADDRESS_ID && data != ID_VALUE)
              fail($sformatf("ID reads %08h", data));
            if (address == ADDRESS_CTRL && data[1:0] != 2'(average_shift))
              fail($sformatf("CTRL reads %08h, expected %0d", data, average_shift));
            if (address == ADDRESS_HOLD_THRESHOLD && data[14:0] != 15'(hold_threshold))
              fail($sformatf("HOLD_THRESHOLD reads %08h, expected %04h", data, hold_threshold));
          end
        end
        repeat ($urandom_range(3)) @(posedge pclk);
      end
    endtask

    // ========================================================================
    // Test: sustained workload
    // ========================================================================

    static task automatic test_workload();
      int single_grants;
      int mixed_grants;
      int worst;

      program_masks_random(13);
      knob.latency_minimum   = 2;
      knob.latency_maximum   = 48;
      knob.telemetry_percent = 40;
      knob.ready_percent     = 100;

      // quantum 1
      knob.generator_quanta    = '{1};
      knob.generator_target    = 24;
      knob.generator_total_min = 20;
      knob.generator_total_max = 80;
      knob.generator_on        = 1'b1;
      wait_cycles(600);
      measure_window(1000, single_grants);
      note($sformatf("quantum 1: %0d grants in 1000 cycles", single_grants));

      // mixed quanta
      knob.generator_quanta = '{1, 2, 3, 5, 8, 16, 32, 64, 255};
      knob.generator_target = 32;
      wait_cycles(600);
      measure_window(1000, mixed_grants);
      note($sformatf("mixed quanta: %0d grants in 1000 cycles", mixed_grants));

      // holds and backpressure
      apb_write(ADDRESS_HOLD_THRESHOLD, 32'd6000);
      wait_cycles(1000);
      knob.ready_percent = 70;
      wait_cycles(1000);
      apb_write(ADDRESS_HOLD_THRESHOLD, THRESHOLD_RESET);
      knob.ready_percent = 100;
      wait_cycles(500);

      knob.generator_on      = 1'b0;
      knob.telemetry_percent = 0;
      drain_and_check(20000, "workload");
      check_model_registers("workload");

      probe_latency(16, worst);
      $display("FIGURE grants_per_kcycle %0d", single_grants < mixed_grants ? single_grants : mixed_grants);
      $display("FIGURE sample_to_grant_cycles %0d", worst);
      $display("FIGURE refresh_cycles %0d", refresh_cycles);
    endtask

    // ========================================================================
    // Test: averages, costs and tree choice vectors
    // ========================================================================

    static task automatic test_telemetry();
      knob.ready_percent = 100;
      run_script("tests/cases/telemetry.hex");
      run_script("tests/cases/tree_choice.hex");
      drain_and_check(4000, "telemetry");
      maximum_sweep();
    endtask

    // Trees 4k and 4k+1, one for each lane, cover all ports of a tested group,
    // and trees 4k+2 and 4k+3 one port of an idle group. Two ports of every
    // tested group take 2^bit and 2^bit - 1 where one compare of the group
    // maximum meets them, with the idle port at 2^bit - 1. Each collective
    // is allowed a tested tree and the reference above it, so it must leave
    // the tested tree as long as the compare finds the larger value.
    static task automatic maximum_sweep();
      localparam int CHUNKS = 480;
      int     nodes     [7][2];
      int     positions [8];
      int     targets   [8];
      longint checked;

      nodes = '{'{0, 1}, '{2, 3}, '{4, 5}, '{6, 7}, '{0, 2}, '{4, 6}, '{0, 4}};
      apb_write(ADDRESS_CTRL, 32'h0);
      apb_write(ADDRESS_HOLD_THRESHOLD, THRESHOLD_RESET);
      for (int position = 0; position < 8; position++) begin
        for (int lane = 0; lane < 8; lane++) begin
          positions[lane] = position;
          targets[lane]   = 0;
        end
        set_lane_averages(positions, targets);
      end

      for (int pass = 0; pass < 2; pass++) begin
        for (int block = 0; block < 4; block++) begin
          int tested;
          int idle;
          tested = 4 * pass + block;
          idle   = tested ^ 4;
          write_tree_mask(4 * block,     64'hFF << (8 * tested));
          write_tree_mask(4 * block + 1, 64'hFF << (8 * tested));
          write_tree_mask(4 * block + 2, 64'h1 << (8 * idle));
          write_tree_mask(4 * block + 3, 64'h1 << (8 * idle));
        end
        wait_cycles(SETTLE);
        for (int block = 0; block < 4; block++)
          for (int cost_lane = 0; cost_lane < 2; cost_lane++) begin
            int collective;
            collective = 130 + 8 * pass + 2 * block + cost_lane;
            grants_of[collective] = 0;
            push_descriptor(descriptor_word(collective, CHUNKS, 16'(16'h5 << (4 * block + cost_lane)), '0, 1, '0));
          end
        wait_grants_of(130 + 8 * pass + 7, 1, 400, "maximum sweep");

        foreach (nodes[node])
          for (int position = 11; position >= -1; position--) begin
            int larger;
            int smaller;
            larger  = position < 0 ? 0 : 1 << position;
            smaller = position < 0 ? 0 : larger - 1;
            for (int lane = 0; lane < 8; lane++) begin
              positions[lane] = lane / 4 == pass ? nodes[node][0] : 0;
              targets[lane]   = lane / 4 == pass ? larger : smaller;
            end
            set_lane_averages(positions, targets);
            for (int lane = 0; lane < 8; lane++) begin
              positions[lane] = lane / 4 == pass ? nodes[node][1] : -1;
              targets[lane]   = smaller;
            end
            set_lane_averages(positions, targets);
            if (position < 0)
              continue;
            checked = choice_checks;
            wait_cycles(latency_limit + 16);
            if (choice_checks < checked + 16)
              fail($sformatf("maximum sweep: %0d grants checked for positions %0d and %0d at bit %0d",
                             choice_checks - checked, nodes[node][0], nodes[node][1], position));
          end
        note($sformatf("maximum sweep: %0d chunks of collective %0d left", CHUNKS - grants_of[130 + 8 * pass],
                       130 + 8 * pass));
        drain_and_check(8000, "maximum sweep");
      end
    endtask

    // ========================================================================
    // Test: deficit round-robin shares
    // ========================================================================

    static task automatic test_shares();
      // The first collective's turns last one grant, so the second is granted
      // once it has passed the intake, pick, read and select stages.
      localparam int PAIR_LIMIT = 32;
      int     grants;
      longint accepted;

      knob.ready_percent = 100;
      run_script("tests/cases/shares.hex");

      // quantum 1, one and two collectives
      push_descriptor(descriptor_word(60, 1300, 16'hFFFF, '0, 1, '0));
      wait_grants_of(60, 50, 2000, "quantum 1 alone");
      measure_window(1000, grants);
      if (grants != 1000)
        fail($sformatf("one collective at quantum 1: %0d grants in 1000 cycles", grants));
      drain_and_check(4000, "quantum 1 alone");

      share_log.delete();
      knob.share_logging = 1'b1;
      push_descriptor(descriptor_word(61, 700, 16'hFFFF, '0, 1, '0));
      push_descriptor(descriptor_word(65, 700, 16'hFFFF, '0, 1, '0));
      wait_accepted(65, 100, "quantum 1 pair");
      accepted = cycle;
      wait_grants_of(65, 1, 400, "quantum 1 pair");
      if (cycle > accepted + PAIR_LIMIT)
        fail($sformatf("second collective at quantum 1 first granted %0d cycles after its descriptor, limit %0d",
                       cycle - accepted, PAIR_LIMIT));
      wait_grants_of(65, 20, 2000, "quantum 1 pair");
      measure_window(1000, grants);
      knob.share_logging = 1'b0;
      if (grants != 1000)
        fail($sformatf("two collectives at quantum 1: %0d grants in 1000 cycles", grants));
      check_alternation(65, 400);
      drain_and_check(4000, "quantum 1 pair");
    endtask

    // The second collective joins while the first renews its turn in every
    // cycle. Both then hold one-grant turns, so no collective is granted
    // twice in a row from the first grant of the second.
    static function automatic void check_alternation(input int second, input int span);
      int start;
      start = -1;
      foreach (share_log[index])
        if (start < 0 && share_log[index] == second)
          start = index;
      if (start < 0 || start + span >= share_log.size()) begin
        fail($sformatf("collective %0d not granted %0d times beside a resident", second, span / 2));
        return;
      end
      for (int index = start + 1; index <= start + span; index++)
        if (share_log[index] == share_log[index - 1]) begin
          fail($sformatf("collective %0d granted twice in a row beside a resident at quantum 1",
                         share_log[index]));
          return;
        end
    endfunction

    // ========================================================================
    // Test: DRR fairness
    // ========================================================================

    // Five and six collectives with quanta of at least 8, then four with any
    // quanta, under the two conditions of the fairness bound. The telemetry
    // stays off, so nothing is held.
    static task automatic test_fairness();
      int  five [$];
      int  six [$];
      int  few [$];
      real worst;

      five  = '{8, 255, 16, 100, 8};
      six   = '{8, 255, 16, 100, 40, 12};
      few   = '{1, 255, 8, 3};
      worst = 0.0;
      program_masks_random(-1);
      knob.ready_percent = 100;
      fairness_window(five, 60, worst);
      fairness_window(six, 20, worst);
      fairness_window(few, 120, worst);
      $display("FIGURE fairness_share_error_pct %0.2f", worst);
    endtask

    // The share error of a collective is the relative difference between its
    // share of the window's grants and its DRR share quantum / sum of quanta,
    // in percent. With |g_i/q_i - g_j/q_j| <= 2 for every pair, a window of W
    // grants and quanta that sum to Q allow at most 2 (Q - q_i) / W of it.
    // The window of 16 rounds opens once every collective has been granted.
    // Each has 20 quanta of chunks and 256 more for the renewals of the
    // first ones while the others are still loaded, so none finishes in it.
    static task automatic fairness_window(input int quanta [$], input int first, inout real worst);
      localparam int ROUNDS = 20;
      localparam int BOUND  = 2;
      int members [$];
      int counts  [COLLECTIVES];
      int sum;
      int window;
      int taken;
      int waited;

      sum = 0;
      foreach (quanta[index]) begin
        members.push_back(first + 5 * index);
        sum += quanta[index];
      end
      foreach (members[index])
        push_descriptor(descriptor_word(members[index], quanta[index] * ROUNDS + 256, usable_trees(), '0,
                                        quanta[index], '0));
      foreach (members[index])
        wait_grants_of(members[index], 1, 4 * sum + 2000, "fairness start");

      for (int collective = 0; collective < COLLECTIVES; collective++)
        counts[collective] = 0;
      share_log.delete();
      knob.share_logging = 1'b1;
      window = sum * (ROUNDS - 4);
      taken  = 0;
      waited = 0;
      while (taken < window) begin
        int collective;
        next_logged_grant(2 * window + 2000, waited, collective);
        if (collective < 0) begin
          fail($sformatf("fairness window of %0d grants did not fill", window));
          break;
        end
        counts[collective]++;
        taken++;
      end
      knob.share_logging = 1'b0;
      foreach (members[index])
        if (issued[members[index]] >= total[members[index]])
          fail($sformatf("collective %0d finished inside the fairness window", members[index]));

      foreach (members[index]) begin
        real share_error;
        real limit;

        share_error = 100.0 * (real'(counts[members[index]]) * sum / (real'(window) * quanta[index]) - 1.0);
        if (share_error < 0.0)
          share_error = -share_error;
        limit = 100.0 * BOUND * (sum - quanta[index]) / window;
        note($sformatf("collective %0d quantum %0d: %0d of %0d grants, share error %0.2f%% (limit %0.2f%%)",
                       members[index], quanta[index], counts[members[index]], window, share_error, limit));
        if (share_error > worst)
          worst = share_error;
        if (share_error > limit)
          fail($sformatf("collective %0d at quantum %0d has a share error of %0.2f%%, limit %0.2f%%",
                         members[index], quanta[index], share_error, limit));
      end
      drain_and_check(ROUNDS * sum + 256 * quanta.size() + 4000, "fairness");
    endtask

    // ========================================================================
    // Test: completions, strays and intake order
    // ========================================================================

    static task automatic test_completions();
      int          grants;
      int          busy_before;
      logic [31:0] status;

      knob.ready_percent = 100;
      run_script("tests/cases/completions.hex");
      program_masks_random(-1);

      // one collective, both completion buses busy
      knob.latency_minimum = 4;
      knob.latency_maximum = 12;
      knob.burst_on        = 1'b1;
      fork
        completion_bursts();
      join_none
      push_descriptor(descriptor_word(70, 2600, 16'hFFFF, $urandom(), 1, '0));
      wait_grants_of(70, 100, 2000, "completion bursts");
      busy_before = both_buses;
      measure_window(1000, grants);
      if (grants != 1000)
        fail($sformatf("one collective with completion bursts: %0d grants in 1000 cycles", grants));
      note($sformatf("both completion buses busy in %0d of 1000 cycles", both_buses - busy_before));
      if (both_buses - busy_before < 450)
        fail("completion bursts did not keep both buses busy");
      knob.burst_on = 1'b0;
      drain_and_check(6000, "completion bursts");

      // collectives of one context bank
      knob.burst_on = 1'b1;
      fork
        completion_bursts();
      join_none
      for (int index = 0; index < 8; index++)
        push_descriptor(descriptor_word(4 * index + 1, 250, 16'hFFFF, $urandom(), 1 << (index % 4), '0));
      wait_cycles(1200);
      knob.burst_on = 1'b0;
      drain_and_check(6000, "one bank");

      // single chunks, one context bank at a time
      // A collective of one chunk retires at its first acknowledgement, so a
      // burst often meets one free merge entry with new collectives at the
      // heads of both retire queues.
      for (int bank = 0; bank < 4; bank++) begin
        knob.burst_on = 1'b1;
        fork
          completion_bursts();
        join_none
        for (int index = 0; index < 48; index++)
          push_descriptor(descriptor_word(4 * index + bank, 1, 16'hFFFF, '0, 1, '0));
        wait_cycles(200);
        knob.burst_on = 1'b0;
        drain_and_check(2000, "single chunks");
      end

      // intake waits for retirement
      knob.latency_minimum = 150;
      knob.latency_maximum = 250;
      push_descriptor(descriptor_word(5, 40, 16'hFFFF, '0, 4, '0));
      wait_grants_of(5, 40, 2000, "intake wait");
      push_descriptor(descriptor_word(5, 30, 16'h00FF, '0, 2, '0));
      push_descriptor(descriptor_word(6, 10, 16'h00FF, '0, 2, '0));
      wait_cycles(40);
      read_status(status);
      if (!status[STATUS_INTAKE_WAITING])
        fail("STATUS.INTAKE_WAITING clear while a descriptor waits for its collective");
      apb_expect(ADDRESS_ACTIVE, 32'h20, 32'h60, "ACTIVE[0] while collective 5 is outstanding");
      wait_accepted(6, 2000, "intake wait");
      knob.latency_minimum = 2;
      knob.latency_maximum = 40;
      drain_and_check(4000, "intake wait");

      exhaust_tags();
      load_into_busy_bank();
    endtask

    // One collective takes every tag, so every row of every tracker bank is
    // allocated and later retired. The loop must stop at 1,024 grants and go
    // on as the tags return.
    static task automatic exhaust_tags();
      localparam int COLLECTIVE = 9;
      localparam int CHUNKS     = TAGS + 100;
      int sent;
      int waited;

      knob.responder_manual = 1'b1;
      case_tags.delete();
      grants_of[COLLECTIVE] = 0;
      push_descriptor(descriptor_word(COLLECTIVE, CHUNKS, 16'hFFFF, '0, 8, '0));
      wait_grants_of(COLLECTIVE, TAGS, 3 * TAGS, "all tags out");
      wait_cycles(64);
      if (grants_of[COLLECTIVE] != TAGS)
        fail($sformatf("%0d grants with no completion, expected %0d", grants_of[COLLECTIVE], TAGS));
      apb_expect(ADDRESS_OUTSTANDING, TAGS, '1, "OUTSTANDING with every tag out");
      apb_expect(ADDRESS_GRANT_COUNT, 32'(expected_grants), '1, "GRANT_COUNT with every tag out");

      // tags return in grant order, two per cycle
      sent   = 0;
      waited = 0;
      while (sent < CHUNKS && waited < 500) begin
        if (case_tags.size() - sent >= 2) begin
          send_completions(case_tags[sent], case_tags[sent + 1]);
          sent += 2;
        end else if (case_tags.size() > sent) begin
          send_completions(case_tags[sent], -1);
          sent++;
        end else begin
          wait_cycles(1);
          waited++;
        end
      end
      if (sent < CHUNKS)
        fail($sformatf("only %0d of %0d chunks granted after the tags returned", sent, CHUNKS));
      knob.responder_manual = 1'b0;
      drain_and_check(2000, "all tags out");
    endtask

    // The merge cache writes word H of bank 0 in every cycle while the
    // acknowledgements of 400 chunks arrive two per cycle. A descriptor load
    // into that bank must take the ports after 16 cycles of waiting, so the
    // new collective is granted long before the stream ends. The limit adds
    // the intake, pick, read, select and skid stages to the wait.
    static task automatic load_into_busy_bank();
      localparam int BUSY   = 12;
      localparam int LOADED = 16;
      localparam int LIMIT  = 64;
      int     tags [$];
      longint accepted;

      knob.responder_manual = 1'b1;
      case_tags.delete();
      grants_of[BUSY]   = 0;
      grants_of[LOADED] = 0;
      push_descriptor(descriptor_word(BUSY, 400, 16'hFFFF, '0, 255, '0));
      wait_grants_of(BUSY, 400, 2000, "busy bank");
      wait_cycles(8);
      tags = case_tags;
      knob.responder_manual = 1'b0;
      fork
        send_tags(tags);
      join_none
      wait_cycles(16);

      push_descriptor(descriptor_word(LOADED, 8, 16'hFFFF, '0, 1, '0));
      wait_accepted(LOADED, 100, "busy bank");
      accepted = cycle;
      wait_grants_of(LOADED, 1, 400, "busy bank");
      note($sformatf("busy bank: first grant %0d cycles after the descriptor", cycle - accepted));
      if (cycle > accepted + LIMIT)
        fail($sformatf("load into a busy bank took %0d cycles to the first grant, limit %0d", cycle - accepted,
                       LIMIT));
      drain_and_check(2000, "busy bank");
    endtask

    // ========================================================================
    // Test: retire pipe turns
    // ========================================================================

    // Pipe p serves tracker banks 2p and 2p+1 and takes them in turn, so a
    // backlog of completed tags in one bank delays a tag in the other by at
    // most one cycle. Each pair of runs times the same retirement once alone
    // and once beside a backlog in the other bank of its pipe.
    static task automatic test_retire();
      int banks [2][2];
      int alone;
      int beside;

      banks = '{'{0, 1}, '{3, 2}};
      knob.ready_percent = 100;
      program_masks_random(-1);
      foreach (banks[pair]) begin
        retire_round(banks[pair][0], banks[pair][1], 1'b0, alone);
        retire_round(banks[pair][0], banks[pair][1], 1'b1, beside);
        note($sformatf("retire from tracker bank %0d: %0d cycles alone, %0d beside a backlog in bank %0d",
                       banks[pair][1], alone, beside, banks[pair][0]));
        if (beside > alone + 1)
          fail($sformatf("backlog in tracker bank %0d delayed a retirement from bank %0d by %0d cycles, limit 1",
                         banks[pair][0], banks[pair][1], beside - alone));
      end
    endtask

    // One collective takes its last chunk in last_bank and another leaves
    // its chunks in backlog_bank, released two per cycle when backlog_held is set.
    // A new descriptor for the first collective waits at the intake head with
    // a second one behind it, so desc_ready stays low until the retirement
    // frees the head. The latency runs from the last completion on the pins
    // to the edge that takes a third descriptor.
    static task automatic retire_round(input int backlog_bank, input int last_bank, input bit backlog_held,
                                       output int latency);
      localparam int FIRST  = 40;
      localparam int CHUNKS = 160;
      localparam int AHEAD  = 4;
      localparam int LIMIT  = 200;
      int     last_collective;
      int     busy_collective;
      int     behind;
      int     probe;
      int     held;
      int     first;
      int     second;
      int     seen;
      int     waited;
      int     backlog [$];
      int     prompt  [$];
      int     busy    [$];
      longint oldest;
      string  where;

      last_collective = FIRST;
      busy_collective = FIRST + 1;
      behind          = FIRST + 2;
      probe           = FIRST + 3;
      latency         = LIMIT;
      where           = $sformatf("retire from tracker bank %0d%s", last_bank,
                                  backlog_held ? $sformatf(" beside bank %0d", backlog_bank) : "");

      // grants, holding one chunk in last_bank and the backlog
      knob.responder_manual = 1'b1;
      case_tags.delete();
      grants_of[last_collective] = 0;
      grants_of[busy_collective] = 0;
      held   = -1;
      seen   = 0;
      waited = 0;
      oldest = NEVER;
      push_descriptor(descriptor_word(last_collective, 4, 16'hFFFF, '0, 4, '0));
      push_descriptor(descriptor_word(busy_collective, CHUNKS, 16'hFFFF, '0, 255, '0));
      while ((grants_of[last_collective] < 4 || grants_of[busy_collective] < CHUNKS || seen < case_tags.size()
              || prompt.size() != 0) && waited < 2000) begin
        for (; seen < case_tags.size(); seen++) begin
          int tag;
          tag = case_tags[seen];
          if (backlog_held && tag_owner[tag] == busy_collective && tag / 256 == backlog_bank)
            backlog.push_back(tag);
          else if (tag_owner[tag] == last_collective && tag / 256 == last_bank && held < 0)
            held = tag;
          else
            prompt.push_back(tag);
          if (oldest == NEVER && (backlog.size() != 0 || held >= 0))
            oldest = cycle;
        end
        if (prompt.size() != 0) begin
          first  = prompt.pop_front();
          second = prompt.size() != 0 ? prompt.pop_front() : -1;
          send_completions(first, second);
        end else begin
          wait_cycles(1);
        end
        waited++;
      end
      if (waited >= 2000)
        fail($sformatf("%s: collectives %0d and %0d not granted", where, last_collective, busy_collective));
      if (held < 0 || (backlog_held && backlog.size() < 2 * AHEAD + 2)) begin
        fail($sformatf("%s: collective %0d has no chunk there, or the backlog has %0d chunks", where,
                       last_collective, backlog.size()));
        knob.responder_manual = 1'b0;
        return;
      end

      // full intake behind the collective that still has a chunk out
      grants_of[last_collective] = 0;
      grants_of[behind]          = 0;
      grants_of[probe]           = 0;
      push_descriptor(descriptor_word(last_collective, 2, 16'hFFFF, '0, 1, '0));
      push_descriptor(descriptor_word(behind, 2, 16'hFFFF, '0, 1, '0));
      push_descriptor(descriptor_word(probe, 2, 16'hFFFF, '0, 1, '0));
      waited = 0;
      while (!(intake.size() == 2 && descriptor_queue.size() == 0 && drive.desc_valid) && waited < 100) begin
        wait_cycles(1);
        waited++;
      end
      wait_cycles(4);
      if (waited >= 100 || seen_desc_ready || live[probe])
        fail($sformatf("%s: intake not full with two descriptors waiting behind active collective %0d", where,
                       last_collective));
      if (cycle + AHEAD + backlog.size() / 2 + 4 > oldest + DRAIN_CYCLES)
        fail($sformatf("%s: bench holds completions longer than %0d cycles", where, DRAIN_CYCLES));

      // backlog first, then the last chunk beside it
      for (int step = 0; step < AHEAD && backlog_held; step++) begin
        first = backlog.pop_front();
        send_completions(first, backlog.pop_front());
      end
      send_completions(held, backlog_held ? backlog.pop_front() : -1);
      fork
        send_tags(backlog);
        begin
          wait_accepted(probe, LIMIT, where);
          if (live[probe])
            latency = int'(cycle - last_completion[last_collective]);
        end
      join

      // remaining chunks
      wait_grants_of(last_collective, 2, 400, where);
      wait_grants_of(behind, 2, 400, where);
      wait_grants_of(probe, 2, 400, where);
      for (int tag = 0; tag < TAGS; tag++)
        if (tag_busy[tag])
          busy.push_back(tag);
      send_tags(busy);
      knob.responder_manual = 1'b0;
      drain_and_check(2000, where);
    endtask

    // ========================================================================
    // Test: holds and fresh tree choice
    // ========================================================================

    static task automatic test_holds();
      longint capture;
      int     latency;
      int     worst;
      int     earlier;
      int     grants;
      bit     seen;

      knob.ready_percent   = 100;
      knob.latency_minimum = 4;
      knob.latency_maximum = 40;
      program_masks_single_port();
      apb_write(ADDRESS_CTRL, 32'h0);
      for (int tree = 0; tree < TREES; tree++)
        set_average(4 * tree, 3000);

      // long turn changes tree, then holds
      set_average(8, 100);
      set_average(36, 200);
      wait_cycles(32);
      push_descriptor(descriptor_word(17, 800, 16'h0204, '0, 255, '0));
      wait_grants_of(17, 40, 2000, "long turn");
      if (first_tree[17] != 2)
        fail($sformatf("long turn started on tree %0d, expected 2", first_tree[17]));
      drive_sample(8, 500, capture);
      wait_probe(17, 9, capture, latency, seen);
      if (!seen)
        fail("long turn never moved to tree 9");
      else if (latency > latency_limit)
        fail($sformatf("tree change took %0d cycles, limit %0d", latency, latency_limit));
      worst = latency;

      apb_write(ADDRESS_HOLD_THRESHOLD, 32'd250);
      wait_cycles(SETTLE);
      drive_sample(36, 600, capture);
      wait_cycles(latency_limit + 40);
      note($sformatf("hold reached %0d cycles after the sample", int'(last_grant_cycle[17] - capture)));
      if (last_grant_cycle[17] > capture + latency_limit)
        fail($sformatf("grant %0d cycles after the sample that holds the collective",
                       int'(last_grant_cycle[17] - capture)));
      earlier = grants_of[17];
      wait_cycles(200);
      if (grants_of[17] != earlier)
        fail("held collective granted");
      apb_write(ADDRESS_HOLD_THRESHOLD, THRESHOLD_RESET);
      drain_and_check(4000, "long turn");

      // seven held, one granting
      set_average(16, 100);
      apb_write(ADDRESS_HOLD_THRESHOLD, 32'd2000);
      wait_cycles(SETTLE);
      for (int index = 0; index < 7; index++)
        push_descriptor(descriptor_word(33 + index, 60, 16'h0008, '0, $urandom_range(16, 1), '0));
      push_descriptor(descriptor_word(40, 1500, 16'h0010, '0, 5, '0));
      wait_grants_of(40, 100, 2000, "seven held");
      earlier = grants_of[40];
      wait_cycles(1000);
      grants = grants_of[40] - earlier;
      if (grants != 1000)
        fail($sformatf("unheld collective got %0d grants in 1000 cycles beside seven held", grants));
      for (int index = 0; index < 7; index++)
        if (grants_of[33 + index] != 0)
          fail($sformatf("held collective %0d granted", 33 + index));
      apb_write(ADDRESS_HOLD_THRESHOLD, THRESHOLD_RESET);
      drain_and_check(4000, "seven held");

      // tree rises while waiting
      set_average(0, 100);
      set_average(24, 100);
      set_average(28, 500);
      apb_write(ADDRESS_HOLD_THRESHOLD, 32'd1000);
      wait_cycles(SETTLE);
      push_descriptor(descriptor_word(50, 800, 16'h0001, '0, 255, '0));
      wait_grants_of(50, 20, 2000, "waiting candidate");
      push_descriptor(descriptor_word(51, 4, 16'h00C0, '0, 4, '0));
      wait_accepted(51, 200, "waiting candidate");
      wait_cycles(10);
      if (grants_of[51] != 0)
        fail("waiting collective granted inside another's turn");
      set_average(24, 1500);
      wait_grants_of(51, 1, 1000, "waiting candidate");
      if (grants_of[50] != 255)
        fail($sformatf("turn of quantum 255 gave %0d grants before the next collective", grants_of[50]));
      if (first_tree[51] != 7)
        fail($sformatf("waiting collective started on tree %0d, expected 7", first_tree[51]));
      wait_grants_of(51, 4, 200, "waiting candidate");

      // both trees rise while waiting
      earlier = grants_of[50];
      wait_grants_of(50, earlier + 10, 400, "held candidate");
      push_descriptor(descriptor_word(52, 8, 16'h00C0, '0, 4, '0));
      wait_accepted(52, 200, "held candidate");
      set_average(28, 1500);
      wait_cycles(300);
      if (grants_of[52] != 0)
        fail("collective granted while both its trees are above the threshold");
      apb_write(ADDRESS_HOLD_THRESHOLD, THRESHOLD_RESET);
      wait_grants_of(52, 1, 1000, "held candidate");
      if (first_tree[52] != 6)
        fail($sformatf("released collective started on tree %0d, expected 6", first_tree[52]));
      drain_and_check(4000, "waiting candidate");

      compare_sweep(1'b0, 0, 11, 800);
      compare_sweep(1'b1, 12, 14, 260);

      $display("FIGURE sample_to_grant_cycles %0d", worst);
    endtask

    // Four residents at quantum 1 may use trees 0, 4, 8 and 12, one from each
    // group of four. For every pair of groups and every bit from lowest to
    // highest, the lower group's tree costs 2^bit and the higher group's
    // 2^bit - 1 after weighting, so every select must pick the higher group.
    // Weight 3 reaches the top bits of the 15-bit weighted cost.
    static task automatic compare_sweep(input bit shifted, input int lowest, input int highest, input int chunks);
      localparam int HIGH = 4000;
      int     shift;
      longint checked;

      shift = shifted ? 3 : 0;
      set_two_averages(0, HIGH, 16, HIGH);
      set_two_averages(32, HIGH, 48, HIGH);
      for (int slot = 0; slot < RESIDENTS; slot++)
        push_descriptor(descriptor_word(120 + 4 * int'(shifted) + slot, chunks, 16'h1111, shifted ? '1 : '0, 1,
                                        '0));
      for (int slot = 0; slot < RESIDENTS; slot++)
        wait_grants_of(120 + 4 * int'(shifted) + slot, 4, 400, "compare sweep");

      for (int low = 0; low < 3; low++)
        for (int high = low + 1; high < 4; high++) begin
          for (int position = lowest; position <= highest; position++) begin
            set_two_averages(16 * low, 1 << (position - shift), 16 * high, (1 << (position - shift)) - 1);
            checked = choice_checks;
            wait_cycles(latency_limit + 12);
            if (choice_checks < checked + 8)
              fail($sformatf("compare sweep: %0d grants checked for groups %0d and %0d at bit %0d",
                             choice_checks - checked, low, high, position));
          end
          set_two_averages(16 * low, HIGH, 16 * high, HIGH);
        end
      drain_and_check(4000, "compare sweep");
    endtask

    // ========================================================================
    // Test: holds in the DRR rounds
    // ========================================================================

    localparam int PORT_A = 0;
    localparam int PORT_B = 8;
    localparam int PORT_C = 16;

    // Sample to first grant of a collective outside the path
    static function automatic int path_slack();
      return 2 * refresh_cycles + 19;
    endfunction

    // +part=N runs only part N
    static task automatic test_hold_rounds();
      int part;
      if (!$value$plusargs("part=%d", part))
        part = 0;
      knob.ready_percent   = 100;
      knob.latency_minimum = 1;
      knob.latency_maximum = 30;
      apb_write(ADDRESS_CTRL, 32'h0);
      apb_write(ADDRESS_HOLD_THRESHOLD, 32'd2000);
      write_tree_mask(0, 64'h1 << PORT_A);
      if (part == 0 || part == 1)
        fairness_after_holds();
      if (part == 0 || part == 2)
        turn_after_hold();
      if (part == 0 || part == 3)
        resident_release();
      if (part == 0 || part == 4)
        held_beside_unheld(1'b0, 1'b0);
      if (part == 0 || part == 5)
        held_beside_unheld(1'b1, 1'b0);
      if (part == 0 || part == 6)
        held_beside_unheld(1'b0, 1'b1);
      if (part == 0 || part == 7)
        held_beside_unheld(1'b1, 1'b1);
      if (part == 0 || part == 8)
        held_at_round_end();
    endtask

    // Four collectives held on tree 1, by its cost or because its mask is
    // empty, beside 13 and 23 on tree 0. With released set, the holds end
    // while 13 and 23 are running.
    static task automatic held_beside_unheld(input bit empty, input bit released);
      int     held_quanta [4];
      int     members [$];
      int     quanta [$];
      int     base [2];
      longint capture;
      string  where;

      held_quanta = '{44, 16, 39, 31};
      members     = '{13, 23};
      quanta      = '{28, 31};
      where       = empty ? "held beside unheld, empty tree" : "held beside unheld, threshold";
      if (released)
        where = {where, ", released"};
      if (empty) begin
        write_tree_mask(1, '0);
      end else begin
        write_tree_mask(1, 64'h1 << PORT_B);
        for (int sample = 0; sample < 3; sample++) begin
          drive_sample(PORT_B, FULL_COST, capture);
          wait_cycles(2);
        end
      end
      wait_cycles(SETTLE);

      // Each unheld one waits at most two turns of the other
      rounds_begin('{130, 131, 132, 133, 13, 23});
      watch.gap_limit[13] = 2 * 31 + path_slack();
      watch.gap_limit[23] = 2 * 28 + path_slack();
      watch.run_logging   = 1'b1;
      base = '{grants_of[13], grants_of[23]};
      for (int index = 0; index < 4; index++)
        push_descriptor(descriptor_word(130 + index, 300, 16'h0002, '0, held_quanta[index], '0));
      push_descriptor(descriptor_word(13, 3360, 16'h0001, '0, 28, '0));
      push_descriptor(descriptor_word(23, 3720, 16'h0001, '0, 31, '0));

      // After the release every collective waits at most two turns of each
      // other one
      if (released) begin
        longint release_cycle;
        wait_grants_of(13, base[0] + 700, 20000, where);
        watch.run_logging = 1'b0;
        if (empty) begin
          write_tree_mask(1, 64'h1 << PORT_B);
          release_cycle = cycle;
        end else begin
          drive_sample(PORT_B, 0, capture);
          release_cycle = capture;
        end
        for (int index = 0; index < 4; index++) begin
          watch.gap_limit[130 + index] = 2 * (189 - held_quanta[index]) + path_slack();
          watch.gap_from[130 + index]  = release_cycle;
        end
        watch.gap_limit[13] = 2 * (189 - 28) + path_slack();
        watch.gap_limit[23] = 2 * (189 - 31) + path_slack();
      end
      wait_grants_of(13, base[0] + 3360, 20000, where);
      wait_grants_of(23, base[1] + 3720, 20000, where);
      watch.run_logging = 1'b0;
      check_runs(where, members, quanta);
      if (!released)
        for (int index = 0; index < 4; index++)
          if (live[130 + index] && issued[130 + index] != 0)
            fail($sformatf("%s: held collective %0d granted", where, 130 + index));

      // Release the four so that they drain
      if (empty)
        write_tree_mask(1, 64'h1 << PORT_B);
      set_average(PORT_B, 0);
      drain_and_check(8000, where);
      rounds_end(where);
      write_tree_mask(1, '0);
    endtask

    // A at quantum 72 on tree 0 and B at a quantum of 1 to 6 on tree 1. A is
    // held for 150 cycles, each time from a later point of its turn, and its
    // first turn after the hold is exactly one quantum.
    static task automatic turn_after_hold();
      localparam int A = 60;
      localparam int B = 64;
      int     starts [8];
      int     worst;
      int     wrong;
      string  lengths;
      longint capture;

      starts  = '{71, 68, 66, 64, 62, 58, 50, 30};
      worst   = 0;
      wrong   = 0;
      lengths = "";
      write_tree_mask(1, 64'h1 << PORT_B);
      set_average(PORT_A, 0);
      set_average(PORT_B, 0);
      wait_cycles(SETTLE);
      rounds_begin('{A, B});
      watch.run_logging = 1'b1;
      push_descriptor(descriptor_word(A, 3000, 16'h0001, '0, 72, '0));
      push_descriptor(descriptor_word(B, 3000, 16'h0002, '0, $urandom_range(6, 1), '0));
      wait_grants_of(A, grants_of[A] + 1, 1000, "turn after hold");

      foreach (starts[index]) begin
        longint released;
        int     waited;
        int     next_turn;

        waited = 0;
        while (!(run_now.collective == A && run_now.length >= starts[index]) && waited < 4000) begin
          wait_cycles(1);
          waited++;
        end
        drive_sample(PORT_A, FULL_COST, capture);
        wait_cycles(150);
        drive_sample(PORT_A, 0, capture);
        released = capture;
        next_turn = -1;
        waited   = 0;
        while (next_turn < 0 && waited < 4000) begin
          wait_cycles(1);
          waited++;
          foreach (run_log[run])
            if (next_turn < 0 && run_log[run].collective == A && run_log[run].end_cycle > released)
              next_turn = run;
        end
        if (next_turn < 0) begin
          fail($sformatf("turn after hold: no turn of %0d after the hold from grant %0d", A, starts[index]));
          continue;
        end
        lengths = $sformatf("%s %0d", lengths, run_log[next_turn].length);
        if (run_log[next_turn].length > worst)
          worst = run_log[next_turn].length;
        if (run_log[next_turn].length != 72 && !run_log[next_turn].last) begin
          if (wrong == 0)
            fail($sformatf("turn after hold: first turn of %0d after a hold from grant %0d is %0d grants, quantum 72",
                           A, starts[index], run_log[next_turn].length));
          wrong++;
        end
      end
      note($sformatf("turn after hold: first turns after the holds%s, quantum 72, B at quantum %0d", lengths,
                     quantum[B]));
      drain_and_check(8000, "turn after hold");
      rounds_end("turn after hold");
    endtask

    // Quanta 11, 14 and 19 on trees 0, 1 and 2. One of them at a time is held
    // for R to 3R + 30 cycles, a hundred times, and the fairness bound holds
    // over every interval without a hold, also one that starts right after it.
    static task automatic fairness_after_holds();
      int     members [3];
      int     ports [3];
      int     quanta [3];
      longint capture;

      members = '{70, 74, 78};
      ports   = '{PORT_A, PORT_B, PORT_C};
      quanta  = '{11, 14, 19};
      foreach (ports[index]) begin
        write_tree_mask(index, 64'h1 << ports[index]);
        set_average(ports[index], 0);
      end
      wait_cycles(SETTLE);
      rounds_begin('{70, 74, 78});
      foreach (members[index])
        push_descriptor(descriptor_word(members[index], 5000, 16'h0001 << index, '0, quanta[index], '0));
      foreach (members[index])
        wait_grants_of(members[index], grants_of[members[index]] + 1, 1000, "fairness after holds");
      for (int hold = 0; hold < 100; hold++) begin
        int victim;
        victim = $urandom_range(2);
        drive_sample(ports[victim], FULL_COST, capture);
        wait_cycles($urandom_range(3 * refresh_cycles + 30, refresh_cycles));
        drive_sample(ports[victim], 0, capture);
        wait_cycles($urandom_range(80, 20));
      end
      drain_and_check(20000, "fairness after holds");
      rounds_end("fairness after holds");
      write_tree_mask(2, '0);
    endtask

    // Residents 10, 20 and 30 and a short 41 on tree 0, then 101 held on
    // tree 1. Once 41 has issued its last chunk, one sample ends the hold,
    // and 101 is granted within the bound for a collective outside the path
    // plus one turn of each other resident, none of which has two turns
    // first. The pair comes back with new numbers and the sample comes 3
    // cycles later each time, so that it falls at every point of a round.
    static task automatic resident_release();
      localparam int DELAYS = 32;
      int     residents [3];
      int     limit;
      int     worst;
      int     turns_worst;
      longint capture;

      residents   = '{10, 20, 30};
      limit       = path_slack() + 20 + 16 + 16;
      worst       = 0;
      turns_worst = 0;
      write_tree_mask(1, 64'h1 << PORT_B);
      set_average(PORT_A, 0);
      set_average(PORT_B, 0);
      wait_cycles(SETTLE);
      rounds_begin('{10, 20, 30});
      watch.run_logging = 1'b1;
      push_descriptor(descriptor_word(10, 6000, 16'h0001, '0, 20, '0));
      push_descriptor(descriptor_word(20, 6000, 16'h0001, '0, 16, '0));
      push_descriptor(descriptor_word(30, 6000, 16'h0001, '0, 16, '0));

      for (int delay = 0; delay < DELAYS; delay++) begin
        int     short_one;
        int     released;
        int     short_base;
        int     released_base;
        int     latency;
        int     turns [3];
        longint sample;
        string  where;

        short_one     = 41 + delay;
        released      = 101 + delay;
        short_base    = grants_of[short_one];
        released_base = grants_of[released];
        where     = $sformatf("resident release, sample %0d cycles after the last chunk", 3 * delay);
        push_descriptor(descriptor_word(short_one, 60, 16'h0001, '0, 32, '0));
        drive_sample(PORT_B, FULL_COST, capture);
        wait_cycles(1);
        drive_sample(PORT_B, FULL_COST, capture);
        push_descriptor(descriptor_word(released, 10, 16'h0002, '0, 5, '0));

        wait_grants_of(short_one, short_base + 60, 4000, where);
        wait_cycles(3 * delay);
        drive_sample(PORT_B, 0, capture);
        sample = capture;
        wait_grants_of(released, released_base + 1, 4000, where);
        latency = int'(last_grant_cycle[released] - sample);

        // Turns that start after the sample
        foreach (residents[index]) begin
          turns[index] = 0;
          foreach (run_log[run])
            if (run_log[run].collective == residents[index] && run_log[run].start_cycle > sample
                && run_log[run].end_cycle < last_grant_cycle[released])
              turns[index]++;
          if (turns[index] > 1 && turns_worst <= 1)
            fail($sformatf("%s: collective %0d took %0d turns ahead of collective %0d", where, residents[index],
                           turns[index], released));
          if (turns[index] > turns_worst)
            turns_worst = turns[index];
        end
        if (latency > limit && worst <= limit)
          fail($sformatf("%s: collective %0d granted %0d cycles after the sample that ends its hold, limit %0d",
                         where, released, latency, limit));
        if (latency > worst)
          worst = latency;
        if (trace)
          note($sformatf("%s: first grant after %0d cycles, turns ahead %0d %0d %0d", where, latency, turns[0],
                         turns[1], turns[2]));
        wait_grants_of(released, released_base + 10, 4000, where);
        run_log.delete();
      end
      note($sformatf("resident release: first grant at most %0d cycles after the sample, limit %0d; at most %0d turns of one resident ahead",
                     worst, limit, turns_worst));
      watch.run_logging = 1'b0;
      drain_and_check(24000, "resident release");
      rounds_end("resident release");
    endtask

    // Residents 80, 84 and 88 on tree 0 and 92 on tree 1 enter slots 0 to 3
    // during the first turn of 80, so each round runs 84, 88, 92 and 80. 92 is
    // held from a turn start of 84 to the next one and misses its turn across
    // the round end. Ahead of its first grant, no resident has more than one
    // turn after the one in progress.
    static task automatic held_at_round_end();
      localparam int HELD = 92;
      int     residents [3];
      int     quanta [3];
      int     base;
      int     waited;
      longint since;
      longint capture;
      longint sample;
      string  where;

      residents = '{80, 84, 88};
      quanta    = '{24, 24, 8};
      base      = grants_of[HELD];
      where     = "held at a round end";
      write_tree_mask(1, 64'h1 << PORT_B);
      set_average(PORT_A, 0);
      set_average(PORT_B, 0);
      wait_cycles(SETTLE);
      rounds_begin('{80, 84, 88, HELD});
      watch.run_logging = 1'b1;
      foreach (residents[index])
        push_descriptor(descriptor_word(residents[index], 4 * quanta[index], 16'h0001, '0, quanta[index], '0));
      push_descriptor(descriptor_word(HELD, 16, 16'h0002, '0, 8, '0));

      // hold, then release, each at a turn start of 84
      since = cycle;
      for (int phase = 0; phase < 2; phase++) begin
        waited = 0;
        while (!(run_now.collective == 84 && run_now.start_cycle > since) && waited < 1000) begin
          wait_cycles(1);
          waited++;
        end
        if (waited >= 1000)
          fail($sformatf("%s: no turn of collective 84", where));
        since = run_now.start_cycle;
        if (phase == 0) begin
          drive_sample(PORT_B, FULL_COST, capture);
          wait_cycles(1);
          drive_sample(PORT_B, FULL_COST, capture);
        end else begin
          drive_sample(PORT_B, 0, sample);
        end
      end
      wait_grants_of(HELD, base + 1, 2000, where);
      if (last_grant_cycle[HELD] < sample)
        fail($sformatf("%s: collective %0d granted before the sample that ends its hold", where, HELD));

      foreach (residents[index]) begin
        int turns;
        turns = 0;
        foreach (run_log[run])
          if (run_log[run].collective == residents[index] && run_log[run].start_cycle > sample
              && run_log[run].end_cycle < last_grant_cycle[HELD])
            turns++;
        if (turns > 1)
          fail($sformatf("%s: collective %0d took %0d further turns ahead of collective %0d after its hold",
                         where, residents[index], turns, HELD));
      end
      watch.run_logging = 1'b0;
      drain_and_check(2000, where);
      rounds_end(where);
    endtask

    // ========================================================================
    // Test: error inputs and backpressure
    // ========================================================================

    static task automatic test_errors();
      logic [11:0] unmapped  [$] = '{12'h014, 12'h018, 12'h01C, 12'h038, 12'h03C, 12'h060, 12'h0FC,
                                     12'h1C0, 12'h1FC, 12'h300, 12'h7FC, 12'hFFC,
                                     12'h001, 12'h00E, 12'h203};
      logic [11:0] read_only [$] = '{ADDRESS_ID, ADDRESS_CAPABILITY, ADDRESS_STATUS, ADDRESS_GRANT_COUNT,
                                     ADDRESS_RETIRE_COUNT, ADDRESS_TELEM_DROP_COUNT, ADDRESS_CMPL_STRAY_COUNT,
                                     ADDRESS_DESC_REJECT_COUNT, ADDRESS_OUTSTANDING, ADDRESS_ACTIVE + 12'h00C,
                                     ADDRESS_COST + 12'h01C, ADDRESS_AVERAGE + 12'h024};
      logic [31:0] earlier;
      logic [31:0] first_count;
      logic [31:0] second_count;
      logic [31:0] data;

      program_masks_random(5);

      // unmapped and read-only registers
      foreach (unmapped[index]) begin
        apb_expect_error(1'b0, unmapped[index], '0);
        apb_expect_error(1'b1, unmapped[index], $urandom());
      end
      foreach (read_only[index]) begin
        apb_read(read_only[index], earlier);
        apb_expect_error(1'b1, read_only[index], ~earlier);
        apb_expect(read_only[index], earlier, '1, $sformatf("read-only register %03h after a write", read_only[index]));
      end
      apb_expect(ADDRESS_HOLD_THRESHOLD, THRESHOLD_RESET, '1, "HOLD_THRESHOLD after bad writes");
      apb_expect(ADDRESS_CTRL, SHIFT_RESET, '1, "CTRL after bad writes");

      // write strobes
      apb_write(ADDRESS_HOLD_THRESHOLD, 32'h0000_1234, 4'b0001);
      apb_expect(ADDRESS_HOLD_THRESHOLD, 32'h7F34, '1, "HOLD_THRESHOLD after a byte 0 write");
      apb_write(ADDRESS_HOLD_THRESHOLD, 32'h0000_5600, 4'b0010);
      apb_expect(ADDRESS_HOLD_THRESHOLD, 32'h5634, '1, "HOLD_THRESHOLD after a byte 1 write");
      apb_write(ADDRESS_HOLD_THRESHOLD, 32'hFFFF_FFFF, 4'b1100);
      apb_expect(ADDRESS_HOLD_THRESHOLD, 32'h5634, '1, "HOLD_THRESHOLD after an upper byte write");
      apb_write(ADDRESS_HOLD_THRESHOLD, 32'hFFFF_FFFF);
      apb_expect(ADDRESS_HOLD_THRESHOLD, 32'h7FFF, '1, "HOLD_THRESHOLD after a full write");
      apb_write(ADDRESS_CTRL, 32'h2, 4'b0000);
      apb_expect(ADDRESS_CTRL, SHIFT_RESET, '1, "CTRL after an empty strobe");
      apb_write(ADDRESS_CTRL, 32'h3);
      apb_expect(ADDRESS_CTRL, 32'h3, '1, "CTRL after a write");
      apb_write(ADDRESS_CTRL, 32'h1);
      data = $urandom();
      apb_write(ADDRESS_TREE_MASK + 12'h024, data, 4'b0101);
      apb_expect(ADDRESS_TREE_MASK + 12'h024, tree_mask[4][63:32], '1, "TREE_MASK[4][1] after a strobed write");
      program_masks_random(5);

      // error inputs in traffic
      knob.telemetry_percent        = 50;
      knob.telemetry_error_percent  = 10;
      knob.duplicate_percent        = 5;
      knob.generator_reject_percent = 5;
      knob.ready_percent            = 60;
      knob.generator_target         = 16;
      knob.generator_on             = 1'b1;
      wait_cycles(3000);

      // long backpressure
      knob.ready_percent = 0;
      wait_cycles(16);
      apb_read(ADDRESS_GRANT_COUNT, first_count);
      wait_cycles(2000);
      apb_read(ADDRESS_GRANT_COUNT, second_count);
      if (first_count != second_count)
        fail($sformatf("GRANT_COUNT moved from %0d to %0d while grant_ready was low", first_count, second_count));
      if (second_count < 32'(expected_grants) || second_count > 32'(expected_grants + 2))
        fail($sformatf("GRANT_COUNT %0d with %0d grants taken and a two-entry skid", second_count, expected_grants));
      apb_expect(ADDRESS_OUTSTANDING, 32'(outstanding + (second_count - 32'(expected_grants))), '1,
                 "OUTSTANDING under backpressure");
      knob.ready_percent = 100;
      wait_cycles(1000);

      knob.generator_on             = 1'b0;
      knob.telemetry_percent        = 0;
      knob.duplicate_percent        = 0;
      knob.generator_reject_percent = 0;
      drain_and_check(8000, "error traffic");
      check_model_registers("error traffic");

      // Sparse traffic often leaves a lone grant in the skid while grant_ready is low.
      knob.generator_total_min = 1;
      knob.generator_total_max = 3;
      knob.generator_target    = 1;
      knob.generator_on        = 1'b1;
      knob.ready_percent       = 25;
      wait_cycles(2000);
      knob.generator_on = 1'b0;
      knob.ready_percent = 0;
      push_descriptor(descriptor_word(250, 1, 16'hFFFF, '0, 1, '0));
      wait_cycles(300);
      knob.generator_total_min = 16;
      knob.generator_total_max = 96;
      knob.generator_target    = 16;
      drain_and_check(4000, "sparse backpressure");

      // strays and late duplicates while idle
      for (int index = 0; index < 12; index++) begin
        int tag;
        tag = $urandom_range(TAGS - 1);
        case (index % 3)
          0:       send_completions(tag, -1);
          1:       send_completions(-1, tag);
          default: send_completions(tag, tag);
        endcase
      end
      wait_cycles(SETTLE);
      check_counters("strays");
    endtask

    // ========================================================================
    // Test: rate switch
    // ========================================================================

    static task automatic test_rate();
      logic [31:0] earlier;
      logic [31:0] final_value;
      logic [31:0] status;
      int          grants;

      program_masks_random(-1);
      knob.telemetry_percent = 30;
      knob.ready_percent     = 100;
      knob.generator_quanta  = '{1, 2, 4, 8, 16, 64};
      knob.generator_target  = 8;
      knob.generator_on      = 1'b1;
      wait_cycles(1500);

      // full to reduced, state in flight
      knob.generator_on = 1'b0;
      for (int index = 0; index < 4; index++)
        push_descriptor(descriptor_word(100 + index, 400, usable_trees(), $urandom(), 1 << index, '0));
      for (int index = 0; index < 4; index++)
        wait_grants_of(100 + index, 10, 3000, "rate switch");
      enter_idle();
      apb_read(ADDRESS_GRANT_COUNT, earlier);
      switch_rate(1'b1);
      apb_read(ADDRESS_GRANT_COUNT, final_value);
      if (earlier != final_value)
        fail($sformatf("GRANT_COUNT moved from %0d to %0d across the switch", earlier, final_value));
      apb_expect(ADDRESS_OUTSTANDING, 32'(outstanding + (final_value - 32'(expected_grants))), '1,
                 "OUTSTANDING across the switch");
      leave_idle(30);
      wait_cycles(100);
      measure_window(400, grants);
      if (grants != 400)
        fail($sformatf("reduced rate: %0d grants in 400 cycles", grants));

      // rst_n alone in reduced mode
      wait_cycles(200);
      knob.generator_on = 1'b0;
      pulse_scheduler_reset(RST_N_MINIMUM_NS, 1'b1, descriptor_word(3, 30, 16'hFFFF, '0, 4, '0), 1'b1);
      program_masks_random(-1);
      read_status(status);
      if (!status[STATUS_RATE])
        fail("rst_n changed the clock selection");
      wait_drain_end("reduced rst_n");
      wait_grants_of(3, 30, 2000, "reduced rst_n");
      knob.generator_on = 1'b1;
      wait_cycles(1000);

      // reduced to full
      knob.generator_on = 1'b0;
      for (int index = 0; index < 3; index++)
        push_descriptor(descriptor_word(110 + index, 300, usable_trees(), $urandom(), 3, '0));
      for (int index = 0; index < 3; index++)
        wait_grants_of(110 + index, 10, 3000, "rate switch back");
      enter_idle();
      apb_read(ADDRESS_GRANT_COUNT, earlier);
      switch_rate(1'b0);
      apb_read(ADDRESS_GRANT_COUNT, final_value);
      if (earlier != final_value)
        fail($sformatf("GRANT_COUNT moved from %0d to %0d across the switch back", earlier, final_value));
      leave_idle(30);
      wait_cycles(100);
      measure_window(400, grants);
      if (grants != 400)
        fail($sformatf("full rate after the switch: %0d grants in 400 cycles", grants));
      knob.telemetry_percent = 0;
      drain_and_check(8000, "rate switch");

      test_mode_stopped();
    endtask

    // With test_mode set, scan_clk is the root of sched_clk and of the pclk
    // tree. The bench holds scan_clk low, so samples are not taken and an APB
    // read waits until test_mode is cleared, then completes normally. The
    // mode is changed while the functional clocks are low to avoid an edge.
    static task automatic test_mode_stopped();
      logic [31:0] data;
      bit          error;
      bit          completed;
      longint      capture;

      wait (!clk_full && !pclk);
      drive.test_mode = 1'b1;
      -> pins_changed;
      fork
        apb_transfer(1'b0, ADDRESS_ID, '0, 4'h0, 1'b0, data, error, completed);
        begin
          for (int port = 3; port < PORTS; port += 8)
            drive_sample(port, FULL_COST - int'(average[port]), capture);
          repeat (40) begin
            @(posedge pclk);
            #0.1;
            if (apb_pready)
              fail("APB transfer answered in test mode with scan_clk stopped");
          end
          wait (!clk_full && !pclk);
          drive.test_mode = 1'b0;
          -> pins_changed;
        end
      join
      if (!completed || error || data != ID_VALUE)
        fail($sformatf("APB read of ID across test mode: completed %0b, error %0b, data %08h", completed, error,
                       data));
      check_model_registers("after test mode");
    endtask

    // ========================================================================
    // Test: resets in mid-traffic
    // ========================================================================

    static task automatic rst_n_with_stale_completions(input string where);
      logic [31:0] status;
      int          stale [$];
      int          busy [$];
      int          sent;

      knob.generator_on      = 1'b0;
      knob.telemetry_percent = 0;
      pulse_scheduler_reset(RST_N_MINIMUM_NS, 1'b1, descriptor_word(3, 24, 16'h0001, '0, 4, '0), 1'b1);
      stale = stale_tags;
      stale_tags.delete();
      note($sformatf("%s: %0d tags outstanding at reset", where, stale.size()));
      knob.responder_manual = 1'b1;

      // stale tags inside the drain
      apb_write(ADDRESS_TREE_MASK, '1);
      apb_write(ADDRESS_TREE_MASK + 12'h004, '1);
      sent = 0;
      while (sent < stale.size() && cycle < reset_release_cycle + 200) begin
        send_completions(stale[sent], sent + 1 < stale.size() ? stale[sent + 1] : -1);
        sent += 2;
      end
      if (cycle < reset_release_cycle + 150) begin
        read_status(status);
        if (!status[STATUS_DRAIN])
          fail($sformatf("%s: STATUS.DRAIN clear inside the drain window", where));
      end
      wait_drain_end(where);
      apb_expect(ADDRESS_CMPL_STRAY_COUNT, '0, '1, {where, ": CMPL_STRAY_COUNT after the drain"});

      // stale tags after the drain
      wait_grants_of(3, 24, 2000, where);
      wait_cycles(DRAIN_MARGIN);
      apb_expect(ADDRESS_OUTSTANDING, 32'd24, '1, {where, ": OUTSTANDING before completions"});
      foreach (stale[index])
        if (!tag_busy[stale[index]])
          send_completions(stale[index], -1);
      wait_cycles(32);
      apb_expect(ADDRESS_CMPL_STRAY_COUNT, 32'(expected_strays), '1, {where, ": CMPL_STRAY_COUNT after stale tags"});
      apb_expect(ADDRESS_OUTSTANDING, 32'd24, '1, {where, ": OUTSTANDING after stale tags"});
      apb_expect(ADDRESS_ACTIVE, 32'h8, 32'h8, {where, ": collective 3 active after stale tags"});
      busy.delete();
      for (int tag = 0; tag < TAGS; tag++)
        if (tag_busy[tag])
          busy.push_back(tag);
      for (int index = 0; index + 1 < busy.size(); index++)
        send_completions(busy[index], -1);
      wait_cycles(32);
      apb_expect(ADDRESS_ACTIVE, 32'h8, 32'h8, {where, ": collective 3 active before its last completion"});
      apb_expect(ADDRESS_RETIRE_COUNT, '0, '1, {where, ": RETIRE_COUNT before the last completion"});
      send_completions(busy[busy.size() - 1], -1);
      wait_cycles(32);
      apb_expect(ADDRESS_ACTIVE, '0, 32'h8, {where, ": collective 3 retired"});
      apb_expect(ADDRESS_RETIRE_COUNT, 32'd1, '1, {where, ": RETIRE_COUNT after the last completion"});
      knob.responder_manual = 1'b0;
    endtask

    // Offsets of rst_n after a counted event, and the collective used
    localparam int EVENT_SWEEP      = 16;
    localparam int EVENT_COLLECTIVE = 9;

    static task automatic test_resets();
      knob.ready_percent     = 90;
      knob.latency_minimum   = 4;
      knob.latency_maximum   = 60;
      knob.generator_target  = 16;
      knob.apb_background_on = 1'b1;
      fork
        apb_background();
      join_none

      for (int round = 0; round < 2; round++) begin
        program_masks_random(-1);
        knob.telemetry_percent = 30;
        knob.generator_on      = 1'b1;
        wait_cycles(1200 + $urandom_range(300));

        // rst_n alone
        rst_n_with_stale_completions($sformatf("rst_n round %0d", round));
        program_masks_random(-1);
        knob.telemetry_percent = 30;
        knob.generator_on      = 1'b1;
        wait_cycles(800 + $urandom_range(300));

        // presetn alone
        while (!apb_busy)
          @(posedge pclk);
        #($urandom_range(40, 1) * 1.0);
        pulse_bridge_reset(PRESETN_MINIMUM_NS);
        first_cycle_access_after_presetn(ADDRESS_CTRL, 32'(average_shift), 32'h3, 1'b0);
        wait_cycles(800 + $urandom_range(300));

        // both together
        knob.generator_on      = 1'b0;
        knob.telemetry_percent = 0;
        while (!apb_busy)
          @(posedge pclk);
        #($urandom_range(40, 1) * 1.0);
        fork
          pulse_scheduler_reset(RST_N_MINIMUM_NS, 1'b1, descriptor_word(7, 12, 16'h0003, '0, 2, '0), 1'b1);
          begin
            pulse_bridge_reset(PRESETN_MINIMUM_NS);
            first_cycle_access_after_presetn(ADDRESS_ID, ID_VALUE, '1, 1'b1);
          end
        join
        stale_tags.delete();
        program_masks_random(-1);
        wait_drain_end("both resets");
        wait_grants_of(7, 12, 2000, "both resets");
      end

      knob.apb_background_on = 1'b0;
      knob.generator_on      = 1'b0;
      knob.telemetry_percent = 0;
      while (apb_busy)
        @(posedge pclk);
      drain_and_check(8000, "resets");

      knob.ready_percent = 100;
      for (int offset = 0; offset <= EVENT_SWEEP; offset++)
        reset_after_event(1'b0, offset);
      for (int offset = 0; offset <= EVENT_SWEEP; offset++)
        reset_after_event(1'b1, offset);
    endtask

    // ========================================================================
    // Resets just after a counted event
    // ========================================================================

    // rst_n clears every counter to 0 (CSCHED Specification, section 10.1;
    // CSCHED Interface, section 5.1), also one that an event is still on its
    // way to. A descriptor reject and a retirement reach their counters some
    // cycles after the pins show them, so rst_n falls 0 to EVENT_SWEEP cycles
    // after the edge that takes the rejected descriptor or the last
    // completion of a one-chunk collective, one reset per offset, and every
    // counter must read 0 once the drain has ended.
    static task automatic reset_after_event(input bit retirement, input int offset);
      string where;
      int    waited;
      if (retirement)
        where = $sformatf("rst_n %0d cycles after the last completion", offset);
      else
        where = $sformatf("rst_n %0d cycles after a rejected descriptor", offset);
      if (retirement) begin
        knob.responder_manual = 1'b1;
        case_tags.delete();
        apb_write(ADDRESS_TREE_MASK, 32'h1);
        push_descriptor(descriptor_word(EVENT_COLLECTIVE, 1, 16'h0001, '0, 1, '0));
        wait_grants_of(EVENT_COLLECTIVE, 1, 1000, where);
        if (case_tags.size() != 1) begin
          fail($sformatf("%s: %0d chunks granted, expected 1", where, case_tags.size()));
          knob.responder_manual = 1'b0;
          return;
        end
        send_completions(case_tags[0], -1);
      end else begin
        push_descriptor(descriptor_word(EVENT_COLLECTIVE, 0, 16'h0001, '0, 1, '0));
        waited = 0;
        while (queued[EVENT_COLLECTIVE] && waited <= 1000) begin
          wait_cycles(1);
          waited++;
        end
        if (queued[EVENT_COLLECTIVE])
          fail({where, ": descriptor not taken"});
      end
      wait_cycles(offset);
      pulse_scheduler_reset(RST_N_MINIMUM_NS, 1'b0, '0, 1'b0);
      knob.responder_manual = 1'b0;
      stale_tags.delete();
      wait_drain_end(where);
      check_counters(where);
    endtask

    // ========================================================================
    // Test: resets in every cycle of an APB transfer
    // ========================================================================

    static task automatic sweep_step(input int variant, input int offset);
      logic [31:0] value;
      logic [31:0] earlier;
      logic [31:0] read_data;
      logic [31:0] final_value;
      bit          write;
      bit          error;
      bit          completed;
      bit          wait_for_grants;

      value           = 32'h100 + 32'(7 * offset + variant);
      write           = offset % 2 == 0;
      earlier         = 32'(hold_threshold);
      wait_for_grants = variant == 0 && offset % 4 == 0;

      fork
        begin
          apb_transfer(write, ADDRESS_HOLD_THRESHOLD, value, 4'hF, 1'b0, read_data, error, completed);
        end
        begin
          @(posedge pclk);
          #0.1;
          #(offset * full_period_ns);
          case (variant)
            0: pulse_scheduler_reset(RST_N_MINIMUM_NS, 1'b1, descriptor_word(3, 4, 16'h0001, '0, 4, '0), 1'b1);
            1: begin
              pulse_bridge_reset(PRESETN_MINIMUM_NS);
              first_cycle_access_after_presetn(ADDRESS_ID, ID_VALUE, '1, 1'b0);
            end
            default: fork
              pulse_scheduler_reset(RST_N_MINIMUM_NS, 1'b1, descriptor_word(3, 4, 16'h0001, '0, 4, '0), 1'b1);
              begin
                pulse_bridge_reset(PRESETN_MINIMUM_NS);
                first_cycle_access_after_presetn(ADDRESS_ID, ID_VALUE, '1, 1'b1);
              end
            join
          endcase
        end
      join
      while (apb_busy)
        @(posedge pclk);

      // cut transfer
      if (variant == 0 && !completed)
        fail($sformatf("sweep %0d/%0d: transfer lost across rst_n", variant, offset));
      if (completed && error && !write && read_data != '0)
        fail($sformatf("sweep %0d/%0d: read with PSLVERR returned %08h", variant, offset, read_data));
      if (completed && !error && !write && read_data[14:0] != earlier[14:0]
          && !(variant != 1 && read_data[14:0] == 15'(THRESHOLD_RESET)))
        fail($sformatf("sweep %0d/%0d: read returned %08h, expected %04h", variant, offset, read_data, earlier));
      apb_read(ADDRESS_HOLD_THRESHOLD, final_value);
      case (variant)
        0: begin
          if (final_value != THRESHOLD_RESET)
            fail($sformatf("sweep rst_n/%0d: HOLD_THRESHOLD %08h after the reset", offset, final_value));
        end
        1: begin
          if (final_value[14:0] != earlier[14:0] && !(write && final_value[14:0] == value[14:0]))
            fail($sformatf("sweep presetn/%0d: HOLD_THRESHOLD %04h, expected %04h or the cut write", offset,
                           final_value, earlier));
        end
        default: begin
          if (final_value != THRESHOLD_RESET)
            fail($sformatf("sweep both/%0d: HOLD_THRESHOLD %04h after the resets", offset, final_value));
        end
      endcase
      hold_threshold      = int'(final_value[14:0]);
      choice_settle_until = cycle + SETTLE;

      // first-cycle descriptor
      if (variant != 1) begin
        stale_tags.delete();
        if (wait_for_grants) begin
          apb_write(ADDRESS_TREE_MASK, 32'h1);
          wait_drain_end("sweep");
          wait_grants_of(3, 4, 1000, "sweep");
          wait_quiet(1000, "sweep");
          check_counters($sformatf("sweep %0d/%0d", variant, offset));
        end
      end
    endtask

    static task automatic test_reset_sweep();
      real length;
      int  steps;

      knob.ready_percent = 100;
      program_masks_random(-1);
      apb_write(ADDRESS_HOLD_THRESHOLD, THRESHOLD_RESET);
      length = $realtime - last_apb_start_ns;
      steps  = int'(length / full_period_ns) + 4;
      note($sformatf("APB write takes %0.1f ns, sweeping %0d offsets", length, steps));

      // presetn alone
      knob.generator_target = 3;
      knob.generator_on     = 1'b1;
      for (int offset = 0; offset <= steps; offset++)
        sweep_step(1, offset);
      knob.generator_on = 1'b0;
      drain_and_check(4000, "presetn sweep");

      for (int offset = 0; offset <= steps; offset++)
        sweep_step(0, offset);
      for (int offset = 0; offset <= steps; offset++)
        sweep_step(2, offset);
      wait_drain_end("sweep end");
      stale_tags.delete();
      check_reset_values("sweep end");
    endtask

    // ========================================================================
    // Test: resets from a random start state
    // ========================================================================

    static task automatic drive_garbage(input int cycles);
      knob.garbage_phase = 1'b1;
      fork
        repeat (cycles) begin
          @(step_done);
          drive.telem_valid = 8'($urandom());
          drive.telem_port  = 48'({$urandom(), $urandom()});
          drive.telem_depth = {$urandom(), $urandom(), $urandom()};
          drive.desc_valid  = $urandom_range(1);
          drive.desc_data   = {$urandom(), $urandom(), $urandom(), $urandom()};
          drive.grant_ready = $urandom_range(1);
          drive.cmpl0_valid = $urandom_range(1);
          drive.cmpl0_tag   = 10'($urandom());
          drive.cmpl1_valid = $urandom_range(1);
          drive.cmpl1_tag   = 10'($urandom());
        end
        repeat (cycles / 8) begin
          @(posedge pclk);
          #0.1;
          if (drive.presetn) begin
            drive.apb_psel    = $urandom_range(1);
            drive.apb_penable = $urandom_range(1);
            drive.apb_pwrite  = $urandom_range(1);
            drive.apb_paddr   = 12'($urandom());
            drive.apb_pwdata  = $urandom();
            drive.apb_pstrb   = 4'($urandom());
            drive.apb_pprot   = 3'($urandom());
            -> pins_changed;
          end
        end
      join
    endtask

    // Both resets at their minimum lengths, from whatever state garbage left.
    static task automatic reset_both_minimum();
      drive.apb_psel      = 1'b0;
      drive.apb_penable   = 1'b0;
      knob.garbage_phase = 1'b0;
      -> pins_changed;
      fork
        pulse_scheduler_reset(RST_N_MINIMUM_NS, 1'b0, '0, 1'b0);
        pulse_bridge_reset(PRESETN_MINIMUM_NS);
      join
      stale_tags.delete();
      wait_cycles(40);
      check_reset_values("reset from random state");
      wait_drain_end("reset from random state");
    endtask

    static task automatic test_reset_random();
      logic [31:0] capability;
      clear_scheduler_model();
      for (int port = 0; port < PORTS; port++)
        depth_base[port] = $urandom_range(3800, 100);
      drive.rst_n   = 1'b1;
      drive.presetn = 1'b1;
      -> pins_changed;
      drive_garbage(200);
      knob.reset_grace = POWER_GRACE;
      reset_both_minimum();
      knob.reset_grace = RESET_GRACE;
      apb_read(ADDRESS_CAPABILITY, capability);
      refresh_cycles = int'(capability[11:8]);
      if (refresh_cycles < 1 || refresh_cycles > 8)
        refresh_cycles = 4;
      latency_limit = refresh_cycles + 11;

      for (int round = 0; round < 3; round++) begin
        program_masks_random(-1);
        knob.ready_percent     = 80;
        knob.telemetry_percent = 30;
        knob.generator_target  = 12;
        knob.generator_on      = 1'b1;
        wait_cycles(1000);
        knob.generator_on      = 1'b0;
        knob.telemetry_percent = 0;
        drain_and_check(6000, $sformatf("random start %0d", round));
        drive_garbage(300 + $urandom_range(200));
        reset_both_minimum();
      end
    endtask

  endclass

  // ==========================================================================
  // Processes
  // ==========================================================================

  initial begin
    forever begin
      @(posedge bench_clock);
      #0.1;
      Bench::sched_step();
      if (errors >= 20)
        Bench::finish_bench();
    end
  end

  initial begin
    forever begin
      @(negedge bench_clock);
      #0.1;
      Bench::check_falling_edge();
    end
  end

  initial begin
    forever begin
      @(step_done);
      if (knob.generator_on && !Bench::inputs_blocked() && descriptor_queue.size() < 2
          && collectives_with_chunks + descriptor_queue.size() < knob.generator_target) begin
        int collective;
        collective = Bench::free_collective();
        if (collective >= 0)
          Bench::push_descriptor(Bench::random_descriptor(collective));
      end
    end
  end

  // ==========================================================================
  // Tests
  // ==========================================================================

  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    knob.generator_quanta = '{1, 2, 3, 4, 8, 16, 32, 255};
    void'($urandom(seed));
    Bench::note($sformatf("test %s, seed %0d", test_name, seed));

    case (test_name)
      "workload":     begin Bench::power_up(); Bench::test_workload();     end
      "telemetry":    begin Bench::power_up(); Bench::test_telemetry();    end
      "shares":       begin Bench::power_up(); Bench::test_shares();       end
      "completions":  begin Bench::power_up(); Bench::test_completions();  end
      "retire":       begin Bench::power_up(); Bench::test_retire();       end
      "holds":        begin
        Bench::power_up();
        Bench::test_hold_rounds();
        Bench::pulse_scheduler_reset(RST_N_MINIMUM_NS, 1'b0, '0, 1'b0);
        Bench::test_holds();
      end
      "errors":       begin Bench::power_up(); Bench::test_errors();       end
      "rate":         begin Bench::power_up(); Bench::test_rate();         end
      "fairness":     begin Bench::power_up(); Bench::test_fairness();     end
      "resets":       begin Bench::power_up(); Bench::test_resets();       end
      "reset_sweep":  begin Bench::power_up(); Bench::test_reset_sweep();  end
      "hold_rounds":  begin Bench::power_up(); Bench::test_hold_rounds();  end
      "reset_random": Bench::test_reset_random();
      default: Bench::fail({"unknown test ", test_name});
    endcase
    Bench::finish_bench();
  end

endmodule
