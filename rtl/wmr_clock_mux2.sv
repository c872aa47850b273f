module wmr_clock_mux2 (
  input  logic clk0,
  input  logic clk1,
  input  logic select,
  output logic clk_out
);

  logic select_n;

  // static select only: this and-or mux is not glitch free
  INVx1_ASAP7_75t_SL u_select_inv (
    .Y (select_n),
    .A (select)
  );

  AO22x2_ASAP7_75t_SL u_mux (
    .Y  (clk_out),
    .A1 (clk0),
    .A2 (select_n),
    .B1 (clk1),
    .B2 (select)
  );

endmodule
