module wmr_placement #(
  parameter int FABRIC_FIFO_DEPTH = 5
) (
  input  logic clk,
  input  logic rst,
  input  logic fabric_clk,
  input  logic fabric_rst,
  input  logic core_side_fabric_rst,
  input  logic fabric_side_core_rst,
  input  logic scan_en,
  input  logic m_valid,
  output logic place_ready,
  input  logic m_ready,
  input  logic [255:0] m_data,
  input  logic [31:0] m_keep,
  input  logic m_first,
  input  logic m_last,
  input  logic [30:0] m_offset,
  input  logic [12:0] m_len,
  input  logic [9:0] m_tag,
  input  logic m_cmd_last,
  output logic final_burst_valid,
  output logic [9:0] final_burst_tag,
  output logic bresp_valid,
  output logic [9:0] bresp_tag,
  output logic bresp_cmd_last,
  output logic bresp_error,
  output logic fabric_reset_event,
  output logic axi_awvalid,
  input  logic axi_awready,
  output logic [30:0] axi_awaddr,
  output logic [7:0] axi_awlen,
  output logic axi_wvalid,
  input  logic axi_wready,
  output logic [255:0] axi_wdata,
  output logic [31:0] axi_wstrb,
  output logic axi_wlast,
  input  logic axi_bvalid,
  output logic axi_bready,
  input  logic [1:0] axi_bresp,
  output logic busy
);

  localparam int WORD_WIDTH = 256 + 32 + 32 + 5;
  // a held window is given up after this many core cycles without a beat
  localparam int HOLD_LIMIT = 16;
  localparam int BURST_WIDTH = 26 + 8 + 10 + 1;
  localparam int RESULT_WIDTH = 10 + 1 + 1;

  logic core_clear;
  logic fabric_clear;
  logic core_side_return;
  logic fabric_side_return;
  logic core_waiting_q;
  logic core_returned_q;
  logic fabric_waiting_q;
  logic fabric_returned_q;

  logic beat_fire;
  logic in_response_q;
  logic in_response_next;
  logic discard_q;
  logic discarding;

  logic [4:0] lane_offset;
  logic [12:0] page_end;
  logic crosses_page;
  logic [7:0] total_beats;
  logic [7:0] first_beats;
  logic [7:0] second_beats;
  logic [4:0] last_lane;
  logic [5:0] last_lane_end;
  logic extra_beat;
  logic [25:0] start_block;
  logic [7:0] placed_beats;
  logic split;

  logic hold_q;
  logic [30:0] hold_end_q;
  logic [9:0] hold_tag_q;
  logic [4:0] hold_idle_q;
  logic carry_in;
  logic hold_out;
  logic beat_push;
  logic flush_push;
  logic flush_fire;
  logic [255:0] rotated_data;
  logic [31:0] rotated_keep;
  logic [31:0] upper_lanes;
  logic [31:0] beat_strobe;
  logic [31:0] wrap_strobe;
  logic [BURST_WIDTH-1:0] first_burst;
  logic [BURST_WIDTH-1:0] second_burst;

  logic second_pending_q;
  logic [BURST_WIDTH-1:0] second_burst_q;

  logic word_push;
  logic word_ready;
  logic burst_push;
  logic burst_ready;
  logic burst_fire;
  logic [BURST_WIDTH-1:0] burst_data;

  logic fabric_rst_seen_q;
  logic fabric_reset_rise;
  logic fabric_reset_event_q;
  logic void_valid_q;
  logic [9:0] void_tag_q;

  logic final_burst_valid_q;
  logic [9:0] final_burst_tag_q;

  logic result_rd_valid;
  logic result_rd_ready;
  logic [RESULT_WIDTH-1:0] result_rd_data;
  logic bresp_valid_q;
  logic [9:0] bresp_tag_q;
  logic bresp_cmd_last_q;
  logic bresp_error_q;
  logic [5:0] outstanding_q;

  logic fabric_word_valid;
  logic fabric_word_ready;
  logic [WORD_WIDTH-1:0] fabric_word;
  logic fabric_burst_valid;
  logic fabric_burst_ready;
  logic [BURST_WIDTH-1:0] fabric_burst;
  logic fabric_result_valid;
  logic fabric_result_ready;
  logic fabric_result_tag_last;
  logic fabric_result_error;
  logic [9:0] fabric_result_tag;

  // each side of a fifo stays clear while either domain is in reset
  // after its own reset a side also stays clear until the other side's clear has come back through a second
  // synchroniser and ended, because after a reset of a few cycles it would otherwise read the other side's pointer
  // from before the reset and take a stale word, burst or result
  wmr_sync #(.WIDTH(1)) core_clear_return (
    .clk(clk),
    .d(fabric_side_core_rst),
    .q(core_side_return)
  );

  wmr_sync #(.WIDTH(1)) fabric_clear_return (
    .clk(fabric_clk),
    .d(core_side_fabric_rst),
    .q(fabric_side_return)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      core_waiting_q <= 1'b1;
      core_returned_q <= 1'b0;
    end else if (core_side_return) begin
      core_returned_q <= 1'b1;
    end else if (core_returned_q) begin
      core_waiting_q <= 1'b0;
    end
  end

  always_ff @(posedge fabric_clk) begin
    if (fabric_rst) begin
      fabric_waiting_q <= 1'b1;
      fabric_returned_q <= 1'b0;
    end else if (fabric_side_return) begin
      fabric_returned_q <= 1'b1;
    end else if (fabric_returned_q) begin
      fabric_waiting_q <= 1'b0;
    end
  end

  assign core_clear = rst || core_side_fabric_rst || core_waiting_q;
  assign fabric_clear = fabric_rst || fabric_side_core_rst || fabric_waiting_q;

  // response framing
  assign beat_fire = m_valid && m_ready;
  assign in_response_next = beat_fire ? !m_last : in_response_q;

  // after a fabric reset the rest of the interrupted response is accepted
  // and dropped, so the staging path keeps its beats
  assign discarding = (discard_q || core_side_fabric_rst) && in_response_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_response_q <= 1'b0;
      discard_q <= 1'b0;
    end else begin
      in_response_q <= in_response_next;
      discard_q <= (discard_q || core_side_fabric_rst) && in_response_next;
    end
  end

  // a new response needs a free aw entry and no second burst waiting
  assign place_ready = !rst && (discarding || (word_ready && (in_response_q || (burst_ready && !second_pending_q))));

  // carried windows
  // A response whose last word spills into a partly filled window holds that
  // window on the fabric side, unless it ends its command. The next response
  // continues it when it has the same tag, starts at the held response's end
  // and reaches past the held window: its first word then completes the held
  // window, which stays the last beat of the held response's burst, and its
  // own bursts start at the window after it. Any other first beat, or
  // HOLD_LIMIT cycles without a beat, gives the window up as a beat of its
  // own (a flush word). The fabric side keeps the held window's lanes in its
  // remainder register.
  assign carry_in = hold_q && m_first && m_tag == hold_tag_q && m_offset == hold_end_q && total_beats != 8'd1;
  assign hold_out = m_last && extra_beat && !m_cmd_last;
  assign beat_push = beat_fire && !discarding;
  assign flush_push = hold_q && hold_idle_q == 5'(HOLD_LIMIT) && !beat_fire;
  assign flush_fire = flush_push && word_ready;

  always_ff @(posedge clk) begin
    if (core_clear) begin
      hold_q <= 1'b0;
      hold_idle_q <= '0;
    end else begin
      if (beat_push) begin
        hold_q <= hold_out;
      end else if (flush_fire) begin
        hold_q <= 1'b0;
      end
      if (!hold_q || beat_fire) begin
        hold_idle_q <= '0;
      end else if (hold_idle_q != 5'(HOLD_LIMIT)) begin
        hold_idle_q <= hold_idle_q + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (beat_fire && m_first) begin
      hold_end_q <= m_offset + 31'(m_len);
      hold_tag_q <= m_tag;
    end
  end

  // burst split at the 4 KB boundary
  assign lane_offset = m_offset[4:0];
  assign page_end = {1'b0, m_offset[11:0]} + m_len;
  assign crosses_page = page_end[12] && page_end[11:0] != 12'd0;
  assign total_beats = 8'((13'(lane_offset) + m_len + 13'd31) >> 5);
  // a continuing response starts one window later; when the held window is
  // the last of its page, the rest of the response lies in the next page
  assign start_block = m_offset[30:5] + 26'(carry_in);
  assign placed_beats = total_beats - 8'(carry_in);
  assign split = crosses_page && !(carry_in && &m_offset[11:5]);
  assign first_beats = split ? 8'd128 - {1'b0, start_block[6:0]} : placed_beats;
  assign second_beats = placed_beats - first_beats;
  assign last_lane = m_len[4:0] - 5'd1;
  assign last_lane_end = {1'b0, lane_offset} + {1'b0, last_lane};
  assign extra_beat = last_lane_end >= 6'd32;

  assign first_burst = {start_block, first_beats - 8'd1, m_tag, m_cmd_last && !split};
  assign second_burst = {m_offset[30:12] + 19'd1, 7'd0, second_beats - 8'd1, m_tag, m_cmd_last};

  always_ff @(posedge clk) begin
    if (core_clear) begin
      second_pending_q <= 1'b0;
    end else if (beat_fire && m_first) begin
      second_pending_q <= split;
    end else if (burst_fire) begin
      second_pending_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_fire && m_first) begin
      second_burst_q <= second_burst;
    end
  end

  // rotate before the fifo, so the fabric side only picks each lane from
  // the word or from the previous word
  always_comb begin
    rotated_data = m_data;
    rotated_keep = m_keep;
    for (int s = 0; s < 5; s++) begin
      if (lane_offset[s]) begin
        rotated_data = (rotated_data << (8 << s)) | (rotated_data >> (256 - (8 << s)));
        rotated_keep = (rotated_keep << (1 << s)) | (rotated_keep >> (32 - (1 << s)));
      end
    end
  end

  // lanes below the offset wrapped round and belong to the next beat
  always_comb begin
    for (int i = 0; i < 32; i++) begin
      upper_lanes[i] = 5'(i) >= lane_offset;
    end
  end

  assign beat_strobe = rotated_keep & upper_lanes;
  assign wrap_strobe = rotated_keep & ~upper_lanes;

  // fifo writes
  assign word_push = beat_push || flush_push;
  assign burst_push = second_pending_q || (beat_fire && m_first);
  assign burst_data = second_pending_q ? second_burst_q : first_burst;
  assign burst_fire = burst_push && burst_ready;

  wmr_async_fifo #(.WIDTH(WORD_WIDTH), .DEPTH(FABRIC_FIFO_DEPTH)) word_fifo (
    .wr_clk(clk),
    .wr_rst(core_clear),
    .wr_valid(word_push),
    .wr_ready(word_ready),
    .wr_data({rotated_data, beat_strobe, wrap_strobe, m_last, extra_beat, hold_out, carry_in, !beat_fire}),
    .rd_clk(fabric_clk),
    .rd_rst(fabric_clear),
    .rd_valid(fabric_word_valid),
    .rd_ready(fabric_word_ready),
    .rd_data(fabric_word),
    .scan_en(scan_en)
  );

  wmr_async_fifo #(.WIDTH(BURST_WIDTH), .DEPTH(4)) burst_fifo (
    .wr_clk(clk),
    .wr_rst(core_clear),
    .wr_valid(burst_push),
    .wr_ready(burst_ready),
    .wr_data(burst_data),
    .rd_clk(fabric_clk),
    .rd_rst(fabric_clear),
    .rd_valid(fabric_burst_valid),
    .rd_ready(fabric_burst_ready),
    .rd_data(fabric_burst),
    .scan_en(scan_en)
  );

  wmr_async_fifo #(.WIDTH(RESULT_WIDTH), .DEPTH(4)) result_fifo (
    .wr_clk(fabric_clk),
    .wr_rst(fabric_clear),
    .wr_valid(fabric_result_valid),
    .wr_ready(fabric_result_ready),
    .wr_data({fabric_result_tag, fabric_result_tag_last, fabric_result_error}),
    .rd_clk(clk),
    .rd_rst(core_clear),
    .rd_valid(result_rd_valid),
    .rd_ready(result_rd_ready),
    .rd_data(result_rd_data),
    .scan_en(scan_en)
  );

  // fabric side
  wmr_axi_master axi_master (
    .clk(fabric_clk),
    .rst(fabric_rst),
    .core_rst(fabric_side_core_rst),
    .scan_en(scan_en),
    .word_valid(fabric_word_valid),
    .word_ready(fabric_word_ready),
    .word_data(fabric_word[WORD_WIDTH-1 -: 256]),
    .word_strobe(fabric_word[68:37]),
    .word_wrap_strobe(fabric_word[36:5]),
    .word_last(fabric_word[4]),
    .word_extra(fabric_word[3]),
    .word_hold(fabric_word[2]),
    .word_merge(fabric_word[1]),
    .word_flush(fabric_word[0]),
    .burst_valid(fabric_burst_valid),
    .burst_ready(fabric_burst_ready),
    .burst_block(fabric_burst[44:19]),
    .burst_len(fabric_burst[18:11]),
    .burst_tag(fabric_burst[10:1]),
    .burst_cmd_last(fabric_burst[0]),
    .result_valid(fabric_result_valid),
    .result_ready(fabric_result_ready),
    .result_tag(fabric_result_tag),
    .result_cmd_last(fabric_result_tag_last),
    .result_error(fabric_result_error),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_awlen(axi_awlen),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_wlast(axi_wlast),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp)
  );

  // final burst notice
  always_ff @(posedge clk) begin
    if (rst) begin
      final_burst_valid_q <= 1'b0;
    end else begin
      final_burst_valid_q <= burst_fire && burst_data[0];
    end
  end

  always_ff @(posedge clk) begin
    if (burst_fire) begin
      final_burst_tag_q <= burst_data[10:1];
    end
  end

  assign final_burst_valid = final_burst_valid_q;
  assign final_burst_tag = final_burst_tag_q;

  // fabric reset seen from the core
  assign fabric_reset_rise = core_side_fabric_rst && !fabric_rst_seen_q;

  // a final burst still waiting to enter the aw fifo will never get a write
  // response, so it is answered here with an error one cycle after the event
  always_ff @(posedge clk) begin
    if (rst) begin
      fabric_reset_event_q <= 1'b0;
      void_valid_q <= 1'b0;
    end else begin
      fabric_reset_event_q <= fabric_reset_rise;
      void_valid_q <= fabric_reset_rise && second_pending_q && second_burst_q[0];
    end
  end

  always_ff @(posedge clk) begin
    fabric_rst_seen_q <= core_side_fabric_rst;
    if (fabric_reset_rise) begin
      void_tag_q <= second_burst_q[10:1];
    end
  end

  assign fabric_reset_event = fabric_reset_event_q;

  // write responses
  assign result_rd_ready = !void_valid_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      bresp_valid_q <= 1'b0;
    end else begin
      bresp_valid_q <= void_valid_q || result_rd_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (void_valid_q) begin
      bresp_tag_q <= void_tag_q;
      bresp_cmd_last_q <= 1'b1;
      bresp_error_q <= 1'b1;
    end else if (result_rd_valid) begin
      {bresp_tag_q, bresp_cmd_last_q, bresp_error_q} <= result_rd_data;
    end
  end

  assign bresp_valid = bresp_valid_q;
  assign bresp_tag = bresp_tag_q;
  assign bresp_cmd_last = bresp_cmd_last_q;
  assign bresp_error = bresp_error_q;

  // bursts between the burst fifo and their write results, at most the burst
  // fifo, the aw stage, the 16 in-flight entries and the result fifo. A fabric
  // reset voids them all and clears both fifos.
  always_ff @(posedge clk) begin
    if (core_clear) begin
      outstanding_q <= 6'd0;
    end else begin
      outstanding_q <= outstanding_q + 6'(burst_fire) - 6'(result_rd_valid && result_rd_ready);
    end
  end

  // a response, a held window, a burst or a write result on its way to the
  // completion poster
  assign busy = in_response_q || hold_q || second_pending_q || outstanding_q != 6'd0
                || final_burst_valid_q || void_valid_q || bresp_valid_q;

endmodule
