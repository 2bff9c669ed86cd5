// Line data and check-bit macros, with the fill's SEC-DED encode and error injection.
module l1pf_line_store (
  input  logic         clk,
  input  logic         test_enable,

  // fill
  input  logic [255:0] beat_data,
  input  logic         load_beat0,
  input  logic         load_beat1,
  input  logic         write_beat0,
  input  logic         write_beat1,
  input  logic [6:0]   write_index,

  // error injection
  input  logic         inject_single,
  input  logic         inject_double,
  output logic         inject_used,

  // delivery
  input  logic         read_valid,
  input  logic         read_beat,
  input  logic [6:0]   read_index,
  output logic [255:0] read_data,
  output logic [63:0]  read_check
);

  // Hsiao (72,64) columns: the 56 bytes of weight 3 in increasing order for data bits 0 to 55, and the
  // rotations of 8'b00011111 for bits 56 to 63, so that every check bit covers 26 data bits.
  function automatic logic [511:0] hsiao_columns();
    logic [511:0] columns;
    logic [7:0]   pattern;
    int           weight;
    int           count;
    columns = '0;
    count = 0;
    for (int value = 0; value < 256; value++) begin
      pattern = 8'(value);
      weight = 0;
      for (int position = 0; position < 8; position++) begin
        weight = weight + int'(pattern[position]);
      end
      if (weight == 3) begin
        columns[8*count +: 8] = pattern;
        count = count + 1;
      end
    end
    for (int turn = 0; turn < 8; turn++) begin
      columns[8*(56 + turn) +: 8] = 8'((16'h1F1F << turn) >> 8);
    end
    return columns;
  endfunction

  localparam logic [511:0] COLUMNS = hsiao_columns();

  function automatic logic [7:0] hsiao_check(input logic [63:0] word);
    logic [7:0] check;
    check = '0;
    for (int position = 0; position < 64; position++) begin
      if (word[position]) begin
        check = check ^ COLUMNS[8*position +: 8];
      end
    end
    return check;
  endfunction

  // F1 ENCODE
  logic [31:0] beat_check;

  for (genvar word = 0; word < 4; word++) begin : g_encode
    assign beat_check[8*word +: 8] = hsiao_check(beat_data[64*word +: 64]);
  end

  // F2 BEATS
  // Beat 0 waits here for beat 1, because the check bits of both beats go into one check word.
  logic [255:0] beat0_data;
  logic [31:0]  beat0_check;
  logic [255:0] beat1_data;
  logic [31:0]  beat1_check;
  logic         beat0_clk;
  logic         beat1_clk;

  l1pf_clock_gate u_beat0_gate (
    .clk         (clk),
    .enable      (load_beat0),
    .test_enable (test_enable),
    .gated_clk   (beat0_clk)
  );

  always_ff @(posedge beat0_clk) begin
    beat0_data  <= beat_data;
    beat0_check <= beat_check;
  end

  l1pf_clock_gate u_beat1_gate (
    .clk         (clk),
    .enable      (load_beat1),
    .test_enable (test_enable),
    .gated_clk   (beat1_clk)
  );

  always_ff @(posedge beat1_clk) begin
    beat1_data  <= beat_data;
    beat1_check <= beat_check;
  end

  // ERROR INJECTION
  // The flip goes in after the encode, so the stored check bits no longer match the data.
  logic [255:0] beat0_written;

  assign beat0_written = beat0_data ^ {254'd0, inject_double, inject_single | inject_double};
  assign inject_used   = write_beat0 & (inject_single | inject_double);

  // DATA MACROS
  // Beat b of line i is word i/2 of macro 2(i mod 2)+b. A read and a write in one cycle are always of
  // different beats, so they never meet on one macro.
  logic [3:0][255:0] macro_read_data;
  logic [3:0]        macro_write;
  logic [3:0]        macro_read;
  logic [3:0][5:0]   macro_address;
  logic [1:0]        read_select;

  for (genvar macro = 0; macro < 4; macro++) begin : g_data
    if (macro % 2 == 0) begin : g_beat0
      assign macro_write[macro] = write_beat0 & (write_index[0] == 1'(macro / 2));
      assign macro_read[macro]  = read_valid & ~read_beat & (read_index[0] == 1'(macro / 2));
    end else begin : g_beat1
      assign macro_write[macro] = write_beat1 & (write_index[0] == 1'(macro / 2));
      assign macro_read[macro]  = read_valid & read_beat & (read_index[0] == 1'(macro / 2));
    end

    assign macro_address[macro] = macro_write[macro] ? write_index[6:1] : read_index[6:1];
  end

  l1pf_sram_64x256 u_data0 (
    .clk        (clk),
    .enable     (macro_write[0] | macro_read[0]),
    .write      (macro_write[0]),
    .address    (macro_address[0]),
    .write_data (beat0_written),
    .read_data  (macro_read_data[0])
  );

  l1pf_sram_64x256 u_data1 (
    .clk        (clk),
    .enable     (macro_write[1] | macro_read[1]),
    .write      (macro_write[1]),
    .address    (macro_address[1]),
    .write_data (beat1_data),
    .read_data  (macro_read_data[1])
  );

  l1pf_sram_64x256 u_data2 (
    .clk        (clk),
    .enable     (macro_write[2] | macro_read[2]),
    .write      (macro_write[2]),
    .address    (macro_address[2]),
    .write_data (beat0_written),
    .read_data  (macro_read_data[2])
  );

  l1pf_sram_64x256 u_data3 (
    .clk        (clk),
    .enable     (macro_write[3] | macro_read[3]),
    .write      (macro_write[3]),
    .address    (macro_address[3]),
    .write_data (beat1_data),
    .read_data  (macro_read_data[3])
  );

  always_ff @(posedge clk) begin
    if (read_valid) begin
      read_select <= {read_index[0], read_beat};
    end
  end

  assign read_data = macro_read_data[read_select];

  // CHECK MACRO
  l1pf_sram_128x64 u_check (
    .clk        (clk),
    .enable     (write_beat0 | (read_valid & ~read_beat)),
    .write      (write_beat0),
    .address    (write_beat0 ? write_index : read_index),
    .write_data ({beat1_check, beat0_check}),
    .read_data  (read_check)
  );

endmodule
