// A kept point: one kit AND gate that synthesis keeps as placed and can neither merge nor see
// through. The base ties b high, so y follows a; a later revision can give b a term of its own by
// moving one pin. The floorplan marks the instance dont_touch, so that placement and repair keep
// it too (the Orford specification, ECO readiness).
module orford_keep_gate (
  input  logic a,
  input  logic b,
  output logic y
);

  (* dont_touch = "true" *)
  AND2x4_ASAP7_75t_SL u_keep (
    .A(a),
    .B(b),
    .Y(y)
  );

endmodule
