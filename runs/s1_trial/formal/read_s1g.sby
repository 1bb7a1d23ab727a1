[options]
mode prove
depth 24
multiclock on
timeout 900

[engines]
smtbmc yices

[script]
read_slang -DEARLY_ENABLES --top read_proof icr_pkg.sv icr_clock_gate.sv icr_bank_ram.sv icr_bank.sv icr_sequencer.sv read_proof.sv
read_verilog -formal clock.v
prep -top read_formal

[file clock.v]
module read_formal;
  reg clk = 1'b0;
  always @($global_clock) clk <= !clk;
  read_proof proof (.clk(clk));
endmodule

[files]
build/icr_160-s1_combined_g/src/rtl/icr_pkg.sv
tests/formal/icr_clock_gate.sv
tests/formal/icr_bank_ram.sv
build/icr_160-s1_combined_g/src/rtl/icr_bank.sv
build/icr_160-s1_combined_g/src/rtl/icr_sequencer.sv
runs/s1_trial/formal/read_proof.sv
