module wmr_mirror_tx (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         s_valid,
  output logic         s_ready,
  input  logic [255:0] s_data,
  input  logic         s_first,
  input  logic         s_last,
  input  logic [30:0]  s_offset,
  input  logic [12:0]  s_len,
  input  logic [9:0]   s_tag,
  input  logic         s_cmd_last,

  input  logic [47:0]  mirror_base,
  input  logic         peer_psn_load,
  input  logic [23:0]  peer_psn_value,
  output logic [23:0]  peer_psn_next,

  output logic [255:0] mir_tdata,
  output logic [31:0]  mir_tkeep,
  output logic         mir_tlast,
  output logic         mir_tvalid,
  input  logic         mir_tready,
  output logic [23:0]  mir_psn,
  output logic [47:0]  mir_raddr,
  output logic [12:0]  mir_len,
  output logic         mir_last,

  output logic         pend_push_valid,
  output logic [9:0]   pend_push_tag,
  output logic [23:0]  pend_push_psn,
  output logic         busy
);

  localparam int BEAT_WIDTH = 256 + 32 + 1 + 24 + 48 + 13 + 1 + 1 + 10;

  logic [23:0]           next_psn;
  logic [23:0]           packet_psn;
  logic [31:0]           beat_keep;
  logic [23:0]           beat_psn;
  logic [47:0]           beat_raddr;
  logic [30:0]           carry_generate [6];
  logic [30:0]           carry_propagate [6];
  logic [30:0]           low_sum;
  logic [16:0]           base_high_next;
  logic [BEAT_WIDTH-1:0] beat;

  logic                  out_load;
  logic                  out_first;
  logic [9:0]            out_tag;
  logic [BEAT_WIDTH-1:0] out_beat;
  logic [BEAT_WIDTH-1:0] next_beat;
  // the beat keeps both flags, which leave through their own reset flops
  /* verilator lint_off UNUSEDSIGNAL */
  logic                  out_beat_last;
  logic                  out_beat_tlast;
  /* verilator lint_on UNUSEDSIGNAL */
  localparam int TLAST_BIT = 256 + 32;
  localparam int LAST_BIT = 256 + 32 + 1 + 24 + 48 + 13;
  logic                  skid_valid;
  logic                  skid_load;
  logic [BEAT_WIDTH-1:0] skid_beat;
  logic                  out_clk;
  logic                  skid_clk;
  logic                  accept;

  assign accept = s_valid & s_ready;

  // peer psn
  // the packet PSN is taken on the first beat, so a load while a packet is in flight only affects the next one.
  always_ff @(posedge clk) begin
    if (rst) begin
      next_psn <= 24'd0;
    end else if (peer_psn_load) begin
      next_psn <= peer_psn_value;
    end else if (accept && s_first) begin
      next_psn <= next_psn + 24'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (accept && s_first) begin
      packet_psn <= next_psn;
    end
  end

  assign peer_psn_next = next_psn;

  // beat fields
  always_comb begin
    beat_keep = '1;
    if (s_last && s_len[4:0] != 5'd0) begin
      for (int i = 0; i < 32; i++) begin
        beat_keep[i] = (5'(i) < s_len[4:0]);
      end
    end
  end

  assign beat_psn = s_first ? next_psn : packet_psn;

  // mirror address
  // the sum and the skid mux share one cycle ahead of the output register, so the low 31 bits use a Kogge-Stone
  // adder and the upper 17 bits only choose between the base and a registered base plus one. The registered copy
  // lags a MIRROR_BASE write by one cycle, which is harmless because the base is written with traffic paused.
  always_ff @(posedge clk) begin
    base_high_next <= mirror_base[47:31] + 17'd1;
  end

  assign carry_generate[0] = mirror_base[30:0] & s_offset;
  assign carry_propagate[0] = mirror_base[30:0] ^ s_offset;

  for (genvar level = 0; level < 5; level++) begin : gen_prefix
    localparam int SPAN = 1 << level;
    for (genvar i = 0; i < 31; i++) begin : gen_bit
      if (i >= SPAN) begin : gen_merge
        assign carry_generate[level + 1][i] = carry_generate[level][i] | (carry_propagate[level][i] & carry_generate[level][i - SPAN]);
        assign carry_propagate[level + 1][i] = carry_propagate[level][i] & carry_propagate[level][i - SPAN];
      end else begin : gen_pass
        assign carry_generate[level + 1][i] = carry_generate[level][i];
        assign carry_propagate[level + 1][i] = carry_propagate[level][i];
      end
    end
  end

  assign low_sum = carry_propagate[0] ^ {carry_generate[5][29:0], 1'b0};
  assign beat_raddr = {carry_generate[5][30] ? base_high_next : mirror_base[47:31], low_sum};
  assign beat = {s_tag, s_first, s_cmd_last, s_len, beat_raddr, beat_psn, s_last, beat_keep, s_data};

  // output and skid registers
  assign out_load = ~mir_tvalid | mir_tready;
  assign skid_load = accept & ~out_load;
  assign s_ready = ~skid_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      mir_tvalid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (out_load) begin
        mir_tvalid <= skid_valid | s_valid;
      end
      if (out_load) begin
        skid_valid <= 1'b0;
      end else if (accept) begin
        skid_valid <= 1'b1;
      end
    end
  end

  wmr_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  wmr_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  assign next_beat = skid_valid ? skid_beat : beat;

  always_ff @(posedge out_clk) begin
    out_beat <= next_beat;
  end

  // packet-end flags apart from the beat, so they are known from reset
  always_ff @(posedge clk) begin
    if (rst) begin
      mir_tlast <= 1'b0;
      mir_last <= 1'b0;
    end else if (out_load) begin
      mir_tlast <= (skid_valid | s_valid) & next_beat[TLAST_BIT];
      mir_last <= (skid_valid | s_valid) & next_beat[LAST_BIT];
    end
  end

  always_ff @(posedge skid_clk) begin
    skid_beat <= beat;
  end

  assign {out_tag, out_first, out_beat_last, mir_len, mir_raddr, mir_psn, out_beat_tlast, mir_tkeep, mir_tdata} = out_beat;

  // a beat in the output or skid register, or a pending-ack push on its way
  assign busy = mir_tvalid | skid_valid | pend_push_valid;

  // pending-ack push on hand-over of the final packet
  always_ff @(posedge clk) begin
    if (rst) begin
      pend_push_valid <= 1'b0;
    end else begin
      pend_push_valid <= mir_tvalid & mir_tready & out_first & mir_last;
    end
  end

  always_ff @(posedge clk) begin
    if (mir_tvalid && mir_tready && out_first) begin
      pend_push_tag <= out_tag;
      pend_push_psn <= mir_psn;
    end
  end

endmodule
