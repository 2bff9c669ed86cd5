// Wrapper of one 128x64 SRAM macro (check bits or stride entries).
module l1pf_sram_128x64 (
  input  logic clk,
  input  logic enable,
  input  logic write,
  input  logic [6:0] address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  fakeram7_128x64 u_macro (
    .rd_out  (read_data),
    .addr_in (address),
    .we_in   (write),
    .wd_in   (write_data),
    .clk     (clk),
    .ce_in   (enable)
  );

endmodule
