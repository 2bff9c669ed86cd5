// Hit queue, two-beat reads of the line store, SEC-DED correction and the L1 fill port.
module l1pf_deliver (
  input  logic              clk,
  input  logic              core_reset,
  input  logic              test_enable,

  // hit-queue push
  input  logic [1:0]        push_valid,
  input  logic [1:0][41:0]  push_line,
  input  logic [1:0][6:0]   push_index,
  input  logic [1:0]        push_flag,

  // credits
  input  logic [1:0]        grant_count,
  output logic              credit_one,
  output logic              credit_two,

  // deliveries in flight, to the invalidation
  output logic [7:0]        queue_valid,
  output logic [7:0][41:0]  queue_line,
  output logic              d1_valid,
  output logic [41:0]       d1_line,
  input  logic [1:0]        inval_push,
  input  logic [7:0]        inval_queue,
  input  logic              inval_d1,

  // line store
  output logic              read_valid,
  output logic              read_beat,
  output logic [6:0]        read_index,
  input  logic [255:0]      read_data,
  input  logic [63:0]       read_check,

  // stream table
  output logic              unlock_valid,
  output logic [6:0]        unlock_index,

  // L1 fill port
  output logic              fill_valid,
  output logic              fill_beat,
  output logic [41:0]       fill_line,
  output logic [255:0]      fill_data,
  output logic              fill_error,

  output logic              event_ecc_corrected,
  output logic              event_ecc_uncorrectable,
  output logic [3:0]        status_queue
);

  // Hsiao (72,64) columns: the 56 bytes of weight 3 in increasing order for data bits 0 to 55, and the
  // rotations of 8'b00011111 for bits 56 to 63, so that every check bit covers 26 data bits.
  function automatic logic [511:0] hsiao_columns();
    logic [511:0] columns;
    logic [7:0]   pattern;
    int           weight;
    int           count;
    columns = '0;
    count = 0;
    for (int value = 0; value < 256; value++) begin
      pattern = 8'(value);
      weight = 0;
      for (int position = 0; position < 8; position++) begin
        weight = weight + int'(pattern[position]);
      end
      if (weight == 3) begin
        columns[8*count +: 8] = pattern;
        count = count + 1;
      end
    end
    for (int turn = 0; turn < 8; turn++) begin
      columns[8*(56 + turn) +: 8] = 8'((16'h1F1F << turn) >> 8);
    end
    return columns;
  endfunction

  localparam logic [511:0] COLUMNS = hsiao_columns();

  function automatic logic [7:0] hsiao_check(input logic [63:0] word);
    logic [7:0] check;
    check = '0;
    for (int position = 0; position < 64; position++) begin
      if (word[position]) begin
        check = check ^ COLUMNS[8*position +: 8];
      end
    end
    return check;
  endfunction

  // PHASE
  logic phase_odd;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      phase_odd <= 1'b0;
    end else begin
      phase_odd <= ~phase_odd;
    end
  end

  // HIT QUEUE
  // Credits cover a delivery from its grant until beat 1 is read, so the queue never overflows.
  logic [7:0][6:0] queue_index;
  logic [7:0]      queue_flag;
  logic [2:0]      head;
  logic [2:0]      tail;
  logic [2:0]      second_tail;
  logic [3:0]      credits;
  logic            pop;

  assign second_tail = tail + 3'(push_valid[0]);
  assign pop         = ~phase_odd & queue_valid[head];

  always_ff @(posedge clk) begin
    if (core_reset) begin
      head    <= 3'd0;
      tail    <= 3'd0;
      credits <= 4'd8;
    end else begin
      head    <= head + 3'(pop);
      tail    <= second_tail + 3'(push_valid[1]);
      credits <= credits - 4'(grant_count) + 4'(d1_valid);
    end
  end

  assign credit_one   = (credits != 4'd0);
  assign credit_two   = (credits > 4'd1);
  assign status_queue = 4'd8 - credits;

  for (genvar entry = 0; entry < 8; entry++) begin : g_entry
    logic        first_write;
    logic        second_write;
    logic        entry_clk;
    logic [41:0] line;
    logic [6:0]  index;

    assign first_write  = push_valid[0] & (tail == 3'(entry));
    assign second_write = push_valid[1] & (second_tail == 3'(entry));

    always_ff @(posedge clk) begin
      if (core_reset) begin
        queue_valid[entry] <= 1'b0;
      end else if (first_write | second_write) begin
        queue_valid[entry] <= 1'b1;
      end else if (pop & (head == 3'(entry))) begin
        queue_valid[entry] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (first_write) begin
        queue_flag[entry] <= push_flag[0] | inval_push[0];
      end else if (second_write) begin
        queue_flag[entry] <= push_flag[1] | inval_push[1];
      end else begin
        queue_flag[entry] <= queue_flag[entry] | inval_queue[entry];
      end
    end

    l1pf_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (first_write | second_write),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      line  <= first_write ? push_line[0] : push_line[1];
      index <= first_write ? push_index[0] : push_index[1];
    end

    assign queue_line[entry]  = line;
    assign queue_index[entry] = index;
  end

  // D0 AND D1
  // D0 pops the head in an even cycle and reads beat 0 and the check bits. D1 reads beat 1 and frees
  // the slot lock and the credit.
  logic [6:0] d1_index;
  logic       d1_flag;
  logic       d1_clk;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      d1_valid <= 1'b0;
    end else begin
      d1_valid <= pop;
    end
  end

  l1pf_clock_gate u_d1_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (test_enable),
    .gated_clk   (d1_clk)
  );

  always_ff @(posedge d1_clk) begin
    d1_line  <= queue_line[head];
    d1_index <= queue_index[head];
    d1_flag  <= queue_flag[head] | inval_queue[head];
  end

  assign read_valid   = pop | d1_valid;
  assign read_beat    = d1_valid;
  assign read_index   = d1_valid ? d1_index : queue_index[head];
  assign unlock_valid = d1_valid;
  assign unlock_index = d1_index;

  // RAW BEAT
  // One register takes beat 0 after D1 and beat 1 after the cycle that follows.
  logic         raw_valid;
  logic         raw_beat;
  logic [255:0] raw_data;
  logic [63:0]  raw_check;
  logic [41:0]  raw_line;
  logic         raw_flag;
  logic         raw_second;
  logic         raw_data_clk;
  logic         raw_line_clk;

  assign raw_second = raw_valid & ~raw_beat;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      raw_valid <= 1'b0;
      raw_beat  <= 1'b0;
    end else begin
      raw_valid <= d1_valid | raw_second;
      raw_beat  <= raw_second;
    end
  end

  l1pf_clock_gate u_raw_data_gate (
    .clk         (clk),
    .enable      (d1_valid | raw_second),
    .test_enable (test_enable),
    .gated_clk   (raw_data_clk)
  );

  always_ff @(posedge raw_data_clk) begin
    raw_data <= read_data;
  end

  l1pf_clock_gate u_raw_line_gate (
    .clk         (clk),
    .enable      (d1_valid),
    .test_enable (test_enable),
    .gated_clk   (raw_line_clk)
  );

  always_ff @(posedge raw_line_clk) begin
    raw_check <= read_check;
    raw_line  <= d1_line;
    raw_flag  <= d1_flag | inval_d1;
  end

  // CORRECTION
  logic [31:0]  beat_check;
  logic [255:0] corrected;
  logic [3:0]   word_corrected;
  logic [3:0]   word_uncorrectable;

  assign beat_check = raw_beat ? raw_check[63:32] : raw_check[31:0];

  for (genvar word = 0; word < 4; word++) begin : g_word
    logic [7:0]  syndrome;
    logic [63:0] flip;
    logic        check_bit_error;

    assign syndrome = hsiao_check(raw_data[64*word +: 64]) ^ beat_check[8*word +: 8];

    for (genvar position = 0; position < 64; position++) begin : g_flip
      assign flip[position] = (syndrome == COLUMNS[8*position +: 8]);
    end

    assign check_bit_error          = (syndrome != 8'd0) & ((syndrome & (syndrome - 8'd1)) == 8'd0);
    assign corrected[64*word +: 64] = raw_data[64*word +: 64] ^ flip;
    assign word_corrected[word]     = (|flip) | check_bit_error;
    assign word_uncorrectable[word] = (syndrome != 8'd0) & ~word_corrected[word];
  end

  // FILL PORT
  logic fill_clk;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      fill_valid              <= 1'b0;
      fill_beat               <= 1'b0;
      fill_error              <= 1'b0;
      event_ecc_corrected     <= 1'b0;
      event_ecc_uncorrectable <= 1'b0;
    end else begin
      fill_valid              <= raw_valid;
      fill_beat               <= raw_beat;
      fill_error              <= raw_valid & (raw_flag | (|word_uncorrectable));
      event_ecc_corrected     <= raw_valid & (|word_corrected);
      event_ecc_uncorrectable <= raw_valid & (|word_uncorrectable);
    end
  end

  l1pf_clock_gate u_fill_gate (
    .clk         (clk),
    .enable      (raw_valid),
    .test_enable (test_enable),
    .gated_clk   (fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    fill_line <= raw_line;
    fill_data <= corrected;
  end

endmodule
