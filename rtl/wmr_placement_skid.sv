module wmr_placement_skid #(
  parameter int WIDTH = 8
) (
  input  logic clk,
  input  logic rst,
  input  logic in_valid,
  output logic in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic out_valid,
  input  logic out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic in_ready_q;
  logic out_valid_q;
  logic [WIDTH-1:0] out_data_q;
  logic spare_valid_q;
  logic [WIDTH-1:0] spare_data_q;
  logic in_fire;
  logic advance;
  logic spare_valid_next;

  assign in_ready = in_ready_q;
  assign out_valid = out_valid_q;
  assign out_data = out_data_q;

  assign in_fire = in_valid && in_ready_q;
  assign advance = !out_valid_q || out_ready;
  assign spare_valid_next = !advance && (spare_valid_q || in_fire);

  always_ff @(posedge clk) begin
    if (rst) begin
      in_ready_q <= 1'b0;
      out_valid_q <= 1'b0;
      spare_valid_q <= 1'b0;
    end else begin
      in_ready_q <= !spare_valid_next;
      spare_valid_q <= spare_valid_next;
      if (advance) begin
        out_valid_q <= spare_valid_q || in_fire;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      out_data_q <= spare_valid_q ? spare_data_q : in_data;
    end
    if (!advance && in_fire) begin
      spare_data_q <= in_data;
    end
  end

endmodule
