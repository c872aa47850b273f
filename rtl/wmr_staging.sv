module wmr_staging #(
  parameter int TAG_WIDTH = 10
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         m_valid,
  output logic         stage_ready,
  input  logic         m_ready,
  input  logic [255:0] m_data,
  // tkeep is rebuilt from s_len by the mirror transmitter
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0]  m_keep,
  // verilator lint_on UNUSEDSIGNAL
  input  logic         m_first,
  input  logic         m_last,
  input  logic [30:0]  m_offset,
  input  logic [12:0]  m_len,
  input  logic [TAG_WIDTH-1:0] m_tag,
  input  logic         m_cmd_last,

  output logic         s_valid,
  input  logic         s_ready,
  output logic [255:0] s_data,
  output logic         s_first,
  output logic         s_last,
  output logic [30:0]  s_offset,
  output logic [12:0]  s_len,
  output logic [TAG_WIDTH-1:0] s_tag,
  output logic         s_cmd_last,
  output logic         busy
);

  localparam int DESC_WIDTH = 31 + 13 + TAG_WIDTH + 1;
  localparam int COLUMNS = 16;
  localparam int STAGES = 16;
  localparam int COLUMN_BITS = $clog2(COLUMNS);

  logic                  transfer;
  logic                  write_slot;
  logic                  pack_low_valid;
  logic                  pack_high_valid;
  logic                  pack_low_last;
  logic                  pack_high_last;
  logic [255:0]          pack_low;
  logic [255:0]          pack_high;
  logic                  load_low;
  logic                  load_high;
  logic                  pack_low_clk;
  logic                  pack_high_clk;

  logic                  write_word;
  logic                  read_word;
  logic [7:0]            write_addr;
  logic [7:0]            read_addr;
  logic [8:0]            stored;
  logic [255:0]          word_half;
  logic [255:0]          word_last_low;
  logic [255:0]          word_last_high;

  logic                  macro_ce_low;
  logic                  macro_ce_high;
  logic [7:0]            macro_addr;
  logic [511:0]          read_data;

  logic                  read_live;
  logic                  read_half;
  logic                  read_last_low;
  logic                  read_last_high;
  logic [1:0]            held_count;
  logic [255:0]          held_first_beat;
  logic [255:0]          held_second_beat;
  logic                  held_first_last;
  logic                  held_second_last;
  logic                  load_held_first;
  logic                  held_first_clk;
  logic                  held_second_clk;
  logic                  pop;
  logic                  at_start;

  logic                  desc_push;
  logic                  desc_pop;
  logic [DESC_WIDTH-1:0] desc_in;
  logic [DESC_WIDTH-1:0] desc_head;
  logic                  head_valid;
  logic                  head_from_input;
  logic                  head_from_column;
  logic                  column_push;
  logic [COLUMN_BITS-1:0] push_column;
  logic [COLUMN_BITS-1:0] pop_column;
  logic [8:0]            column_count;
  logic [COLUMNS-1:0][DESC_WIDTH-1:0] column_bottom;
  logic [COLUMNS-1:0]    bottom_valid;
  logic [COLUMNS-1:0]    top_overrun;

  assign transfer = m_valid & m_ready;

  // slot phase, write edge when set
  always_ff @(posedge clk) begin
    if (rst) begin
      write_slot <= 1'b0;
    end else begin
      write_slot <= ~write_slot;
    end
  end

  // pack register
  // a beat arriving on a write edge starts a new word, because the pack register is written to the macros on that edge.
  // a beat on a read edge completes the word when the low half is waiting, otherwise it starts one.
  assign load_low = transfer & (write_slot | ~pack_low_valid);
  assign load_high = transfer & ~write_slot & pack_low_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      pack_low_valid <= 1'b0;
      pack_high_valid <= 1'b0;
    end else if (write_slot) begin
      pack_low_valid <= transfer;
      pack_high_valid <= 1'b0;
    end else begin
      pack_low_valid <= pack_low_valid | transfer;
      pack_high_valid <= load_high;
    end
  end

  always_ff @(posedge clk) begin
    if (load_low) begin
      pack_low_last <= m_last;
    end
    if (load_high) begin
      pack_high_last <= m_last;
    end
  end

  wmr_clock_gate u_pack_low_gate (
    .clk         (clk),
    .enable      (load_low),
    .test_enable (scan_en),
    .gated_clk   (pack_low_clk)
  );

  wmr_clock_gate u_pack_high_gate (
    .clk         (clk),
    .enable      (load_high),
    .test_enable (scan_en),
    .gated_clk   (pack_high_clk)
  );

  always_ff @(posedge pack_low_clk) begin
    pack_low <= m_data;
  end

  always_ff @(posedge pack_high_clk) begin
    pack_high <= m_data;
  end

  // word store
  assign write_word = write_slot & pack_low_valid;
  assign read_word = ~write_slot & (stored != 9'd0) & ((held_count == 2'd0) | ((held_count == 2'd1) & s_ready));

  assign macro_ce_low = write_word | read_word;
  assign macro_ce_high = (write_word & pack_high_valid) | read_word;
  assign macro_addr = write_slot ? write_addr : read_addr;

  for (genvar i = 0; i < 4; i++) begin : gen_macro
    wmr_sram_256x128 u_macro (
      .clk   (clk),
      .ce    (i < 2 ? macro_ce_low : macro_ce_high),
      .we    (write_slot),
      .addr  (macro_addr),
      .wdata (i < 2 ? pack_low[128*(i%2) +: 128] : pack_high[128*(i%2) +: 128]),
      .rdata (read_data[128*i +: 128])
    );
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_addr <= 8'd0;
      read_addr <= 8'd0;
      stored <= 9'd0;
    end else begin
      if (write_word) begin
        write_addr <= write_addr + 8'd1;
      end
      if (read_word) begin
        read_addr <= read_addr + 8'd1;
      end
      if (write_word) begin
        stored <= stored + 9'd1;
      end else if (read_word) begin
        stored <= stored - 9'd1;
      end
    end
  end

  // per-word flags
  always_ff @(posedge clk) begin
    if (write_word) begin
      word_half[write_addr] <= ~pack_high_valid;
      word_last_low[write_addr] <= pack_low_last;
      word_last_high[write_addr] <= pack_high_last;
    end
  end

  always_ff @(posedge clk) begin
    if (read_word) begin
      read_half <= word_half[read_addr];
      read_last_low <= word_last_low[read_addr];
      read_last_high <= word_last_high[read_addr];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_live <= 1'b0;
    end else begin
      read_live <= read_word;
    end
  end

  // held beats
  // read data is live for one cycle only, since the write edge that follows changes the macro outputs.
  // a read is issued only when the held beats will be gone by then, so the word always fits.
  assign pop = s_valid & s_ready;
  assign load_held_first = read_live | (pop & held_count[1]);

  always_ff @(posedge clk) begin
    if (rst) begin
      held_count <= 2'd0;
    end else if (read_live) begin
      held_count <= (read_half ? 2'd1 : 2'd2) - {1'b0, pop};
    end else begin
      held_count <= held_count - {1'b0, pop};
    end
  end

  always_ff @(posedge clk) begin
    if (read_live) begin
      held_first_last <= pop ? read_last_high : read_last_low;
      held_second_last <= read_last_high;
    end else if (pop) begin
      held_first_last <= held_second_last;
    end
  end

  wmr_clock_gate u_held_first_gate (
    .clk         (clk),
    .enable      (load_held_first),
    .test_enable (scan_en),
    .gated_clk   (held_first_clk)
  );

  wmr_clock_gate u_held_second_gate (
    .clk         (clk),
    .enable      (read_live),
    .test_enable (scan_en),
    .gated_clk   (held_second_clk)
  );

  always_ff @(posedge held_first_clk) begin
    if (!read_live) begin
      held_first_beat <= held_second_beat;
    end else if (pop) begin
      held_first_beat <= read_data[511:256];
    end else begin
      held_first_beat <= read_data[255:0];
    end
  end

  always_ff @(posedge held_second_clk) begin
    held_second_beat <= read_data[511:256];
  end

  // a beat in the pack register, the macros or the held beats, or a response not yet sent whole
  assign busy = pack_low_valid | (stored != 9'd0) | s_valid | head_valid;

  // output beat
  assign s_valid = read_live | (held_count != 2'd0);
  assign s_data = read_live ? read_data[255:0] : held_first_beat;
  assign s_last = read_live ? read_last_low : held_first_last;
  assign s_first = at_start;

  always_ff @(posedge clk) begin
    if (rst) begin
      at_start <= 1'b1;
    end else if (pop) begin
      at_start <= s_last;
    end
  end

  // response descriptors
  // descriptors behind the head are dealt round robin over 16 columns of 16 stages. An entry is written into the
  // top stage and falls one stage per cycle onto the entries below it, so only the bottom stage has a data mux.
  // An entry written on top of others has at least 15 descriptors ahead of it in the other columns, and the head
  // takes at most one per cycle, so it reaches the bottom after 15 cycles just in time. An entry for an empty
  // column may be needed in the next cycle, so the bottom stage takes it directly.
  assign desc_push = transfer & m_first;
  assign desc_pop = pop & s_last;
  assign desc_in = {m_cmd_last, m_tag, m_len, m_offset};

  assign head_from_input = desc_push & (column_count == 9'd0) & (~head_valid | desc_pop);
  assign head_from_column = desc_pop & (column_count != 9'd0);
  assign column_push = desc_push & ~head_from_input;

  for (genvar c = 0; c < COLUMNS; c++) begin : gen_column
    logic                  push_here;
    logic                  pop_here;
    logic                  empty;
    logic [STAGES-1:0]     valid;
    logic [STAGES-1:0]     load;
    logic [STAGES-1:0]     leave;
    logic [STAGES-1:0]     full_below;
    logic [STAGES-1:0][DESC_WIDTH-1:0] entry;

    assign push_here = column_push & (push_column == COLUMN_BITS'(c));
    assign pop_here = head_from_column & (pop_column == COLUMN_BITS'(c));
    assign empty = (valid == '0);

    // an entry falls when any stage below it is empty or the bottom entry leaves for the head, so a pop moves the
    // whole column at once
    assign leave[0] = pop_here;
    assign full_below[0] = 1'b1;

    for (genvar s = 1; s < STAGES; s++) begin : gen_fall
      assign full_below[s] = full_below[s - 1] & valid[s - 1];
      assign leave[s] = valid[s] & (~full_below[s] | pop_here);
      assign load[s - 1] = leave[s] | (s == 1 && push_here && empty);
    end

    assign load[STAGES-1] = push_here & ~empty;

    always_ff @(posedge clk) begin
      if (rst) begin
        valid <= '0;
      end else begin
        valid <= load | (valid & ~leave);
      end
    end

    for (genvar s = 0; s < STAGES; s++) begin : gen_stage
      logic stage_clk;

      wmr_clock_gate u_stage_gate (
        .clk         (clk),
        .enable      (load[s]),
        .test_enable (scan_en),
        .gated_clk   (stage_clk)
      );

      // odd stages hold the descriptor inverted. The flops have only an
      // inverted output, so a chain of stages of one polarity would need an
      // inverter on every bit of every stage.
      if (s == 0) begin : gen_bottom
        always_ff @(posedge stage_clk) begin
          entry[s] <= empty ? desc_in : ~entry[s + 1];
        end
      end else if (s == STAGES - 1) begin : gen_top
        always_ff @(posedge stage_clk) begin
          entry[s] <= (s % 2 == 1) ? ~desc_in : desc_in;
        end
      end else begin : gen_middle
        always_ff @(posedge stage_clk) begin
          entry[s] <= ~entry[s + 1];
        end
      end
    end

    assign column_bottom[c] = entry[0];
    assign bottom_valid[c] = valid[0];

    assign top_overrun[c] = load[STAGES-1] & valid[STAGES-1] & ~leave[STAGES-1];
  end

  // head register
  // the head is kept in its own register so that the mirror address adder starts from a flop.
  always_ff @(posedge clk) begin
    if (head_from_column) begin
      desc_head <= column_bottom[pop_column];
    end else if (head_from_input) begin
      desc_head <= desc_in;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      push_column <= '0;
      pop_column <= '0;
      column_count <= 9'd0;
    end else begin
      head_valid <= head_from_input | head_from_column | (head_valid & ~desc_pop);
      if (column_push) begin
        push_column <= push_column + 1'b1;
      end
      if (head_from_column) begin
        pop_column <= pop_column + 1'b1;
      end
      column_count <= column_count + {8'd0, column_push} - {8'd0, head_from_column};
    end
  end

  assign s_offset = desc_head[30:0];
  assign s_len = desc_head[43:31];
  assign s_tag = desc_head[44 +: TAG_WIDTH];
  assign s_cmd_last = desc_head[DESC_WIDTH-1];

  // input ready
  // ready is registered against the state before this edge, so it leaves room for one beat and one descriptor still
  // arriving in the current cycle. The columns then hold at most 256 entries, and a push never finds its top stage
  // taken.
  always_ff @(posedge clk) begin
    if (rst) begin
      stage_ready <= 1'b0;
    end else begin
      stage_ready <= (stored <= 9'd253) & (column_count <= 9'd254);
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
      assert (!(read_live && held_count != 2'd0));
      assert (held_count != 2'd3);
      assert (stored <= 9'd256);
      assert (!(desc_pop && !head_valid));
      assert (!(column_count != 9'd0 && !head_valid));
      assert (!(head_from_column && !bottom_valid[pop_column]));
      assert (column_count <= 9'd256);
      assert (top_overrun == '0);
    end
  end

endmodule
