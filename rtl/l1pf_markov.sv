// Markov predictor with its 2,048 line-indexed entries in eight banks.
module l1pf_markov (
  input  logic        clk,
  input  logic        core_reset,
  input  logic        test_enable,

  input  logic        sweep_write,
  input  logic [7:0]  sweep_row,

  input  logic        t1_valid,
  input  logic [41:0] t1_line,

  output logic        markov_candidate_valid,
  output logic [41:0] markov_candidate_line
);

  typedef struct packed {
    logic             valid;
    logic [22:0]      tag;
    logic [3:0][1:0]  conf;
    logic [3:0][23:0] delta;
  } markov_entry_t;

  // T1 and T4 BANK ACCESS
  // Reads come in even cycles and writes in odd ones, so the two never meet on a bank.
  logic          write_valid;                 // latest T3 wrote an entry
  logic          write_now;                   // that write is in its T4 cycle
  logic [10:0]   write_index;
  markov_entry_t write_entry;
  logic [7:0]    bank_enable;
  logic          bank_write;
  logic [7:0]    bank_address;
  logic [127:0]  bank_read_data [8];

  for (genvar bank = 0; bank < 8; bank++) begin : g_enable
    assign bank_enable[bank] = sweep_write
                             | (write_now & (write_index[2:0] == 3'(bank)))
                             | (t1_valid & (t1_line[2:0] == 3'(bank)));
  end

  assign bank_write = sweep_write | write_now;

  always_comb begin
    if (sweep_write) begin
      bank_address = sweep_row;
    end else if (write_now) begin
      bank_address = write_index[10:3];
    end else begin
      bank_address = t1_line[10:3];
    end
  end

  l1pf_sram_256x128 u_bank0 (
    .clk        (clk),
    .enable     (bank_enable[0]),
    .write      (bank_write),
    .address    (bank_address),
    .write_data (write_entry),
    .read_data  (bank_read_data[0])
  );

  l1pf_sram_256x128 u_bank1 (
    .clk        (clk),
    .enable     (bank_enable[1]),
    .write      (bank_write),
    .address    (bank_address),
    .write_data (write_entry),
    .read_data  (bank_read_data[1])
  );

  l1pf_sram_256x128 u_bank2 (
    .clk        (clk),
    .enable     (bank_enable[2]),
    .write      (bank_write),
    .address    (bank_address),
    .write_data (write_entry),
    .read_data  (bank_read_data[2])
  );

  l1pf_sram_256x128 u_bank3 (
    .clk        (clk),
    .enable     (bank_enable[3]),
    .write      (bank_write),
    .address    (bank_address),
    .write_data (write_entry),
    .read_data  (bank_read_data[3])
  );

  l1pf_sram_256x128 u_bank4 (
    .clk        (clk),
    .enable     (bank_enable[4]),
    .write      (bank_write),
    .address    (bank_address),
    .write_data (write_entry),
    .read_data  (bank_read_data[4])
  );

  l1pf_sram_256x128 u_bank5 (
    .clk        (clk),
    .enable     (bank_enable[5]),
    .write      (bank_write),
    .address    (bank_address),
    .write_data (write_entry),
    .read_data  (bank_read_data[5])
  );

  l1pf_sram_256x128 u_bank6 (
    .clk        (clk),
    .enable     (bank_enable[6]),
    .write      (bank_write),
    .address    (bank_address),
    .write_data (write_entry),
    .read_data  (bank_read_data[6])
  );

  l1pf_sram_256x128 u_bank7 (
    .clk        (clk),
    .enable     (bank_enable[7]),
    .write      (bank_write),
    .address    (bank_address),
    .write_data (write_entry),
    .read_data  (bank_read_data[7])
  );

  // T2 REGISTERS
  logic        t2_valid;
  logic [41:0] t2_line;
  logic        t2_clk;

  l1pf_clock_gate u_t2_gate (
    .clk         (clk),
    .enable      (t1_valid),
    .test_enable (test_enable),
    .gated_clk   (t2_clk)
  );

  always_ff @(posedge t2_clk) begin
    t2_line <= t1_line;
  end

  // T2 BANK MUX
  // Each facing pair is muxed in its pin channel, and the four pair outputs meet in one 4:1 mux.
  logic [127:0]  pair_data [4];
  markov_entry_t read_entry;
  markov_entry_t entry;
  logic          forward;

  for (genvar pair = 0; pair < 4; pair++) begin : g_pair
    assign pair_data[pair] = t2_line[0] ? bank_read_data[2 * pair + 1] : bank_read_data[2 * pair];
  end

  assign read_entry = pair_data[t2_line[2:1]];
  assign forward = write_valid & (write_index == t2_line[10:0]);
  assign entry = forward ? write_entry : read_entry;

  // T2 DISTANCE TO THE PREVIOUS MISS
  logic        last_valid;
  logic [41:0] last_line;
  logic [41:0] distance;
  logic        distance_ok;
  logic        same_index;
  logic [17:0] upper_next;
  logic [17:0] upper_previous;
  logic        last_clk;

  assign distance = t2_line - last_line;
  assign distance_ok = last_valid
                     & (distance != 42'd0)
                     & ((distance[41:23] == 19'h00000) | (distance[41:23] == 19'h7FFFF));
  assign same_index = (t2_line[10:0] == last_line[10:0]);
  assign upper_next = t2_line[41:24] + 18'd1;
  assign upper_previous = t2_line[41:24] - 18'd1;

  l1pf_clock_gate u_last_gate (
    .clk         (clk),
    .enable      (t2_valid),
    .test_enable (test_enable),
    .gated_clk   (last_clk)
  );

  always_ff @(posedge last_clk) begin
    last_line <= t2_line;
  end

  // T3 REGISTERS
  logic          t3_valid;
  logic [41:0]   t3_line;
  logic [17:0]   t3_upper_next;
  logic [17:0]   t3_upper_previous;
  markov_entry_t t3_entry;
  logic [23:0]   t3_delta;
  logic          t3_delta_ok;
  logic          t3_same_index;
  logic          t3_clk;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      t2_valid   <= 1'b0;
      t3_valid   <= 1'b0;
      last_valid <= 1'b0;
    end else begin
      t2_valid <= t1_valid;
      t3_valid <= t2_valid;
      if (t2_valid) begin
        last_valid <= 1'b1;
      end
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
    t3_entry          <= entry;
    t3_delta          <= distance[23:0];
    t3_delta_ok       <= distance_ok;
    t3_same_index     <= same_index;
  end

  // T3 FIELDS
  logic [1:0]    entry_conf [4];
  logic [23:0]   entry_delta [4];
  logic [1:0]    kept_conf [4];
  logic [23:0]   kept_delta [4];
  markov_entry_t kept_entry;
  logic [33:0]   kept_line;                   // previous miss, whose entry the update writes

  for (genvar j = 0; j < 4; j++) begin : g_field
    assign entry_conf[j] = t3_entry.conf[j];
    assign entry_delta[j] = t3_entry.delta[j];
    assign kept_conf[j] = kept_entry.conf[j];
    assign kept_delta[j] = kept_entry.delta[j];
  end

  // T3 PREDICTION
  // All four sums are formed while the strongest delta is chosen, so the choice is the last step.
  logic        entry_hit;
  logic [3:0]  choose;                        // strongest delta, ties to the lowest number
  logic [41:0] candidate [4];

  assign entry_hit = t3_entry.valid & (t3_entry.tag == t3_line[33:11]);

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      choose[j] = (entry_conf[j] != 2'd0);
      for (int i = 0; i < 4; i++) begin
        if (i < j) begin
          choose[j] = choose[j] & (entry_conf[j] > entry_conf[i]);
        end else if (i > j) begin
          choose[j] = choose[j] & (entry_conf[j] >= entry_conf[i]);
        end
      end
    end
  end

  for (genvar j = 0; j < 4; j++) begin : g_sum
    logic [24:0] low_sum;
    logic [17:0] upper_sum;

    assign low_sum = {1'b0, t3_line[23:0]} + {1'b0, entry_delta[j]};

    always_comb begin
      if (low_sum[24] & ~entry_delta[j][23]) begin
        upper_sum = t3_upper_next;
      end else if (~low_sum[24] & entry_delta[j][23]) begin
        upper_sum = t3_upper_previous;
      end else begin
        upper_sum = t3_line[41:24];
      end
    end

    assign candidate[j] = choose[j] ? {upper_sum, low_sum[23:0]} : 42'd0;
  end

  assign markov_candidate_valid = t3_valid & entry_hit & (choose != 4'd0);
  assign markov_candidate_line = candidate[0] | candidate[1] | candidate[2] | candidate[3];

  // T3 UPDATE
  logic          kept_hit;
  logic [3:0]    match;
  logic [3:0]    lowest_match;
  logic [3:0]    weakest;                     // lowest confidence, ties to the lowest number
  logic [1:0]    next_conf [4];
  logic [23:0]   next_delta [4];
  logic          write_enable;
  markov_entry_t next_entry;
  logic          kept_clk;

  assign kept_hit = kept_entry.valid & (kept_entry.tag == kept_line[33:11]);

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      match[j] = (kept_conf[j] != 2'd0) & (kept_delta[j] == t3_delta);
    end
    lowest_match[0] = match[0];
    lowest_match[1] = match[1] & ~match[0];
    lowest_match[2] = match[2] & ~match[1] & ~match[0];
    lowest_match[3] = match[3] & ~match[2] & ~match[1] & ~match[0];
  end

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      weakest[j] = 1'b1;
      for (int i = 0; i < 4; i++) begin
        if (i < j) begin
          weakest[j] = weakest[j] & (kept_conf[j] < kept_conf[i]);
        end else if (i > j) begin
          weakest[j] = weakest[j] & (kept_conf[j] <= kept_conf[i]);
        end
      end
    end
  end

  // An entry with another tag is rewritten with the new delta alone in place 0.
  for (genvar j = 0; j < 4; j++) begin : g_next
    always_comb begin
      next_conf[j]  = kept_conf[j];
      next_delta[j] = kept_delta[j];
      if (~kept_hit) begin
        next_conf[j]  = (j == 0) ? 2'd1 : 2'd0;
        next_delta[j] = (j == 0) ? t3_delta : 24'd0;
      end else if (match != 4'd0) begin
        if (lowest_match[j] & (kept_conf[j] != 2'd3)) begin
          next_conf[j] = kept_conf[j] + 2'd1;
        end
      end else if (weakest[j]) begin
        next_conf[j]  = 2'd1;
        next_delta[j] = t3_delta;
      end
    end
  end

  assign next_entry.valid = 1'b1;
  assign next_entry.tag = kept_line[33:11];
  assign next_entry.conf = {next_conf[3], next_conf[2], next_conf[1], next_conf[0]};
  assign next_entry.delta = {next_delta[3], next_delta[2], next_delta[1], next_delta[0]};
  assign write_enable = t3_valid & t3_delta_ok;

  // KEPT ENTRY
  // The miss that updates an entry of its own index keeps the updated entry, not the one it read.
  l1pf_clock_gate u_kept_gate (
    .clk         (clk),
    .enable      (t3_valid),
    .test_enable (test_enable),
    .gated_clk   (kept_clk)
  );

  always_ff @(posedge kept_clk) begin
    kept_entry <= (t3_same_index & t3_delta_ok) ? next_entry : t3_entry;
    kept_line  <= t3_line[33:0];
  end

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
    write_index <= kept_line[10:0];
    if (core_reset) begin
      write_entry <= '0;
    end else begin
      write_entry <= next_entry;
    end
  end

endmodule
