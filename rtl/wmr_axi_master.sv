module wmr_axi_master (
  input  logic clk,
  input  logic rst,
  input  logic core_rst,
  input  logic scan_en,
  input  logic word_valid,
  output logic word_ready,
  input  logic [255:0] word_data,
  input  logic [31:0] word_strobe,
  input  logic [31:0] word_wrap_strobe,
  input  logic word_last,
  input  logic word_extra,
  input  logic word_hold,
  input  logic word_merge,
  input  logic word_flush,
  input  logic burst_valid,
  output logic burst_ready,
  input  logic [25:0] burst_block,
  input  logic [7:0] burst_len,
  input  logic [9:0] burst_tag,
  input  logic burst_cmd_last,
  output logic result_valid,
  input  logic result_ready,
  output logic [9:0] result_tag,
  output logic result_cmd_last,
  output logic result_error,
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
  input  logic [1:0] axi_bresp
);

  localparam int INFLIGHT_DEPTH = 16;
  localparam int WORD_WIDTH = 256 + 32 + 32 + 5;

  logic aw_stage_ready;
  logic burst_take;

  logic [9:0] inflight_tag [INFLIGHT_DEPTH];
  logic [INFLIGHT_DEPTH-1:0] inflight_cmd_last;
  logic [INFLIGHT_DEPTH-1:0] inflight_live_q;
  logic [3:0] inflight_wr_q;
  logic [3:0] inflight_rd_q;
  logic [4:0] inflight_count_q;
  logic inflight_pop;

  logic [7:0] queue_len [2];
  logic [1:0] queue_live_q;
  logic queue_wr_q;
  logic queue_rd_q;
  logic [1:0] queue_count_q;

  logic held_valid_q;
  logic [WORD_WIDTH-1:0] held_word_q;
  logic held_load;
  logic held_clk;
  logic source_valid;
  logic [255:0] source_data;
  logic [31:0] source_strobe;
  logic [31:0] source_wrap_strobe;
  logic source_last;
  logic source_extra;
  logic source_hold;
  logic source_merge;
  logic source_flush;
  logic hold_pending_q;
  logic hold_next;
  logic use_source;
  logic send_merge;
  logic take_word;

  logic head_valid;
  logic [7:0] head_len;
  logic head_live;
  logic [7:0] beat_q;
  logic extra_pending_q;
  logic send_word;
  logic send_extra;
  logic send_fill;
  logic beat_ready;
  logic burst_done;
  logic [7:0] beat_next;
  logic extra_next;
  logic [31:0] remainder_strobe_next;
  logic w_free;
  logic emit;
  logic consume;

  logic [255:0] remainder_data_q;
  logic [31:0] remainder_strobe_q;
  logic [255:0] wdata_next;
  logic [31:0] wstrb_next;
  logic [255:0] wdata_q;
  logic [31:0] wstrb_q;
  logic wvalid_q;
  logic wlast_q;
  logic w_clk;
  logic remainder_clk;

  logic b_valid;
  logic [1:0] b_resp;
  logic b_take;
  logic head_result_live;

  // burst intake
  assign burst_ready = aw_stage_ready && inflight_count_q != 5'(INFLIGHT_DEPTH) && queue_count_q != 2'd2;
  assign burst_take = burst_valid && burst_ready;

  logic [25:0] aw_block;

  wmr_placement_skid #(.WIDTH(34)) aw_stage (
    .clk(clk),
    .rst(rst),
    .in_valid(burst_take),
    .in_ready(aw_stage_ready),
    .in_data({burst_block, burst_len}),
    .out_valid(axi_awvalid),
    .out_ready(axi_awready),
    .out_data({aw_block, axi_awlen})
  );

  assign axi_awaddr = {aw_block, 5'd0};

  // bursts waiting for their write response
  always_ff @(posedge clk) begin
    if (burst_take) begin
      inflight_tag[inflight_wr_q] <= burst_tag;
      inflight_cmd_last[inflight_wr_q] <= burst_cmd_last;
    end
  end

  // a core reset voids every burst in flight, so its response is dropped
  always_ff @(posedge clk) begin
    if (rst) begin
      inflight_live_q <= '0;
      inflight_wr_q <= '0;
      inflight_rd_q <= '0;
      inflight_count_q <= '0;
    end else begin
      for (int i = 0; i < INFLIGHT_DEPTH; i++) begin
        if (core_rst) begin
          inflight_live_q[i] <= 1'b0;
        end else if (burst_take && inflight_wr_q == 4'(i)) begin
          inflight_live_q[i] <= 1'b1;
        end else if (inflight_pop && inflight_rd_q == 4'(i)) begin
          inflight_live_q[i] <= 1'b0;
        end
      end
      if (burst_take) begin
        inflight_wr_q <= inflight_wr_q + 4'd1;
      end
      if (inflight_pop) begin
        inflight_rd_q <= inflight_rd_q + 4'd1;
      end
      inflight_count_q <= inflight_count_q + 5'(burst_take) - 5'(inflight_pop);
    end
  end

  // burst lengths for the w channel
  always_ff @(posedge clk) begin
    if (burst_take) begin
      queue_len[queue_wr_q] <= burst_len;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_live_q <= '0;
      queue_wr_q <= 1'b0;
      queue_rd_q <= 1'b0;
      queue_count_q <= '0;
    end else begin
      for (int i = 0; i < 2; i++) begin
        if (core_rst) begin
          queue_live_q[i] <= 1'b0;
        end else if (burst_take && queue_wr_q == 1'(i)) begin
          queue_live_q[i] <= 1'b1;
        end
      end
      if (burst_take) begin
        queue_wr_q <= !queue_wr_q;
      end
      if (w_free) begin
        queue_rd_q <= queue_rd_q ^ burst_done;
        queue_count_q <= queue_count_q + 2'(burst_take) - 2'(burst_done);
      end else begin
        queue_count_q <= queue_count_q + 2'(burst_take);
      end
    end
  end

  // the w channel starts a burst only once it is in the queue, which keeps
  // the aw fifo read out of the beat decision
  assign head_valid = queue_count_q != 2'd0;
  assign head_len = queue_len[queue_rd_q];
  assign head_live = queue_live_q[queue_rd_q];

  // beat selection from registered state only
  // A held extra beat (hold_pending_q) waits for the next word: a word that
  // continues the response completes it (send_merge) and is consumed, a
  // flush word or any other word lets it go alone, and only the flush word
  // is consumed with it.
  assign source_valid = held_valid_q || word_valid;
  assign send_merge = head_valid && extra_pending_q && hold_pending_q && source_valid && source_merge && !source_flush;
  assign send_extra = head_valid && extra_pending_q && (!hold_pending_q || (source_valid && (!source_merge || source_flush)));
  assign send_fill = head_valid && !head_live && !extra_pending_q;
  assign send_word = head_valid && head_live && !extra_pending_q && source_valid;
  assign beat_ready = send_extra || send_fill || send_word || send_merge;
  assign burst_done = beat_ready && beat_q == head_len;
  assign take_word = send_word || send_merge || (send_extra && hold_pending_q && source_flush);

  // axi_wready arrives late, so every state change below is worked out for
  // a free w register and axi_wready only picks it as the last select
  assign w_free = !wvalid_q || axi_wready;
  assign emit = w_free && beat_ready;
  assign consume = w_free && (send_word || send_merge);

  // word source: a word that arrives while the w register is busy waits in
  // the held register, so the fifo is read as soon as a word is visible and
  // the extra beat of an unaligned response does not delay the pointer
  assign word_ready = w_free ? !held_valid_q || take_word : !held_valid_q;
  assign held_load = word_valid && (w_free ? held_valid_q == take_word : !held_valid_q);

  always_ff @(posedge clk) begin
    if (rst || core_rst) begin
      held_valid_q <= 1'b0;
    end else if (w_free) begin
      held_valid_q <= held_valid_q ? !take_word || word_valid : word_valid && !take_word;
    end else begin
      held_valid_q <= held_valid_q || word_valid;
    end
  end

  wmr_clock_gate held_gate (
    .clk(clk),
    .enable(held_load),
    .test_enable(scan_en),
    .gated_clk(held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_word_q <= {word_data, word_strobe, word_wrap_strobe, word_last, word_extra, word_hold, word_merge, word_flush};
  end

  assign {source_data, source_strobe, source_wrap_strobe, source_last, source_extra, source_hold, source_merge, source_flush} =
    held_valid_q ? held_word_q
                 : {word_data, word_strobe, word_wrap_strobe, word_last, word_extra, word_hold, word_merge, word_flush};

  // merge and flush words only ever meet a held window
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_seen && !rst && !core_rst && source_valid && source_merge && !source_flush) begin
      assert (extra_pending_q && hold_pending_q);
    end
    if (reset_seen && !rst && !core_rst && source_valid && source_flush) begin
      assert (extra_pending_q && hold_pending_q);
    end
  end

  // beat count and extra beat
  always_comb begin
    beat_next = beat_q;
    extra_next = extra_pending_q;
    hold_next = hold_pending_q;
    remainder_strobe_next = remainder_strobe_q;
    if (burst_done) begin
      beat_next = 8'd0;
    end else if (beat_ready) begin
      beat_next = beat_q + 8'd1;
    end
    if (send_word || send_merge) begin
      extra_next = source_last && source_extra;
      hold_next = source_hold;
      remainder_strobe_next = source_wrap_strobe;
    end else if (send_extra) begin
      extra_next = 1'b0;
      hold_next = 1'b0;
      remainder_strobe_next = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_q <= '0;
    end else if (w_free) begin
      beat_q <= beat_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || core_rst) begin
      extra_pending_q <= 1'b0;
      hold_pending_q <= 1'b0;
      remainder_strobe_q <= '0;
    end else if (w_free) begin
      extra_pending_q <= extra_next;
      hold_pending_q <= hold_next;
      remainder_strobe_q <= remainder_strobe_next;
    end
  end

  assign use_source = !extra_pending_q || (hold_pending_q && source_merge && !source_flush);

  // lanes still owed by the previous word come from the remainder, so the
  // lane select is a register and the extra beat is the remainder alone
  always_comb begin
    for (int i = 0; i < 32; i++) begin
      wdata_next[8*i +: 8] = remainder_strobe_q[i] ? remainder_data_q[8*i +: 8] : source_data[8*i +: 8];
    end
    wstrb_next = remainder_strobe_q | (use_source ? source_strobe : 32'd0);
    if (!head_live) begin
      wstrb_next = '0;
    end
  end

  wmr_clock_gate remainder_gate (
    .clk(clk),
    .enable(consume),
    .test_enable(scan_en),
    .gated_clk(remainder_clk)
  );

  always_ff @(posedge remainder_clk) begin
    remainder_data_q <= source_data;
  end

  // w register
  wmr_clock_gate w_gate (
    .clk(clk),
    .enable(emit),
    .test_enable(scan_en),
    .gated_clk(w_clk)
  );

  always_ff @(posedge w_clk) begin
    wdata_q <= wdata_next;
    wstrb_q <= wstrb_next;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      wvalid_q <= 1'b0;
      wlast_q <= 1'b0;
    end else if (w_free) begin
      wvalid_q <= beat_ready;
      wlast_q <= burst_done;
    end
  end

  assign axi_wvalid = wvalid_q;
  assign axi_wdata = wdata_q;
  assign axi_wstrb = wstrb_q;
  assign axi_wlast = wlast_q;

  // write responses
  wmr_placement_skid #(.WIDTH(2)) b_stage (
    .clk(clk),
    .rst(rst),
    .in_valid(axi_bvalid),
    .in_ready(axi_bready),
    .in_data(axi_bresp),
    .out_valid(b_valid),
    .out_ready(b_take),
    .out_data(b_resp)
  );

  assign head_result_live = inflight_live_q[inflight_rd_q];
  assign b_take = !head_result_live || result_ready;
  assign inflight_pop = b_valid && b_take && inflight_count_q != 5'd0;
  assign result_valid = b_valid && head_result_live;
  assign result_tag = inflight_tag[inflight_rd_q];
  assign result_cmd_last = inflight_cmd_last[inflight_rd_q];
  assign result_error = b_resp != 2'b00;

endmodule
