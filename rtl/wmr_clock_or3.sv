module wmr_clock_or3 (
  input  logic clk0,
  input  logic clk1,
  input  logic clk2,
  output logic clk_out
);

  OR3x4_ASAP7_75t_SL u_or (
    .Y (clk_out),
    .A (clk0),
    .B (clk1),
    .C (clk2)
  );

endmodule
