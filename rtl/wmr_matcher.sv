module wmr_matcher (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic [255:0] rsp_tdata,
  /* verilator lint_off UNUSEDSIGNAL */
  // framing comes from rsp_len and rsp_tlast, so the keep bits are not used
  input  logic [31:0]  rsp_tkeep,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         rsp_tlast,
  input  logic         rsp_tvalid,
  output logic         rsp_tready,
  input  logic [5:0]   rsp_qpn,
  input  logic [23:0]  rsp_psn,
  input  logic [1:0]   rsp_opcode,
  input  logic [12:0]  rsp_len,
  input  logic         rdd_valid,
  output logic         rdd_ready,
  input  logic [5:0]   rdd_qpn,
  input  logic [23:0]  rdd_psn,
  input  logic [7:0]   rdd_tag,
  input  logic [30:0]  rdd_offset,
  input  logic         rdd_last,
  input  logic         read_hold,
  input  logic [511:0] tag_generation,
  input  logic [255:0] tag_valid,
  output logic         oos_valid,
  output logic [5:0]   oos_qpn,
  output logic [23:0]  oos_psn,
  output logic [23:0]  oos_expected,
  output logic         m_valid,
  input  logic         m_ready,
  output logic [255:0] m_data,
  output logic [31:0]  m_keep,
  output logic         m_first,
  output logic         m_last,
  output logic [30:0]  m_offset,
  output logic [12:0]  m_len,
  output logic [9:0]   m_tag,
  output logic         m_cmd_last,
  input  logic         qp_flush_valid,
  input  logic [5:0]   qp_flush_qpn,
  input  logic         mreg_req,
  input  logic         reg_write,
  input  logic [9:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         mreg_ack,
  output logic [31:0]  mreg_rdata,
  output logic         busy
);

  localparam int QPS = 64;
  localparam int BEAT_BITS = 303;

  typedef enum logic [1:0] {
    REG_IDLE,
    REG_LOCAL,
    REG_CTX_WAIT,
    REG_CTX_CAPTURE
  } reg_state_t;

  reg_state_t  reg_state;
  logic [9:0]  request_addr;
  logic        request_write;
  logic [31:0] request_wdata;
  logic [5:0]  request_qpn_local;
  logic [5:0]  request_qpn;
  logic        epsn_write;
  logic        read_waited;
  logic        epsn_read_forced;

  // per-QP state
  logic [23:0] expected_psn [QPS];
  logic        in_read [QPS];
  logic [1:0]  head [QPS];
  logic [2:0]  count [QPS];

  // response input
  logic                 packet_start;
  logic [BEAT_BITS-1:0] rsp_word;
  logic                 s1_valid;
  logic                 s1_ready;
  logic [BEAT_BITS-1:0] s1_word;
  logic [255:0]         s1_data;
  logic                 s1_last;
  logic                 s1_first;
  logic [5:0]           s1_qpn;
  logic [23:0]          s1_psn;
  logic [1:0]           s1_opcode;
  logic [12:0]          s1_len;

  assign rsp_word = {rsp_len, rsp_opcode, rsp_psn, rsp_qpn, packet_start, rsp_tlast, rsp_tdata};

  always_ff @(posedge clk) begin
    if (rst) begin
      packet_start <= 1'b1;
    end else if (rsp_tvalid && rsp_tready) begin
      packet_start <= rsp_tlast;
    end
  end

  wmr_matcher_skid #(
    .WIDTH (BEAT_BITS)
  ) u_rsp_skid (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .in_valid  (rsp_tvalid),
    .in_ready  (rsp_tready),
    .in_data   (rsp_word),
    .out_valid (s1_valid),
    .out_ready (s1_ready),
    .out_data  (s1_word)
  );

  assign {s1_len, s1_opcode, s1_psn, s1_qpn, s1_first, s1_last, s1_data} = s1_word;

  // pipeline advance
  // a first beat waits in stage 1 while the previous first beat is evaluated,
  // because head, count and in-read are not forwarded
  logic flow;
  logic s1_leave;
  logic lookup;
  logic lookup_select;
  logic s2_valid;
  logic s2_fresh;

  assign flow = ~m_valid | m_ready;
  assign s1_ready = flow & ~(s1_first & (s2_fresh | epsn_read_forced));
  assign s1_leave = s1_valid & s1_ready;
  assign lookup = s1_leave & s1_first;

  // stage 1 state reads
  // register reads of an expected PSN share this multiplexer, and only first
  // beats use its value. The select comes from flops so that m_ready and the
  // reset stay off the read path, and a read that finds a first beat waiting
  // twice blocks it for one cycle.
  logic [23:0] s1_expected;
  logic        s1_in_read;
  logic [1:0]  s1_head;
  logic        s1_count_zero;

  assign lookup_select = s1_valid & s1_first & ~s2_fresh & ~epsn_read_forced;
  assign s1_expected = expected_psn[lookup_select ? s1_qpn : request_qpn_local];
  assign s1_in_read = in_read[s1_qpn];
  assign s1_head = head[s1_qpn];
  assign s1_count_zero = count[s1_qpn] == 3'd0;

  // read descriptor input
  logic        desc_valid;
  logic [5:0]  desc_qpn;
  logic [63:0] desc_word;
  logic [65:0] desc_entry;
  logic        desc_push;
  logic        desc_blocked;
  logic        desc_load;
  logic        desc_valid_next;
  logic [5:0]  desc_qpn_next;
  logic [2:0]  desc_count;
  logic [2:0]  desc_count_next;
  logic [1:0]  desc_slot;
  logic        desc_clk;
  logic        desc_flushed;
  logic        flush_pending;
  logic        flush_repeat;
  logic [5:0]  flush_qpn;

  logic        queue_head_valid;
  logic [7:0]  queue_head_key;
  logic [65:0] queue_head_word;
  logic [2:0]  queue_occupancy;
  logic        queue_hit;
  logic [65:0] queue_hit_word;
  logic        install;

  assign desc_count = count[desc_qpn];
  assign desc_blocked = queue_occupancy[2] | desc_count[2];
  assign desc_push = desc_valid & ~desc_blocked;
  assign desc_slot = head[desc_qpn] + desc_count[1:0];
  assign desc_load = rdd_valid & rdd_ready;
  assign desc_valid_next = desc_load | (desc_valid & desc_blocked);
  assign desc_qpn_next = desc_load ? rdd_qpn : desc_qpn;
  assign desc_flushed = flush_pending & (desc_qpn == flush_qpn);

  // rdd_ready is registered, so it is set from next-state counts that leave out
  // this cycle's retires and installs and can fall a cycle early
  always_comb begin
    desc_count_next = count[desc_qpn_next];
    if (desc_push && desc_qpn == desc_qpn_next) begin
      desc_count_next = desc_count_next + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      desc_valid <= 1'b0;
      rdd_ready <= 1'b0;
    end else begin
      desc_valid <= desc_load | (desc_valid & desc_blocked & ~desc_flushed);
      rdd_ready <= ~((queue_occupancy + {2'b0, desc_push} >= 3'd4)
                     | (desc_valid_next & desc_count_next[2])
                     | read_hold);
    end
  end

  wmr_clock_gate u_desc_gate (
    .clk         (clk),
    .enable      (desc_load),
    .test_enable (scan_en),
    .gated_clk   (desc_clk)
  );

  always_ff @(posedge desc_clk) begin
    desc_qpn <= rdd_qpn;
    desc_word <= {rdd_psn, rdd_offset, rdd_tag, rdd_last};
  end

  // generation at the transfer
  // A read takes the generation of the command that holds its tag as its
  // descriptor transfers. A read whose tag is free at the transfer belongs to
  // the command released last, since a command's reads transfer after its own
  // descriptor and before the next command with the tag is taken, so it takes
  // the generation before the tag's present one. The value is selected from
  // the registered tag one cycle later to keep the 256-way select off the
  // rdd_tag path; it is the same then, because a release in between clears
  // the tag and steps its generation in the same edge, and an install in
  // between would need a command taken after this read.
  logic       desc_fresh;
  logic [1:0] desc_tag_generation;
  logic       desc_tag_valid;
  logic [1:0] desc_generation;
  logic [1:0] desc_generation_held;

  always_ff @(posedge clk) begin
    if (rst) begin
      desc_fresh <= 1'b0;
    end else begin
      desc_fresh <= desc_load;
    end
  end

  assign desc_tag_generation = {tag_generation[{1'b1, desc_word[8:1]}], tag_generation[{1'b0, desc_word[8:1]}]};
  assign desc_tag_valid = tag_valid[desc_word[8:1]];
  assign desc_generation = ~desc_fresh ? desc_generation_held
                           : desc_tag_valid ? desc_tag_generation : desc_tag_generation - 2'd1;

  always_ff @(posedge clk) begin
    if (desc_fresh) begin
      desc_generation_held <= desc_generation;
    end
  end

  assign desc_entry = {desc_generation, desc_word};

  wmr_matcher_install_queue u_install_queue (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .push        (desc_push),
    .push_key    ({desc_qpn, desc_slot}),
    .push_word   (desc_entry),
    .pop         (install),
    .head_valid  (queue_head_valid),
    .head_key    (queue_head_key),
    .head_word   (queue_head_word),
    .occupancy   (queue_occupancy),
    .lookup_key  ({s1_qpn, s1_head}),
    .lookup_hit  (queue_hit),
    .lookup_word (queue_hit_word)
  );

  // read tracking
  logic [63:0] track_rdata;
  logic [1:0]  track_generation [256];
  logic [1:0]  track_generation_q;

  assign install = ~lookup & queue_head_valid;

  // the generation has no room in the memory word and is kept in flops
  // beside it, read in the same cycle as the memory
  always_ff @(posedge clk) begin
    if (install) begin
      track_generation[queue_head_key] <= queue_head_word[65:64];
    end
    track_generation_q <= track_generation[{s1_qpn, s1_head}];
  end

  wmr_sram_256x64 u_track (
    .clk   (clk),
    .ce    (lookup | queue_head_valid),
    .we    (~lookup),
    .addr  (lookup ? {s1_qpn, s1_head} : queue_head_key),
    .wdata (queue_head_word[63:0]),
    .rdata (track_rdata)
  );

  // stage 2
  logic         s2_clk;
  logic [255:0] s2_data;
  logic         s2_last;
  logic         s2_first;
  logic [5:0]   s2_qpn;
  logic [23:0]  s2_psn;
  logic [1:0]   s2_opcode;
  logic [12:0]  s2_len;
  logic [23:0]  s2_expected;
  logic         s2_in_read;
  logic         s2_count_zero;
  logic         s2_bypass;
  logic [65:0]  s2_bypass_word;
  logic [QPS-1:0] s1_select;
  logic [QPS-1:0] s2_select;

  always_comb begin
    for (int q = 0; q < QPS; q++) begin
      s1_select[q] = s1_qpn == 6'(q);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
      s2_fresh <= 1'b0;
    end else begin
      if (flow) begin
        s2_valid <= s1_leave;
      end
      s2_fresh <= lookup;
    end
  end

  wmr_clock_gate u_s2_gate (
    .clk         (clk),
    .enable      (s1_leave),
    .test_enable (scan_en),
    .gated_clk   (s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    s2_data <= s1_data;
    s2_last <= s1_last;
    s2_first <= s1_first;
    s2_qpn <= s1_qpn;
    s2_psn <= s1_psn;
    s2_opcode <= s1_opcode;
    s2_len <= s1_len;
    s2_expected <= s1_expected;
    s2_in_read <= s1_in_read;
    s2_count_zero <= s1_count_zero;
    s2_bypass <= queue_hit;
    s2_bypass_word <= queue_hit_word;
    s2_select <= s1_select;
  end

  // evaluation
  // a first beat is evaluated in the cycle after its lookup even when stalled,
  // because later accesses change the memory outputs, and the response
  // registers keep the results until the beat moves on
  logic [255:0] ctx_rdata;
  logic         buffer_valid;
  logic [5:0]   buffer_qpn;
  logic [255:0] buffer_row;

  logic [65:0]  read_word;
  logic [23:0]  read_first_psn;
  logic [30:0]  read_offset;
  logic [1:0]   read_generation;
  logic [7:0]   read_index;
  logic [9:0]   read_tag;
  logic         read_last;
  logic         first_or_only;
  logic         ends_read;
  logic         head_psn_met;
  logic         rule_met;
  logic         accepted;
  logic         dropped;
  logic         retire;
  logic [23:0]  packet_index;
  logic [5:0]   row_qpn;
  logic [255:0] ctx_row;
  logic [31:0]  drop_count;

  assign read_word = s2_bypass ? s2_bypass_word : {track_generation_q, track_rdata};
  assign {read_generation, read_first_psn, read_offset, read_index, read_last} = read_word;
  assign read_tag = {read_generation, read_index};

  assign first_or_only = s2_opcode[0] == s2_opcode[1];
  assign ends_read = s2_opcode[1];
  assign head_psn_met = s2_bypass ? s2_psn == s2_bypass_word[63:40]
                                  : s2_psn == track_rdata[63:40];
  assign rule_met = (first_or_only & ~s2_in_read) ? head_psn_met
                                                  : (s2_psn == s2_expected);
  assign accepted = s2_fresh & ~s2_count_zero & rule_met;
  assign dropped = s2_fresh & ~(~s2_count_zero & rule_met);
  assign retire = accepted & ends_read;
  assign packet_index = s2_psn - read_first_psn;

  // a pending context write for the same QP is newer than the row just read
  assign row_qpn = (reg_state == REG_CTX_CAPTURE) ? request_qpn : s2_qpn;
  assign ctx_row = (buffer_valid && buffer_qpn == row_qpn) ? buffer_row : ctx_rdata;
  assign drop_count = ctx_row[63:32] + 32'd1;

  // per-QP state update
  // a register write of an expected PSN waits for a cycle without an evaluation
  // so that both share one write value
  logic [23:0]    epsn_value;
  logic [QPS-1:0] epsn_load;

  assign epsn_value = s2_fresh ? s2_psn + 24'd1 : request_wdata[23:0];

  always_comb begin
    for (int q = 0; q < QPS; q++) begin
      epsn_load[q] = (accepted && s2_select[q]) || (epsn_write && request_qpn_local == 6'(q));
    end
  end

  // expected PSNs have no reset value and are set up by register writes
  always_ff @(posedge clk) begin
    for (int q = 0; q < QPS; q++) begin
      if (epsn_load[q]) begin
        expected_psn[q] <= epsn_value;
      end
    end
  end

  // queue-pair flush
  // The request is registered and clears the queue pair like a reset in two
  // successive cycles, so that the evaluation of a response looked up just
  // before the first is undone and no lookup is held off. Descriptors of the
  // queue pair left in the install queue are no longer counted and never match.
  logic [QPS-1:0] flush_select;

  always_ff @(posedge clk) begin
    if (rst) begin
      flush_pending <= 1'b0;
      flush_repeat <= 1'b0;
    end else begin
      flush_pending <= qp_flush_valid;
      flush_repeat <= flush_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (qp_flush_valid) begin
      flush_qpn <= qp_flush_qpn;
    end
  end

  assign flush_select = {QPS{flush_pending | flush_repeat}} & (QPS'(1) << flush_qpn);

  always_ff @(posedge clk) begin
    for (int q = 0; q < QPS; q++) begin
      if (rst || flush_select[q]) begin
        in_read[q] <= 1'b0;
        head[q] <= '0;
        count[q] <= '0;
      end else begin
        if (accepted && s2_select[q]) begin
          in_read[q] <= ~ends_read;
        end
        if (retire && s2_select[q]) begin
          head[q] <= head[q] + 2'd1;
        end
        count[q] <= count[q] + {2'b0, desc_push && desc_qpn == 6'(q)}
                             - {2'b0, retire && s2_select[q]};
      end
    end
  end

  // out-of-sequence flag
  always_ff @(posedge clk) begin
    if (rst) begin
      oos_valid <= 1'b0;
    end else begin
      oos_valid <= dropped;
    end
  end

  always_ff @(posedge clk) begin
    if (dropped) begin
      oos_qpn <= s2_qpn;
      oos_psn <= s2_psn;
      oos_expected <= (s2_in_read | s2_count_zero) ? s2_expected : read_first_psn;
    end
  end

  // response registers
  logic        response_clk;
  logic        response_accept;
  logic [23:0] response_index;
  logic [30:0] response_offset;
  logic [9:0]  response_tag;
  logic        response_cmd_last;
  logic [2:0]  response_pmtu;

  wmr_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (s2_fresh),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_accept <= accepted;
    response_index <= packet_index;
    response_offset <= read_offset;
    response_tag <= read_tag;
    response_cmd_last <= read_last & ends_read;
    response_pmtu <= ctx_row[2:0];
  end

  // stage 3
  logic         s3_valid;
  logic         s3_clk;
  logic [255:0] s3_data;
  logic         s3_first;
  logic         s3_last;
  logic [12:0]  s3_len;
  logic [23:0]  s3_index;
  logic [30:0]  s3_offset;
  logic [9:0]   s3_tag;
  logic         s3_cmd_last;
  logic [2:0]   s3_pmtu;

  always_ff @(posedge clk) begin
    if (rst) begin
      s3_valid <= 1'b0;
    end else if (flow) begin
      s3_valid <= s2_valid & (s2_fresh ? accepted : response_accept);
    end
  end

  wmr_clock_gate u_s3_gate (
    .clk         (clk),
    .enable      (flow & s2_valid),
    .test_enable (scan_en),
    .gated_clk   (s3_clk)
  );

  always_ff @(posedge s3_clk) begin
    s3_data <= s2_data;
    s3_first <= s2_first;
    s3_last <= s2_last;
    s3_len <= s2_len;
    s3_index <= s2_fresh ? packet_index : response_index;
    s3_offset <= s2_fresh ? read_offset : response_offset;
    s3_tag <= s2_fresh ? read_tag : response_tag;
    s3_cmd_last <= s2_fresh ? read_last & ends_read : response_cmd_last;
    s3_pmtu <= s2_fresh ? ctx_row[2:0] : response_pmtu;
  end

  // destination offset and byte enables
  logic [2:0]  pmtu_shift;
  logic [30:0] stride;
  logic [30:0] destination;
  logic [31:0] beat_keep;

  assign pmtu_shift = s3_pmtu[2] ? 3'd4 : {1'b0, s3_pmtu[1:0]};
  assign stride = 31'({s3_index, 8'b0} << pmtu_shift);
  assign destination = s3_offset + stride;
  assign beat_keep = (s3_last && s3_len[4:0] != 5'd0) ? ~(32'hFFFF_FFFF << s3_len[4:0])
                                                      : 32'hFFFF_FFFF;

  // output register
  logic out_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      m_valid <= 1'b0;
    end else if (flow) begin
      m_valid <= s3_valid;
    end
  end

  wmr_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (flow & s3_valid),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    m_data <= s3_data;
    m_keep <= beat_keep;
    m_first <= s3_first;
    m_last <= s3_last;
    m_offset <= destination;
    m_len <= s3_len;
    m_tag <= s3_tag;
    m_cmd_last <= s3_cmd_last;
  end

  // register requests
  logic         request_is_epsn;
  logic         local_done;
  logic         ctx_read;
  logic [2:0]   request_word;
  logic [31:0]  capture_word;
  logic [255:0] buffer_next;
  logic         buffer_issue;
  logic         buffer_free;
  logic         drop_load;
  logic         register_load;

  assign request_is_epsn = request_addr[9:6] == 4'b0100;
  assign request_qpn_local = request_addr[5:0];
  assign request_qpn = request_addr[8:3];
  assign request_word = request_addr[2:0];
  assign local_done = reg_state == REG_LOCAL && (request_write ? !s2_fresh : !lookup_select);
  assign epsn_write = local_done && request_is_epsn && request_write;
  assign epsn_read_forced = reg_state == REG_LOCAL && !request_write && read_waited;

  // register accesses take the context port after lookups and pending writes
  assign buffer_issue = ~lookup & buffer_valid;
  assign ctx_read = ~lookup & ~buffer_valid & (reg_state == REG_CTX_WAIT);

  assign capture_word = ctx_row[{request_word, 5'b0} +: 32];

  // a write that finds the buffer held for another QP reads the row again later
  assign buffer_free = ~buffer_valid | buffer_issue | (buffer_qpn == request_qpn);
  assign register_load = reg_state == REG_CTX_CAPTURE && request_write && buffer_free;
  assign drop_load = dropped;

  always_ff @(posedge clk) begin
    if (rst) begin
      reg_state <= REG_IDLE;
      mreg_ack <= 1'b0;
      read_waited <= 1'b0;
    end else begin
      mreg_ack <= 1'b0;
      read_waited <= reg_state == REG_LOCAL && !request_write && !local_done;
      case (reg_state)
        REG_IDLE: begin
          if (mreg_req) begin
            reg_state <= reg_addr[9] ? REG_CTX_WAIT : REG_LOCAL;
          end
        end
        REG_LOCAL: begin
          if (local_done) begin
            mreg_ack <= 1'b1;
            reg_state <= REG_IDLE;
          end
        end
        REG_CTX_WAIT: begin
          if (ctx_read) begin
            reg_state <= REG_CTX_CAPTURE;
          end
        end
        REG_CTX_CAPTURE: begin
          if (!request_write || buffer_free) begin
            mreg_ack <= 1'b1;
            reg_state <= REG_IDLE;
          end else begin
            reg_state <= REG_CTX_WAIT;
          end
        end
        default: begin
          reg_state <= REG_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (reg_state == REG_IDLE && mreg_req) begin
      request_addr <= reg_addr;
      request_write <= reg_write;
      request_wdata <= reg_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (local_done) begin
      mreg_rdata <= request_is_epsn ? {8'b0, s1_expected} : 32'b0;
    end else if (reg_state == REG_CTX_CAPTURE) begin
      mreg_rdata <= capture_word;
    end
  end

  // context write buffer
  logic buffer_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_valid <= 1'b0;
    end else if (drop_load || register_load) begin
      buffer_valid <= 1'b1;
    end else if (buffer_issue) begin
      buffer_valid <= 1'b0;
    end
  end

  wmr_clock_gate u_buffer_gate (
    .clk         (clk),
    .enable      (drop_load | register_load),
    .test_enable (scan_en),
    .gated_clk   (buffer_clk)
  );

  // a drop only loads in an evaluation cycle and a register write never does
  always_comb begin
    buffer_next = ctx_row;
    if (s2_fresh) begin
      buffer_next[63:32] = drop_count;
    end else begin
      for (int word = 0; word < 8; word++) begin
        if (request_word == 3'(word)) begin
          buffer_next[word*32 +: 32] = request_wdata;
        end
      end
    end
  end

  always_ff @(posedge buffer_clk) begin
    buffer_qpn <= s2_fresh ? s2_qpn : request_qpn;
    buffer_row <= buffer_next;
  end

  // QP contexts
  wmr_sram_64x256 u_context (
    .clk   (clk),
    .ce    (lookup | buffer_valid | ctx_read),
    .we    (buffer_issue),
    .addr  (lookup ? s1_qpn : (buffer_valid ? buffer_qpn : request_qpn)),
    .wdata (buffer_row),
    .rdata (ctx_rdata)
  );

  // a response beat is held from its rsp_ transfer until it leaves on m_ or is dropped
  assign busy = s1_valid | s2_valid | s3_valid | m_valid;

  // invariants
  // reset_seen starts at zero so that the checks wait for the first reset, not for random start values.
  // it has no load outside the assertions, so synthesis removes it with them.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_seen && !rst) begin
      assert (!(drop_load && register_load));
      assert (!(lookup && s2_fresh));
      assert (!(lookup && !lookup_select));
      assert (!(retire && count[s2_qpn] == 3'd0 && !flush_select[s2_qpn]));
      assert (!(desc_load && desc_valid && desc_blocked));
      assert (!(reg_state == REG_CTX_CAPTURE && s2_fresh));
    end
  end

endmodule
