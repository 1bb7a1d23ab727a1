Bank schedule of icr_160
========================

A close takes effect at edge C. Its token issues in cycle D, the cycle that ends at edge C-2, rides in S2 from C-2 to
C-1 (``close_a_valid``) and in S3 from C-1 to C (``close_b_valid``). The next close can take effect at C+3 at the
earliest, and three-beat rows bring it exactly there, so every schedule below must finish a close's bank work by C+2
or share C+3 with the next close without a conflict. A bank's gate, and the macro behind it, see an edge only when the
enable registered beside the gate one cycle before is set. An edge that the gate holds back is not an access, and the
macro keeps its read data through it.

We take the figures of the bank read from the plan of the speed grade: 5.45 ns of macro access at slow, 0.50 ns of
scan flop setup and about 0.9 ns of wire and buffers, 6.8 ns in all, against 6.06 ns in one cycle at 6.25 ns and
12.31 ns in two.

Release 4.0
-----------

The read is launched at C+1 and captured at C+2, one cycle, which fails at 6.25 ns.

+-------+------------------------+-------------------+--------------------------+-------------------+----------------------+------------------+
| edge  | bank gate              | macro             | control registers take   | read data         | capture registers    | window           |
+=======+========================+===================+==========================+===================+======================+==================+
| C-1   | passes only as edge    | idle              |                          |                   | take row r+3 when    | strobe of entry  |
|       | C+2 of the previous    |                   |                          |                   | the previous close   | (r-1) mod 4      |
|       | close                  |                   |                          |                   | was three cycles     | registered       |
|       |                        |                   |                          |                   | before               |                  |
+-------+------------------------+-------------------+--------------------------+-------------------+----------------------+------------------+
| C     | passes, enable         | idle              | address r+4, read,       |                   | hold row r+3         | entry (r-1) mod  |
|       | registered at C-1 from |                   | memory enable if row r+4 |                   |                      | 4 takes row r+3  |
|       | the token in S2        |                   | is occupied, write data  |                   |                      |                  |
|       |                        |                   | of row r                 |                   |                      |                  |
+-------+------------------------+-------------------+--------------------------+-------------------+----------------------+------------------+
| C+1   | passes, enable         | read of row r+4   | address r, write, memory | valid about 6.8   | hold row r+3         |                  |
|       | registered at C from   | launched          | enable if row r kept     | ns later at the   |                      |                  |
|       | the token in S3        |                   | events                   | capture pins      |                      |                  |
+-------+------------------------+-------------------+--------------------------+-------------------+----------------------+------------------+
| C+2   | passes, enable         | write of row r    | memory enable cleared    |                   | take row r+4 one     |                  |
|       | registered at C+1 from |                   |                          |                   | cycle after the      |                  |
|       | write_phase            |                   |                          |                   | launch               |                  |
+-------+------------------------+-------------------+--------------------------+-------------------+----------------------+------------------+
| C+3   | next close             |                   |                          |                   |                      | entry r mod 4    |
|       |                        |                   |                          |                   |                      | takes row r+4    |
+-------+------------------------+-------------------+--------------------------+-------------------+----------------------+------------------+

Candidate (a): read launched at C
---------------------------------

The read registers load at C-1, from the token in S2, so the bank's enable for C-1 is registered at C-2 from the
issuing close and the occupancy bit of row r+4. Edge C launches the read and loads the write of row r, C+1 is held
back, and C+2 writes and captures. The capture at C+2 coincides with the next close's C'-1, which loads that close's
read, so closes stay three cycles apart. The write moves from the address and write registers of C+1 to those of C.

+-------+------------------------+-------------------+--------------------------+-------------------+----------------------+------------------+
| edge  | bank gate              | macro             | control registers take   | read data         | capture registers    | window           |
+=======+========================+===================+==========================+===================+======================+==================+
| C-2   | closed, enable         | idle              |                          |                   | hold row r+2,        |                  |
|       | registered from the    |                   |                          |                   | already in the       |                  |
|       | issuing close and the  |                   |                          |                   | window               |                  |
|       | occupancy of row r+4   |                   |                          |                   |                      |                  |
+-------+------------------------+-------------------+--------------------------+-------------------+----------------------+------------------+
| C-1   | passes if row r+4 is   | write of row r-1  | address r+4 from the     |                   | take row r+3 of the  | strobe of entry  |
|       | occupied, enable       | when the previous | token in S2, read,       |                   | previous close       | (r-1) mod 4      |
|       | registered at C-2      | close was three   | memory enable            |                   |                      | registered       |
|       |                        | cycles before     |                          |                   |                      |                  |
+-------+------------------------+-------------------+--------------------------+-------------------+----------------------+------------------+
| C     | passes, enable         | read of row r+4   | address r, write, memory | valid about 6.8   | hold row r+3         | entry (r-1) mod  |
|       | registered at C-1 from | launched          | enable and write data if | ns later at the   |                      | 4 takes row r+3  |
|       | the token in S2        |                   | row r kept events, else  | capture pins      |                      |                  |
|       |                        |                   | memory enable cleared    |                   |                      |                  |
+-------+------------------------+-------------------+--------------------------+-------------------+----------------------+------------------+
| C+1   | closed, enable         | no edge           | nothing                  | held by the macro | hold row r+3         |                  |
|       | registered low at C    |                   |                          |                   |                      |                  |
+-------+------------------------+-------------------+--------------------------+-------------------+----------------------+------------------+
| C+2   | passes, enable         | write of row r    | memory enable cleared,   |                   | take row r+4 two     |                  |
|       | registered at C+1 from |                   | or the read of row r+5   |                   | cycles after the     |                  |
|       | write_phase and        |                   | for the next close       |                   | launch               |                  |
|       | read_phase             |                   |                          |                   |                      |                  |
+-------+------------------------+-------------------+--------------------------+-------------------+----------------------+------------------+
| C+3   | next close             | read of row r+5   |                          |                   |                      | entry r mod 4    |
|       |                        |                   |                          |                   |                      | takes row r+4    |
+-------+------------------------+-------------------+--------------------------+-------------------+----------------------+------------------+

Candidate (b): a second set of capture registers
------------------------------------------------

The banks read row r+5, one row further ahead, with the read registers loaded at C as in release 4.0. Edge C+1
launches the read and loads the write of row r, C+2 is held back, and C+3 writes and captures. The capture then
falls on the next close's C', when the window takes its row, so a second set of 64 flops per bank (the prefetch, 512
in all) takes the capture at C+1 and feeds the window. At the frame boundary, rows 0 to 4 of the frame now closing
are read at the closes of rows 251 to 255 instead of rows 0 to 3 at 252 to 255. The valid flag and tag of a capture
move into the prefetch at C, when its row's successor starts, and the data follow at C+1.

+-------+------------------------+-------------------+--------------------------+-------------------+----------------------+------------------+
| edge  | bank gate              | macro             | control registers take   | read data         | capture registers    | window           |
+=======+========================+===================+==========================+===================+======================+==================+
| C-1   | closed                 | no edge           |                          | row r+4 in        | hold row r+3,        | strobe of entry  |
|       |                        |                   |                          | flight, held by   | prefetch holds row   | (r-1) mod 4      |
|       |                        |                   |                          | the macro         | r+3                  | registered       |
+-------+------------------------+-------------------+--------------------------+-------------------+----------------------+------------------+
| C     | passes, enable         | write of row r-1  | address r+5, read,       |                   | take row r+4 of the  | entry (r-1) mod  |
|       | registered at C-1 from | when the previous | memory enable if row r+5 |                   | previous close       | 4 takes row r+3  |
|       | the token in S2        | close was three   | is occupied, write data  |                   |                      | from the         |
|       |                        | cycles before     | of row r                 |                   |                      | prefetch         |
+-------+------------------------+-------------------+--------------------------+-------------------+----------------------+------------------+
| C+1   | passes, enable         | read of row r+5   | address r, write, memory | valid about 6.8   | prefetch takes row   |                  |
|       | registered at C from   | launched          | enable if row r kept     | ns later at the   | r+4 from the capture |                  |
|       | the token in S3        |                   | events                   | capture pins      |                      |                  |
+-------+------------------------+-------------------+--------------------------+-------------------+----------------------+------------------+
| C+2   | closed, enable         | no edge           | nothing                  | held by the macro | hold                 |                  |
|       | registered low at C+1  |                   |                          |                   |                      |                  |
+-------+------------------------+-------------------+--------------------------+-------------------+----------------------+------------------+
| C+3   | passes, enable         | write of row r    | read of row r+6 for the  |                   | take row r+5 two     | next close:      |
|       | registered at C+2 from |                   | next close, or memory    |                   | cycles after the     | entry r mod 4    |
|       | write_late and         |                   | enable cleared           |                   | launch               | takes row r+4    |
|       | read_late              |                   |                          |                   |                      | from the         |
|       |                        |                   |                          |                   |                      | prefetch         |
+-------+------------------------+-------------------+--------------------------+-------------------+----------------------+------------------+

What each schedule asks of the enables
--------------------------------------

Every bank edge of a close is decided two cycles ahead and registered beside the gate one cycle ahead.

+-----------+-----------------------------+-----------------------------+------------------------------------------+
| schedule  | edges of a close that reads | edges of a close that only  | earliest decode of a bank enable         |
|           | and writes                  | writes                      |                                          |
+===========+=============================+=============================+==========================================+
| release   | C, C+1, C+2                 | C, C+1, C+2                 | token in S2 (``close_a_valid``)          |
| 4.0       |                             |                             |                                          |
+-----------+-----------------------------+-----------------------------+------------------------------------------+
| (a)       | C-1, C, C+2                 | C, C+2                      | issuing close in cycle D                 |
|           |                             |                             | (``issue_close``), one cycle earlier     |
+-----------+-----------------------------+-----------------------------+------------------------------------------+
| (b)       | C, C+1, C+3                 | C, C+1, C+3                 | token in S2, as in release 4.0           |
+-----------+-----------------------------+-----------------------------+------------------------------------------+

Between a read and its capture the bank sees no access in either candidate, because the gate holds back the one edge
in between. The capture registers load only two edges after a read, and no longer at every last edge of a close, so a
close that only writes leaves them alone. After a core reset the bank's control registers keep their last values, so
the first edge that the gate passes may repeat the access that the reset cut short. That access is not followed by
its capture, which is harmless because the reset also clears the occupancy map.
