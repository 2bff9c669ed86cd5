// Control, status and event counters, accessed from the AXI side by request and acknowledge.
module l1pf_regs (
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
  output logic        inject_double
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

  always_ff @(posedge clk) begin
    if (write_start) begin
      write_error <= ~write_mapped;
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

  always_ff @(posedge read_clk) begin
    read_data  <= read_value;
    read_error <= ~read_mapped;
  end

endmodule
