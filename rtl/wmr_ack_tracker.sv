module wmr_ack_tracker (
  input  logic        clk,
  input  logic        rst,
  input  logic        ack_valid,
  output logic        ack_ready,
  input  logic [23:0] ack_psn,
  input  logic [7:0]  ack_syndrome,
  input  logic        pend_push_valid,
  input  logic [9:0]  pend_push_tag,
  input  logic [23:0] pend_push_psn,
  output logic        peer_ack_valid,
  output logic [9:0]  peer_ack_tag,
  output logic        peer_ack_error,
  output logic        busy
);

  localparam int HEAD_DEPTH = 3;

  // held ack
  logic        held_valid;
  logic [23:0] held_psn;
  logic        held_cumulative;
  logic        held_sequence;
  logic        held_fatal;
  logic        ack_take;
  logic        ack_done;

  // push register
  logic        push_valid;
  logic [33:0] push_entry;

  // memory part of the queue
  logic [8:0]  write_pointer;
  logic [8:0]  read_pointer;
  logic        memory_empty;
  logic        read_pending;
  logic        memory_write;
  logic        memory_read;
  logic        bypass;
  // one entry in the low bits of each word
  // verilator lint_off UNUSEDSIGNAL
  logic [63:0] memory_rdata;
  // verilator lint_on UNUSEDSIGNAL

  // head prefetch, slot 0 is the head
  logic [HEAD_DEPTH-1:0] head_valid;
  logic [33:0]           head_entry [HEAD_DEPTH];
  logic                  head_room;
  logic                  fill;
  logic [33:0]           fill_entry;

  // retire decision
  logic        head_cover;
  logic        head_judged;
  logic        head_load_fill;
  logic        covers_head;
  logic        covers_next;
  logic        retire;
  logic        queue_empty;

  // ack input
  assign ack_take = ack_valid & ack_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      held_valid <= 1'b0;
      ack_ready <= 1'b0;
    end else if (ack_take) begin
      held_valid <= 1'b1;
      ack_ready <= 1'b0;
    end else if (ack_done) begin
      held_valid <= 1'b0;
      ack_ready <= 1'b1;
    end else begin
      ack_ready <= ~held_valid;
    end
  end

  // syndrome classes: 000 ack, 011 nak, others (rnr included) retire nothing
  always_ff @(posedge clk) begin
    if (ack_take) begin
      held_psn <= ack_psn;
      held_cumulative <= ack_syndrome[7:5] == 3'b000;
      held_sequence <= ack_syndrome[7:5] == 3'b011 && ack_syndrome[4:0] == 5'd0;
      held_fatal <= ack_syndrome[7:5] == 3'b011 && ack_syndrome[4:0] != 5'd0;
    end
  end

  // push register
  always_ff @(posedge clk) begin
    if (rst) begin
      push_valid <= 1'b0;
    end else begin
      push_valid <= pend_push_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (pend_push_valid) begin
      push_entry <= {pend_push_tag, pend_push_psn};
    end
  end

  // port use
  // A push goes straight to the head slots while the memory holds nothing,
  // otherwise it takes the port ahead of any head read.
  assign memory_empty = write_pointer == read_pointer;
  // slots fill in order, so a read has room unless the pending read takes the last free slot
  assign head_room = retire ? ~(head_valid[2] & read_pending) : ~head_valid[2] & ~(head_valid[1] & read_pending);
  assign bypass = push_valid & memory_empty & ~read_pending & ~head_valid[HEAD_DEPTH-1];
  assign memory_write = push_valid & ~bypass;
  assign memory_read = ~push_valid & ~memory_empty & head_room;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      read_pending <= 1'b0;
    end else begin
      if (memory_write) begin
        write_pointer <= write_pointer + 9'd1;
      end
      if (memory_read) begin
        read_pointer <= read_pointer + 9'd1;
      end
      read_pending <= memory_read;
    end
  end

  wmr_sram_256x64 u_pending (
    .clk   (clk),
    .ce    (memory_write | memory_read),
    .we    (memory_write),
    .addr  (memory_write ? write_pointer[7:0] : read_pointer[7:0]),
    .wdata ({30'd0, push_entry}),
    .rdata (memory_rdata)
  );

  // head slots
  assign fill = read_pending | bypass;
  assign fill_entry = read_pending ? memory_rdata[33:0] : push_entry;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= '0;
    end else begin
      for (int i = 0; i < HEAD_DEPTH; i++) begin
        if (retire) begin
          if (i == HEAD_DEPTH - 1) begin
            head_valid[i] <= 1'b0;
          end else begin
            head_valid[i] <= head_valid[i + 1] | (fill & head_valid[i]);
          end
        end else begin
          head_valid[i] <= head_valid[i] | (fill & (i == 0 || head_valid[i - 1]));
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < HEAD_DEPTH; i++) begin
      if (retire) begin
        if (i < HEAD_DEPTH - 1) begin
          head_entry[i] <= head_valid[i + 1] ? head_entry[i + 1] : fill_entry;
        end
      end else if (!head_valid[i]) begin
        head_entry[i] <= fill_entry;
      end
    end
  end

  // retire rule, serial order mod 2^24
  function automatic logic covers(input logic [23:0] ack, input logic [23:0] entry, input logic inclusive,
                                  input logic exclusive);
    return (24'(ack - entry) < 24'h800000) & (inclusive | (exclusive & (ack != entry)));
  endfunction

  assign covers_head = covers(held_psn, head_entry[0][23:0], held_cumulative | held_fatal, held_sequence);
  assign covers_next = covers(held_psn, head_entry[1][23:0], held_cumulative | held_fatal, held_sequence);

  // The compare is registered for the entry that will be the head next cycle,
  // so retiring waits one cycle after a new ACK or after a fill straight into
  // the head slot.
  assign head_load_fill = fill & (retire ? ~head_valid[1] : ~head_valid[0]);

  always_ff @(posedge clk) begin
    if (rst) begin
      head_judged <= 1'b0;
    end else begin
      head_judged <= ~ack_take & ~head_load_fill;
    end
  end

  always_ff @(posedge clk) begin
    head_cover <= retire ? covers_next : covers_head;
  end

  assign retire = held_valid & head_valid[0] & head_judged & head_cover;

  assign queue_empty = ~head_valid[0] & memory_empty & ~read_pending & ~push_valid;
  assign ack_done = held_valid & ((head_valid[0] & head_judged & ~head_cover) | queue_empty);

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
      assert (!(fill && head_valid[HEAD_DEPTH-1]));
      assert (!(head_valid[2] && !head_valid[1]) && !(head_valid[1] && !head_valid[0]));
    end
  end

  // an entry waiting for its ACK, or a retire on its way to the completion poster
  assign busy = ~queue_empty | peer_ack_valid;

  // retired entries
  always_ff @(posedge clk) begin
    if (rst) begin
      peer_ack_valid <= 1'b0;
    end else begin
      peer_ack_valid <= retire;
    end
  end

  always_ff @(posedge clk) begin
    if (retire) begin
      peer_ack_tag <= head_entry[0][33:24];
      peer_ack_error <= held_fatal;
    end
  end

endmodule
