// ----------------------------------------------------------------------------
// csched_ack_merge.sv    Acknowledgement merge cache of one context bank
// ----------------------------------------------------------------------------

module csched_ack_merge (
  input  logic        clock,
  input  logic        reset,
  input  logic [1:0]  event_valid,
  input  logic [11:0] event_row,
  output logic [1:0]  event_accept,
  input  logic        prefetch_read,
  input  logic [5:0]  prefetch_row,
  output logic        take_port,
  output logic        read_enable,
  output logic [5:0]  read_row,
  input  logic [31:0] read_data,
  input  logic        write_block,
  output logic        write_enable,
  output logic [5:0]  write_row,
  output logic [15:0] write_acknowledged,
  output logic        retired_valid,
  output logic [5:0]  retired_row
);

  // Lowest set bit at or after a rotating start, one-hot
  function automatic logic [3:0] first_from(input logic [3:0] bits, input logic [1:0] start);
    first_from = 4'b0000;
    for (int offset = 3; offset >= 0; offset--) begin
      if (bits[start + 2'(offset)])
        first_from = 4'b0001 << (start + 2'(offset));
    end
  endfunction

  // ===========================================================================
  // Entries
  // ===========================================================================

  // An entry is waiting (valid, not known) until it holds the row's word H
  // acknowledged and total, then known. Pending counts are not yet in the macro.
  logic [3:0]       entry_valid;
  logic [3:0]       entry_known;
  logic [3:0][5:0]  entry_row;
  logic [3:0][15:0] entry_ack;
  logic [3:0][15:0] entry_total;
  logic [3:0][15:0] entry_pending;

  logic [3:0]       next_valid;
  logic [3:0]       next_known;
  logic [3:0][5:0]  next_row;
  logic [3:0][15:0] next_ack;
  logic [3:0][15:0] next_total;
  logic [3:0][15:0] next_pending;

  logic             last_read_valid;
  logic [5:0]       last_read_row;
  logic [1:0]       turn;

  // ===========================================================================
  // Event match and allocation
  // ===========================================================================

  logic [5:0]       row_0;
  logic [5:0]       row_1;
  logic [3:0]       hit_0;
  logic [3:0]       hit_1;
  logic             same_row;
  logic             miss_0;
  logic             miss_1;
  logic [3:0]       free;
  logic [3:0]       evictable;
  logic [7:0]       slot_order;
  logic             found_a;
  logic             found_b;
  logic [3:0]       slot_a;
  logic [3:0]       slot_b;
  logic [3:0]       allocate_a;
  logic [3:0]       allocate_b;
  logic [5:0]       new_row_a;
  logic [15:0]      new_count_a;
  logic [3:0][1:0]  increment;

  assign row_0 = event_row[5:0];
  assign row_1 = event_row[11:6];

  for (genvar e = 0; e < 4; e++) begin : match
    assign hit_0[e]     = event_valid[0] & entry_valid[e] & (entry_row[e] == row_0);
    assign hit_1[e]     = event_valid[1] & entry_valid[e] & (entry_row[e] == row_1);
    assign increment[e] = 2'(hit_0[e]) + 2'(hit_1[e]);
    assign free[e]      = ~entry_valid[e];
    assign evictable[e] = entry_valid[e] & entry_known[e] & (entry_pending[e] == 16'd0) & ~hit_0[e] & ~hit_1[e];
  end

  // Two events for one new collective share one entry
  assign same_row = event_valid[0] & event_valid[1] & (row_0 == row_1);
  assign miss_0   = event_valid[0] & ~|hit_0;
  assign miss_1   = event_valid[1] & ~|hit_1 & ~same_row;

  // Free entries first, then known entries with nothing pending
  assign slot_order = {evictable, free};

  always_comb begin
    found_a = 1'b0;
    found_b = 1'b0;
    slot_a  = 4'b0000;
    slot_b  = 4'b0000;
    for (int position = 0; position < 8; position++) begin
      if (slot_order[position]) begin
        if (!found_a) begin
          found_a = 1'b1;
          slot_a  = 4'b0001 << (position % 4);
        end else if (!found_b) begin
          found_b = 1'b1;
          slot_b  = 4'b0001 << (position % 4);
        end
      end
    end
  end

  assign allocate_a  = ((miss_0 | miss_1) & found_a) ? slot_a : 4'b0000;
  assign allocate_b  = (miss_0 & miss_1 & found_b) ? slot_b : 4'b0000;
  assign new_row_a   = miss_0 ? row_0 : row_1;
  assign new_count_a = (miss_0 & same_row) ? 16'd2 : 16'd1;

  // An event without an entry stays at the head of its queue
  assign event_accept[0] = event_valid[0] & (|hit_0 | (miss_0 & found_a));
  assign event_accept[1] = same_row ? event_accept[0] : (event_valid[1] & (|hit_1 | (miss_1 & (miss_0 ? found_b : found_a))));

  // ===========================================================================
  // Word H read
  // ===========================================================================

  logic [3:0]  arriving;
  logic [3:0]  readable;
  logic [3:0]  starved;
  logic [3:0]  urgent;
  logic [3:0]  read_select;
  logic [5:0]  own_row;
  logic [15:0] read_acknowledged;
  logic [15:0] read_total;

  // A read issued in or after the cycle an entry was allocated sees every
  // earlier write of that row. The previous entry of the collective had
  // nothing pending when it was evicted, so its last write was decided at
  // least one cycle before the eviction and landed at the eviction edge at
  // the latest. A new entry is allocated only after that edge. Prefetch data
  // is therefore as fresh as a read of the entry's own.
  for (genvar e = 0; e < 4; e++) begin : arrival
    assign arriving[e] = entry_valid[e] & ~entry_known[e] & last_read_valid & (entry_row[e] == last_read_row);
    assign readable[e] = entry_valid[e] & ~entry_known[e] & ~arriving[e];
  end

  // An entry refused 15 times in a row goes ahead of the others, so that the
  // cycle claimed for it is not spent on another entry
  assign urgent      = readable & starved;
  assign read_select = first_from((|urgent) ? urgent : readable, turn);

  always_comb begin
    own_row = '0;
    for (int e = 0; e < 4; e++) begin
      if (read_select[e])
        own_row = entry_row[e];
    end
  end

  assign read_acknowledged = read_data[15:0];
  assign read_total        = read_data[31:16];
  assign read_enable       = prefetch_read | (|readable);
  assign read_row          = prefetch_read ? prefetch_row : own_row;

  always_ff @(posedge clock) begin
    if (reset)
      last_read_valid <= 1'b0;
    else
      last_read_valid <= read_enable;
  end

  always_ff @(posedge clock) begin
    last_read_row <= read_row;
  end

  // ===========================================================================
  // Acknowledged update
  // ===========================================================================

  logic [3:0]       writable;
  logic [3:0]       write_select;
  logic             write_now;
  logic [3:0][15:0] entry_sum;
  logic [3:0]       entry_reached;
  logic [5:0]       select_row;
  logic [15:0]      select_sum;
  logic             reached;

  // Sums and retire compares are formed for every entry from its own flops,
  // so the write select only picks a finished result
  for (genvar e = 0; e < 4; e++) begin : dirty
    assign writable[e]      = entry_valid[e] & entry_known[e] & (entry_pending[e] != 16'd0) & ~write_block;
    assign entry_sum[e]     = entry_ack[e] + entry_pending[e];
    assign entry_reached[e] = entry_sum[e] == entry_total[e];
  end

  assign write_select = first_from(writable, turn);
  assign write_now    = |writable;
  assign reached      = |(write_select & entry_reached);

  always_comb begin
    select_row = '0;
    select_sum = '0;
    for (int e = 0; e < 4; e++) begin
      if (write_select[e]) begin
        select_row = entry_row[e];
        select_sum = entry_sum[e];
      end
    end
  end

  // Write and retire go out registered, one cycle after the entry takes the sum
  always_ff @(posedge clock) begin
    if (reset) begin
      write_enable  <= 1'b0;
      retired_valid <= 1'b0;
    end else begin
      write_enable  <= write_now;
      retired_valid <= write_now & reached;
    end
  end

  always_ff @(posedge clock) begin
    write_row          <= select_row;
    write_acknowledged <= select_sum;
    retired_row        <= select_row;
  end

  // ===========================================================================
  // Entry next state
  // ===========================================================================

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      next_valid[e]   = entry_valid[e];
      next_known[e]   = entry_known[e];
      next_row[e]     = entry_row[e];
      next_ack[e]     = entry_ack[e];
      next_total[e]   = entry_total[e];
      next_pending[e] = entry_pending[e] + 16'(increment[e]);

      if (write_select[e]) begin
        next_ack[e]     = entry_sum[e];
        next_pending[e] = 16'(increment[e]);
        if (entry_reached[e])
          next_valid[e] = 1'b0;
      end

      if (arriving[e]) begin
        next_known[e] = 1'b1;
        next_ack[e]   = read_acknowledged;
        next_total[e] = read_total;
      end

      if (allocate_a[e]) begin
        next_valid[e]   = 1'b1;
        next_known[e]   = 1'b0;
        next_row[e]     = new_row_a;
        next_pending[e] = new_count_a;
      end

      if (allocate_b[e]) begin
        next_valid[e]   = 1'b1;
        next_known[e]   = 1'b0;
        next_row[e]     = row_1;
        next_pending[e] = 16'd1;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      entry_valid <= 4'b0000;
      entry_known <= 4'b0000;
      turn        <= 2'd0;
    end else begin
      entry_valid <= next_valid;
      entry_known <= next_known;
      turn        <= turn + 2'd1;
    end
  end

  always_ff @(posedge clock) begin
    entry_row     <= next_row;
    entry_ack     <= next_ack;
    entry_total   <= next_total;
    entry_pending <= next_pending;
  end

  // ===========================================================================
  // Read port claim
  // ===========================================================================

  logic [3:0]      refused;
  logic [3:0]      passed;
  logic [3:0][3:0] refusal_count;
  logic            full_claim;
  logic            starved_claim;

  // Refusal runs
  // Being passed over for another entry of the cache also counts as a
  // refusal, so a run ends only when the entry itself is read.
  for (genvar e = 0; e < 4; e++) begin : claim
    assign refused[e] = readable[e] & prefetch_read & (entry_row[e] != prefetch_row);
    assign passed[e]  = readable[e] & ~prefetch_read & ~read_select[e];
    assign starved[e] = refusal_count[e] == 4'd15;

    always_ff @(posedge clock) begin
      if (reset)
        refusal_count[e] <= 4'd0;
      else if (!(refused[e] || passed[e]))
        refusal_count[e] <= 4'd0;
      else if (!starved[e])
        refusal_count[e] <= refusal_count[e] + 4'd1;
    end
  end

  // The prefetch keeps first claim. The cache takes the next cycle once the
  // prefetch refuses a waiting entry while all four entries are in use, or
  // for the 16th time in a row. Without the second case an entry of a cache
  // with room to spare can wait as long as the prefetch keeps to its bank.
  assign full_claim    = (&next_valid) & (|refused);
  assign starved_claim = |(refused & starved);

  always_ff @(posedge clock) begin
    if (reset)
      take_port <= 1'b0;
    else
      take_port <= full_claim | starved_claim;
  end

endmodule
