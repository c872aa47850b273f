module wmr_completion_picker (
  input  logic         clk,
  input  logic         rst,
  input  logic [255:0] pending,
  input  logic         enable,
  output logic         pick_valid,
  output logic [7:0]   pick_tag
);

  logic [15:0]      group_any;
  logic [3:0]       group_first [16];
  logic [3:0]       group_pointer [16];
  logic             recent_valid;
  logic [3:0]       recent_group;
  logic [15:0]      excluded;
  logic [15:0]      request;
  logic [3:0]       round_pointer;
  logic [3:0]       chosen_group;
  logic             found;

  function automatic logic [3:0] lowest_set(input logic [15:0] bits);
    lowest_set = 4'd0;
    for (int i = 15; i >= 0; i--) begin
      if (bits[i]) begin
        lowest_set = 4'(i);
      end
    end
  endfunction

  function automatic logic [3:0] first_from(input logic [15:0] bits, input logic [3:0] start);
    logic [15:0] upper;
    upper = bits & ~((16'd1 << start) - 16'd1);
    first_from = (upper != 16'd0) ? lowest_set(upper) : lowest_set(bits);
  endfunction

  // stage 1, round robin within each group of 16
  always_ff @(posedge clk) begin
    if (rst) begin
      group_any <= 16'd0;
    end else begin
      for (int g = 0; g < 16; g++) begin
        group_any[g] <= |pending[16*g +: 16];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < 16; g++) begin
      group_first[g] <= first_from(pending[16*g +: 16], group_pointer[g]);
    end
  end

  // a group's pointer moves past its pick one cycle after the choice. The group is skipped until stage 1 has
  // been computed from the new pointer.
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int g = 0; g < 16; g++) begin
        group_pointer[g] <= 4'd0;
      end
    end else if (pick_valid) begin
      group_pointer[pick_tag[7:4]] <= pick_tag[3:0] + 4'd1;
    end
  end

  // stage 2, round robin over groups
  // stage 1 still shows a picked tag for two cycles, until its pending bit has been cleared and sampled again,
  // so the group of each of the last two picks is skipped.
  always_comb begin
    excluded = 16'd0;
    if (pick_valid) begin
      excluded[pick_tag[7:4]] = 1'b1;
    end
    if (recent_valid) begin
      excluded[recent_group] = 1'b1;
    end
  end

  assign request = group_any & ~excluded;
  assign found = enable & (request != 16'd0);
  assign chosen_group = first_from(request, round_pointer);

  always_ff @(posedge clk) begin
    if (rst) begin
      pick_valid <= 1'b0;
      recent_valid <= 1'b0;
      round_pointer <= 4'd0;
    end else begin
      pick_valid <= found;
      recent_valid <= pick_valid;
      if (found) begin
        round_pointer <= chosen_group + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (found) begin
      pick_tag <= {chosen_group, group_first[chosen_group]};
    end
    recent_group <= pick_tag[7:4];
  end

endmodule
