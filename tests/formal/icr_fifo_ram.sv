// FIFO storage for the proofs: the read word is free after every edge.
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

  logic [64-1:0] free_word;  // left undriven, so the proof sets it freely

  always_ff @(posedge clk_b) begin
    b_dout <= free_word;
  end

endmodule
