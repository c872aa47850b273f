`timescale 1ns/1ps

module lympstone_wmr_tb;

  localparam bit [1:0] OP_FIRST = 2'd0;
  localparam bit [1:0] OP_MIDDLE = 2'd1;
  localparam bit [1:0] OP_LAST = 2'd2;
  localparam bit [1:0] OP_ONLY = 2'd3;

  localparam bit [1:0] RING_READ = 2'd0;
  localparam bit [1:0] RING_WRITE = 2'd1;
  localparam bit [1:0] RING_READ_RESPONSE = 2'd2;
  localparam bit [1:0] RING_WRITE_ACK = 2'd3;

  localparam bit [7:0] SYNDROME_ACK = 8'h00;
  localparam bit [7:0] SYNDROME_RNR_NAK = 8'h2e;
  localparam bit [7:0] SYNDROME_SEQUENCE_NAK = 8'h60;
  localparam bit [7:0] SYNDROME_FATAL_NAK = 8'h63;
  localparam bit [7:0] SYNDROME_RESERVED = 8'h40;

  localparam bit [9:0] REG_ID = 10'h000;
  localparam bit [9:0] REG_MIRROR_BASE_LO = 10'h001;
  localparam bit [9:0] REG_MIRROR_BASE_HI = 10'h002;
  localparam bit [9:0] REG_PEER_PSN = 10'h003;
  localparam bit [9:0] REG_ERR_STATUS = 10'h004;
  localparam bit [9:0] REG_OOS_COUNT = 10'h005;
  localparam bit [9:0] REG_CQE_COUNT = 10'h006;
  localparam bit [9:0] REG_ERR_COUNT = 10'h007;
  localparam bit [9:0] REG_CMD_SELECT = 10'h008;
  localparam bit [9:0] REG_CMD_DATA = 10'h009;
  localparam bit [9:0] REG_QP_FLUSH = 10'h00a;
  localparam bit [9:0] REG_CMD_ABORT = 10'h00b;
  localparam bit [9:0] REG_EPSN = 10'h100;
  localparam bit [9:0] REG_QPCTX = 10'h200;

  localparam realtime DRIVE_DELAY = 0.1;
  localparam realtime RING_DRIVE_DELAY = 1.0;
  localparam int ERROR_LIMIT = 25;
  localparam int RING_TIMEOUT = 60;
  // 274 CQEs may pass a queued tag. The bench counts from the write result and the ACK at the ports, up to 16
  // cycles before the tag is queued, and one CQE can transfer in each of them.
  localparam int CQE_PASS_LIMIT = 274 + 16;

  // scoreboard records

  typedef struct {
    bit [7:0] tag;
    bit [5:0] host_qpn;
    bit [15:0] cid;
    bit [15:0] sqid;
    bit [15:0] sqhd;
    bit [31:0] dw0;
    bit [31:0] dw1;
    bit phase;
    bit force_send;
    bit slave_error;
    bit accepted;
    bit waiting;
    longint accepted_cycle;
    realtime accepted_time;
    int packets_total;
    int packets_accepted;
    bit final_accepted;
    int bursts_expected;
    int bursts_done;
    bit final_b_seen;
    longint final_b_cycle;
    longint ack_cycle;
    bit bresp_error;
    bit final_mirrored;
    bit [23:0] final_psn;
    bit acked;
    bit ack_error;
    bit completed;
    bit cqe_error;
    bit may_fail;
    bit must_fail;
    bit aborted;
    bit abandoned;
    longint cqe_cycle;
    int cqe_passed;
  } command_t;

  typedef struct {
    int command;
    bit [5:0] qpn;
    bit [23:0] psn;
    bit [7:0] tag;
    bit [30:0] offset;
    bit last;
    longint not_before;
    bit force_send;
  } descriptor_t;

  typedef struct {
    int command;
    bit [5:0] qpn;
    bit [23:0] psn;
    bit [1:0] opcode;
    int len;
    bit [30:0] offset;
    int descriptor;
    longint not_before;
    int gap_after;
  } packet_t;

  typedef struct {
    bit [23:0] first_psn;
    bit [30:0] offset;
    bit [7:0] tag;
    bit last;
    int command;
  } read_t;

  typedef struct {
    int serial;
    int command;
    bit [23:0] psn;
    bit [47:0] raddr;
    int len;
    bit [30:0] offset;
    bit last;
    longint response_cycle;
  } mirror_t;

  typedef struct {
    int command;
    bit [30:0] awaddr;
    int beats;
    longint start;
    longint stop;
    bit response_first;
    bit response_last;
    bit final_burst;
    longint response_cycle;
    int serial;
    bit carry_ok;
    longint merge_stop;
  } burst_t;

  typedef struct {
    burst_t burst;
    int beats_seen;
    bit lenient;
  } write_t;

  typedef struct {
    bit [255:0] data;
    bit [31:0] strobe;
    bit last;
  } wbeat_t;

  typedef struct {
    int command;
    longint due;
    bit [1:0] resp;
    bit final_burst;
  } bresp_t;

  typedef struct {
    bit [5:0] qpn;
    bit [23:0] psn;
    bit [23:0] expected;
    bit expected_known;
  } oos_t;

  typedef struct {
    int command;
    bit [23:0] psn;
  } pending_ack_t;

  typedef struct {
    bit [23:0] psn;
    bit [7:0] syndrome;
    longint due;
  } ack_item_t;

  typedef struct {
    bit [511:0] data;
    bit [77:0] ctrl;
    longint cycle;
  } passthrough_t;

  // payload and protocol helpers

  function automatic bit [7:0] pattern_byte(bit [31:0] address);
    bit [31:0] mixed;
    mixed = (address ^ 32'h5a17_c3e1) * 32'h9e37_79b1;
    return mixed[31:24] ^ mixed[7:0];
  endfunction

  function automatic bit [255:0] payload_beat(bit [30:0] offset, int len, int beat);
    bit [255:0] data;
    for (int b = 0; b < 32; b++) begin
      int index;
      index = 32 * beat + b;
      data[8*b+:8] = pattern_byte(32'(offset) + 32'(index));
      if (index >= len) begin
        data[8*b+:8] = ~data[8*b+:8];
      end
    end
    return data;
  endfunction

  function automatic bit [31:0] keep_of(int len, int beat);
    int bytes;
    bytes = len - 32 * beat;
    if (bytes >= 32) begin
      return 32'hffff_ffff;
    end
    return (32'd1 << bytes) - 32'd1;
  endfunction

  function automatic int beats_of(int len);
    return (len + 31) / 32;
  endfunction

  function automatic bit at_or_before(bit [23:0] a, bit [23:0] b);
    bit [23:0] distance;
    distance = b - a;
    return distance < 24'h80_0000;
  endfunction

  function automatic int pmtu_bytes(bit [2:0] code);
    case (code)
      3'd0: return 256;
      3'd1: return 512;
      3'd2: return 1024;
      3'd3: return 2048;
      default: return 4096;
    endcase
  endfunction

  function automatic int count_ones(bit [31:0] value);
    int total;
    total = 0;
    for (int b = 0; b < 32; b++) begin
      total += int'(value[b]);
    end
    return total;
  endfunction

  // design under test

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
  logic [15:0] scan_out;

  logic [255:0] rsp_tdata = '0;
  logic [31:0] rsp_tkeep = '0;
  logic rsp_tlast = 1'b0;
  logic rsp_tvalid = 1'b0;
  logic rsp_tready;
  logic [5:0] rsp_qpn = '0;
  logic [23:0] rsp_psn = '0;
  logic [1:0] rsp_opcode = '0;
  logic [12:0] rsp_len = '0;

  logic rdd_valid = 1'b0;
  logic rdd_ready;
  logic [5:0] rdd_qpn = '0;
  logic [23:0] rdd_psn = '0;
  logic [7:0] rdd_tag = '0;
  logic [30:0] rdd_offset = '0;
  logic rdd_last = 1'b0;

  logic cmd_valid = 1'b0;
  logic cmd_ready;
  logic [7:0] cmd_tag = '0;
  logic [15:0] cmd_cid = '0;
  logic [15:0] cmd_sqid = '0;
  logic [15:0] cmd_sqhd = '0;
  logic [31:0] cmd_dw0 = '0;
  logic [31:0] cmd_dw1 = '0;
  logic cmd_phase = 1'b0;
  logic [5:0] cmd_qpn = '0;

  logic ack_valid = 1'b0;
  logic ack_ready;
  logic [23:0] ack_psn = '0;
  logic [7:0] ack_syndrome = '0;

  logic oos_valid;
  logic [5:0] oos_qpn;
  logic [23:0] oos_psn;
  logic [23:0] oos_expected;

  logic [255:0] mir_tdata;
  logic [31:0] mir_tkeep;
  logic mir_tlast;
  logic mir_tvalid;
  logic mir_tready = 1'b0;
  logic [23:0] mir_psn;
  logic [47:0] mir_raddr;
  logic [12:0] mir_len;
  logic mir_last;

  logic [127:0] cpl_tdata;
  logic cpl_tvalid;
  logic cpl_tready = 1'b0;
  logic [7:0] cpl_tag;
  logic [5:0] cpl_qpn;

  logic axi_awvalid;
  logic axi_awready = 1'b0;
  logic [30:0] axi_awaddr;
  logic [7:0] axi_awlen;
  logic axi_wvalid;
  logic axi_wready = 1'b0;
  logic [255:0] axi_wdata;
  logic [31:0] axi_wstrb;
  logic axi_wlast;
  logic axi_bvalid = 1'b0;
  logic axi_bready;
  logic [1:0] axi_bresp = '0;

  logic [511:0] pt_in_data = '0;
  logic [77:0] pt_in_ctrl = '0;
  logic pt_in_valid = 1'b0;
  logic pt_in_ready;
  logic [511:0] pt_out_data;
  logic [77:0] pt_out_ctrl;
  logic pt_out_valid;
  logic pt_out_ready = 1'b0;

  logic ring_in_valid = 1'b0;
  logic [47:0] ring_in_flit = '0;
  logic ring_out_valid;
  logic [47:0] ring_out_flit;

  lympstone_wmr dut (.*);

  // clocks

  real core_a_period = 1.066667;
  real core_b_period = 2.133333;
  real fabric_period = 1.0;
  real ring_period = 10.0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_a_period));
    forever begin
      #(core_a_period / 2.0);
      clk_core_a = ~clk_core_a;
    end
  end

  initial begin
    forever begin
      #(core_b_period / 2.0);
      clk_core_b = ~clk_core_b;
    end
  end

  initial begin
    forever begin
      #(fabric_period / 2.0);
      clk_fabric = ~clk_fabric;
    end
  end

  initial begin
    forever begin
      #(ring_period / 2.0);
      clk_ring = ~clk_ring;
    end
  end

  // scan_clk runs only while the bench is in test mode
  real scan_period = 10.0;
  bit scan_running = 1'b0;

  initial begin
    forever begin
      #(scan_period / 2.0);
      if (scan_running || scan_clk) begin
        scan_clk = ~scan_clk;
      end
    end
  end

  // the bench follows the clock that each domain receives, set apart from test_mode so that a switch is taken
  // at a known edge
  logic bench_rate_b = 1'b0;
  logic bench_scan = 1'b0;
  logic core_clk;
  logic fabric_clk;
  logic ring_clk;
  assign core_clk = bench_scan ? scan_clk : bench_rate_b ? clk_core_b : clk_core_a;
  assign fabric_clk = bench_scan ? scan_clk : clk_fabric;
  assign ring_clk = bench_scan ? scan_clk : clk_ring;

  // reporting

  string test_name = "workload";
  int error_count = 0;
  string case_name = "";
  int case_errors = 0;
  bit case_stuck = 1'b0;

  task automatic fail(string message);
    error_count++;
    $display("BENCH FAIL %0t ps [%s] %s", $time, test_name, message);
    if (error_count >= ERROR_LIMIT) begin
      $display("BENCH FAIL stopping after %0d errors", error_count);
      $finish;
    end
  endtask

  task automatic note(string message);
    $display("%0t ps [%s] %s", $time, test_name, message);
  endtask

  task automatic case_begin(string name);
    case_name = name;
    case_errors = error_count;
    case_stuck = 1'b0;
    note($sformatf("case %s", name));
  endtask

  task automatic case_end();
    if (error_count == case_errors) begin
      $display("CASE %s: pass", case_name);
    end else begin
      $display("CASE %s: FAIL (%0d errors)", case_name, error_count - case_errors);
    end
  endtask

  // random source

  bit [31:0] random_state = 32'h2545_f491;

  function automatic bit [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % 32'(high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(random_word() % 32'd100) < percent;
  endfunction

  // configuration of the responder models

  int mirror_ready_percent = 100;
  int cpl_ready_percent = 100;
  int aw_ready_percent = 100;
  int w_ready_percent = 100;
  int b_valid_percent = 100;
  int b_latency_min = 4;
  int b_latency_max = 4;
  int b_release_count = 0;
  bit b_releasing = 1'b0;
  int rsp_bubble_percent = 0;
  int pt_valid_percent = 0;
  int pt_ready_percent = 100;
  bit ack_auto = 1'b1;
  int ack_delay = 32;
  int ack_delay_max = -1;
  int rdd_burst = 1;
  bit traffic_paused = 1'b0;

  // scoreboard state

  command_t commands[$];
  int tag_owner[256];
  int tag_waiting[256];
  int open_commands = 0;
  int next_tag = 0;

  descriptor_t rdd_queue[$];
  packet_t packet_queue[$];
  int cmd_queue[$];
  int descriptor_serial = 0;
  int descriptors_accepted = 0;

  read_t model_reads[64][$];
  bit [23:0] model_epsn[64];
  bit model_epsn_known[64];
  bit model_in_read[64];
  int model_pmtu[64];
  int model_drops[64];
  bit [47:0] model_mirror_base = '0;
  bit [23:0] model_peer_psn = '0;
  bit [14:0] model_err_status = 15'h0004;
  int model_oos_count = 0;
  int model_cqe_count = 0;
  int model_err_count = 0;
  int cqe_passed_max = 0;
  int cqe_passed_tag = -1;

  bit [23:0] transport_psn[64];
  longint next_offset = 64'h0010_0000;

  mirror_t mirror_queue[$];
  burst_t burst_queue[$];
  burst_t stale_bursts[$];
  oos_t oos_queue[$];
  pending_ack_t pending_acks[$];
  ack_item_t ack_queue[$];
  write_t aw_list[$];
  wbeat_t w_pending[$];
  bresp_t b_queue[$];
  passthrough_t pt_queue[$];
  bit [47:0] ring_expected[$];
  bit axi_resync = 1'b0;
  int response_serial = 0;

  // the response before, for carried windows
  bit carry_prev_valid = 1'b0;
  int carry_prev_command;
  int carry_prev_serial;
  longint carry_prev_stop;
  bit carry_prev_holds;
  // 1 where a response's first window was carried in the response before it, 0 where it was not
  bit carry_state[int];
  int carried_count = 0;
  int uncarried_count = 0;
  // per response: its first 32-byte window, the address of its first AW, the core cycle of its last beat on rsp_
  // and of the W beat that completed its last burst
  longint response_window[int];
  longint response_first_aw[int];
  longint response_end_cycle[int];
  longint response_written_cycle[int];

  // measurement

  longint core_cycle = 0;
  realtime core_edge_time = 0.0;
  int core_low_edges = 0;
  int fabric_low_edges = 0;
  longint fabric_cycle = 0;
  longint traffic_first_cycle = -1;
  longint window_start = -1;
  longint window_end = -1;
  longint window_local_bytes = 0;
  longint window_mirror_bytes = 0;
  longint window_input_beats = 0;
  int latency_max = -1;
  int latency_min = 1 << 30;
  int latency_count = 0;
  int tail_latency_max = -1;
  longint rsp_stall_cycles = 0;
  longint mirror_beats_total = 0;
  longint rsp_beats_total = 0;
  longint local_beats_total = 0;
  longint pt_transfers = 0;
  int pt_latency_max = -1;
  int pt_latency_min = 1 << 30;
  longint response_last_cycle[int];

  // core domain

  bit rsp_fire = 1'b0;
  bit rdd_fire = 1'b0;
  bit cmd_fire = 1'b0;
  bit ack_fire = 1'b0;
  bit rsp_busy = 1'b0;
  packet_t rsp_packet;
  int rsp_beat = 0;
  int rsp_beats = 0;
  int rsp_idle_left = 0;
  int rdd_burst_left = 0;
  int cmd_current = -1;
  descriptor_t rdd_current;

  int monitor_beat = 0;
  int monitor_beats = 0;
  bit monitor_accept = 1'b0;
  int monitor_serial = 0;

  int mirror_beat = 0;

  // the power-on reset is not checked at the ports, since the clock mux starts during it
  bit power_on_reset = 1'b1;
  bit core_release_pending = 1'b0;
  int core_reset_cycles = 0;
  int core_reset_tail = 0;

  bit prev_mir_valid = 1'b0;
  bit prev_mir_ready = 1'b0;
  bit [374:0] prev_mir_payload;
  bit prev_cpl_valid = 1'b0;
  bit prev_cpl_ready = 1'b0;
  bit [141:0] prev_cpl_payload;

  longint probe_cycle = -1;
  longint descriptor_cycle = -1;
  int descriptor_gap_min = 1 << 30;
  bit probe_rsp_last = 1'b0;
  bit probe_rdd = 1'b0;

  // matcher reference

  task automatic model_response(input bit [5:0] qpn, input bit [23:0] psn, input bit [1:0] opcode, input int len);
    bit accept;
    bit [23:0] expected;
    bit known;
    read_t head;
    accept = 1'b0;
    known = 1'b1;
    expected = model_epsn[qpn];
    if (model_reads[qpn].size() == 0) begin
      known = model_epsn_known[qpn];
    end else begin
      head = model_reads[qpn][0];
      if (opcode == OP_FIRST || opcode == OP_ONLY) begin
        if (model_in_read[qpn]) begin
          accept = psn == model_epsn[qpn];
        end else begin
          accept = psn == head.first_psn;
          expected = head.first_psn;
        end
      end else begin
        accept = psn == model_epsn[qpn];
        if (!model_in_read[qpn]) begin
          expected = head.first_psn;
        end
      end
    end
    monitor_accept = accept;
    if (!accept) begin
      oos_queue.push_back('{qpn: qpn, psn: psn, expected: expected, expected_known: known});
      model_oos_count++;
      model_drops[qpn]++;
      return;
    end
    begin
      bit [23:0] index;
      bit [30:0] offset;
      bit cmd_last;
      int c;
      index = psn - head.first_psn;
      offset = head.offset + 31'(index) * 31'(model_pmtu[qpn]);
      c = head.command;
      model_epsn[qpn] = psn + 24'd1;
      model_epsn_known[qpn] = 1'b1;
      cmd_last = 1'b0;
      if (opcode == OP_LAST || opcode == OP_ONLY) begin
        void'(model_reads[qpn].pop_front());
        model_in_read[qpn] = 1'b0;
        cmd_last = head.last;
      end else begin
        model_in_read[qpn] = 1'b1;
      end
      if (rsp_busy && offset != rsp_packet.offset) begin
        fail($sformatf("bench script: qp %0d psn %h lands at %h, generated for %h", qpn, psn, offset, rsp_packet.offset));
      end
      monitor_serial = response_serial++;
      mirror_queue.push_back('{serial: monitor_serial, command: c, psn: model_peer_psn, raddr: model_mirror_base + 48'(offset),
                               len: len, offset: offset, last: cmd_last, response_cycle: core_cycle});
      model_peer_psn++;
      if (c >= 0) begin
        commands[c].packets_accepted++;
        if (cmd_last) begin
          commands[c].final_accepted = 1'b1;
        end
      end
      expect_bursts(c, offset, len, cmd_last, monitor_serial);
    end
  endtask

  // A response whose last word spills into a partly filled window may hold
  // that window for the next response, which then starts its bursts one
  // window later. Whether it does depends on timing the bench does not
  // model, so both forms are accepted and the AW and W checks must agree.
  task automatic expect_bursts(input int c, input bit [30:0] offset, input int len, input bit cmd_last, input int serial);
    longint start;
    longint stop;
    bit first;
    bit carry_ok;
    longint merge_stop;
    start = longint'(offset);
    stop = start + longint'(len);
    first = 1'b1;
    carry_ok = carry_prev_valid && c >= 0 && carry_prev_command == c && carry_prev_holds && carry_prev_stop == start
               && (start & 31) + longint'(len) > 32;
    merge_stop = (start & ~longint'(31)) + 32;
    if (carry_ok) begin
      bit found;
      found = 1'b0;
      foreach (burst_queue[i]) begin
        if (burst_queue[i].serial == carry_prev_serial && burst_queue[i].response_last) begin
          burst_queue[i].merge_stop = merge_stop;
          found = 1'b1;
        end
      end
      foreach (aw_list[i]) begin
        if (aw_list[i].burst.serial == carry_prev_serial && aw_list[i].burst.response_last) begin
          aw_list[i].burst.merge_stop = merge_stop;
          found = 1'b1;
        end
      end
      // the held window already went out alone
      if (!found) begin
        record_carry(serial, 1'b0, "the model");
      end
    end
    carry_prev_valid = 1'b1;
    carry_prev_command = c;
    carry_prev_serial = serial;
    carry_prev_stop = stop;
    carry_prev_holds = !cmd_last && (start & 31) + ((longint'(len) - 1) & 31) >= 32;
    response_window[serial] = start & ~longint'(31);
    while (start < stop) begin
      longint boundary;
      longint segment_end;
      longint aligned;
      burst_t burst;
      boundary = (start & ~longint'(4095)) + 4096;
      segment_end = (stop < boundary) ? stop : boundary;
      aligned = start & ~longint'(31);
      burst.command = c;
      burst.awaddr = 31'(aligned);
      burst.beats = int'((segment_end - aligned + 31) / 32);
      burst.start = start;
      burst.stop = segment_end;
      burst.response_first = first;
      burst.response_last = segment_end == stop;
      burst.final_burst = cmd_last && segment_end == stop;
      burst.response_cycle = core_cycle;
      burst.serial = serial;
      burst.carry_ok = carry_ok && first;
      burst.merge_stop = 0;
      burst_queue.push_back(burst);
      if (c >= 0) begin
        commands[c].bursts_expected++;
      end
      first = 1'b0;
      start = segment_end;
    end
  endtask

  task automatic retire_acks(input bit [23:0] psn, input bit [7:0] syndrome);
    bit strict;
    bit error;
    case (syndrome[7:5])
      3'b000: begin
        strict = 1'b0;
        error = 1'b0;
      end
      3'b011: begin
        strict = syndrome[4:0] == 5'd0;
        error = !strict;
      end
      default: return;
    endcase
    while (pending_acks.size() > 0) begin
      pending_ack_t entry;
      entry = pending_acks[0];
      if (!at_or_before(entry.psn, psn) || (strict && entry.psn == psn)) begin
        break;
      end
      void'(pending_acks.pop_front());
      if (entry.command >= 0) begin
        commands[entry.command].acked = 1'b1;
        commands[entry.command].ack_cycle = core_cycle;
        commands[entry.command].ack_error |= error;
      end
    end
  endtask

  // core monitor

  task automatic check_core_protocol();
    bit [374:0] mir_payload;
    bit [141:0] cpl_payload;
    mir_payload = {mir_tdata, mir_tkeep, mir_tlast, mir_psn, mir_raddr, mir_len, mir_last};
    cpl_payload = {cpl_tdata, cpl_tag, cpl_qpn};
    if (prev_mir_valid && !prev_mir_ready) begin
      assert (mir_tvalid && mir_payload == prev_mir_payload)
      else fail("mir_: tvalid dropped or payload changed while tready was low");
    end
    if (prev_cpl_valid && !prev_cpl_ready) begin
      assert (cpl_tvalid && cpl_payload == prev_cpl_payload)
      else fail("cpl_: tvalid dropped or payload changed while tready was low");
    end
    prev_mir_valid = mir_tvalid;
    prev_mir_ready = mir_tready;
    prev_mir_payload = mir_payload;
    prev_cpl_valid = cpl_tvalid;
    prev_cpl_ready = cpl_tready;
    prev_cpl_payload = cpl_payload;
  endtask

  task automatic monitor_core();
    if (!core_rst_n) begin
      core_reset_cycles++;
      prev_mir_valid = 1'b0;
      prev_cpl_valid = 1'b0;
      monitor_beat = 0;
      mirror_beat = 0;
      if (core_reset_cycles >= 3 && !power_on_reset && (rsp_tready || rdd_ready || cmd_ready || ack_ready)) begin
        fail("core port ready while the core domain is in reset");
      end
      if (core_reset_cycles > 3 && !power_on_reset && (mir_tvalid || cpl_tvalid || oos_valid)) begin
        fail("core output valid while the core domain is in reset");
      end
      core_reset_tail = test_mode ? 0 : 2;
      return;
    end
    core_reset_cycles = 0;
    if (core_reset_tail > 0) begin
      core_reset_tail--;
      if (rsp_tready || rdd_ready || cmd_ready || ack_ready) begin
        fail("core port ready in the first two cycles after reset, before its synchroniser has released");
      end
    end
    check_core_protocol();

    if (rsp_tvalid && !rsp_tready) begin
      rsp_stall_cycles++;
    end
    if (rsp_tvalid && rsp_tready) begin
      rsp_fire = 1'b1;
      rsp_beats_total++;
      observe_response_beat();
    end
    if (rdd_valid && core_cycle == probe_cycle && rdd_current.force_send) begin
      probe_rdd = 1'b1;
    end
    if (rdd_valid && rdd_ready) begin
      rdd_fire = 1'b1;
      model_reads[rdd_qpn].push_back('{first_psn: rdd_psn, offset: rdd_offset, tag: rdd_tag, last: rdd_last,
                                       command: rdd_current.command});
      descriptors_accepted++;
      descriptor_cycle = core_cycle;
    end
    if (cmd_valid && cmd_ready) begin
      cmd_fire = 1'b1;
      observe_command();
    end
    if (ack_valid && ack_ready) begin
      ack_fire = 1'b1;
      retire_acks(ack_psn, ack_syndrome);
    end

    if (oos_valid) begin
      observe_oos();
    end
    if (mir_tvalid && mir_tready) begin
      observe_mirror_beat();
    end
    if (cpl_tvalid && cpl_tready) begin
      observe_cqe();
    end
  endtask

  task automatic observe_response_beat();
    if (traffic_first_cycle < 0) begin
      traffic_first_cycle = core_cycle;
    end
    if (core_cycle >= window_start && core_cycle < window_end) begin
      window_input_beats++;
    end
    if (monitor_beat == 0) begin
      if (rsp_busy && rsp_packet.descriptor == descriptors_accepted - 1 && core_cycle - descriptor_cycle < descriptor_gap_min) begin
        descriptor_gap_min = int'(core_cycle - descriptor_cycle);
      end
      monitor_beats = beats_of(int'(rsp_len));
      model_response(rsp_qpn, rsp_psn, rsp_opcode, int'(rsp_len));
    end
    if (rsp_tlast != (monitor_beat == monitor_beats - 1)) begin
      fail("bench source: rsp_tlast does not agree with rsp_len");
    end
    if (rsp_tlast) begin
      if (core_cycle == probe_cycle) begin
        probe_rsp_last = 1'b1;
      end
      if (monitor_accept) begin
        response_last_cycle[monitor_serial] = core_cycle;
        response_end_cycle[monitor_serial] = core_cycle;
      end
      monitor_beat = 0;
    end else begin
      monitor_beat++;
    end
  endtask

  task automatic observe_command();
    int c;
    c = cmd_current;
    if (c < 0) begin
      fail("bench: cmd_ transfer without a command");
      return;
    end
    if (tag_owner[cmd_tag] >= 0) begin
      commands[c].waiting = 1'b1;
      tag_waiting[cmd_tag] = c;
    end else begin
      tag_owner[cmd_tag] = c;
      commands[c].accepted = 1'b1;
      commands[c].accepted_cycle = core_cycle;
      commands[c].accepted_time = core_edge_time;
    end
  endtask

  task automatic observe_oos();
    oos_t expected;
    if (oos_queue.size() == 0) begin
      fail($sformatf("unexpected oos_ flag: qpn %0d psn %h expected %h", oos_qpn, oos_psn, oos_expected));
      return;
    end
    expected = oos_queue.pop_front();
    if (oos_qpn != expected.qpn || oos_psn != expected.psn || (expected.expected_known && oos_expected != expected.expected)) begin
      fail($sformatf("oos_ flag: qpn %0d psn %h expected %h, model qpn %0d psn %h expected %h",
                     oos_qpn, oos_psn, oos_expected, expected.qpn, expected.psn, expected.expected));
    end
  endtask

  task automatic observe_mirror_beat();
    mirror_t expected;
    bit [31:0] keep;
    mirror_beats_total++;
    if (core_cycle >= window_start && core_cycle < window_end) begin
      window_mirror_bytes += count_ones(mir_tkeep);
    end
    if (mirror_queue.size() == 0) begin
      fail($sformatf("unexpected mirror beat: psn %h raddr %h len %0d", mir_psn, mir_raddr, mir_len));
      return;
    end
    expected = mirror_queue[0];
    if (mirror_beat == 0) begin
      int latency;
      latency = int'(core_cycle - expected.response_cycle);
      if (expected.command >= 0 && commands[expected.command].abandoned) begin
        latency = -1;
      end
      if (latency >= 0) begin
        latency_count++;
        if (latency > latency_max) begin
          latency_max = latency;
        end
        if (latency < latency_min) begin
          latency_min = latency;
        end
      end
      if (expected.last) begin
        pending_acks.push_back('{command: expected.command, psn: expected.psn});
        if (expected.command >= 0) begin
          commands[expected.command].final_mirrored = 1'b1;
          commands[expected.command].final_psn = expected.psn;
        end
      end
    end
    if (mir_psn != expected.psn || mir_raddr != expected.raddr || int'(mir_len) != expected.len || mir_last != expected.last) begin
      fail($sformatf("mirror sideband: psn %h raddr %h len %0d last %0d, expected psn %h raddr %h len %0d last %0d",
                     mir_psn, mir_raddr, mir_len, mir_last, expected.psn, expected.raddr, expected.len, expected.last));
    end
    keep = keep_of(expected.len, mirror_beat);
    if (mir_tkeep != keep) begin
      fail($sformatf("mirror psn %h beat %0d: tkeep %h, expected %h", expected.psn, mirror_beat, mir_tkeep, keep));
    end
    for (int b = 0; b < 32; b++) begin
      if (keep[b] && mir_tdata[8*b+:8] != pattern_byte(32'(expected.offset) + 32'(32 * mirror_beat + b))) begin
        fail($sformatf("mirror psn %h beat %0d byte %0d: data %h, expected %h", expected.psn, mirror_beat, b,
                       mir_tdata[8*b+:8], pattern_byte(32'(expected.offset) + 32'(32 * mirror_beat + b))));
        break;
      end
    end
    if (mir_tlast != (mirror_beat == beats_of(expected.len) - 1)) begin
      fail($sformatf("mirror psn %h beat %0d: tlast %0d", expected.psn, mirror_beat, mir_tlast));
    end
    if (mirror_beat == beats_of(expected.len) - 1 || mir_tlast) begin
      void'(mirror_queue.pop_front());
      mirror_beat = 0;
      if (response_last_cycle.exists(expected.serial)) begin
        int tail;
        tail = int'(core_cycle - response_last_cycle[expected.serial]);
        if (tail > tail_latency_max) begin
          tail_latency_max = tail;
        end
        response_last_cycle.delete(expected.serial);
      end
      if (ack_auto) begin
        int delay;
        delay = ack_delay_max >= ack_delay ? random_range(ack_delay, ack_delay_max) : ack_delay;
        if (ack_queue.size() > 0 && ack_queue[$].due > core_cycle + delay) begin
          delay = int'(ack_queue[$].due - core_cycle);
        end
        ack_queue.push_back('{psn: expected.psn, syndrome: SYNDROME_ACK, due: core_cycle + delay});
      end
    end else begin
      mirror_beat++;
    end
  endtask

  task automatic observe_cqe();
    int c;
    bit error;
    bit [127:0] expected;
    bit [14:0] status;
    model_cqe_count++;
    c = tag_owner[cpl_tag];
    if (c < 0) begin
      fail($sformatf("CQE for tag %0d, which has no command in flight", cpl_tag));
      return;
    end
    status = cpl_tdata[127:113];
    error = status != 15'd0;

    // every other command already local-done and acknowledged is passed by this CQE
    for (int t = 0; t < 256; t++) begin
      int d;
      d = tag_owner[t];
      if (t != int'(cpl_tag) && d >= 0 && commands[d].final_b_seen && commands[d].acked && !commands[d].abandoned) begin
        commands[d].cqe_passed++;
      end
    end
    if (commands[c].cqe_passed > cqe_passed_max) begin
      cqe_passed_max = commands[c].cqe_passed;
      cqe_passed_tag = cpl_tag;
    end
    if (commands[c].cqe_passed > CQE_PASS_LIMIT) begin
      fail($sformatf("CQE for tag %0d passed by %0d CQEs of other tags while it was ready, limit %0d", cpl_tag,
                     commands[c].cqe_passed, CQE_PASS_LIMIT));
    end

    if (error) begin
      model_err_count++;
    end
    if (!commands[c].final_accepted && !commands[c].aborted) begin
      fail($sformatf("CQE for tag %0d before the command's final response was accepted", cpl_tag));
    end
    if (!commands[c].acked && !commands[c].aborted) begin
      fail($sformatf("CQE for tag %0d before its final mirror packet was acknowledged", cpl_tag));
    end
    if (!error && commands[c].bursts_done != commands[c].bursts_expected) begin
      fail($sformatf("CQE for tag %0d after %0d of %0d write responses", cpl_tag, commands[c].bursts_done, commands[c].bursts_expected));
    end
    if (commands[c].ack_error || commands[c].bresp_error || commands[c].must_fail) begin
      if (!error) begin
        fail($sformatf("CQE for tag %0d has good status, expected an error", cpl_tag));
      end
    end else if (error && !commands[c].may_fail) begin
      fail($sformatf("CQE for tag %0d has status %h, expected success", cpl_tag, status));
    end
    if (error && status != model_err_status) begin
      fail($sformatf("CQE for tag %0d: error status %h, ERR_STATUS is %h", cpl_tag, status, model_err_status));
    end
    expected = {error ? model_err_status : 15'd0, commands[c].phase, commands[c].cid, commands[c].sqid, commands[c].sqhd,
                commands[c].dw1, commands[c].dw0};
    if (cpl_tdata != expected) begin
      fail($sformatf("CQE for tag %0d: %h, expected %h", cpl_tag, cpl_tdata, expected));
    end
    if (cpl_qpn != commands[c].host_qpn) begin
      fail($sformatf("CQE for tag %0d: qpn %0d, expected %0d", cpl_tag, cpl_qpn, commands[c].host_qpn));
    end
    commands[c].completed = 1'b1;
    commands[c].cqe_error = error;
    commands[c].cqe_cycle = core_cycle;
    open_commands--;
    tag_owner[cpl_tag] = -1;
    if (tag_waiting[cpl_tag] >= 0) begin
      int w;
      w = tag_waiting[cpl_tag];
      tag_waiting[cpl_tag] = -1;
      tag_owner[cpl_tag] = w;
      commands[w].accepted = 1'b1;
      commands[w].waiting = 1'b0;
      commands[w].accepted_cycle = core_cycle;
      commands[w].accepted_time = core_edge_time;
    end
  endtask

  // core drivers

  task automatic drive_core();
    if (core_release_pending) begin
      core_rst_n = 1'b1;
      core_release_pending = 1'b0;
    end
    mir_tready = chance(mirror_ready_percent);
    cpl_tready = chance(cpl_ready_percent);
    if (!core_rst_n) begin
      rsp_tvalid = 1'b0;
      rdd_valid = 1'b0;
      cmd_valid = 1'b0;
      ack_valid = 1'b0;
      rsp_fire = 1'b0;
      rdd_fire = 1'b0;
      cmd_fire = 1'b0;
      ack_fire = 1'b0;
      rsp_busy = 1'b0;
      return;
    end
    drive_commands();
    drive_descriptors();
    drive_responses();
    drive_acks();
  endtask

  task automatic drive_commands();
    if (cmd_fire) begin
      cmd_fire = 1'b0;
      cmd_valid = 1'b0;
      void'(cmd_queue.pop_front());
      // the monitor sees the transfer at the falling edge before it, so the time of the edge is taken here
      if (commands[cmd_current].accepted) begin
        commands[cmd_current].accepted_time = core_edge_time;
      end
    end
    if (traffic_paused) begin
      return;
    end
    if (!cmd_valid && cmd_queue.size() > 0) begin
      int c;
      c = cmd_queue[0];
      if (commands[c].force_send || (tag_owner[commands[c].tag] < 0 && tag_waiting[commands[c].tag] < 0)) begin
        cmd_current = c;
        cmd_valid = 1'b1;
        cmd_tag = commands[c].tag;
        cmd_cid = commands[c].cid;
        cmd_sqid = commands[c].sqid;
        cmd_sqhd = commands[c].sqhd;
        cmd_dw0 = commands[c].dw0;
        cmd_dw1 = commands[c].dw1;
        cmd_phase = commands[c].phase;
        cmd_qpn = commands[c].host_qpn;
      end
    end
  endtask

  int rdd_counted[64];

  function automatic bit descriptor_eligible(int index);
    descriptor_t d;
    d = rdd_queue[index];
    if (d.not_before > core_cycle) begin
      return 1'b0;
    end
    if (d.force_send) begin
      return 1'b1;
    end
    if (d.command >= 0 && !commands[d.command].accepted) begin
      return 1'b0;
    end
    return model_reads[d.qpn].size() + rdd_counted[d.qpn] < 4;
  endfunction

  task automatic drive_descriptors();
    if (rdd_fire) begin
      rdd_fire = 1'b0;
      rdd_valid = 1'b0;
      void'(rdd_queue.pop_front());
      if (rdd_burst_left > 0) begin
        rdd_burst_left--;
      end
    end
    if (rdd_valid || rdd_queue.size() == 0 || traffic_paused) begin
      return;
    end
    for (int q = 0; q < 64; q++) begin
      rdd_counted[q] = 0;
    end
    if (!descriptor_eligible(0)) begin
      rdd_burst_left = 0;
      return;
    end
    if (rdd_burst > 1 && rdd_burst_left == 0) begin
      bit starving;
      int ready_count;
      starving = packet_queue.size() > 0 && packet_queue[0].descriptor >= descriptors_accepted && !rsp_busy;
      ready_count = 0;
      for (int i = 0; i < rdd_queue.size() && i < rdd_burst; i++) begin
        if (!descriptor_eligible(i)) begin
          break;
        end
        rdd_counted[rdd_queue[i].qpn]++;
        ready_count++;
      end
      if (ready_count < rdd_burst && !starving) begin
        return;
      end
      rdd_burst_left = ready_count;
    end
    rdd_current = rdd_queue[0];
    rdd_valid = 1'b1;
    rdd_qpn = rdd_current.qpn;
    rdd_psn = rdd_current.psn;
    rdd_tag = rdd_current.tag;
    rdd_offset = rdd_current.offset;
    rdd_last = rdd_current.last;
  endtask

  task automatic drive_responses();
    if (rsp_fire) begin
      rsp_fire = 1'b0;
      rsp_beat++;
      if (rsp_beat == rsp_beats) begin
        rsp_busy = 1'b0;
        rsp_idle_left = rsp_packet.gap_after;
      end
    end else if (rsp_tvalid) begin
      return;
    end
    rsp_tvalid = 1'b0;
    if (!rsp_busy) begin
      if (traffic_paused) begin
        return;
      end
      if (rsp_idle_left > 0) begin
        rsp_idle_left--;
        return;
      end
      if (packet_queue.size() == 0) begin
        return;
      end
      if (packet_queue[0].not_before > core_cycle) begin
        return;
      end
      if (packet_queue[0].descriptor >= descriptors_accepted) begin
        return;
      end
      rsp_packet = packet_queue.pop_front();
      rsp_busy = 1'b1;
      rsp_beat = 0;
      rsp_beats = beats_of(rsp_packet.len);
    end
    if (rsp_bubble_percent > 0 && chance(rsp_bubble_percent)) begin
      return;
    end
    rsp_tvalid = 1'b1;
    rsp_tdata = payload_beat(rsp_packet.offset, rsp_packet.len, rsp_beat);
    rsp_tkeep = keep_of(rsp_packet.len, rsp_beat);
    rsp_tlast = rsp_beat == rsp_beats - 1;
    rsp_qpn = rsp_packet.qpn;
    rsp_psn = rsp_packet.psn;
    rsp_opcode = rsp_packet.opcode;
    rsp_len = 13'(rsp_packet.len);
  endtask

  task automatic drive_acks();
    if (ack_fire) begin
      ack_fire = 1'b0;
      ack_valid = 1'b0;
    end
    if (ack_valid || ack_queue.size() == 0 || ack_queue[0].due > core_cycle || traffic_paused) begin
      return;
    end
    begin
      ack_item_t item;
      item = ack_queue.pop_front();
      while (item.syndrome == SYNDROME_ACK && ack_queue.size() > 0 && ack_queue[0].due <= core_cycle
             && ack_queue[0].syndrome == SYNDROME_ACK) begin
        item = ack_queue.pop_front();
      end
      ack_valid = 1'b1;
      ack_psn = item.psn;
      ack_syndrome = item.syndrome;
    end
  endtask

  // Outputs are sampled at the falling edge and inputs change just after the rising edge. The core clock inside
  // the block comes through gates, so driving on the rising edge itself would race it.
  always @(negedge core_clk) begin
    monitor_core();
  end

  always @(posedge core_clk) begin
    core_edge_time = $realtime;
    if (!core_rst_n) begin
      core_low_edges++;
    end
    #(DRIVE_DELAY);
    core_cycle++;
    drive_core();
  end

  // fabric domain

  bit b_fire = 1'b0;
  bit pt_in_fire = 1'b0;
  bit pt_first_access = 1'b0;
  bit fabric_release_pending = 1'b0;
  int fabric_reset_cycles = 0;
  int fabric_reset_tail = 0;
  longint fabric_release_core_cycle = -1;
  realtime fabric_release_time = 0.0;
  bit pt_check_latency = 1'b0;

  bit prev_aw_valid = 1'b0;
  bit prev_aw_ready = 1'b0;
  bit [38:0] prev_aw_payload;
  bit prev_w_valid = 1'b0;
  bit prev_w_ready = 1'b0;
  bit [288:0] prev_w_payload;
  bit prev_pt_valid = 1'b0;
  bit prev_pt_ready = 1'b0;
  bit [589:0] prev_pt_payload;
  longint pt_in_present_cycle = -1;
  int blank_beats = 0;
  int bready_low_cycles = 0;

  task automatic check_fabric_protocol();
    bit [38:0] aw_payload;
    bit [288:0] w_payload;
    bit [589:0] pt_payload;
    aw_payload = {axi_awaddr, axi_awlen};
    w_payload = {axi_wdata, axi_wstrb, axi_wlast};
    pt_payload = {pt_out_data, pt_out_ctrl};
    if (prev_aw_valid && !prev_aw_ready) begin
      assert (axi_awvalid && aw_payload == prev_aw_payload)
      else fail("axi_ AW: awvalid dropped or address changed while awready was low");
    end
    if (prev_w_valid && !prev_w_ready) begin
      assert (axi_wvalid && w_payload == prev_w_payload)
      else fail("axi_ W: wvalid dropped or data changed while wready was low");
    end
    if (prev_pt_valid && !prev_pt_ready) begin
      assert (pt_out_valid && pt_payload == prev_pt_payload)
      else fail("pt_out_: valid dropped or data changed while ready was low");
    end
    prev_aw_valid = axi_awvalid;
    prev_aw_ready = axi_awready;
    prev_aw_payload = aw_payload;
    prev_w_valid = axi_wvalid;
    prev_w_ready = axi_wready;
    prev_w_payload = w_payload;
    prev_pt_valid = pt_out_valid;
    prev_pt_ready = pt_out_ready;
    prev_pt_payload = pt_payload;
  endtask

  task automatic monitor_fabric();
    if (!fabric_rst_n) begin
      fabric_reset_cycles++;
      prev_aw_valid = 1'b0;
      prev_w_valid = 1'b0;
      prev_pt_valid = 1'b0;
      if (fabric_reset_cycles >= 3 && !power_on_reset && (pt_in_ready || axi_bready)) begin
        fail("fabric port ready while the fabric domain is in reset");
      end
      if (fabric_reset_cycles > 3 && !power_on_reset && (axi_awvalid || axi_wvalid || pt_out_valid)) begin
        fail("fabric output valid while the fabric domain is in reset");
      end
      fabric_reset_tail = test_mode ? 0 : 2;
      return;
    end
    fabric_reset_cycles = 0;
    if (fabric_reset_tail > 0) begin
      fabric_reset_tail--;
      if (pt_in_ready || axi_bready) begin
        fail("fabric port ready in the first two cycles after reset, before its synchroniser has released");
      end
    end
    check_fabric_protocol();

    if (axi_awvalid && axi_awready) begin
      observe_aw();
    end
    if (axi_wvalid && axi_wready) begin
      local_beats_total++;
      if (core_cycle >= window_start && core_cycle < window_end) begin
        window_local_bytes += count_ones(axi_wstrb);
      end
      w_pending.push_back('{data: axi_wdata, strobe: axi_wstrb, last: axi_wlast});
      match_write_beats();
    end
    if (axi_bvalid && !axi_bready) begin
      bready_low_cycles++;
    end
    if (axi_bvalid && axi_bready) begin
      b_fire = 1'b1;
      if (b_queue.size() > 0 && b_queue[0].command >= 0) begin
        int c;
        c = b_queue[0].command;
        commands[c].bursts_done++;
        commands[c].final_b_seen |= b_queue[0].final_burst;
        if (b_queue[0].final_burst) begin
          commands[c].final_b_cycle = core_cycle;
        end
        if (b_queue[0].resp != 2'b00) begin
          commands[c].bresp_error = 1'b1;
        end
      end
    end
    if (pt_in_valid && pt_in_ready) begin
      pt_in_fire = 1'b1;
      pt_queue.push_back('{data: pt_in_data, ctrl: pt_in_ctrl, cycle: pt_in_present_cycle});
    end
    if (pt_out_valid && pt_out_ready) begin
      observe_passthrough();
    end
  endtask

  task automatic observe_aw();
    write_t entry;
    int beats;
    beats = int'(axi_awlen) + 1;
    if (axi_awaddr[4:0] != 5'd0) begin
      fail($sformatf("AW address %h is not a multiple of 32 bytes", axi_awaddr));
    end
    if ((longint'(axi_awaddr) & 4095) + 32 * beats > 4096) begin
      fail($sformatf("AW burst at %h of %0d beats crosses a 4 KB boundary", axi_awaddr, beats));
    end
    entry.beats_seen = 0;
    entry.lenient = 1'b0;
    if (stale_bursts.size() > 0) begin
      int found;
      found = -1;
      foreach (stale_bursts[i]) begin
        if (found < 0 && stale_bursts[i].awaddr == axi_awaddr && stale_bursts[i].beats == beats) begin
          found = i;
        end
      end
      if (found >= 0) begin
        entry.burst = stale_bursts[found];
        entry.burst.command = -1;
        entry.lenient = 1'b1;
        for (int i = 0; i <= found; i++) begin
          void'(stale_bursts.pop_front());
        end
        aw_list.push_back(entry);
        match_write_beats();
        return;
      end
      stale_bursts.delete();
    end
    if (axi_resync) begin
      int found;
      found = -1;
      foreach (burst_queue[i]) begin
        if (found < 0 && burst_queue[i].response_first && burst_queue[i].awaddr == axi_awaddr && burst_queue[i].beats == beats) begin
          found = i;
        end
      end
      if (found < 0) begin
        fail($sformatf("AW after fabric reset at %h, %0d beats: no response starts there", axi_awaddr, beats));
        return;
      end
      for (int i = 0; i < found; i++) begin
        burst_t skipped;
        skipped = burst_queue.pop_front();
        if (skipped.command >= 0) begin
          commands[skipped.command].must_fail = 1'b1;
        end
        if (skipped.response_cycle > fabric_release_core_cycle) begin
          fail($sformatf("burst at %h of a response that started after the fabric reset was never written", skipped.awaddr));
        end
      end
      note($sformatf("writing resumed after the fabric reset with %0d bursts void", found));
      axi_resync = 1'b0;
    end
    if (burst_queue.size() == 0) begin
      fail($sformatf("unexpected AW at %h, %0d beats", axi_awaddr, beats));
      return;
    end
    entry.burst = burst_queue.pop_front();
    if (entry.burst.carry_ok) begin
      bit carried;
      carried = 1'b0;
      if (entry.burst.awaddr == axi_awaddr && entry.burst.beats == beats) begin
        carried = 1'b0;
      end else if (entry.burst.beats > 1 && entry.burst.awaddr + 31'd32 == axi_awaddr && entry.burst.beats - 1 == beats) begin
        carried = 1'b1;
        entry.burst.awaddr += 31'd32;
        entry.burst.start = longint'(entry.burst.awaddr);
        entry.burst.beats--;
      end else if (entry.burst.beats == 1 && burst_queue.size() > 0 && burst_queue[0].serial == entry.burst.serial
                   && burst_queue[0].awaddr == axi_awaddr && burst_queue[0].beats == beats) begin
        // the carried window was the last of its page, so the response's
        // first burst starts in the next page
        carried = 1'b1;
        if (entry.burst.command >= 0) begin
          commands[entry.burst.command].bursts_expected--;
        end
        entry.burst = burst_queue.pop_front();
      end else begin
        carried = 1'b0;
      end
      record_carry(entry.burst.serial, carried, "AW");
    end
    if (!response_first_aw.exists(entry.burst.serial)) begin
      response_first_aw[entry.burst.serial] = longint'(axi_awaddr);
    end
    if (entry.burst.awaddr != axi_awaddr || entry.burst.beats != beats) begin
      fail($sformatf("AW at %h, %0d beats, expected %h, %0d beats", axi_awaddr, beats, entry.burst.awaddr, entry.burst.beats));
    end
    aw_list.push_back(entry);
    match_write_beats();
  endtask

  // the AW of a response and the last W beat of the response before it
  // must tell the same about its carried window, whichever comes first
  task automatic record_carry(int serial, bit carried, string seen_by);
    if (carry_state.exists(serial)) begin
      if (carry_state[serial] != carried) begin
        fail($sformatf("response %0d: %s shows its first window %0s, the other channel showed the opposite", serial, seen_by,
                       carried ? "carried" : "not carried"));
      end
      return;
    end
    carry_state[serial] = carried;
    if (carried) begin
      carried_count++;
    end else begin
      uncarried_count++;
    end
  endtask

  // a response carried the window before it when its first burst starts one window after its own first window
  task automatic expect_carry(string what, int serial, bit carried);
    bit seen;
    if (!response_first_aw.exists(serial) || !response_window.exists(serial)) begin
      fail($sformatf("%s: response %0d was never addressed on AW", what, serial));
      return;
    end
    seen = response_first_aw[serial] == response_window[serial] + 32;
    if (carry_state.exists(serial) && carry_state[serial] != seen) begin
      fail($sformatf("%s: response %0d has its first AW at %h, which the carry record contradicts", what, serial,
                     response_first_aw[serial]));
    end
    if (seen != carried) begin
      fail($sformatf("%s: response %0d %0s the held window, expected it %0s", what, serial, seen ? "carried" : "did not carry",
                     carried ? "carried" : "not carried"));
    end
  endtask

  task automatic match_write_beats();
    while (w_pending.size() > 0 && aw_list.size() > 0) begin
      wbeat_t beat;
      write_t entry;
      bit [31:0] expected_strobe;
      bit [31:0] merge_strobe;
      longint base;
      beat = w_pending.pop_front();
      entry = aw_list[0];
      base = longint'(entry.burst.awaddr) + 32 * entry.beats_seen;
      for (int b = 0; b < 32; b++) begin
        expected_strobe[b] = base + b >= entry.burst.start && base + b < entry.burst.stop;
        merge_strobe[b] = base + b >= entry.burst.stop && base + b < entry.burst.merge_stop;
      end
      if (merge_strobe != 32'd0 && !entry.lenient) begin
        bit carried;
        carried = beat.strobe == (expected_strobe | merge_strobe);
        record_carry(entry.burst.serial + 1, carried, "W");
        if (carried) begin
          expected_strobe |= merge_strobe;
        end
      end
      if (entry.lenient && beat.strobe == 32'd0 && expected_strobe != 32'd0) begin
        blank_beats++;
      end
      if (beat.strobe != expected_strobe && !(entry.lenient && beat.strobe == 32'd0)) begin
        fail($sformatf("W beat %0d of burst %h: strobe %h, expected %h", entry.beats_seen, entry.burst.awaddr,
                       beat.strobe, expected_strobe));
      end
      for (int b = 0; b < 32; b++) begin
        if (beat.strobe[b] && beat.data[8*b+:8] != pattern_byte(32'(base + b))) begin
          fail($sformatf("W beat %0d of burst %h byte %0d: data %h, expected %h", entry.beats_seen, entry.burst.awaddr, b,
                         beat.data[8*b+:8], pattern_byte(32'(base + b))));
          break;
        end
      end
      if (beat.last != (entry.beats_seen == entry.burst.beats - 1)) begin
        fail($sformatf("W beat %0d of %0d in burst %h: wlast %0d", entry.beats_seen, entry.burst.beats, entry.burst.awaddr, beat.last));
      end
      entry.beats_seen++;
      aw_list[0] = entry;
      if (entry.beats_seen == entry.burst.beats) begin
        bit [1:0] resp;
        if (entry.burst.response_last && !entry.lenient) begin
          response_written_cycle[entry.burst.serial] = core_cycle;
        end
        resp = 2'b00;
        if (entry.burst.command >= 0 && commands[entry.burst.command].slave_error) begin
          resp = 2'b10;
        end
        b_queue.push_back('{command: entry.burst.command, due: fabric_cycle + random_range(b_latency_min, b_latency_max),
                            resp: resp, final_burst: entry.burst.final_burst});
        void'(aw_list.pop_front());
      end
    end
  endtask

  task automatic observe_passthrough();
    passthrough_t expected;
    int latency;
    pt_transfers++;
    if (pt_queue.size() == 0) begin
      fail("pt_out_ transfer with nothing sent");
      return;
    end
    expected = pt_queue.pop_front();
    if (pt_out_data != expected.data || pt_out_ctrl != expected.ctrl) begin
      fail("pt_out_ data or ctrl differs from what entered pt_in_");
    end
    latency = int'(fabric_cycle - expected.cycle);
    if (latency > pt_latency_max) begin
      pt_latency_max = latency;
    end
    if (latency < pt_latency_min) begin
      pt_latency_min = latency;
    end
    if (pt_check_latency && latency != 2) begin
      fail($sformatf("pass-through latency %0d cycles without back-pressure, expected 2", latency));
    end
  endtask

  task automatic drive_fabric();
    if (fabric_release_pending) begin
      fabric_rst_n = 1'b1;
      fabric_release_pending = 1'b0;
      fabric_release_core_cycle = core_cycle;
      fabric_release_time = $realtime;
    end
    if (!fabric_rst_n) begin
      axi_awready = 1'b0;
      axi_wready = 1'b0;
      axi_bvalid = 1'b0;
      pt_in_valid = 1'b0;
      pt_out_ready = 1'b0;
      b_fire = 1'b0;
      pt_in_fire = 1'b0;
      return;
    end
    axi_awready = chance(aw_ready_percent);
    axi_wready = chance(w_ready_percent);
    if (b_fire) begin
      b_fire = 1'b0;
      axi_bvalid = 1'b0;
      void'(b_queue.pop_front());
    end
    // with b_release_count set, results wait until that many are queued or the oldest is 200 cycles late,
    // and then all go back to back
    if (b_queue.size() >= b_release_count || (b_queue.size() > 0 && b_queue[0].due + 200 <= fabric_cycle)) begin
      b_releasing = 1'b1;
    end else if (b_queue.size() == 0) begin
      b_releasing = 1'b0;
    end
    if (!axi_bvalid && b_queue.size() > 0 && b_queue[0].due <= fabric_cycle && chance(b_valid_percent) && b_releasing) begin
      axi_bvalid = 1'b1;
      axi_bresp = b_queue[0].resp;
    end
    pt_out_ready = chance(pt_ready_percent);
    if (pt_in_fire) begin
      pt_in_fire = 1'b0;
      pt_in_valid = 1'b0;
    end
    if (!pt_in_valid && (pt_first_access || (pt_valid_percent > 0 && chance(pt_valid_percent)))) begin
      pt_first_access = 1'b0;
      pt_in_valid = 1'b1;
      for (int i = 0; i < 16; i++) begin
        pt_in_data[32*i+:32] = random_word();
      end
      pt_in_ctrl[31:0] = random_word();
      pt_in_ctrl[63:32] = random_word();
      pt_in_ctrl[77:64] = 14'(random_word());
      pt_in_present_cycle = fabric_cycle;
    end
  endtask

  always @(negedge fabric_clk) begin
    monitor_fabric();
  end

  always @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      fabric_low_edges++;
    end
    #(DRIVE_DELAY);
    fabric_cycle++;
    drive_fabric();
  end

  // ring domain

  bit ring_busy = 1'b0;
  bit ring_sent = 1'b0;
  bit ring_retry = 1'b0;
  bit ring_abandoned = 1'b0;
  bit [47:0] ring_request_flit;
  bit [31:0] ring_read_data;
  int ring_wait_cycles = 0;
  int ring_resends = 0;
  bit [47:0] ring_inject[$];
  bit ring_release_pending = 1'b0;
  int ring_reset_cycles = 0;

  task automatic monitor_ring();
    bit [1:0] op;
    int ring_timeout;
    // in test mode the core half runs at the ring rate, so its share of an access takes ten times as many ring
    // cycles, and an access just after a core reset takes more than RING_TIMEOUT
    ring_timeout = test_mode ? 4 * RING_TIMEOUT : RING_TIMEOUT;
    if (!ring_rst_n) begin
      ring_reset_cycles++;
      if (ring_reset_cycles > 3 && !power_on_reset && ring_out_valid) begin
        fail("ring_out_valid while the ring domain is in reset");
      end
      return;
    end
    ring_reset_cycles = 0;
    if (ring_busy && ring_sent) begin
      ring_wait_cycles++;
      if (ring_wait_cycles > ring_timeout) begin
        if (ring_retry) begin
          note($sformatf("ring access %h unanswered after %0d cycles, sent again", ring_request_flit, ring_timeout));
          ring_resends++;
          ring_sent = 1'b0;
        end else begin
          fail($sformatf("ring access %h unanswered after %0d ring cycles", ring_request_flit, ring_timeout));
          ring_busy = 1'b0;
        end
      end
    end
    if (!ring_out_valid) begin
      return;
    end
    op = ring_out_flit[47:46];
    foreach (ring_expected[i]) begin
      if (ring_expected[i] == ring_out_flit) begin
        ring_expected.delete(i);
        return;
      end
    end
    if (op == RING_READ_RESPONSE || op == RING_WRITE_ACK) begin
      if (!ring_busy || !ring_sent || ring_request_flit[45:42] != 4'd0) begin
        fail($sformatf("unexpected ring response %h", ring_out_flit));
        return;
      end
      if (op != (ring_request_flit[47:46] == RING_READ ? RING_READ_RESPONSE : RING_WRITE_ACK)
          || ring_out_flit[41:32] != ring_request_flit[41:32]) begin
        fail($sformatf("ring response %h does not answer request %h", ring_out_flit, ring_request_flit));
      end
      ring_read_data = ring_out_flit[31:0];
      ring_busy = 1'b0;
      return;
    end
    fail($sformatf("unexpected ring flit %h", ring_out_flit));
  endtask

  task automatic drive_ring();
    if (ring_release_pending) begin
      ring_rst_n = 1'b1;
      ring_release_pending = 1'b0;
    end
    ring_in_valid = 1'b0;
    if (!ring_rst_n) begin
      return;
    end
    if (ring_busy && !ring_sent) begin
      ring_in_valid = 1'b1;
      ring_in_flit = ring_request_flit;
      ring_sent = 1'b1;
      ring_wait_cycles = 0;
      if (ring_request_flit[45:42] != 4'd0) begin
        ring_expected.push_back({ring_request_flit[47:46], ring_request_flit[45:42] - 4'd1, ring_request_flit[41:0]});
        ring_busy = 1'b0;
      end
      return;
    end
    if (ring_inject.size() > 0) begin
      bit [47:0] flit;
      flit = ring_inject.pop_front();
      ring_in_valid = 1'b1;
      ring_in_flit = flit;
      if (flit[47:46] == RING_READ_RESPONSE || flit[47:46] == RING_WRITE_ACK) begin
        ring_expected.push_back(flit);
      end else begin
        ring_expected.push_back({flit[47:46], flit[45:42] - 4'd1, flit[41:0]});
      end
    end
  endtask

  always @(negedge ring_clk) begin
    monitor_ring();
  end

  always @(posedge ring_clk) begin
    #(RING_DRIVE_DELAY);
    drive_ring();
  end

  // register access

  // The ring master has one access outstanding, and the monitor matches a response to ring_request_flit, so
  // every caller takes the ring in turn. Without this a forked access can collect the next one's data.
  semaphore ring_owner = new(1);

  task automatic ring_access(input bit [1:0] op, input bit [3:0] hop, input bit [9:0] address, input bit [31:0] data,
                             output bit [31:0] read_data, output bit abandoned);
    ring_owner.get(1);
    ring_request_flit = {op, hop, address, data};
    ring_sent = 1'b0;
    ring_abandoned = 1'b0;
    ring_busy = 1'b1;
    while (ring_busy) begin
      @(negedge ring_clk);
    end
    read_data = ring_read_data;
    abandoned = ring_abandoned;
    ring_owner.put(1);
  endtask

  task automatic reg_write(input bit [9:0] address, input bit [31:0] value);
    bit [31:0] unused;
    bit abandoned;
    ring_access(RING_WRITE, 4'd0, address, value, unused, abandoned);
    if (abandoned) begin
      return;
    end
    case (address)
      REG_MIRROR_BASE_LO: model_mirror_base[31:0] = value;
      REG_MIRROR_BASE_HI: model_mirror_base[47:32] = value[15:0];
      REG_PEER_PSN: model_peer_psn = value[23:0];
      REG_ERR_STATUS: model_err_status = value[14:0];
      REG_QP_FLUSH: begin
        model_reads[value[5:0]].delete();
        model_in_read[value[5:0]] = 1'b0;
      end
      default: ;
    endcase
    if (address >= REG_EPSN && address < REG_EPSN + 10'd64) begin
      model_epsn[address[5:0]] = value[23:0];
      model_epsn_known[address[5:0]] = 1'b1;
    end
    if (address >= REG_QPCTX && address[2:0] == 3'd0) begin
      model_pmtu[address[8:3]] = pmtu_bytes(value[2:0]);
    end
    if (address >= REG_QPCTX && address[2:0] == 3'd1) begin
      model_drops[address[8:3]] = int'(value);
    end
  endtask

  task automatic reg_read(input bit [9:0] address, output bit [31:0] value);
    bit abandoned;
    ring_access(RING_READ, 4'd0, address, 32'd0, value, abandoned);
  endtask

  task automatic reg_expect(input bit [9:0] address, input bit [31:0] expected, input bit [31:0] mask, input string name);
    bit [31:0] value;
    reg_read(address, value);
    if ((value & mask) != (expected & mask)) begin
      fail($sformatf("register %s (%h) reads %h, expected %h under mask %h", name, address, value, expected, mask));
    end
  endtask

  task automatic check_status_registers();
    reg_expect(REG_PEER_PSN, 32'(model_peer_psn), 32'h00ff_ffff, "PEER_PSN");
    foreach (traffic_qpns[i]) begin
      if (model_epsn_known[traffic_qpns[i]]) begin
        reg_expect(REG_EPSN + {4'd0, traffic_qpns[i]}, 32'(model_epsn[traffic_qpns[i]]), 32'h00ff_ffff,
                   $sformatf("EPSN[%0d]", traffic_qpns[i]));
      end
    end
    reg_expect(REG_OOS_COUNT, 32'(model_oos_count), 32'hffff_ffff, "OOS_COUNT");
    reg_expect(REG_CQE_COUNT, 32'(model_cqe_count), 32'hffff_ffff, "CQE_COUNT");
    reg_expect(REG_ERR_COUNT, 32'(model_err_count), 32'hffff_ffff, "ERR_COUNT");
  endtask

  // traffic generation

  function automatic int create_command(bit [5:0] host_qpn);
    command_t command;
    command = '{default: 0};
    command.tag = 8'(next_tag);
    next_tag = (next_tag + 1) % 256;
    command.host_qpn = host_qpn;
    command.cid = 16'(random_word());
    command.sqid = 16'(random_word());
    command.sqhd = 16'(random_word());
    command.dw0 = random_word();
    command.dw1 = random_word();
    command.phase = random_word()[0];
    command.cqe_cycle = -1;
    commands.push_back(command);
    open_commands++;
    cmd_queue.push_back(commands.size() - 1);
    return commands.size() - 1;
  endfunction

  function automatic longint allocate(int bytes, int misalign);
    longint offset;
    offset = ((next_offset + 63) & ~longint'(63)) + longint'(misalign);
    next_offset = offset + bytes + 64 + (random_word() % 4) * 64;
    return offset;
  endfunction

  // one read of the command, split into packets at the QP's PMTU
  function automatic int add_read(int c, bit [5:0] qpn, int bytes, longint offset, bit last, longint not_before = 0,
                                  int gap_after = 0);
    descriptor_t d;
    int pmtu;
    int packets;
    pmtu = model_pmtu[qpn];
    packets = (bytes + pmtu - 1) / pmtu;
    d.command = c;
    d.qpn = qpn;
    d.psn = transport_psn[qpn];
    d.tag = commands[c].tag;
    d.offset = 31'(offset);
    d.last = last;
    d.not_before = not_before;
    d.force_send = 1'b0;
    rdd_queue.push_back(d);
    for (int k = 0; k < packets; k++) begin
      packet_t p;
      p.command = c;
      p.qpn = qpn;
      p.psn = transport_psn[qpn] + 24'(k);
      p.opcode = packets == 1 ? OP_ONLY : k == 0 ? OP_FIRST : k == packets - 1 ? OP_LAST : OP_MIDDLE;
      p.len = k == packets - 1 ? bytes - pmtu * (packets - 1) : pmtu;
      p.offset = 31'(offset + longint'(k * pmtu));
      p.descriptor = descriptor_serial;
      p.not_before = not_before;
      p.gap_after = gap_after;
      packet_queue.push_back(p);
    end
    commands[c].packets_total += packets;
    transport_psn[qpn] += 24'(packets);
    descriptor_serial++;
    return descriptor_serial - 1;
  endfunction

  function automatic int add_simple(bit [5:0] qpn, int bytes, int misalign, int gap_after = 0);
    int c;
    c = create_command(6'(random_word()));
    void'(add_read(c, qpn, bytes, allocate(bytes, misalign), 1'b1, 0, gap_after));
    return c;
  endfunction

  function automatic void add_mixed(int count, bit [5:0] qpns[4], int max_bytes);
    for (int i = 0; i < count; i++) begin
      bit [5:0] qpn;
      int reads;
      int c;
      qpn = qpns[random_word() % 4];
      reads = random_range(1, 3);
      c = create_command(6'(random_word()));
      for (int r = 0; r < reads; r++) begin
        int bytes;
        bytes = random_range(1, max_bytes);
        void'(add_read(c, qpn, bytes, allocate(bytes, chance(50) ? random_range(1, 31) : 0), r == reads - 1));
      end
    end
  endfunction

  // waiting

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_fabric(int cycles);
    repeat (cycles) @(posedge fabric_clk);
  endtask

  task automatic wait_traffic();
    while (traffic_first_cycle < 0) begin
      @(posedge core_clk);
    end
  endtask

  // mid-burst: a burst addressed at the slave and a long response still streaming in
  task automatic wait_mid_burst();
    while (!(aw_list.size() > 0 && rsp_busy && rsp_beats - rsp_beat > 20)) begin
      @(posedge core_clk);
    end
  endtask

  task automatic wait_accepted(int c);
    while (!commands[c].accepted) begin
      @(posedge core_clk);
    end
  endtask

  task automatic wait_ring(int cycles);
    repeat (cycles) @(posedge ring_clk);
  endtask

  function automatic bit traffic_done();
    return cmd_queue.size() == 0 && rdd_queue.size() == 0 && packet_queue.size() == 0 && !rsp_busy && open_commands == 0
           && mirror_queue.size() == 0 && burst_queue.size() == 0 && aw_list.size() == 0 && b_queue.size() == 0
           && oos_queue.size() == 0 && !rsp_tvalid && !cmd_valid && !rdd_valid && w_pending.size() == 0;
  endfunction

  task automatic report_outstanding();
    int shown;
    note($sformatf("outstanding: cmd %0d rdd %0d packets %0d open commands %0d mirror %0d bursts %0d aw %0d w %0d b %0d oos %0d acks %0d pending acks %0d",
                   cmd_queue.size(), rdd_queue.size(), packet_queue.size(), open_commands, mirror_queue.size(),
                   burst_queue.size(), aw_list.size(), w_pending.size(), b_queue.size(), oos_queue.size(), ack_queue.size(),
                   pending_acks.size()));
    shown = 0;
    foreach (commands[c]) begin
      if (!commands[c].completed && !commands[c].abandoned && shown < 6) begin
        shown++;
        note($sformatf("command %0d tag %0d: accepted %0d packets %0d/%0d final %0d bursts %0d/%0d mirrored %0d acked %0d",
                       c, commands[c].tag, commands[c].accepted, commands[c].packets_accepted, commands[c].packets_total,
                       commands[c].final_accepted, commands[c].bursts_done, commands[c].bursts_expected,
                       commands[c].final_mirrored, commands[c].acked));
      end
    end
  endtask

  task automatic drain(int limit = 40000);
    int waited;
    waited = 0;
    while (!traffic_done() && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (!traffic_done()) begin
      fail($sformatf("traffic did not drain within %0d core cycles", limit));
      report_outstanding();
    end
    wait_core(8);
  endtask

  // resets

  task automatic abandon_core_state();
    foreach (commands[c]) begin
      if (!commands[c].completed && !commands[c].abandoned) begin
        commands[c].abandoned = 1'b1;
        open_commands--;
      end
    end
    for (int t = 0; t < 256; t++) begin
      tag_owner[t] = -1;
      tag_waiting[t] = -1;
    end
    for (int q = 0; q < 64; q++) begin
      model_reads[q].delete();
      model_in_read[q] = 1'b0;
      model_epsn_known[q] = 1'b0;
      model_drops[q] = 0;
    end
    cmd_queue.delete();
    rdd_queue.delete();
    packet_queue.delete();
    descriptors_accepted = descriptor_serial;
    mirror_queue.delete();
    oos_queue.delete();
    pending_acks.delete();
    ack_queue.delete();
    response_last_cycle.delete();
    carry_prev_valid = 1'b0;
    foreach (burst_queue[i]) begin
      stale_bursts.push_back(burst_queue[i]);
    end
    burst_queue.delete();
    foreach (aw_list[i]) begin
      aw_list[i].lenient = 1'b1;
      aw_list[i].burst.command = -1;
    end
    foreach (b_queue[i]) begin
      b_queue[i].command = -1;
    end
    model_oos_count = 0;
    model_cqe_count = 0;
    model_err_count = 0;
    model_err_status = 15'h0004;
    model_mirror_base = '0;
    model_peer_psn = '0;
  endtask

  // a port reset is low at exactly the stated number of rising edges of its domain's clock
  task automatic pulse_core_reset(int edges);
    @(posedge core_clk);
    #0.3;
    core_rst_n = 1'b0;
    core_low_edges = 0;
    abandon_core_state();
    wait_core(edges);
  endtask

  task automatic release_core_reset(int edges);
    core_release_pending = 1'b1;
    @(posedge core_clk);
    #(DRIVE_DELAY + 0.05);
    if (core_low_edges != edges) begin
      fail($sformatf("bench: core_rst_n low at %0d core edges, meant %0d", core_low_edges, edges));
    end
  endtask

  task automatic pulse_fabric_reset(int edges);
    @(posedge fabric_clk);
    #0.3;
    fabric_rst_n = 1'b0;
    fabric_low_edges = 0;
    foreach (aw_list[i]) begin
      if (aw_list[i].burst.command >= 0) begin
        commands[aw_list[i].burst.command].must_fail = 1'b1;
      end
    end
    foreach (b_queue[i]) begin
      if (b_queue[i].command >= 0) begin
        commands[b_queue[i].command].must_fail = 1'b1;
      end
    end
    aw_list.delete();
    w_pending.delete();
    b_queue.delete();
    pt_queue.delete();
    axi_resync = 1'b1;
    carry_prev_valid = 1'b0;

    // a command not yet local-done must fail, and one whose final result is still crossing may
    foreach (commands[c]) begin
      if (!commands[c].completed && !commands[c].abandoned) begin
        if (commands[c].accepted && !commands[c].final_b_seen) begin
          commands[c].must_fail = 1'b1;
        end else if (commands[c].accepted || commands[c].waiting) begin
          commands[c].may_fail = 1'b1;
        end
      end
    end
    wait_fabric(edges);
    fabric_release_pending = 1'b1;
    pt_first_access = 1'b1;
    @(posedge fabric_clk);
    #(DRIVE_DELAY + 0.05);
    if (fabric_low_edges != edges) begin
      fail($sformatf("bench: fabric_rst_n low at %0d fabric edges, meant %0d", fabric_low_edges, edges));
    end
  endtask

  task automatic mark_in_flight_may_fail();
    foreach (commands[c]) begin
      if (!commands[c].completed && !commands[c].abandoned && (commands[c].accepted || commands[c].waiting)) begin
        commands[c].may_fail = 1'b1;
      end
    end
  endtask

  // test mode

  // test_mode is a static strap and moves every domain onto scan_clk through plain muxes, so the traffic is
  // drained and every domain is held in reset across the switch. The port resets then act directly.
  task automatic enter_test_mode();
    pt_valid_percent = 0;
    while (pt_queue.size() > 0 || pt_in_valid) begin
      @(posedge fabric_clk);
    end
    wait_core(8);

    @(posedge core_clk);
    #0.3;
    power_on_reset = 1'b1;
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    abandon_core_state();
    wait_ring(2);

    scan_running = 1'b1;
    @(negedge scan_clk);
    #0.5;
    test_mode = 1'b1;
    bench_scan = 1'b1;
    wait_core(4);
    power_on_reset = 1'b0;
    wait_core(4);

    core_release_pending = 1'b1;
    fabric_release_pending = 1'b1;
    ring_release_pending = 1'b1;
    pt_first_access = 1'b1;
    @(posedge core_clk);
    #(RING_DRIVE_DELAY + 0.1);
    if (!core_rst_n || !fabric_rst_n || !ring_rst_n) begin
      fail("bench: port resets not released in test mode");
    end
  endtask

  // set-up

  bit [5:0] traffic_qpns[4] = '{6'd3, 6'd17, 6'd42, 6'd63};

  task automatic program_qp(bit [5:0] qpn, bit [2:0] pmtu_code, bit [23:0] psn);
    reg_write(REG_QPCTX + {1'b0, qpn, 3'd0}, {29'd0, pmtu_code});
    reg_write(REG_QPCTX + {1'b0, qpn, 3'd1}, 32'd0);
    reg_write(REG_EPSN + {4'd0, qpn}, {8'd0, psn});
    transport_psn[qpn] = psn;
  endtask

  task automatic program_block(bit [2:0] pmtu_code);
    reg_write(REG_MIRROR_BASE_LO, random_word());
    reg_write(REG_MIRROR_BASE_HI, {16'd0, 16'(random_word())});
    reg_write(REG_PEER_PSN, {8'd0, 24'hfffff0 + 24'(random_word() % 8)});
    program_qp(traffic_qpns[0], pmtu_code, 24'h00_0100);
    program_qp(traffic_qpns[1], pmtu_code, 24'hff_fff8);
    program_qp(traffic_qpns[2], pmtu_code, 24'h12_3456);
    program_qp(traffic_qpns[3], pmtu_code, 24'h7f_fffc);
  endtask

  task automatic start_block(bit rate);
    rate_sel = rate;
    bench_rate_b = rate;
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #200;
    @(posedge ring_clk);
    #0.2;
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    wait_ring(4);
    power_on_reset = 1'b0;
  endtask

  task automatic finish_test();
    pt_valid_percent = 0;
    pt_ready_percent = 100;
    wait_fabric(16);
    if (rsp_stall_cycles > 0) begin
      note($sformatf("rsp_tready held off %0d cycles of offered beats", rsp_stall_cycles));
    end
    note($sformatf("mirror beats %0d, local beats %0d, pass-through transfers %0d, CQEs %0d with %0d errors, drops %0d",
                   mirror_beats_total, local_beats_total, pt_transfers, model_cqe_count, model_err_count, model_oos_count));
    if (latency_count > 0) begin
      note($sformatf("mirror latency %0d to %0d core cycles over %0d responses", latency_min, latency_max, latency_count));
    end
    note($sformatf("responses that could continue a held window: %0d carried it, %0d did not", carried_count, uncarried_count));
    if (cqe_passed_tag >= 0) begin
      note($sformatf("most CQEs passing a ready tag: %0d, tag %0d", cqe_passed_max, cqe_passed_tag));
    end
    if (pt_queue.size() > 0) begin
      fail($sformatf("%0d pass-through transfers never came out", pt_queue.size()));
    end
    if (ring_expected.size() > 0) begin
      fail($sformatf("%0d forwarded ring flits never came out", ring_expected.size()));
    end
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", error_count);
    end
    $finish;
  endtask

  // runs

  task automatic measure_window(longint start_after, longint length);
    wait_traffic();
    window_start = traffic_first_cycle + start_after;
    window_end = window_start + length;
    window_local_bytes = 0;
    window_mirror_bytes = 0;
    window_input_beats = 0;
  endtask

  function automatic int per_kcycle(longint bytes, longint cycles);
    real value;
    value = real'(bytes) / 32.0 * 1000.0 / real'(cycles);
    return int'($floor(value + 0.5));
  endfunction

  task automatic run_workload();
    int packets;
    start_block(1'b0);
    program_block(3'd4);
    pt_valid_percent = 40;
    ack_delay = 64;
    b_latency_min = 8;
    b_latency_max = 8;
    rdd_burst = 4;
    packets = 0;
    for (int i = 0; packets < 116; i++) begin
      int c;
      int misalign;
      bit [5:0] qpn;
      qpn = traffic_qpns[i % 4];
      misalign = (i % 3 == 1) ? (i % 2 == 1 ? 16 : 40) : (i % 7 == 5 ? 5 : 0);
      c = create_command(6'(i));
      if (i % 5 == 4) begin
        longint offset;
        offset = allocate(8192, misalign);
        void'(add_read(c, qpn, 4096, offset, 1'b0));
        void'(add_read(c, qpn, 4096, offset + 4096, 1'b1));
        packets += 2;
      end else begin
        void'(add_read(c, qpn, 4096, allocate(4096, misalign), 1'b1));
        packets++;
      end
    end
    measure_window(1024, 12288);
    while (core_cycle < window_end) begin
      @(posedge core_clk);
    end
    drain();
    check_status_registers();
    $display("FIGURE local_beats_per_kcycle %0d", per_kcycle(window_local_bytes, window_end - window_start));
    $display("FIGURE mirror_beats_per_kcycle %0d", per_kcycle(window_mirror_bytes, window_end - window_start));
    $display("FIGURE mirror_latency_cycles %0d", latency_max);
    note($sformatf("input %0d beats in the %0d-cycle window", window_input_beats, window_end - window_start));
    $display("CASE DR-7 unaligned 4 KB responses at full rate: local %0d beats per kcycle",
             per_kcycle(window_local_bytes, window_end - window_start));
    $display("CASE DR-13 staging buffer wrapped %0d times", int'(mirror_beats_total / 512));
  endtask

  task automatic run_rate_switch();
    start_block(1'b0);
    program_block(3'd1);
    pt_valid_percent = 30;
    add_mixed(24, traffic_qpns, 3000);
    drain();
    note("paused in 200G, switching to 100G");
    wait_core(16);

    // The strap moves after the edge like every other input. Moved at the edge itself, it reached the first
    // synchroniser stage at that edge in the RTL and at the next in the final netlist, a race of zero-delay
    // simulation that gave the netlist one more core_a cycle before the switch.
    #(DRIVE_DELAY);
    rate_sel = 1'b1;
    @(negedge clk_core_b);
    bench_rate_b = 1'b1;
    wait_core(64);
    add_mixed(24, traffic_qpns, 3000);
    drain();
    note("paused in 100G, switching to 200G");
    wait_core(16);
    #(DRIVE_DELAY);
    rate_sel = 1'b0;
    @(negedge clk_core_a);
    bench_rate_b = 1'b0;
    wait_core(64);
    add_mixed(24, traffic_qpns, 3000);
    drain();
    check_status_registers();
    switch_with_work_outstanding(1'b1);
    switch_with_work_outstanding(1'b0);

    case_begin("capture clocking in test mode");
    note("paused in 200G, entering test mode with scan_en low");
    enter_test_mode();
    reg_write(REG_MIRROR_BASE_LO, random_word());
    pt_valid_percent = 30;
    begin
      int c;
      c = create_command(6'd21);
      void'(add_read(c, traffic_qpns[1], 1400, allocate(1400, 8), 1'b1));
    end
    drain(2000);
    check_status_registers();
    case_end();
    leave_test_mode_during_switch();
  endtask

  task automatic run_core_reset();
    int c;
    packet_t stray;
    start_block(1'b0);
    program_block(3'd4);
    pt_valid_percent = 50;
    b_latency_max = 12;
    add_mixed(40, traffic_qpns, 8000);
    wait_traffic();
    wait_core(600);
    wait_mid_burst();
    case_begin("DR-2 core reset alone in mid-traffic");
    note("core reset asserted, with a ring read of MIRROR_BASE_LO during it");
    pulse_core_reset(8);
    note($sformatf("%0d bursts addressed and %0d queued when the core reset arrived", aw_list.size(), stale_bursts.size()));
    fork
      reg_expect(REG_MIRROR_BASE_LO, 32'd0, 32'hffff_ffff, "MIRROR_BASE_LO read during core reset");
    join_none
    wait_core(60);

    // first-cycle accesses: a command, an ACK with nothing pending and a response on a QP with no read
    c = create_command(6'd9);
    ack_queue.push_back('{psn: 24'h000100, syndrome: SYNDROME_ACK, due: 0});
    stray = '{command: -1, qpn: 6'd9, psn: 24'h00_0077, opcode: OP_ONLY, len: 40, offset: 31'h7100_0000, descriptor: -1,
              not_before: 0, gap_after: 0};
    packet_queue.push_back(stray);
    void'(add_read(c, 6'd9, 700, allocate(700, 3), 1'b1));
    note($sformatf("%0d W beats completed with strobes low", blank_beats));
    release_core_reset(68);
    if (!cmd_valid || !ack_valid || !rsp_tvalid) begin
      fail("bench: first-cycle accesses after core reset were not presented");
    end
    drain();
    check_status_registers();

    program_block(3'd2);
    add_mixed(20, traffic_qpns, 5000);
    drain();
    check_status_registers();
    case_end();

    // the port reset is low at four rising edges, the specified minimum
    case_begin("core resets of four edges in mid-traffic");
    for (int i = 0; i < 12; i++) begin
      program_block(3'd4);
      add_mixed(6, traffic_qpns, 3000);
      wait_core(60 + 7 * i);
      pulse_core_reset(4);
      release_core_reset(4);
      wait_core(100);
    end
    program_block(3'd4);
    add_mixed(10, traffic_qpns, 3000);
    drain();
    check_status_registers();
    case_end();

    // With the fabric clock at a quarter of its rate, the fabric side clears only after a short core reset has
    // ended, and its pointers reach the core side a fabric cycle after its clear does. The core side must wait
    // for that clear to come back and end, or it reads the result pointer from before the reset and hands old
    // write results to the tags of the traffic before it, which the next traffic takes again. ACKs come before the
    // write results, so a stale local-done shows as an early CQE.
    case_begin("core resets with a slow fabric clock");
    fabric_period = 4.0;
    ack_delay = 2;
    b_latency_min = 40;
    b_latency_max = 40;
    for (int i = 0; i < 8; i++) begin
      int reuse;
      reuse = next_tag;
      program_block(3'd4);
      add_mixed(6, traffic_qpns, 3000);
      wait_core(400 + 13 * i);
      pulse_core_reset(4);
      release_core_reset(4);
      next_tag = reuse;
      wait_core(100);
    end
    program_block(3'd4);
    add_mixed(10, traffic_qpns, 3000);
    drain();
    check_status_registers();
    fabric_period = 1.0;
    case_end();
  endtask

  task automatic run_fabric_reset();
    start_block(1'b0);
    program_block(3'd4);
    pt_valid_percent = 60;
    pt_ready_percent = 80;
    b_latency_min = 10;
    b_latency_max = 30;
    add_mixed(40, traffic_qpns, 6000);
    wait_traffic();
    wait_core(900);
    wait_mid_burst();
    case_begin("DR-2 fabric reset alone in mid-traffic");
    note("fabric reset asserted");
    pulse_fabric_reset(20);
    if (!pt_in_valid) begin
      fail("bench: first-cycle pass-through access after fabric reset was not presented");
    end
    wait_core(24);
    mark_in_flight_may_fail();
    add_mixed(16, traffic_qpns, 6000);
    drain();
    check_status_registers();
    case_end();

    // the reset is stepped one core cycle at a time across the response start, so that the core-side reset event
    // moves from after the final burst's entry into the AW FIFO to before it. A port reset of four edges ends before
    // the FIFO clear has crossed to the core side and back.
    case_begin("R2-4 fabric reset stepped across a final burst's entry into the AW FIFO");
    for (int lead = -10; lead <= 6; lead++) begin
      int swept;
      int after;
      longint start;
      swept = create_command(6'd20);
      void'(add_read(swept, traffic_qpns[lead & 3], 96, allocate(96, 0), 1'b1));
      wait_accepted(swept);
      start = core_cycle + 16;
      packet_queue[packet_queue.size() - 1].not_before = start;
      while (core_cycle < start + lead) begin
        @(posedge core_clk);
      end
      pulse_fabric_reset(4);
      after = create_command(6'd21);
      void'(add_read(after, traffic_qpns[(lead + 1) & 3], 64, allocate(64, 0), 1'b1));
      drain(3000);
      if (!commands[swept].completed || !commands[after].completed) begin
        fail($sformatf("reset %0d cycles from the response start: swept command completed %0d, next command completed %0d",
                       lead, commands[swept].completed, commands[after].completed));
      end
    end
    check_status_registers();
    case_end();

    final_burst_sweep(24);
  endtask

  // A 96-byte final response that starts 32 bytes below a 4 KB boundary gives two bursts, and only the second,
  // which enters the AW FIFO in the cycle after the first, carries the last-of-command mark. A fabric reset of
  // the minimum width is stepped one fabric cycle at a time across both entries, so that the core side sees it
  // before the final burst enters, while it waits, in the cycle after it entered and once it has been issued.
  // Every step must end with one CQE for the command, with error status whenever the reset came before its
  // final write result, and a clean CQE for the next command.
  task automatic final_burst_sweep(int steps);
    case_begin("fabric reset stepped by fabric cycles across a final split burst's entry into the AW FIFO");
    for (int step = 0; step < steps; step++) begin
      int swept;
      int after;
      longint start;
      longint boundary;
      boundary = ((next_offset + 4095) & ~longint'(4095)) + 4096;
      next_offset = boundary + 8192;
      swept = create_command(6'd22);
      void'(add_read(swept, traffic_qpns[step & 3], 96, boundary - 32, 1'b1));
      wait_accepted(swept);
      start = core_cycle + 16;
      packet_queue[packet_queue.size() - 1].not_before = start;
      while (core_cycle < start - 8) begin
        @(posedge core_clk);
      end
      wait_fabric(step);
      pulse_fabric_reset(4);
      after = create_command(6'd23);
      void'(add_read(after, traffic_qpns[(step + 1) & 3], 64, allocate(64, 0), 1'b1));
      drain(3000);
      if (!commands[swept].completed || !commands[after].completed) begin
        fail($sformatf("reset %0d fabric cycles into the sweep: split command completed %0d, next command completed %0d",
                       step, commands[swept].completed, commands[after].completed));
      end
    end
    check_status_registers();
    case_end();
  endtask

  // The reset starts 0 to 15 ring cycles after a write arrives, so at some start the core half acknowledges at the
  // second low edge and the edge at which the reset acts meets a fresh response. The write carries the value that
  // MIRROR_BASE_LO already holds, so the model is right whether the write is executed or not.
  task automatic ring_reset_sweep();
    int before_reset;
    int before_acting;
    int lost;
    case_begin("ring reset across a write acknowledge");
    before_reset = 0;
    before_acting = 0;
    lost = 0;
    ring_owner.get(1);
    for (int edges = 4; edges <= 6; edges++) begin
      for (int offset = 0; offset <= 15; offset++) begin
        int low_edges;
        int answers;

        // write with hop 0
        ring_request_flit = {RING_WRITE, 4'd0, REG_MIRROR_BASE_LO, 32'(model_mirror_base[31:0])};
        ring_sent = 1'b0;
        ring_abandoned = 1'b0;
        ring_busy = 1'b1;
        @(posedge ring_clk);
        while (!ring_sent) begin
          @(posedge ring_clk);
        end

        // reset and watch ring_out, from the arrival edge on
        low_edges = 0;
        answers = 0;
        for (int cycle = 0; cycle < 40; cycle++) begin
          if (cycle == offset) begin
            #(RING_DRIVE_DELAY);
            ring_rst_n = 1'b0;
            ring_busy = 1'b0;
            ring_abandoned = 1'b1;
          end
          @(negedge ring_clk);
          if (ring_out_valid) begin
            if (ring_out_flit[47:46] != RING_WRITE_ACK || ring_out_flit[41:32] != REG_MIRROR_BASE_LO) begin
              fail($sformatf("unexpected ring flit %h with no flit arriving", ring_out_flit));
            end else if (low_edges >= 3) begin
              fail($sformatf("write acknowledge %h on ring_out after %0d edges with ring_rst_n low (reset from cycle %0d for %0d)",
                             ring_out_flit, low_edges, offset, edges));
            end else if (answers > 0) begin
              fail($sformatf("write acknowledge %h sent twice (reset from cycle %0d for %0d edges)", ring_out_flit,
                             offset, edges));
            end else if (low_edges == 0) begin
              before_reset++;
            end else begin
              before_acting++;
            end
            answers++;
          end
          @(posedge ring_clk);
          if (!ring_rst_n) begin
            low_edges++;
            if (low_edges == edges) begin
              ring_release_pending = 1'b1;
            end
          end
        end
        if (low_edges != edges) begin
          fail($sformatf("bench: ring_rst_n low at %0d ring edges, meant %0d", low_edges, edges));
        end
        if (answers == 0) begin
          lost++;
        end
      end
    end
    ring_owner.put(1);
    note($sformatf("write acknowledges: %0d before the reset, %0d before it acted, %0d lost", before_reset,
                   before_acting, lost));
    if (before_reset == 0 || lost == 0) begin
      fail("the reset sweep did not reach both sides of the acknowledge");
    end
    reg_expect(REG_MIRROR_BASE_LO, 32'(model_mirror_base[31:0]), 32'hffff_ffff, "MIRROR_BASE_LO after the reset sweep");
    case_end();
  endtask

  task automatic run_ring_reset();
    bit [31:0] value;
    start_block(1'b0);
    program_block(3'd4);
    pt_valid_percent = 30;
    add_mixed(40, traffic_qpns, 6000);
    wait_traffic();
    reg_expect(REG_ID, 32'h574d_5201, 32'hffff_ffff, "ID");
    reg_expect(REG_MIRROR_BASE_LO, 32'(model_mirror_base[31:0]), 32'hffff_ffff, "MIRROR_BASE_LO");
    case_begin("ring reset alone in mid-traffic");
    fork
      begin
        bit [31:0] unused;
        bit abandoned;
        ring_access(RING_READ, 4'd0, REG_MIRROR_BASE_LO, 32'd0, unused, abandoned);
      end
    join_none
    while (!(ring_busy && ring_sent)) begin
      @(posedge ring_clk);
    end
    wait_ring(1);
    #3;
    ring_rst_n = 1'b0;
    ring_busy = 1'b0;
    ring_abandoned = 1'b1;
    ring_expected.delete();
    wait_ring(6);
    note("ring reset released with a read of ID in the first cycle");
    ring_release_pending = 1'b1;
    ring_retry = 1'b1;
    reg_expect(REG_ID, 32'h574d_5201, 32'hffff_ffff, "ID, first access after ring reset");
    ring_retry = 1'b0;
    if (ring_resends > 0) begin
      note($sformatf("the first access after ring reset was not answered and was sent %0d more times", ring_resends));
    end
    reg_expect(REG_MIRROR_BASE_LO, 32'(model_mirror_base[31:0]), 32'hffff_ffff, "MIRROR_BASE_LO after ring reset");
    reg_expect(REG_MIRROR_BASE_HI, 32'(model_mirror_base[47:32]), 32'h0000_ffff, "MIRROR_BASE_HI after ring reset");
    reg_expect(REG_ERR_STATUS, 32'(model_err_status), 32'h0000_7fff, "ERR_STATUS after ring reset");
    reg_write(REG_QPCTX + {1'b0, 6'd50, 3'd3}, 32'hdead_beef);
    reg_expect(REG_QPCTX + {1'b0, 6'd50, 3'd3}, 32'hdead_beef, 32'hffff_ffff, "QPCTX[50][3]");
    drain();
    check_status_registers();
    case_end();
    ring_reset_sweep();
  endtask

  task automatic run_100g();
    start_block(1'b1);
    program_block(3'd2);
    pt_valid_percent = 50;
    add_mixed(48, traffic_qpns, 8000);
    for (int i = 0; i < 8; i++) begin
      void'(add_simple(traffic_qpns[i % 4], 4096, i % 2 == 1 ? 16 : 0));
    end
    drain();

    // write results released in groups faster than the core side takes them
    case_begin("write results in bursts");
    b_release_count = 14;
    b_latency_min = 0;
    b_latency_max = 0;
    for (int i = 0; i < 144; i++) begin
      int c;
      c = add_simple(traffic_qpns[i % 4], random_range(33, 64), random_range(0, 31));
      commands[c].slave_error = chance(25);
    end
    drain();
    b_release_count = 0;
    note($sformatf("write results held off by axi_bready for %0d cycles", bready_low_cycles));
    case_end();
    check_status_registers();

    case_begin("two-beat commands at one command per two cycles, 100G");
    command_rate_phase("one_read_2_beat_100g", 480, 64, 0);
    command_rate_phase("one_read_unaligned_2_beat_100g", 480, 64, 8);
    case_end();
    check_status_registers();

    fabric_reset_window();
    check_status_registers();
    fabric_reset_window_with_traffic();
    check_status_registers();
    final_burst_sweep(44);
  endtask

  // A command is offered on cmd_ around a fabric reset of the minimum width. The reset start steps one fabric
  // cycle at a time after a core_b edge, which moves the release across the core_b cycle, and the command is
  // accepted from the core_b edge before the release to several edges after it. A command accepted after the
  // release must complete with success, its data written and mirrored.
  task automatic fabric_reset_window();
    int late;
    int early;
    realtime offset_min;
    realtime offset_max;
    case_begin("fabric reset window in 100G");
    ack_delay = 6;
    b_latency_min = 2;
    b_latency_max = 2;
    late = 0;
    early = 0;
    offset_min = 1.0e9;
    offset_max = -1.0e9;
    for (int phase = 0; phase < 15; phase++) begin
      for (int step = 1; step <= 8; step++) begin
        int c;
        int edges;
        realtime to_edge;
        c = -1;
        @(posedge core_clk);
        wait_fabric(phase);
        fork
          pulse_fabric_reset(4);
          begin
            @(negedge fabric_rst_n);
            repeat (step) @(posedge core_clk);
            c = create_command(6'd30);
            void'(add_read(c, traffic_qpns[step & 3], 64 + 32 * (phase & 1), allocate(96, 0), 1'b1));
          end
        join
        wait_accepted(c);

        // edges counts the core_b edges from the release to the accepting edge, 1 being the first after it
        edges = int'($ceil((commands[c].accepted_time - fabric_release_time) / core_b_period));
        if (commands[c].accepted_time <= fabric_release_time) begin
          commands[c].may_fail = 1'b1;
          early++;
        end else begin
          late++;
        end
        drain(3000);
        to_edge = edges >= 1 ? commands[c].accepted_time - fabric_release_time - real'(edges - 1) * core_b_period : 0.0;
        if (edges >= 1 && to_edge < offset_min) begin
          offset_min = to_edge;
        end
        if (edges >= 1 && to_edge > offset_max) begin
          offset_max = to_edge;
        end
        if (!commands[c].completed) begin
          fail($sformatf("phase %0d: command accepted at core_b edge %0d from the fabric reset release never completed", phase, edges));
        end else if (edges >= 1 && commands[c].cqe_error) begin
          fail($sformatf("phase %0d: command accepted at core_b edge %0d, %0.3f ns after the fabric reset ended, completed with error status",
                         phase, edges, commands[c].accepted_time - fabric_release_time));
        end
      end
    end
    note($sformatf("%0d commands accepted after the release, %0d at or before it; first core_b edge %0.3f to %0.3f ns after the release",
                   late, early, offset_min, offset_max));
    case_end();
  endtask

  // The same with traffic on the four queue pairs, so that CQEs are picked around the reset and can delay the
  // install of the command taken after it. The command is created from zero to two core_b edges after the reset
  // starts, so that it is taken at or just after the first core_b edge after the release.
  task automatic fabric_reset_window_with_traffic();
    int late;
    int failed;
    int first_edge;
    case_begin("fabric reset window in 100G with traffic");
    ack_delay = 6;
    b_latency_min = 2;
    b_latency_max = 2;
    late = 0;
    failed = 0;
    first_edge = 0;
    for (int phase = 0; phase < 16; phase++) begin
      for (int step = 1; step <= 3; step++) begin
        int c;
        int edges;
        c = -1;
        for (int k = 0; k < 6; k++) begin
          void'(add_simple(traffic_qpns[k % 4], random_range(1, 300), 0));
        end
        while (cmd_queue.size() != 0) begin
          @(posedge core_clk);
        end
        wait_core(random_range(4, 24));
        wait_fabric(phase);
        fork
          pulse_fabric_reset(4);
          begin
            @(negedge fabric_rst_n);
            repeat (step) @(posedge core_clk);
            c = create_command(6'd31);
            void'(add_read(c, traffic_qpns[(phase + step) & 3], random_range(1, 300), allocate(320, 0), 1'b1));
          end
        join
        wait_accepted(c);
        edges = int'($ceil((commands[c].accepted_time - fabric_release_time) / core_b_period));
        if (commands[c].accepted_time <= fabric_release_time) begin
          commands[c].may_fail = 1'b1;
        end else begin
          late++;
        end
        if (edges == 1) begin
          first_edge++;
        end
        drain(4000);
        if (!commands[c].completed) begin
          fail($sformatf("phase %0d: command accepted at core_b edge %0d from the fabric reset release never completed", phase, edges));
        end else if (edges >= 1 && commands[c].cqe_error) begin
          failed++;
          fail($sformatf("phase %0d step %0d: command accepted at core_b edge %0d, %0.3f ns after the fabric reset ended, completed with error status",
                         phase, step, edges, commands[c].accepted_time - fabric_release_time));
        end
      end
    end
    note($sformatf("%0d of 48 commands accepted after the release, %0d at the first core_b edge after it, %0d completed with error status",
                   late, first_edge, failed));
    case_end();
  endtask

  task automatic run_backpressure();
    start_block(1'b0);
    program_block(3'd1);
    mirror_ready_percent = 60;
    cpl_ready_percent = 40;
    aw_ready_percent = 50;
    w_ready_percent = 60;
    b_valid_percent = 50;
    b_latency_min = 0;
    b_latency_max = 40;
    pt_valid_percent = 70;
    pt_ready_percent = 40;
    rsp_bubble_percent = 10;
    ack_delay = 1;
    ack_delay_max = 80;
    rdd_burst = 3;
    add_mixed(60, traffic_qpns, 4000);
    drain(80000);
    mirror_ready_percent = 5;
    cpl_ready_percent = 5;
    w_ready_percent = 10;
    add_mixed(8, traffic_qpns, 1000);
    drain(80000);
    starved_tag_case();
    every_tag_ready_case();
    descending_tags_case();
    staging_absorb_case("four_kilobyte", 4096, 6, 512);
    staging_absorb_case("sixteen_beat", 512, 60, 512);
    staging_absorb_case("two_beat", 64, 300, 512);
    staging_absorb_case("one_beat", 32, 300, 256);
    mixed_stall_case();
    check_status_registers();
  endtask

  // one command at a time with tags 255 down to 0, so that every tag after the first in its group of 16 lies
  // below the group's picker pointer
  task automatic descending_tags_case();
    case_begin("tags reused in descending order");
    cpl_ready_percent = 100;
    for (int t = 255; t >= 0; t--) begin
      int c;
      c = create_command(6'd18);
      commands[c].tag = 8'(t);
      void'(add_read(c, traffic_qpns[t % 4], 32, allocate(32, 0), 1'b1));
      drain(2000);
      if (!commands[c].completed) begin
        fail($sformatf("tag %0d never got its CQE", t));
      end
    end
    case_end();
  endtask

  // With mir_tready held low and every other port ready, responses of one size are sent back to back until
  // rsp_tready stays low. The staging buffer is sized for 512 beats and for 256 one-beat responses, counted at rsp_
  // with the beats still in the matcher and placement. Commands carry three reads each so that tags never run out
  // before the buffer fills.
  task automatic staging_absorb_case(string name, int bytes, int reads, int minimum);
    longint beats_before;
    longint local_before;
    longint taken;
    longint local_at_stall;
    int low_cycles;
    case_begin($sformatf("staging buffer absorbs a mirror stall, %s responses", name));
    mirror_ready_percent = 0;
    cpl_ready_percent = 100;
    aw_ready_percent = 100;
    w_ready_percent = 100;
    b_valid_percent = 100;
    b_latency_min = 2;
    b_latency_max = 2;
    rsp_bubble_percent = 0;
    rdd_burst = 1;
    beats_before = rsp_beats_total;
    local_before = local_beats_total;
    for (int i = 0; i < reads; i += 3) begin
      int c;
      c = create_command(6'(random_word()));
      for (int r = i; r < i + 3 && r < reads; r++) begin
        void'(add_read(c, traffic_qpns[(i / 3) % 4], bytes, allocate(bytes, 0), r == i + 2 || r == reads - 1));
      end
    end
    low_cycles = 0;
    local_at_stall = -1;
    while (low_cycles < 200 && (packet_queue.size() > 0 || rsp_busy)) begin
      @(posedge core_clk);
      low_cycles = rsp_tready ? 0 : low_cycles + 1;
      if (low_cycles == 100) begin
        local_at_stall = local_beats_total;
      end
    end
    taken = rsp_beats_total - beats_before;
    $display("FIGURE staging_absorbed_%s_beats %0d", name, taken);
    note($sformatf("%0d beats of %s responses taken with mir_tready low", taken, name));
    if (taken < longint'(minimum)) begin
      fail($sformatf("staging buffer took %0d beats of %s responses before rsp_tready stayed low, expected at least %0d",
                     taken, name, minimum));
    end
    if (low_cycles >= 200) begin
      if (local_beats_total != local_at_stall) begin
        fail($sformatf("local writes went on while rsp_tready was low (%0d beats after the stall)",
                       local_beats_total - local_at_stall));
      end
      // beats taken but not written are those the matcher holds in its five beat registers
      if (taken - (local_beats_total - local_before) > 5 || local_beats_total - local_before > taken) begin
        fail($sformatf("local path wrote %0d beats of the %0d taken before the mirror stall ended",
                       local_beats_total - local_before, taken));
      end
    end
    mirror_ready_percent = 100;
    drain(40000);
    case_end();
  endtask

  // A stall long enough to fill the staging buffer with responses of 1, 2, 3 and 16 beats and 4 KB, at random
  // offsets and byte counts, then released and stalled again at random while more traffic arrives. The mirror
  // monitor checks every beat's data, keep, address, length and PSN against the response it belongs to.
  task automatic mixed_stall_case();
    int c;
    int low_cycles;
    case_begin("descriptors and data matched through a long stall with mixed lengths");
    mirror_ready_percent = 0;
    cpl_ready_percent = 100;
    aw_ready_percent = 100;
    w_ready_percent = 100;
    b_valid_percent = 100;
    b_latency_min = 2;
    b_latency_max = 2;
    rsp_bubble_percent = 0;
    rdd_burst = 1;
    for (int round = 0; round < 2; round++) begin
      // the first round is mostly short responses, so that the descriptors rather than the words fill up
      for (int i = 0; i < 300; i++) begin
        int bytes;
        int kind;
        if (i % 3 == 0) begin
          c = create_command(6'(random_word()));
        end
        kind = round == 0 && !chance(5) ? random_range(0, 9) : random_range(0, 15);
        bytes = kind < 5 ? random_range(1, 32) : kind < 10 ? random_range(33, 64) : kind < 14 ? random_range(65, 96)
              : kind == 14 ? random_range(481, 512) : 4096;
        void'(add_read(c, traffic_qpns[(i / 3) % 4], bytes, allocate(bytes, chance(50) ? random_range(1, 31) : 0),
                       i % 3 == 2));
      end
      low_cycles = 0;
      while (low_cycles < 100 && (packet_queue.size() > 0 || rsp_busy)) begin
        @(posedge core_clk);
        low_cycles = rsp_tready ? 0 : low_cycles + 1;
      end
      note($sformatf("stall round %0d: %0d mirror packets held", round, mirror_queue.size()));
      for (int step = 0; step < 40; step++) begin
        mirror_ready_percent = random_range(0, 4) * 25;
        wait_core(random_range(10, 80));
      end
      mirror_ready_percent = 0;
    end
    mirror_ready_percent = 100;
    drain(80000);
    case_end();
  endtask

  // every one of the 256 tags holds a command that is local-done and acknowledged while cpl_ is held, so that
  // each tag is queued and picked once
  task automatic every_tag_ready_case();
    int first;
    case_begin("every tag ready at once");
    mirror_ready_percent = 100;
    aw_ready_percent = 100;
    w_ready_percent = 100;
    b_valid_percent = 100;
    b_latency_min = 2;
    b_latency_max = 2;
    rsp_bubble_percent = 0;
    ack_delay = 1;
    ack_delay_max = -1;
    rdd_burst = 1;
    cpl_ready_percent = 0;
    first = commands.size();
    for (int i = 0; i < 256; i++) begin
      void'(add_simple(traffic_qpns[i % 4], 32, 0));
    end
    while (cmd_queue.size() != 0 || rdd_queue.size() != 0 || packet_queue.size() != 0) begin
      @(posedge core_clk);
    end
    wait_core(400);
    cpl_ready_percent = 100;
    drain(8000);
    for (int c = first; c < commands.size(); c++) begin
      if (!commands[c].completed) begin
        fail($sformatf("tag %0d never got its CQE", commands[c].tag));
      end
    end
    case_end();
  endtask

  // tag 15 waits while tags 0 to 14 of its picker group and the tags of groups 1 and 2 are reissued as soon as
  // their CQEs release them, with cpl_ slower than the commands
  task automatic starved_tag_case();
    int last_command[48];
    int issued;
    case_begin("starved_tag");
    mirror_ready_percent = 100;
    cpl_ready_percent = 30;
    aw_ready_percent = 100;
    w_ready_percent = 100;
    b_valid_percent = 100;
    b_latency_min = 4;
    b_latency_max = 4;
    rsp_bubble_percent = 0;
    ack_delay = 1;
    ack_delay_max = -1;
    rdd_burst = 1;
    next_tag = 15;
    void'(add_simple(traffic_qpns[0], 64, 0));
    for (int t = 0; t < 48; t++) begin
      last_command[t] = -1;
    end
    issued = 0;
    while (issued < 600) begin
      @(posedge core_clk);
      for (int t = 0; t < 48 && cmd_queue.size() < 2; t++) begin
        if (t != 15 && (last_command[t] < 0 || commands[last_command[t]].completed)) begin
          next_tag = t;
          last_command[t] = add_simple(traffic_qpns[issued % 4], 64, 0);
          issued++;
        end
      end
    end
    drain(20000);
    case_end();
  endtask

  // reads of read_bytes each, eight to a command and spacing bytes apart, so that no response continues another
  // unless spacing equals read_bytes
  task automatic rate_phase(string name, int reads, int read_bytes, int spacing, int misalign, int bound);
    int rate;
    longint window;
    traffic_first_cycle = -1;
    for (int i = 0; i < reads; i += 8) begin
      int c;
      longint offset;
      bit [5:0] qpn;
      qpn = traffic_qpns[(i / 8) % 4];
      c = create_command(6'(i));
      offset = allocate(8 * spacing, misalign);
      for (int r = 0; r < 8; r++) begin
        void'(add_read(c, qpn, read_bytes, offset + longint'(r * spacing), r == 7));
      end
    end
    window = 768;
    measure_window(128, window);
    while (core_cycle < window_end) begin
      @(posedge core_clk);
    end
    rate = per_kcycle(window_local_bytes, window);
    drain();
    $display("FIGURE %s_beats_per_kcycle %0d", name, rate);
    note($sformatf("%s: local %0d, mirror %0d, input %0d beats per kcycle, bound %0d", name, rate,
                   per_kcycle(window_mirror_bytes, window), per_kcycle(window_input_beats * 32, window), bound));
    if (rate < bound) begin
      fail($sformatf("%s: %0d beats per kcycle, below %0d", name, rate, bound));
    end
  endtask

  // one read of read_bytes per command over eight queue pairs, so that commands arrive one every two cycles and
  // the command table port carries one install and one CQE read in every two cycles
  bit [5:0] command_rate_qpns[8] = '{6'd3, 6'd17, 6'd42, 6'd63, 6'd8, 6'd29, 6'd36, 6'd55};
  bit register_read_done;

  task automatic command_rate_phase(string name, int count, int read_bytes, int misalign);
    int local_rate;
    int mirror_rate;
    int commands_in_window;
    int first;
    int ack_delay_before;
    longint window;
    traffic_first_cycle = -1;
    ack_delay_before = ack_delay;
    ack_delay = 0;
    for (int q = 0; q < 8; q++) begin
      program_qp(command_rate_qpns[q], 3'd4, transport_psn[command_rate_qpns[q]]);
    end
    first = commands.size();
    for (int i = 0; i < count; i++) begin
      void'(add_simple(command_rate_qpns[i % 8], read_bytes, misalign));
    end
    window = 768;
    measure_window(128, window);

    // a command table read over the ring while the table port is full. CQEs are held back for the first 96
    // cycles, so that afterwards a backlog of CQE reads takes every slot of the port that installs leave.
    register_read_done = 1'b0;
    fork
      begin
        bit [7:0] tag;
        bit [31:0] value;
        bit matched;
        longint read_start;
        cpl_ready_percent = 0;
        wait_core(96);
        cpl_ready_percent = 100;
        tag = commands[first].tag;
        reg_write(REG_CMD_SELECT, {22'd0, tag, 2'd0});
        read_start = core_cycle;
        reg_read(REG_CMD_DATA, value);
        matched = 1'b0;
        foreach (commands[c]) begin
          if (commands[c].tag == tag && commands[c].dw0 == value) begin
            matched = 1'b1;
          end
        end
        if (!matched) begin
          fail($sformatf("%s: CMD_DATA of tag %0d reads %h, the dword 0 of no command with that tag", name, tag, value));
        end
        note($sformatf("%s: CMD_DATA read answered %0d core cycles after it began, %0d before the window ends", name,
                       core_cycle - read_start, window_end - core_cycle));
        register_read_done = 1'b1;
      end
    join_none

    while (core_cycle < window_end) begin
      @(posedge core_clk);
    end
    local_rate = per_kcycle(window_local_bytes, window);
    mirror_rate = per_kcycle(window_mirror_bytes, window);
    drain();
    wait (register_read_done);
    ack_delay = ack_delay_before;
    commands_in_window = 0;
    for (int c = first; c < commands.size(); c++) begin
      if (commands[c].accepted_cycle >= window_start && commands[c].accepted_cycle < window_end) begin
        commands_in_window++;
      end
    end
    $display("FIGURE %s_beats_per_kcycle %0d", name, local_rate);
    $display("FIGURE %s_mirror_beats_per_kcycle %0d", name, mirror_rate);
    note($sformatf("%s: local %0d, mirror %0d, input %0d beats and %0d commands per kcycle", name, local_rate,
                   mirror_rate, per_kcycle(window_input_beats * 32, window), per_kcycle(commands_in_window * 32, window)));
    if (local_rate < 990) begin
      fail($sformatf("%s: %0d beats per kcycle at the W channel, below 990", name, local_rate));
    end
    if (mirror_rate < 990) begin
      fail($sformatf("%s: %0d beats per kcycle at the mirror port, below 990", name, mirror_rate));
    end
  endtask

  // min(1, (16/15) n / (n+1)) of full rate, less one percent for the window
  function automatic int unaligned_bound(int beats);
    real rate;
    rate = 16.0 * real'(beats) / (15.0 * real'(beats + 1));
    if (rate > 1.0) begin
      rate = 1.0;
    end
    return int'($floor(1000.0 * rate + 0.5)) - 10;
  endfunction

  function automatic int reads_for(int beats, int bound);
    return ((960 * bound / 1000) / beats + 15) / 8 * 8;
  endfunction

  task automatic run_short_unaligned();
    start_block(1'b0);
    program_block(3'd4);
    ack_delay = 8;
    b_latency_min = 2;
    b_latency_max = 2;
    case_begin("DR-12 short unaligned responses");
    for (int n = 2; n <= 15; n++) begin
      rate_phase($sformatf("unaligned_%0d_beat", n), reads_for(n, unaligned_bound(n)), 32 * n, 32 * n + 96, 8,
                 unaligned_bound(n));
    end
    rate_phase("aligned_2_beat", reads_for(2, 1000), 64, 128, 0, 990);
    case_end();

    case_begin("two-beat commands at one command per two cycles");
    command_rate_phase("one_read_2_beat", 480, 64, 0);
    case_end();

    case_begin("4 KB boundary splits");
    for (int i = 0; i < 4; i++) begin
      program_qp(traffic_qpns[i], 3'd0, transport_psn[traffic_qpns[i]]);
    end
    for (int i = 0; i < 12; i++) begin
      int c;
      longint boundary;
      boundary = ((next_offset + 4095) & ~longint'(4095)) + 4096;
      next_offset = boundary + 16384;
      c = create_command(6'(i));
      void'(add_read(c, traffic_qpns[i % 4], 64 + 97 * i, boundary - 40 - 3 * i, i % 2 == 1));
      if (i % 2 == 0) begin
        void'(add_read(c, traffic_qpns[i % 4], 2048 + 5 * i, boundary + 4096 - 7 * i - 1, 1'b1));
      end
    end
    drain();
    rate_phase("contiguous_8_beat", 16, 2048, 2112, 12, 990);
    case_end();

    // A read is cut into responses of its QP's PMTU (256 bytes at least), so only the 8-beat case above comes
    // from the responses of one read. The other lengths are single-packet reads, eight to a command, each one
    // starting where the read before it ended.
    case_begin("RV-1 contiguous short responses");
    for (int i = 0; i < 4; i++) begin
      program_qp(traffic_qpns[i], 3'd4, transport_psn[traffic_qpns[i]]);
    end
    for (int n = 2; n <= 14; n++) begin
      if (n != 8) begin
        rate_phase($sformatf("contiguous_%0d_beat", n), reads_for(n, 1000), 32 * n, 32 * n, 12, 990);
      end
    end
    case_end();

    carried_window_cases();
    check_status_registers();
  endtask

  // release every queued packet at once, so that the responses follow one another without idle cycles
  task automatic release_packets(int after);
    foreach (packet_queue[i]) begin
      packet_queue[i].not_before = core_cycle + longint'(after);
    end
  endtask

  // idle cycles on rsp_ between a response and the one before it
  function automatic int idle_before(int serial, int len);
    return int'(response_end_cycle[serial] - response_end_cycle[serial - 1]) - beats_of(len);
  endfunction

  task automatic carried_window_cases();
    bit [5:0] qpn;
    int first;
    qpn = traffic_qpns[0];
    foreach (traffic_qpns[i]) begin
      program_qp(traffic_qpns[i], 3'd0, transport_psn[traffic_qpns[i]]);
    end

    case_begin("RV-1 carried window within a read and across a read's end");
    begin
      int c;
      longint base;
      drain();
      first = response_serial;
      base = allocate(640, 12);
      c = create_command(6'd40);
      void'(add_read(c, qpn, 316, base, 1'b0));
      void'(add_read(c, qpn, 216, base + 316, 1'b0));
      void'(add_read(c, qpn, 100, base + 532, 1'b1));
      release_packets(30);
      drain();
      expect_carry("second packet of a read", first + 1, 1'b1);
      expect_carry("next read after a read that ends off a window boundary", first + 2, 1'b1);
      expect_carry("next read after a read that ends on a window boundary", first + 3, 1'b0);
    end
    case_end();

    // A window held into an idle gap is written once the 16-cycle hold limit has run out, about 15 core cycles
    // later than one that is not held. The last response of a command never holds.
    case_begin("RV-1 a command's last response does not hold its window");
    begin
      int c;
      int last_latency;
      int held_latency;
      drain();
      first = response_serial;
      c = create_command(6'd41);
      void'(add_read(c, qpn, 306, allocate(320, 20), 1'b1));
      drain();
      c = create_command(6'd42);
      void'(add_read(c, qpn, 256, allocate(256, 20), 1'b0, 0, 40));
      void'(add_read(c, qpn, 64, allocate(64, 0), 1'b1));
      drain();
      expect_carry("last packet of a command", first + 1, 1'b1);
      last_latency = int'(response_written_cycle[first + 1] - response_end_cycle[first + 1]);
      held_latency = int'(response_written_cycle[first + 2] - response_end_cycle[first + 2]);
      note($sformatf("last window written %0d core cycles after the last beat on rsp_ at a command's end, %0d when held into an idle gap",
                     last_latency, held_latency));
      if (held_latency - last_latency < 12) begin
        fail($sformatf("a command's last response waited %0d core cycles for its last window, a held one %0d", last_latency,
                       held_latency));
      end
    end
    case_end();

    case_begin("RV-1 another response between two contiguous ones");
    begin
      int a;
      int b;
      longint base;
      drain();
      first = response_serial;
      base = allocate(2048, 12);
      a = create_command(6'd43);
      b = create_command(6'd44);
      wait_accepted(b);

      // another command starting exactly where the held response ended, then another read of the same command
      void'(add_read(a, qpn, 128, base, 1'b0));
      void'(add_read(b, traffic_qpns[1], 128, base + 128, 1'b1));
      void'(add_read(a, qpn, 128, base + 512, 1'b0));
      void'(add_read(a, qpn, 96, base + 1044, 1'b0));
      void'(add_read(a, qpn, 128, base + 640, 1'b1));
      release_packets(30);
      drain();
      if (idle_before(first + 1, 128) > 4 || idle_before(first + 4, 128) > 4) begin
        fail($sformatf("timing not reached: %0d and %0d idle cycles before the responses that follow a held one",
                       idle_before(first + 1, 128), idle_before(first + 4, 128)));
      end
      expect_carry("another command at the held end", first + 1, 1'b0);
      expect_carry("same command after another read", first + 4, 1'b0);
    end
    case_end();

    case_begin("RV-1 dropped responses between two contiguous ones");
    begin
      int c;
      int drops;
      packet_t stray;
      drain();
      first = response_serial;
      drops = model_drops[qpn];
      c = create_command(6'd45);
      void'(add_read(c, qpn, 768, allocate(768, 12), 1'b1));

      // a 3-beat and a 20-beat response with wrong PSNs, against a hold limit of 16 cycles
      stray = packet_queue[1];
      stray.psn += 24'd5;
      stray.len = 96;
      packet_queue.insert(1, stray);
      stray = packet_queue[3];
      stray.psn += 24'd7;
      stray.len = 640;
      packet_queue.insert(3, stray);
      release_packets(30);
      drain();
      if (model_drops[qpn] != drops + 2) begin
        fail($sformatf("expected two drops on qp %0d, the model counted %0d", qpn, model_drops[qpn] - drops));
      end
      reg_expect(REG_QPCTX + {1'b0, qpn, 3'd1}, 32'(model_drops[qpn]), 32'hffff_ffff, "QP drop counter");
      expect_carry("after a 3-beat drop", first + 1, 1'b1);
      expect_carry("after a 20-beat drop", first + 2, 1'b0);
    end
    case_end();

    case_begin("RV-1 idle gap at the hold limit");
    begin
      int gaps[2] = '{16, 17};
      drain();
      first = response_serial;
      foreach (gaps[k]) begin
        int c;
        c = create_command(6'd46);
        void'(add_read(c, qpn, 512, allocate(512, 12), 1'b1));
        packet_queue[0].gap_after = gaps[k];
        drain();
        if (idle_before(first + 2 * k + 1, 256) != gaps[k]) begin
          fail($sformatf("timing not reached: %0d idle cycles on rsp_, meant %0d", idle_before(first + 2 * k + 1, 256), gaps[k]));
        end
      end
      expect_carry("16 idle cycles", first + 1, 1'b1);
      expect_carry("17 idle cycles", first + 3, 1'b0);
    end
    case_end();

    // The flush is seen at rdd_: a read on another QP waits behind the fifth descriptor of the flushed one and is
    // taken within two cycles of the clear. The first step finds that delay, and the others move the held
    // response's last beat across it.
    case_begin("RV-1 queue-pair flush while a window is held");
    begin
      bit [5:0] flushed;
      string distances;
      int delay;
      int landed;
      flushed = 6'd21;
      delay = -1;
      landed = 0;
      distances = "";
      for (int step = 0; step < 7; step++) begin
        int c;
        int other;
        int carried;
        longint start;
        longint cleared;
        program_qp(flushed, 3'd0, 24'h00_4000 + 24'(64 * step));
        drain();
        first = response_serial;
        carried = carried_count;
        c = create_command(6'd47);
        wait_accepted(c);

        // the first packet of the first read arrives and holds its last window, nothing else of the QP does
        void'(add_read(c, flushed, 512, allocate(512, 12), 1'b0));
        void'(packet_queue.pop_back());
        for (int r = 1; r < 5; r++) begin
          void'(add_read(c, flushed, 64, allocate(64, 0), r == 4));
          void'(packet_queue.pop_back());
        end
        rdd_queue[$].force_send = 1'b1;
        packet_queue[0].not_before = 1 << 30;
        while (rdd_queue.size() != 0) begin
          @(posedge core_clk);
        end
        other = add_simple(traffic_qpns[2], 64, 0);
        wait_core(40);

        // starting at a ring edge keeps the delay to the clear within a core cycle or two
        @(posedge ring_clk);
        start = core_cycle;
        fork
          reg_write(REG_QP_FLUSH, {26'd0, flushed});
        join_none
        packet_queue[0].not_before = delay < 0 ? start - 100 : start + delay - 3 * step - 9;
        while (!commands[other].completed) begin
          @(posedge core_clk);
        end
        cleared = descriptor_cycle;
        if (delay < 0) begin
          delay = int'(cleared - start);
        end
        if (response_end_cycle.exists(first)) begin
          distances = {distances, $sformatf(" %0d", cleared - response_end_cycle[first])};
          if (cleared >= response_end_cycle[first] + 8 && cleared <= response_end_cycle[first] + 18) begin
            landed++;
          end
        end
        commands[c].aborted = 1'b1;
        commands[c].must_fail = 1'b1;
        reg_write(REG_CMD_ABORT, {24'd0, commands[c].tag});
        drain();
        if (!response_written_cycle.exists(first) || carried_count != carried) begin
          fail($sformatf("step %0d: the held response was %0s and %0d responses carried a window", step,
                         response_written_cycle.exists(first) ? "written" : "never written", carried_count - carried));
        end
      end
      note($sformatf("flush seen on rdd_ %0d core cycles after the ring write began and%0s cycles after the held response, inside the hold in %0d steps",
                     delay, distances, landed));
      if (landed == 0) begin
        fail("timing not reached: no flush landed while the window was held");
      end
      program_qp(flushed, 3'd0, 24'h00_8000);
    end
    case_end();

    // The fabric reset reaches the core side a few cycles after the port, and the continuing response comes
    // 12 idle cycles after the held one, so every step from the second on lands inside the hold.
    case_begin("RV-1 fabric reset while a window is held");
    begin
      int landed;
      landed = 0;
      for (int lead = 0; lead < 10; lead++) begin
        int c;
        longint reset_cycle;
        drain();
        first = response_serial;
        c = create_command(6'd48);
        wait_accepted(c);
        void'(add_read(c, qpn, 512, allocate(512, 12), 1'b1));
        packet_queue[0].gap_after = 12;
        release_packets(16);
        while (!response_end_cycle.exists(first)) begin
          @(posedge core_clk);
        end
        wait_core(lead);
        pulse_fabric_reset(4);
        reset_cycle = fabric_release_core_cycle - 4;
        drain(3000);
        if (reset_cycle >= response_end_cycle[first] + 2 && reset_cycle <= response_end_cycle[first + 1] - 8 - 3) begin
          landed++;
          expect_carry($sformatf("reset %0d cycles after the held response", lead), first + 1, 1'b0);
        end
        if (!commands[c].completed || !commands[c].cqe_error) begin
          fail($sformatf("reset %0d cycles after the held response: completed %0d, error %0d", lead, commands[c].completed,
                         commands[c].cqe_error));
        end
      end
      note($sformatf("fabric reset inside the hold in %0d of 10 steps", landed));
      if (landed < 5) begin
        fail("timing not reached: too few fabric resets landed while the window was held");
      end
    end
    case_end();

    case_begin("RV-1 carried windows at 4 KB boundaries");
    begin
      int lead[3] = '{276, 356, 120};
      drain();
      first = response_serial;

      // the first packet ends in the last window of its page, or 100 bytes before the page end, or crosses it
      foreach (lead[i]) begin
        int c;
        longint page;
        page = ((next_offset + 4095) & ~longint'(4095)) + 4096;
        next_offset = page + 8192;
        c = create_command(6'(49 + i));
        void'(add_read(c, qpn, 512, page - longint'(lead[i]), 1'b1));
      end
      drain();
      expect_carry("held window last of its page", first + 1, 1'b1);
      expect_carry("page boundary inside the continuing response", first + 3, 1'b1);
      expect_carry("held response split at the page", first + 5, 1'b1);
    end
    case_end();

    // With AW held off, the AW FIFO fills and a response's first beat waits at placement while the W FIFO still
    // has room. A first beat that would continue a held window and waits there past the hold limit goes into the
    // flush word, which must still give the window up. The number of one-beat responses ahead moves the wait
    // from one response to the next, so that one step stops on the continuing response.
    case_begin("RV-1 continuing response held off past the hold limit");
    begin
      int given_up;
      string outcomes;
      given_up = 0;
      outcomes = "";
      for (int ahead = 3; ahead < 8; ahead++) begin
        int filler;
        int c;
        longint base;
        drain();
        first = response_serial;
        filler = create_command(6'd53);
        c = create_command(6'd54);
        wait_accepted(c);
        for (int r = 0; r < ahead; r++) begin
          void'(add_read(filler, traffic_qpns[1 + 2 * (r % 2)], 32, allocate(32, 0), r == ahead - 1));
        end
        base = allocate(160, 12);
        void'(add_read(c, qpn, 64, base, 1'b0));
        void'(add_read(c, qpn, 96, base + 64, 1'b1));
        aw_ready_percent = 0;
        release_packets(8);
        wait_core(120);
        aw_ready_percent = 100;
        drain(3000);
        if (!carry_state.exists(first + ahead + 1)) begin
          fail($sformatf("%0d responses ahead: the continuing response has no carry record", ahead));
        end else begin
          outcomes = {outcomes, carry_state[first + ahead + 1] ? " carried" : " given up"};
          given_up += int'(!carry_state[first + ahead + 1]);
        end
      end
      note($sformatf("continuing response after 3 to 7 one-beat responses with AW held off:%0s", outcomes));
      if (given_up != 1) begin
        fail($sformatf("the wait fell on the continuing response in %0d steps, expected one", given_up));
      end
    end
    case_end();

    case_begin("RV-1 continuing response within the held window");
    begin
      int c;
      drain();
      first = response_serial;
      c = create_command(6'd52);
      void'(add_read(c, qpn, 266, allocate(320, 20), 1'b0));
      void'(add_read(c, qpn, 268, allocate(320, 20), 1'b1));
      drain();
      expect_carry("10 bytes in a window held from lane 20", first + 1, 1'b0);
      expect_carry("12 bytes that fill the held window", first + 3, 1'b0);
    end
    case_end();

    foreach (traffic_qpns[i]) begin
      program_qp(traffic_qpns[i], 3'd4, transport_psn[traffic_qpns[i]]);
    end
  endtask

  task automatic run_passthrough();
    start_block(1'b0);
    case_begin("DR-17 pass-through with back-pressure");
    pt_valid_percent = 100;
    pt_ready_percent = 100;
    wait_fabric(8);
    pt_check_latency = 1'b1;
    wait_fabric(300);
    pt_check_latency = 1'b0;
    if (pt_latency_min != 2 || pt_latency_max != 2) begin
      fail($sformatf("pass-through latency %0d to %0d cycles, expected 2", pt_latency_min, pt_latency_max));
    end
    begin
      longint transfers_before;
      transfers_before = pt_transfers;
      wait_fabric(200);
      if (pt_transfers - transfers_before < 199) begin
        fail($sformatf("pass-through moved %0d words in 200 cycles without back-pressure", pt_transfers - transfers_before));
      end
    end
    pt_ready_percent = 50;
    pt_valid_percent = 70;
    wait_fabric(1500);
    pt_ready_percent = 10;
    pt_valid_percent = 100;
    wait_fabric(800);
    pt_ready_percent = 90;
    pt_valid_percent = 30;
    wait_fabric(800);
    pt_valid_percent = 0;
    pt_ready_percent = 100;
    wait_fabric(20);
    if (pt_queue.size() != 0) begin
      fail($sformatf("%0d pass-through words lost", pt_queue.size()));
    end
    note($sformatf("pass-through: %0d words, latency %0d to %0d cycles", pt_transfers, pt_latency_min, pt_latency_max));
    case_end();
  endtask

  task automatic run_ring_access();
    bit [31:0] value;
    int c;
    start_block(1'b0);
    case_begin("register map by the ring");
    reg_expect(REG_ID, 32'h574d_5201, 32'hffff_ffff, "ID");
    reg_expect(REG_ERR_STATUS, 32'h0000_0004, 32'h0000_7fff, "ERR_STATUS reset value");
    reg_expect(REG_OOS_COUNT, 32'd0, 32'hffff_ffff, "OOS_COUNT reset value");
    reg_expect(REG_CQE_COUNT, 32'd0, 32'hffff_ffff, "CQE_COUNT reset value");
    reg_expect(REG_ERR_COUNT, 32'd0, 32'hffff_ffff, "ERR_COUNT reset value");
    reg_expect(REG_MIRROR_BASE_LO, 32'd0, 32'hffff_ffff, "MIRROR_BASE_LO reset value");
    reg_expect(REG_MIRROR_BASE_HI, 32'd0, 32'hffff_ffff, "MIRROR_BASE_HI reset value");
    reg_expect(REG_PEER_PSN, 32'd0, 32'hffff_ffff, "PEER_PSN reset value");
    reg_expect(REG_CMD_SELECT, 32'd0, 32'hffff_ffff, "CMD_SELECT reset value");
    program_block(3'd2);
    reg_write(REG_MIRROR_BASE_HI, {16'hffff, 16'(model_mirror_base[47:32])});
    reg_write(REG_PEER_PSN, {8'hab, model_peer_psn});
    reg_expect(REG_MIRROR_BASE_LO, 32'(model_mirror_base[31:0]), 32'hffff_ffff, "MIRROR_BASE_LO");
    reg_expect(REG_MIRROR_BASE_HI, 32'(model_mirror_base[47:32]), 32'hffff_ffff, "MIRROR_BASE_HI");
    reg_expect(REG_PEER_PSN, 32'(model_peer_psn), 32'hffff_ffff, "PEER_PSN");
    reg_write(REG_ERR_STATUS, 32'hffff_da5a);
    reg_expect(REG_ERR_STATUS, 32'h0000_5a5a, 32'hffff_ffff, "ERR_STATUS");
    reg_write(REG_CMD_SELECT, 32'hffff_ffff);
    reg_expect(REG_CMD_SELECT, 32'h0000_03ff, 32'hffff_ffff, "CMD_SELECT");

    // each register keeps its value while the others are written
    reg_write(REG_MIRROR_BASE_LO, ~32'(model_mirror_base[31:0]));
    reg_write(REG_MIRROR_BASE_HI, {16'd0, ~16'(model_mirror_base[47:32])});
    reg_write(REG_ERR_STATUS, 32'h0000_25a5);
    reg_write(REG_CMD_SELECT, 32'h0000_0155);
    reg_write(REG_PEER_PSN, {8'd0, ~model_peer_psn});
    reg_write(REG_ERR_STATUS, 32'h0000_7fff);
    reg_write(REG_CMD_SELECT, 32'h0000_03ff);
    reg_write(REG_MIRROR_BASE_LO, 32'h8421_1248);
    reg_write(REG_PEER_PSN, 32'h00ff_ffff);
    reg_write(REG_MIRROR_BASE_HI, 32'h0000_ffff);
    reg_expect(REG_CMD_SELECT, 32'h0000_03ff, 32'hffff_ffff, "CMD_SELECT after other writes");
    reg_expect(REG_ERR_STATUS, 32'h0000_7fff, 32'hffff_ffff, "ERR_STATUS after other writes");
    reg_expect(REG_MIRROR_BASE_LO, 32'h8421_1248, 32'hffff_ffff, "MIRROR_BASE_LO after other writes");
    reg_expect(REG_MIRROR_BASE_HI, 32'h0000_ffff, 32'hffff_ffff, "MIRROR_BASE_HI after other writes");
    reg_expect(REG_PEER_PSN, 32'h00ff_ffff, 32'hffff_ffff, "PEER_PSN after other writes");
    reg_write(REG_ERR_STATUS, 32'h0000_0000);
    reg_write(REG_CMD_SELECT, 32'h0000_0000);
    reg_write(REG_MIRROR_BASE_LO, 32'h0000_0000);
    reg_write(REG_MIRROR_BASE_HI, 32'h0000_0000);
    reg_write(REG_PEER_PSN, 32'h0000_0000);
    reg_expect(REG_ERR_STATUS, 32'h0000_0000, 32'hffff_ffff, "ERR_STATUS cleared");
    reg_expect(REG_CMD_SELECT, 32'h0000_0000, 32'hffff_ffff, "CMD_SELECT cleared");
    reg_expect(REG_MIRROR_BASE_LO, 32'h0000_0000, 32'hffff_ffff, "MIRROR_BASE_LO cleared");
    reg_expect(REG_MIRROR_BASE_HI, 32'h0000_0000, 32'hffff_ffff, "MIRROR_BASE_HI cleared");
    reg_expect(REG_PEER_PSN, 32'h0000_0000, 32'hffff_ffff, "PEER_PSN cleared");
    program_block(3'd2);
    reg_write(REG_ERR_STATUS, 32'hffff_da5a);
    for (int q = 0; q < 64; q += 9) begin
      bit is_traffic;
      is_traffic = 1'b0;
      foreach (traffic_qpns[i]) begin
        is_traffic |= traffic_qpns[i] == 6'(q);
      end
      if (!is_traffic) begin
        reg_write(REG_EPSN + 10'(q), {8'hff, 24'h00_1000 * 24'(q) + 24'h77});
        reg_expect(REG_EPSN + 10'(q), {8'h00, 24'h00_1000 * 24'(q) + 24'h77}, 32'hffff_ffff, $sformatf("EPSN[%0d]", q));
        for (int w = 1; w < 8; w++) begin
          reg_write(REG_QPCTX + 10'(q * 8 + w), {8'(q), 8'(w), 16'hc0de});
        end
        for (int w = 1; w < 8; w++) begin
          reg_expect(REG_QPCTX + 10'(q * 8 + w), {8'(q), 8'(w), 16'hc0de}, 32'hffff_ffff, $sformatf("QPCTX[%0d][%0d]", q, w));
        end
        reg_write(REG_QPCTX + 10'(q * 8), 32'habcd_0003);
        reg_expect(REG_QPCTX + 10'(q * 8), 32'habcd_0003, 32'hffff_ffff, $sformatf("QPCTX[%0d][0]", q));
      end
    end
    foreach (traffic_qpns[i]) begin
      reg_expect(REG_QPCTX + {1'b0, traffic_qpns[i], 3'd0}, 32'd2, 32'h0000_0007, "QPCTX PMTU");
      reg_expect(REG_EPSN + {4'd0, traffic_qpns[i]}, 32'(model_epsn[traffic_qpns[i]]), 32'h00ff_ffff, "EPSN");
    end
    foreach (traffic_qpns[i]) begin
      reg_write(REG_QPCTX + {1'b0, traffic_qpns[i], 3'd1}, 32'd0);
    end
    reg_write(REG_OOS_COUNT, 32'h1234);
    reg_write(10'h00c, 32'hffff_ffff);
    reg_expect(10'h00c, 32'd0, 32'hffff_ffff, "unmapped 0x00c");
    reg_expect(REG_QP_FLUSH, 32'd0, 32'hffff_ffff, "QP_FLUSH reads 0");
    reg_expect(REG_CMD_ABORT, 32'd0, 32'hffff_ffff, "CMD_ABORT reads 0");
    reg_expect(10'h0ff, 32'd0, 32'hffff_ffff, "unmapped 0x0ff");
    reg_expect(10'h140, 32'd0, 32'hffff_ffff, "unmapped 0x140");
    reg_expect(REG_ID, 32'h574d_5201, 32'hffff_ffff, "ID after writes");
    reg_expect(REG_OOS_COUNT, 32'd0, 32'hffff_ffff, "OOS_COUNT after a write");
    case_end();

    case_begin("command table window during traffic");
    c = create_command(6'd21);
    wait_accepted(c);
    wait_core(4);
    for (int w = 0; w < 4; w++) begin
      bit [127:0] entry;
      entry = {9'd0, commands[c].host_qpn, commands[c].phase, commands[c].cid, commands[c].sqid, commands[c].sqhd,
               commands[c].dw1, commands[c].dw0};
      reg_write(REG_CMD_SELECT, {22'd0, commands[c].tag, 2'(w)});
      reg_expect(REG_CMD_SELECT, {22'd0, commands[c].tag, 2'(w)}, 32'h0000_03ff, "CMD_SELECT");
      reg_expect(REG_CMD_DATA, entry[32*w+:32], 32'hffff_ffff, $sformatf("CMD_DATA word %0d", w));
    end
    void'(add_read(c, traffic_qpns[0], 300, allocate(300, 0), 1'b1));
    add_mixed(30, traffic_qpns, 4000);
    pt_valid_percent = 30;
    for (int i = 0; i < 12; i++) begin
      reg_expect(REG_ID, 32'h574d_5201, 32'hffff_ffff, "ID during traffic");
      reg_expect(REG_MIRROR_BASE_HI, 32'(model_mirror_base[47:32]), 32'h0000_ffff, "MIRROR_BASE_HI during traffic");
      reg_expect(REG_QPCTX + {1'b0, 6'd9, 3'd5}, {8'd9, 8'd5, 16'hc0de}, 32'hffff_ffff, "QPCTX[9][5] during traffic");
      reg_read(REG_CQE_COUNT, value);
      if (value > 32'(model_cqe_count)) begin
        fail($sformatf("CQE_COUNT %0d during traffic exceeds the %0d CQEs seen", value, model_cqe_count));
      end
    end
    drain();
    begin
      bit [127:0] entry;
      entry = {9'd0, commands[c].host_qpn, commands[c].phase, commands[c].cid, commands[c].sqid, commands[c].sqhd,
               commands[c].dw1, commands[c].dw0};
      reg_write(REG_CMD_SELECT, {22'd0, commands[c].tag, 2'd3});
      reg_expect(REG_CMD_DATA, entry[127:96], 32'hffff_ffff, "CMD_DATA word 3 of a released tag");
    end
    case_end();

    // Commands stream in back to back, so one is installed in every other core cycle, while CMD_DATA is read
    // over and over. A read whose request reaches the command table in the cycle of an install must wait a
    // cycle, or it returns a word of the command being installed. The stream's reads are held back so that no
    // CQE is picked meanwhile.
    case_begin("CMD_DATA reads in the cycles of command installs");
    begin
      int target;
      int reads;
      bit [127:0] entry;
      target = create_command(6'd33);
      void'(add_read(target, traffic_qpns[1], 64, allocate(64, 0), 1'b1));
      drain();
      entry = {9'd0, commands[target].host_qpn, commands[target].phase, commands[target].cid, commands[target].sqid,
               commands[target].sqhd, commands[target].dw1, commands[target].dw0};
      reads = 0;
      for (int round = 0; round < 2; round++) begin
        reg_write(REG_CMD_SELECT, {22'd0, commands[target].tag, 2'(round)});
        for (int i = 0; i < 200; i++) begin
          int c;
          c = create_command(6'(i));
          void'(add_read(c, traffic_qpns[i % 4], 32, allocate(32, 0), 1'b1, core_cycle + 1000));
        end
        while (cmd_queue.size() > 0) begin
          reg_expect(REG_CMD_DATA, entry[32*round+:32], 32'hffff_ffff, "CMD_DATA during command installs");
          reads++;
        end
        drain();
        next_tag = (int'(commands[target].tag) + 1) % 256;
      end
      note($sformatf("%0d CMD_DATA reads during 400 command installs", reads));
    end
    case_end();

    case_begin("ring forwarding");
    begin
      bit [31:0] unused;
      bit abandoned;
      ring_access(RING_READ, 4'd2, REG_ID, 32'h0, unused, abandoned);
      ring_access(RING_WRITE, 4'd1, REG_ERR_STATUS, 32'h0000_0001, unused, abandoned);
      wait_ring(6);
      reg_expect(REG_ERR_STATUS, 32'h0000_5a5a, 32'hffff_ffff, "ERR_STATUS after a write for another node");
      ring_inject.push_back({RING_READ_RESPONSE, 4'd5, 10'h3ff, 32'hfeed_f00d});
      reg_expect(REG_ID, 32'h574d_5201, 32'hffff_ffff, "ID with a passing response");
      fork
        begin
          reg_expect(REG_PEER_PSN, 32'(model_peer_psn), 32'h00ff_ffff, "PEER_PSN with a passing response");
        end
        begin
          wait_ring(2);
          ring_inject.push_back({RING_WRITE_ACK, 4'd0, 10'h155, 32'h0bad_cafe});
        end
      join
      wait_ring(8);
    end
    case_end();
    check_status_registers();
  endtask

  // review cases, first part

  task automatic run_review_a();
    start_block(1'b0);
    program_block(3'd0);
    ack_delay = 6;

    case_begin("DR-1 lost middle packet and retry resume");
    begin
      int c;
      bit [5:0] qpn;
      packet_t lost;
      packet_t tail;
      qpn = traffic_qpns[0];

      // PSNs n to n+3: n+2 is lost, n+3 is dropped, the transport resumes at n+2 with a first packet
      c = create_command(6'd1);
      void'(add_read(c, qpn, 900, allocate(900, 8), 1'b1));
      lost = packet_queue[2];
      tail = packet_queue[3];
      packet_queue.delete(2);
      packet_queue[2].gap_after = 4;
      lost.opcode = OP_FIRST;
      packet_queue.push_back(lost);
      packet_queue.push_back(tail);
      drain();

      // the last packet is lost and the resume is an only packet
      c = create_command(6'd2);
      void'(add_read(c, qpn, 1000, allocate(1000, 0), 1'b1));
      tail = packet_queue[3];
      packet_queue.delete(3);
      packet_queue[2].gap_after = 6;
      tail.opcode = OP_ONLY;
      packet_queue.push_back(tail);
      drain();
      if (model_drops[qpn] != 1) begin
        fail($sformatf("DR-1 expected one drop on qp %0d, the model counted %0d", qpn, model_drops[qpn]));
      end
    end
    case_end();

    case_begin("DR-3 fifth descriptor with the head read's last response");
    begin
      bit [5:0] qpn;
      int leads[5] = '{0, 2, 6, 14, 30};
      qpn = traffic_qpns[1];

      // the head read has three packets in cycles start+40 to start+58, and the fifth descriptor
      // arrives lead cycles before its last beat
      foreach (leads[k]) begin
        int c;
        longint start;
        c = create_command(6'd3);
        wait_accepted(c);
        start = core_cycle + 30;
        void'(add_read(c, qpn, 600, allocate(600, 0), 1'b0, start));
        for (int r = 1; r < 5; r++) begin
          void'(add_read(c, qpn, 64, allocate(64, r == 2 ? 20 : 0), r == 4, start));
        end
        rdd_queue[4].force_send = 1'b1;
        rdd_queue[4].not_before = start + 58 - leads[k];
        packet_queue[0].not_before = start + 40;
        for (int r = 3; r < 7; r++) begin
          packet_queue[r].not_before = start + 70;
        end
        probe_cycle = start + 58 - leads[k];
        probe_rsp_last = 1'b0;
        probe_rdd = 1'b0;
        while (core_cycle < start + 60) begin
          @(posedge core_clk);
        end
        if (!probe_rdd || (leads[k] == 0 && !probe_rsp_last)) begin
          fail($sformatf("DR-3 timing not reached for lead %0d: last beat %0d, fifth descriptor %0d", leads[k],
                         probe_rsp_last, probe_rdd));
        end
        drain();
      end
    end
    case_end();

    case_begin("DR-4 back-to-back one-beat reads on one QP");
    begin
      bit [5:0] qpn;
      qpn = traffic_qpns[2];
      for (int round = 0; round < 3; round++) begin
        int c;
        c = create_command(6'd4);
        for (int r = 0; r < 4; r++) begin
          void'(add_read(c, qpn, r == 1 ? 7 : 32 - round, allocate(32, r * 5), r == 3));
        end
      end
      drain();
    end
    case_end();

    case_begin("DR-5 odd-length responses each followed by idle");
    begin
      tail_latency_max = -1;
      latency_max = -1;
      for (int i = 0; i < 6; i++) begin
        void'(add_simple(traffic_qpns[i % 4], i == 0 ? 20 : 32 * (2 * i + 1) - i, i % 2 == 1 ? 12 : 0, 40));
        drain();
      end
      if (tail_latency_max > 12 || latency_max > 12) begin
        fail($sformatf("odd-length responses: first-beat latency %0d, last-beat latency %0d core cycles", latency_max,
                       tail_latency_max));
      end
      note($sformatf("one-beat and odd responses: latency %0d, last-beat latency %0d", latency_max, tail_latency_max));
    end
    case_end();

    case_begin("DR-8 response in the cycle after its descriptor");
    begin
      int c;
      latency_max = -1;
      descriptor_gap_min = 1 << 30;
      for (int i = 0; i < 4; i++) begin
        c = create_command(6'd8);
        wait_accepted(c);
        void'(add_read(c, traffic_qpns[i], 128 + 32 * i, allocate(256, 0), 1'b1));
        wait_core(1);
        drain();
      end
      rdd_burst = 4;
      c = create_command(6'd8);
      wait_accepted(c);
      for (int i = 0; i < 4; i++) begin
        void'(add_read(c, traffic_qpns[3 - i], 96, allocate(96, 4 * i), i == 3));
      end
      drain();
      rdd_burst = 1;
      if (latency_max > 12) begin
        fail($sformatf("mirror latency %0d core cycles with the descriptor one cycle ahead", latency_max));
      end
      if (descriptor_gap_min != 1) begin
        fail($sformatf("DR-8 timing not reached: closest response %0d cycles after its descriptor", descriptor_gap_min));
      end
    end
    case_end();

    case_begin("OOS drops with oos_ values");
    begin
      int c;
      bit [5:0] qpn;
      packet_t stray;
      packet_t first;
      packet_t middle;
      packet_t last;
      qpn = traffic_qpns[3];

      // a response on a QP with no read outstanding
      reg_write(REG_EPSN + 10'd33, 32'h0000_0040);
      reg_write(REG_QPCTX + 10'd33 * 8 + 10'd1, 32'd0);
      stray = '{command: -1, qpn: 6'd33, psn: 24'h00_0042, opcode: OP_ONLY, len: 64, offset: 31'h7000_0000, descriptor: -1,
                not_before: 0, gap_after: 2};
      packet_queue.push_back(stray);

      // EPSN set apart from the next read's first PSN, so that the two expected values differ
      reg_write(REG_EPSN + {4'd0, qpn}, {8'd0, transport_psn[qpn] - 24'd5});

      // a middle packet before the read, a wrong first PSN, a wrong middle PSN and a repeated first packet
      c = create_command(6'd5);
      void'(add_read(c, qpn, 600, allocate(600, 4), 1'b1));
      last = packet_queue.pop_back();
      middle = packet_queue.pop_back();
      first = packet_queue.pop_back();
      stray = middle;
      stray.psn = first.psn + 24'd3;
      packet_queue.push_back(stray);
      stray = first;
      stray.psn = first.psn + 24'd9;
      packet_queue.push_back(stray);
      packet_queue.push_back(first);
      stray = middle;
      stray.psn = middle.psn + 24'd5;
      packet_queue.push_back(stray);
      packet_queue.push_back(middle);
      stray = first;
      packet_queue.push_back(stray);
      packet_queue.push_back(last);
      drain();
      if (model_drops[qpn] != 4 || model_drops[33] != 1) begin
        fail($sformatf("OOS case: the model counted %0d and %0d drops, expected 4 and 1", model_drops[qpn], model_drops[33]));
      end
      reg_expect(REG_QPCTX + {1'b0, qpn, 3'd1}, 32'(model_drops[qpn]), 32'hffff_ffff, "QP drop counter");
      reg_expect(REG_QPCTX + 10'd33 * 8 + 10'd1, 32'(model_drops[33]), 32'hffff_ffff, "idle QP drop counter");
      check_status_registers();
    end
    case_end();

    case_begin("DR-1 on every queue pair");
    begin
      for (int q = 0; q < 64; q++) begin
        reg_write(REG_QPCTX + 10'(q * 8), 32'd0);
      end

      // per QP: a three-packet read whose middle packet is lost, then a one-packet read
      for (int q = 0; q < 64; q++) begin
        int c;
        packet_t middle;
        packet_t last;
        c = create_command(6'(q));
        void'(add_read(c, 6'(q), 700, allocate(700, q % 32), 1'b0));
        last = packet_queue.pop_back();
        middle = packet_queue.pop_back();
        packet_queue.push_back(last);
        middle.opcode = OP_FIRST;
        packet_queue.push_back(middle);
        packet_queue.push_back(last);
        void'(add_read(c, 6'(q), 100, allocate(100, 0), 1'b1));
      end
      drain();
      check_status_registers();
    end
    case_end();

    case_begin("cmd_ then rdd_ at the earliest");
    begin
      int c;
      int cqes;
      int errors;
      b_latency_min = 0;
      b_latency_max = 0;
      ack_delay = 0;
      descriptor_gap_min = 1 << 30;
      cqes = model_cqe_count;
      errors = model_err_count;

      // the descriptor is queued first, so the driver offers it in the cycle after the cmd_ transfer, where
      // rdd_ready is low, and it transfers in the cycle after that
      c = create_command(6'd9);
      void'(add_read(c, traffic_qpns[0], 160, allocate(160, 0), 1'b1));
      drain(4000);
      if (descriptor_cycle != commands[c].accepted_cycle + 2 || descriptor_gap_min != 1) begin
        fail($sformatf("timing not reached: cmd_ in cycle %0d, rdd_ in %0d, response %0d cycles after it",
                       commands[c].accepted_cycle, descriptor_cycle, descriptor_gap_min));
      end
      if (!commands[c].completed || model_cqe_count != cqes + 1 || model_err_count != errors) begin
        fail($sformatf("tag %0d: completed %0d with %0d CQEs and %0d errors", commands[c].tag, commands[c].completed,
                       model_cqe_count - cqes, model_err_count - errors));
      end
      b_latency_min = 4;
      b_latency_max = 4;
      ack_delay = 6;
    end
    case_end();

    case_begin("descriptor and response in the same cycle");
    begin
      int c;
      int d;
      int drops;
      bit [5:0] qpn;
      bit oos_seen;
      bit [23:0] resume;
      longint start;
      packet_t early;
      qpn = traffic_qpns[1];
      reg_write(REG_EPSN + {4'd0, qpn}, {8'd0, transport_psn[qpn]});
      drops = model_drops[qpn];

      // the response is released from its descriptor so that both are offered in cycle start
      c = create_command(6'd10);
      wait_accepted(c);
      start = core_cycle + 20;
      d = add_read(c, qpn, 32, allocate(32, 0), 1'b1, start);
      early = packet_queue.pop_back();
      early.descriptor = -1;
      packet_queue.push_back(early);
      probe_cycle = start;
      probe_rsp_last = 1'b0;
      oos_seen = 1'b0;
      resume = '0;
      while (core_cycle < start + 40) begin
        @(negedge core_clk);
        if (oos_valid && oos_qpn == qpn && !oos_seen) begin
          oos_seen = 1'b1;
          resume = oos_expected;
        end
      end
      if (descriptor_cycle != start || !probe_rsp_last) begin
        fail($sformatf("timing not reached: descriptor in cycle %0d, response last beat in cycle %0d %0d", descriptor_cycle,
                       start, probe_rsp_last));
      end
      if (!oos_seen || resume != early.psn || model_drops[qpn] != drops + 1) begin
        fail($sformatf("same-cycle response: oos_ seen %0d expected %h, read starts at %h, model drops %0d",
                       oos_seen, resume, early.psn, model_drops[qpn] - drops));
      end

      // retry at the reported PSN
      early.psn = resume;
      early.descriptor = d;
      early.not_before = 0;
      packet_queue.push_back(early);
      drain(4000);
      if (!commands[c].completed || model_drops[qpn] != drops + 1) begin
        fail($sformatf("retry at %h: completed %0d, model drops %0d", resume, commands[c].completed, model_drops[qpn] - drops));
      end
      reg_expect(REG_QPCTX + {1'b0, qpn, 3'd1}, 32'(model_drops[qpn]), 32'hffff_ffff, "QP drop counter");
      check_status_registers();
    end
    case_end();
  endtask

  // review cases, second part

  typedef enum {STEP_TAKEN, STEP_READS_SENT, STEP_WRITTEN, STEP_RESULTS_IN, STEP_MIRRORED, STEP_ACKED, STEP_COMPLETED} command_step_t;

  function automatic bit command_reached(int c, command_step_t step);
    case (step)
      STEP_TAKEN: return commands[c].accepted;
      STEP_READS_SENT: begin
        foreach (rdd_queue[i]) begin
          if (rdd_queue[i].command == c) begin
            return 1'b0;
          end
        end
        return 1'b1;
      end
      STEP_WRITTEN: return commands[c].bursts_expected != 0 && commands[c].bursts_expected == commands[c].bursts_done + b_pending(c);
      STEP_RESULTS_IN: return commands[c].bursts_expected != 0 && commands[c].bursts_done == commands[c].bursts_expected;
      STEP_MIRRORED: return commands[c].final_mirrored;
      STEP_ACKED: return commands[c].acked;
      default: return commands[c].completed;
    endcase
  endfunction

  function automatic string step_text(command_step_t step);
    case (step)
      STEP_TAKEN: return "taken on cmd_";
      STEP_READS_SENT: return "given its reads on rdd_";
      STEP_WRITTEN: return "written on axi_";
      STEP_RESULTS_IN: return "given its write results";
      STEP_MIRRORED: return "mirrored";
      STEP_ACKED: return "acknowledged";
      default: return "completed";
    endcase
  endfunction

  // A wait that runs out fails the case and marks it stuck, so that the rest of its waits pass at once and
  // the case reaches its own clean-up instead of the run watchdog.
  task automatic await_command(input int c, input command_step_t step, input string label, input int limit = 4000);
    int waited;
    if (case_stuck) begin
      return;
    end
    waited = 0;
    while (!command_reached(c, step) && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (!command_reached(c, step)) begin
      fail($sformatf("%s (tag %0d) not %s within %0d core cycles", label, commands[c].tag, step_text(step), limit));
      report_outstanding();
      case_stuck = 1'b1;
    end
  endtask

  task automatic abort_command(input int c);
    commands[c].aborted = 1'b1;
    commands[c].must_fail = 1'b1;
    reg_write(REG_CMD_ABORT, {24'd0, commands[c].tag});
  endtask

  // every held write result and ACK let go, then drained
  task automatic release_held_events();
    ack_auto = 1'b1;
    b_valid_percent = 100;
    mirror_ready_percent = 100;
    foreach (b_queue[i]) begin
      b_queue[i].due = 0;
    end
    if (pending_acks.size() > 0) begin
      ack_queue.push_back('{psn: pending_acks[$].psn, syndrome: SYNDROME_ACK, due: 0});
    end
    drain(4000);
  endtask

  // A command taken for a tag whose CQE still waits on cpl_ has its read sent at once. The read must wait
  // until the tag is released, so that its write result and ACK reach this command and not the one before.
  task automatic busy_tag_read_sent_early();
    int first;
    int second;
    case_begin("read of a command taken for a busy tag");
    cpl_ready_percent = 0;
    first = add_simple(traffic_qpns[1], 64, 0);
    while (!commands[first].acked || !commands[first].final_b_seen) begin
      @(posedge core_clk);
    end
    wait_core(20);
    second = create_command(6'd15);
    commands[second].tag = commands[first].tag;
    commands[second].force_send = 1'b1;
    next_tag = (next_tag + 255) % 256;
    wait_core(100);
    if (!commands[second].waiting) begin
      fail("the command for a busy tag was not held");
    end
    void'(add_read(second, traffic_qpns[2], 64, allocate(64, 0), 1'b1));
    rdd_queue[$].force_send = 1'b1;
    wait_core(200);
    cpl_ready_percent = 100;
    drain(4000);
    if (!commands[second].completed) begin
      fail("a command taken for a busy tag never completed");
    end else if (commands[second].cqe_error) begin
      fail("a command taken for a busy tag completed with error status");
    end
    case_end();
  endtask

  // CMD_ABORT is written while a command's only response is held back, and the response is sent d core cycles
  // after the ring request. Where the abort acts first, the command completes with an error, its response is
  // still written and mirrored, and the next command with its tag is offered at once. The peer acknowledges
  // only the aborted command's packet and every write result is released while that command waits in the
  // input register, since the abort quarantine holds it until they are in. It must then wait for an ACK
  // that covers its own packet.
  task automatic abort_racing_final_response();
    int acted;
    case_begin("CMD_ABORT racing the final response, tag reused");
    acted = 0;
    for (int d = 0; d < 40; d++) begin
      int x;
      int y;
      int held;
      longint request_cycle;
      ack_auto = 1'b0;
      b_valid_percent = 0;
      x = create_command(6'd16);
      void'(add_read(x, traffic_qpns[3], random_range(1, 200), allocate(256, 0), 1'b1));
      held = packet_queue.size() - 1;
      packet_queue[held].not_before = 64'd1 << 40;
      await_command(x, STEP_READS_SENT, $sformatf("d %0d: command", d));
      if (case_stuck) begin
        release_held_events();
        break;
      end
      wait_core(4);
      commands[x].aborted = 1'b1;
      commands[x].may_fail = 1'b1;
      request_cycle = core_cycle;
      foreach (packet_queue[i]) begin
        if (packet_queue[i].command == x) begin
          packet_queue[i].not_before = request_cycle + longint'(d);
        end
      end
      reg_write(REG_CMD_ABORT, {24'd0, commands[x].tag});
      wait_core(60);
      if (!commands[x].completed) begin
        // the abort came after the final burst and had no effect
        ack_auto = 1'b1;
        ack_queue.push_back('{psn: commands[x].final_psn, syndrome: SYNDROME_ACK, due: 0});
        b_valid_percent = 100;
        drain(4000);
        continue;
      end
      acted++;
      await_command(x, STEP_MIRRORED, $sformatf("d %0d: aborted command", d));
      y = create_command(6'd17);
      commands[y].tag = commands[x].tag;
      next_tag = (next_tag + 255) % 256;
      void'(add_read(y, traffic_qpns[0], 96, allocate(96, 0), 1'b1));
      await_command(y, STEP_TAKEN, $sformatf("d %0d: next command", d));
      wait_core(20);
      ack_queue.push_back('{psn: commands[x].final_psn, syndrome: SYNDROME_ACK, due: 0});
      wait_core(20);
      b_valid_percent = 100;
      await_command(y, STEP_MIRRORED, $sformatf("d %0d: next command", d));
      await_command(y, STEP_RESULTS_IN, $sformatf("d %0d: next command", d));
      wait_core(300);
      if (commands[y].completed) begin
        fail($sformatf("d %0d: the next command with the aborted tag completed without an ACK of its packet", d));
      end
      ack_auto = 1'b1;
      ack_queue.push_back('{psn: commands[y].final_psn, syndrome: SYNDROME_ACK, due: 0});
      drain(4000);
      if (!commands[y].completed || commands[y].cqe_error) begin
        fail($sformatf("d %0d: the next command with the aborted tag did not complete with success", d));
      end
      if (case_stuck) begin
        release_held_events();
        break;
      end
    end
    ack_auto = 1'b1;
    b_valid_percent = 100;
    note($sformatf("the abort acted before the final burst in %0d of 40 steps", acted));
    if (acted == 0) begin
      fail("no step had the abort act before the final burst");
    end
    case_end();
  endtask

  // packets of a command taken out of the response queue, to be sent later in an order of the case's choosing
  task automatic hold_packets(input int c, ref packet_t held[$]);
    packet_t kept[$];
    foreach (packet_queue[i]) begin
      if (packet_queue[i].command == c) begin
        held.push_back(packet_queue[i]);
      end else begin
        kept.push_back(packet_queue[i]);
      end
    end
    packet_queue = kept;
  endtask

  task automatic send_packets(ref packet_t held[$]);
    foreach (held[i]) begin
      held[i].not_before = 0;
      packet_queue.push_back(held[i]);
    end
    held.delete();
  endtask

  task automatic wait_until_written(input int c);
    while (commands[c].bursts_expected == 0 || commands[c].bursts_expected != commands[c].bursts_done + b_pending(c)) begin
      @(posedge core_clk);
    end
  endtask

  function automatic int b_pending(int c);
    int count;
    count = 0;
    foreach (b_queue[i]) begin
      if (b_queue[i].command == c) begin
        count++;
      end
    end
    return count;
  endfunction

  // A command aborted with its response held back, then two more commands on its tag, brings the tag back to
  // the aborted command's generation when that is counted in one bit. The aborted command's response goes
  // after the second command's packet, so its write result and its retire are still to come when the third
  // command is installed. Variant 1 acknowledges the aborted command's packet alone and then releases every
  // write result. Variant 2 releases the aborted command's write result alone and then acknowledges the third
  // command's packet. The third command must wait for its own write result and for an ACK of its own packet.
  task automatic aborted_response_after_two_reuses(input int variant);
    int x;
    int y;
    int z;
    packet_t held[$];
    case_begin($sformatf("aborted response outlives two reuses of its tag, variant %0d", variant));
    ack_auto = 1'b0;

    x = create_command(6'd20);
    commands[x].tag = 8'd60;
    void'(add_read(x, traffic_qpns[0], random_range(1, 200), allocate(256, 0), 1'b1));
    hold_packets(x, held);
    while (rdd_queue.size() != 0) begin
      @(posedge core_clk);
    end
    wait_core(4);
    commands[x].aborted = 1'b1;
    commands[x].must_fail = 1'b1;
    reg_write(REG_CMD_ABORT, {24'd0, commands[x].tag});
    while (!commands[x].completed) begin
      @(posedge core_clk);
    end

    // next command on the tag, written and mirrored but not acknowledged
    y = create_command(6'd21);
    commands[y].tag = 8'd60;
    void'(add_read(y, 6'd4, 96, allocate(96, 0), 1'b1));
    while (!commands[y].final_mirrored || !commands[y].final_b_seen) begin
      @(posedge core_clk);
    end

    // the aborted response, with write results held from here on
    b_valid_percent = 0;
    send_packets(held);
    while (!commands[x].final_mirrored) begin
      @(posedge core_clk);
    end
    wait_until_written(x);
    ack_queue.push_back('{psn: commands[y].final_psn, syndrome: SYNDROME_ACK, due: 0});
    while (!commands[y].completed) begin
      @(posedge core_clk);
    end
    if (commands[y].cqe_error) begin
      fail("the command after the aborted one completed with error status");
    end

    z = create_command(6'd22);
    commands[z].tag = 8'd60;
    void'(add_read(z, 6'd5, 64, allocate(64, 0), 1'b1));
    while (!commands[z].final_mirrored) begin
      @(posedge core_clk);
    end
    wait_until_written(z);
    wait_core(20);

    if (variant == 1) begin
      ack_queue.push_back('{psn: commands[x].final_psn, syndrome: SYNDROME_ACK, due: 0});
      wait_core(40);
      b_valid_percent = 100;
      wait_core(300);
      if (commands[z].completed) begin
        fail("the third command on the tag completed without an ACK of its own packet");
      end
      ack_queue.push_back('{psn: commands[z].final_psn, syndrome: SYNDROME_ACK, due: 0});
    end else begin
      foreach (b_queue[i]) begin
        if (b_queue[i].command == z) begin
          b_queue[i].due = 64'd1 << 40;
        end
      end
      b_valid_percent = 100;
      while (b_pending(x) != 0) begin
        @(posedge core_clk);
      end
      ack_queue.push_back('{psn: commands[z].final_psn, syndrome: SYNDROME_ACK, due: 0});
      wait_core(300);
      if (commands[z].completed) begin
        fail("the third command on the tag completed before its own write result");
      end
      foreach (b_queue[i]) begin
        if (b_queue[i].command == z) begin
          b_queue[i].due = 0;
        end
      end
    end

    ack_auto = 1'b1;
    drain(4000);
    if (!commands[z].completed || commands[z].cqe_error) begin
      fail("the third command on the tag did not complete with success");
    end
    case_end();
  endtask

  // A descriptor that waits in the input register as the fifth read of its queue pair while its command is
  // aborted and the tag taken by the next command must keep the aborted command's generation. Its response,
  // sent once the queue pair's reads drain, is acknowledged and written before the next command's response
  // is sent.
  task automatic aborted_read_waiting_in_input_register();
    int w;
    int x;
    int z;
    packet_t held_w[$];
    packet_t held_x[$];
    packet_t held_z[$];
    case_begin("descriptor of an aborted command waits while its tag is reused");

    w = create_command(6'd23);
    if (commands[w].tag == 8'd30) begin
      commands[w].tag = 8'd31;
    end
    for (int r = 0; r < 4; r++) begin
      void'(add_read(w, traffic_qpns[0], 64, allocate(64, 0), r == 3));
    end
    hold_packets(w, held_w);
    x = create_command(6'd24);
    commands[x].tag = 8'd30;
    wait_accepted(x);
    void'(add_read(x, traffic_qpns[0], 64, allocate(64, 0), 1'b1));
    rdd_queue[$].force_send = 1'b1;
    hold_packets(x, held_x);
    while (rdd_queue.size() != 0) begin
      @(posedge core_clk);
    end
    wait_core(8);
    if (rdd_ready) begin
      fail("rdd_ready high with a fifth descriptor waiting for its queue pair");
    end

    commands[x].aborted = 1'b1;
    commands[x].must_fail = 1'b1;
    reg_write(REG_CMD_ABORT, {24'd0, commands[x].tag});
    while (!commands[x].completed) begin
      @(posedge core_clk);
    end

    z = create_command(6'd25);
    commands[z].tag = 8'd30;
    wait_accepted(z);
    void'(add_read(z, 6'd5, 96, allocate(96, 0), 1'b1));
    hold_packets(z, held_z);
    wait_core(20);

    // the queue pair drains, then the waiting read is installed and answered
    send_packets(held_w);
    while (rdd_queue.size() != 0) begin
      @(posedge core_clk);
    end
    send_packets(held_x);
    while (!commands[x].acked || b_pending(x) != 0 || commands[x].bursts_done != commands[x].bursts_expected) begin
      @(posedge core_clk);
    end
    wait_core(300);
    if (commands[z].completed) begin
      fail("the command on the reused tag completed before its response was sent");
    end

    send_packets(held_z);
    drain(4000);
    if (!commands[z].completed || commands[z].cqe_error) begin
      fail("the command on the reused tag did not complete with success");
    end
    case_end();
  endtask

  // Command X is aborted before its response and four releases bring tag 40 back to X's generation: Y
  // completes, and Z and W are aborted. X's response is sent before Y's CQE and mirrored after Y's packet, and
  // its write result and ACK are still held when Z is aborted. The quarantine of Z's abort holds W until they
  // are in, so they are released from a second thread as the commands progress. Variant 1 acknowledges X's
  // packet and then releases every write result. Variant 2 releases X's write result alone and then
  // acknowledges V's packet. V must wait for its own write result and an ACK of its own packet.
  task automatic aborted_response_outlives_four_releases(input int variant);
    int x;
    int y;
    int z;
    int w;
    int v;
    packet_t held[$];
    packet_t never_sent[$];
    case_begin($sformatf("aborted response outlives four releases of its tag, variant %0d", variant));
    ack_auto = 1'b0;

    x = create_command(6'd26);
    commands[x].tag = 8'd40;
    void'(add_read(x, traffic_qpns[0], random_range(1, 200), allocate(256, 0), 1'b1));
    hold_packets(x, held);
    await_command(x, STEP_READS_SENT, "X");
    wait_core(4);
    abort_command(x);
    await_command(x, STEP_COMPLETED, "aborted X");

    // Y written and mirrored, then X's response with write results held from here on
    y = create_command(6'd27);
    commands[y].tag = 8'd40;
    void'(add_read(y, 6'd4, 96, allocate(96, 0), 1'b1));
    await_command(y, STEP_MIRRORED, "Y");
    await_command(y, STEP_RESULTS_IN, "Y");
    b_valid_percent = 0;
    send_packets(held);
    await_command(x, STEP_MIRRORED, "X's response");
    await_command(x, STEP_WRITTEN, "X's response");
    ack_queue.push_back('{psn: commands[y].final_psn, syndrome: SYNDROME_ACK, due: 0});
    await_command(y, STEP_COMPLETED, "Y");
    if (commands[y].completed && commands[y].cqe_error) begin
      fail("Y, after the aborted command, completed with error status");
    end

    // the bench offers each of Z, W and V once the tag is free
    z = create_command(6'd28);
    commands[z].tag = 8'd40;
    void'(add_read(z, 6'd5, 64, allocate(64, 0), 1'b1));
    w = create_command(6'd29);
    commands[w].tag = 8'd40;
    void'(add_read(w, 6'd5, 64, allocate(64, 0), 1'b1));
    v = create_command(6'd30);
    commands[v].tag = 8'd40;
    void'(add_read(v, 6'd6, 128, allocate(128, 0), 1'b1));
    hold_packets(z, never_sent);
    hold_packets(w, never_sent);

    fork
      begin
        await_command(z, STEP_READS_SENT, "Z");
        if (!case_stuck) begin
          abort_command(z);
        end
        await_command(z, STEP_COMPLETED, "aborted Z");
        await_command(w, STEP_READS_SENT, "W");
        if (!case_stuck) begin
          abort_command(w);
        end
        await_command(w, STEP_COMPLETED, "aborted W");
      end
      begin
        bit w_held;
        await_command(w, STEP_TAKEN, "W");
        wait_core(200);
        w_held = !command_reached(w, STEP_READS_SENT);
        note($sformatf("W %0s", w_held ? "waits in the input register" : "was installed at once"));
        if (!w_held) begin
          await_command(v, STEP_MIRRORED, "V");
          await_command(v, STEP_WRITTEN, "V");
        end
        if (variant == 1) begin
          ack_queue.push_back('{psn: commands[x].final_psn, syndrome: SYNDROME_ACK, due: 0});
          wait_core(40);
          b_valid_percent = 100;
          await_command(v, STEP_MIRRORED, "V");
          await_command(v, STEP_RESULTS_IN, "V");
          wait_core(300);
          if (commands[v].completed) begin
            fail("V completed without an ACK of its own packet");
          end
          ack_queue.push_back('{psn: commands[v].final_psn, syndrome: SYNDROME_ACK, due: 0});
        end else begin
          foreach (b_queue[i]) begin
            if (b_queue[i].command == v) begin
              b_queue[i].due = 64'd1 << 40;
            end
          end
          b_valid_percent = 100;
          await_command(x, STEP_RESULTS_IN, "X's response");
          b_valid_percent = 0;

          // W is held until X's ACK is in as well, and V's packet cannot come before W
          if (w_held) begin
            ack_queue.push_back('{psn: commands[x].final_psn, syndrome: SYNDROME_ACK, due: 0});
          end
          await_command(v, STEP_MIRRORED, "V");
          await_command(v, STEP_WRITTEN, "V");
          ack_queue.push_back('{psn: commands[v].final_psn, syndrome: SYNDROME_ACK, due: 0});
          wait_core(300);
          if (commands[v].completed) begin
            fail("V completed before its own write result");
          end
        end
      end
    join

    release_held_events();
    if (!commands[v].completed || commands[v].cqe_error) begin
      fail("V did not complete with success");
    end

    // Z's and W's reads stay counted on queue pair 5 until it is flushed
    reg_write(REG_QP_FLUSH, 32'd5);
    program_qp(6'd5, 3'd4, transport_psn[5]);
    case_end();
  endtask

  // Command X is aborted before its read descriptor is sent, which then transfers on the free tag. Command Z
  // takes the tag and X's response is sent before Z's CQE. Its write result and ACK must not complete Z.
  task automatic read_sent_after_abort();
    int x;
    int z;
    packet_t held_x[$];
    packet_t held_z[$];
    case_begin("read of an aborted command sent after its CQE");

    x = create_command(6'd31);
    commands[x].tag = 8'd35;
    void'(add_read(x, traffic_qpns[0], 128, allocate(128, 0), 1'b1));
    rdd_queue[$].not_before = 64'd1 << 40;
    hold_packets(x, held_x);
    await_command(x, STEP_TAKEN, "X");
    wait_core(8);
    abort_command(x);
    await_command(x, STEP_COMPLETED, "aborted X");

    foreach (rdd_queue[i]) begin
      if (rdd_queue[i].command == x) begin
        rdd_queue[i].not_before = 0;
      end
    end
    await_command(x, STEP_READS_SENT, "X");
    z = create_command(6'd32);
    commands[z].tag = 8'd35;
    void'(add_read(z, 6'd5, 96, allocate(96, 0), 1'b1));
    hold_packets(z, held_z);
    await_command(z, STEP_READS_SENT, "Z");

    send_packets(held_x);
    await_command(x, STEP_MIRRORED, "X's response");
    await_command(x, STEP_ACKED, "X's response");
    await_command(x, STEP_RESULTS_IN, "X's response");
    wait_core(300);
    if (commands[z].completed) begin
      fail("Z completed before its response was sent");
    end

    send_packets(held_z);
    release_held_events();
    if (!commands[z].completed || commands[z].cqe_error) begin
      fail("Z did not complete with success");
    end
    case_end();
  endtask

  // Command X has a first read answered and a second one not sent when it is aborted. The first read's
  // packet and write result are held in the block, so Y, offered for the same tag, must wait in the input
  // register with cmd_ready and rdd_ready low and a command on another tag behind it. The mirror is let go
  // first and the write result later. X's second response goes after Y's install.
  task automatic aborted_tag_held_until_block_empty();
    // from the write result on axi_ through the result fifo's synchroniser, the busy register and the
    // command input register
    localparam int RELEASE_LIMIT = 16;
    int x;
    int y;
    int later;
    packet_t held_x[$];
    packet_t held_y[$];
    longint results_cycle;
    longint ready_cycle;
    int saved_latency[3];
    case_begin("command for an aborted tag held until the block is empty");
    saved_latency = '{latency_min, latency_max, latency_count};
    b_valid_percent = 0;
    mirror_ready_percent = 0;

    x = create_command(6'd33);
    commands[x].tag = 8'd45;
    void'(add_read(x, traffic_qpns[0], 256, allocate(256, 0), 1'b0));
    void'(add_read(x, traffic_qpns[0], 64, allocate(64, 0), 1'b1));
    held_x.push_back(packet_queue.pop_back());
    await_command(x, STEP_READS_SENT, "X");
    await_command(x, STEP_WRITTEN, "X's first read");
    wait_core(8);
    abort_command(x);
    await_command(x, STEP_COMPLETED, "aborted X");

    y = create_command(6'd34);
    commands[y].tag = 8'd45;
    void'(add_read(y, 6'd4, 96, allocate(96, 0), 1'b1));
    hold_packets(y, held_y);
    later = create_command(6'd35);
    if (commands[later].tag == 8'd45) begin
      commands[later].tag = 8'd46;
    end
    void'(add_read(later, 6'd6, 64, allocate(64, 0), 1'b1));
    await_command(y, STEP_TAKEN, "Y");

    // mirror packet and write result held, then the write result alone
    for (int phase = 0; phase < 2 && !case_stuck; phase++) begin
      if (phase == 1) begin
        mirror_ready_percent = 100;
        for (int i = 0; i < 100 && mirror_queue.size() != 0; i++) begin
          @(posedge core_clk);
        end
        if (mirror_queue.size() != 0) begin
          fail("X's first packet did not leave mir_ within 100 cycles of tready");
        end
      end
      for (int i = 0; i < 200; i++) begin
        @(negedge core_clk);
        if (cmd_ready || command_reached(y, STEP_READS_SENT) || commands[later].accepted) begin
          fail($sformatf("Y taken %0d cycles into hold phase %0d, with X's %0s in the block", i, phase,
                         phase == 0 ? "packet and write result" : "write result"));
          break;
        end
      end
    end

    b_valid_percent = 100;
    results_cycle = -1;
    ready_cycle = -1;
    for (int i = 0; i < 400 && ready_cycle < 0 && !case_stuck; i++) begin
      @(negedge core_clk);
      if (results_cycle < 0 && command_reached(x, STEP_RESULTS_IN)) begin
        results_cycle = core_cycle;
      end
      if (cmd_ready) begin
        ready_cycle = core_cycle;
      end
    end
    if (!case_stuck) begin
      if (ready_cycle < 0) begin
        fail("Y still held 400 cycles after the write results were let go");
      end else if (results_cycle < 0 || ready_cycle <= results_cycle) begin
        fail("cmd_ready high before X's write result was in");
      end else if (ready_cycle - results_cycle > RELEASE_LIMIT) begin
        fail($sformatf("cmd_ready rose %0d cycles after X's last write result, expected at most %0d",
                       ready_cycle - results_cycle, RELEASE_LIMIT));
      end else begin
        note($sformatf("cmd_ready rose %0d cycles after X's last write result", ready_cycle - results_cycle));
      end
    end

    // X's second response, before Y's CQE
    await_command(y, STEP_READS_SENT, "Y");
    send_packets(held_x);
    await_command(x, STEP_MIRRORED, "X's second response");
    send_packets(held_y);
    release_held_events();
    if (!commands[y].completed || commands[y].cqe_error || !commands[later].completed) begin
      fail("Y or the command behind it did not complete with success");
    end

    // the packet held behind mir_tready is left out of the latency figures
    {latency_min, latency_max, latency_count} = {saved_latency[0], saved_latency[1], saved_latency[2]};
    case_end();
  endtask

  task automatic run_review_b();
    start_block(1'b0);
    program_block(3'd4);
    ack_delay = 4;

    case_begin("DR-9 multi-packet single-read command");
    begin
      int c;
      b_latency_min = 60;
      b_latency_max = 60;
      ack_delay = 1;
      for (int i = 0; i < 2; i++) begin
        c = create_command(6'd9);
        void'(add_read(c, traffic_qpns[i], 8192 - 100 * i, allocate(8192, 16 * i), 1'b1));
        drain();
        if (commands[c].cqe_cycle < 0) begin
          fail("DR-9 command never completed");
        end
      end
      b_latency_min = 4;
      b_latency_max = 4;
    end
    case_end();

    case_begin("DR-10 ACK delay swept across the final write response");
    begin
      longint earliest;
      longint latest;
      earliest = 1 << 30;
      latest = -(1 << 30);

      // a slow write result lets the sweep start well before it
      b_latency_min = 16;
      b_latency_max = 16;
      for (int delay = 0; delay < 40; delay++) begin
        int c;
        ack_delay = delay;
        c = create_command(6'd10);
        void'(add_read(c, traffic_qpns[delay % 4], 64 + 32 * (delay % 3), allocate(160, 0), 1'b1));
        drain();
        if (commands[c].ack_cycle - commands[c].final_b_cycle < earliest) begin
          earliest = commands[c].ack_cycle - commands[c].final_b_cycle;
        end
        if (commands[c].ack_cycle - commands[c].final_b_cycle > latest) begin
          latest = commands[c].ack_cycle - commands[c].final_b_cycle;
        end
      end
      note($sformatf("ACK taken from %0d to %0d core cycles after the final write result", earliest, latest));
      ack_delay = 4;
      b_latency_min = 4;
      b_latency_max = 4;
    end
    case_end();

    case_begin("DR-12 short unaligned responses complete");
    begin
      for (int i = 0; i < 40; i++) begin
        void'(add_simple(traffic_qpns[i % 4], 32 * random_range(2, 14) - random_range(0, 31), random_range(1, 31)));
      end
      drain();
    end
    case_end();

    case_begin("NAK handling");
    begin
      int c[4];
      ack_auto = 1'b0;
      for (int i = 0; i < 4; i++) begin
        c[i] = add_simple(traffic_qpns[i], 200 + 64 * i, 0);
      end
      while (mirror_queue.size() != 0 || packet_queue.size() != 0 || rsp_busy || !commands[c[3]].final_mirrored) begin
        @(posedge core_clk);
      end
      wait_core(40);
      ack_queue.push_back('{psn: commands[c[1]].final_psn, syndrome: SYNDROME_SEQUENCE_NAK, due: 0});
      ack_queue.push_back('{psn: commands[c[3]].final_psn, syndrome: SYNDROME_RNR_NAK, due: 0});
      ack_queue.push_back('{psn: commands[c[3]].final_psn, syndrome: SYNDROME_RESERVED, due: 0});
      wait_core(60);
      if (!commands[c[0]].completed || commands[c[1]].completed || commands[c[2]].completed) begin
        fail("sequence NAK did not retire exactly the packets before its PSN");
      end
      ack_queue.push_back('{psn: commands[c[2]].final_psn, syndrome: SYNDROME_ACK, due: 0});
      wait_core(60);
      if (!commands[c[2]].completed || commands[c[3]].completed) begin
        fail("ACK after NAKs did not retire up to its PSN");
      end
      ack_queue.push_back('{psn: commands[c[3]].final_psn, syndrome: SYNDROME_FATAL_NAK, due: 0});
      drain();
      ack_auto = 1'b1;
    end
    case_end();

    case_begin("write response error");
    begin
      int c;
      reg_write(REG_ERR_STATUS, 32'h0000_4321);
      c = create_command(6'd11);
      void'(add_read(c, traffic_qpns[0], 5000, allocate(5000, 8), 1'b1));
      commands[c].slave_error = 1'b1;
      drain();
    end
    case_end();

    case_begin("DR-17 pass-through under back-pressure");
    pt_valid_percent = 80;
    pt_ready_percent = 30;
    wait_fabric(400);
    pt_valid_percent = 0;
    pt_ready_percent = 100;
    wait_fabric(20);
    if (pt_queue.size() != 0 || pt_transfers < 100) begin
      fail($sformatf("pass-through: %0d words out, %0d still inside", pt_transfers, pt_queue.size()));
    end
    case_end();

    case_begin("command for a tag still in flight waits");
    begin
      int first;
      int second;
      ack_auto = 1'b0;
      first = add_simple(traffic_qpns[1], 96, 0);
      while (!commands[first].final_mirrored) begin
        @(posedge core_clk);
      end
      second = create_command(6'd12);
      commands[second].tag = commands[first].tag;
      commands[second].force_send = 1'b1;
      next_tag = (next_tag + 255) % 256;
      void'(add_read(second, traffic_qpns[1], 128, allocate(128, 0), 1'b1));
      wait_core(80);
      if (commands[second].accepted) begin
        fail("a second command for a tag in flight was taken before the tag was released");
      end
      ack_auto = 1'b1;
      ack_queue.push_back('{psn: commands[first].final_psn, syndrome: SYNDROME_ACK, due: 0});
      drain();
    end
    case_end();

    case_begin("R2-5 queue-pair flush");
    begin
      bit [5:0] failed_qpn;
      int stuck[5];
      int other;
      int reused;
      int waited;
      failed_qpn = 6'd21;
      program_qp(failed_qpn, 3'd4, 24'h00_8000);

      // the first read gets one of its two packets, the others none
      for (int i = 0; i < 5; i++) begin
        stuck[i] = create_command(6'd13);
        wait_accepted(stuck[i]);
        void'(add_read(stuck[i], failed_qpn, i == 0 ? 6000 : 96, allocate(i == 0 ? 6000 : 96, 0), 1'b1));
        void'(packet_queue.pop_back());
      end
      rdd_queue[$].force_send = 1'b1;
      while (rdd_queue.size() != 0 || packet_queue.size() != 0 || rsp_busy || burst_queue.size() != 0) begin
        @(posedge core_clk);
      end

      // a read on another queue pair waits behind the fifth descriptor
      other = add_simple(traffic_qpns[2], 300, 5);
      wait_core(300);
      if (rdd_ready || commands[other].packets_accepted != 0) begin
        fail("rdd_ready not held by the fifth descriptor of a queue pair with four reads counted");
      end

      reg_write(REG_QP_FLUSH, {26'd0, failed_qpn});
      waited = 0;
      while (!commands[other].completed && waited < 2000) begin
        @(posedge core_clk);
        waited++;
      end
      if (!commands[other].completed) begin
        fail("a read on another queue pair did not complete after the flush");
      end
      foreach (stuck[i]) begin
        if (commands[stuck[i]].completed) begin
          fail("a flushed command completed before it was aborted");
        end
      end

      foreach (stuck[i]) begin
        commands[stuck[i]].aborted = 1'b1;
        commands[stuck[i]].must_fail = 1'b1;
        reg_write(REG_CMD_ABORT, {24'd0, commands[stuck[i]].tag});
      end
      drain();
      foreach (stuck[i]) begin
        if (!commands[stuck[i]].completed) begin
          fail($sformatf("aborted tag %0d did not complete", commands[stuck[i]].tag));
        end
      end

      // the queue pair starts again from its first slot
      program_qp(failed_qpn, 3'd4, 24'hff_fffe);
      reused = create_command(6'd14);
      void'(add_read(reused, failed_qpn, 9000, allocate(9000, 3), 1'b0));
      void'(add_read(reused, failed_qpn, 200, allocate(200, 0), 1'b1));
      drain();
      if (commands[reused].must_fail || !commands[reused].completed) begin
        fail("the flushed queue pair did not carry a command again");
      end
    end
    case_end();
    busy_tag_read_sent_early();
    abort_racing_final_response();
    program_qp(6'd4, 3'd4, 24'h40_0000);
    program_qp(6'd5, 3'd4, 24'hff_fffa);
    aborted_response_after_two_reuses(1);
    aborted_response_after_two_reuses(2);
    aborted_read_waiting_in_input_register();
    program_qp(6'd6, 3'd4, 24'h00_0200);
    aborted_response_outlives_four_releases(1);
    aborted_response_outlives_four_releases(2);
    read_sent_after_abort();
    aborted_tag_held_until_block_empty();
    check_status_registers();
  endtask

  // rate switch with work outstanding

  // The pause follows the Rate switch section of the integration notes, with work left inside: reads accepted
  // but not answered, mirror packets behind a low mir_tready, ACKs held back and a CQE behind a low cpl_tready.
  // Traffic resumes 16 clk_core_b cycles after rate_sel changes, the earliest that the notes allow.
  task automatic switch_with_work_outstanding(bit rate);
    longint beats_before;
    int reads_open;
    int acks_held;
    int saved_latency[3];
    case_begin($sformatf("switch to %s with work outstanding", rate ? "100G" : "200G"));
    saved_latency = '{latency_min, latency_max, latency_count};
    ack_delay = 120;
    add_mixed(32, traffic_qpns, 3000);
    beats_before = mirror_beats_total;
    while (mirror_beats_total < beats_before + 400) begin
      @(posedge core_clk);
    end

    // hold the outputs first so that the staging buffer fills, then stop the inputs between packets
    // cpl_ is held first and the mirror only once a CQE waits, because with the mirror held no command completes
    cpl_ready_percent = 0;
    for (int i = 0; i < 4000 && !cpl_tvalid; i++) begin
      @(posedge core_clk);
    end
    mirror_ready_percent = 0;
    wait_core(64);
    traffic_paused = 1'b1;
    while (rsp_tvalid || rdd_valid || cmd_valid || ack_valid || rsp_busy) begin
      @(posedge core_clk);
    end
    wait_core(32);

    reads_open = 0;
    foreach (packet_queue[i]) begin
      if (packet_queue[i].descriptor < descriptors_accepted) begin
        reads_open++;
      end
    end
    acks_held = ack_queue.size();
    note($sformatf("paused with %0d responses of accepted reads to come, %0d mirror packets held, %0d ACKs held, CQE waiting %0b",
                   reads_open, mirror_queue.size(), acks_held, cpl_tvalid));
    if (reads_open == 0 || !mir_tvalid || mirror_queue.size() == 0 || acks_held == 0 || !cpl_tvalid) begin
      fail("timing not reached: some kind of outstanding work was missing at the switch");
    end

    #(DRIVE_DELAY);
    rate_sel = rate;
    if (rate) begin
      @(negedge clk_core_b);
    end else begin
      @(negedge clk_core_a);
    end
    bench_rate_b = rate;
    repeat (16) @(posedge clk_core_b);
    mirror_ready_percent = 100;
    cpl_ready_percent = 100;
    traffic_paused = 1'b0;
    drain();
    check_status_registers();
    ack_delay = 32;

    // packets held behind mir_tready are left out of the latency figures
    {latency_min, latency_max, latency_count} = {saved_latency[0], saved_latency[1], saved_latency[2]};
    case_end();
  endtask

  // leaving test mode part way through a switch

  // A tester can park scan_clk just after moving rate_sel, so that test mode ends with the core clock mux part
  // way through a switch. In test mode the select synchronisers take scan_clk alone, so the bench knows how far
  // the switch has gone and how many clk_core_b edges it still needs.
  task automatic leave_test_mode_during_switch();
    int edges;
    int ready_edge;
    case_begin("test mode left part way through a switch to 100G");
    pt_valid_percent = 0;
    while (pt_queue.size() > 0 || pt_in_valid) begin
      @(posedge fabric_clk);
    end
    wait_core(8);
    @(posedge core_clk);
    #0.3;
    power_on_reset = 1'b1;
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    abandon_core_state();
    wait_ring(4);

    // two scan edges after the strap moves: en_a falls, and en_b's first stage has sampled en_a still high
    scan_running = 1'b0;
    @(negedge scan_clk);
    #20;
    rate_sel = 1'b1;
    #20;
    scan_running = 1'b1;
    repeat (2) @(posedge scan_clk);
    scan_running = 1'b0;
    @(negedge scan_clk);
    #40;

    @(negedge clk_core_b);
    #0.2;
    test_mode = 1'b0;
    bench_scan = 1'b0;
    bench_rate_b = 1'b1;
    core_rst_n = 1'b1;
    fabric_release_pending = 1'b1;
    ring_release_pending = 1'b1;
    pt_first_access = 1'b1;

    // en_b rises after clk_core_b edge 2 and its gate passes edge 3. The core reset synchroniser then takes
    // two core edges and the ports are ready after the third, so edge 5. A switch takes at most three
    // cycles of each rate clock, so edge 6 is the latest.
    edges = 0;
    ready_edge = -1;
    while (ready_edge < 0 && edges < 16) begin
      @(posedge clk_core_b);
      edges++;
      @(negedge clk_core_b);
      if (rsp_tready && cmd_ready && rdd_ready && ack_ready) begin
        ready_edge = edges;
      end
    end
    note($sformatf("core ports ready after clk_core_b edge %0d from the end of test mode", ready_edge));
    if (ready_edge < 5) begin
      fail($sformatf("core ports ready after clk_core_b edge %0d: the core clock ran before en_b had passed its synchroniser",
                     ready_edge));
    end else if (ready_edge > 6) begin
      fail($sformatf("core ports ready only after clk_core_b edge %0d", ready_edge));
    end

    power_on_reset = 1'b0;
    wait_core(16);
    program_block(3'd1);
    add_mixed(12, traffic_qpns, 3000);
    drain();
    check_status_registers();
    case_end();
  endtask

  // main

  initial begin
    for (int t = 0; t < 256; t++) begin
      tag_owner[t] = -1;
      tag_waiting[t] = -1;
    end
    for (int q = 0; q < 64; q++) begin
      model_pmtu[q] = 4096;
      model_epsn[q] = '0;
      model_epsn_known[q] = 1'b0;
      model_in_read[q] = 1'b0;
      model_drops[q] = 0;
      transport_psn[q] = '0;
    end
    void'($value$plusargs("test=%s", test_name));
    random_state = 32'h2545_f491 ^ {test_name.len(), 24'h5a5a5a};
    for (int i = 0; i < test_name.len(); i++) begin
      random_state = random_state * 32'd31 + 32'(test_name[i]);
    end
    if (random_state == 0) begin
      random_state = 32'h1;
    end
    note($sformatf("core_a period %0.6f ns", core_a_period));
    case (test_name)
      "workload": run_workload();
      "rate_switch": run_rate_switch();
      "core_reset": run_core_reset();
      "fabric_reset": run_fabric_reset();
      "ring_reset": run_ring_reset();
      "mode_100g": run_100g();
      "backpressure": run_backpressure();
      "short_unaligned": run_short_unaligned();
      "passthrough": run_passthrough();
      "ring_access": run_ring_access();
      "review_a": run_review_a();
      "review_b": run_review_b();
      default: fail($sformatf("no run named %s", test_name));
    endcase
    finish_test();
  end

  initial begin
    #(400us);
    fail("watchdog: the run did not finish within 400 us");
    report_outstanding();
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
