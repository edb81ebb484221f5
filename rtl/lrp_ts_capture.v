// Timestamp input registers on TS_CLK, placed beside the west pads.
module lrp_ts_capture (
  input  wire        ts_clk,
  input  wire        ts_rst_n,
  input  wire        ts_vld,
  input  wire [15:0] ts_d,
  output reg         word_valid,
  output reg  [15:0] word
);

  always @(posedge ts_clk or negedge ts_rst_n) begin
    if (!ts_rst_n) begin
      word_valid <= 1'b0;
      word <= 16'h0000;
    end else begin
      word_valid <= ts_vld;
      word <= ts_d;
    end
  end

endmodule
