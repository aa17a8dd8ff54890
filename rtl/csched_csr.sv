// ----------------------------------------------------------------------------
// csched_csr.sv    Control and status registers, scheduling side
// ----------------------------------------------------------------------------

module csched_csr #(
  parameter int LANES        = 4,
  parameter int RESIDENTS    = 4,
  parameter int DRAIN_CYCLES = 256
) (
  input  logic         clock,
  input  logic         reset,
  input  logic         bridge_request,
  input  logic         bridge_write,
  input  logic [11:0]  bridge_address,
  input  logic [31:0]  bridge_write_data,
  input  logic [3:0]   bridge_strobe,
  output logic         bridge_acknowledge,
  output logic [31:0]  bridge_read_data,
  output logic         bridge_error,
  output logic         scheduler_in_reset,
  output logic [1:0]   average_shift,
  output logic [14:0]  hold_threshold,
  output logic [7:0]   mask_write,
  output logic [3:0]   mask_tree,
  output logic [63:0]  mask_data,
  output logic [5:0]   read_port,
  output logic [3:0]   read_tree,
  output logic [2:0]   read_word,
  input  logic [95:0]  group_read_average,
  input  logic [63:0]  group_read_mask,
  input  logic [191:0] tree_cost,
  input  logic [15:0]  tree_empty,
  input  logic [31:0]  read_active,
  input  logic         event_grant,
  input  logic         event_retire,
  input  logic         event_desc_reject,
  input  logic [7:0]   event_telem_drop,
  input  logic [1:0]   event_stray,
  input  logic [10:0]  outstanding_count,
  input  logic         drain_active,
  input  logic         intake_waiting,
  input  logic         rate_selected
);

  // ==========================================================================
  // Constant registers
  // ==========================================================================

  localparam logic [31:0] IDENTITY   = 32'h4353_4348;
  localparam logic [31:0] CAPABILITY = {16'(DRAIN_CYCLES),
                                        4'(RESIDENTS),
                                        4'(16 / LANES),
                                        4'd0,
                                        4'(LANES)};

  localparam logic [1:0]  AVERAGE_SHIFT_RESET  = 2'd1;
  localparam logic [14:0] HOLD_THRESHOLD_RESET = 15'h7FFF;

  // ==========================================================================
  // Crossing inputs
  // ==========================================================================

  logic request_seen;
  logic rate_seen;

  csched_sync u_request_sync (
    .clock    (clock),
    .data_in  (bridge_request),
    .data_out (request_seen)
  );

  csched_sync u_rate_sync (
    .clock    (clock),
    .data_in  (rate_selected),
    .data_out (rate_seen)
  );

  always_ff @(posedge clock) begin
    if (reset) begin
      scheduler_in_reset <= 1'b1;
    end else begin
      scheduler_in_reset <= 1'b0;
    end
  end

  // ==========================================================================
  // Access sequence
  // ==========================================================================

  // An access takes five steps: capture, write, local read, unit read and
  // acknowledge. Capture comes one cycle after the synchronized request, so
  // the held request fields have been stable for a whole cycle when sampled.
  logic [4:0] access_stage;
  logic       access_start;

  assign access_start = request_seen & ~bridge_acknowledge & ~(|access_stage);

  always_ff @(posedge clock) begin
    if (reset) begin
      access_stage <= '0;
    end else begin
      access_stage <= {access_stage[3:0], access_start};
    end
  end

  // ==========================================================================
  // Address decode
  // ==========================================================================

  logic [9:0] word_index;
  logic       aligned;
  logic       hit_identity;
  logic       hit_capability;
  logic       hit_control;
  logic       hit_threshold;
  logic       hit_status;
  logic       hit_grants;
  logic       hit_retires;
  logic       hit_telem_drops;
  logic       hit_strays;
  logic       hit_rejects;
  logic       hit_outstanding;
  logic       hit_active;
  logic       hit_tree_mask;
  logic       hit_cost;
  logic       hit_average;
  logic       hit_writable;
  logic       hit_read_only;

  assign word_index      = bridge_address[11:2];
  assign aligned         = bridge_address[1:0] == 2'd0;

  assign hit_identity    = aligned & (word_index      == 10'h000);
  assign hit_capability  = aligned & (word_index      == 10'h001);
  assign hit_control     = aligned & (word_index      == 10'h002);
  assign hit_threshold   = aligned & (word_index      == 10'h003);
  assign hit_status      = aligned & (word_index      == 10'h004);
  assign hit_grants      = aligned & (word_index      == 10'h008);
  assign hit_retires     = aligned & (word_index      == 10'h009);
  assign hit_telem_drops = aligned & (word_index      == 10'h00A);
  assign hit_strays      = aligned & (word_index      == 10'h00B);
  assign hit_rejects     = aligned & (word_index      == 10'h00C);
  assign hit_outstanding = aligned & (word_index      == 10'h00D);
  assign hit_active      = aligned & (word_index[9:3] == 7'h02);
  assign hit_tree_mask   = aligned & (word_index[9:5] == 5'h02);
  assign hit_cost        = aligned & (word_index[9:4] == 6'h06);
  assign hit_average     = aligned & (word_index[9:6] == 4'h2);

  assign hit_writable    = hit_control | hit_threshold | hit_tree_mask;

  assign hit_read_only   = hit_identity
                         | hit_capability
                         | hit_status
                         | hit_grants
                         | hit_retires
                         | hit_telem_drops
                         | hit_strays
                         | hit_rejects
                         | hit_outstanding
                         | hit_active
                         | hit_cost
                         | hit_average;

  // ==========================================================================
  // Captured access
  // ==========================================================================

  logic        select_identity;
  logic        select_capability;
  logic        select_control;
  logic        select_threshold;
  logic        select_status;
  logic        select_grants;
  logic        select_retires;
  logic        select_telem_drops;
  logic        select_strays;
  logic        select_rejects;
  logic        select_outstanding;
  logic        select_active;
  logic        select_tree_mask;
  logic        select_cost;
  logic        select_average;
  logic        access_write;
  logic        access_error;
  logic [3:0]  access_strobe;
  logic [31:0] access_data;
  logic [3:0]  cost_tree;
  logic        mask_half;

  always_ff @(posedge clock) begin
    if (reset) begin
      select_identity    <= 1'b0;
      select_capability  <= 1'b0;
      select_control     <= 1'b0;
      select_threshold   <= 1'b0;
      select_status      <= 1'b0;
      select_grants      <= 1'b0;
      select_retires     <= 1'b0;
      select_telem_drops <= 1'b0;
      select_strays      <= 1'b0;
      select_rejects     <= 1'b0;
      select_outstanding <= 1'b0;
      select_active      <= 1'b0;
      select_tree_mask   <= 1'b0;
      select_cost        <= 1'b0;
      select_average     <= 1'b0;
      access_write       <= 1'b0;
      access_error       <= 1'b0;
      read_port          <= '0;
      read_tree          <= '0;
      read_word          <= '0;
    end else if (access_stage[0]) begin
      select_identity    <= hit_identity;
      select_capability  <= hit_capability;
      select_control     <= hit_control;
      select_threshold   <= hit_threshold;
      select_status      <= hit_status;
      select_grants      <= hit_grants;
      select_retires     <= hit_retires;
      select_telem_drops <= hit_telem_drops;
      select_strays      <= hit_strays;
      select_rejects     <= hit_rejects;
      select_outstanding <= hit_outstanding;
      select_active      <= hit_active;
      select_tree_mask   <= hit_tree_mask;
      select_cost        <= hit_cost;
      select_average     <= hit_average;
      access_write       <= bridge_write & hit_writable;
      access_error       <= bridge_write ? ~hit_writable : ~hit_read_only & ~hit_writable;
      read_port          <= bridge_address[7:2];
      read_tree          <= bridge_address[6:3];
      read_word          <= bridge_address[4:2];
    end
  end

  always_ff @(posedge clock) begin
    if (access_stage[0]) begin
      access_strobe <= bridge_strobe;
      access_data   <= bridge_write_data;
      cost_tree     <= bridge_address[5:2];
      mask_half     <= bridge_address[2];
    end
  end

  // ==========================================================================
  // Writable registers
  // ==========================================================================

  logic write_step;

  assign write_step = access_stage[1] & access_write;

  always_ff @(posedge clock) begin
    if (reset) begin
      average_shift <= AVERAGE_SHIFT_RESET;
    end else if (write_step & select_control & access_strobe[0]) begin
      average_shift <= access_data[1:0];
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      hold_threshold <= HOLD_THRESHOLD_RESET;
    end else if (write_step & select_threshold) begin
      if (access_strobe[0]) begin
        hold_threshold[7:0] <= access_data[7:0];
      end
      if (access_strobe[1]) begin
        hold_threshold[14:8] <= access_data[14:8];
      end
    end
  end

  // Tree masks live in the port groups. Byte b of TREE_MASK[t][h] is group
  // 4h+b, so each group takes the strobe of its own byte.
  always_ff @(posedge clock) begin
    if (reset) begin
      mask_write <= '0;
    end else begin
      for (int g = 0; g < 8; g++) begin
        mask_write[g] <= write_step & select_tree_mask & (mask_half == g[2]) & access_strobe[g[1:0]];
      end
    end
  end

  assign mask_tree = read_tree;
  assign mask_data = {access_data, access_data};

  // ==========================================================================
  // Event counters
  // ==========================================================================

  logic        grant_event;
  logic        retire_event;
  logic        reject_event;
  logic [7:0]  telem_drop_events;
  logic [1:0]  stray_events;
  logic        drain_seen;
  logic        intake_waiting_seen;
  logic [10:0] outstanding_seen;
  logic [3:0]  telem_drop_total;
  logic [1:0]  stray_total;
  logic [31:0] grant_count;
  logic [31:0] retire_count;
  logic [31:0] telem_drop_count;
  logic [31:0] stray_count;
  logic [31:0] reject_count;

  // Arrival registers
  always_ff @(posedge clock) begin
    if (reset) begin
      grant_event         <= 1'b0;
      retire_event        <= 1'b0;
      reject_event        <= 1'b0;
      telem_drop_events   <= '0;
      stray_events        <= '0;
      drain_seen          <= 1'b0;
      intake_waiting_seen <= 1'b0;
      outstanding_seen    <= '0;
    end else begin
      grant_event         <= event_grant;
      retire_event        <= event_retire;
      reject_event        <= event_desc_reject;
      telem_drop_events   <= event_telem_drop;
      stray_events        <= event_stray;
      drain_seen          <= drain_active;
      intake_waiting_seen <= intake_waiting;
      outstanding_seen    <= outstanding_count;
    end
  end

  always_comb begin
    telem_drop_total = '0;
    for (int g = 0; g < 8; g++) begin
      telem_drop_total = telem_drop_total + 4'(telem_drop_events[g]);
    end
  end

  // Strays in the drain window are expected and not counted
  assign stray_total = drain_seen ? 2'd0 : 2'(stray_events[0]) + 2'(stray_events[1]);

  always_ff @(posedge clock) begin
    if (reset) begin
      grant_count      <= '0;
      retire_count     <= '0;
      telem_drop_count <= '0;
      stray_count      <= '0;
      reject_count     <= '0;
    end else begin
      grant_count      <= grant_count      + 32'(grant_event);
      retire_count     <= retire_count     + 32'(retire_event);
      telem_drop_count <= telem_drop_count + 32'(telem_drop_total);
      stray_count      <= stray_count      + 32'(stray_total);
      reject_count     <= reject_count     + 32'(reject_event);
    end
  end

  // ==========================================================================
  // Read path
  // ==========================================================================

  logic [31:0] status_word;
  logic [31:0] cost_word;
  logic [31:0] mask_word;
  logic [31:0] average_word;
  logic [31:0] local_value;
  logic [31:0] gathered_value;

  assign status_word  = {29'd0, intake_waiting_seen, rate_seen, drain_seen};
  assign cost_word    = {15'd0, tree_empty[cost_tree], 4'd0, tree_cost[12*cost_tree +: 12]};
  assign mask_word    = group_read_mask[32*mask_half +: 32];
  assign average_word = {20'd0, group_read_average[12*read_port[5:3] +: 12]};

  // Registers in this block
  always_ff @(posedge clock) begin
    if (access_stage[2]) begin
      local_value <= ({32{select_identity}}    & IDENTITY)
                   | ({32{select_capability}}  & CAPABILITY)
                   | ({32{select_control}}     & {30'd0, average_shift})
                   | ({32{select_threshold}}   & {17'd0, hold_threshold})
                   | ({32{select_status}}      & status_word)
                   | ({32{select_grants}}      & grant_count)
                   | ({32{select_retires}}     & retire_count)
                   | ({32{select_telem_drops}} & telem_drop_count)
                   | ({32{select_strays}}      & stray_count)
                   | ({32{select_rejects}}     & reject_count)
                   | ({32{select_outstanding}} & {21'd0, outstanding_seen})
                   | ({32{select_cost}}        & cost_word);
    end
  end

  // Registered read ports of the other units
  always_ff @(posedge clock) begin
    if (access_stage[3]) begin
      gathered_value <= local_value
                      | ({32{select_active}}    & read_active)
                      | ({32{select_tree_mask}} & mask_word)
                      | ({32{select_average}}   & average_word);
    end
  end

  // ==========================================================================
  // Acknowledge
  // ==========================================================================

  always_ff @(posedge clock) begin
    if (reset) begin
      bridge_acknowledge <= 1'b0;
    end else if (access_stage[4]) begin
      bridge_acknowledge <= 1'b1;
    end else if (~request_seen) begin
      bridge_acknowledge <= 1'b0;
    end
  end

  // The response has no reset. The bridge can still act on an acknowledge
  // that rst_n has already cleared here, for as long as its synchronizer
  // holds it, so the response must not change until the next access.
  always_ff @(posedge clock) begin
    if (access_stage[4] & ~reset) begin
      bridge_error     <= access_error;
      bridge_read_data <= access_error ? 32'd0 : gathered_value;
    end
  end

endmodule
