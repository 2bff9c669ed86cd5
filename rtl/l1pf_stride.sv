// Stride predictor with its 256 PC-indexed entries in two banks.
module l1pf_stride (
  input  logic        clk,
  input  logic        core_reset,
  input  logic        test_enable,

  input  logic        sweep_write,
  input  logic [7:0]  sweep_row,

  input  logic        t1_valid,
  input  logic [41:0] t1_line,
  input  logic [15:0] t1_pc,

  output logic        stride_candidate_valid,
  output logic [41:0] stride_candidate_line
);

  typedef struct packed {
    logic        valid;
    logic [7:0]  tag;
    logic [41:0] last;
    logic [10:0] stride;
    logic [1:0]  conf;
  } stride_entry_t;

  // T1 and T4 BANK ACCESS
  // Reads come in even cycles and writes in odd ones, so the two never meet on a bank.
  logic          write_valid;                 // latest T3 wrote its entry
  logic          write_now;                   // that write is in its T4 cycle
  logic [7:0]    write_index;
  stride_entry_t write_entry;
  logic [1:0]    bank_enable;
  logic          bank_write;
  logic [6:0]    bank_address;
  logic [63:0]   bank_read_data [2];

  for (genvar bank = 0; bank < 2; bank++) begin : g_enable
    assign bank_enable[bank] = (sweep_write & (sweep_row[0] == 1'(bank)))
                             | (write_now & (write_index[0] == 1'(bank)))
                             | (t1_valid & (t1_pc[0] == 1'(bank)));
  end

  assign bank_write = sweep_write | write_now;

  always_comb begin
    if (sweep_write) begin
      bank_address = sweep_row[7:1];
    end else if (write_now) begin
      bank_address = write_index[7:1];
    end else begin
      bank_address = t1_pc[7:1];
    end
  end

  l1pf_sram_128x64 u_bank0 (
    .clk        (clk),
    .enable     (bank_enable[0]),
    .write      (bank_write),
    .address    (bank_address),
    .write_data (write_entry),
    .read_data  (bank_read_data[0])
  );

  l1pf_sram_128x64 u_bank1 (
    .clk        (clk),
    .enable     (bank_enable[1]),
    .write      (bank_write),
    .address    (bank_address),
    .write_data (write_entry),
    .read_data  (bank_read_data[1])
  );

  // T2 REGISTERS
  logic        t2_valid;
  logic [41:0] t2_line;
  logic [7:0]  t2_tag;
  logic [7:0]  t2_index;
  logic        t2_clk;

  l1pf_clock_gate u_t2_gate (
    .clk         (clk),
    .enable      (t1_valid),
    .test_enable (test_enable),
    .gated_clk   (t2_clk)
  );

  always_ff @(posedge t2_clk) begin
    t2_line  <= t1_line;
    t2_tag   <= t1_pc[15:8];
    t2_index <= t1_pc[7:0];
  end

  // T2 ENTRY AND DISTANCE
  // The upper 31 bits of the line are compared with those of the last line and with those plus and minus
  // one, and the lower 11 bits are subtracted, so T3 needs no 42-bit subtract.
  stride_entry_t read_entry;
  stride_entry_t entry;
  logic          forward;
  logic [30:0]   upper_next;
  logic [30:0]   upper_previous;
  logic          entry_hit;
  logic          upper_same;
  logic          upper_above;                 // line is one 2048-line block above the last line
  logic          upper_below;
  logic [11:0]   low_distance;

  assign read_entry = bank_read_data[t2_index[0]];
  assign forward = write_valid & (write_index == t2_index);
  assign entry = forward ? write_entry : read_entry;

  assign upper_next = t2_line[41:11] + 31'd1;
  assign upper_previous = t2_line[41:11] - 31'd1;
  assign entry_hit = entry.valid & (entry.tag == t2_tag);
  assign upper_same = (t2_line[41:11] == entry.last[41:11]);
  assign upper_above = (upper_previous == entry.last[41:11]);
  assign upper_below = (upper_next == entry.last[41:11]);
  assign low_distance = {1'b0, t2_line[10:0]} - {1'b0, entry.last[10:0]};

  // T3 REGISTERS
  logic        t3_valid;
  logic [41:0] t3_line;
  logic [30:0] t3_upper_next;
  logic [30:0] t3_upper_previous;
  logic [7:0]  t3_tag;
  logic [7:0]  t3_index;
  logic        t3_hit;
  logic        t3_upper_same;
  logic        t3_upper_above;
  logic        t3_upper_below;
  logic [11:0] t3_low_distance;
  logic [10:0] t3_stride;
  logic [1:0]  t3_conf;
  logic        t3_clk;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      t2_valid <= 1'b0;
      t3_valid <= 1'b0;
    end else begin
      t2_valid <= t1_valid;
      t3_valid <= t2_valid;
    end
  end

  l1pf_clock_gate u_t3_gate (
    .clk         (clk),
    .enable      (t2_valid),
    .test_enable (test_enable),
    .gated_clk   (t3_clk)
  );

  always_ff @(posedge t3_clk) begin
    t3_line           <= t2_line;
    t3_upper_next     <= upper_next;
    t3_upper_previous <= upper_previous;
    t3_tag            <= t2_tag;
    t3_index          <= t2_index;
    t3_hit            <= entry_hit;
    t3_upper_same     <= upper_same;
    t3_upper_above    <= upper_above;
    t3_upper_below    <= upper_below;
    t3_low_distance   <= low_distance;
    t3_stride         <= entry.stride;
    t3_conf           <= entry.conf;
  end

  // T3 TRAINING
  logic          in_range;
  logic          distance_zero;
  logic          distance_repeat;
  logic          write_enable;
  stride_entry_t next_entry;

  assign in_range = (t3_upper_same & (t3_low_distance[11] == t3_low_distance[10]))
                  | (t3_upper_above & (t3_low_distance[11:10] == 2'b10))
                  | (t3_upper_below & (t3_low_distance[11:10] == 2'b01));
  assign distance_zero = t3_upper_same & (t3_low_distance == 12'd0);
  assign distance_repeat = in_range & (t3_low_distance[10:0] == t3_stride);
  assign write_enable = t3_valid & ~(t3_hit & distance_zero);

  always_comb begin
    next_entry.valid  = 1'b1;
    next_entry.tag    = t3_tag;
    next_entry.last   = t3_line;
    next_entry.stride = 11'd0;
    next_entry.conf   = 2'd0;
    if (t3_hit & distance_repeat) begin
      next_entry.stride = t3_stride;
      next_entry.conf   = (t3_conf == 2'd3) ? 2'd3 : t3_conf + 2'd1;
    end else if (t3_hit & in_range) begin
      next_entry.stride = t3_low_distance[10:0];
    end
  end

  // T3 PREDICTION
  // The candidate is the line plus the stride, with the upper bits taken from the values made in T2.
  logic [11:0] low_sum;
  logic [30:0] upper_sum;

  assign low_sum = {1'b0, t3_line[10:0]} + {1'b0, t3_stride};

  always_comb begin
    if (low_sum[11] & ~t3_stride[10]) begin
      upper_sum = t3_upper_next;
    end else if (~low_sum[11] & t3_stride[10]) begin
      upper_sum = t3_upper_previous;
    end else begin
      upper_sum = t3_line[41:11];
    end
  end

  assign stride_candidate_valid = t3_valid & t3_hit & distance_repeat & ~distance_zero & (t3_conf != 2'd0);
  assign stride_candidate_line = {upper_sum, low_sum[10:0]};

  // WRITE REGISTER
  // It drives the bank in T4 and stays for the T2 of the next miss, which may have read the old entry.
  logic write_clk;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      write_valid <= 1'b0;
      write_now   <= 1'b0;
    end else begin
      write_now <= write_enable;
      if (t3_valid) begin
        write_valid <= write_enable;
      end
    end
  end

  // The core reset clears the entry, so the sweep writes zero without a mux at the bank inputs.
  l1pf_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (t3_valid | core_reset),
    .test_enable (test_enable),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_index <= t3_index;
    if (core_reset) begin
      write_entry <= '0;
    end else begin
      write_entry <= next_entry;
    end
  end

endmodule
