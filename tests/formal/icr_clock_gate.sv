// Clock gate for the proofs, with the gating cell's latch and no kit cell.
module icr_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gclk
);

  logic open;

  // The latch holds the enable while the clock is high, so a gated edge
  // comes only where the enable was set in the cycle before it.
  always_latch begin
    if (!clk) begin
      open <= enable || test_enable;
    end
  end

  assign gclk = clk && open;

endmodule
