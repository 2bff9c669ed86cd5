// Two L1 lookup lanes, from the input registers to the response and the hit-queue push.
module l1pf_lookup #(
  parameter int STREAMS = 16
) (
  input  logic                      clk,
  input  logic                      core_reset,
  input  logic                      test_enable,

  // L1 lookup port
  input  logic                      lookup0_valid,
  input  logic [41:0]               lookup0_line,
  input  logic                      lookup1_valid,
  input  logic [41:0]               lookup1_line,
  output logic                      lookup0_resp_valid,
  output logic                      lookup0_resp_hit,
  output logic                      lookup1_resp_valid,
  output logic                      lookup1_resp_hit,

  input  logic                      ctrl_lookup_en,

  // stream table
  input  logic [STREAMS-1:0][31:0]  base_high,
  input  logic [STREAMS-1:0][31:0]  base_next,
  input  logic [STREAMS*8-1:0][9:0] slot_low,
  input  logic [STREAMS*8-1:0]      slot_upper,
  input  logic [STREAMS*8-1:0]      slot_ready,
  input  logic [STREAMS-1:0]        base_valid,
  output logic [STREAMS*8-1:0]      grant_slots,
  output logic [STREAMS-1:0]        grant_lane0,
  output logic [STREAMS-1:0]        grant_lane1,
  output logic [STREAMS-1:0]        lookup_streams,
  output logic [STREAMS-1:0]        lookup_named,

  // hit-queue credits
  input  logic                      credit_one,
  input  logic                      credit_two,
  output logic [1:0]                grant_count,

  // invalidation
  output logic [1:0][41:0]          lk2_line,
  input  logic [1:0]                inval_lk2,

  // hit-queue push
  output logic [1:0]                push_valid,
  output logic [1:0][41:0]          push_line,
  output logic [1:0][6:0]           push_index,
  output logic [1:0]                push_flag,

  output logic [1:0]                event_hit
);

  localparam int SLOTS = STREAMS * 8;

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

  // LK0
  // Raw input registers. A lookup caught by the core reset is dropped in LK1, using a copy of the reset
  // one cycle later, so that a lookup in the first cycle with rst_n sampled high gets no response.
  logic [1:0]       lk0_valid;
  logic [1:0][41:0] lk0_line;
  logic             reset_late;

  always_ff @(posedge clk) begin
    lk0_valid[0] <= lookup0_valid;
    lk0_valid[1] <= lookup1_valid;
    lk0_line[0]  <= lookup0_line;
    lk0_line[1]  <= lookup1_line;
    reset_late   <= core_reset;
  end

  // LK1
  // The upper 32 bits are compared with each base and with each base plus one, so that a range across a
  // multiple of 1024 lines needs no 42-bit subtract. The lower 10 bits are compared with every slot here
  // too. The table lands an edge after T5, so LK1 misses the writes of the last two T5 decisions. Those
  // slots are pending or requested in LK2, never ready, so LK2 needs no second look at them.
  // Each stream is also marked when one of its eight slots holds the lane's line, whether or not the slot
  // is ready. A stream whose slots are all ready in LK2 had none of them written since LK1 read them, so
  // for such a stream the mark is the LK2 slot match without the ready bits, taken from a register.
  logic [1:0]                lk1_valid;
  logic [1:0]                lk1_enable;
  logic                      lk1_pair;
  logic [1:0][STREAMS-1:0]   lk1_same;
  logic [1:0][STREAMS-1:0]   lk1_next;
  logic [1:0][SLOTS-1:0]     lk1_low_match;
  logic [1:0][STREAMS-1:0]   lk1_named;
  logic                      same_line;

  assign same_line = (lk0_line[0] == lk0_line[1]);

  always_ff @(posedge clk) begin
    if (core_reset | reset_late) begin
      lk1_valid  <= 2'b00;
      lk1_enable <= 2'b00;
      lk1_pair   <= 1'b0;
    end else begin
      lk1_valid  <= lk0_valid;
      lk1_enable <= lk0_valid & {2{ctrl_lookup_en}};
      lk1_pair   <= (&lk0_valid) & same_line;
    end
  end

  for (genvar lane = 0; lane < 2; lane++) begin : g_lk1
    logic [31:0]        high;
    logic               lane_clk;
    logic [STREAMS-1:0] same;
    logic [STREAMS-1:0] next;
    logic [SLOTS-1:0]   low_match;
    logic [STREAMS-1:0] named;
    logic [41:0]        line;
    logic [STREAMS-1:0] same_now;
    logic [STREAMS-1:0] next_now;
    logic [SLOTS-1:0]   low_now;
    logic [STREAMS-1:0] named_now;

    assign high = lk0_line[lane][41:10];

    for (genvar stream = 0; stream < STREAMS; stream++) begin : g_compare
      logic [7:0] holds;

      assign same_now[stream] = base_valid[stream] & (high == base_high[stream]);
      assign next_now[stream] = base_valid[stream] & (high == base_next[stream]);
      for (genvar slot = 0; slot < 8; slot++) begin : g_holds
        assign low_now[stream*8 + slot] = (slot_low[stream*8 + slot] == lk0_line[lane][9:0]);
        assign holds[slot] = low_now[stream*8 + slot]
                           & (slot_upper[stream*8 + slot] ? next_now[stream] : same_now[stream]);
      end
      assign named_now[stream] = |holds;
    end

    l1pf_clock_gate u_lane_gate (
      .clk         (clk),
      .enable      (lk0_valid[lane]),
      .test_enable (test_enable),
      .gated_clk   (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      same      <= same_now;
      next      <= next_now;
      low_match <= low_now;
      named     <= named_now;
      line      <= lk0_line[lane];
    end

    assign lk1_same[lane]      = same;
    assign lk1_named[lane]     = named;
    assign lk1_next[lane]      = next;
    assign lk1_low_match[lane] = low_match;
    assign lk2_line[lane]      = line;
  end

  // LK2 SLOT MATCH
  // At most one ready slot holds a line, because allocation drops a line that a slot already holds.
  logic [1:0][SLOTS-1:0]   match;
  logic [1:0][STREAMS-1:0] stream_match;
  logic [1:0]              any_match;
  logic [1:0][6:0]         match_index;

  for (genvar lane = 0; lane < 2; lane++) begin : g_lk2
    logic [STREAMS-1:0] first_stream;
    logic [SLOTS-1:0]   first_slot;
    logic [7:0]         chosen_slot;
    logic [3:0]         stream_index;
    logic [2:0]         slot_index;

    for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
      assign match[lane][slot] = slot_ready[slot]
                               & lk1_low_match[lane][slot]
                               & (slot_upper[slot] ? lk1_next[lane][slot / 8] : lk1_same[lane][slot / 8]);
    end

    for (genvar stream = 0; stream < STREAMS; stream++) begin : g_stream
      assign stream_match[lane][stream]  = |match[lane][stream*8 +: 8];
      assign first_slot[stream*8 +: 8]   = 8'(first_set(128'(match[lane][stream*8 +: 8])));
    end

    assign any_match[lane] = lk1_enable[lane] & (|stream_match[lane]);
    assign first_stream    = STREAMS'(first_set(128'(stream_match[lane])));

    always_comb begin
      chosen_slot = '0;
      for (int stream = 0; stream < STREAMS; stream++) begin
        if (first_stream[stream]) begin
          chosen_slot = chosen_slot | first_slot[stream*8 +: 8];
        end
      end
    end

    assign stream_index      = 4'(encode(128'(first_stream)));
    assign slot_index        = 3'(encode(128'(chosen_slot)));
    assign match_index[lane] = {stream_index, slot_index};
  end

  // LK2 STREAMS IN REACH
  // Every stream that can grant in this cycle is among these, and they come from registers, so T5's victim
  // choice in the same cycle does not wait for the slot match and the credits.
  for (genvar stream = 0; stream < STREAMS; stream++) begin : g_reach
    assign lookup_streams[stream] = (lk1_enable[0] & (lk1_same[0][stream] | lk1_next[0][stream]))
                                  | (lk1_enable[1] & (lk1_same[1][stream] | lk1_next[1][stream]));
  end

  // LK2 STREAMS NAMED
  // The streams one of whose slots holds the line of a lookup in LK2, from LK1's registers. For a stream
  // whose eight slots are all ready these are the streams that a lookup in LK2 matches, before the credits,
  // so allocation step 3 in T5 passes over every full stream that a lookup can hit in this cycle and over
  // no other.
  for (genvar stream = 0; stream < STREAMS; stream++) begin : g_named
    assign lookup_named[stream] = (lk1_enable[0] & lk1_named[0][stream]) | (lk1_enable[1] & lk1_named[1][stream]);
  end

  // LK2 GRANT
  // Lane 0 takes a credit first. Two lanes on one line share one delivery and one credit. The grants per
  // stream go to the priority counters, which take them a cycle later.
  logic [1:0] grant;
  logic       second_credit;
  logic       second_push;

  assign grant[0] = any_match[0] & credit_one;

  always_comb begin
    if (lk1_pair) begin
      second_credit = grant[0];
    end else if (grant[0]) begin
      second_credit = credit_two;
    end else begin
      second_credit = credit_one;
    end
  end

  assign grant[1] = any_match[1] & second_credit;

  assign second_push = grant[1] & ~lk1_pair;
  assign grant_count = {1'b0, grant[0]} + {1'b0, second_push};

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_grant
    assign grant_slots[slot] = (grant[0] & match[0][slot]) | (grant[1] & match[1][slot]);
  end

  assign grant_lane0 = (lk1_enable[0] & credit_one) ? stream_match[0] : '0;
  assign grant_lane1 = (lk1_enable[1] & second_credit) ? stream_match[1] : '0;

  // LK3
  always_ff @(posedge clk) begin
    if (core_reset) begin
      lookup0_resp_valid <= 1'b0;
      lookup0_resp_hit   <= 1'b0;
      lookup1_resp_valid <= 1'b0;
      lookup1_resp_hit   <= 1'b0;
      push_valid         <= 2'b00;
    end else begin
      lookup0_resp_valid <= lk1_valid[0];
      lookup0_resp_hit   <= grant[0];
      lookup1_resp_valid <= lk1_valid[1];
      lookup1_resp_hit   <= grant[1];
      push_valid         <= {second_push, grant[0]};
    end
  end

  for (genvar lane = 0; lane < 2; lane++) begin : g_lk3
    logic        push_clk;
    logic [41:0] line;
    logic [6:0]  index;
    logic        flag;

    l1pf_clock_gate u_push_gate (
      .clk         (clk),
      .enable      (grant[lane]),
      .test_enable (test_enable),
      .gated_clk   (push_clk)
    );

    always_ff @(posedge push_clk) begin
      line  <= lk2_line[lane];
      index <= match_index[lane];
      flag  <= inval_lk2[lane];
    end

    assign push_line[lane]  = line;
    assign push_index[lane] = index;
    assign push_flag[lane]  = flag;
  end

  assign event_hit = {1'b0, lookup0_resp_hit} + {1'b0, lookup1_resp_hit};

endmodule
