// Reset synchronizer: plain flops, because no ASAP7 scan flop has an
// asynchronous reset. reset_early leads reset by one cycle at both edges, so
// ready and acknowledge flops can drop before the logic behind them resets.
module laiwu_reset_sync (
  input  wire clk,
  input  wire async_rst_n,
  output wire reset_early,
  output wire reset
);

  reg stage1;
  reg stage2;
  reg stage3;

  always @(posedge clk) begin
    stage1 <= async_rst_n;
    stage2 <= stage1;
    stage3 <= stage2;
  end

  assign reset_early = ~stage2;
  assign reset = ~stage3;

endmodule
