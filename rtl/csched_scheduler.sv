// ----------------------------------------------------------------------------
// csched_scheduler.sv    Descriptor intake, arbiter and context table
// ----------------------------------------------------------------------------

module csched_scheduler #(
  parameter int RESIDENTS = 4
) (
  input  logic         clock,
  input  logic         reset,
  input  logic         desc_valid,
  input  logic [127:0] desc_data,
  output logic         desc_ready,
  output logic         grant_valid,
  output logic [39:0]  grant_data,
  input  logic         grant_ready,
  input  logic [191:0] tree_cost,
  input  logic [15:0]  tree_empty,
  input  logic         refresh_done,
  input  logic [14:0]  hold_threshold,
  input  logic [2:0]   read_word,
  output logic [31:0]  read_active,
  output logic         event_grant,
  output logic         event_retire,
  output logic         event_desc_reject,
  output logic         intake_waiting,
  input  logic         drain_active,
  input  logic         tag_available,
  input  logic [9:0]   free_tag,
  output logic         tag_allocate,
  output logic [7:0]   entry_collective,
  output logic [3:0]   entry_tree,
  output logic [15:0]  entry_sequence,
  input  logic [1:0]   retire_valid,
  input  logic [15:0]  retire_collective,
  output logic [1:0]   retire_ready
);

  // ===========================================================================
  // Descriptor intake
  // ===========================================================================

  logic [255:0] active;
  logic         load_valid;
  logic [7:0]   load_collective;
  logic [63:0]  load_word_l;
  logic [63:0]  load_word_h;
  logic         load_done;
  logic         activate_valid;
  logic [7:0]   activate_collective;

  csched_desc_intake u_intake (
    .clock               (clock),
    .reset               (reset),
    .desc_valid          (desc_valid),
    .desc_data           (desc_data),
    .desc_ready          (desc_ready),
    .active              (active),
    .load_valid          (load_valid),
    .load_collective     (load_collective),
    .load_word_l         (load_word_l),
    .load_word_h         (load_word_h),
    .load_done           (load_done),
    .activate_valid      (activate_valid),
    .activate_collective (activate_collective),
    .event_desc_reject   (event_desc_reject),
    .intake_waiting      (intake_waiting)
  );

  // ===========================================================================
  // Pick
  // ===========================================================================

  logic [255:0] pending;
  logic [255:0] held;
  logic [255:0] busy;
  logic         pick_enable;
  logic         pick_valid;
  logic [7:0]   pick_collective;
  logic [255:0] pick_select;
  logic         pick_round;
  logic [255:0] round;
  logic         current_round;
  logic         outside_due;

  csched_pick u_pick (
    .clock           (clock),
    .reset           (reset),
    .pending         (pending),
    .held            (held),
    .busy            (busy),
    .round           (round),
    .current_round   (current_round),
    .outside_due     (outside_due),
    .pick_enable     (pick_enable),
    .pick_valid      (pick_valid),
    .pick_collective (pick_collective),
    .pick_select     (pick_select),
    .pick_round      (pick_round)
  );

  // ===========================================================================
  // Arbiter
  // ===========================================================================

  logic         read_request;
  logic [7:0]   read_collective;
  logic         read_accept;
  logic         read_valid;
  logic [7:0]   read_collective_out;
  logic [63:0]  read_word_l;
  logic [63:0]  read_word_h;
  logic         write_valid;
  logic [7:0]   write_collective;
  logic [63:0]  write_word_l;
  logic         load_stall;
  logic [3:0]   retired_valid;
  logic [31:0]  retired_collective;

  csched_arbiter #(
    .RESIDENTS (RESIDENTS)
  ) u_arbiter (
    .clock               (clock),
    .reset               (reset),
    .pick_enable         (pick_enable),
    .pick_valid          (pick_valid),
    .pick_collective     (pick_collective),
    .pick_select         (pick_select),
    .pick_round          (pick_round),
    .round               (round),
    .current_round       (current_round),
    .outside_due         (outside_due),
    .active              (active),
    .pending             (pending),
    .held                (held),
    .busy                (busy),
    .activate_valid      (activate_valid),
    .activate_collective (activate_collective),
    .retired_valid       (retired_valid),
    .retired_collective  (retired_collective),
    .read_request        (read_request),
    .read_collective     (read_collective),
    .read_accept         (read_accept),
    .read_valid          (read_valid),
    .read_collective_out (read_collective_out),
    .read_word_l         (read_word_l),
    .read_word_h         (read_word_h),
    .write_valid         (write_valid),
    .write_collective    (write_collective),
    .write_word_l        (write_word_l),
    .load_stall          (load_stall),
    .tree_cost           (tree_cost),
    .tree_empty          (tree_empty),
    .refresh_done        (refresh_done),
    .hold_threshold      (hold_threshold),
    .drain_active        (drain_active),
    .tag_available       (tag_available),
    .free_tag            (free_tag),
    .tag_allocate        (tag_allocate),
    .entry_collective    (entry_collective),
    .entry_tree          (entry_tree),
    .entry_sequence      (entry_sequence),
    .grant_valid         (grant_valid),
    .grant_data          (grant_data),
    .grant_ready         (grant_ready),
    .read_word           (read_word),
    .read_active         (read_active),
    .event_grant         (event_grant),
    .event_retire        (event_retire)
  );

  // ===========================================================================
  // Context table
  // ===========================================================================

  csched_context_table u_context (
    .clock               (clock),
    .reset               (reset),
    .read_request        (read_request),
    .read_collective     (read_collective),
    .read_accept         (read_accept),
    .read_valid          (read_valid),
    .read_collective_out (read_collective_out),
    .read_word_l         (read_word_l),
    .read_word_h         (read_word_h),
    .write_valid         (write_valid),
    .write_collective    (write_collective),
    .write_word_l        (write_word_l),
    .load_stall          (load_stall),
    .load_valid          (load_valid),
    .load_collective     (load_collective),
    .load_word_l         (load_word_l),
    .load_word_h         (load_word_h),
    .load_done           (load_done),
    .retire_valid        (retire_valid),
    .retire_collective   (retire_collective),
    .retire_ready        (retire_ready),
    .retired_valid       (retired_valid),
    .retired_collective  (retired_collective)
  );

endmodule
