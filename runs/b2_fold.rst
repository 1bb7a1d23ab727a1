B2: the fold of release 1.2 into revision B's sources
======================================================

The RTL, model and testbench patches of release 1.2's ECO were applied to ``rtl/``, ``model/`` and ``tb/`` as they
stood, and the revision constant was then set to 4 in the ring unit, the model and the testbench. The derivative no
longer takes an ECO's patches, and its revision patch now takes 4 to 1. The run compared the derivative's patched copy
(``make LEVEL=icr_d3 level-source`` in the main build, working tree of the fold commit) with the copy that the release
2.0 build of commit 5fa87f3 made (run F6). The RTL and the design file are equal byte for byte::

  file                         fold               release 2.0       
  rtl/icr.sv                   df52e7e68abe5a61   df52e7e68abe5a61  
  rtl/icr_bank.sv              dc8da723aed871a6   dc8da723aed871a6  
  rtl/icr_bank_ram.sv          60bb26f76cf1054e   60bb26f76cf1054e  
  rtl/icr_clock_gate.sv        4c89db2c53ebec18   4c89db2c53ebec18  
  rtl/icr_fifo.sv              af8a9f90cb93c26b   af8a9f90cb93c26b  
  rtl/icr_fifo_ram.sv          39648251f192dbfd   39648251f192dbfd  
  rtl/icr_input.sv             44efd6a2ee91463e   44efd6a2ee91463e  
  rtl/icr_merge.sv             d02bccfb0c699fe3   d02bccfb0c699fe3  
  rtl/icr_pkg.sv               a54a1e861c01ed3f   a54a1e861c01ed3f  
  rtl/icr_reset_sync.sv        f84840a20856082d   f84840a20856082d  
  rtl/icr_retire.sv            26de4a8d45ebb902   26de4a8d45ebb902  
  rtl/icr_revision_bit.sv      c2d4955a14a8d47e   c2d4955a14a8d47e  
  rtl/icr_ring.sv              23415aea7224d279   23415aea7224d279  
  rtl/icr_rowbuf.sv            82d663952ea68d1c   82d663952ea68d1c  
  rtl/icr_sequencer.sv         9e6d483b69af1a40   9e6d483b69af1a40  
  rtl/icr_sync.sv              2325867420a67ac5   2325867420a67ac5  
  rtl/icr_window.sv            adc94bdf8ae93abc   adc94bdf8ae93abc  
  design.json                  698a7c7cc9935113   698a7c7cc9935113  

The digests are the first 16 hex digits of each file's SHA-256. The testbench and the own checks' benches differ, as
expected, by the cases added after release 2.0 (the staged CEILING writes, the reset release check, the bank and link
gate power rules). The model is equal as well.

The derivative's synthesis and layout stages found their inputs unchanged by content, and its routed DEF stayed byte
for byte that of release 2.0's build. The block's bench on the folded sources (``make bench``, four threads) gave::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 1 s
  PASS  bench        17 of 17 items passed, 161 s

Nothing else was run on the fold before it was committed. Mutants, coverage and the netlists' runs come with the
first layout of revision B.
