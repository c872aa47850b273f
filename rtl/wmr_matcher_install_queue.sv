module wmr_matcher_install_queue (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        push,
  input  logic [7:0]  push_key,
  input  logic [65:0] push_word,
  input  logic        pop,
  output logic        head_valid,
  output logic [7:0]  head_key,
  output logic [65:0] head_word,
  output logic [2:0]  occupancy,
  input  logic [7:0]  lookup_key,
  output logic        lookup_hit,
  output logic [65:0] lookup_word
);

  logic [3:0]  valid;
  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic [7:0]  entry_key [4];
  logic [65:0] entry_word [4];
  logic [3:0]  entry_clk;
  logic [3:0]  hit;

  // pointers and valid bits
  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
      occupancy <= '0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        if (push && write_pointer == 2'(i)) begin
          valid[i] <= 1'b1;
        end else if (pop && read_pointer == 2'(i)) begin
          valid[i] <= 1'b0;
        end
      end
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      occupancy <= occupancy + {2'b0, push} - {2'b0, pop};
    end
  end

  // entries
  for (genvar i = 0; i < 4; i++) begin : g_entry
    wmr_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && write_pointer == 2'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    logic [7:0]  stored_key;
    logic [65:0] stored_word;

    always_ff @(posedge entry_clk[i]) begin
      stored_key <= push_key;
      stored_word <= push_word;
    end

    assign entry_key[i] = stored_key;
    assign entry_word[i] = stored_word;

    assign hit[i] = valid[i] && entry_key[i] == lookup_key;
  end

  assign head_valid = valid[read_pointer];
  assign head_key = entry_key[read_pointer];
  assign head_word = entry_word[read_pointer];

  // bypass for a lookup
  // a {qpn, slot} is never queued twice, since its slot comes round again only
  // after three later descriptors of the QP, which fill the queue behind it
  always_comb begin
    lookup_word = '0;
    for (int i = 0; i < 4; i++) begin
      if (hit[i]) begin
        lookup_word = lookup_word | entry_word[i];
      end
    end
  end

  assign lookup_hit = |hit;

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
      assert ((hit & (hit - 4'd1)) == 4'd0);
      assert (!(push && occupancy == 3'd4 && !pop));
      assert (!(pop && !head_valid));
    end
  end

endmodule
