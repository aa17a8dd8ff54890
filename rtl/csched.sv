// ----------------------------------------------------------------------------
// csched.sv    Collective scheduler top level
// ----------------------------------------------------------------------------

module csched #(
  parameter int LANES        = 2,
  parameter int RESIDENTS    = 4,
  parameter int DRAIN_CYCLES = 256
) (
  input  logic         clk_full,
  input  logic         clk_reduced,
  input  logic         rate_sel,
  input  logic         rst_n,
  input  logic [7:0]   telem_valid,
  input  logic [47:0]  telem_port,
  input  logic [95:0]  telem_depth,
  input  logic         desc_valid,
  input  logic [127:0] desc_data,
  output logic         desc_ready,
  output logic         grant_valid,
  output logic [39:0]  grant_data,
  input  logic         grant_ready,
  input  logic         cmpl0_valid,
  input  logic [9:0]   cmpl0_tag,
  input  logic         cmpl1_valid,
  input  logic [9:0]   cmpl1_tag,
  input  logic         pclk,
  input  logic         presetn,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  input  logic [3:0]   apb_pstrb,
  input  logic [2:0]   apb_pprot,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  input  logic         scan_clk,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  // ==========================================================================
  // Nets
  // ==========================================================================

  logic                  sched_clock;
  logic                  apb_clock;
  logic                  sched_reset;
  logic                  apb_reset;
  logic                  rate_selected;

  logic                  bridge_request;
  logic                  bridge_write;
  logic [11:0]           bridge_address;
  logic [31:0]           bridge_write_data;
  logic [3:0]            bridge_strobe;
  logic                  bridge_acknowledge;
  logic [31:0]           bridge_read_data;
  logic                  bridge_error;
  logic                  scheduler_in_reset;

  logic [1:0]            average_shift;
  logic [14:0]           hold_threshold;
  logic [7:0]            mask_write;
  logic [3:0]            mask_tree;
  logic [63:0]           mask_data;
  // The upper bits select the group inside the CSR block
  /* verilator lint_off UNUSEDSIGNAL */
  logic [5:0]            read_port;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0]            read_tree;
  logic [2:0]            read_word;
  logic [8*12-1:0]       group_read_average;
  logic [8*8-1:0]        group_read_mask;
  logic [31:0]           read_active;

  logic [8*LANES*12-1:0] group_lane_max;
  logic [8*16-1:0]       group_nonempty;
  logic [2:0]            refresh_step;
  logic [191:0]          tree_cost;
  logic [15:0]           tree_empty;
  logic                  refresh_done;

  logic                  event_grant;
  logic                  event_retire;
  logic                  event_desc_reject;
  logic [7:0]            event_telem_drop;
  logic [1:0]            event_stray;
  logic [10:0]           outstanding_count;
  logic                  drain_active;
  logic                  intake_waiting;

  logic                  tag_available;
  logic [9:0]            free_tag;
  logic                  tag_allocate;
  logic [7:0]            entry_collective;
  logic [3:0]            entry_tree;
  logic [15:0]           entry_sequence;
  logic [1:0]            retire_valid;
  logic [15:0]           retire_collective;
  logic [1:0]            retire_ready;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  csched_clocking u_clocking (
    .clk_full      (clk_full),
    .clk_reduced   (clk_reduced),
    .rate_sel      (rate_sel),
    .rst_n         (rst_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .scan_clk      (scan_clk),
    .test_mode     (test_mode),
    .sched_clock   (sched_clock),
    .apb_clock     (apb_clock),
    .sched_reset   (sched_reset),
    .apb_reset     (apb_reset),
    .rate_selected (rate_selected)
  );

  // ==========================================================================
  // APB and registers
  // ==========================================================================

  csched_apb_bridge u_apb_bridge (
    .clock              (apb_clock),
    .reset              (apb_reset),
    .apb_psel           (apb_psel),
    .apb_penable        (apb_penable),
    .apb_pwrite         (apb_pwrite),
    .apb_paddr          (apb_paddr),
    .apb_pwdata         (apb_pwdata),
    .apb_pstrb          (apb_pstrb),
    .apb_pprot          (apb_pprot),
    .apb_prdata         (apb_prdata),
    .apb_pready         (apb_pready),
    .apb_pslverr        (apb_pslverr),
    .bridge_request     (bridge_request),
    .bridge_write       (bridge_write),
    .bridge_address     (bridge_address),
    .bridge_write_data  (bridge_write_data),
    .bridge_strobe      (bridge_strobe),
    .bridge_acknowledge (bridge_acknowledge),
    .bridge_read_data   (bridge_read_data),
    .bridge_error       (bridge_error),
    .rst_n              (rst_n),
    .scheduler_in_reset (scheduler_in_reset)
  );

  csched_csr #(
    .LANES        (LANES),
    .RESIDENTS    (RESIDENTS),
    .DRAIN_CYCLES (DRAIN_CYCLES)
  ) u_csr (
    .clock              (sched_clock),
    .reset              (sched_reset),
    .bridge_request     (bridge_request),
    .bridge_write       (bridge_write),
    .bridge_address     (bridge_address),
    .bridge_write_data  (bridge_write_data),
    .bridge_strobe      (bridge_strobe),
    .bridge_acknowledge (bridge_acknowledge),
    .bridge_read_data   (bridge_read_data),
    .bridge_error       (bridge_error),
    .scheduler_in_reset (scheduler_in_reset),
    .average_shift      (average_shift),
    .hold_threshold     (hold_threshold),
    .mask_write         (mask_write),
    .mask_tree          (mask_tree),
    .mask_data          (mask_data),
    .read_port          (read_port),
    .read_tree          (read_tree),
    .read_word          (read_word),
    .group_read_average (group_read_average),
    .group_read_mask    (group_read_mask),
    .tree_cost          (tree_cost),
    .tree_empty         (tree_empty),
    .read_active        (read_active),
    .event_grant        (event_grant),
    .event_retire       (event_retire),
    .event_desc_reject  (event_desc_reject),
    .event_telem_drop   (event_telem_drop),
    .event_stray        (event_stray),
    .outstanding_count  (outstanding_count),
    .drain_active       (drain_active),
    .intake_waiting     (intake_waiting),
    .rate_selected      (rate_selected)
  );

  // ==========================================================================
  // Port groups
  // ==========================================================================

  for (genvar g = 0; g < 8; g++) begin : group
    csched_port_group #(
      .GROUP (g),
      .LANES (LANES)
    ) u_port_group (
      .clock          (sched_clock),
      .reset          (sched_reset),
      .telem_valid    (telem_valid[g]),
      .telem_port     (telem_port[6*g +: 6]),
      .telem_depth    (telem_depth[12*g +: 12]),
      .average_shift  (average_shift),
      .mask_write     (mask_write[g]),
      .mask_tree      (mask_tree),
      .mask_data      (mask_data[8*g +: 8]),
      .refresh_step   (refresh_step),
      .lane_max       (group_lane_max[g*LANES*12 +: LANES*12]),
      .slice_nonempty (group_nonempty[16*g +: 16]),
      .telem_drop     (event_telem_drop[g]),
      .read_port      (read_port[2:0]),
      .read_tree      (read_tree),
      .read_average   (group_read_average[12*g +: 12]),
      .read_mask      (group_read_mask[8*g +: 8])
    );
  end

  // ==========================================================================
  // Cost unit
  // ==========================================================================

  csched_cost_unit #(
    .LANES (LANES)
  ) u_cost (
    .clock          (sched_clock),
    .reset          (sched_reset),
    .group_lane_max (group_lane_max),
    .group_nonempty (group_nonempty),
    .refresh_step   (refresh_step),
    .tree_cost      (tree_cost),
    .tree_empty     (tree_empty),
    .refresh_done   (refresh_done)
  );

  // ==========================================================================
  // Scheduler
  // ==========================================================================

  csched_scheduler #(
    .RESIDENTS (RESIDENTS)
  ) u_scheduler (
    .clock             (sched_clock),
    .reset             (sched_reset),
    .desc_valid        (desc_valid),
    .desc_data         (desc_data),
    .desc_ready        (desc_ready),
    .grant_valid       (grant_valid),
    .grant_data        (grant_data),
    .grant_ready       (grant_ready),
    .tree_cost         (tree_cost),
    .tree_empty        (tree_empty),
    .refresh_done      (refresh_done),
    .hold_threshold    (hold_threshold),
    .read_word         (read_word),
    .read_active       (read_active),
    .event_grant       (event_grant),
    .event_retire      (event_retire),
    .event_desc_reject (event_desc_reject),
    .intake_waiting    (intake_waiting),
    .drain_active      (drain_active),
    .tag_available     (tag_available),
    .free_tag          (free_tag),
    .tag_allocate      (tag_allocate),
    .entry_collective  (entry_collective),
    .entry_tree        (entry_tree),
    .entry_sequence    (entry_sequence),
    .retire_valid      (retire_valid),
    .retire_collective (retire_collective),
    .retire_ready      (retire_ready)
  );

  // ==========================================================================
  // Chunk tracker
  // ==========================================================================

  csched_tracker #(
    .DRAIN_CYCLES (DRAIN_CYCLES)
  ) u_tracker (
    .clock             (sched_clock),
    .reset             (sched_reset),
    .cmpl0_valid       (cmpl0_valid),
    .cmpl0_tag         (cmpl0_tag),
    .cmpl1_valid       (cmpl1_valid),
    .cmpl1_tag         (cmpl1_tag),
    .tag_available     (tag_available),
    .free_tag          (free_tag),
    .tag_allocate      (tag_allocate),
    .entry_collective  (entry_collective),
    .entry_tree        (entry_tree),
    .entry_sequence    (entry_sequence),
    .retire_valid      (retire_valid),
    .retire_collective (retire_collective),
    .retire_ready      (retire_ready),
    .drain_active      (drain_active),
    .event_stray       (event_stray),
    .outstanding_count (outstanding_count)
  );

  // ==========================================================================
  // Scan
  // ==========================================================================

  // The flow's scan stitch replaces this tie with the gated chain outputs
  assign scan_out = 8'd0;

endmodule
