// Reset register of one clock domain, active high behind the active-low pin.
module l1pf_reset_reg (
  input  logic clk,
  input  logic reset_n,
  output logic reset
);

  always_ff @(posedge clk) begin
    reset <= ~reset_n;
  end

endmodule
