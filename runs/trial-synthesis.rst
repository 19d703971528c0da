Trial synthesis and placement of the tile
=========================================

The first full-size synthesis of the tile (ORFS, hierarchical, ASAP7 with RVT first, ``RAY_SLOTS`` 8) gave 50,064
cells against the planned 26,000. The synthesis report split them as follows.

======================================= =======
Module                                  Cells
======================================= =======
Sample datapath (weights, interpolator,  12,400
scatter, banks)                         + 5,353
                                        + 3,656
Link receivers, three of depth 4         12,138
Ray-context file, 8 slots                 6,767
Exit queue                                4,994
Sample generator                          1,896
Tile control                              1,228
Link transmitters                         1,032
======================================= =======

Global and detailed placement at 56% utilization then missed setup at the slow corner.

::

    detailed place report_wns
    wns max -82.81
    detailed place report_tns
    tns max -6436.18

The worst 183 endpoints fell into four groups: the first weight level (a 9x9 product with its corrections in one
cycle, -85 ps), the mode bit fanned out through about 270 ps of buffers into the multipliers' operand mux (-67 ps),
the second weight level (-25 ps), and the drain data port registers, which also fed the scatter lanes and so sat far
from the pins (-12 ps).

Fixes
-----

The weights now take three cycles and the bank read moves one cycle later. The multipliers take their operand from
the lane's voxel register, which backprojection loads with the ray value in the free cycle before the read, so the
mode mux is gone. Slot eligibility no longer depends on the mode, and the drain data has its own register at the
pins. Both link sides share one receiver, because a job receives rays from one side only, and the receivers and the
exit queue's link entries take the smallest depths that keep the workload's throughput (three and two).

``RAY_SLOTS`` was then set to 4, which is nearest the plan. A generic synthesis of the same RTL gave 30,866 cells at
4 slots and 33,349 at 8, so every allowed size lies above the plan and 4 is the nearest. The second row of the table
below came from an intermediate state of these changes at 8 slots; the third is the committed RTL at 4 slots with
scan flops swapped in and stitched into eight chains of 882 and 883 flops. The workload still measures 1000 samples per 1000 cycles
forward and 500 in backprojection (bench run ``workload``).

============================== ============ ================ ============
Run                            Cells        Placed WNS (SS)  Placed TNS
============================== ============ ================ ============
First RTL, 8 slots             50,064       -82.8 ps         -6,436 ps
Pipelined weights, 8 slots     42,847       -7.3 ps          -26 ps
Shared receiver, 4 slots, scan 42,864       -1.7 ps          -1.7 ps
============================== ============ ================ ============
