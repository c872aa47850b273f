`timescale 1ps/1ps
module rate_switch_sdf_tb;

  localparam int COMMANDS = 48;
  localparam int QPN = 17;
  localparam int PMTU_CODE = 1;
  localparam int PMTU = 512;
  localparam int ACK_DELAY = 120;
  localparam int WATCHDOG_NS = 200000;
  localparam bit [23:0] FIRST_PSN = 24'hfffff0;
  localparam bit [23:0] PEER_PSN = 24'h7ffff8;
  localparam bit [47:0] MIRROR_BASE = 48'h0000_3a00_0000;
  localparam int BUFFER_BASE = 32'h0010_0000;
  localparam int BUFFER_BYTES = 262144;

  // Outputs are sampled 50 ps before the clock edge at the pin and inputs change 400 ps after it, once every
  // register behind the clock tree has taken the previous value, with or without delays.
  localparam int SAMPLE_AHEAD_PS = 50;
  localparam int DRIVE_PS = 400;
  localparam int RING_DRIVE_PS = 2000;

  logic clk_core_a = 1'b0;
  logic clk_core_b = 1'b0;
  logic clk_fabric = 1'b0;
  logic clk_ring = 1'b0;
  logic scan_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic rate_sel = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  logic [255:0] rsp_tdata = '0;
  logic [31:0] rsp_tkeep = '0;
  logic rsp_tlast = 1'b0;
  logic rsp_tvalid = 1'b0;
  wire rsp_tready;
  logic [5:0] rsp_qpn = '0;
  logic [23:0] rsp_psn = '0;
  logic [1:0] rsp_opcode = '0;
  logic [12:0] rsp_len = '0;

  logic rdd_valid = 1'b0;
  wire rdd_ready;
  logic [5:0] rdd_qpn = '0;
  logic [23:0] rdd_psn = '0;
  logic [7:0] rdd_tag = '0;
  logic [30:0] rdd_offset = '0;
  logic rdd_last = 1'b0;

  logic cmd_valid = 1'b0;
  wire cmd_ready;
  logic [7:0] cmd_tag = '0;
  logic [15:0] cmd_cid = '0;
  logic [15:0] cmd_sqid = '0;
  logic [15:0] cmd_sqhd = '0;
  logic [31:0] cmd_dw0 = '0;
  logic [31:0] cmd_dw1 = '0;
  logic cmd_phase = 1'b0;
  logic [5:0] cmd_qpn = '0;

  logic ack_valid = 1'b0;
  wire ack_ready;
  logic [23:0] ack_psn = '0;
  logic [7:0] ack_syndrome = '0;

  wire oos_valid;
  wire [5:0] oos_qpn;
  wire [23:0] oos_psn;
  wire [23:0] oos_expected;

  wire [255:0] mir_tdata;
  wire [31:0] mir_tkeep;
  wire mir_tlast;
  wire mir_tvalid;
  logic mir_tready = 1'b0;
  wire [23:0] mir_psn;
  wire [47:0] mir_raddr;
  wire [12:0] mir_len;
  wire mir_last;

  wire [127:0] cpl_tdata;
  wire cpl_tvalid;
  logic cpl_tready = 1'b0;
  wire [7:0] cpl_tag;
  wire [5:0] cpl_qpn;

  wire axi_awvalid;
  logic axi_awready = 1'b0;
  wire [30:0] axi_awaddr;
  wire [7:0] axi_awlen;
  wire axi_wvalid;
  logic axi_wready = 1'b0;
  wire [255:0] axi_wdata;
  wire [31:0] axi_wstrb;
  wire axi_wlast;
  logic axi_bvalid = 1'b0;
  wire axi_bready;
  logic [1:0] axi_bresp = '0;

  logic [511:0] pt_in_data = '0;
  logic [77:0] pt_in_ctrl = '0;
  logic pt_in_valid = 1'b0;
  wire pt_in_ready;
  wire [511:0] pt_out_data;
  wire [77:0] pt_out_ctrl;
  wire pt_out_valid;
  logic pt_out_ready = 1'b1;

  logic ring_in_valid = 1'b0;
  logic [47:0] ring_in_flit = '0;
  wire ring_out_valid;
  wire [47:0] ring_out_flit;

  lympstone_wmr dut (
    .clk_core_a (clk_core_a), .clk_core_b (clk_core_b), .clk_fabric (clk_fabric), .clk_ring (clk_ring),
    .scan_clk (scan_clk), .core_rst_n (core_rst_n), .fabric_rst_n (fabric_rst_n), .ring_rst_n (ring_rst_n),
    .rate_sel (rate_sel), .test_mode (test_mode), .scan_en (scan_en), .scan_in (scan_in), .scan_out (scan_out),
    .rsp_tdata (rsp_tdata), .rsp_tkeep (rsp_tkeep), .rsp_tlast (rsp_tlast), .rsp_tvalid (rsp_tvalid),
    .rsp_tready (rsp_tready), .rsp_qpn (rsp_qpn), .rsp_psn (rsp_psn), .rsp_opcode (rsp_opcode), .rsp_len (rsp_len),
    .rdd_valid (rdd_valid), .rdd_ready (rdd_ready), .rdd_qpn (rdd_qpn), .rdd_psn (rdd_psn), .rdd_tag (rdd_tag),
    .rdd_offset (rdd_offset), .rdd_last (rdd_last),
    .cmd_valid (cmd_valid), .cmd_ready (cmd_ready), .cmd_tag (cmd_tag), .cmd_cid (cmd_cid), .cmd_sqid (cmd_sqid),
    .cmd_sqhd (cmd_sqhd), .cmd_dw0 (cmd_dw0), .cmd_dw1 (cmd_dw1), .cmd_phase (cmd_phase), .cmd_qpn (cmd_qpn),
    .ack_valid (ack_valid), .ack_ready (ack_ready), .ack_psn (ack_psn), .ack_syndrome (ack_syndrome),
    .oos_valid (oos_valid), .oos_qpn (oos_qpn), .oos_psn (oos_psn), .oos_expected (oos_expected),
    .mir_tdata (mir_tdata), .mir_tkeep (mir_tkeep), .mir_tlast (mir_tlast), .mir_tvalid (mir_tvalid),
    .mir_tready (mir_tready), .mir_psn (mir_psn), .mir_raddr (mir_raddr), .mir_len (mir_len), .mir_last (mir_last),
    .cpl_tdata (cpl_tdata), .cpl_tvalid (cpl_tvalid), .cpl_tready (cpl_tready), .cpl_tag (cpl_tag), .cpl_qpn (cpl_qpn),
    .axi_awvalid (axi_awvalid), .axi_awready (axi_awready), .axi_awaddr (axi_awaddr), .axi_awlen (axi_awlen),
    .axi_wvalid (axi_wvalid), .axi_wready (axi_wready), .axi_wdata (axi_wdata), .axi_wstrb (axi_wstrb),
    .axi_wlast (axi_wlast), .axi_bvalid (axi_bvalid), .axi_bready (axi_bready), .axi_bresp (axi_bresp),
    .pt_in_data (pt_in_data), .pt_in_ctrl (pt_in_ctrl), .pt_in_valid (pt_in_valid), .pt_in_ready (pt_in_ready),
    .pt_out_data (pt_out_data), .pt_out_ctrl (pt_out_ctrl), .pt_out_valid (pt_out_valid),
    .pt_out_ready (pt_out_ready),
    .ring_in_valid (ring_in_valid), .ring_in_flit (ring_in_flit), .ring_out_valid (ring_out_valid),
    .ring_out_flit (ring_out_flit)
  );

  // clocks

  always #533 clk_core_a = ~clk_core_a;
  always #1067 clk_core_b = ~clk_core_b;
  always #500 clk_fabric = ~clk_fabric;
  always #5000 clk_ring = ~clk_ring;

  logic bench_rate_b = 1'b0;
  wire core_clk = bench_rate_b ? clk_core_b : clk_core_a;

  // reporting

  integer errors = 0;

  task fail(input string message);
    begin
      errors = errors + 1;
      if (errors <= 20) begin
        $display("SWITCH FAIL %0t ps %0s", $time, message);
      end
    end
  endtask

  // payload

  function [7:0] pattern_byte(input [31:0] address);
    reg [31:0] mixed;
    begin
      mixed = (address ^ 32'h5a17_c3e1) * 32'h9e37_79b1;
      pattern_byte = mixed[31:24] ^ mixed[7:0];
    end
  endfunction

  function [255:0] payload_beat(input [31:0] offset, input integer len, input integer beat);
    integer b;
    begin
      for (b = 0; b < 32; b = b + 1) begin
        payload_beat[8*b+:8] = pattern_byte(offset + 32 * beat + b);
        if (32 * beat + b >= len) begin
          payload_beat[8*b+:8] = ~payload_beat[8*b+:8];
        end
      end
    end
  endfunction

  function [31:0] keep_of(input integer len, input integer beat);
    integer bytes;
    begin
      bytes = len - 32 * beat;
      if (bytes >= 32) begin
        keep_of = 32'hffff_ffff;
      end else begin
        keep_of = (32'd1 << bytes) - 32'd1;
      end
    end
  endfunction

  function [255:0] byte_mask(input [31:0] keep);
    integer b;
    begin
      for (b = 0; b < 32; b = b + 1) begin
        byte_mask[8*b+:8] = {8{keep[b]}};
      end
    end
  endfunction

  // traffic: one read per command on one queue pair, split at the PMTU

  integer command_bytes [0:COMMANDS-1];
  integer command_offset [0:COMMANDS-1];
  integer command_first_packet [0:COMMANDS-1];
  integer command_packets [0:COMMANDS-1];
  reg [23:0] command_psn [0:COMMANDS-1];
  reg [15:0] command_cid [0:COMMANDS-1];
  reg command_done [0:COMMANDS-1];
  integer packet_command [0:1023];
  integer packet_offset [0:1023];
  integer packet_len [0:1023];
  integer packets_total = 0;
  integer bytes_total = 0;
  integer beats_total = 0;

  initial begin : make_traffic
    integer c;
    integer k;
    integer next;
    reg [31:0] seed;
    seed = 32'h1d2c_3b4a;
    next = BUFFER_BASE;
    for (c = 0; c < COMMANDS; c = c + 1) begin
      seed = seed * 32'd1664525 + 32'd1013904223;
      command_bytes[c] = 33 + seed[27:16] % 2900;
      command_offset[c] = next + ((c % 3 == 1) ? seed[4:0] : 0);
      next = ((command_offset[c] + command_bytes[c] + 63) / 64) * 64 + 64;
      command_psn[c] = FIRST_PSN + packets_total;
      command_cid[c] = seed[15:0] ^ c;
      command_done[c] = 1'b0;
      command_first_packet[c] = packets_total;
      command_packets[c] = (command_bytes[c] + PMTU - 1) / PMTU;
      for (k = 0; k < command_packets[c]; k = k + 1) begin
        packet_command[packets_total] = c;
        packet_offset[packets_total] = command_offset[c] + k * PMTU;
        packet_len[packets_total] = (k == command_packets[c] - 1) ? command_bytes[c] - k * PMTU : PMTU;
        beats_total = beats_total + (packet_len[packets_total] + 31) / 32;
        packets_total = packets_total + 1;
      end
      bytes_total = bytes_total + command_bytes[c];
    end
  end

  // core side

  bit paused = 1'b1;
  bit outputs_held = 1'b1;
  integer core_cycle = 0;
  integer commands_sent = 0;
  integer reads_sent = 0;
  integer reads_done = 0;
  integer packet_next = 0;
  integer beat_next = 0;
  integer mirror_packet = 0;
  integer mirror_beat = 0;
  integer mirror_beats_seen = 0;
  integer cqes_seen = 0;
  integer ack_due [0:1023];
  reg [23:0] ack_value [0:1023];
  integer ack_head = 0;
  integer ack_tail = 0;
  bit cmd_fire = 1'b0;
  bit rdd_fire = 1'b0;
  bit rsp_fire = 1'b0;
  bit ack_fire = 1'b0;

  task core_sample;
    integer c;
    reg [127:0] expected;
    begin
      cmd_fire = cmd_valid && cmd_ready;
      rdd_fire = rdd_valid && rdd_ready;
      rsp_fire = rsp_tvalid && rsp_tready;
      ack_fire = ack_valid && ack_ready;
      if (cmd_fire) begin
        commands_sent = commands_sent + 1;
      end
      if (rdd_fire) begin
        reads_sent = reads_sent + 1;
      end
      if (rsp_fire) begin
        if (rsp_tlast) begin
          if (packet_next == command_first_packet[packet_command[packet_next]] + command_packets[packet_command[packet_next]] - 1) begin
            reads_done = reads_done + 1;
          end
          packet_next = packet_next + 1;
          beat_next = 0;
        end else begin
          beat_next = beat_next + 1;
        end
      end
      if (ack_fire) begin
        ack_head = ack_head + 1;
      end
      if (oos_valid) begin
        fail($sformatf("oos_ flag for psn %h, expected %h", oos_psn, oos_expected));
      end

      if (mir_tvalid && mir_tready) begin
        mirror_beats_seen = mirror_beats_seen + 1;
        if (mirror_packet >= packets_total) begin
          fail("mirror beat beyond the last packet");
        end else begin
          c = packet_command[mirror_packet];
          if (mir_psn !== PEER_PSN + mirror_packet[23:0] || mir_raddr !== MIRROR_BASE + packet_offset[mirror_packet]
              || mir_len !== packet_len[mirror_packet][12:0]
              || mir_last !== (mirror_packet == command_first_packet[c] + command_packets[c] - 1)) begin
            fail($sformatf("mirror packet %0d: psn %h raddr %h len %0d last %b", mirror_packet, mir_psn, mir_raddr, mir_len,
                           mir_last));
          end
          if (mir_tkeep !== keep_of(packet_len[mirror_packet], mirror_beat)
              || (mir_tdata & byte_mask(mir_tkeep))
                 !== (payload_beat(packet_offset[mirror_packet], packet_len[mirror_packet], mirror_beat)
                      & byte_mask(mir_tkeep))) begin
            fail($sformatf("mirror packet %0d beat %0d: data or tkeep differs", mirror_packet, mirror_beat));
          end
          if (mir_tlast !== (mirror_beat == (packet_len[mirror_packet] + 31) / 32 - 1)) begin
            fail($sformatf("mirror packet %0d beat %0d: tlast %b", mirror_packet, mirror_beat, mir_tlast));
          end
          if (mir_tlast) begin
            ack_value[ack_tail] = PEER_PSN + mirror_packet[23:0];
            ack_due[ack_tail] = core_cycle + ACK_DELAY;
            ack_tail = ack_tail + 1;
            mirror_packet = mirror_packet + 1;
            mirror_beat = 0;
          end else begin
            mirror_beat = mirror_beat + 1;
          end
        end
      end

      if (cpl_tvalid && cpl_tready) begin
        cqes_seen = cqes_seen + 1;
        c = cpl_tag;
        if (c >= COMMANDS || command_done[c]) begin
          fail($sformatf("CQE for tag %0d, which has no command in flight", cpl_tag));
        end else begin
          expected = {15'd0, c[0], command_cid[c], 16'h0005, 16'(c), 32'(c * 7), 32'(command_bytes[c])};
          if (cpl_tdata !== expected || cpl_qpn !== 6'(c % 64)) begin
            fail($sformatf("CQE for tag %0d: %h, expected %h", cpl_tag, cpl_tdata, expected));
          end
          if (mirror_packet < command_first_packet[c] + command_packets[c]) begin
            fail($sformatf("CQE for tag %0d before its last mirror packet", cpl_tag));
          end
          command_done[c] = 1'b1;
        end
      end
    end
  endtask

  task core_drive;
    integer c;
    integer p;
    begin
      mir_tready = !outputs_held;
      cpl_tready = !outputs_held;

      if (cmd_fire) begin
        cmd_valid = 1'b0;
      end
      if (!cmd_valid && !paused && commands_sent < COMMANDS) begin
        c = commands_sent;
        cmd_valid = 1'b1;
        cmd_tag = c;
        cmd_cid = command_cid[c];
        cmd_sqid = 16'h0005;
        cmd_sqhd = c;
        cmd_dw0 = command_bytes[c];
        cmd_dw1 = c * 7;
        cmd_phase = c[0];
        cmd_qpn = c % 64;
      end

      if (rdd_fire) begin
        rdd_valid = 1'b0;
      end
      if (!rdd_valid && !paused && reads_sent < commands_sent && reads_sent - reads_done < 4) begin
        c = reads_sent;
        rdd_valid = 1'b1;
        rdd_qpn = QPN;
        rdd_psn = command_psn[c];
        rdd_tag = c;
        rdd_offset = command_offset[c];
        rdd_last = 1'b1;
      end

      // a packet once started runs to its end, and a pause begins between packets
      if (rsp_fire || !rsp_tvalid) begin
        rsp_tvalid = 1'b0;
      end
      if (!rsp_tvalid && packet_next < packets_total && (beat_next > 0 || !paused) && packet_command[packet_next] < reads_sent) begin
        p = packet_next;
        c = packet_command[p];
        rsp_tvalid = 1'b1;
        rsp_tdata = payload_beat(packet_offset[p], packet_len[p], beat_next);
        rsp_tkeep = keep_of(packet_len[p], beat_next);
        rsp_tlast = beat_next == (packet_len[p] + 31) / 32 - 1;
        rsp_qpn = QPN;
        rsp_psn = command_psn[c] + (p - command_first_packet[c]);
        rsp_opcode = command_packets[c] == 1 ? 2'd3 : p == command_first_packet[c] ? 2'd0
                     : p == command_first_packet[c] + command_packets[c] - 1 ? 2'd2 : 2'd1;
        rsp_len = packet_len[p];
      end

      if (ack_fire) begin
        ack_valid = 1'b0;
      end
      if (!ack_valid && !paused && ack_head < ack_tail && ack_due[ack_head] <= core_cycle) begin
        while (ack_head + 1 < ack_tail && ack_due[ack_head + 1] <= core_cycle) begin
          ack_head = ack_head + 1;
        end
        ack_valid = 1'b1;
        ack_psn = ack_value[ack_head];
        ack_syndrome = 8'h00;
      end
    end
  endtask

  always @(negedge clk_core_a) begin
    #(533 - SAMPLE_AHEAD_PS);
    if (core_rst_n && !bench_rate_b) begin
      core_sample();
    end
  end

  always @(negedge clk_core_b) begin
    #(1067 - SAMPLE_AHEAD_PS);
    if (core_rst_n && bench_rate_b) begin
      core_sample();
    end
  end

  always @(posedge core_clk) begin
    #(DRIVE_PS);
    core_cycle = core_cycle + 1;
    if (core_rst_n) begin
      core_drive();
    end
  end

  // AXI slave: every beat is checked against the payload at its address, and each byte may be written once

  reg written [0:BUFFER_BYTES-1];
  integer aw_addr [0:1023];
  integer aw_beats [0:1023];
  integer aw_head = 0;
  integer aw_tail = 0;
  integer w_beat = 0;
  integer b_owed = 0;
  integer b_wait = 0;
  integer local_bytes = 0;
  integer duplicate_bytes = 0;

  initial begin : clear_written
    integer i;
    for (i = 0; i < BUFFER_BYTES; i = i + 1) begin
      written[i] = 1'b0;
    end
  end

  task fabric_sample;
    integer b;
    integer address;
    begin
      if (axi_awvalid && axi_awready) begin
        aw_addr[aw_tail] = axi_awaddr;
        aw_beats[aw_tail] = axi_awlen + 1;
        aw_tail = aw_tail + 1;
      end
      if (axi_wvalid && axi_wready) begin
        if (aw_head >= aw_tail) begin
          fail("W beat before its AW");
        end else begin
          for (b = 0; b < 32; b = b + 1) begin
            if (axi_wstrb[b]) begin
              address = aw_addr[aw_head] + 32 * w_beat + b;
              if (address < BUFFER_BASE || address >= BUFFER_BASE + BUFFER_BYTES) begin
                fail($sformatf("write outside the buffer at %h", address));
              end else begin
                if (written[address - BUFFER_BASE]) begin
                  duplicate_bytes = duplicate_bytes + 1;
                end
                written[address - BUFFER_BASE] = 1'b1;
                local_bytes = local_bytes + 1;
                if (axi_wdata[8*b+:8] !== pattern_byte(address)) begin
                  fail($sformatf("write data at %h: %h, expected %h", address, axi_wdata[8*b+:8], pattern_byte(address)));
                end
              end
            end
          end
          if (axi_wlast !== (w_beat == aw_beats[aw_head] - 1)) begin
            fail($sformatf("wlast %b on beat %0d of a %0d-beat burst", axi_wlast, w_beat, aw_beats[aw_head]));
          end
          if (axi_wlast) begin
            aw_head = aw_head + 1;
            w_beat = 0;
            b_owed = b_owed + 1;
          end else begin
            w_beat = w_beat + 1;
          end
        end
      end
      if (axi_bvalid && axi_bready) begin
        b_owed = b_owed - 1;
        b_wait = 4;
      end
    end
  endtask

  always @(negedge clk_fabric) begin
    #(500 - SAMPLE_AHEAD_PS);
    if (fabric_rst_n) begin
      fabric_sample();
    end
  end

  always @(posedge clk_fabric) begin
    #(DRIVE_PS);
    axi_awready = fabric_rst_n;
    axi_wready = fabric_rst_n;
    if (axi_bvalid && axi_bready) begin
      axi_bvalid = 1'b0;
    end
    if (b_wait > 0) begin
      b_wait = b_wait - 1;
    end
    if (fabric_rst_n && !axi_bvalid && b_owed > 0 && b_wait == 0) begin
      axi_bvalid = 1'b1;
      axi_bresp = 2'b00;
    end
  end

  // register ring

  reg [47:0] ring_response;
  bit ring_answered = 1'b0;

  always @(negedge clk_ring) begin
    #(5000 - SAMPLE_AHEAD_PS);
    if (ring_out_valid && (ring_out_flit[47:46] == 2'd2 || ring_out_flit[47:46] == 2'd3)) begin
      ring_response = ring_out_flit;
      ring_answered = 1'b1;
    end
  end

  task reg_write(input [9:0] address, input [31:0] value);
    integer waited;
    begin
      @(posedge clk_ring);
      #(RING_DRIVE_PS);
      ring_answered = 1'b0;
      ring_in_flit = {2'd1, 4'd0, address, value};
      ring_in_valid = 1'b1;
      @(posedge clk_ring);
      #(RING_DRIVE_PS);
      ring_in_valid = 1'b0;
      waited = 0;
      while (!ring_answered && waited < 200) begin
        @(posedge clk_ring);
        waited = waited + 1;
      end
      if (!ring_answered || ring_response[41:32] !== address) begin
        fail($sformatf("ring write to %h not acknowledged", address));
      end
    end
  endtask

  // pulse width at the mux output and at sampled register clock pins

  reg window = 1'b0;

  task check_width(input string name, input string meter, input time high, input time low, input integer unknown,
                   input integer need_high, input integer need_low);
    begin
      if (unknown > 0) begin
        fail($sformatf("%0s: %0s went unknown %0d times", name, meter, unknown));
      end
      if (high > 0 && high < need_high) begin
        fail($sformatf("%0s: %0s high for %0d ps, %0d ps required", name, meter, high, need_high));
      end
      if (low > 0 && low < need_low) begin
        fail($sformatf("%0s: %0s low for %0d ps, %0d ps required", name, meter, low, need_low));
      end
    end
  endtask

`include "clock_probes.vh"

  // switch with work outstanding

  task switch_to(input rate);
    integer open_reads;
    integer first;
    integer old_edges;
    integer k;
    time old_period;
    time gap;
    begin
      outputs_held = 1'b1;
      repeat (64) @(posedge core_clk);
      paused = 1'b1;
      while (rsp_tvalid || rdd_valid || cmd_valid || ack_valid) begin
        @(posedge core_clk);
      end
      repeat (32) @(posedge core_clk);

      open_reads = reads_sent - reads_done;
      $display("%0t ps paused: %0d reads awaiting responses, %0d mirror packets not yet sent, %0d ACKs held, mir_tvalid %b, cpl_tvalid %b",
               $time, open_reads, packet_next - mirror_packet, ack_tail - ack_head, mir_tvalid, cpl_tvalid);
      if (open_reads == 0 || !mir_tvalid || !cpl_tvalid || ack_tail == ack_head) begin
        fail("some kind of outstanding work was missing at the switch");
      end

      // rate_sel moves at a rising edge of the old clock pin, as in the sign-off bench of release 1.0
      window = 1'b1;
      first = mux_output.rises;
      rate_sel = rate;
      if (rate) begin
        @(negedge clk_core_b);
      end else begin
        @(negedge clk_core_a);
      end
      bench_rate_b = rate;
      repeat (16) @(posedge clk_core_b);
      outputs_held = 1'b0;
      paused = 1'b0;
      repeat (64) @(posedge core_clk);
      window = 1'b0;

      // old-clock edges that still reach the mux output, and the time from the last to the first new one
      old_period = rate ? 1066 : 2134;
      old_edges = 0;
      gap = 0;
      for (k = first; k < mux_output.rises - 1 && gap == 0; k = k + 1) begin
        old_edges = old_edges + 1;
        if (mux_output.rise_at[(k + 1) % 4096] - mux_output.rise_at[k % 4096] > old_period + old_period / 10) begin
          gap = mux_output.rise_at[(k + 1) % 4096] - mux_output.rise_at[k % 4096];
        end
      end
      $display("SWITCH %0s: %0d old-clock edges at the mux output from the edge where rate_sel moved, then %0d ps to the first new-clock edge",
               rate ? "200G to 100G" : "100G to 200G", old_edges, gap);
      if (rate) begin
        report_window("200G to 100G");
      end else begin
        report_window("100G to 200G");
      end
      clear_meters();
    end
  endtask

  task wait_mirror(input integer packets);
    begin
      while (mirror_packet < packets) begin
        @(posedge core_clk);
      end
    end
  endtask

  initial begin
`ifdef SDF_FILE
    $sdf_annotate(`SDF_FILE, dut);
`endif
    repeat (32) @(posedge clk_ring);
    #(RING_DRIVE_PS);
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (4) @(posedge clk_ring);

    reg_write(10'h001, MIRROR_BASE[31:0]);
    reg_write(10'h002, {16'd0, MIRROR_BASE[47:32]});
    reg_write(10'h003, {8'd0, PEER_PSN});
    reg_write(10'h200 + QPN * 8, PMTU_CODE);
    reg_write(10'h200 + QPN * 8 + 1, 32'd0);
    reg_write(10'h100 + QPN, {8'd0, FIRST_PSN});

    window = 1'b1;
    outputs_held = 1'b0;
    paused = 1'b0;
    wait_mirror(packets_total / 4);
    window = 1'b0;
    report_window("steady 200G");
    clear_meters();
    switch_to(1'b1);

    window = 1'b1;
    wait_mirror(packets_total / 2);
    window = 1'b0;
    report_window("steady 100G");
    clear_meters();
    switch_to(1'b0);

    while ((mirror_packet < packets_total || cqes_seen < COMMANDS || b_owed > 0) && errors == 0) begin
      @(posedge core_clk);
    end
    repeat (16) @(posedge core_clk);

    $display("mirror packets %0d of %0d, mirror beats %0d of %0d, local bytes %0d of %0d, duplicated bytes %0d, CQEs %0d of %0d",
             mirror_packet, packets_total, mirror_beats_seen, beats_total, local_bytes, bytes_total, duplicate_bytes,
             cqes_seen, COMMANDS);
    if (mirror_beats_seen != beats_total || local_bytes != bytes_total || duplicate_bytes != 0 || cqes_seen != COMMANDS) begin
      fail("beats lost or duplicated");
    end
    if (errors == 0) begin
      $display("RATE SWITCH SDF PASS");
    end else begin
      $display("RATE SWITCH SDF FAIL %0d errors", errors);
    end
    $finish;
  end

  always begin
    #1000000;
    $display("%0t ps: mirror packets %0d of %0d", $time, mirror_packet, packets_total);
    $fflush;
  end

  initial begin
    #(WATCHDOG_NS * 1000);
    $display("SWITCH FAIL watchdog: mirror packets %0d of %0d, CQEs %0d, reads sent %0d", mirror_packet, packets_total,
             cqes_seen, reads_sent);
    $display("RATE SWITCH SDF FAIL watchdog");
    $finish;
  end

endmodule

module pulse_meter (
  input wire clk,
  input wire window
);

  time last_rise = 0;
  time last_fall = 0;
  time min_high = 0;
  time min_low = 0;
  integer edges = 0;
  integer unknown = 0;
  time rise_at [0:4095];
  integer rises = 0;

  always @(posedge clk) begin
    rise_at[rises % 4096] = $time;
    rises = rises + 1;
  end

  always @(clk) begin
    if (clk === 1'b1) begin
      if (window && last_fall > 0 && (min_low == 0 || $time - last_fall < min_low)) begin
        min_low = $time - last_fall;
      end
      last_rise = $time;
      if (window) begin
        edges = edges + 1;
      end
    end else if (clk === 1'b0) begin
      if (window && last_rise > 0 && (min_high == 0 || $time - last_rise < min_high)) begin
        min_high = $time - last_rise;
      end
      last_fall = $time;
    end else if (window) begin
      unknown = unknown + 1;
    end
  end

endmodule
