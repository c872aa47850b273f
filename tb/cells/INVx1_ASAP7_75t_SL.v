module INVx1_ASAP7_75t_SL (
  output Y,
  input  A
);

  assign Y = ~A;

endmodule
