// Behavioural clock gate for four-state simulation, since the kit model needs timing checks to drive its delayed inputs.
module ICGx1_ASAP7_75t_L (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg open_q;

  always @(CLK or ENA or SE)
    if (!CLK)
      open_q = ENA | SE;

  assign GCLK = CLK & open_q;
endmodule
