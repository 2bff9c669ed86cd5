// Final revision of the engine, with accuracy feedback and the issue throttle.
module l1pf_final (
  input  logic         clk,
  input  logic         rst_n,

  // L1 lookup
  input  logic         lookup0_valid,
  input  logic [41:0]  lookup0_line,
  input  logic         lookup1_valid,
  input  logic [41:0]  lookup1_line,
  output logic         lookup0_resp_valid,
  output logic         lookup0_resp_hit,
  output logic         lookup1_resp_valid,
  output logic         lookup1_resp_hit,

  // L1 miss training
  input  logic         train_valid,
  input  logic [41:0]  train_line,
  input  logic [15:0]  train_pc,
  output logic         train_ready,

  // L1 fill
  output logic         fill_valid,
  output logic         fill_beat,
  output logic [41:0]  fill_line,
  output logic [255:0] fill_data,
  output logic         fill_error,

  // L2 request
  output logic         l2_req_valid,
  input  logic         l2_req_ready,
  output logic [4:0]   l2_req_id,
  output logic [41:0]  l2_req_line,
  output logic [3:0]   l2_req_stream,

  // L2 fill
  input  logic         l2_fill_valid,
  output logic         l2_fill_ready,
  input  logic [4:0]   l2_fill_id,
  input  logic         l2_fill_beat,
  input  logic [255:0] l2_fill_data,

  // L2 invalidation
  input  logic         l2_inval_valid,
  input  logic [41:0]  l2_inval_line,

  // feedback
  input  logic         l2_evict_valid,
  input  logic [3:0]   l2_evict_stream,
  input  logic [1:0]   mc_pressure,

  // AXI4-Lite
  input  logic         axi_clk,
  input  logic         axi_rst_n,
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [11:0]  axi_awaddr,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [11:0]  axi_araddr,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,

  // test
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  l1pf #(
    .FEEDBACK (1)
  ) u_l1pf (
    .clk                (clk),
    .rst_n              (rst_n),
    .lookup0_valid      (lookup0_valid),
    .lookup0_line       (lookup0_line),
    .lookup1_valid      (lookup1_valid),
    .lookup1_line       (lookup1_line),
    .lookup0_resp_valid (lookup0_resp_valid),
    .lookup0_resp_hit   (lookup0_resp_hit),
    .lookup1_resp_valid (lookup1_resp_valid),
    .lookup1_resp_hit   (lookup1_resp_hit),
    .train_valid        (train_valid),
    .train_line         (train_line),
    .train_pc           (train_pc),
    .train_ready        (train_ready),
    .fill_valid         (fill_valid),
    .fill_beat          (fill_beat),
    .fill_line          (fill_line),
    .fill_data          (fill_data),
    .fill_error         (fill_error),
    .l2_req_valid       (l2_req_valid),
    .l2_req_ready       (l2_req_ready),
    .l2_req_id          (l2_req_id),
    .l2_req_line        (l2_req_line),
    .l2_req_stream      (l2_req_stream),
    .l2_fill_valid      (l2_fill_valid),
    .l2_fill_ready      (l2_fill_ready),
    .l2_fill_id         (l2_fill_id),
    .l2_fill_beat       (l2_fill_beat),
    .l2_fill_data       (l2_fill_data),
    .l2_inval_valid     (l2_inval_valid),
    .l2_inval_line      (l2_inval_line),
    .l2_evict_valid     (l2_evict_valid),
    .l2_evict_stream    (l2_evict_stream),
    .mc_pressure        (mc_pressure),
    .axi_clk            (axi_clk),
    .axi_rst_n          (axi_rst_n),
    .axi_awvalid        (axi_awvalid),
    .axi_awready        (axi_awready),
    .axi_awaddr         (axi_awaddr),
    .axi_wvalid         (axi_wvalid),
    .axi_wready         (axi_wready),
    .axi_wdata          (axi_wdata),
    .axi_wstrb          (axi_wstrb),
    .axi_bvalid         (axi_bvalid),
    .axi_bready         (axi_bready),
    .axi_bresp          (axi_bresp),
    .axi_arvalid        (axi_arvalid),
    .axi_arready        (axi_arready),
    .axi_araddr         (axi_araddr),
    .axi_rvalid         (axi_rvalid),
    .axi_rready         (axi_rready),
    .axi_rdata          (axi_rdata),
    .axi_rresp          (axi_rresp),
    .scan_en            (scan_en),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

endmodule
