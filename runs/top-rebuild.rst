Top rebuild on the rebuilt tile
===============================

The top was built from commit ``8ff9467`` on the views of the rebuilt tile (runs record "Tile rebuild with the new
port budgets"), at twelve threads: the e1 floorplan (drains merged per tile column, sum banks at the east end of the
spine, the H-tree on M6 and M7), the read arbiter's registered head entry and the AHB-Lite read data register. It is
the first top run with all three on the views of a routed tile.

================================ ============================================
Stage                            Flow's estimate (SS setup, FF hold)
================================ ============================================
Clock tree (1,169 hold buffers)  setup -34.82 ps, hold +15.01 ps
Global route                     setup -149.10 ps, hold +3.43 ps
================================ ============================================

The global route kept an overflow of 2,974:

======= ====== ====== ====== ====== ====== ====== =======
Run     M2     M3     M4     M5     M6     M7     Total
======= ====== ====== ====== ====== ====== ====== =======
e1      0      0      577    987    463    142    2,169
rebuild 0      0      984    1,310  464    216    2,974
======= ====== ====== ====== ====== ====== ====== =======

M6 and M7 stay where e1 left them, and M4 and M5 rose by 407 and 323. The e1 row was routed on the clean build's
tile views and on a netlist without the head register and the AHB-Lite change. Which of the differences (the two
RTL changes, the new tile views, or the tree stage's 1,169 delay cells) raised M4 and M5 was not checked. The
detailed route below started from this global route with three iterations.

Detailed routing at twelve threads:

=========== ================= =========================
Iteration   Violations        Clean build (8 threads)
=========== ================= =========================
0           14,270            25,951
1           3,159             11,952
2           2,918             10,848
3           627               7,487
=========== ================= =========================

The detailed router thus ended the three iterations with 627 violations, a twelfth of the clean build's, though the
global route's total overflow is larger. Which of the changes since the clean build made the difference was not
checked, and the run stopped there, so the top's fill, final report, sign-off, flat timing and hand-off views were
not reached before the end of the session. More iterations are the next step.
