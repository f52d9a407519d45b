// Zero-delay model of the kit's SDFHx3 scan flop
// The kit's own model samples through a table primitive, which Verilator
// evaluates like logic, so a chain of them would shift through in one edge.
module SDFHx3_ASAP7_75t_R (
  input      CLK,
  input      D,
  input      SE,
  input      SI,
  output reg QN
);

  always @(posedge CLK)
    QN <= SE ? ~SI : ~D;

endmodule
