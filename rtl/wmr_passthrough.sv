module wmr_passthrough (
  input  logic         clk,
  input  logic         rst,
  input  logic [511:0] pt_in_data,
  input  logic [77:0]  pt_in_ctrl,
  input  logic         pt_in_valid,
  output logic         pt_in_ready,
  output logic [511:0] pt_out_data,
  output logic [77:0]  pt_out_ctrl,
  output logic         pt_out_valid,
  input  logic         pt_out_ready,
  input  logic         scan_en
);

  localparam int WIDTH = 590;

  logic [WIDTH-1:0] middle_data;
  logic             middle_valid;
  logic             middle_ready;

  // north slice
  wmr_reg_slice #(
    .WIDTH (WIDTH)
  ) u_north (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .in_data   ({pt_in_ctrl, pt_in_data}),
    .in_valid  (pt_in_valid),
    .in_ready  (pt_in_ready),
    .out_data  (middle_data),
    .out_valid (middle_valid),
    .out_ready (middle_ready)
  );

  // south slice
  wmr_reg_slice #(
    .WIDTH (WIDTH)
  ) u_south (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .in_data   (middle_data),
    .in_valid  (middle_valid),
    .in_ready  (middle_ready),
    .out_data  ({pt_out_ctrl, pt_out_data}),
    .out_valid (pt_out_valid),
    .out_ready (pt_out_ready)
  );

endmodule
