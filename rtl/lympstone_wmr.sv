module lympstone_wmr #(
  parameter int FABRIC_FIFO_DEPTH = 6
) (
  input  logic         clk_core_a,
  input  logic         clk_core_b,
  input  logic         clk_fabric,
  input  logic         clk_ring,
  input  logic         scan_clk,
  input  logic         core_rst_n,
  input  logic         fabric_rst_n,
  input  logic         ring_rst_n,
  input  logic         rate_sel,
  input  logic         test_mode,
  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [15:0]  scan_out,

  input  logic [255:0] rsp_tdata,
  input  logic [31:0]  rsp_tkeep,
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

  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [7:0]   cmd_tag,
  input  logic [15:0]  cmd_cid,
  input  logic [15:0]  cmd_sqid,
  input  logic [15:0]  cmd_sqhd,
  input  logic [31:0]  cmd_dw0,
  input  logic [31:0]  cmd_dw1,
  input  logic         cmd_phase,
  input  logic [5:0]   cmd_qpn,

  input  logic         ack_valid,
  output logic         ack_ready,
  input  logic [23:0]  ack_psn,
  input  logic [7:0]   ack_syndrome,

  output logic         oos_valid,
  output logic [5:0]   oos_qpn,
  output logic [23:0]  oos_psn,
  output logic [23:0]  oos_expected,

  output logic [255:0] mir_tdata,
  output logic [31:0]  mir_tkeep,
  output logic         mir_tlast,
  output logic         mir_tvalid,
  input  logic         mir_tready,
  output logic [23:0]  mir_psn,
  output logic [47:0]  mir_raddr,
  output logic [12:0]  mir_len,
  output logic         mir_last,

  output logic [127:0] cpl_tdata,
  output logic         cpl_tvalid,
  input  logic         cpl_tready,
  output logic [7:0]   cpl_tag,
  output logic [5:0]   cpl_qpn,

  output logic         axi_awvalid,
  input  logic         axi_awready,
  output logic [30:0]  axi_awaddr,
  output logic [7:0]   axi_awlen,
  output logic         axi_wvalid,
  input  logic         axi_wready,
  output logic [255:0] axi_wdata,
  output logic [31:0]  axi_wstrb,
  output logic         axi_wlast,
  input  logic         axi_bvalid,
  output logic         axi_bready,
  input  logic [1:0]   axi_bresp,

  input  logic [511:0] pt_in_data,
  input  logic [77:0]  pt_in_ctrl,
  input  logic         pt_in_valid,
  output logic         pt_in_ready,
  output logic [511:0] pt_out_data,
  output logic [77:0]  pt_out_ctrl,
  output logic         pt_out_valid,
  input  logic         pt_out_ready,

  input  logic         ring_in_valid,
  input  logic [47:0]  ring_in_flit,
  output logic         ring_out_valid,
  output logic [47:0]  ring_out_flit
);

  logic core_clk;
  logic fabric_clk;
  logic ring_clk;
  logic core_rst;
  logic fabric_rst;
  logic ring_rst;
  logic fabric_side_core_rst;
  logic core_side_fabric_rst;

  // ready ports
  logic rsp_tready_unit;
  logic rdd_ready_unit;
  logic ack_ready_unit;
  logic cmd_ready_unit;
  logic axi_bready_held;
  logic pt_in_ready_unit;

  logic         m_valid;
  logic         m_ready;
  logic         place_ready;
  logic         stage_ready;
  logic [255:0] m_data;
  logic [31:0]  m_keep;
  logic         m_first;
  logic         m_last;
  logic [30:0]  m_offset;
  logic [12:0]  m_len;
  logic [9:0]   m_tag;
  logic         read_hold;
  logic [511:0] tag_generation;
  logic [255:0] tag_valid;
  logic         matcher_busy;
  logic         placement_busy;
  logic         staging_busy;
  logic         mirror_busy;
  logic         ack_busy;
  logic         pipeline_busy;
  logic         m_cmd_last;

  logic         s_valid;
  logic         s_ready;
  logic [255:0] s_data;
  logic         s_first;
  logic         s_last;
  logic [30:0]  s_offset;
  logic [12:0]  s_len;
  logic [9:0]   s_tag;
  logic         s_cmd_last;

  logic         final_burst_valid;
  logic [9:0]   final_burst_tag;
  logic         bresp_valid;
  logic [9:0]   bresp_tag;
  logic         bresp_cmd_last;
  logic         bresp_error;
  logic         fabric_reset_event;

  logic         pend_push_valid;
  logic [9:0]   pend_push_tag;
  logic [23:0]  pend_push_psn;
  logic         peer_ack_valid;
  logic [9:0]   peer_ack_tag;
  logic         peer_ack_error;

  logic         mreg_req;
  logic         creg_req;
  logic         reg_write;
  logic [9:0]   reg_addr;
  logic [31:0]  reg_wdata;
  logic         mreg_ack;
  logic [31:0]  mreg_rdata;
  logic         creg_ack;
  logic [31:0]  creg_rdata;
  logic [47:0]  mirror_base;
  logic         peer_psn_load;
  logic [23:0]  peer_psn_value;
  logic [23:0]  peer_psn_next;
  logic [14:0]  err_status;
  logic [9:0]   cmd_select;
  logic         qp_flush_valid;
  logic [5:0]   qp_flush_qpn;
  logic         cmd_abort_valid;
  logic [7:0]   cmd_abort_tag;
  logic         cqe_posted;
  logic         cqe_posted_error;

  // clocks
  wmr_core_clock_mux u_core_clock_mux (
    .clk_core_a (clk_core_a),
    .clk_core_b (clk_core_b),
    .scan_clk   (scan_clk),
    .rate_sel   (rate_sel),
    .test_mode  (test_mode),
    .clk_core   (core_clk)
  );

  wmr_clock_mux2 u_fabric_clock_mux (
    .clk0    (clk_fabric),
    .clk1    (scan_clk),
    .select  (test_mode),
    .clk_out (fabric_clk)
  );

  wmr_clock_mux2 u_ring_clock_mux (
    .clk0    (clk_ring),
    .clk1    (scan_clk),
    .select  (test_mode),
    .clk_out (ring_clk)
  );

  // resets
  wmr_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .rst       (core_rst)
  );

  wmr_reset_sync u_fabric_reset (
    .clk       (fabric_clk),
    .rst_n     (fabric_rst_n),
    .test_mode (test_mode),
    .rst       (fabric_rst)
  );

  wmr_reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_n     (ring_rst_n),
    .test_mode (test_mode),
    .rst       (ring_rst)
  );

  wmr_sync #(.WIDTH(1)) u_core_reset_to_fabric (
    .clk (fabric_clk),
    .d   (core_rst),
    .q   (fabric_side_core_rst)
  );

  wmr_sync #(.WIDTH(1)) u_fabric_reset_to_core (
    .clk (core_clk),
    .d   (fabric_rst),
    .q   (core_side_fabric_rst)
  );

  // scan chains are stitched by the flow
  assign scan_out = '0;

  // response matcher
  wmr_matcher u_matcher (
    .clk          (core_clk),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .rsp_tdata    (rsp_tdata),
    .rsp_tkeep    (rsp_tkeep),
    .rsp_tlast    (rsp_tlast),
    .rsp_tvalid   (rsp_tvalid),
    .rsp_tready   (rsp_tready_unit),
    .rsp_qpn      (rsp_qpn),
    .rsp_psn      (rsp_psn),
    .rsp_opcode   (rsp_opcode),
    .rsp_len      (rsp_len),
    .rdd_valid    (rdd_valid),
    .rdd_ready    (rdd_ready_unit),
    .rdd_qpn      (rdd_qpn),
    .rdd_psn      (rdd_psn),
    .rdd_tag      (rdd_tag),
    .rdd_offset   (rdd_offset),
    .rdd_last     (rdd_last),
    .read_hold    (read_hold),
    .tag_generation (tag_generation),
    .tag_valid    (tag_valid),
    .oos_valid    (oos_valid),
    .oos_qpn      (oos_qpn),
    .oos_psn      (oos_psn),
    .oos_expected (oos_expected),
    .m_valid      (m_valid),
    .m_ready      (m_ready),
    .m_data       (m_data),
    .m_keep       (m_keep),
    .m_first      (m_first),
    .m_last       (m_last),
    .m_offset     (m_offset),
    .m_len        (m_len),
    .m_tag        (m_tag),
    .m_cmd_last   (m_cmd_last),
    .qp_flush_valid (qp_flush_valid),
    .qp_flush_qpn   (qp_flush_qpn),
    .mreg_req     (mreg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .mreg_ack     (mreg_ack),
    .mreg_rdata   (mreg_rdata),
    .busy         (matcher_busy)
  );

  // a beat leaves the matcher only when both consumers take it
  assign m_ready = place_ready & stage_ready;

  // placement and axi master
  wmr_placement #(
    .FABRIC_FIFO_DEPTH (FABRIC_FIFO_DEPTH)
  ) u_placement (
    .clk                  (core_clk),
    .rst                  (core_rst),
    .fabric_clk           (fabric_clk),
    .fabric_rst           (fabric_rst),
    .core_side_fabric_rst (core_side_fabric_rst),
    .fabric_side_core_rst (fabric_side_core_rst),
    .scan_en              (scan_en),
    .m_valid              (m_valid),
    .place_ready          (place_ready),
    .m_ready              (m_ready),
    .m_data               (m_data),
    .m_keep               (m_keep),
    .m_first              (m_first),
    .m_last               (m_last),
    .m_offset             (m_offset),
    .m_len                (m_len),
    .m_tag                (m_tag),
    .m_cmd_last           (m_cmd_last),
    .final_burst_valid    (final_burst_valid),
    .final_burst_tag      (final_burst_tag),
    .bresp_valid          (bresp_valid),
    .bresp_tag            (bresp_tag),
    .bresp_cmd_last       (bresp_cmd_last),
    .bresp_error          (bresp_error),
    .fabric_reset_event   (fabric_reset_event),
    .axi_awvalid          (axi_awvalid),
    .axi_awready          (axi_awready),
    .axi_awaddr           (axi_awaddr),
    .axi_awlen            (axi_awlen),
    .axi_wvalid           (axi_wvalid),
    .axi_wready           (axi_wready),
    .axi_wdata            (axi_wdata),
    .axi_wstrb            (axi_wstrb),
    .axi_wlast            (axi_wlast),
    .axi_bvalid           (axi_bvalid),
    .axi_bready           (axi_bready_held),
    .axi_bresp            (axi_bresp),
    .busy                 (placement_busy)
  );

  // staging buffer
  wmr_staging u_staging (
    .clk         (core_clk),
    .rst         (core_rst),
    .scan_en     (scan_en),
    .m_valid     (m_valid),
    .stage_ready (stage_ready),
    .m_ready     (m_ready),
    .m_data      (m_data),
    .m_keep      (m_keep),
    .m_first     (m_first),
    .m_last      (m_last),
    .m_offset    (m_offset),
    .m_len       (m_len),
    .m_tag       (m_tag),
    .m_cmd_last  (m_cmd_last),
    .s_valid     (s_valid),
    .s_ready     (s_ready),
    .s_data      (s_data),
    .s_first     (s_first),
    .s_last      (s_last),
    .s_offset    (s_offset),
    .s_len       (s_len),
    .s_tag       (s_tag),
    .s_cmd_last  (s_cmd_last),
    .busy        (staging_busy)
  );

  // mirror transmitter
  wmr_mirror_tx u_mirror_tx (
    .clk             (core_clk),
    .rst             (core_rst),
    .scan_en         (scan_en),
    .s_valid         (s_valid),
    .s_ready         (s_ready),
    .s_data          (s_data),
    .s_first         (s_first),
    .s_last          (s_last),
    .s_offset        (s_offset),
    .s_len           (s_len),
    .s_tag           (s_tag),
    .s_cmd_last      (s_cmd_last),
    .mirror_base     (mirror_base),
    .peer_psn_load   (peer_psn_load),
    .peer_psn_value  (peer_psn_value),
    .peer_psn_next   (peer_psn_next),
    .mir_tdata       (mir_tdata),
    .mir_tkeep       (mir_tkeep),
    .mir_tlast       (mir_tlast),
    .mir_tvalid      (mir_tvalid),
    .mir_tready      (mir_tready),
    .mir_psn         (mir_psn),
    .mir_raddr       (mir_raddr),
    .mir_len         (mir_len),
    .mir_last        (mir_last),
    .pend_push_valid (pend_push_valid),
    .pend_push_tag   (pend_push_tag),
    .pend_push_psn   (pend_push_psn),
    .busy            (mirror_busy)
  );

  // ack tracker
  wmr_ack_tracker u_ack_tracker (
    .clk             (core_clk),
    .rst             (core_rst),
    .ack_valid       (ack_valid),
    .ack_ready       (ack_ready_unit),
    .ack_psn         (ack_psn),
    .ack_syndrome    (ack_syndrome),
    .pend_push_valid (pend_push_valid),
    .pend_push_tag   (pend_push_tag),
    .pend_push_psn   (pend_push_psn),
    .peer_ack_valid  (peer_ack_valid),
    .peer_ack_tag    (peer_ack_tag),
    .peer_ack_error  (peer_ack_error),
    .busy            (ack_busy)
  );

  // a response transferred on rsp_ is in the block until its last write result
  // and pending-ack retire have reached the completion poster
  assign pipeline_busy = (rsp_tvalid & rsp_tready_unit) | matcher_busy | placement_busy | staging_busy
                         | mirror_busy | ack_busy;

  // completion poster
  wmr_completion u_completion (
    .clk                (core_clk),
    .rst                (core_rst),
    .scan_en            (scan_en),
    .cmd_valid          (cmd_valid),
    .cmd_ready          (cmd_ready_unit),
    .cmd_tag            (cmd_tag),
    .cmd_cid            (cmd_cid),
    .cmd_sqid           (cmd_sqid),
    .cmd_sqhd           (cmd_sqhd),
    .cmd_dw0            (cmd_dw0),
    .cmd_dw1            (cmd_dw1),
    .cmd_phase          (cmd_phase),
    .cmd_qpn            (cmd_qpn),
    .read_hold          (read_hold),
    .tag_generation     (tag_generation),
    .tag_valid          (tag_valid),
    .pipeline_busy      (pipeline_busy),
    .final_burst_valid  (final_burst_valid),
    .final_burst_tag    (final_burst_tag),
    .bresp_valid        (bresp_valid),
    .bresp_tag          (bresp_tag),
    .bresp_cmd_last     (bresp_cmd_last),
    .bresp_error        (bresp_error),
    .fabric_reset_event (fabric_reset_event),
    .cmd_abort_valid    (cmd_abort_valid),
    .cmd_abort_tag      (cmd_abort_tag),
    .peer_ack_valid     (peer_ack_valid),
    .peer_ack_tag       (peer_ack_tag),
    .peer_ack_error     (peer_ack_error),
    .err_status         (err_status),
    .cpl_tdata          (cpl_tdata),
    .cpl_tvalid         (cpl_tvalid),
    .cpl_tready         (cpl_tready),
    .cpl_tag            (cpl_tag),
    .cpl_qpn            (cpl_qpn),
    .cqe_posted         (cqe_posted),
    .cqe_posted_error   (cqe_posted_error),
    .creg_req           (creg_req),
    .cmd_select         (cmd_select),
    .creg_ack           (creg_ack),
    .creg_rdata         (creg_rdata)
  );

  // register ring node
  wmr_ring_node u_ring_node (
    .ring_clk         (ring_clk),
    .ring_rst         (ring_rst),
    .ring_in_valid    (ring_in_valid),
    .ring_in_flit     (ring_in_flit),
    .ring_out_valid   (ring_out_valid),
    .ring_out_flit    (ring_out_flit),
    .clk              (core_clk),
    .rst              (core_rst),
    .mreg_req         (mreg_req),
    .creg_req         (creg_req),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .mreg_ack         (mreg_ack),
    .mreg_rdata       (mreg_rdata),
    .creg_ack         (creg_ack),
    .creg_rdata       (creg_rdata),
    .mirror_base      (mirror_base),
    .peer_psn_load    (peer_psn_load),
    .peer_psn_value   (peer_psn_value),
    .peer_psn_next    (peer_psn_next),
    .err_status       (err_status),
    .cmd_select       (cmd_select),
    .qp_flush_valid   (qp_flush_valid),
    .qp_flush_qpn     (qp_flush_qpn),
    .cmd_abort_valid  (cmd_abort_valid),
    .cmd_abort_tag    (cmd_abort_tag),
    .oos_event        (oos_valid),
    .cqe_posted       (cqe_posted),
    .cqe_posted_error (cqe_posted_error)
  );

  // pass-through
  wmr_passthrough u_passthrough (
    .clk          (fabric_clk),
    .rst          (fabric_rst),
    .pt_in_data   (pt_in_data),
    .pt_in_ctrl   (pt_in_ctrl),
    .pt_in_valid  (pt_in_valid),
    .pt_in_ready  (pt_in_ready_unit),
    .pt_out_data  (pt_out_data),
    .pt_out_ctrl  (pt_out_ctrl),
    .pt_out_valid (pt_out_valid),
    .pt_out_ready (pt_out_ready),
    .scan_en      (scan_en)
  );

  // no transfer is accepted while the logic behind a port is in reset, including
  // the first reset cycle, in which the registered ready is still high
  assign rsp_tready = rsp_tready_unit & ~core_rst;
  assign rdd_ready = rdd_ready_unit & ~core_rst;
  assign ack_ready = ack_ready_unit & ~core_rst;
  assign cmd_ready = cmd_ready_unit & ~core_rst;
  assign axi_bready = axi_bready_held & ~fabric_rst;
  assign pt_in_ready = pt_in_ready_unit & ~fabric_rst;

endmodule
