// Single-port bank storage, one macro sized by the ring depth.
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

  localparam int WIDTH = 16 * RING_DEPTH;

  generate
    if (RING_DEPTH == 4) begin : depth4
      RM_IHPSG13_1P_256x64_c2_bm_bist ram (
        .A_CLK      (clk),
        .A_MEN      (men),
        .A_WEN      (wen),
        .A_REN      (ren),
        .A_ADDR     (addr),
        .A_DIN      (din),
        .A_DLY      (1'b1),
        .A_DOUT     (dout),
        .A_BM       ({WIDTH{1'b1}}),
        .A_BIST_CLK (1'b0),
        .A_BIST_EN  (1'b0),
        .A_BIST_MEN (1'b0),
        .A_BIST_WEN (1'b0),
        .A_BIST_REN (1'b0),
        .A_BIST_ADDR(8'd0),
        .A_BIST_DIN ({WIDTH{1'b0}}),
        .A_BIST_BM  ({WIDTH{1'b0}})
      );
    end else if (RING_DEPTH == 3) begin : depth3
      RM_IHPSG13_1P_256x48_c2_bm_bist ram (
        .A_CLK      (clk),
        .A_MEN      (men),
        .A_WEN      (wen),
        .A_REN      (ren),
        .A_ADDR     (addr),
        .A_DIN      (din),
        .A_DLY      (1'b1),
        .A_DOUT     (dout),
        .A_BM       ({WIDTH{1'b1}}),
        .A_BIST_CLK (1'b0),
        .A_BIST_EN  (1'b0),
        .A_BIST_MEN (1'b0),
        .A_BIST_WEN (1'b0),
        .A_BIST_REN (1'b0),
        .A_BIST_ADDR(8'd0),
        .A_BIST_DIN ({WIDTH{1'b0}}),
        .A_BIST_BM  ({WIDTH{1'b0}})
      );
    end else begin : unsupported_depth
      $error("icr_bank_ram supports a ring depth of 3 or 4 only");
    end
  endgenerate

endmodule
