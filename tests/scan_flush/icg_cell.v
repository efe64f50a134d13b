module ICGx1_ASAP7_75t_R (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enabled;

  always @(CLK or ENA or SE)
    if (!CLK)
      enabled <= ENA | SE;

  assign GCLK = CLK & enabled;

endmodule
