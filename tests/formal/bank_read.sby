[options]
mode prove
depth 24
multiclock on
timeout 900

[engines]
smtbmc yices

[script]
read_slang --top bank_read_proof icr_pkg.sv icr_clock_gate.sv icr_bank_ram.sv icr_bank.sv icr_sequencer.sv bank_read_proof.sv
read_verilog -formal clock.v
prep -top bank_read_formal

[file clock.v]
module bank_read_formal;
  reg clk = 1'b0;
  always @($global_clock) clk <= !clk;
  bank_read_proof proof (.clk(clk));
endmodule

[files]
build/icr_160/src/rtl/icr_pkg.sv
tests/formal/icr_clock_gate.sv
tests/formal/icr_bank_ram.sv
build/icr_160/src/rtl/icr_bank.sv
build/icr_160/src/rtl/icr_sequencer.sv
tests/formal/bank_read_proof.sv
