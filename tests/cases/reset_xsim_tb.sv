`timescale 1ns/1fs
module reset_xsim_tb;

  localparam realtime CORE_A_PERIOD = 1.066667;
  localparam realtime CORE_B_PERIOD = 2.133333;
  localparam realtime FABRIC_PERIOD = 1.0;
  localparam realtime RING_PERIOD = 10.0;
  localparam int RESET_CYCLES = 16;
  localparam int CHECK_CYCLES = 300;
  localparam int OUTPUT_COUNT = 16;

  logic clk_core_a = 1'b0;
  logic clk_core_b = 1'b0;
  logic clk_fabric = 1'b0;
  logic clk_ring = 1'b0;
  logic scan_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  wire         rsp_tready;
  wire         rdd_ready;
  wire         cmd_ready;
  wire         ack_ready;
  wire         oos_valid;
  wire [5:0]   oos_qpn;
  wire [23:0]  oos_psn;
  wire [23:0]  oos_expected;
  wire [255:0] mir_tdata;
  wire [31:0]  mir_tkeep;
  wire         mir_tlast;
  wire         mir_tvalid;
  wire [23:0]  mir_psn;
  wire [47:0]  mir_raddr;
  wire [12:0]  mir_len;
  wire         mir_last;
  wire [127:0] cpl_tdata;
  wire         cpl_tvalid;
  wire [7:0]   cpl_tag;
  wire [5:0]   cpl_qpn;
  wire         axi_awvalid;
  wire [30:0]  axi_awaddr;
  wire [7:0]   axi_awlen;
  wire         axi_wvalid;
  wire [255:0] axi_wdata;
  wire [31:0]  axi_wstrb;
  wire         axi_wlast;
  wire         axi_bready;
  wire         pt_in_ready;
  wire [511:0] pt_out_data;
  wire [77:0]  pt_out_ctrl;
  wire         pt_out_valid;
  wire         ring_out_valid;
  wire [47:0]  ring_out_flit;
  wire [15:0]  scan_out;

  lympstone_wmr dut (
    .clk_core_a     (clk_core_a),
    .clk_core_b     (clk_core_b),
    .clk_fabric     (clk_fabric),
    .clk_ring       (clk_ring),
    .scan_clk       (scan_clk),
    .core_rst_n     (core_rst_n),
    .fabric_rst_n   (fabric_rst_n),
    .ring_rst_n     (ring_rst_n),
    .rate_sel       (1'b0),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (16'h0000),
    .scan_out       (scan_out),
    .rsp_tdata      (256'd0),
    .rsp_tkeep      (32'd0),
    .rsp_tlast      (1'b0),
    .rsp_tvalid     (1'b0),
    .rsp_tready     (rsp_tready),
    .rsp_qpn        (6'd0),
    .rsp_psn        (24'd0),
    .rsp_opcode     (2'd0),
    .rsp_len        (13'd0),
    .rdd_valid      (1'b0),
    .rdd_ready      (rdd_ready),
    .rdd_qpn        (6'd0),
    .rdd_psn        (24'd0),
    .rdd_tag        (8'd0),
    .rdd_offset     (31'd0),
    .rdd_last       (1'b0),
    .cmd_valid      (1'b0),
    .cmd_ready      (cmd_ready),
    .cmd_tag        (8'd0),
    .cmd_cid        (16'd0),
    .cmd_sqid       (16'd0),
    .cmd_sqhd       (16'd0),
    .cmd_dw0        (32'd0),
    .cmd_dw1        (32'd0),
    .cmd_phase      (1'b0),
    .cmd_qpn        (6'd0),
    .ack_valid      (1'b0),
    .ack_ready      (ack_ready),
    .ack_psn        (24'd0),
    .ack_syndrome   (8'd0),
    .oos_valid      (oos_valid),
    .oos_qpn        (oos_qpn),
    .oos_psn        (oos_psn),
    .oos_expected   (oos_expected),
    .mir_tdata      (mir_tdata),
    .mir_tkeep      (mir_tkeep),
    .mir_tlast      (mir_tlast),
    .mir_tvalid     (mir_tvalid),
    .mir_tready     (1'b1),
    .mir_psn        (mir_psn),
    .mir_raddr      (mir_raddr),
    .mir_len        (mir_len),
    .mir_last       (mir_last),
    .cpl_tdata      (cpl_tdata),
    .cpl_tvalid     (cpl_tvalid),
    .cpl_tready     (1'b1),
    .cpl_tag        (cpl_tag),
    .cpl_qpn        (cpl_qpn),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (1'b1),
    .axi_awaddr     (axi_awaddr),
    .axi_awlen      (axi_awlen),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (1'b1),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_wlast      (axi_wlast),
    .axi_bvalid     (1'b0),
    .axi_bready     (axi_bready),
    .axi_bresp      (2'd0),
    .pt_in_data     (512'd0),
    .pt_in_ctrl     (78'd0),
    .pt_in_valid    (1'b0),
    .pt_in_ready    (pt_in_ready),
    .pt_out_data    (pt_out_data),
    .pt_out_ctrl    (pt_out_ctrl),
    .pt_out_valid   (pt_out_valid),
    .pt_out_ready   (1'b1),
    .ring_in_valid  (1'b0),
    .ring_in_flit   (48'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_flit  (ring_out_flit)
  );

  // clocks
  always #(CORE_A_PERIOD / 2) clk_core_a = ~clk_core_a;
  always #(CORE_B_PERIOD / 2) clk_core_b = ~clk_core_b;
  always #(FABRIC_PERIOD / 2) clk_fabric = ~clk_fabric;
  always #(RING_PERIOD / 2) clk_ring = ~clk_ring;

  // control outputs by domain
  wire [8:0] core_outputs = {rsp_tready, rdd_ready, cmd_ready, ack_ready, oos_valid,
                             mir_tvalid, mir_tlast, mir_last, cpl_tvalid};
  wire [5:0] fabric_outputs = {axi_awvalid, axi_wvalid, axi_wlast, axi_bready,
                               pt_in_ready, pt_out_valid};
  wire       ring_outputs = ring_out_valid;

  string     names [OUTPUT_COUNT] = '{
    "rsp_tready", "rdd_ready", "cmd_ready", "ack_ready", "oos_valid",
    "mir_tvalid", "mir_tlast", "mir_last", "cpl_tvalid",
    "axi_awvalid", "axi_wvalid", "axi_wlast", "axi_bready", "pt_in_ready", "pt_out_valid",
    "ring_out_valid"};
  string     clocks [OUTPUT_COUNT] = '{
    "core", "core", "core", "core", "core", "core", "core", "core", "core",
    "fabric", "fabric", "fabric", "fabric", "fabric", "fabric",
    "ring"};
  int        samples [OUTPUT_COUNT];
  int        unknown [OUTPUT_COUNT];
  realtime   first_unknown [OUTPUT_COUNT];
  realtime   last_unknown [OUTPUT_COUNT];
  logic      final_value [OUTPUT_COUNT];

  logic      checking = 1'b0;
  realtime   release_time;
  realtime   core_clock_known = 0;
  realtime   core_reset_seen = -1;
  int        core_clock_unknown_edges = 0;

  task automatic sample(input int index, input logic value);
    samples[index]++;
    final_value[index] = value;
    if ($isunknown(value)) begin
      if (unknown[index] == 0) begin
        first_unknown[index] = $realtime;
      end
      unknown[index]++;
      last_unknown[index] = $realtime;
    end
  endtask

  // sample each output mid-cycle in its own clock
  always @(negedge clk_core_a) begin
    if (checking) begin
      for (int i = 0; i < 9; i++) begin
        sample(i, core_outputs[8 - i]);
      end
    end
  end

  always @(negedge clk_fabric) begin
    if (checking) begin
      for (int i = 0; i < 6; i++) begin
        sample(9 + i, fabric_outputs[5 - i]);
      end
    end
  end

  always @(negedge clk_ring) begin
    if (checking) begin
      sample(15, ring_outputs);
    end
  end

  // core clock and reset behind the mux
  always @(dut.core_clk) begin
    if ($isunknown(dut.core_clk)) begin
      core_clock_unknown_edges++;
      core_clock_known = 0;
    end else if (core_clock_known == 0) begin
      core_clock_known = $realtime;
    end
  end

  always @(posedge dut.core_rst) begin
    if (core_reset_seen < 0) begin
      core_reset_seen = $realtime;
    end
  end

  initial begin
    int failures;
    for (int i = 0; i < OUTPUT_COUNT; i++) begin
      samples[i] = 0;
      unknown[i] = 0;
    end

    // Start checking halfway through the reset, when each synchroniser has
    // passed the reset and every domain has had several edges to act on it.
    #(RING_PERIOD * RESET_CYCLES / 2 + 0.25);
    checking = 1'b1;
    #(RING_PERIOD * RESET_CYCLES / 2);

    // release away from every clock edge
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    release_time = $realtime;

    #(RING_PERIOD * CHECK_CYCLES);
    checking = 1'b0;

    $display("reset asserted 0 to %0.2f ns (%0d cycles of clk_ring), checked from %0.2f to %0.2f ns",
             release_time, RESET_CYCLES, RING_PERIOD * RESET_CYCLES / 2 + 0.25, $realtime);
    if (core_clock_known > 0) begin
      $display("core clock unknown on %0d transitions, known from %0.3f ns; core_rst first high at %0.3f ns",
               core_clock_unknown_edges, core_clock_known, core_reset_seen);
    end else begin
      $display("core clock still unknown at the end");
    end
    $display("");
    $display("%-16s %-7s %8s %8s %12s %12s %6s %s", "output", "clock", "samples", "x/z", "first x ns",
             "last x ns", "final", "result");
    failures = 0;
    for (int i = 0; i < OUTPUT_COUNT; i++) begin
      if (unknown[i] == 0 && samples[i] > 0) begin
        $display("%-16s %-7s %8d %8d %12s %12s %6b %s", names[i], clocks[i], samples[i], 0, "-", "-",
                 final_value[i], "pass");
      end else begin
        failures++;
        $display("%-16s %-7s %8d %8d %12.3f %12.3f %6b %s", names[i], clocks[i], samples[i], unknown[i],
                 first_unknown[i], last_unknown[i], final_value[i], "FAIL");
      end
    end
    $display("");
    if (failures == 0 && core_clock_known > 0) begin
      $display("RESET XSIM PASS");
    end else begin
      $display("RESET XSIM FAIL (%0d outputs unknown)", failures);
    end
    $finish;
  end

endmodule
