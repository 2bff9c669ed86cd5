// Stream bases, slots and priority counters, with the T4 base compare and the T5 allocation.
module l1pf_stream_table #(
  parameter int STREAMS = 16
) (
  input  logic                            clk,
  input  logic                            core_reset,
  input  logic                            test_enable,

  // candidates
  input  logic                            t4_valid,
  input  logic [41:0]                     t4_line,
  input  logic                            t5_valid,
  input  logic [41:0]                     t5_line,

  // table contents
  output logic [STREAMS-1:0][31:0]        base_high,
  output logic [STREAMS-1:0][31:0]        base_next,    // base_high plus one
  output logic [STREAMS*8-1:0][9:0]       slot_low,
  output logic [STREAMS*8-1:0]            slot_upper,   // line in the block after the base's
  output logic [STREAMS*8-1:0]            slot_ready,
  output logic [STREAMS*8-1:0]            slot_busy,    // any state but free
  output logic [STREAMS*8-1:0]            slot_pending,
  output logic [STREAMS-1:0][STREAMS-1:0] counter_lower,
  output logic [STREAMS-1:0]              base_valid,    // stream_valid a cycle late, as the bases show it

  // lookups
  input  logic [STREAMS*8-1:0]            grant_slots,
  input  logic [STREAMS-1:0]              grant_lane0,
  input  logic [STREAMS-1:0]              grant_lane1,
  input  logic [STREAMS-1:0]              lookup_streams, // streams that a lookup in LK2 may hit
  input  logic [STREAMS-1:0]              lookup_named,   // streams with a slot that holds a line looked up in LK2

  // invalidation
  input  logic [STREAMS*8-1:0]            inval_slots,

  // candidate leaving T5, to issue in T6
  output logic                            direct_valid,
  output logic [6:0]                      direct_index,
  output logic [41:0]                     direct_line,

  // issue
  input  logic                            issue_valid,
  input  logic [6:0]                      issue_index,
  input  logic [4:0]                      issue_id,

  // fill
  input  logic [6:0]                      fill_index,
  input  logic [4:0]                      fill_id,
  output logic                            fill_holds,
  input  logic                            fill_complete,
  output logic                            fill_written,  // last cycle's beat-1 write won

  // delivery
  input  logic                            unlock_valid,
  input  logic [6:0]                      unlock_index,

  output logic                            event_cand_drop
);

  localparam int SLOTS = STREAMS * 8;

  localparam logic [1:0] FREE      = 2'd0;
  localparam logic [1:0] PENDING   = 2'd1;
  localparam logic [1:0] REQUESTED = 2'd2;
  localparam logic [1:0] READY     = 2'd3;

  // lowest set bit, one-hot
  function automatic logic [127:0] first_set(input logic [127:0] bits);
    logic [127:0] below;
    below = bits << 1;
    for (int step = 1; step < 128; step = step * 2) begin
      below = below | (below << step);
    end
    return bits & ~below;
  endfunction

  function automatic logic [6:0] encode(input logic [127:0] one_hot);
    logic [6:0] index;
    index = '0;
    for (int position = 0; position < 128; position++) begin
      if (one_hot[position]) begin
        index = index | 7'(position);
      end
    end
    return index;
  endfunction

  // Plus one with a prefix AND of the lower bits, to keep the carry out of a ripple chain.
  function automatic logic [31:0] plus_one(input logic [31:0] value);
    logic [31:0] lower_set;
    lower_set = (value << 1) | 32'd1;
    for (int step = 1; step < 32; step = step * 2) begin
      lower_set = lower_set & ((lower_set << step) | ((32'd1 << step) - 32'd1));
    end
    return value ^ lower_set;
  endfunction

  logic [STREAMS-1:0][9:0] base_low;
  logic [STREAMS-1:0]      stream_valid;             // base written since the core reset
  logic [SLOTS-1:0][1:0]   slot_state;
  logic [SLOTS-1:0][4:0]   slot_id;
  logic [SLOTS-1:0]        slot_lock;
  logic [STREAMS-1:0][3:0] counter;
  logic [STREAMS-1:0]      reallocated;              // stream reallocated at the last edge
  logic [31:0]             direct_next;              // direct_line's upper bits plus one
  logic                    direct_upper;             // slot bit of the direct line
  logic [SLOTS-1:0]        line_pending;             // slot line written at the next edge

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot_view
    assign slot_ready[slot]   = (slot_state[slot] == READY);
    assign slot_busy[slot]    = (slot_state[slot] != FREE);
    assign slot_pending[slot] = (slot_state[slot] == PENDING);
  end

  // COUNTER ORDER
  for (genvar row = 0; row < STREAMS; row++) begin : g_order_row
    for (genvar column = 0; column < STREAMS; column++) begin : g_order_column
      assign counter_lower[row][column] = (counter[row] < counter[column]);
    end
  end

  // T4 BASE COMPARE
  // The candidate is compared with every base and with the line in T5, which may become a base at this
  // edge. T5 picks the forwarded result for the stream that it reallocated. The lower 10 bits are compared
  // with every slot here as well, and T5 checks the one slot written at this edge against its line.
  // Bases and slot lines land one edge after T5, so the write still pending from the last T5 decision is
  // compared from the direct registers in place of the stream or slot that it goes to.
  logic [31:0]        t4_high;
  logic [31:0]        t5_next;
  logic [STREAMS-1:0] t4_same;
  logic [STREAMS-1:0] t4_next;
  logic [STREAMS-1:0] t4_wrap;
  logic               written_same;
  logic               written_next;
  logic               written_wrap;
  logic               written_low;
  logic               forward_same;
  logic               forward_next;
  logic               forward_wrap;
  logic               t4_clk;

  assign t4_high = t4_line[41:10];
  assign t5_next = plus_one(t5_line[41:10]);

  assign written_same = (t4_high == direct_line[41:10]);
  assign written_next = (t4_high == direct_next);
  assign written_wrap = (t4_line[9:0] < direct_line[9:0]);
  assign written_low  = (t4_line[9:0] == direct_line[9:0]);

  for (genvar stream = 0; stream < STREAMS; stream++) begin : g_t4
    assign t4_same[stream] = reallocated[stream] ? written_same : (t4_high == base_high[stream]);
    assign t4_next[stream] = reallocated[stream] ? written_next : (t4_high == base_next[stream]);
    assign t4_wrap[stream] = reallocated[stream] ? written_wrap : (t4_line[9:0] < base_low[stream]);
  end

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_pending
    assign line_pending[slot] = direct_valid & (direct_index == 7'(slot));
  end

  assign forward_same = (t4_high == t5_line[41:10]);
  assign forward_next = (t4_high == t5_next);
  assign forward_wrap = (t4_line[9:0] < t5_line[9:0]);

  l1pf_clock_gate u_t4_gate (
    .clk         (clk),
    .enable      (t4_valid),
    .test_enable (test_enable),
    .gated_clk   (t4_clk)
  );

  logic [STREAMS-1:0] stage_same;
  logic [STREAMS-1:0] stage_next;
  logic [STREAMS-1:0] stage_wrap;
  logic [SLOTS-1:0]   stage_low_match;
  logic               stage_forward_same;
  logic               stage_forward_next;
  logic               stage_forward_wrap;

  always_ff @(posedge t4_clk) begin
    stage_same         <= t4_same;
    stage_next         <= t4_next;
    stage_wrap         <= t4_wrap;
    for (int slot = 0; slot < SLOTS; slot++) begin
      stage_low_match[slot] <= line_pending[slot] ? written_low : (slot_low[slot] == t4_line[9:0]);
    end
    stage_forward_same <= forward_same;
    stage_forward_next <= forward_next;
    stage_forward_wrap <= forward_wrap;
  end

  // T5 MATCH
  logic [STREAMS-1:0] same_high;
  logic [STREAMS-1:0] next_high;
  logic [STREAMS-1:0] in_range;
  logic [STREAMS-1:0] range_upper;
  logic [SLOTS-1:0]   holds_line;
  logic               duplicate;
  logic               direct_same;

  for (genvar stream = 0; stream < STREAMS; stream++) begin : g_t5_range
    logic wrap;

    assign same_high[stream]   = reallocated[stream] ? stage_forward_same : stage_same[stream];
    assign next_high[stream]   = reallocated[stream] ? stage_forward_next : stage_next[stream];
    assign wrap                = reallocated[stream] ? stage_forward_wrap : stage_wrap[stream];
    assign range_upper[stream] = next_high[stream] & wrap;
    assign in_range[stream]    = stream_valid[stream] & (range_upper[stream] | (same_high[stream] & ~wrap));
  end

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_t5_holds
    assign holds_line[slot] = slot_busy[slot]
                            & stage_low_match[slot]
                            & ~line_pending[slot]
                            & (slot_upper[slot] ? next_high[slot / 8] : same_high[slot / 8]);
  end

  assign direct_same = direct_valid & (direct_line == t5_line);
  assign duplicate   = (|holds_line) | direct_same;

  // T5 SLOT CHOICE
  logic [SLOTS-1:0]      slot_open;
  logic [SLOTS-1:0]      first_open;
  logic [STREAMS-1:0]    stream_open;
  logic [STREAMS-1:0]    place_stream;
  logic [SLOTS-1:0]      place;
  logic                  allocate;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_open
    assign slot_open[slot] = (slot_state[slot] == FREE) & ~slot_lock[slot];
  end

  for (genvar stream = 0; stream < STREAMS; stream++) begin : g_first_open
    assign first_open[stream*8 +: 8] = 8'(first_set(128'(slot_open[stream*8 +: 8])));
    assign stream_open[stream]       = in_range[stream] & (|slot_open[stream*8 +: 8]);
  end

  assign place_stream = STREAMS'(first_set(128'(stream_open)));
  assign allocate     = t5_valid & ~duplicate & (|stream_open);

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_place
    assign place[slot] = allocate & place_stream[slot / 8] & first_open[slot];
  end

  // T5 VICTIM
  // A stream with a locked slot is never a victim, nor is one that a lookup in LK2 may hit in this cycle.
  // The second comes from LK1's stream compare and not from the grant, which arrives too late for T5.
  // A candidate that some range holds, with no open slot in any of those streams, reallocates the
  // lowest-numbered of them whose eight slots are all ready and none of whose lines a lookup in LK2 names.
  // For a full stream that is the LK2 slot match before the credits, so a lookup elsewhere in the stream's
  // region holds nothing up. A ready slot is never locked, since the grant frees it as it sets the lock.
  logic [STREAMS-1:0] stream_locked;
  logic [STREAMS-1:0] eligible;
  logic [STREAMS-1:0] victim;
  logic [STREAMS-1:0] stream_full;
  logic [STREAMS-1:0] reclaimable;
  logic [STREAMS-1:0] chosen;
  logic               reallocate;
  logic [STREAMS-1:0] reallocate_stream;
  logic [3:0]         victim_pointer;

  for (genvar stream = 0; stream < STREAMS; stream++) begin : g_victim
    logic [STREAMS-1:0] beaten;

    assign stream_locked[stream] = |slot_lock[stream*8 +: 8];
    assign eligible[stream]      = ~stream_locked[stream] & ~lookup_streams[stream];

    // Equal counters go to the stream that comes first from the pointer on, so that streams whose counters
    // have all decayed to zero are reused in turn rather than always the lowest-numbered.
    for (genvar other = 0; other < STREAMS; other++) begin : g_other
      if (other == stream) begin : g_self
        assign beaten[other] = 1'b0;
      end else if (other < stream) begin : g_below
        logic first;

        assign first         = ~((victim_pointer > 4'(other)) & (victim_pointer <= 4'(stream)));
        assign beaten[other] = eligible[other] & (counter_lower[other][stream] | (~counter_lower[stream][other] & first));
      end else begin : g_above
        logic first;

        assign first         = (victim_pointer > 4'(stream)) & (victim_pointer <= 4'(other));
        assign beaten[other] = eligible[other] & (counter_lower[other][stream] | (~counter_lower[stream][other] & first));
      end
    end

    assign victim[stream]      = eligible[stream] & ~(|beaten);
    assign stream_full[stream] = &slot_ready[stream*8 +: 8];
  end

  assign reclaimable       = in_range & stream_full & ~lookup_named;
  assign chosen            = (|in_range) ? STREAMS'(first_set(128'(reclaimable))) : victim;
  assign reallocate        = t5_valid & ~duplicate
                           & ((~(|in_range) & (|eligible)) | (~(|stream_open) & (|reclaimable)));
  assign reallocate_stream = reallocate ? chosen : '0;

  // T5 RESULT
  logic [3:0] victim_index;
  logic [6:0] place_index;
  logic       direct_clk;

  assign victim_index = 4'(encode(128'(chosen)));
  assign place_index  = encode(128'(place));

  // VICTIM POINTER
  always_ff @(posedge clk) begin
    if (core_reset) begin
      victim_pointer <= 4'd0;
    end else if (reallocate) begin
      victim_pointer <= (victim_index == 4'(STREAMS - 1)) ? 4'd0 : victim_index + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      reallocated     <= '0;
      direct_valid    <= 1'b0;
      event_cand_drop <= 1'b0;
    end else begin
      reallocated     <= reallocate_stream;
      direct_valid    <= allocate | reallocate;
      event_cand_drop <= t5_valid & ~allocate & ~reallocate;
    end
  end

  // The T5 decision comes too late for a clock gate's enable, which is timed against the gate's early clock,
  // so the gates of T5's registers open on t5_valid and the decision selects the data.
  l1pf_clock_gate u_direct_gate (
    .clk         (clk),
    .enable      (t5_valid),
    .test_enable (test_enable),
    .gated_clk   (direct_clk)
  );

  always_ff @(posedge direct_clk) begin
    if (allocate | reallocate) begin
      direct_index <= reallocate ? {victim_index, 3'd0} : place_index;
      direct_line  <= t5_line;
      direct_next  <= t5_next;
      direct_upper <= allocate & (|(place_stream & range_upper));
    end
  end

  // PRIORITY COUNTERS
  // Hits reach the counters one cycle after their grant, which keeps the LK2 grant path off the counter
  // adders. A victim chosen in that cycle sees the count before the hit.
  logic [STREAMS-1:0] counted_lane0;
  logic [STREAMS-1:0] counted_lane1;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      counted_lane0 <= '0;
      counted_lane1 <= '0;
    end else begin
      counted_lane0 <= grant_lane0;
      counted_lane1 <= grant_lane1;
    end
  end

  for (genvar stream = 0; stream < STREAMS; stream++) begin : g_counter
    logic [4:0] raised;
    logic [4:0] lowered;

    assign raised  = 5'(counter[stream]) + 5'(counted_lane0[stream]) + 5'(counted_lane1[stream]);
    assign lowered = (reallocate && (raised != 5'd0)) ? raised - 5'd1 : raised;

    always_ff @(posedge clk) begin
      if (core_reset) begin
        counter[stream] <= 4'd0;
      end else if (reallocate_stream[stream]) begin
        counter[stream] <= 4'd4;
      end else if (lowered > 5'd15) begin
        counter[stream] <= 4'd15;
      end else begin
        counter[stream] <= lowered[3:0];
      end
    end
  end

  // BASES
  // Bases have no reset. A stream holds no range until its first reallocation.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      stream_valid <= '0;
      base_valid   <= '0;
    end else begin
      stream_valid <= stream_valid | reallocate_stream;
      base_valid   <= stream_valid;
    end
  end

  // TABLE WRITE
  // Bases and slot lines are written at the edge after T5, from the direct registers, so that the write
  // enables and the stream gates come from registers and the write has a whole cycle to reach every stream.
  // T4 and the invalidation match compare the pending write. The lookup lanes cannot see it: a slot written
  // late, and every slot of a reallocated stream, is free, pending or requested in LK2, never ready. Nor can
  // the background issue choice, because a write is pending only while direct_valid is high, and the direct
  // candidate then wins T6.
  logic [STREAMS-1:0] stream_clk;

  for (genvar stream = 0; stream < STREAMS; stream++) begin : g_base
    logic [31:0] high;
    logic [31:0] next;
    logic [9:0]  low;

    l1pf_clock_gate u_base_gate (
      .clk         (clk),
      .enable      (direct_valid & (direct_index[6:3] == 4'(stream))),
      .test_enable (test_enable),
      .gated_clk   (stream_clk[stream])
    );

    always_ff @(posedge stream_clk[stream]) begin
      if (reallocated[stream]) begin
        high <= direct_line[41:10];
        next <= direct_next;
        low  <= direct_line[9:0];
      end
    end

    assign base_high[stream] = high;
    assign base_next[stream] = next;
    assign base_low[stream]  = low;
  end

  // SLOT STATES
  // Same-cycle order: reallocation, invalidation, allocation, issue, fill, grant.
  logic [SLOTS-1:0] issue_hit;
  logic [SLOTS-1:0] fill_hit;
  logic [SLOTS-1:0] unlock_hit;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_state
    logic [9:0] low;
    logic       upper;
    logic [4:0] id;

    assign issue_hit[slot]  = issue_valid & (issue_index == 7'(slot));
    assign fill_hit[slot]   = fill_complete & fill_holds & (fill_index == 7'(slot));
    assign unlock_hit[slot] = unlock_valid & (unlock_index == 7'(slot));

    always_ff @(posedge clk) begin
      if (core_reset) begin
        slot_state[slot] <= FREE;
      end else if (reallocate_stream[slot / 8]) begin
        slot_state[slot] <= (slot % 8 == 0) ? PENDING : FREE;
      end else if (inval_slots[slot]) begin
        slot_state[slot] <= FREE;
      end else if (place[slot]) begin
        slot_state[slot] <= PENDING;
      end else if (issue_hit[slot]) begin
        slot_state[slot] <= REQUESTED;
      end else if (fill_hit[slot]) begin
        slot_state[slot] <= READY;
      end else if (grant_slots[slot]) begin
        slot_state[slot] <= FREE;
      end
    end

    always_ff @(posedge clk) begin
      if (core_reset) begin
        slot_lock[slot] <= 1'b0;
      end else if (grant_slots[slot]) begin
        slot_lock[slot] <= 1'b1;
      end else if (unlock_hit[slot]) begin
        slot_lock[slot] <= 1'b0;
      end
    end

    always_ff @(posedge stream_clk[slot / 8]) begin
      if (line_pending[slot]) begin
        low   <= direct_line[9:0];
        upper <= direct_upper;
      end
    end

    assign slot_low[slot]   = low;
    assign slot_upper[slot] = upper;

    // Five bits are too few for a gate of their own, and the issue grant comes late.
    always_ff @(posedge clk) begin
      if (issue_hit[slot]) begin
        id <= issue_id;
      end
    end

    assign slot_id[slot] = id;
  end

  // FILL CHECK
  // Whether the beat-1 write won its slot is read from the slot a cycle later, because a slot that held
  // the ID can only have become ready by that write.
  logic       fill_attempt;
  logic [6:0] fill_attempt_index;

  assign fill_holds = (slot_state[fill_index] == REQUESTED) & (slot_id[fill_index] == fill_id);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      fill_attempt <= 1'b0;
    end else begin
      fill_attempt <= fill_complete & fill_holds;
    end
  end

  always_ff @(posedge clk) begin
    fill_attempt_index <= fill_index;
  end

  assign fill_written = fill_attempt & slot_ready[fill_attempt_index];

endmodule
