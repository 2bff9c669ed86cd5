// Miss port, table sweep and candidate order of the training pipeline.
module l1pf_train (
  input  logic        clk,
  input  logic        core_reset,
  input  logic        test_enable,

  // L1 miss port
  input  logic        train_valid,
  input  logic [41:0] train_line,
  input  logic [15:0] train_pc,
  output logic        train_ready,

  input  logic        ctrl_stride_en,
  input  logic        ctrl_markov_en,

  // sweep
  output logic        sweep_busy,
  output logic        sweep_write,
  output logic [7:0]  sweep_row,

  // predictors
  output logic        t1_valid,
  output logic [41:0] t1_line,
  output logic [15:0] t1_pc,
  input  logic        stride_candidate_valid,
  input  logic [41:0] stride_candidate_line,
  input  logic        markov_candidate_valid,
  input  logic [41:0] markov_candidate_line,

  // candidates to the filter
  output logic        t4_valid,
  output logic [41:0] t4_line,
  output logic        t4_first,

  output logic        event_train
);

  logic        phase_odd;
  logic        sweep_last;
  logic        sweep_next;
  logic        accept;
  logic        input_clk;
  logic        t2_valid;
  logic        t3_valid;
  logic        stride_taken;
  logic        markov_taken;
  logic        second_valid;                  // Markov candidate waiting behind the stride one
  logic [41:0] second_line;
  logic        candidate_enable;
  logic        candidate_clk;
  logic        second_clk;

  // PHASE
  always_ff @(posedge clk) begin
    if (core_reset) begin
      phase_odd <= 1'b0;
    end else begin
      phase_odd <= ~phase_odd;
    end
  end

  // SWEEP
  // Every predictor row is written with zero, one row a cycle, before the first miss is taken. The write
  // starts one cycle after the core reset, so the bank controls come from this register and not from the
  // reset net.
  assign sweep_last = sweep_write & (sweep_row == 8'hFF);
  assign sweep_next = sweep_busy & ~sweep_last;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      sweep_busy  <= 1'b1;
      sweep_write <= 1'b0;
      sweep_row   <= 8'd0;
    end else if (sweep_busy) begin
      sweep_busy  <= sweep_next;
      sweep_write <= sweep_next;
      if (sweep_write) begin
        sweep_row <= sweep_row + 8'd1;
      end
    end
  end

  // MISS PORT
  // Ready is high only in odd cycles, so an accepted miss reads the tables in the even cycle that follows.
  always_ff @(posedge clk) begin
    train_ready <= ~core_reset & ~phase_odd & ~sweep_next;
  end

  assign accept = train_valid & train_ready;

  l1pf_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (test_enable),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    t1_line <= train_line;
    t1_pc   <= train_pc;
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      t1_valid <= 1'b0;
      t2_valid <= 1'b0;
      t3_valid <= 1'b0;
    end else begin
      t1_valid <= accept;
      t2_valid <= t1_valid;
      t3_valid <= t2_valid;
    end
  end

  assign event_train = t1_valid;

  // CANDIDATE ORDER
  // The stride candidate leaves T3 first. A Markov candidate then waits one cycle, and is dropped there if it
  // equals the stride candidate. T3 falls in even cycles only, so the cycle after it is always free.
  assign stride_taken = stride_candidate_valid & ctrl_stride_en;
  assign markov_taken = markov_candidate_valid & ctrl_markov_en;
  assign candidate_enable = t3_valid | second_valid;

  l1pf_clock_gate u_candidate_gate (
    .clk         (clk),
    .enable      (candidate_enable),
    .test_enable (test_enable),
    .gated_clk   (candidate_clk)
  );

  l1pf_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (t3_valid),
    .test_enable (test_enable),
    .gated_clk   (second_clk)
  );

  always_ff @(posedge clk) begin
    if (core_reset) begin
      t4_valid     <= 1'b0;
      t4_first     <= 1'b0;
      second_valid <= 1'b0;
    end else if (t3_valid) begin
      t4_valid     <= stride_taken | markov_taken;
      t4_first     <= 1'b1;
      second_valid <= stride_taken & markov_taken;
    end else begin
      t4_valid     <= second_valid & (second_line != t4_line);
      t4_first     <= 1'b0;
      second_valid <= 1'b0;
    end
  end

  always_ff @(posedge candidate_clk) begin
    if (t3_valid) begin
      t4_line <= stride_taken ? stride_candidate_line : markov_candidate_line;
    end else begin
      t4_line <= second_line;
    end
  end

  always_ff @(posedge second_clk) begin
    second_line <= markov_candidate_line;
  end

endmodule
