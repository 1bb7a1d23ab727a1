# The block at 160 MHz. It keeps the block's ring depth, outline, pins and macro places, with clk_core at 6.25 ns in every mode file.
RING_DEPTH := 4
LEVEL_CONSTRAINTS := icr_160

# The block's outline and abstract, which the chip places in the same slot as either grade. The record was written
# for the block's macro icr, and the check compares everything else with it under the level's own name.
LEVEL_ABSTRACT_RECORD := records/abstract_release_1_2.txt
LEVEL_ABSTRACT_LABEL := the hand-off LEF and routed DEF of the block's release 1.2
LEVEL_ABSTRACT_MACRO := icr

# The level uses the block's cells and macros, so the structures it shares with the block in one chip library are
# the kit's, and none is named apart.
GDS_OWN_MACROS :=
GDS_OWN_SUFFIX :=

# The own checks' workload at the level's core period, as in its design file
LEVEL_BENCH_PLUSARGS := +period_ns=6.25

# The level's power rules check the bank read behind the read data multicycle and the early registered enables.
# make bank-read-bad runs them on these broken copies of the RTL, each of which must raise its check's message.
BANK_READ_BAD := early_capture phase_without_read
BANK_READ_MESSAGE_early_capture := bank read: bank
BANK_READ_MESSAGE_phase_without_read := early enable: bank

# The early enables and the bank read at the close change the sequencer, the banks and the merge unit's ports, so
# the unit proofs run on the level's copy, with harnesses that its patches fit to them. The bank capture loads at
# the second edge after the read and at no other, so its broken enable drops the edges without a write. That miss
# needs a row written and read back and shows at step 19, so the level's bank proof runs at depth 24.
FORMAL_LEVEL_UNITS := merge bank fifo
FORMAL_LEVEL_BAD_EDIT_bank := s/\.enable     (load_capture),/.enable     (load_capture \&\& memory_enable),/

# The bank read property behind the read data multicycle, proved on the sequencer with one bank
FORMAL_READ := tests/formal/bank_read.sby
FORMAL_READ_BAD := early_capture
