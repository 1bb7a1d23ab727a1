RTL freeze
==========

The RTL is frozen at commit ccaa130. From here on an RTL change needs a reason from a report, a review or a failing
test, written in its commit message and in a record in this folder.

At the freeze the sign-off command's front-end checks gave, on that commit::

  PASS  lock         2 of 2 items passed
  PASS  design       14 of 14 items passed
  PASS  bench        17 of 17 items passed
  PASS  coverage     3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  figures: bench_events_per_kcycle=1000

Five mutants survived. Four change nothing that a port can show (a power-only change of an enable or a load, a column
bit on a path that depth 4 never uses, a configuration switch in a frame without candidates, a zero write to a bank
row whose occupancy bit is clear), and they stay listed as survivors. The fifth, a marker beat that loads the port
register's column fields as an event would, is also power-only, because the merge unit tests the charge of the beat
itself before it treats the beat as an event.
