// Clock gate built on the kit's latch-based gating cell.
module icr_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gclk
);

  sg13g2_slgcp_1 gate_cell (
    .GATE(enable),
    .SCE (test_enable),
    .CLK (clk),
    .GCLK(gclk)
  );

endmodule
