[options]
mode prove
depth 16
multiclock on
timeout 1200

[engines]
smtbmc yices

[script]
read_slang --top bank_proof icr_pkg.sv icr_clock_gate.sv icr_bank_ram.sv icr_bank.sv icr_sequencer.sv bank_proof.sv
read_verilog -formal clock.v
prep -top bank_formal

[file clock.v]
module bank_formal;
  reg clk = 1'b0;
  always @($global_clock) clk <= !clk;
  bank_proof proof (.clk(clk));
endmodule

[files]
rtl/icr_pkg.sv
tests/formal/icr_clock_gate.sv
tests/formal/icr_bank_ram.sv
rtl/icr_bank.sv
rtl/icr_sequencer.sv
tests/formal/bank_proof.sv
