// Issue arbitration, the L2 ID table and the L2 request port.
module l1pf_issue #(
  parameter int STREAMS  = 16,
  parameter int FEEDBACK = 0
) (
  input  logic                            clk,
  input  logic                            core_reset,

  // candidate leaving T5
  input  logic                            direct_valid,
  input  logic [6:0]                      direct_index,
  input  logic [41:0]                     direct_line,

  // stream table
  input  logic [STREAMS*8-1:0]            slot_pending,
  input  logic [STREAMS-1:0][31:0]        base_high,
  input  logic [STREAMS-1:0][31:0]        base_next,
  input  logic [STREAMS*8-1:0][9:0]       slot_low,
  input  logic [STREAMS*8-1:0]            slot_upper,
  input  logic [STREAMS-1:0][STREAMS-1:0] counter_lower,
  output logic                            issue_valid,
  output logic [6:0]                      issue_index,
  output logic [4:0]                      issue_id,

  // accuracy feedback and throttle, read only with FEEDBACK set
  input  logic [STREAMS-1:0]              stream_open,
  input  logic                            throttle_open,

  // L2 request port
  output logic                            l2_req_valid,
  input  logic                            l2_req_ready,
  output logic [4:0]                      l2_req_id,
  output logic [41:0]                     l2_req_line,
  output logic [3:0]                      l2_req_stream,

  // fill
  input  logic [4:0]                      lookup_id,
  output logic                            lookup_busy,
  output logic [6:0]                      lookup_index,
  input  logic                            free_valid,
  input  logic [4:0]                      free_id,

  output logic                            event_issue,
  output logic [5:0]                      status_ids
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

  // BACKGROUND CHOICE
  // The pending slot of the stream with the highest counter is chosen, ties to the lowest stream and
  // slot. Two choices are formed side by side, one over every pending slot and one without the slot that
  // may load in this cycle, so that l2_req_ready only selects between them at the choice register.
  // With FEEDBACK set, the slots of a stream at its lookahead are left out.
  logic             choice_valid;
  logic [6:0]       choice_index;
  logic [6:0]       start_index;
  logic             take;
  logic [1:0]       variant_valid;
  logic [1:0][6:0]  variant_index;

  for (genvar variant = 0; variant < 2; variant++) begin : g_variant
    logic [SLOTS-1:0]   candidate;
    logic [STREAMS-1:0] stream_any;
    logic [STREAMS-1:0] winner;
    logic [SLOTS-1:0]   first_candidate;
    logic [7:0]         winner_slot;
    logic [3:0]         winner_stream_index;
    logic [2:0]         winner_slot_index;

    for (genvar slot = 0; slot < SLOTS; slot++) begin : g_candidate
      if (variant == 0 && FEEDBACK != 0) begin : g_all_limit
        assign candidate[slot] = slot_pending[slot] & stream_open[slot / 8];
      end else if (variant == 0) begin : g_all
        assign candidate[slot] = slot_pending[slot];
      end else if (FEEDBACK != 0) begin : g_loading_limit
        assign candidate[slot] = slot_pending[slot] & stream_open[slot / 8] & (start_index != 7'(slot));
      end else begin : g_loading
        assign candidate[slot] = slot_pending[slot] & (start_index != 7'(slot));
      end
    end

    for (genvar stream = 0; stream < STREAMS; stream++) begin : g_winner
      logic [STREAMS-1:0] beaten;

      assign stream_any[stream]             = |candidate[stream*8 +: 8];
      assign first_candidate[stream*8 +: 8] = 8'(first_set(128'(candidate[stream*8 +: 8])));

      for (genvar other = 0; other < STREAMS; other++) begin : g_other
        if (other == stream) begin : g_self
          assign beaten[other] = 1'b0;
        end else if (other > stream) begin : g_above
          assign beaten[other] = stream_any[other] & counter_lower[stream][other];
        end else begin : g_below
          assign beaten[other] = stream_any[other] & ~counter_lower[other][stream];
        end
      end

      assign winner[stream] = stream_any[stream] & ~(|beaten);
    end

    always_comb begin
      winner_slot = '0;
      for (int stream = 0; stream < STREAMS; stream++) begin
        if (winner[stream]) begin
          winner_slot = winner_slot | first_candidate[stream*8 +: 8];
        end
      end
    end

    assign winner_stream_index    = 4'(encode(128'(winner)));
    assign winner_slot_index      = 3'(encode(128'(winner_slot)));
    assign variant_valid[variant] = |stream_any;
    assign variant_index[variant] = {winner_stream_index, winner_slot_index};
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      choice_valid <= 1'b0;
    end else begin
      choice_valid <= variant_valid[take];
    end
  end

  always_ff @(posedge clk) begin
    choice_index <= variant_index[take];
  end

  // NEXT FREE ID
  // The ID for the next request is chosen a cycle ahead, so that no priority encode stands between the
  // ready input and the ID table. The choice made while the current one is taken leaves that one out.
  // With no other ID spare, the one freed in this cycle is chosen, so it can be used in the next cycle.
  logic [31:0]  id_busy;
  logic [31:0]  free_next;
  logic [4:0]   free_index;
  logic         id_available;
  logic [31:0]  spare_open;
  logic [31:0]  spare_free;
  logic [4:0]   spare_index;

  assign spare_open  = ~id_busy & ~free_next;
  assign spare_free  = 32'(first_set(128'(spare_open)));
  assign spare_index = 5'(encode(128'(spare_free)));

  always_ff @(posedge clk) begin
    if (core_reset) begin
      id_available <= 1'b0;
      free_next    <= '0;
      free_index   <= 5'd0;
    end else if ((take | ~id_available) & (|spare_free)) begin
      id_available <= 1'b1;
      free_next    <= spare_free;
      free_index   <= spare_index;
    end else if (take | ~id_available) begin
      id_available <= free_valid;
      free_next    <= free_valid ? 32'd1 << free_id : 32'd0;
      free_index   <= free_id;
    end
  end

  // T6 ARBITRATION
  // A direct candidate wins the cycle. A background choice loads only if its slot is still pending.
  // A direct candidate of a stream at its lookahead holds the cycle without loading, and its slot stays
  // pending, so that the stream limit stays off the start index and the choice registers.
  logic         choice_pending;
  logic [31:0]  choice_high;
  logic [41:0]  choice_line;
  logic         start;
  logic         load_open;
  logic [41:0]  start_line;

  // Bases and slot lines land an edge after T5. A write is pending only while direct_valid is high, and
  // the direct candidate then holds the cycle, so the choice line is never read before its write.
  assign choice_high    = slot_upper[choice_index] ? base_next[choice_index[6:3]]
                                                   : base_high[choice_index[6:3]];
  assign choice_line    = {choice_high, slot_low[choice_index]};

  if (FEEDBACK != 0) begin : g_start_limit
    logic [15:0] open_wide;

    assign open_wide      = 16'(stream_open);
    assign choice_pending = slot_pending[choice_index] & open_wide[choice_index[6:3]];
    assign start          = id_available & throttle_open
                          & (direct_valid ? open_wide[direct_index[6:3]] : (choice_valid & choice_pending));
  end else begin : g_start
    assign choice_pending = slot_pending[choice_index];
    assign start          = id_available & (direct_valid | (choice_valid & choice_pending));
  end

  assign start_index = direct_valid ? direct_index : choice_index;
  assign start_line  = direct_valid ? direct_line : choice_line;

  // l2_req_ready drives the enables of the request registers, so a request is taken exactly once.
  assign load_open = ~l2_req_valid | l2_req_ready;
  assign take      = start & load_open;

  assign issue_valid = take;
  assign issue_index = start_index;
  assign issue_id    = free_index;

  // L2 REQUEST PORT
  always_ff @(posedge clk) begin
    if (core_reset) begin
      l2_req_valid <= 1'b0;
      event_issue  <= 1'b0;
    end else begin
      l2_req_valid <= take | (l2_req_valid & ~l2_req_ready);
      event_issue  <= l2_req_valid & l2_req_ready;
    end
  end

  // The take depends on l2_req_ready, which arrives too late for a clock gate's enable: timed against the
  // gate's early clock, it missed setup by 6.7 ps at SS on the routed base. The request registers therefore
  // hold by their own enable.
  always_ff @(posedge clk) begin
    if (take) begin
      l2_req_id     <= free_index;
      l2_req_line   <= start_line;
      l2_req_stream <= start_index[6:3];
    end
  end

  // ID TABLE
  logic [31:0][6:0] id_slot;

  for (genvar id = 0; id < 32; id++) begin : g_id
    logic       id_take;
    logic [6:0] slot;

    assign id_take = take & free_next[id];

    always_ff @(posedge clk) begin
      if (core_reset) begin
        id_busy[id] <= 1'b0;
      end else if (id_take) begin
        id_busy[id] <= 1'b1;
      end else if (free_valid & (free_id == 5'(id))) begin
        id_busy[id] <= 1'b0;
      end
    end

    // The take depends on l2_req_ready, which arrives too late for a clock gate's enable.
    always_ff @(posedge clk) begin
      if (id_take) begin
        slot <= start_index;
      end
    end

    assign id_slot[id] = slot;
  end

  assign lookup_busy  = id_busy[lookup_id];
  assign lookup_index = id_slot[lookup_id];

  always_ff @(posedge clk) begin
    if (core_reset) begin
      status_ids <= 6'd0;
    end else begin
      status_ids <= status_ids + 6'(take) - 6'(free_valid);
    end
  end

endmodule
