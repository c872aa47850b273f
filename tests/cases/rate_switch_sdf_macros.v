`timescale 1ps/1ps
module fakeram_256x128 (
  output reg [127:0] rd_out,
  input      [7:0]   addr_in,
  input              we_in,
  input      [127:0] wd_in,
  input              clk,
  input              ce_in
);

  reg [127:0] mem [0:255];

  // rd_out lags the clock by the 218 ps of the Liberty views, since an SDF delay reaches no model without
  // a specify block
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
        rd_out <= #218 wd_in;
      end else begin
        rd_out <= #218 mem[addr_in];
      end
    end
  end

endmodule

module fakeram7_64x256 (
  output reg [255:0] rd_out,
  input      [5:0]   addr_in,
  input              we_in,
  input      [255:0] wd_in,
  input              clk,
  input              ce_in
);

  reg [255:0] mem [0:63];

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
        rd_out <= #218 wd_in;
      end else begin
        rd_out <= #218 mem[addr_in];
      end
    end
  end

endmodule

module fakeram_256x64 (
  output reg [63:0]  rd_out,
  input      [7:0]   addr_in,
  input              we_in,
  input      [63:0]  wd_in,
  input              clk,
  input              ce_in
);

  reg [63:0] mem [0:255];

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
        rd_out <= #218 wd_in;
      end else begin
        rd_out <= #218 mem[addr_in];
      end
    end
  end

endmodule
