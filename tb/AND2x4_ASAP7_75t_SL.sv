// simulation model of the kit AND gate that the kept point wraps
module AND2x4_ASAP7_75t_SL (
  output logic Y,
  input  logic A,
  input  logic B
);

  assign Y = A & B;

endmodule
