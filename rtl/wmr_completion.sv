module wmr_completion (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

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

  output logic         read_hold,
  output logic [511:0] tag_generation,
  output logic [255:0] tag_valid,
  input  logic         pipeline_busy,

  input  logic         final_burst_valid,
  input  logic [9:0]   final_burst_tag,
  input  logic         bresp_valid,
  input  logic [9:0]   bresp_tag,
  input  logic         bresp_cmd_last,
  input  logic         bresp_error,
  input  logic         fabric_reset_event,
  input  logic         cmd_abort_valid,
  input  logic [7:0]   cmd_abort_tag,
  input  logic         peer_ack_valid,
  input  logic [9:0]   peer_ack_tag,
  input  logic         peer_ack_error,
  input  logic [14:0]  err_status,

  output logic [127:0] cpl_tdata,
  output logic         cpl_tvalid,
  input  logic         cpl_tready,
  output logic [7:0]   cpl_tag,
  output logic [5:0]   cpl_qpn,
  output logic         cqe_posted,
  output logic         cqe_posted_error,

  input  logic         creg_req,
  input  logic [9:0]   cmd_select,
  output logic         creg_ack,
  output logic [31:0]  creg_rdata
);

  localparam int CQE_WIDTH = 128 + 8 + 6 + 1;

  logic                 cmd_take;
  logic                 cmd_held;
  logic                 cmd_clk;
  logic [7:0]           held_tag;
  logic [127:0]         held_entry;
  logic                 tag_busy;
  logic                 install_fire;

  logic                 install_event;
  logic [7:0]           install_tag;
  logic                 bresp_event;
  logic [9:0]           bresp_event_tag;
  logic                 bresp_event_last;
  logic                 bresp_event_error;
  logic                 ack_event;
  logic [9:0]           ack_event_tag;
  logic                 ack_event_error;
  logic                 final_event;
  logic [9:0]           final_event_tag;
  logic                 reset_event;
  logic                 abort_event;
  logic [7:0]           abort_event_tag;
  logic                 release_event;
  logic [7:0]           release_tag;

  logic [255:0]         install_hot;
  logic [255:0]         bresp_hot;
  logic [255:0]         ack_hot;
  logic [255:0]         final_hot;
  logic [255:0]         release_hot;
  logic [255:0]         picked_hot;
  logic [255:0]         set_local_done;
  logic [255:0]         set_error;
  logic [255:0]         fabric_failed;
  logic [255:0]         aborted;
  logic [255:0]         kept;
  logic [255:0]         next_valid;
  logic [255:0]         next_local_done;
  logic [255:0]         next_peer_acked;
  logic [255:0]         queue_now;
  logic [255:0]         recent_hot;
  logic [7:0]           recent_tag [2];
  logic [2:0]           recent_age [2];

  logic [255:0]         flag_valid;
  logic [255:0]         flag_local_done;
  logic [255:0]         flag_peer_acked;
  logic [255:0]         flag_queued;
  logic [255:0]         flag_error;
  logic [255:0]         flag_final_issued;
  logic [255:0]         flag_generation_low;
  logic [255:0]         flag_generation_high;
  logic [255:0]         flag_quarantine;
  logic [255:0]         pending;
  logic                 pipeline_idle;

  logic                 pick_enable;
  logic                 pick_valid;
  logic [7:0]           pick_tag;
  logic [1:0]           in_flight;

  logic                 creg_pending;
  logic [9:0]           creg_select;
  logic                 creg_read;
  logic                 table_ce;
  logic [7:0]           table_addr;
  logic [127:0]         table_rdata;
  logic                 cqe_read_done;
  logic                 creg_read_done;
  logic [7:0]           read_tag;
  logic                 read_error;
  logic [1:0]           read_word;

  logic [CQE_WIDTH-1:0] landing;
  logic [14:0]          landing_status;
  logic                 out_load;
  logic                 spare_load;
  logic                 spare_valid;
  logic [CQE_WIDTH-1:0] spare_cqe;
  logic [CQE_WIDTH-1:0] out_cqe;
  logic                 out_error;
  logic                 out_clk;
  logic                 spare_clk;
  logic                 handshake;

  function automatic logic [255:0] one_hot(input logic enable, input logic [7:0] tag);
    one_hot = enable ? (256'd1 << tag) : '0;
  endfunction

  // an event counts only for the command that now holds its tag: bits 9:8 of
  // an event tag are the generation that the command's reads were given
  function automatic logic [255:0] current_hot(input logic enable, input logic [9:0] tag, input logic [255:0] valid,
                                               input logic [255:0] low, input logic [255:0] high);
    current_hot = one_hot(enable, tag[7:0]) & valid & (tag[8] ? low : ~low) & (tag[9] ? high : ~high);
  endfunction

  // command input register
  // A tag released by CMD_ABORT stays quarantined until the block has held no
  // response beat, write burst, write result, mirror packet or pending-ack entry
  // for a cycle, so that no event of a response transferred before the abort
  // can reach a later command with the tag.
  assign cmd_take = cmd_valid & cmd_ready;
  assign tag_busy = flag_valid[held_tag] | flag_quarantine[held_tag];
  assign install_fire = cmd_held & ~tag_busy & ~pick_valid;

  // reads of a taken command wait with rdd_ready low until it is installed, so
  // that every read finds its command holding the tag and is given that
  // command's generation. A read that finds its tag free belongs to a command
  // already released.
  assign read_hold = cmd_take | (cmd_held & ~install_fire);
  assign tag_generation = {flag_generation_high, flag_generation_low};
  assign tag_valid = flag_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      cmd_held <= 1'b0;
      cmd_ready <= 1'b0;
    end else begin
      cmd_held <= cmd_take | (cmd_held & ~install_fire);
      cmd_ready <= ~(cmd_take | (cmd_held & ~install_fire));
    end
  end

  wmr_clock_gate u_cmd_gate (
    .clk         (clk),
    .enable      (cmd_take),
    .test_enable (scan_en),
    .gated_clk   (cmd_clk)
  );

  always_ff @(posedge cmd_clk) begin
    held_tag <= cmd_tag;
    held_entry <= {9'd0, cmd_qpn, cmd_phase, cmd_cid, cmd_sqid, cmd_sqhd, cmd_dw1, cmd_dw0};
  end

  // event registers
  always_ff @(posedge clk) begin
    if (rst) begin
      install_event <= 1'b0;
      bresp_event <= 1'b0;
      ack_event <= 1'b0;
      final_event <= 1'b0;
      reset_event <= 1'b0;
      abort_event <= 1'b0;
      release_event <= 1'b0;
      pipeline_idle <= 1'b0;
    end else begin
      install_event <= install_fire;
      bresp_event <= bresp_valid;
      ack_event <= peer_ack_valid;
      final_event <= final_burst_valid;
      reset_event <= fabric_reset_event;
      abort_event <= cmd_abort_valid;
      release_event <= handshake;
      pipeline_idle <= ~pipeline_busy;
    end
  end

  always_ff @(posedge clk) begin
    install_tag <= held_tag;
    bresp_event_tag <= bresp_tag;
    bresp_event_last <= bresp_cmd_last;
    bresp_event_error <= bresp_error;
    ack_event_tag <= peer_ack_tag;
    ack_event_error <= peer_ack_error;
    final_event_tag <= final_burst_tag;
    abort_event_tag <= cmd_abort_tag;
    release_tag <= cpl_tag;
  end

  // per-tag flags
  // every event of a cycle is merged before the queue test, so a final write response and a peer ACK that land
  // together queue the tag once
  assign install_hot = one_hot(install_event, install_tag);
  assign bresp_hot = current_hot(bresp_event, bresp_event_tag, flag_valid, flag_generation_low, flag_generation_high);
  assign ack_hot = current_hot(ack_event, ack_event_tag, flag_valid, flag_generation_low, flag_generation_high);
  assign final_hot = current_hot(final_event, final_event_tag, flag_valid, flag_generation_low, flag_generation_high);
  assign release_hot = one_hot(release_event, release_tag);
  assign picked_hot = one_hot(pick_valid, pick_tag);

  assign set_local_done = bresp_event_last ? bresp_hot : 256'd0;
  assign fabric_failed = {256{reset_event}} & flag_valid & ~flag_local_done & ~set_local_done & ~recent_hot;

  // recent installs
  // the fabric reset reaches this point through two synchronisers and two
  // registers, so a command taken after a short reset has ended can be
  // installed before the event. Installs of the last four cycles are left out:
  // their responses reach placement only after the core side has seen the
  // reset, and wait there, so none of their data is lost.
  always_ff @(posedge clk) begin
    if (rst) begin
      recent_age[0] <= 3'd7;
      recent_age[1] <= 3'd7;
    end else if (install_event) begin
      recent_age[0] <= 3'd0;
      recent_age[1] <= (recent_age[0] == 3'd7) ? 3'd7 : recent_age[0] + 3'd1;
    end else begin
      for (int i = 0; i < 2; i++) begin
        if (recent_age[i] != 3'd7) begin
          recent_age[i] <= recent_age[i] + 3'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (install_event) begin
      recent_tag[0] <= install_tag;
      recent_tag[1] <= recent_tag[0];
    end
  end

  assign recent_hot = one_hot(recent_age[0] <= 3'd3, recent_tag[0]) | one_hot(recent_age[1] <= 3'd3, recent_tag[1]);

  // an aborted command gets neither its final write result nor its peer ACK, so
  // both are set here. One whose final burst is issued completes normally.
  assign aborted = one_hot(abort_event, abort_event_tag) & flag_valid & ~flag_queued
                   & ~flag_final_issued & ~final_hot;
  assign set_error = (bresp_event_error ? bresp_hot : 256'd0) | (ack_event_error ? ack_hot : 256'd0)
                     | fabric_failed | aborted;
  assign kept = ~release_hot;

  assign next_valid = (flag_valid & kept) | install_hot;
  assign next_local_done = (flag_local_done & kept) | set_local_done | (fabric_failed & (flag_final_issued | final_hot))
                           | aborted;
  assign next_peer_acked = (flag_peer_acked & kept) | ack_hot | aborted;
  assign queue_now = next_valid & next_local_done & next_peer_acked & ~flag_queued;

  always_ff @(posedge clk) begin
    if (rst) begin
      flag_valid <= 256'd0;
      flag_local_done <= 256'd0;
      flag_peer_acked <= 256'd0;
      flag_queued <= 256'd0;
      flag_error <= 256'd0;
      flag_final_issued <= 256'd0;
      flag_generation_low <= 256'd0;
      flag_generation_high <= 256'd0;
      flag_quarantine <= 256'd0;
      pending <= 256'd0;
    end else begin
      flag_valid <= next_valid;
      flag_local_done <= next_local_done;
      flag_peer_acked <= next_peer_acked;
      flag_queued <= (flag_queued & kept) | queue_now;
      flag_error <= (flag_error & kept) | set_error;
      flag_final_issued <= (flag_final_issued & kept) | final_hot;
      flag_generation_low <= flag_generation_low ^ release_hot;
      flag_generation_high <= flag_generation_high ^ (flag_generation_low & release_hot);
      flag_quarantine <= (flag_quarantine & ~{256{pipeline_idle}}) | aborted;
      pending <= (pending & ~picked_hot) | queue_now;
    end
  end

  // cqe picker
  // at most two CQEs are between the pick and the output hand-over, which the output and spare registers hold.
  always_ff @(posedge clk) begin
    if (rst) begin
      in_flight <= 2'd0;
    end else begin
      in_flight <= in_flight + {1'b0, pick_valid} - {1'b0, handshake};
    end
  end

  // no pick is made for the cycle after a command transfer, which the install
  // takes, so that commands arriving every second cycle never wait for a CQE
  // read. A waiting register read also stops the picker, and is served within
  // two cycles because installs are never back to back.
  assign pick_enable = (({1'b0, in_flight} + {2'd0, pick_valid}) < 3'd2) & ~cmd_take & ~creg_pending;

  wmr_completion_picker u_picker (
    .clk        (clk),
    .rst        (rst),
    .pending    (pending),
    .enable     (pick_enable),
    .pick_valid (pick_valid),
    .pick_tag   (pick_tag)
  );

  // command table port, cqe read first, then install, then register read
  always_ff @(posedge clk) begin
    if (rst) begin
      creg_pending <= 1'b0;
    end else if (creg_req) begin
      creg_pending <= 1'b1;
    end else if (creg_read) begin
      creg_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (creg_req) begin
      creg_select <= cmd_select;
    end
  end

  assign creg_read = creg_pending & ~pick_valid & ~install_fire;
  assign table_ce = pick_valid | install_fire | creg_read;

  always_comb begin
    if (pick_valid) begin
      table_addr = pick_tag;
    end else if (install_fire) begin
      table_addr = held_tag;
    end else begin
      table_addr = creg_select[9:2];
    end
  end

  wmr_sram_256x128 u_table (
    .clk   (clk),
    .ce    (table_ce),
    .we    (install_fire),
    .addr  (table_addr),
    .wdata (held_entry),
    .rdata (table_rdata)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      cqe_read_done <= 1'b0;
      creg_read_done <= 1'b0;
    end else begin
      cqe_read_done <= pick_valid;
      creg_read_done <= creg_read;
    end
  end

  always_ff @(posedge clk) begin
    if (pick_valid) begin
      read_tag <= pick_tag;
      read_error <= flag_error[pick_tag];
    end
    if (creg_read) begin
      read_word <= creg_select[1:0];
    end
  end

  // register read
  always_ff @(posedge clk) begin
    if (rst) begin
      creg_ack <= 1'b0;
    end else begin
      creg_ack <= creg_read_done;
    end
  end

  always_ff @(posedge clk) begin
    if (creg_read_done) begin
      creg_rdata <= table_rdata[32*read_word +: 32];
    end
  end

  // cqe build
  assign landing_status = read_error ? err_status : 15'd0;
  assign landing = {read_error, table_rdata[118:113], read_tag, landing_status, table_rdata[112:0]};

  // output and spare registers
  assign handshake = cpl_tvalid & cpl_tready;
  assign out_load = ~cpl_tvalid | cpl_tready;
  assign spare_load = cqe_read_done & (spare_valid | ~out_load);

  always_ff @(posedge clk) begin
    if (rst) begin
      cpl_tvalid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (out_load) begin
        cpl_tvalid <= spare_valid | cqe_read_done;
      end
      spare_valid <= (spare_valid & ~out_load) | spare_load;
    end
  end

  wmr_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  wmr_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (spare_load),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge out_clk) begin
    out_cqe <= spare_valid ? spare_cqe : landing;
  end

  always_ff @(posedge spare_clk) begin
    spare_cqe <= landing;
  end

  assign {out_error, cpl_qpn, cpl_tag, cpl_tdata} = out_cqe;

  always_ff @(posedge clk) begin
    if (rst) begin
      cqe_posted <= 1'b0;
      cqe_posted_error <= 1'b0;
    end else begin
      cqe_posted <= handshake;
      cqe_posted_error <= handshake & out_error;
    end
  end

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
      assert (!(spare_load && spare_valid && !out_load));
      assert (in_flight != 2'd3);
      assert (!(install_event && recent_age[0] == 3'd0));
    end
  end

endmodule
