// L2 invalidation, matched against every slot and every delivery in flight.
module l1pf_inval #(
  parameter int STREAMS = 16
) (
  input  logic                      clk,
  input  logic                      core_reset,

  // L2 invalidation port
  input  logic                      l2_inval_valid,
  input  logic [41:0]               l2_inval_line,

  // stream table
  input  logic [STREAMS-1:0][31:0]  base_high,
  input  logic [STREAMS-1:0][31:0]  base_next,
  input  logic [STREAMS*8-1:0][9:0] slot_low,
  input  logic [STREAMS*8-1:0]      slot_upper,
  input  logic [STREAMS*8-1:0]      slot_busy,
  input  logic                      direct_valid,
  input  logic [6:0]                direct_index,
  input  logic [41:0]               direct_line,
  output logic [STREAMS*8-1:0]      inval_slots,

  // deliveries in flight
  input  logic [1:0][41:0]          lk2_line,
  input  logic [1:0]                push_valid,
  input  logic [1:0][41:0]          push_line,
  input  logic [7:0]                queue_valid,
  input  logic [7:0][41:0]          queue_line,
  input  logic                      d1_valid,
  input  logic [41:0]               d1_line,
  output logic [1:0]                inval_lk2,
  output logic [1:0]                inval_push,
  output logic [7:0]                inval_queue,
  output logic                      inval_d1,

  output logic                      event_inval_hit
);

  localparam int SLOTS = STREAMS * 8;

  // I0
  logic        i0_valid;
  logic [41:0] i0_line;

  always_ff @(posedge clk) begin
    i0_valid <= l2_inval_valid;
    i0_line  <= l2_inval_line;
  end

  // I1 SLOTS
  // The slot that T5 allocated at the last edge gets its line at the next one, so it is matched against
  // the direct line. Every other slot of a reallocated stream is free.
  logic               active;
  logic [31:0]        high;
  logic [STREAMS-1:0] same_high;
  logic [STREAMS-1:0] next_high;
  logic               direct_match;

  assign active       = i0_valid & ~core_reset;
  assign high         = i0_line[41:10];
  assign direct_match = (direct_line == i0_line);

  for (genvar stream = 0; stream < STREAMS; stream++) begin : g_stream
    assign same_high[stream] = (high == base_high[stream]);
    assign next_high[stream] = (high == base_next[stream]);
  end

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic pending;
    logic line_match;

    assign pending    = direct_valid & (direct_index == 7'(slot));
    assign line_match = (slot_low[slot] == i0_line[9:0])
                      & (slot_upper[slot] ? next_high[slot / 8] : same_high[slot / 8]);

    assign inval_slots[slot] = active & slot_busy[slot] & (pending ? direct_match : line_match);
  end

  // I1 DELIVERIES
  // Every delivery whose beat 1 has not yet been read is flagged, so its beat 1 leaves with fill_error.
  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    assign inval_lk2[lane]  = active & (lk2_line[lane] == i0_line);
    assign inval_push[lane] = active & (push_line[lane] == i0_line);
  end

  for (genvar entry = 0; entry < 8; entry++) begin : g_entry
    assign inval_queue[entry] = active & (queue_line[entry] == i0_line);
  end

  assign inval_d1 = active & (d1_line == i0_line);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      event_inval_hit <= 1'b0;
    end else begin
      event_inval_hit <= (|inval_slots)
                       | (|(inval_push & push_valid))
                       | (|(inval_queue & queue_valid))
                       | (inval_d1 & d1_valid);
    end
  end

endmodule
