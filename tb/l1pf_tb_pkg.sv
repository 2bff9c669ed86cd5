`timescale 1ns/1ps

package l1pf_tb_pkg;

  // REGISTER MAP
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_ERR_INJECT = 12'h00C;
  localparam logic [11:0] REG_HIT_COUNT = 12'h010;
  localparam logic [11:0] REG_TRAIN_COUNT = 12'h014;
  localparam logic [11:0] REG_ISSUE_COUNT = 12'h018;
  localparam logic [11:0] REG_FILL_DROP = 12'h01C;
  localparam logic [11:0] REG_ECC_CORRECTED = 12'h020;
  localparam logic [11:0] REG_ECC_UNCORRECTABLE = 12'h024;
  localparam logic [11:0] REG_CAND_DROP = 12'h028;
  localparam logic [11:0] REG_INVAL_HIT = 12'h02C;
  localparam logic [31:0] ID_VALUE = 32'h4C315046;

  // Final drop
  localparam logic [11:0] REG_FB_CTRL = 12'h030;
  localparam logic [11:0] REG_FB_STATUS = 12'h034;
  localparam logic [11:0] REG_SAMPLES = 12'h038;
  localparam logic [11:0] REG_LOOKAHEAD_LO = 12'h040;
  localparam logic [11:0] REG_LOOKAHEAD_HI = 12'h044;
  localparam logic [11:0] REG_STREAM_COUNT = 12'h100;
`ifdef L1PF_FINAL
  localparam bit FINAL = 1'b1;
`else
  localparam bit FINAL = 1'b0;
`endif

  // Counter numbers, from HIT_COUNT up
  localparam int C_HIT = 0;
  localparam int C_TRAIN = 1;
  localparam int C_ISSUE = 2;
  localparam int C_FILL_DROP = 3;
  localparam int C_ECC_CORR = 4;
  localparam int C_ECC_UNC = 5;
  localparam int C_CAND_DROP = 6;
  localparam int C_INVAL_HIT = 7;
  localparam int COUNTERS = 8;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  localparam logic [41:0] LINE_MASK = {42{1'b1}};

  // Beat data that the L2 model returns for a line
  function automatic logic [255:0] line_pattern(input logic [41:0] line, input logic beat);
    logic [255:0] data;
    logic [63:0] mix;
    for (int word = 0; word < 4; word++) begin
      mix = {20'h0, line, beat, word[1:0]} ^ 64'h5851_F42D_4C95_7F2D;
      mix = mix * 64'h9E37_79B9_7F4A_7C15;
      mix = mix ^ (mix >> 29);
      mix = mix * 64'hBF58_476D_1CE4_E5B9;
      mix = mix ^ (mix >> 32);
      data[word*64 +: 64] = mix;
    end
    return data;
  endfunction

  function automatic logic signed [42:0] line_diff(input logic [41:0] line, input logic [41:0] other);
    logic [41:0] raw;
    raw = line - other;
    return {raw[41], raw};
  endfunction

  function automatic int reg_counter(input logic [11:0] address);
    if (address >= REG_HIT_COUNT && address <= REG_INVAL_HIT && address[1:0] == 2'b00)
      return int'((address - REG_HIT_COUNT) >> 2);
    return -1;
  endfunction

  function automatic bit reg_mapped(input logic [11:0] address);
    if (address[1:0] != 2'b00)
      return 1'b0;
    if (address <= REG_INVAL_HIT)
      return 1'b1;
    if (!FINAL)
      return 1'b0;
    return (address >= REG_FB_CTRL && address <= REG_SAMPLES) || address == REG_LOOKAHEAD_LO
           || address == REG_LOOKAHEAD_HI || (address >= REG_STREAM_COUNT && address < REG_STREAM_COUNT + 12'h030);
  endfunction

  // Lookahead field as a write sets it
  function automatic int lookahead_clamp(input logic [3:0] field);
    if (field == 4'd0)
      return 1;
    if (field > 4'd8)
      return 8;
    return int'(field);
  endfunction

  // Move of a lookahead by one sample: +1, -1 or 0
  function automatic int sample_move(input int issued, input int useful, input int unused);
    if (issued < 16)
      return 0;
    if (4 * useful >= 3 * issued)
      return 1;
    if (4 * useful < issued || (2 * useful < issued && 2 * unused >= issued))
      return -1;
    return 0;
  endfunction

endpackage
