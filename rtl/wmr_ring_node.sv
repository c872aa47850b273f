module wmr_ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst,
  input  logic        ring_in_valid,
  input  logic [47:0] ring_in_flit,
  output logic        ring_out_valid,
  output logic [47:0] ring_out_flit,
  input  logic        clk,
  input  logic        rst,
  output logic        mreg_req,
  output logic        creg_req,
  output logic        reg_write,
  output logic [9:0]  reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        mreg_ack,
  input  logic [31:0] mreg_rdata,
  input  logic        creg_ack,
  input  logic [31:0] creg_rdata,
  output logic [47:0] mirror_base,
  output logic        peer_psn_load,
  output logic [23:0] peer_psn_value,
  input  logic [23:0] peer_psn_next,
  output logic [14:0] err_status,
  output logic [9:0]  cmd_select,
  output logic        qp_flush_valid,
  output logic [5:0]  qp_flush_qpn,
  output logic        cmd_abort_valid,
  output logic [7:0]  cmd_abort_tag,
  input  logic        oos_event,
  input  logic        cqe_posted,
  input  logic        cqe_posted_error
);

  localparam logic [1:0]  OP_READ_RESPONSE = 2'd2;
  localparam logic [1:0]  OP_WRITE_ACK = 2'd3;
  localparam logic [31:0] ID_VALUE = 32'h574D5201;
  localparam logic [14:0] ERR_STATUS_RESET = 15'h0004;
  localparam int          HOLDOFF_CYCLES = 64;

  // ring side
  logic [1:0]  in_op;
  logic [3:0]  in_hop;
  logic        in_for_node;
  logic        in_forward;
  logic [47:0] forward_flit;
  logic        request_take;
  logic        request_accept;
  logic [1:0]  arrival;
  logic        request_held;
  logic        request_write;
  logic [9:0]  request_addr;
  logic [31:0] request_data;
  logic        ring_req;
  logic        ring_ack;
  logic        response_valid;
  logic        response_send;
  logic [47:0] response_flit;

  // core side
  typedef enum logic [1:0] {
    IDLE,
    ISSUE,
    WAIT,
    DONE
  } core_state_t;

  core_state_t core_state;
  logic        core_req;
  logic        core_ack;
  logic        withdrawn;
  logic [6:0]  holdoff;
  logic [31:0] core_rdata;
  logic        matcher_window;
  logic        completion_window;
  logic        unit_ack;
  logic [31:0] unit_rdata;
  logic [31:0] local_rdata;
  logic        oos_seen;
  logic        cqe_seen;
  logic        cqe_error_seen;
  logic [31:0] oos_count;
  logic [31:0] cqe_count;
  logic [31:0] err_count;

  // ring input decode
  assign in_op = ring_in_flit[47:46];
  assign in_hop = ring_in_flit[45:42];
  assign in_for_node = ring_in_valid & ~in_op[1] & (in_hop == 4'd0);
  assign in_forward = ring_in_valid & ~in_for_node;
  assign forward_flit = in_op[1] ? ring_in_flit : {in_op, in_hop - 4'd1, ring_in_flit[41:0]};

  // ring output, a passing flit goes ahead of a waiting response
  // The forward path has no reset, so a flit that passes in the two cycles after
  // ring_rst_n rises, while the synchronised reset is still asserted, is not lost.
  // The response is masked by the reset, because the edge at which the reset
  // clears response_valid would otherwise still send it.
  assign response_send = response_valid & ~ring_rst;

  always_ff @(posedge ring_clk) begin
    ring_out_valid <= in_forward | response_send;
  end

  always_ff @(posedge ring_clk) begin
    if (in_forward) begin
      ring_out_flit <= forward_flit;
    end else if (response_send) begin
      ring_out_flit <= response_flit;
    end
  end

  // request arrival
  // The synchronised reset lags ring_rst_n by two cycles. A request that arrives
  // while it is asserted is judged two cycles later against the reset of that
  // cycle, so a request in the first cycle after ring_rst_n rises is taken and
  // one that arrived during the port reset is not.
  assign request_take = in_for_node & ~request_held & ~response_valid;
  assign request_accept = request_take | (arrival[1] & ~request_held);

  always_ff @(posedge ring_clk) begin
    arrival <= {arrival[0], request_take & ring_rst};
  end

  // request hand-off
  // A new request waits for the acknowledge of an older handshake to fall, so a
  // ring reset in mid-handshake cannot pair it with a stale acknowledge.
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      request_held <= 1'b0;
      ring_req <= 1'b0;
      response_valid <= 1'b0;
    end else begin
      if (request_accept) begin
        request_held <= 1'b1;
      end else if (ring_req && ring_ack) begin
        request_held <= 1'b0;
      end

      if (ring_req && ring_ack) begin
        ring_req <= 1'b0;
      end else if (request_held && !ring_ack) begin
        ring_req <= 1'b1;
      end

      if (ring_req && ring_ack) begin
        response_valid <= 1'b1;
      end else if (!in_forward) begin
        response_valid <= 1'b0;
      end
    end
  end

  // the master keeps one access outstanding, so a second request is dropped
  always_ff @(posedge ring_clk) begin
    if (request_take) begin
      request_write <= in_op[0];
      request_addr <= ring_in_flit[41:32];
      request_data <= ring_in_flit[31:0];
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_req && ring_ack) begin
      response_flit[47:46] <= request_write ? OP_WRITE_ACK : OP_READ_RESPONSE;
      response_flit[45:42] <= 4'd0;
      response_flit[41:32] <= request_addr;
      response_flit[31:0] <= request_write ? request_data : core_rdata;
    end
  end

  // handshake synchronisers
  wmr_sync #(.WIDTH(1)) u_req_sync (
    .clk (clk),
    .d   (ring_req),
    .q   (core_req)
  );

  wmr_sync #(.WIDTH(1)) u_ack_sync (
    .clk (ring_clk),
    .d   (core_ack),
    .q   (ring_ack)
  );

  // core side access
  // After a core reset no access starts for 64 cycles, which covers two ring
  // periods at either rate. The ring side then either has taken the data of an
  // acknowledge raised before the reset, or still waits and gets the access again.
  always_ff @(posedge clk) begin
    if (rst) begin
      holdoff <= 7'(HOLDOFF_CYCLES);
    end else if (holdoff != 7'd0) begin
      holdoff <= holdoff - 7'd1;
    end
  end

  assign unit_ack = (mreg_ack & matcher_window) | (creg_ack & completion_window);
  assign unit_rdata = matcher_window ? mreg_rdata : creg_rdata;

  always_ff @(posedge clk) begin
    if (rst) begin
      core_state <= IDLE;
      core_ack <= 1'b0;
      withdrawn <= 1'b0;
      mreg_req <= 1'b0;
      creg_req <= 1'b0;
    end else begin
      mreg_req <= 1'b0;
      creg_req <= 1'b0;
      case (core_state)
        IDLE: begin
          withdrawn <= 1'b0;
          if (core_req && holdoff == 7'd0) begin
            core_state <= ISSUE;
          end
        end
        ISSUE: begin
          if (matcher_window || completion_window) begin
            mreg_req <= matcher_window;
            creg_req <= completion_window;
            core_state <= WAIT;
            withdrawn <= ~core_req;
          end else if (core_req) begin
            core_state <= DONE;
            core_ack <= 1'b1;
          end else begin
            core_state <= IDLE;
          end
        end
        WAIT: begin
          if (unit_ack && !withdrawn && core_req) begin
            core_state <= DONE;
            core_ack <= 1'b1;
          end else if (unit_ack) begin
            core_state <= IDLE;
          end else if (!core_req) begin
            withdrawn <= 1'b1;
          end
        end
        DONE: begin
          if (!core_req) begin
            core_state <= IDLE;
            core_ack <= 1'b0;
          end
        end
      endcase
    end
  end

  // request fields, taken once the synchronised request is seen
  always_ff @(posedge clk) begin
    if (core_state == IDLE && core_req && holdoff == 7'd0) begin
      reg_write <= request_write;
      reg_addr <= request_addr;
      reg_wdata <= request_data;
    end
  end

  assign matcher_window = (reg_addr[9:6] == 4'b0100) | reg_addr[9];
  assign completion_window = (reg_addr == 10'h009) & ~reg_write;

  always_ff @(posedge clk) begin
    if (core_state == ISSUE) begin
      core_rdata <= local_rdata;
    end else if (core_state == WAIT && unit_ack) begin
      core_rdata <= unit_rdata;
    end
  end

  // local registers
  always_comb begin
    case (reg_addr)
      10'h000: local_rdata = ID_VALUE;
      10'h001: local_rdata = mirror_base[31:0];
      10'h002: local_rdata = {16'd0, mirror_base[47:32]};
      10'h003: local_rdata = {8'd0, peer_psn_next};
      10'h004: local_rdata = {17'd0, err_status};
      10'h005: local_rdata = oos_count;
      10'h006: local_rdata = cqe_count;
      10'h007: local_rdata = err_count;
      10'h008: local_rdata = {22'd0, cmd_select};
      default: local_rdata = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      mirror_base <= '0;
      err_status <= ERR_STATUS_RESET;
      cmd_select <= '0;
      peer_psn_load <= 1'b0;
      qp_flush_valid <= 1'b0;
      cmd_abort_valid <= 1'b0;
    end else begin
      peer_psn_load <= 1'b0;
      qp_flush_valid <= 1'b0;
      cmd_abort_valid <= 1'b0;
      if (core_state == ISSUE && reg_write) begin
        case (reg_addr)
          10'h001: mirror_base[31:0] <= reg_wdata;
          10'h002: mirror_base[47:32] <= reg_wdata[15:0];
          10'h003: peer_psn_load <= 1'b1;
          10'h004: err_status <= reg_wdata[14:0];
          10'h008: cmd_select <= reg_wdata[9:0];
          10'h00A: qp_flush_valid <= 1'b1;
          10'h00B: cmd_abort_valid <= 1'b1;
          default: ;
        endcase
      end
    end
  end

  assign peer_psn_value = reg_wdata[23:0];
  assign qp_flush_qpn = reg_wdata[5:0];
  assign cmd_abort_tag = reg_wdata[7:0];

  // event counters
  always_ff @(posedge clk) begin
    if (rst) begin
      oos_seen <= 1'b0;
      cqe_seen <= 1'b0;
      cqe_error_seen <= 1'b0;
      oos_count <= '0;
      cqe_count <= '0;
      err_count <= '0;
    end else begin
      oos_seen <= oos_event;
      cqe_seen <= cqe_posted;
      cqe_error_seen <= cqe_posted_error;
      if (oos_seen) begin
        oos_count <= oos_count + 32'd1;
      end
      if (cqe_seen) begin
        cqe_count <= cqe_count + 32'd1;
      end
      if (cqe_error_seen) begin
        err_count <= err_count + 32'd1;
      end
    end
  end

endmodule
