module wmr_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst
);

  logic rst_sync;

  wmr_sync #(.WIDTH(1)) u_sync (
    .clk (clk),
    .d   (~rst_n),
    .q   (rst_sync)
  );

  // the tester drives the domain reset straight from the pin
  assign rst = test_mode ? ~rst_n : rst_sync;

endmodule
