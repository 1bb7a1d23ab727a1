[options]
mode prove
depth 24
multiclock on
timeout 1200

[engines]
smtbmc yices

[script]
read_slang --top fifo_proof icr_sync.sv icr_clock_gate.sv icr_fifo_ram.sv icr_fifo.sv fifo_proof.sv
read_verilog -formal clock.v
prep -top fifo_formal

[file clock.v]
module fifo_formal;
  reg clk_core = 1'b0;
  always @($global_clock) clk_core <= !clk_core;
  fifo_proof proof (.clk_core(clk_core));
endmodule

[files]
rtl/icr_sync.sv
tests/formal/icr_clock_gate.sv
tests/formal/icr_fifo_ram.sv
rtl/icr_fifo.sv
tests/formal/fifo_proof.sv
