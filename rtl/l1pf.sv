// L1 data prefetch and stream engine of one core.
// With L1PF_FINAL defined, this is the final drop's top, l1pf_final, with the accuracy feedback and throttle.
`ifdef L1PF_FINAL
module l1pf_final #(
  parameter int FEEDBACK = 1,
`else
module l1pf #(
  parameter int FEEDBACK = 0,      // 0 for the base revision, 1 for the final drop
`endif
  parameter int STREAMS  = 12
) (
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

  // feedback, read only with FEEDBACK set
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

  localparam int SLOTS = STREAMS * 8;

  // The chains are stitched after synthesis, which then drives scan_out.
  assign scan_out = 16'd0;

  // RESETS
  logic core_reset;
  logic axi_reset;

  l1pf_reset_reg u_core_reset (
    .clk     (clk),
    .reset_n (rst_n),
    .reset   (core_reset)
  );

  l1pf_reset_reg u_axi_reset (
    .clk     (axi_clk),
    .reset_n (axi_rst_n),
    .reset   (axi_reset)
  );

  // TRAINING
  logic        sweep_busy;
  logic        sweep_write;
  logic [7:0]  sweep_row;
  logic        t1_valid;
  logic [41:0] t1_line;
  logic [15:0] t1_pc;
  logic        stride_candidate_valid;
  logic [41:0] stride_candidate_line;
  logic        markov_candidate_valid;
  logic [41:0] markov_candidate_line;
  logic        t4_valid;
  logic [41:0] t4_line;
  logic        t4_first;
  logic        t5_valid;
  logic [41:0] t5_line;
  logic        t5_first;
  logic        ctrl_stride_en;
  logic        ctrl_markov_en;
  logic        ctrl_lookup_en;
  logic        event_train;
  logic        event_filter_drop;

  l1pf_train u_train (
    .clk                    (clk),
    .core_reset             (core_reset),
    .test_enable            (scan_en),
    .train_valid            (train_valid),
    .train_line             (train_line),
    .train_pc               (train_pc),
    .train_ready            (train_ready),
    .ctrl_stride_en         (ctrl_stride_en),
    .ctrl_markov_en         (ctrl_markov_en),
    .sweep_busy             (sweep_busy),
    .sweep_write            (sweep_write),
    .sweep_row              (sweep_row),
    .t1_valid               (t1_valid),
    .t1_line                (t1_line),
    .t1_pc                  (t1_pc),
    .stride_candidate_valid (stride_candidate_valid),
    .stride_candidate_line  (stride_candidate_line),
    .markov_candidate_valid (markov_candidate_valid),
    .markov_candidate_line  (markov_candidate_line),
    .t4_valid               (t4_valid),
    .t4_line                (t4_line),
    .t4_first               (t4_first),
    .event_train            (event_train)
  );

  l1pf_stride u_stride (
    .clk                    (clk),
    .core_reset             (core_reset),
    .test_enable            (scan_en),
    .sweep_write            (sweep_write),
    .sweep_row              (sweep_row),
    .t1_valid               (t1_valid),
    .t1_line                (t1_line),
    .t1_pc                  (t1_pc),
    .stride_candidate_valid (stride_candidate_valid),
    .stride_candidate_line  (stride_candidate_line)
  );

  l1pf_markov u_markov (
    .clk                    (clk),
    .core_reset             (core_reset),
    .test_enable            (scan_en),
    .sweep_write            (sweep_write),
    .sweep_row              (sweep_row),
    .t1_valid               (t1_valid),
    .t1_line                (t1_line),
    .markov_candidate_valid (markov_candidate_valid),
    .markov_candidate_line  (markov_candidate_line)
  );

  l1pf_filter u_filter (
    .clk               (clk),
    .core_reset        (core_reset),
    .test_enable       (scan_en),
    .t4_valid          (t4_valid),
    .t4_line           (t4_line),
    .t4_first          (t4_first),
    .t5_valid          (t5_valid),
    .t5_line           (t5_line),
    .t5_first          (t5_first),
    .event_filter_drop (event_filter_drop)
  );

  // STREAM TABLE
  logic [STREAMS-1:0][31:0]        base_high;
  logic [STREAMS-1:0][31:0]        base_next;
  logic [SLOTS-1:0][9:0]           slot_low;
  logic [SLOTS-1:0]                slot_upper;
  logic [SLOTS-1:0]                slot_ready;
  logic [SLOTS-1:0]                slot_busy;
  logic [SLOTS-1:0]                slot_pending;
  logic [STREAMS-1:0][STREAMS-1:0] counter_lower;
  logic [STREAMS-1:0]              base_valid;
  logic [SLOTS-1:0]                grant_slots;
  logic [STREAMS-1:0]              grant_lane0;
  logic [STREAMS-1:0]              grant_lane1;
  logic [STREAMS-1:0]              lookup_streams;
  logic [STREAMS-1:0]              lookup_named;
  logic [SLOTS-1:0]                inval_slots;
  logic                            direct_valid;
  logic [6:0]                      direct_index;
  logic [41:0]                     direct_line;
  logic                            issue_valid;
  logic [6:0]                      issue_index;
  logic [4:0]                      issue_id;
  logic [6:0]                      fill_index;
  logic [4:0]                      fill_id;
  logic                            fill_holds;
  logic                            fill_complete;
  logic                            fill_written;
  logic                            unlock_valid;
  logic [6:0]                      unlock_index;
  logic                            event_cand_drop;

  l1pf_stream_table #(
    .STREAMS (STREAMS)
  ) u_stream_table (
    .clk             (clk),
    .core_reset      (core_reset),
    .test_enable     (scan_en),
    .t4_valid        (t4_valid),
    .t4_line         (t4_line),
    .t5_valid        (t5_valid),
    .t5_line         (t5_line),
    .base_high       (base_high),
    .base_next       (base_next),
    .slot_low        (slot_low),
    .slot_upper      (slot_upper),
    .slot_ready      (slot_ready),
    .slot_busy       (slot_busy),
    .slot_pending    (slot_pending),
    .counter_lower   (counter_lower),
    .base_valid      (base_valid),
    .grant_slots     (grant_slots),
    .grant_lane0     (grant_lane0),
    .grant_lane1     (grant_lane1),
    .lookup_streams  (lookup_streams),
    .lookup_named    (lookup_named),
    .inval_slots     (inval_slots),
    .direct_valid    (direct_valid),
    .direct_index    (direct_index),
    .direct_line     (direct_line),
    .issue_valid     (issue_valid),
    .issue_index     (issue_index),
    .issue_id        (issue_id),
    .fill_index      (fill_index),
    .fill_id         (fill_id),
    .fill_holds      (fill_holds),
    .fill_complete   (fill_complete),
    .fill_written    (fill_written),
    .unlock_valid    (unlock_valid),
    .unlock_index    (unlock_index),
    .event_cand_drop (event_cand_drop)
  );

  // LOOKUP AND DELIVERY
  logic             credit_one;
  logic             credit_two;
  logic [1:0]       grant_count;
  logic [1:0][41:0] lk2_line;
  logic [1:0]       inval_lk2;
  logic [1:0]       push_valid;
  logic [1:0][41:0] push_line;
  logic [1:0][6:0]  push_index;
  logic [1:0]       push_flag;
  logic [1:0]       event_hit;
  logic [7:0]       queue_valid;
  logic [7:0][41:0] queue_line;
  logic             d1_valid;
  logic [41:0]      d1_line;
  logic [1:0]       inval_push;
  logic [7:0]       inval_queue;
  logic             inval_d1;
  logic             read_valid;
  logic             read_beat;
  logic [6:0]       read_index;
  logic [255:0]     read_data;
  logic [63:0]      read_check;
  logic             event_ecc_corrected;
  logic             event_ecc_uncorrectable;
  logic [3:0]       status_queue;

  l1pf_lookup #(
    .STREAMS (STREAMS)
  ) u_lookup (
    .clk                (clk),
    .core_reset         (core_reset),
    .test_enable        (scan_en),
    .lookup0_valid      (lookup0_valid),
    .lookup0_line       (lookup0_line),
    .lookup1_valid      (lookup1_valid),
    .lookup1_line       (lookup1_line),
    .lookup0_resp_valid (lookup0_resp_valid),
    .lookup0_resp_hit   (lookup0_resp_hit),
    .lookup1_resp_valid (lookup1_resp_valid),
    .lookup1_resp_hit   (lookup1_resp_hit),
    .ctrl_lookup_en     (ctrl_lookup_en),
    .base_high          (base_high),
    .base_next          (base_next),
    .slot_low           (slot_low),
    .slot_upper         (slot_upper),
    .slot_ready         (slot_ready),
    .base_valid         (base_valid),
    .grant_slots        (grant_slots),
    .grant_lane0        (grant_lane0),
    .grant_lane1        (grant_lane1),
    .lookup_streams     (lookup_streams),
    .lookup_named       (lookup_named),
    .credit_one         (credit_one),
    .credit_two         (credit_two),
    .grant_count        (grant_count),
    .lk2_line           (lk2_line),
    .inval_lk2          (inval_lk2),
    .push_valid         (push_valid),
    .push_line          (push_line),
    .push_index         (push_index),
    .push_flag          (push_flag),
    .event_hit          (event_hit)
  );

  l1pf_deliver u_deliver (
    .clk                     (clk),
    .core_reset              (core_reset),
    .test_enable             (scan_en),
    .push_valid              (push_valid),
    .push_line               (push_line),
    .push_index              (push_index),
    .push_flag               (push_flag),
    .grant_count             (grant_count),
    .credit_one              (credit_one),
    .credit_two              (credit_two),
    .queue_valid             (queue_valid),
    .queue_line              (queue_line),
    .d1_valid                (d1_valid),
    .d1_line                 (d1_line),
    .inval_push              (inval_push),
    .inval_queue             (inval_queue),
    .inval_d1                (inval_d1),
    .read_valid              (read_valid),
    .read_beat               (read_beat),
    .read_index              (read_index),
    .read_data               (read_data),
    .read_check              (read_check),
    .unlock_valid            (unlock_valid),
    .unlock_index            (unlock_index),
    .fill_valid              (fill_valid),
    .fill_beat               (fill_beat),
    .fill_line               (fill_line),
    .fill_data               (fill_data),
    .fill_error              (fill_error),
    .event_ecc_corrected     (event_ecc_corrected),
    .event_ecc_uncorrectable (event_ecc_uncorrectable),
    .status_queue            (status_queue)
  );

  // LINE STORE
  logic [255:0] beat_data;
  logic         load_beat0;
  logic         load_beat1;
  logic         write_beat0;
  logic         write_beat1;
  logic [6:0]   write_index;
  logic         inject_single;
  logic         inject_double;
  logic         inject_used;

  l1pf_line_store u_line_store (
    .clk           (clk),
    .test_enable   (scan_en),
    .beat_data     (beat_data),
    .load_beat0    (load_beat0),
    .load_beat1    (load_beat1),
    .write_beat0   (write_beat0),
    .write_beat1   (write_beat1),
    .write_index   (write_index),
    .inject_single (inject_single),
    .inject_double (inject_double),
    .inject_used   (inject_used),
    .read_valid    (read_valid),
    .read_beat     (read_beat),
    .read_index    (read_index),
    .read_data     (read_data),
    .read_check    (read_check)
  );

  // L2 REQUEST AND FILL
  logic [4:0] lookup_id;
  logic       lookup_busy;
  logic [6:0] lookup_index;
  logic       free_valid;
  logic [4:0] free_id;
  logic       event_issue;
  logic       event_fill_drop;
  logic [5:0] status_ids;

  logic [STREAMS-1:0] stream_open;
  logic               throttle_open;

  l1pf_issue #(
    .STREAMS  (STREAMS),
    .FEEDBACK (FEEDBACK)
  ) u_issue (
    .clk           (clk),
    .core_reset    (core_reset),
    .direct_valid  (direct_valid),
    .direct_index  (direct_index),
    .direct_line   (direct_line),
    .slot_pending  (slot_pending),
    .base_high     (base_high),
    .base_next     (base_next),
    .slot_low      (slot_low),
    .slot_upper    (slot_upper),
    .counter_lower (counter_lower),
    .issue_valid   (issue_valid),
    .issue_index   (issue_index),
    .issue_id      (issue_id),
    .stream_open   (stream_open),
    .throttle_open (throttle_open),
    .l2_req_valid  (l2_req_valid),
    .l2_req_ready  (l2_req_ready),
    .l2_req_id     (l2_req_id),
    .l2_req_line   (l2_req_line),
    .l2_req_stream (l2_req_stream),
    .lookup_id     (lookup_id),
    .lookup_busy   (lookup_busy),
    .lookup_index  (lookup_index),
    .free_valid    (free_valid),
    .free_id       (free_id),
    .event_issue   (event_issue),
    .status_ids    (status_ids)
  );

  l1pf_fill u_fill (
    .clk             (clk),
    .core_reset      (core_reset),
    .test_enable     (scan_en),
    .sweep_busy      (sweep_busy),
    .l2_fill_valid   (l2_fill_valid),
    .l2_fill_ready   (l2_fill_ready),
    .l2_fill_id      (l2_fill_id),
    .l2_fill_beat    (l2_fill_beat),
    .l2_fill_data    (l2_fill_data),
    .lookup_id       (lookup_id),
    .lookup_busy     (lookup_busy),
    .lookup_index    (lookup_index),
    .free_valid      (free_valid),
    .free_id         (free_id),
    .fill_index      (fill_index),
    .fill_id         (fill_id),
    .fill_holds      (fill_holds),
    .fill_complete   (fill_complete),
    .fill_written    (fill_written),
    .beat_data       (beat_data),
    .load_beat0      (load_beat0),
    .load_beat1      (load_beat1),
    .write_beat0     (write_beat0),
    .write_beat1     (write_beat1),
    .write_index     (write_index),
    .event_fill_drop (event_fill_drop)
  );

  // INVALIDATION
  logic event_inval_hit;

  l1pf_inval #(
    .STREAMS (STREAMS)
  ) u_inval (
    .clk             (clk),
    .core_reset      (core_reset),
    .l2_inval_valid  (l2_inval_valid),
    .l2_inval_line   (l2_inval_line),
    .base_high       (base_high),
    .base_next       (base_next),
    .slot_low        (slot_low),
    .slot_upper      (slot_upper),
    .slot_busy       (slot_busy),
    .direct_valid    (direct_valid),
    .direct_index    (direct_index),
    .direct_line     (direct_line),
    .inval_slots     (inval_slots),
    .lk2_line        (lk2_line),
    .push_valid      (push_valid),
    .push_line       (push_line),
    .queue_valid     (queue_valid),
    .queue_line      (queue_line),
    .d1_valid        (d1_valid),
    .d1_line         (d1_line),
    .inval_lk2       (inval_lk2),
    .inval_push      (inval_push),
    .inval_queue     (inval_queue),
    .inval_d1        (inval_d1),
    .event_inval_hit (event_inval_hit)
  );

  // REGISTERS AND AXI
  logic        write_request;
  logic [11:0] write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        write_acknowledge;
  logic        write_error;
  logic        read_request;
  logic [11:0] read_address;
  logic        read_acknowledge;
  logic        read_error;
  logic [31:0] register_read_data;
  logic        core_ready;

  l1pf_axi u_axi (
    .axi_clk           (axi_clk),
    .axi_reset         (axi_reset),
    .core_reset        (core_reset),
    .test_enable       (scan_en),
    .axi_awvalid       (axi_awvalid),
    .axi_awready       (axi_awready),
    .axi_awaddr        (axi_awaddr),
    .axi_wvalid        (axi_wvalid),
    .axi_wready        (axi_wready),
    .axi_wdata         (axi_wdata),
    .axi_wstrb         (axi_wstrb),
    .axi_bvalid        (axi_bvalid),
    .axi_bready        (axi_bready),
    .axi_bresp         (axi_bresp),
    .axi_arvalid       (axi_arvalid),
    .axi_arready       (axi_arready),
    .axi_araddr        (axi_araddr),
    .axi_rvalid        (axi_rvalid),
    .axi_rready        (axi_rready),
    .axi_rdata         (axi_rdata),
    .axi_rresp         (axi_rresp),
    .write_request     (write_request),
    .write_address     (write_address),
    .write_data        (write_data),
    .write_strobe      (write_strobe),
    .write_acknowledge (write_acknowledge),
    .write_error       (write_error),
    .read_request      (read_request),
    .read_address      (read_address),
    .read_acknowledge  (read_acknowledge),
    .read_error        (read_error),
    .read_data         (register_read_data),
    .core_ready        (core_ready)
  );

  logic                     event_sample;
  logic [9:0]               window_count;
  logic [1:0]               pressure_level;
  logic [STREAMS-1:0][2:0]  lookahead;
  logic [STREAMS-1:0][29:0] stream_count;
  logic                     ctrl_limit_en;
  logic                     ctrl_adapt_en;
  logic                     ctrl_evict_en;
  logic                     ctrl_throttle_en;
  logic [1:0]               lookahead_write;

  l1pf_regs #(
    .STREAMS  (STREAMS),
    .FEEDBACK (FEEDBACK)
  ) u_regs (
    .clk                     (clk),
    .core_reset              (core_reset),
    .axi_reset               (axi_reset),
    .test_enable             (scan_en),
    .write_request           (write_request),
    .write_address           (write_address),
    .write_data              (write_data),
    .write_strobe            (write_strobe),
    .write_acknowledge       (write_acknowledge),
    .write_error             (write_error),
    .read_request            (read_request),
    .read_address            (read_address),
    .read_acknowledge        (read_acknowledge),
    .read_error              (read_error),
    .read_data               (register_read_data),
    .core_ready              (core_ready),
    .sweep_busy              (sweep_busy),
    .status_ids              (status_ids),
    .status_queue            (status_queue),
    .event_hit               (event_hit),
    .event_train             (event_train),
    .event_issue             (event_issue),
    .event_fill_drop         (event_fill_drop),
    .event_ecc_corrected     (event_ecc_corrected),
    .event_ecc_uncorrectable (event_ecc_uncorrectable),
    .event_cand_drop         (event_cand_drop),
    .event_filter_drop       (event_filter_drop),
    .event_inval_hit         (event_inval_hit),
    .inject_used             (inject_used),
    .ctrl_stride_en          (ctrl_stride_en),
    .ctrl_markov_en          (ctrl_markov_en),
    .ctrl_lookup_en          (ctrl_lookup_en),
    .inject_single           (inject_single),
    .inject_double           (inject_double),
    .event_sample            (event_sample),
    .window_count            (window_count),
    .pressure_level          (pressure_level),
    .lookahead               (lookahead),
    .stream_count            (stream_count),
    .ctrl_limit_en           (ctrl_limit_en),
    .ctrl_adapt_en           (ctrl_adapt_en),
    .ctrl_evict_en           (ctrl_evict_en),
    .ctrl_throttle_en        (ctrl_throttle_en),
    .lookahead_write         (lookahead_write)
  );

  // ACCURACY FEEDBACK AND THROTTLE
  if (FEEDBACK != 0) begin : g_feedback
    l1pf_accuracy #(
      .STREAMS (STREAMS)
    ) u_accuracy (
      .clk             (clk),
      .core_reset      (core_reset),
      .test_enable     (scan_en),
      .event_issue     (event_issue),
      .l2_req_stream   (l2_req_stream),
      .push_valid      (push_valid),
      .push_index      (push_index),
      .l2_evict_valid  (l2_evict_valid),
      .l2_evict_stream (l2_evict_stream),
      .slot_busy       (slot_busy),
      .slot_pending    (slot_pending),
      .slot_ready      (slot_ready),
      .inval_slots     (inval_slots),
      .fill_complete   (fill_complete),
      .fill_holds      (fill_holds),
      .fill_index      (fill_index),
      .issue_valid     (issue_valid),
      .issue_index     (issue_index),
      .stream_open     (stream_open),
      .ctrl_limit_en   (ctrl_limit_en),
      .ctrl_adapt_en   (ctrl_adapt_en),
      .ctrl_evict_en   (ctrl_evict_en),
      .lookahead_write (lookahead_write),
      .write_data      (write_data),
      .write_strobe    (write_strobe),
      .lookahead       (lookahead),
      .stream_count    (stream_count),
      .window_count    (window_count),
      .event_sample    (event_sample)
    );

    l1pf_throttle u_throttle (
      .clk              (clk),
      .core_reset       (core_reset),
      .mc_pressure      (mc_pressure),
      .ctrl_throttle_en (ctrl_throttle_en),
      .take             (issue_valid),
      .throttle_open    (throttle_open),
      .pressure_level   (pressure_level)
    );
  end else begin : g_no_feedback
    assign stream_open    = '1;
    assign throttle_open  = 1'b1;
    assign event_sample   = 1'b0;
    assign window_count   = 10'd0;
    assign pressure_level = 2'd0;
    assign lookahead      = '0;
    assign stream_count   = '0;
  end

endmodule
