// Simulation model of the fakeram7_64x256 macro. A write stores the word as given
// (no OR with the old word) and returns the old word; rd_out is unknown
// after a cycle without ce_in, as on the macro.
module fakeram7_64x256 (
  input  wire         clk,
  input  wire         ce_in,
  input  wire         we_in,
  input  wire [5:0]  addr_in,
  input  wire [255:0] wd_in,
  output reg  [255:0] rd_out
);

  reg [255:0] mem [0:63];

  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
    end else begin
      rd_out <= {256{1'bx}};
    end
  end

endmodule
