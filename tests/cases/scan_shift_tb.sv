`timescale 1ns/1ps
module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MAX_CYCLES = 8192;
  localparam int WALKING_BITS = 64;
  localparam realtime SCAN_PERIOD = 10.0;

  logic        clk_core_a = 1'b0;
  logic        clk_core_b = 1'b0;
  logic        clk_fabric = 1'b0;
  logic        clk_ring = 1'b0;
  logic        scan_clk = 1'b0;
  logic [15:0] scan_in = 16'h0000;
  wire  [15:0] scan_out;

  int          length [CHAINS];
  bit          inverted [CHAINS];
  bit          stream [CHAINS][MAX_CYCLES];
  bit          observed [CHAINS][MAX_CYCLES];
  int          pattern_bits;
  int          cycles;
  int          functional_edges = 0;

  lympstone_wmr dut (
    .clk_core_a     (clk_core_a),
    .clk_core_b     (clk_core_b),
    .clk_fabric     (clk_fabric),
    .clk_ring       (clk_ring),
    .scan_clk       (scan_clk),
    .core_rst_n     (1'b1),
    .fabric_rst_n   (1'b1),
    .ring_rst_n     (1'b1),
    .rate_sel       (1'b0),
    .test_mode      (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .rsp_tdata      (256'd0),
    .rsp_tkeep      (32'd0),
    .rsp_tlast      (1'b0),
    .rsp_tvalid     (1'b0),
    .rsp_tready     (),
    .rsp_qpn        (6'd0),
    .rsp_psn        (24'd0),
    .rsp_opcode     (2'd0),
    .rsp_len        (13'd0),
    .rdd_valid      (1'b0),
    .rdd_ready      (),
    .rdd_qpn        (6'd0),
    .rdd_psn        (24'd0),
    .rdd_tag        (8'd0),
    .rdd_offset     (31'd0),
    .rdd_last       (1'b0),
    .cmd_valid      (1'b0),
    .cmd_ready      (),
    .cmd_tag        (8'd0),
    .cmd_cid        (16'd0),
    .cmd_sqid       (16'd0),
    .cmd_sqhd       (16'd0),
    .cmd_dw0        (32'd0),
    .cmd_dw1        (32'd0),
    .cmd_phase      (1'b0),
    .cmd_qpn        (6'd0),
    .ack_valid      (1'b0),
    .ack_ready      (),
    .ack_psn        (24'd0),
    .ack_syndrome   (8'd0),
    .oos_valid      (),
    .oos_qpn        (),
    .oos_psn        (),
    .oos_expected   (),
    .mir_tdata      (),
    .mir_tkeep      (),
    .mir_tlast      (),
    .mir_tvalid     (),
    .mir_tready     (1'b1),
    .mir_psn        (),
    .mir_raddr      (),
    .mir_len        (),
    .mir_last       (),
    .cpl_tdata      (),
    .cpl_tvalid     (),
    .cpl_tready     (1'b1),
    .cpl_tag        (),
    .cpl_qpn        (),
    .axi_awvalid    (),
    .axi_awready    (1'b1),
    .axi_awaddr     (),
    .axi_awlen      (),
    .axi_wvalid     (),
    .axi_wready     (1'b1),
    .axi_wdata      (),
    .axi_wstrb      (),
    .axi_wlast      (),
    .axi_bvalid     (1'b0),
    .axi_bready     (),
    .axi_bresp      (2'd0),
    .pt_in_data     (512'd0),
    .pt_in_ctrl     (78'd0),
    .pt_in_valid    (1'b0),
    .pt_in_ready    (),
    .pt_out_data    (),
    .pt_out_ctrl    (),
    .pt_out_valid   (),
    .pt_out_ready   (1'b1),
    .ring_in_valid  (1'b0),
    .ring_in_flit   (48'd0),
    .ring_out_valid (),
    .ring_out_flit  ()
  );

  // functional clocks run through the whole shift
  always #0.533333 clk_core_a = ~clk_core_a;
  always #1.066667 clk_core_b = ~clk_core_b;
  always #0.5 clk_fabric = ~clk_fabric;
  always #5.0 clk_ring = ~clk_ring;

  always @(posedge clk_core_a or posedge clk_core_b or posedge clk_fabric or posedge clk_ring) begin
    functional_edges++;
  end

  initial begin
    int seed;
    int longest;
    int failed_chains;

    // chain lengths and inversions, counted from the netlist
    if (!$value$plusargs("pattern=%d", pattern_bits)) begin
      pattern_bits = 256;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      string name;
      int invert;
      name = $sformatf("length%0d=%%d", k);
      if (!$value$plusargs(name, length[k])) begin
        $display("no +length%0d given", k);
        $display("SCAN SHIFT FAIL");
        $finish;
      end
      name = $sformatf("invert%0d=%%d", k);
      if (!$value$plusargs(name, invert)) begin
        invert = 0;
      end
      inverted[k] = invert != 0;
      if (length[k] > longest) begin
        longest = length[k];
      end
    end
    cycles = longest + WALKING_BITS + pattern_bits;
    if (cycles > MAX_CYCLES) begin
      $display("chains too long for the pattern store");
      $display("SCAN SHIFT FAIL");
      $finish;
    end

    // walking one, walking zero, then random bits
    // The walking bit sits at a different place in each chain, so two
    // chains swapped at the ports cannot pass.
    void'($urandom(seed));
    for (int k = 0; k < CHAINS; k++) begin
      for (int j = 0; j < cycles; j++) begin
        if (j < WALKING_BITS / 2) begin
          stream[k][j] = j == k;
        end else if (j < WALKING_BITS) begin
          stream[k][j] = j - WALKING_BITS / 2 != k;
        end else begin
          stream[k][j] = 1'($urandom);
        end
      end
    end

    // shift
    #100;
    for (int k = 0; k < CHAINS; k++) begin
      scan_in[k] = stream[k][0];
    end
    for (int j = 0; j < cycles; j++) begin
      #(SCAN_PERIOD / 2) scan_clk = 1'b1;
      #(SCAN_PERIOD / 2) scan_clk = 1'b0;
      for (int k = 0; k < CHAINS; k++) begin
        observed[k][j] = scan_out[k];
        if (j + 1 < cycles) begin
          scan_in[k] = stream[k][j + 1];
        end
      end
    end

    // after the n-th edge the last flop holds the chain's first bit
    $display("%-6s %7s %9s %8s %10s %12s %s", "chain", "length", "inverted", "checked", "mismatches",
             "first bad", "result");
    failed_chains = 0;
    for (int k = 0; k < CHAINS; k++) begin
      int checked;
      int mismatches;
      int first_bad;
      checked = 0;
      mismatches = 0;
      first_bad = -1;
      for (int j = length[k] - 1; j < cycles; j++) begin
        bit expected;
        expected = stream[k][j - length[k] + 1] ^ inverted[k];
        checked++;
        if (observed[k][j] != expected) begin
          if (first_bad < 0) begin
            first_bad = j;
          end
          mismatches++;
        end
      end
      if (mismatches == 0 && checked >= WALKING_BITS + pattern_bits) begin
        $display("%-6d %7d %9s %8d %10d %12s %s", k, length[k], inverted[k] ? "yes" : "no", checked, 0, "-",
                 "pass");
      end else begin
        failed_chains++;
        $display("%-6d %7d %9s %8d %10d %12d %s", k, length[k], inverted[k] ? "yes" : "no", checked,
                 mismatches, first_bad, "FAIL");
      end
    end
    $display("%0d scan cycles at %0.1f ns, %0d functional clock edges during the shift", cycles, SCAN_PERIOD,
             functional_edges);
    if (failed_chains == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL (%0d chains)", failed_chains);
    end
    $finish;
  end

endmodule
