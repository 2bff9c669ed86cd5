`timescale 1ns/1ps

module l1pf_xcheck_tb;

  // CLOCKS AND RESETS
  reg clk = 1'b0;
  reg axi_clk = 1'b0;
  reg rst_n = 1'b0;
  reg axi_rst_n = 1'b0;
  integer cycle = 0;
  integer unknown = 0;
  integer miss;

  always begin
    #0.5208;
    clk = 1'b1;
    axi_clk = ~axi_clk;
    #0.5208;
    clk = 1'b0;
    cycle = cycle + 1;
  end

  // INPUTS, HELD AT THEIR IDLE VALUES
  reg lookup0_valid = 1'b0;
  reg lookup1_valid = 1'b0;
  reg [41:0] lookup0_line = 42'h0;
  reg [41:0] lookup1_line = 42'h0;
  reg train_valid = 1'b0;
  reg [41:0] train_line = 42'h0;
  reg [15:0] train_pc = 16'h0;
  reg l2_req_ready = 1'b0;
  reg l2_fill_valid = 1'b0;
  reg [4:0] l2_fill_id = 5'h0;
  reg l2_fill_beat = 1'b0;
  reg [255:0] l2_fill_data = 256'h0;
  reg l2_inval_valid = 1'b0;
  reg [41:0] l2_inval_line = 42'h0;
  reg axi_awvalid = 1'b0;
  reg [11:0] axi_awaddr = 12'h0;
  reg axi_wvalid = 1'b0;
  reg [31:0] axi_wdata = 32'h0;
  reg [3:0] axi_wstrb = 4'h0;
  reg axi_bready = 1'b0;
  reg axi_arvalid = 1'b0;
  reg [11:0] axi_araddr = 12'h0;
  reg axi_rready = 1'b0;

  // The feedback pins are driven from time 0, so a flop that the reset misses carries an unknown into the
  // throttle and the accuracy counters. The base ignores them.
  reg [1:0] mc_pressure = 2'd3;
  reg l2_evict_valid = 1'b1;
  reg [3:0] l2_evict_stream = 4'd5;

  always @(negedge clk) begin
    l2_evict_valid <= ~l2_evict_valid;
    l2_evict_stream <= (l2_evict_stream == 4'd11) ? 4'd0 : l2_evict_stream + 4'd1;
  end

  wire lookup0_resp_valid;
  wire lookup0_resp_hit;
  wire lookup1_resp_valid;
  wire lookup1_resp_hit;
  wire train_ready;
  wire fill_valid;
  wire fill_beat;
  wire [41:0] fill_line;
  wire [255:0] fill_data;
  wire fill_error;
  wire l2_req_valid;
  wire [4:0] l2_req_id;
  wire [41:0] l2_req_line;
  wire [3:0] l2_req_stream;
  wire l2_fill_ready;
  wire axi_awready;
  wire axi_wready;
  wire axi_bvalid;
  wire [1:0] axi_bresp;
  wire axi_arready;
  wire axi_rvalid;
  wire [31:0] axi_rdata;
  wire [1:0] axi_rresp;
  wire [15:0] scan_out;

`ifndef XCHECK_TOP
`define XCHECK_TOP l1pf
`endif
  `XCHECK_TOP dut (
    .clk(clk), .rst_n(rst_n),
    .lookup0_valid(lookup0_valid), .lookup0_line(lookup0_line),
    .lookup1_valid(lookup1_valid), .lookup1_line(lookup1_line),
    .lookup0_resp_valid(lookup0_resp_valid), .lookup0_resp_hit(lookup0_resp_hit),
    .lookup1_resp_valid(lookup1_resp_valid), .lookup1_resp_hit(lookup1_resp_hit),
    .train_valid(train_valid), .train_line(train_line), .train_pc(train_pc), .train_ready(train_ready),
    .fill_valid(fill_valid), .fill_beat(fill_beat), .fill_line(fill_line), .fill_data(fill_data),
    .fill_error(fill_error),
    .l2_req_valid(l2_req_valid), .l2_req_ready(l2_req_ready), .l2_req_id(l2_req_id), .l2_req_line(l2_req_line),
    .l2_req_stream(l2_req_stream),
    .l2_fill_valid(l2_fill_valid), .l2_fill_ready(l2_fill_ready), .l2_fill_id(l2_fill_id),
    .l2_fill_beat(l2_fill_beat), .l2_fill_data(l2_fill_data),
    .l2_inval_valid(l2_inval_valid), .l2_inval_line(l2_inval_line),
    .l2_evict_valid(l2_evict_valid), .l2_evict_stream(l2_evict_stream), .mc_pressure(mc_pressure),
    .axi_clk(axi_clk), .axi_rst_n(axi_rst_n),
    .axi_awvalid(axi_awvalid), .axi_awready(axi_awready), .axi_awaddr(axi_awaddr),
    .axi_wvalid(axi_wvalid), .axi_wready(axi_wready), .axi_wdata(axi_wdata), .axi_wstrb(axi_wstrb),
    .axi_bvalid(axi_bvalid), .axi_bready(axi_bready), .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid), .axi_arready(axi_arready), .axi_araddr(axi_araddr),
    .axi_rvalid(axi_rvalid), .axi_rready(axi_rready), .axi_rdata(axi_rdata), .axi_rresp(axi_rresp),
    .scan_en(1'b0), .scan_in(16'h0), .scan_out(scan_out)
  );

  // CONTROL OUTPUTS
  wire [18:0] control = {lookup0_resp_valid, lookup0_resp_hit, lookup1_resp_valid, lookup1_resp_hit, train_ready,
                         fill_valid, fill_beat, fill_error, l2_req_valid, l2_fill_ready, axi_awready, axi_wready,
                         axi_bvalid, axi_bresp, axi_arready, axi_rvalid, axi_rresp};

  integer taken = 0;

  always @(posedge clk)
    if (l2_req_valid === 1'b1 && l2_req_ready)
      taken = taken + 1;

  // Checked mid-cycle, from the first cycle after both resets have been released
  always @(negedge clk) begin
    if (cycle >= 10 && ^control === 1'bx) begin
      unknown = unknown + 1;
      if (unknown <= 10)
        $display("XCHECK unknown control output in cycle %0d: %b", cycle, control);
    end
  end

  initial begin
    // Both resets at their minimum lengths
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    // Through the sweep at pressure level 3, then an AXI read
    repeat (300) @(negedge clk);
    axi_araddr = 12'h000;
    axi_arvalid = 1'b1;
    axi_rready = 1'b1;
    repeat (8) @(negedge clk);
    axi_arvalid = 1'b0;

    // Six misses of one PC at a stride of one line allocate a stream. Its requests are taken at levels 1 and 2,
    // where the throttle judges each take on its count of cycles since the last one.
    mc_pressure = 2'd1;
    train_pc = 16'h1234;
    for (miss = 0; miss < 6; miss = miss + 1) begin
      train_valid = 1'b1;
      train_line = 42'h0A0_0000_1000 + miss;
      while (train_ready !== 1'b1)
        @(negedge clk);
      @(negedge clk);
      train_valid = 1'b0;
      repeat (3) @(negedge clk);
    end
    repeat (20) @(negedge clk);
    l2_req_ready = 1'b1;
    repeat (20) @(negedge clk);
    mc_pressure = 2'd2;
    repeat (20) @(negedge clk);
    l2_req_ready = 1'b0;
    repeat (20) @(negedge clk);

    if (unknown != 0)
      $display("XCHECK FAIL %0d cycles with an unknown control output", unknown);
    else if (taken == 0)
      $display("XCHECK FAIL no L2 request was taken, so the throttle and the issue path went unchecked");
    else
      $display("XCHECK PASS after %0d L2 requests", taken);
    $finish;
  end

  // A miss that is never accepted would hold the stimulus forever.
  initial begin
    #2000;
    $display("XCHECK FAIL the stimulus stalled in cycle %0d", cycle);
    $finish;
  end

  initial begin
    repeat (4) @(negedge axi_clk);
    @(negedge clk);
    axi_rst_n = 1'b1;
  end

endmodule
