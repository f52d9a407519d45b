// Simulation model of the kit's latch-based integrated clock gate
module ICGx5_ASAP7_75t_L (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable_latched;

  // transparent while CLK is low
  /* verilator lint_off LATCH */
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latched = ENA | SE;
  /* verilator lint_on LATCH */

  assign GCLK = CLK & enable_latched;

endmodule
