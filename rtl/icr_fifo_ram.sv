// Output FIFO storage of two 256x32 two-port macros side by side.
module icr_fifo_ram (
  input  logic        clk_a,
  input  logic        a_men,
  input  logic        a_wen,
  input  logic [7:0]  a_addr,
  input  logic [63:0] a_din,
  input  logic        clk_b,
  input  logic        b_men,
  input  logic        b_ren,
  input  logic [7:0]  b_addr,
  output logic [63:0] b_dout
);

  // Port A only writes and port B only reads
  logic [31:0] unused_low_a_dout;
  logic [31:0] unused_high_a_dout;

  // LOW HALF
  RM_IHPSG13_2P_256x32_c2_bm_bist low_ram (
    .A_CLK      (clk_a),
    .A_MEN      (a_men),
    .A_WEN      (a_wen),
    .A_REN      (1'b0),
    .A_ADDR     (a_addr),
    .A_DIN      (a_din[31:0]),
    .A_DLY      (1'b1),
    .A_DOUT     (unused_low_a_dout),
    .A_BM       ({32{1'b1}}),
    .A_BIST_CLK (1'b0),
    .A_BIST_EN  (1'b0),
    .A_BIST_MEN (1'b0),
    .A_BIST_WEN (1'b0),
    .A_BIST_REN (1'b0),
    .A_BIST_ADDR(8'd0),
    .A_BIST_DIN (32'd0),
    .A_BIST_BM  (32'd0),
    .B_CLK      (clk_b),
    .B_MEN      (b_men),
    .B_WEN      (1'b0),
    .B_REN      (b_ren),
    .B_ADDR     (b_addr),
    .B_DIN      (32'd0),
    .B_DLY      (1'b1),
    .B_DOUT     (b_dout[31:0]),
    .B_BM       ({32{1'b1}}),
    .B_BIST_CLK (1'b0),
    .B_BIST_EN  (1'b0),
    .B_BIST_MEN (1'b0),
    .B_BIST_WEN (1'b0),
    .B_BIST_REN (1'b0),
    .B_BIST_ADDR(8'd0),
    .B_BIST_DIN (32'd0),
    .B_BIST_BM  (32'd0)
  );

  // HIGH HALF
  RM_IHPSG13_2P_256x32_c2_bm_bist high_ram (
    .A_CLK      (clk_a),
    .A_MEN      (a_men),
    .A_WEN      (a_wen),
    .A_REN      (1'b0),
    .A_ADDR     (a_addr),
    .A_DIN      (a_din[63:32]),
    .A_DLY      (1'b1),
    .A_DOUT     (unused_high_a_dout),
    .A_BM       ({32{1'b1}}),
    .A_BIST_CLK (1'b0),
    .A_BIST_EN  (1'b0),
    .A_BIST_MEN (1'b0),
    .A_BIST_WEN (1'b0),
    .A_BIST_REN (1'b0),
    .A_BIST_ADDR(8'd0),
    .A_BIST_DIN (32'd0),
    .A_BIST_BM  (32'd0),
    .B_CLK      (clk_b),
    .B_MEN      (b_men),
    .B_WEN      (1'b0),
    .B_REN      (b_ren),
    .B_ADDR     (b_addr),
    .B_DIN      (32'd0),
    .B_DLY      (1'b1),
    .B_DOUT     (b_dout[63:32]),
    .B_BM       ({32{1'b1}}),
    .B_BIST_CLK (1'b0),
    .B_BIST_EN  (1'b0),
    .B_BIST_MEN (1'b0),
    .B_BIST_WEN (1'b0),
    .B_BIST_REN (1'b0),
    .B_BIST_ADDR(8'd0),
    .B_BIST_DIN (32'd0),
    .B_BIST_BM  (32'd0)
  );

endmodule
