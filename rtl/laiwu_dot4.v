// Four-element INT8 dot product saturated to INT16. Products, the pair sums
// and the full sum each take a register stage, and the saturation of the sum
// is left to the stage that takes entry (three cycles after the operands).
module laiwu_dot4 (
  input  wire        clk,
  input  wire [31:0] activation,
  input  wire [31:0] centroid,
  output reg  [15:0] entry
);

  wire signed [7:0] activation0 = activation[7:0];
  wire signed [7:0] activation1 = activation[15:8];
  wire signed [7:0] activation2 = activation[23:16];
  wire signed [7:0] activation3 = activation[31:24];
  wire signed [7:0] element0 = centroid[7:0];
  wire signed [7:0] element1 = centroid[15:8];
  wire signed [7:0] element2 = centroid[23:16];
  wire signed [7:0] element3 = centroid[31:24];

  reg signed [15:0] product0_q;
  reg signed [15:0] product1_q;
  reg signed [15:0] product2_q;
  reg signed [15:0] product3_q;
  reg signed [16:0] pair0_q;
  reg signed [16:0] pair1_q;
  reg signed [17:0] sum_q;

  // multiply
  always @(posedge clk) begin
    product0_q <= activation0 * element0;
    product1_q <= activation1 * element1;
    product2_q <= activation2 * element2;
    product3_q <= activation3 * element3;
  end

  // adder tree
  always @(posedge clk) begin
    pair0_q <= product0_q + product1_q;
    pair1_q <= product2_q + product3_q;
    sum_q <= pair0_q + pair1_q;
  end

  // saturate to INT16
  always @* begin
    if (!sum_q[17] && (sum_q[16] || sum_q[15])) begin
      entry = 16'h7fff;
    end else if (sum_q[17] && !(sum_q[16] && sum_q[15])) begin
      entry = 16'h8000;
    end else begin
      entry = sum_q[15:0];
    end
  end

endmodule
