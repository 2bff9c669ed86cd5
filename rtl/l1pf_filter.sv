// Recent-request filter of 32 lines, checked and filled in one cycle.
module l1pf_filter (
  input  logic        clk,
  input  logic        core_reset,
  input  logic        test_enable,

  input  logic        t4_valid,
  input  logic [41:0] t4_line,
  input  logic        t4_first,

  output logic        t5_valid,
  output logic [41:0] t5_line,
  output logic        t5_first,

  output logic        event_filter_drop
);

  localparam int ENTRIES = 32;

  logic [ENTRIES-1:0] entry_valid;
  logic [4:0]         oldest;
  logic [ENTRIES-1:0] entry_match;
  logic               seen;
  logic               insert;
  logic [ENTRIES-1:0] entry_load;
  logic [ENTRIES-1:0] entry_clk;
  logic               output_clk;

  // CHECK
  // This compare and the insert it decides are the one single-cycle loop of the training path, because
  // the second candidate of a miss must see the first.
  for (genvar index = 0; index < ENTRIES; index++) begin : g_entry
    logic [41:0] line;

    assign entry_match[index] = entry_valid[index] & (line == t4_line);
    assign entry_load[index] = insert & (oldest == 5'(index));

    l1pf_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_load[index]),
      .test_enable (test_enable),
      .gated_clk   (entry_clk[index])
    );

    always_ff @(posedge entry_clk[index]) begin
      line <= t4_line;
    end
  end

  assign seen = (entry_match != '0);
  assign insert = t4_valid & ~seen;

  // INSERT
  always_ff @(posedge clk) begin
    if (core_reset) begin
      entry_valid       <= '0;
      oldest            <= 5'd0;
      t5_valid          <= 1'b0;
      event_filter_drop <= 1'b0;
    end else begin
      entry_valid       <= entry_valid | entry_load;
      oldest            <= oldest + {4'd0, insert};
      t5_valid          <= insert;
      event_filter_drop <= t4_valid & seen;
    end
  end

  // OUTPUT REGISTER
  l1pf_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (t4_valid),
    .test_enable (test_enable),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    t5_line  <= t4_line;
    t5_first <= t4_first;
  end

endmodule
