[options]
mode prove
depth 12
multiclock on
timeout 1200

[engines]
smtbmc yices

[script]
read_slang --top merge_proof icr_pkg.sv icr_clock_gate.sv icr_merge.sv merge_proof.sv
read_verilog -formal clock.v
prep -top merge_formal

[file clock.v]
module merge_formal;
  reg clk = 1'b0;
  always @($global_clock) clk <= !clk;
  merge_proof proof (.clk(clk));
endmodule

[files]
rtl/icr_pkg.sv
tests/formal/icr_clock_gate.sv
rtl/icr_merge.sv
tests/formal/merge_proof.sv
