`timescale 1ns/10ps

module l1pf_scan_tb;

  localparam int CHAINS = 16;
  localparam int TAIL = 48;              // bits of a per-chain LFSR after the walk

  // CLOCKS
  // Shift runs at 100 MHz. axi_clk runs at half rate, rising with clk, so a flop of the wrong domain
  // on a chain shifts at the wrong rate and fails.
  logic clk = 1'b0;
  logic axi_clk = 1'b0;

  always begin
    #5;
    clk = 1'b1;
    axi_clk = ~axi_clk;
    #5;
    clk = 1'b0;
  end

  // DESIGN
  logic scan_en = 1'b1;
  logic [15:0] scan_in = 16'h0;
  wire [15:0] scan_out;

`ifndef SCAN_TOP
`define SCAN_TOP l1pf
`endif
  `SCAN_TOP dut (
    .clk(clk), .rst_n(1'b0), .axi_clk(axi_clk), .axi_rst_n(1'b0),
    .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out),
    .lookup0_valid(1'b0), .lookup0_line(42'h0), .lookup1_valid(1'b0), .lookup1_line(42'h0),
    .train_valid(1'b0), .train_line(42'h0), .train_pc(16'h0),
    .l2_req_ready(1'b0), .l2_fill_valid(1'b0), .l2_fill_id(5'h0), .l2_fill_beat(1'b0), .l2_fill_data(256'h0),
    .l2_inval_valid(1'b0), .l2_inval_line(42'h0), .l2_evict_valid(1'b0), .l2_evict_stream(4'h0),
    .mc_pressure(2'h0),
    .axi_awvalid(1'b0), .axi_awaddr(12'h0), .axi_wvalid(1'b0), .axi_wdata(32'h0), .axi_wstrb(4'h0),
    .axi_bready(1'b0), .axi_arvalid(1'b0), .axi_araddr(12'h0), .axi_rready(1'b0)
  );

  // CHAIN TABLE
  int length [CHAINS];
  bit invert [CHAINS];
  bit on_axi [CHAINS];
  bit tail [CHAINS][TAIL];
  int walk [CHAINS];
  int steps [CHAINS];

  // A walking 0011 eight bits longer than its chain drives each link both ways and holds each value for two
  // shifts. The LFSR tail that follows breaks the period of four, so a chain that is longer or shorter
  // by a multiple of four still fails.
  function automatic bit pattern(int chain, int shift);
    if (shift < walk[chain]) begin
      return ((shift + chain) % 4) >= 2;
    end
    return tail[chain][shift - walk[chain]];
  endfunction

  // RESULTS
  int shifts [CHAINS];
  int first_known [CHAINS];
  int early [CHAINS];
  int checked [CHAINS];
  int errors [CHAINS];
  int first_error [CHAINS];

  initial begin
    string path;
    int file;
    int index;
    int size;
    int polarity;
    int axi;
    bit [15:0] lfsr;

    if (!$value$plusargs("chains=%s", path)) begin
      $display("SCAN FAIL: no +chains= table given");
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("SCAN FAIL: cannot open %0s", path);
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = -1;
    end
    while ($fscanf(file, "%d %d %d %d", index, size, polarity, axi) == 4) begin
      if (index >= 0 && index < CHAINS) begin
        length[index] = size;
        invert[index] = polarity[0];
        on_axi[index] = axi[0];
      end
    end
    $fclose(file);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] < 1) begin
        $display("SCAN FAIL: chain %0d has no length in %0s", chain, path);
        $finish;
      end
      walk[chain] = length[chain] + 8;
      steps[chain] = walk[chain] + TAIL;
    end

    // Each chain seeds its own tail, so two chains swapped at the ports differ within 16 bits.
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr = 16'hACE1 + chain;
      for (int bit_index = 0; bit_index < TAIL; bit_index++) begin
        tail[chain][bit_index] = lfsr[0];
        lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
      end
      first_known[chain] = -1;
      first_error[chain] = -1;
      scan_in[chain] = pattern(chain, 0);
    end
  end

  // SHIFT AND COMPARE
  // Outputs are read and inputs changed at the falling edge of clk. The axi_clk chains step only
  // when axi_clk rose since the last falling edge.
  bit all_done;

  always @(negedge clk) begin
    all_done = 1'b1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!on_axi[chain] || axi_clk) begin
        shifts[chain]++;
        observe(chain, shifts[chain]);
        scan_in[chain] = pattern(chain, shifts[chain]);
      end
      if (shifts[chain] < length[chain] + steps[chain]) begin
        all_done = 1'b0;
      end
    end
    if (all_done) begin
      report();
      $finish;
    end
  end

  task automatic observe(int chain, int shift);
    logic value;
    logic expected;

    value = scan_out[chain];
    if (value !== 1'bx && first_known[chain] < 0) begin
      first_known[chain] = shift;
    end
    if (shift < length[chain]) begin
      if (value !== 1'bx) begin
        early[chain]++;
      end
    end else if (shift < length[chain] + steps[chain]) begin
      expected = pattern(chain, shift - length[chain]) ^ invert[chain];
      checked[chain]++;
      if (value !== expected) begin
        errors[chain]++;
        if (first_error[chain] < 0) begin
          first_error[chain] = shift;
        end
      end
    end
  endtask

  // REPORT
  task automatic report();
    int failed;
    string verdict;

    $display("chain  length  clock    inverted  first known  checked  errors  verdict");
    for (int chain = 0; chain < CHAINS; chain++) begin
      verdict = "pass";
      if (early[chain] != 0 || errors[chain] != 0 || checked[chain] != steps[chain]) begin
        verdict = "FAIL";
        failed++;
      end
      $display("%5d  %6d  %-7s  %8d  %11d  %7d  %6d  %0s", chain, length[chain], on_axi[chain] ? "axi_clk" : "clk",
               invert[chain], first_known[chain], checked[chain], errors[chain], verdict);
      if (first_error[chain] >= 0) begin
        $display("       first mismatch after %0d shifts", first_error[chain]);
      end
    end
    if (failed == 0) begin
      $display("SCAN PASS: %0d chains", CHAINS);
    end else begin
      $display("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
    end
  endtask

endmodule
