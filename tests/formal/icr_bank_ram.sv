// Bank storage for the proofs: the read word is free after every edge.
module icr_bank_ram
  import icr_pkg::*;
(
  input  logic                      clk,
  input  logic                      men,
  input  logic                      wen,
  input  logic                      ren,
  input  logic [7:0]                addr,
  input  logic [16*RING_DEPTH-1:0]  din,
  output logic [16*RING_DEPTH-1:0]  dout
);

  logic [16*RING_DEPTH-1:0] free_word;  // left undriven, so the proof sets it freely

  always_ff @(posedge clk) begin
    dout <= free_word;
  end

endmodule
