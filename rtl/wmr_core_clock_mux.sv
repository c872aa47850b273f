module wmr_core_clock_mux (
  input  logic clk_core_a,
  input  logic clk_core_b,
  input  logic scan_clk,
  input  logic rate_sel,
  input  logic test_mode,
  output logic clk_core
);

  logic sync_clk_a;
  logic sync_clk_b;
  logic request_a;
  logic request_b;
  logic select_a;
  logic select_b;
  logic enable_a;
  logic enable_b;
  logic gated_a;
  logic gated_b;
  logic gated_scan;

  // synchroniser clocks, scan_clk in test mode
  wmr_clock_mux2 u_sync_clk_a (
    .clk0    (clk_core_a),
    .clk1    (scan_clk),
    .select  (test_mode),
    .clk_out (sync_clk_a)
  );

  wmr_clock_mux2 u_sync_clk_b (
    .clk0    (clk_core_b),
    .clk1    (scan_clk),
    .select  (test_mode),
    .clk_out (sync_clk_b)
  );

  // cross-coupled select synchronisers
  // Each side turns on only after its own clock has seen the other side off,
  // which keeps the two gated clocks apart during a switch.
  assign request_a = ~rate_sel & ~select_b;
  assign request_b = rate_sel & ~select_a;

  wmr_sync #(.WIDTH(1)) u_select_a (
    .clk (sync_clk_a),
    .d   (request_a),
    .q   (select_a)
  );

  wmr_sync #(.WIDTH(1)) u_select_b (
    .clk (sync_clk_b),
    .d   (request_b),
    .q   (select_b)
  );

  assign enable_a = select_a & ~test_mode;
  assign enable_b = select_b & ~test_mode;

  // gates and merge
  // SE stays low on these three gates because scan_en would open the rate
  // clocks during shift.
  wmr_clock_gate u_gate_a (
    .clk         (clk_core_a),
    .enable      (enable_a),
    .test_enable (1'b0),
    .gated_clk   (gated_a)
  );

  wmr_clock_gate u_gate_b (
    .clk         (clk_core_b),
    .enable      (enable_b),
    .test_enable (1'b0),
    .gated_clk   (gated_b)
  );

  wmr_clock_gate u_gate_scan (
    .clk         (scan_clk),
    .enable      (test_mode),
    .test_enable (1'b0),
    .gated_clk   (gated_scan)
  );

  wmr_clock_or3 u_merge (
    .clk0    (gated_a),
    .clk1    (gated_b),
    .clk2    (gated_scan),
    .clk_out (clk_core)
  );

endmodule
