// Control, status and event counters, accessed from the AXI side by request and acknowledge.
module l1pf_regs #(
  parameter int STREAMS  = 12,
  parameter int FEEDBACK = 0
) (
  input  logic        clk,
  input  logic        core_reset,
  input  logic        axi_reset,
  input  logic        test_enable,

  // AXI side, registers on axi_clk
  input  logic        write_request,
  input  logic [11:0] write_address,
  input  logic [31:0] write_data,
  input  logic [3:0]  write_strobe,
  output logic        write_acknowledge,
  output logic        write_error,
  input  logic        read_request,
  input  logic [11:0] read_address,
  output logic        read_acknowledge,
  output logic        read_error,
  output logic [31:0] read_data,
  output logic        core_ready,

  // status
  input  logic        sweep_busy,
  input  logic [5:0]  status_ids,
  input  logic [3:0]  status_queue,

  // events
  input  logic [1:0]  event_hit,
  input  logic        event_train,
  input  logic        event_issue,
  input  logic        event_fill_drop,
  input  logic        event_ecc_corrected,
  input  logic        event_ecc_uncorrectable,
  input  logic        event_cand_drop,
  input  logic        event_filter_drop,
  input  logic        event_inval_hit,

  // control
  input  logic        inject_used,
  output logic        ctrl_stride_en,
  output logic        ctrl_markov_en,
  output logic        ctrl_lookup_en,
  output logic        inject_single,
  output logic        inject_double,

  // accuracy feedback and throttle, used only with FEEDBACK set
  input  logic                     event_sample,
  input  logic [9:0]               window_count,
  input  logic [1:0]               pressure_level,
  input  logic [STREAMS-1:0][2:0]  lookahead,
  input  logic [STREAMS-1:0][29:0] stream_count,
  output logic                     ctrl_limit_en,
  output logic                     ctrl_adapt_en,
  output logic                     ctrl_evict_en,
  output logic                     ctrl_throttle_en,
  output logic [1:0]               lookahead_write
);

  // REGISTER MAP
  localparam logic [3:0]  WORD_ID         = 4'd0;
  localparam logic [3:0]  WORD_CTRL       = 4'd1;
  localparam logic [3:0]  WORD_STATUS     = 4'd2;
  localparam logic [3:0]  WORD_ERR_INJECT = 4'd3;
  localparam logic [3:0]  WORD_COUNTER    = 4'd4;    // HIT_COUNT, then one counter a word up to INVAL_HIT
  localparam logic [3:0]  WORD_LAST       = 4'd11;
  localparam logic [31:0] BLOCK_ID        = 32'h4C315046;
  localparam int          COUNTERS        = 8;

  // EVENT REGISTERS
  logic [1:0] hit_seen;
  logic       train_seen;
  logic       issue_seen;
  logic       fill_drop_seen;
  logic       ecc_corrected_seen;
  logic       ecc_uncorrectable_seen;
  logic [1:0] cand_drop_seen;
  logic       inval_hit_seen;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      hit_seen               <= 2'd0;
      train_seen             <= 1'b0;
      issue_seen             <= 1'b0;
      fill_drop_seen         <= 1'b0;
      ecc_corrected_seen     <= 1'b0;
      ecc_uncorrectable_seen <= 1'b0;
      cand_drop_seen         <= 2'd0;
      inval_hit_seen         <= 1'b0;
    end else begin
      hit_seen               <= event_hit;
      train_seen             <= event_train;
      issue_seen             <= event_issue;
      fill_drop_seen         <= event_fill_drop;
      ecc_corrected_seen     <= event_ecc_corrected;
      ecc_uncorrectable_seen <= event_ecc_uncorrectable;
      cand_drop_seen         <= {1'b0, event_cand_drop} + {1'b0, event_filter_drop};
      inval_hit_seen         <= event_inval_hit;
    end
  end

  // ACCESS START
  // A request is served in the first cycle in which it is seen without its acknowledge, never while either
  // side is in reset. The acknowledge follows the request one cycle later and falls after it.
  logic       write_start;
  logic       read_start;
  logic [3:0] write_word;
  logic [3:0] read_word;
  logic       write_mapped;
  logic       read_mapped;

  assign write_start = write_request & ~write_acknowledge & ~axi_reset;
  assign read_start = read_request & ~read_acknowledge & ~axi_reset;
  assign write_word = write_address[5:2];
  assign read_word = read_address[5:2];
  assign write_mapped = (write_address[11:6] == 6'd0) & (write_address[1:0] == 2'd0) & (write_word <= WORD_LAST);
  assign read_mapped = (read_address[11:6] == 6'd0) & (read_address[1:0] == 2'd0) & (read_word <= WORD_LAST);

  always_ff @(posedge clk) begin
    if (core_reset | axi_reset) begin
      write_acknowledge <= 1'b0;
      read_acknowledge  <= 1'b0;
    end else begin
      write_acknowledge <= write_request;
      read_acknowledge  <= read_request;
    end
  end

  // write_mapped and read_mapped cover the base map. The final drop's registers are decoded on their own.
  logic feedback_write_mapped;
  logic feedback_read_mapped;

  if (FEEDBACK != 0) begin : g_write_error_feedback
    always_ff @(posedge clk) begin
      if (write_start) begin
        write_error <= ~(write_mapped | feedback_write_mapped);
      end
    end
  end else begin : g_write_error
    always_ff @(posedge clk) begin
      if (write_start) begin
        write_error <= ~write_mapped;
      end
    end
  end

  always_ff @(posedge clk) begin
    core_ready <= ~core_reset & ~sweep_busy;
  end

  // BYTE MERGE
  function automatic logic [31:0] merge(input logic [31:0] old_value, input logic [31:0] new_value,
                                        input logic [3:0] strobe);
    logic [31:0] result;
    for (int byte_index = 0; byte_index < 4; byte_index++) begin
      result[8 * byte_index +: 8] = strobe[byte_index] ? new_value[8 * byte_index +: 8]
                                                       : old_value[8 * byte_index +: 8];
    end
    return result;
  endfunction

  // CTRL AND ERR_INJECT
  logic [2:0] ctrl;
  logic [1:0] err_inject;
  logic       ctrl_write;
  logic       err_inject_write;

  assign ctrl_write = write_start & write_mapped & (write_word == WORD_CTRL) & write_strobe[0];
  assign err_inject_write = write_start & write_mapped & (write_word == WORD_ERR_INJECT) & write_strobe[0];

  always_ff @(posedge clk) begin
    if (core_reset) begin
      ctrl       <= 3'b111;
      err_inject <= 2'b00;
    end else begin
      if (ctrl_write) begin
        ctrl <= write_data[2:0];
      end
      if (err_inject_write) begin
        err_inject <= write_data[1:0];
      end else if (inject_used) begin
        err_inject <= 2'b00;
      end
    end
  end

  assign ctrl_stride_en = ctrl[0];
  assign ctrl_markov_en = ctrl[1];
  assign ctrl_lookup_en = ctrl[2];
  assign inject_single = err_inject[0];
  assign inject_double = err_inject[1];

  // COUNTERS
  // A write and an event in the same cycle leave the written value.
  logic [31:0]         counter_value [COUNTERS];
  logic [1:0]          increment [COUNTERS];
  logic [COUNTERS-1:0] counter_write;
  logic [COUNTERS-1:0] counter_enable;
  logic [COUNTERS-1:0] counter_clk;

  assign increment[0] = hit_seen;
  assign increment[1] = {1'b0, train_seen};
  assign increment[2] = {1'b0, issue_seen};
  assign increment[3] = {1'b0, fill_drop_seen};
  assign increment[4] = {1'b0, ecc_corrected_seen};
  assign increment[5] = {1'b0, ecc_uncorrectable_seen};
  assign increment[6] = cand_drop_seen;
  assign increment[7] = {1'b0, inval_hit_seen};

  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    logic [31:0] value;

    assign counter_write[index] = write_start & write_mapped & (write_word == WORD_COUNTER + 4'(index));
    assign counter_enable[index] = core_reset | counter_write[index] | (increment[index] != 2'd0);

    l1pf_clock_gate u_counter_gate (
      .clk         (clk),
      .enable      (counter_enable[index]),
      .test_enable (test_enable),
      .gated_clk   (counter_clk[index])
    );

    always_ff @(posedge counter_clk[index]) begin
      if (core_reset) begin
        value <= 32'd0;
      end else if (counter_write[index]) begin
        value <= merge(value, write_data, write_strobe);
      end else begin
        value <= value + {30'd0, increment[index]};
      end
    end

    assign counter_value[index] = value;
  end

  // READ
  logic [31:0] read_value;
  logic        read_clk;

  always_comb begin
    read_value = 32'd0;
    if (read_mapped) begin
      case (read_word)
        WORD_ID:         read_value = BLOCK_ID;
        WORD_CTRL:       read_value = {29'd0, ctrl};
        WORD_STATUS:     read_value = {15'd0, sweep_busy, 4'd0, status_queue, 2'd0, status_ids};
        WORD_ERR_INJECT: read_value = {30'd0, err_inject};
        default:         read_value = counter_value[3'(read_word - WORD_COUNTER)];
      endcase
    end
  end

  l1pf_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_start),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  // FEEDBACK REGISTERS
  if (FEEDBACK != 0) begin : g_feedback
    localparam logic [5:0] BLOCK_BASE      = 6'd0;     // 0x000 to 0x03C
    localparam logic [5:0] BLOCK_LOOKAHEAD = 6'd1;     // 0x040 to 0x07C
    localparam logic [5:0] BLOCK_STREAM    = 6'd4;     // 0x100 to 0x13C
    localparam logic [3:0] WORD_FB_CTRL    = 4'd12;
    localparam logic [3:0] WORD_FB_STATUS  = 4'd13;
    localparam logic [3:0] WORD_SAMPLES    = 4'd14;

    function automatic logic feedback_mapped(input logic [11:0] address);
      logic [3:0] word;
      word = address[5:2];
      if (address[1:0] != 2'd0) begin
        return 1'b0;
      end
      case (address[11:6])
        BLOCK_BASE:      return (word >= WORD_FB_CTRL) & (word <= WORD_SAMPLES);
        BLOCK_LOOKAHEAD: return (word <= 4'd1);
        BLOCK_STREAM:    return (word < 4'(STREAMS));
        default:         return 1'b0;
      endcase
    endfunction

    assign feedback_write_mapped = feedback_mapped(write_address);
    assign feedback_read_mapped  = feedback_mapped(read_address);

    // FB_CTRL
    logic [3:0] feedback_ctrl;
    logic       write_block_base;
    logic       feedback_ctrl_write;

    assign write_block_base    = write_start & feedback_write_mapped & (write_address[11:6] == BLOCK_BASE);
    assign feedback_ctrl_write = write_block_base & (write_word == WORD_FB_CTRL) & write_strobe[0];

    always_ff @(posedge clk) begin
      if (core_reset) begin
        feedback_ctrl <= 4'hF;
      end else if (feedback_ctrl_write) begin
        feedback_ctrl <= write_data[3:0];
      end
    end

    assign ctrl_limit_en    = feedback_ctrl[0];
    assign ctrl_adapt_en    = feedback_ctrl[1];
    assign ctrl_evict_en    = feedback_ctrl[2];
    assign ctrl_throttle_en = feedback_ctrl[3];

    // LOOKAHEAD WRITES
    // The fields are held in the accuracy unit, which also moves them at a sample.
    logic write_block_lookahead;

    assign write_block_lookahead = write_start & feedback_write_mapped & (write_address[11:6] == BLOCK_LOOKAHEAD);
    assign lookahead_write[0]    = write_block_lookahead & (write_word == 4'd0);
    assign lookahead_write[1]    = write_block_lookahead & (write_word == 4'd1);

    // SAMPLES
    logic        sample_seen;
    logic        samples_write;
    logic        samples_enable;
    logic        samples_clk;
    logic [31:0] samples;

    always_ff @(posedge clk) begin
      if (core_reset) begin
        sample_seen <= 1'b0;
      end else begin
        sample_seen <= event_sample;
      end
    end

    assign samples_write  = write_block_base & (write_word == WORD_SAMPLES);
    assign samples_enable = core_reset | samples_write | sample_seen;

    l1pf_clock_gate u_samples_gate (
      .clk         (clk),
      .enable      (samples_enable),
      .test_enable (test_enable),
      .gated_clk   (samples_clk)
    );

    always_ff @(posedge samples_clk) begin
      if (core_reset) begin
        samples <= 32'd0;
      end else if (samples_write) begin
        samples <= merge(samples, write_data, write_strobe);
      end else begin
        samples <= samples + 32'd1;
      end
    end

    // READ-BACK
    logic [31:0] lookahead_low;
    logic [31:0] lookahead_high;
    logic [31:0] feedback_value;

    always_comb begin
      lookahead_low  = 32'd0;
      lookahead_high = 32'd0;
      for (int stream = 0; stream < STREAMS; stream++) begin
        if (stream < 8) begin
          lookahead_low[4*stream +: 4] = {1'b0, lookahead[stream]} + 4'd1;
        end else begin
          lookahead_high[4*(stream - 8) +: 4] = {1'b0, lookahead[stream]} + 4'd1;
        end
      end
    end

    always_comb begin
      feedback_value = 32'd0;
      if (feedback_read_mapped) begin
        case (read_address[11:6])
          BLOCK_BASE: begin
            case (read_word)
              WORD_FB_CTRL:   feedback_value = {28'd0, feedback_ctrl};
              WORD_FB_STATUS: feedback_value = {14'd0, pressure_level, 6'd0, window_count};
              default:        feedback_value = samples;
            endcase
          end
          BLOCK_LOOKAHEAD: feedback_value = read_word[0] ? lookahead_high : lookahead_low;
          default:         feedback_value = {2'b00, stream_count[read_word]};
        endcase
      end
    end

    always_ff @(posedge read_clk) begin
      read_data  <= read_mapped ? read_value : feedback_value;
      read_error <= ~(read_mapped | feedback_read_mapped);
    end
  end else begin : g_base
    assign feedback_write_mapped = 1'b0;
    assign feedback_read_mapped  = 1'b0;
    assign ctrl_limit_en         = 1'b1;
    assign ctrl_adapt_en         = 1'b1;
    assign ctrl_evict_en         = 1'b1;
    assign ctrl_throttle_en      = 1'b1;
    assign lookahead_write       = 2'b00;

    always_ff @(posedge read_clk) begin
      read_data  <= read_value;
      read_error <= ~read_mapped;
    end
  end

endmodule
