module wmr_reg_slice #(
  parameter int WIDTH = 590,
  parameter int GATE_BITS = 64
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic [WIDTH-1:0] in_data,
  input  logic             in_valid,
  output logic             in_ready,
  output logic [WIDTH-1:0] out_data,
  output logic             out_valid,
  input  logic             out_ready
);

  localparam int GROUPS = (WIDTH + GATE_BITS - 1) / GATE_BITS;

  logic             skid_valid;
  logic             accept;
  logic             out_free;
  logic             load_out;
  logic             load_skid;

  // transfer decisions
  assign accept = in_valid & in_ready;
  assign out_free = out_ready | ~out_valid;
  assign load_out = (accept | skid_valid) & out_free;
  assign load_skid = accept & ~out_free;

  // control
  // in_ready is a flop of its own and stays low through reset.
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      if (out_free) begin
        out_valid <= accept | skid_valid;
      end
      if (skid_valid) begin
        skid_valid <= ~out_ready;
        in_ready <= out_ready;
      end else begin
        skid_valid <= load_skid;
        in_ready <= ~load_skid;
      end
    end
  end

  // data and skid registers, one clock gate per group of bits
  for (genvar g = 0; g < GROUPS; g++) begin : gen_group
    localparam int LOW = g * GATE_BITS;
    localparam int HIGH = (LOW + GATE_BITS > WIDTH) ? WIDTH - 1 : LOW + GATE_BITS - 1;

    logic              out_clk;
    logic              skid_clk;
    logic [HIGH:LOW]   out_q;
    logic [HIGH:LOW]   skid_q;

    wmr_clock_gate u_out_gate (
      .clk         (clk),
      .enable      (load_out),
      .test_enable (scan_en),
      .gated_clk   (out_clk)
    );

    wmr_clock_gate u_skid_gate (
      .clk         (clk),
      .enable      (load_skid),
      .test_enable (scan_en),
      .gated_clk   (skid_clk)
    );

    always_ff @(posedge out_clk) begin
      out_q <= skid_valid ? skid_q : in_data[HIGH:LOW];
    end

    always_ff @(posedge skid_clk) begin
      skid_q <= in_data[HIGH:LOW];
    end

    assign out_data[HIGH:LOW] = out_q;
  end

endmodule
