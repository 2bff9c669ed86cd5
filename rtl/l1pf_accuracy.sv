// Per-stream accuracy counters, the sampler and the lookahead limit of each stream at issue.
module l1pf_accuracy #(
  parameter int STREAMS = 12
) (
  input  logic                      clk,
  input  logic                      core_reset,
  input  logic                      test_enable,

  // events
  input  logic                      event_issue,      // request taken in the last cycle
  input  logic [3:0]                l2_req_stream,
  input  logic [1:0]                push_valid,
  input  logic [1:0][6:0]           push_index,
  input  logic                      l2_evict_valid,
  input  logic [3:0]                l2_evict_stream,

  // slot states and their changes in this cycle
  input  logic [STREAMS*8-1:0]      slot_busy,
  input  logic [STREAMS*8-1:0]      slot_pending,
  input  logic [STREAMS*8-1:0]      slot_ready,
  input  logic [STREAMS*8-1:0]      inval_slots,
  input  logic                      fill_complete,
  input  logic                      fill_holds,
  input  logic [6:0]                fill_index,
  input  logic                      issue_valid,      // T6 take
  input  logic [6:0]                issue_index,
  output logic [STREAMS-1:0]        stream_open,

  // control
  input  logic                      ctrl_limit_en,
  input  logic                      ctrl_adapt_en,
  input  logic                      ctrl_evict_en,
  input  logic [1:0]                lookahead_write,  // LOOKAHEAD_LO, LOOKAHEAD_HI
  input  logic [31:0]               write_data,
  input  logic [3:0]                write_strobe,

  // read-back
  output logic [STREAMS-1:0][2:0]   lookahead,        // lookahead less one
  output logic [STREAMS-1:0][29:0]  stream_count,     // unused, useful, issued
  output logic [9:0]                window_count,
  output logic                      event_sample
);

  localparam logic [9:0] COUNT_MAX    = 10'd1023;
  localparam logic [2:0] LOOKAHEAD_MAX = 3'd7;

  function automatic logic [9:0] saturate_add(input logic [9:0] value, input logic [1:0] step);
    logic [10:0] sum;
    sum = {1'b0, value} + {9'd0, step};
    return sum[10] ? COUNT_MAX : sum[9:0];
  endfunction

  // A written field of 0 means one line and anything above 8 means eight.
  function automatic logic [2:0] written_lookahead(input logic [3:0] value);
    if (value == 4'd0) begin
      return 3'd0;
    end else if (value[3]) begin
      return LOOKAHEAD_MAX;
    end else begin
      return 3'(value - 4'd1);
    end
  endfunction

  // EVENT REGISTERS
  // The handshake is registered in the issue unit, so the stream is registered here to line up with it.
  logic [3:0]      issue_stream;
  logic [1:0]      hit_seen;
  logic [1:0][3:0] hit_stream;
  logic            evict_seen;
  logic [3:0]      evict_stream;

  always_ff @(posedge clk) begin
    issue_stream  <= l2_req_stream;
    hit_stream[0] <= push_index[0][6:3];
    hit_stream[1] <= push_index[1][6:3];
    evict_seen    <= l2_evict_valid;
    evict_stream  <= l2_evict_stream;
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      hit_seen <= 2'b00;
    end else begin
      hit_seen <= push_valid;
    end
  end

  // WINDOW
  logic sample_due;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      window_count <= 10'd0;
      sample_due   <= 1'b0;
    end else begin
      sample_due <= event_issue & (window_count == COUNT_MAX);
      if (event_issue) begin
        window_count <= window_count + 10'd1;
      end
    end
  end

  assign event_sample = sample_due;

  // SLOT CHANGES
  // An invalidation frees its slot ahead of an issue to it or a fill of it.
  logic issue_dropped;
  logic fill_dropped;

  assign issue_dropped = inval_slots[issue_index];
  assign fill_dropped  = inval_slots[fill_index];

  // STREAMS
  for (genvar stream = 0; stream < STREAMS; stream++) begin : g_stream
    logic       issue_step;
    logic [1:0] useful_step;
    logic       unused_step;
    logic       count_enable;
    logic       count_clk;
    logic [9:0] issued;
    logic [9:0] useful;
    logic [9:0] unused;
    logic [9:0] issued_start;
    logic [9:0] useful_start;
    logic [9:0] unused_start;

    assign issue_step  = event_issue & (issue_stream == 4'(stream));
    assign useful_step = {1'b0, hit_seen[0] & (hit_stream[0] == 4'(stream))}
                       + {1'b0, hit_seen[1] & (hit_stream[1] == 4'(stream))};
    assign unused_step = evict_seen & ctrl_evict_en & (evict_stream == 4'(stream));

    // COUNTERS
    // The sample cycle starts the next window with that cycle's own events.
    assign count_enable = core_reset | sample_due | issue_step | (useful_step != 2'd0) | unused_step;

    l1pf_clock_gate u_count_gate (
      .clk         (clk),
      .enable      (count_enable),
      .test_enable (test_enable),
      .gated_clk   (count_clk)
    );

    assign issued_start = sample_due ? 10'd0 : issued;
    assign useful_start = sample_due ? 10'd0 : useful;
    assign unused_start = sample_due ? 10'd0 : unused;

    always_ff @(posedge count_clk) begin
      if (core_reset) begin
        issued <= 10'd0;
        useful <= 10'd0;
        unused <= 10'd0;
      end else begin
        issued <= saturate_add(issued_start, {1'b0, issue_step});
        useful <= saturate_add(useful_start, useful_step);
        unused <= saturate_add(unused_start, {1'b0, unused_step});
      end
    end

    assign stream_count[stream] = {unused, useful, issued};

    // SAMPLE
    logic [11:0] useful_four;
    logic [11:0] issued_three;
    logic [11:0] issued_wide;
    logic [11:0] useful_two;
    logic [11:0] unused_two;
    logic        judged;
    logic        raise;
    logic        lower;

    assign useful_four  = {useful, 2'b00};
    assign issued_three = {1'b0, issued, 1'b0} + {2'b00, issued};
    assign issued_wide  = {2'b00, issued};
    assign useful_two   = {1'b0, useful, 1'b0};
    assign unused_two   = {1'b0, unused, 1'b0};

    assign judged = sample_due & ctrl_adapt_en & (issued[9:4] != 6'd0);
    assign raise  = judged & (useful_four >= issued_three);
    assign lower  = judged & ~raise & ((useful_four < issued_wide)
                                       | ((useful_two < issued_wide) & (unused_two >= issued_wide)));

    // LOOKAHEAD
    localparam int WORD  = stream / 8;
    localparam int FIELD = stream % 8;

    logic field_write;

    assign field_write = lookahead_write[WORD] & write_strobe[FIELD / 2];

    logic [2:0] lookahead_next;

    always_comb begin
      lookahead_next = lookahead[stream];
      if (field_write) begin
        lookahead_next = written_lookahead(write_data[4*FIELD +: 4]);
      end else if (raise & (lookahead[stream] != LOOKAHEAD_MAX)) begin
        lookahead_next = lookahead[stream] + 3'd1;
      end else if (lower & (lookahead[stream] != 3'd0)) begin
        lookahead_next = lookahead[stream] - 3'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (core_reset) begin
        lookahead[stream] <= LOOKAHEAD_MAX;
      end else begin
        lookahead[stream] <= lookahead_next;
      end
    end

    // LIMIT
    // The count of requested slots and its compares with the lookahead are formed a cycle ahead, from the
    // slots that stay requested past an invalidation and the next lookahead. The take and the completed fill
    // of that cycle are applied after the registers, so the issue choice sees a mux in place of the count,
    // and the fill's slot lookup stays off the count. A stream with no requested slot is open, which also
    // covers a reallocation at the edge and the cycle after a reset, so these registers need no reset.
    logic [7:0] requested;
    logic [7:0] staying;
    logic [3:0] staying_count;
    logic       open_filled;                                 // count less one at most the lookahead
    logic       open_held;                                   // count at most the lookahead
    logic       open_taken;                                  // count plus one at most the lookahead
    logic       taken;                                       // a slot of the stream became requested
    logic       filled;                                      // a requested slot of the stream became ready

    assign requested = slot_busy[stream*8 +: 8] & ~slot_pending[stream*8 +: 8] & ~slot_ready[stream*8 +: 8];
    assign staying   = requested & ~inval_slots[stream*8 +: 8];

    always_comb begin
      staying_count = 4'd0;
      for (int slot = 0; slot < 8; slot++) begin
        staying_count = staying_count + {3'd0, staying[slot]};
      end
    end

    always_ff @(posedge clk) begin
      open_filled <= (staying_count <= {1'b0, lookahead_next} + 4'd1);
      open_held   <= (staying_count <= {1'b0, lookahead_next});
      open_taken  <= (staying_count < {1'b0, lookahead_next});
      taken       <= issue_valid & (issue_index[6:3] == 4'(stream)) & ~issue_dropped;
      filled      <= fill_complete & fill_holds & (fill_index[6:3] == 4'(stream)) & ~fill_dropped;
    end

    logic open_counted;

    always_comb begin
      if (taken == filled) begin
        open_counted = open_held;
      end else if (taken) begin
        open_counted = open_taken;
      end else begin
        open_counted = open_filled;
      end
    end

    assign stream_open[stream] = ~ctrl_limit_en | ~(|requested) | open_counted;
  end

endmodule
