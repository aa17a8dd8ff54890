// ----------------------------------------------------------------------------
// csched_tag_bank.sv    Tag state and candidates of one tracker bank
// ----------------------------------------------------------------------------

module csched_tag_bank (
  input  logic        clock,
  input  logic        reset,
  input  logic        reserve,
  input  logic        release_done,
  input  logic [1:0]  complete,
  input  logic [15:0] complete_row,
  input  logic [15:0] lookup_row,
  output logic [1:0]  lookup_pending,
  output logic        free_valid,
  output logic [7:0]  free_row,
  output logic        done_valid,
  output logic [7:0]  done_row
);

  logic [255:0] outstanding;
  logic [255:0] completed;
  logic [7:0]   reserve_row;
  logic [255:0] reserve_mask;
  logic [255:0] candidate_mask;
  logic [255:0] release_mask;
  logic [255:0] complete_mask_0;
  logic [255:0] complete_mask_1;
  logic [255:0] complete_mask;
  logic [255:0] free_search;
  logic [255:0] done_search;
  logic         free_found;
  logic [7:0]   free_index;
  logic         done_found;
  logic [7:0]   done_index;
  logic         done_advance;

  // ---------------------------------------------------------------------------
  // State update
  // ---------------------------------------------------------------------------

  // The row held one cycle is the one the lookahead took from this bank, so
  // the reserve needs no row from the tracker and stays a short local path.
  always_ff @(posedge clock)
    reserve_row <= free_row;

  csched_row_decoder u_reserve_decoder (
    .enable (reserve),
    .row    (reserve_row),
    .select (reserve_mask)
  );

  csched_row_decoder u_candidate_decoder (
    .enable (done_valid),
    .row    (done_row),
    .select (candidate_mask)
  );

  csched_row_decoder u_complete_decoder_0 (
    .enable (complete[0]),
    .row    (complete_row[7:0]),
    .select (complete_mask_0)
  );

  csched_row_decoder u_complete_decoder_1 (
    .enable (complete[1]),
    .row    (complete_row[15:8]),
    .select (complete_mask_1)
  );

  assign complete_mask = complete_mask_0 | complete_mask_1;
  assign release_mask  = candidate_mask & {256{release_done}};

  // Reserve only meets a free tag and release only a completed one, so the
  // set and clear terms never address the same row. A completion is gated by
  // its own row's outstanding bit here instead of by the 256-way lookup, which
  // keeps that lookup off the path into the 256 flops. Setting a bit that is
  // already set changes nothing, so a duplicate needs no gating.
  always_ff @(posedge clock) begin
    if (reset) begin
      outstanding <= '0;
      completed   <= '0;
    end else begin
      outstanding <= (outstanding | reserve_mask) & ~release_mask;
      completed   <= (completed | (complete_mask & outstanding)) & ~release_mask;
    end
  end

  // ---------------------------------------------------------------------------
  // Completion lookup
  // ---------------------------------------------------------------------------

  for (genvar port = 0; port < 2; port++) begin : lookup
    logic [7:0] row;

    assign row                  = lookup_row[8*port +: 8];
    assign lookup_pending[port] = outstanding[row] & ~completed[row];
  end

  // ---------------------------------------------------------------------------
  // Candidates
  // ---------------------------------------------------------------------------

  // The masks drop the tag taken in this cycle, whose state bit changes only
  // at the clock edge, so a candidate is never handed out twice. The done
  // search always skips the current candidate, which is held until released,
  // so the retire pick only selects the result and stays off the search path.
  assign free_search = ~outstanding & ~reserve_mask;
  assign done_search = completed & ~candidate_mask;

  csched_find_first #(.WIDTH(256)) u_free_first (
    .bits  (free_search),
    .found (free_found),
    .index (free_index)
  );

  csched_find_first #(.WIDTH(256)) u_done_first (
    .bits  (done_search),
    .found (done_found),
    .index (done_index)
  );

  assign done_advance = release_done | ~done_valid;

  always_ff @(posedge clock) begin
    if (reset) begin
      free_valid <= 1'b0;
      done_valid <= 1'b0;
    end else begin
      free_valid <= free_found;
      if (done_advance)
        done_valid <= done_found;
    end
  end

  always_ff @(posedge clock) begin
    free_row <= free_index;
    if (done_advance)
      done_row <= done_index;
  end

endmodule
