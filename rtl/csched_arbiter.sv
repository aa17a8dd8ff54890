// ----------------------------------------------------------------------------
// csched_arbiter.sv    Pick queue, context read, candidate and grant loop
// ----------------------------------------------------------------------------

module csched_arbiter #(
  parameter int RESIDENTS = 4
) (
  input  logic         clock,
  input  logic         reset,
  output logic         pick_enable,
  input  logic         pick_valid,
  input  logic [7:0]   pick_collective,
  input  logic [255:0] pick_select,
  input  logic         pick_round,
  output logic [255:0] round,
  output logic         current_round,
  output logic         outside_due,
  output logic [255:0] active,
  output logic [255:0] pending,
  output logic [255:0] held,
  output logic [255:0] busy,
  input  logic         activate_valid,
  input  logic [7:0]   activate_collective,
  input  logic [3:0]   retired_valid,
  input  logic [31:0]  retired_collective,
  output logic         read_request,
  output logic [7:0]   read_collective,
  input  logic         read_accept,
  input  logic         read_valid,
  input  logic [7:0]   read_collective_out,
  input  logic [63:0]  read_word_l,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]  read_word_h,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         write_valid,
  output logic [7:0]   write_collective,
  output logic [63:0]  write_word_l,
  input  logic         load_stall,
  input  logic [191:0] tree_cost,
  input  logic [15:0]  tree_empty,
  input  logic         refresh_done,
  input  logic [14:0]  hold_threshold,
  input  logic         drain_active,
  input  logic         tag_available,
  input  logic [9:0]   free_tag,
  output logic         tag_allocate,
  output logic [7:0]   entry_collective,
  output logic [3:0]   entry_tree,
  output logic [15:0]  entry_sequence,
  output logic         grant_valid,
  output logic [39:0]  grant_data,
  input  logic         grant_ready,
  input  logic [2:0]   read_word,
  output logic [31:0]  read_active,
  output logic         event_grant,
  output logic         event_retire
);

  // ===========================================================================
  // Pick queue
  // ===========================================================================

  logic [1:0]      queue_valid;
  logic [1:0][7:0] queue_entry;
  logic [1:0]      queue_round;
  logic            queue_pop;

  assign pick_enable = ~queue_valid[1];

  always_ff @(posedge clock) begin
    if (reset) begin
      queue_valid <= '0;
    end else begin
      case ({pick_valid, queue_pop})
        2'b10:   queue_valid <= {queue_valid[0], 1'b1};
        2'b01:   queue_valid <= {1'b0, queue_valid[1]};
        default: queue_valid <= queue_valid;
      endcase
    end
  end

  always_ff @(posedge clock) begin
    if (queue_pop) begin
      queue_entry[0] <= queue_valid[1] ? queue_entry[1] : pick_collective;
      queue_round[0] <= queue_valid[1] ? queue_round[1] : pick_round;
    end else if (pick_valid & ~queue_valid[0]) begin
      queue_entry[0] <= pick_collective;
      queue_round[0] <= pick_round;
    end
    if (pick_valid & queue_valid[0] & ~queue_pop) begin
      queue_entry[1] <= pick_collective;
      queue_round[1] <= pick_round;
    end
  end

  // ===========================================================================
  // Context read
  // ===========================================================================

  // One read at a time, and only into an empty waiting register, so the
  // returning words always have a place to land.
  logic waiting_valid;
  logic read_pending;
  logic read_round;

  assign read_request    = queue_valid[0] & ~waiting_valid & ~read_pending;
  assign read_collective = queue_entry[0];
  assign queue_pop       = read_request & read_accept;

  always_ff @(posedge clock) begin
    if (reset)
      read_pending <= 1'b0;
    else if (queue_pop)
      read_pending <= 1'b1;
    else if (read_valid)
      read_pending <= 1'b0;
  end

  always_ff @(posedge clock) begin
    if (queue_pop)
      read_round <= queue_round[0];
  end

  // ===========================================================================
  // Waiting candidate
  // ===========================================================================

  logic [7:0]  waiting_collective;
  logic [15:0] waiting_total;
  logic [15:0] waiting_issued;
  logic [15:0] waiting_allowed;
  logic [7:0]  waiting_quantum;
  logic [7:0]  waiting_deficit;
  logic [31:0] waiting_weights;
  logic        waiting_round;
  logic [1:0]  waiting_young;

  // Only the weights are taken from word H. Its acknowledged field may be
  // stale on this port, and the total copy repeats word L.
  always_ff @(posedge clock) begin
    if (read_valid) begin
      waiting_collective <= read_collective_out;
      waiting_total      <= read_word_l[15:0];
      waiting_issued     <= read_word_l[31:16];
      waiting_allowed    <= read_word_l[47:32];
      waiting_quantum    <= read_word_l[55:48];
      waiting_deficit    <= read_word_l[63:56];
      waiting_weights    <= read_word_h[63:32];
      waiting_round      <= read_round;
    end
  end

  // Turn-start values are registered one cycle after the load, which is
  // free because the candidate waits two cycles for its select anyway.
  logic [8:0]  renewed_sum;
  logic [7:0]  renewed_deficit;
  logic        waiting_first;
  logic        waiting_last_chunk;
  logic        waiting_last_credit;

  assign renewed_sum = {1'b0, waiting_deficit} + {1'b0, waiting_quantum};

  always_ff @(posedge clock) begin
    renewed_deficit     <= renewed_sum[8] ? 8'hFF : renewed_sum[7:0];
    waiting_first       <= waiting_issued == '0;
    waiting_last_chunk  <= (waiting_issued + 16'd1) == waiting_total;
    waiting_last_credit <= renewed_sum == 9'd1;
  end

  logic [3:0] waiting_tree;
  logic       waiting_hold;

  csched_tree_select u_waiting_select (
    .clock      (clock),
    .reset      (reset),
    .tree_cost  (tree_cost),
    .tree_empty (tree_empty),
    .allowed    (waiting_allowed),
    .weights    (waiting_weights),
    .threshold  (hold_threshold),
    .tree       (waiting_tree),
    .hold       (waiting_hold)
  );

  logic settled;
  logic candidate_take;
  logic drop;

  assign settled = waiting_valid & ~waiting_young[0];

  always_ff @(posedge clock) begin
    if (reset) begin
      waiting_valid <= 1'b0;
      waiting_young <= '0;
    end else begin
      if (read_valid)
        waiting_valid <= 1'b1;
      else if (candidate_take | drop)
        waiting_valid <= 1'b0;
      waiting_young <= read_valid ? 2'b11 : {1'b0, waiting_young[1]};
    end
  end

  // ===========================================================================
  // Grant loop
  // ===========================================================================

  logic        skid_full;
  logic        stall;
  logic        grant;
  logic [39:0] loop_grant_data;
  logic        current_leave;
  logic [7:0]  current_collective;
  logic        current_finished;
  logic        evict_valid;
  logic        evict_held;
  logic [7:0]  evict_collective;

  assign stall = skid_full | load_stall | drain_active | ~tag_available;

  // Round bits in the pick path
  logic       path_due;
  logic [1:0] queue_due;
  logic       read_due;
  logic       waiting_due;
  logic       loop_leave_round;

  assign queue_due   = queue_valid & ~(queue_round ^ {2{current_round}});
  assign read_due    = read_pending & (read_round == current_round);
  assign waiting_due = waiting_valid & (waiting_round == current_round);
  assign path_due    = |queue_due | read_due | waiting_due;

  csched_grant_loop #(
    .RESIDENTS (RESIDENTS)
  ) u_loop (
    .clock                 (clock),
    .reset                 (reset),
    .tree_cost             (tree_cost),
    .tree_empty            (tree_empty),
    .hold_threshold        (hold_threshold),
    .candidate_valid       (settled),
    .candidate_collective  (waiting_collective),
    .candidate_total       (waiting_total),
    .candidate_issued      (waiting_issued),
    .candidate_allowed     (waiting_allowed),
    .candidate_quantum     (waiting_quantum),
    .candidate_deficit     (waiting_deficit),
    .candidate_renewed     (renewed_deficit),
    .candidate_weights     (waiting_weights),
    .candidate_first       (waiting_first),
    .candidate_last_chunk  (waiting_last_chunk),
    .candidate_last_credit (waiting_last_credit),
    .candidate_tree        (waiting_tree),
    .candidate_hold        (waiting_hold),
    .candidate_round       (waiting_round),
    .outside_due           (outside_due),
    .path_due              (path_due),
    .candidate_take        (candidate_take),
    .candidate_drop        (drop),
    .stall                 (stall),
    .free_tag              (free_tag),
    .grant                 (grant),
    .grant_data            (loop_grant_data),
    .write_valid           (write_valid),
    .write_collective      (write_collective),
    .write_word_l          (write_word_l),
    .current_leave         (current_leave),
    .current_collective    (current_collective),
    .current_finished      (current_finished),
    .evict_valid           (evict_valid),
    .evict_held            (evict_held),
    .evict_collective      (evict_collective),
    .leave_round           (loop_leave_round),
    .current_round         (current_round)
  );

  assign tag_allocate     = grant;
  assign entry_collective = loop_grant_data[7:0];
  assign entry_tree       = loop_grant_data[11:8];
  assign entry_sequence   = loop_grant_data[37:22];

  csched_grant_skid u_skid (
    .clock       (clock),
    .reset       (reset),
    .push        (grant),
    .push_data   (loop_grant_data),
    .full        (skid_full),
    .grant_valid (grant_valid),
    .grant_data  (grant_data),
    .grant_ready (grant_ready)
  );

  always_ff @(posedge clock) begin
    if (reset)
      event_grant <= 1'b0;
    else
      event_grant <= grant;
  end

  // ===========================================================================
  // Collective vectors
  // ===========================================================================

  // At most one collective leaves the path per cycle. A dropped candidate and
  // a displaced held resident leave with a hold.
  logic       leave_valid;
  logic [7:0] leave_collective;
  logic       leave_held;
  logic       leave_round;

  assign leave_valid      = current_leave | evict_valid | drop;
  assign leave_collective = current_leave ? current_collective : (evict_valid ? evict_collective : waiting_collective);
  assign leave_held       = drop | (evict_valid & evict_held);
  assign leave_round      = (current_leave | evict_valid) ? loop_leave_round : waiting_round;

  csched_collective_state u_state (
    .clock               (clock),
    .reset               (reset),
    .activate_valid      (activate_valid),
    .activate_collective (activate_collective),
    .retired_valid       (retired_valid),
    .retired_collective  (retired_collective),
    .pick_select         (pick_select),
    .leave_valid         (leave_valid),
    .leave_collective    (leave_collective),
    .leave_held          (leave_held),
    .leave_finished      (current_finished),
    .leave_round         (leave_round),
    .current_round       (current_round),
    .refresh_done        (refresh_done),
    .read_word           (read_word),
    .active              (active),
    .pending             (pending),
    .held                (held),
    .busy                (busy),
    .round               (round),
    .outside_due         (outside_due),
    .read_active         (read_active),
    .event_retire        (event_retire)
  );

endmodule
