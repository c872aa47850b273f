module OR3x4_ASAP7_75t_SL (
  output Y,
  input  A,
  input  B,
  input  C
);

  assign Y = A | B | C;

endmodule
