// proof model of the kept point: the function of its kit AND gate
module orford_keep_gate (
  input  logic a,
  input  logic b,
  output logic y
);

  assign y = a & b;

endmodule
