// ----------------------------------------------------------------------------
// csched_tracker.sv    Chunk tracker, tag state and retire pipes
// ----------------------------------------------------------------------------

module csched_tracker #(
  parameter int DRAIN_CYCLES = 256
) (
  input  logic        clock,
  input  logic        reset,
  input  logic        cmpl0_valid,
  input  logic [9:0]  cmpl0_tag,
  input  logic        cmpl1_valid,
  input  logic [9:0]  cmpl1_tag,
  output logic        tag_available,
  output logic [9:0]  free_tag,
  input  logic        tag_allocate,
  input  logic [7:0]  entry_collective,
  input  logic [3:0]  entry_tree,
  input  logic [15:0] entry_sequence,
  output logic [1:0]  retire_valid,
  output logic [15:0] retire_collective,
  input  logic [1:0]  retire_ready,
  output logic        drain_active,
  output logic [1:0]  event_stray,
  output logic [10:0] outstanding_count
);

  localparam int DRAIN_BITS = $clog2(DRAIN_CYCLES + 1);

  // ===========================================================================
  // Drain window
  // ===========================================================================

  logic [DRAIN_BITS-1:0] drain_left;

  always_ff @(posedge clock) begin
    if (reset) begin
      drain_active <= 1'b1;
      drain_left   <= DRAIN_BITS'(DRAIN_CYCLES - 1);
    end else if (drain_left != '0) begin
      drain_left   <= drain_left - 1'b1;
    end else begin
      drain_active <= 1'b0;
    end
  end

  // ===========================================================================
  // Completion input
  // ===========================================================================

  logic       completion_valid [2];
  logic [9:0] completion_tag   [2];

  always_ff @(posedge clock) begin
    if (reset) begin
      completion_valid[0] <= 1'b0;
      completion_valid[1] <= 1'b0;
    end else begin
      completion_valid[0] <= cmpl0_valid & ~drain_active;
      completion_valid[1] <= cmpl1_valid & ~drain_active;
    end
  end

  always_ff @(posedge clock) begin
    completion_tag[0] <= cmpl0_tag;
    completion_tag[1] <= cmpl1_tag;
  end

  // ===========================================================================
  // Tag banks
  // ===========================================================================

  logic [3:0]      bank_free_valid;
  logic [3:0][7:0] bank_free_row;
  logic [3:0]      bank_done_valid;
  logic [3:0][7:0] bank_done_row;
  logic [3:0]      bank_pending_0;
  logic [3:0]      bank_pending_1;
  logic [3:0]      bank_reserve;
  logic [3:0]      bank_release;
  logic [3:0][1:0] bank_complete;
  logic [1:0]      accept;
  logic [1:0]      reserved;

  logic            out_valid;
  logic [9:0]      out_tag;
  logic            out_taken;

  // A tag moved into the lookahead is marked outstanding one cycle later, from
  // registers, which keeps tag_allocate off the 1,024 state flops. The bank
  // takes the completion state check itself, row by row.
  for (genvar b = 0; b < 4; b++) begin : tag_bank
    assign bank_complete[b][0] = completion_valid[0] & ~reserved[0] & (completion_tag[0][9:8] == 2'(b));
    assign bank_complete[b][1] = completion_valid[1] & ~reserved[1] & (completion_tag[1][9:8] == 2'(b));

    csched_tag_bank u_state (
      .clock          (clock),
      .reset          (reset),
      .reserve        (bank_reserve[b]),
      .release_done   (bank_release[b]),
      .complete       (bank_complete[b]),
      .complete_row   ({completion_tag[1][7:0], completion_tag[0][7:0]}),
      .lookup_row     ({completion_tag[1][7:0], completion_tag[0][7:0]}),
      .lookup_pending ({bank_pending_1[b], bank_pending_0[b]}),
      .free_valid     (bank_free_valid[b]),
      .free_row       (bank_free_row[b]),
      .done_valid     (bank_done_valid[b]),
      .done_row       (bank_done_row[b])
    );
  end

  // ===========================================================================
  // Completion check
  // ===========================================================================

  logic [1:0] pending;
  logic       same_tag;

  assign pending[0] = bank_pending_0[completion_tag[0][9:8]];
  assign pending[1] = bank_pending_1[completion_tag[1][9:8]];

  // The tag waiting in the lookahead is marked outstanding before any grant
  // carries it, so a completion for it is stray
  assign reserved[0] = out_valid & (out_tag == completion_tag[0]);
  assign reserved[1] = out_valid & (out_tag == completion_tag[1]);

  assign same_tag  = completion_valid[0] & (completion_tag[0] == completion_tag[1]);
  assign accept[0] = completion_valid[0] & pending[0] & ~reserved[0];
  assign accept[1] = completion_valid[1] & pending[1] & ~reserved[1] & ~same_tag;

  always_ff @(posedge clock) begin
    if (reset)
      event_stray <= 2'b00;
    else
      event_stray <= {completion_valid[1] & ~accept[1], completion_valid[0] & ~accept[0]};
  end

  // ===========================================================================
  // Free-tag lookahead
  // ===========================================================================

  logic       allocate;
  logic       refill;
  logic [1:0] last_bank;
  logic       next_found;
  logic [1:0] next_bank;

  assign allocate = tag_allocate & out_valid;
  assign refill   = allocate | ~out_valid;

  // Banks are taken in turn after the last one used. That bank comes last and
  // is skipped for one cycle after a load, while its candidate still shows the
  // tag that was just moved into the lookahead.
  always_comb begin
    next_found = 1'b0;
    next_bank  = last_bank;
    for (int offset = 4; offset >= 1; offset--) begin
      if (bank_free_valid[last_bank + 2'(offset)] && !(offset == 4 && out_taken)) begin
        next_found = 1'b1;
        next_bank  = last_bank + 2'(offset);
      end
    end
  end

  // The bank of each load is registered per bank, which keeps the bank
  // compare of out_tag off the reserve decoders ahead of the free search
  always_ff @(posedge clock) begin
    if (reset) begin
      out_valid    <= 1'b0;
      out_taken    <= 1'b0;
      bank_reserve <= '0;
      last_bank    <= 2'd3;
    end else begin
      out_taken    <= refill & next_found;
      bank_reserve <= {4{refill & next_found}} & (4'b0001 << next_bank);
      if (refill) begin
        out_valid <= next_found;
      end
      if (refill && next_found) begin
        last_bank <= next_bank;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (refill && next_found)
      out_tag <= {next_bank, bank_free_row[next_bank]};
  end

  assign tag_available = out_valid;
  assign free_tag      = out_tag;

  // ===========================================================================
  // Entry write
  // ===========================================================================

  logic [3:0]  write_bank;
  logic [7:0]  write_row;
  logic [33:0] write_entry;

  // One-hot bank of the entry write, registered with the entry
  always_ff @(posedge clock) begin
    if (reset)
      write_bank <= 4'b0000;
    else
      write_bank <= {4{allocate}} & (4'b0001 << out_tag[9:8]);
  end

  always_ff @(posedge clock) begin
    write_row   <= out_tag[7:0];
    write_entry <= {6'd0, entry_sequence, entry_tree, entry_collective};
  end

  // ===========================================================================
  // Retire pick
  // ===========================================================================

  logic       retire_turn;
  logic [3:0] eligible;
  logic [1:0] pipe_ready;
  logic [1:0] pipe_pick;
  logic [1:0] pipe_bank [2];

  always_ff @(posedge clock) begin
    if (reset)
      retire_turn <= 1'b0;
    else
      retire_turn <= ~retire_turn;
  end

  // The bank under the entry write cannot be read in the same cycle
  assign eligible = bank_done_valid & ~write_bank;

  // Pipe p serves banks 2p and 2p+1, taking turns when both are eligible.
  // Allocation rotates over all four banks, so each pipe sees half the load.
  for (genvar p = 0; p < 2; p++) begin : pick
    logic even;
    logic odd;
    logic take_odd;

    assign even         = eligible[2*p];
    assign odd          = eligible[2*p+1];
    assign take_odd     = odd & (~even | retire_turn);
    assign pipe_pick[p] = pipe_ready[p] & (even | odd);
    assign pipe_bank[p] = {1'(p), take_odd};
  end

  assign bank_release[0] = pipe_pick[0] & (pipe_bank[0] == 2'd0);
  assign bank_release[1] = pipe_pick[0] & (pipe_bank[0] == 2'd1);
  assign bank_release[2] = pipe_pick[1] & (pipe_bank[1] == 2'd2);
  assign bank_release[3] = pipe_pick[1] & (pipe_bank[1] == 2'd3);

  // ===========================================================================
  // Entry RAMs
  // ===========================================================================

  logic [31:0] bank_collective;

  for (genvar b = 0; b < 4; b++) begin : entry_bank
    logic        write_here;
    logic [7:0]  address;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [33:0] read_data;
    /* verilator lint_on UNUSEDSIGNAL */

    assign write_here = write_bank[b];
    assign address    = write_here ? write_row : bank_done_row[b];

    csched_ram_256x34 u_entries (
      .clock        (clock),
      .enable       (write_here | bank_release[b]),
      .write_enable (write_here),
      .address      (address),
      .write_data   (write_entry),
      .read_data    (read_data)
    );

    assign bank_collective[8*b +: 8] = read_data[7:0];
  end

  // ===========================================================================
  // Retire pipes
  // ===========================================================================

  for (genvar p = 0; p < 2; p++) begin : retire_pipe
    csched_retire_pipe u_pipe (
      .clock             (clock),
      .reset             (reset),
      .pick_ready        (pipe_ready[p]),
      .pick              (pipe_pick[p]),
      .pick_bank         (pipe_bank[p]),
      .bank_collective   (bank_collective),
      .retire_valid      (retire_valid[p]),
      .retire_collective (retire_collective[8*p +: 8]),
      .retire_ready      (retire_ready[p])
    );
  end

  // ===========================================================================
  // Outstanding count
  // ===========================================================================

  always_ff @(posedge clock) begin
    if (reset)
      outstanding_count <= 11'd0;
    else
      outstanding_count <= outstanding_count + 11'(allocate) - 11'(pipe_pick[0]) - 11'(pipe_pick[1]);
  end

endmodule
