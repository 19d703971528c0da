Runs
====

Each row is one run that decided something. Slack is at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and 30 ps of
setup uncertainty, from the flow's own report at the stage named. Hold is at the fast corner before the clock tree,
so it is ideal-clock hold. Cells are the synthesized count of the level's own logic.

========================== ===== ========== ======== ======== ========= ============ ===== ================== ===================
Run                        Level Stage      WNS (ps) TNS (ps) Hold (ps) Overflow     DRC   Area               Record
========================== ===== ========== ======== ======== ========= ============ ===== ================== ===================
First RTL, 8 slots         tile  detailed   -82.8    -6,436   n/a       —            n/a   50,064 cells,      trial-synthesis.rst
                                 placement                                                 10,576 um² at 56%
Pipelined weights, 8 slots tile  detailed   -7.3     -26      -15.2     —            n/a   42,847 cells       trial-synthesis.rst
                                 placement
Receivers shared, 4 slots, tile  detailed   -1.7     -1.7     -15       —            n/a   42,864 cells,      trial-synthesis.rst
scan stitched                    placement                                                 142.6 x 121.0 um,
                                                                                           54%
First top                  top   global     -528     -1,473   n/a       —            n/a   22,010 cells       top-placement.rst
                                 placement
Port bounds fixed, scan    top   detailed   -38.9    -38.9    n/a       —            n/a   22,037 cells,      top-placement.rst
stitched                         placement                                                 296.8 x 339.2 um,
                                                                                           spine 53.1%
Routed tile, before repair tile  sign-off   -27.3    -262     +6.1      0            clean 42,856 cells,      tile-route.rst
                                 (SS, FF)                                                  6,479 um² of cells
Routed tile, repaired      tile  sign-off   +1.1     0        -18.0     0            clean 42,856 cells,      tile-route.rst
                                 (SS, FF)                                                  142.6 x 121.0 um
Top, stacked queues        top   global     n/a      n/a      n/a       49,280       n/a   n/a                top-route.rst
                                 route                                  (initial)
Top, queues offset, 10%    top   global     -5.9     n/a      +15.0     1,936 after  n/a   n/a                top-route.rst
derating                         route      (tree)            (tree)    10 rounds
Top, three routing         top   sign-off   -167.2   -3,103   -7.4      1,936        7,487 22,126 cells,      top-route.rst
iterations                       (SS, FF)                                                  296.8 x 341.4 um
Tile, hold cells in the    tile  post-route +0.03    n/a      +5.4      not recorded 0     165 delay cells    closure-trials.rst
repair (copy)                    repair
Top, queues at the die     top   global     -215.8   n/a      -17.2     2,262        n/a   not kept           closure-trials.rst
ends (not kept)                  route
Top, drain pins beside the top   global     -251.5   n/a      -18.8     2,118        n/a   not kept           closure-trials.rst
sum banks (not kept)             route
Clean build, tile          tile  sign-off   -11.6    -21      +4.0      not recorded clean 42,856 cells,      clean-build.rst
                                 (SS, FF)                                                  142.6 x 121.0 um
Clean build, top           top   sign-off   -187.6   n/a      -13.7     1,695        7,570 296.8 x 341.4 um   clean-build.rst
                                 (SS, FF)
Port budgets, flat timing  both  flat       -187.6   n/a      -3.0      —            n/a   n/a                port-budgets.rst
of the clean build               timing     (ports)           (ports)
Top, drains merged, sum    top   global     -149.8   n/a      not       2,169        n/a   296.8 x 341.4 um   closure-trials.rst
banks at the east end (e1)       route                        recorded
Top e1 on placed-tile      top   global     n/a      n/a      n/a       3,444        n/a   296.8 x 341.4 um   closure-trials.rst
views (reference)                route
Top, banks under the links top   global     n/a      n/a      n/a       5,535        n/a   not kept           closure-trials.rst
(b1, not kept)                   route
Top, links on M6 and M7    top   global     n/a      n/a      n/a       7,139        n/a   not kept           closure-trials.rst
(e1L, not kept)                  route
Tile rebuild, new port     tile  sign-off   +0.3     0        -9.6      not recorded 8     42,856 cells,      tile-rebuild.rst
budgets                          (SS, FF)                                                  142.6 x 121.0 um
Top rebuild on the rebuilt top   detailed   -149.1   n/a      +3.4      2,974        627   296.8 x 341.4 um   top-rebuild.rst
tile                             route      (global)          (global)
Tile, repair reroute of    tile  sign-off   -1.9     -4       +7.1      not recorded 0     42,845 cells,      tile-rebuild.rst
changed cells only               (SS, FF)                                                  142.6 x 121.0 um
Top, twenty routing        top   detailed   -117.0   n/a      +0.7      3,194        63    296.8 x 341.4 um   top-rebuild.rst
iterations                       route      (global)          (global)
Tile, 10 ps repair margin, tile  sign-off   +4.5     0        +6.5      not recorded 0     42,845 cells,      tile-rebuild.rst
SIGNOFF PASS                     (SS, FF)                                                  142.6 x 121.0 um
Top, grid and pin fixes,   top   sign-off   -104.4   -5,471   -5.9      2,442        2     296.8 x 341.4 um   top-rebuild.rst
before repair                    (SS, FF)
Top, repaired, open        top   sign-off   -511.4   -9,561   +3.9      2,442        0     296.8 x 341.4 um   top-rebuild.rst
routed again                     (SS, FF)
Top, repair on the global  top   sign-off   -38.2    -604     +2.4      2,442        n/a   296.8 x 341.4 um   top-rebuild.rst
route's parasitics (copy)        (SS, FF;
                                 4 checks)
Top, split leaves, H-tree  top   detailed   -93.6    n/a      -1.9      2,939        2     296.8 x 341.4 um   top-rebuild.rst
at three widths                  route      (global)          (global)
Top, fill stage, repair at top   detailed   -359.9   n/a      -46.0     2,321        1,117 296.8 x 341.4 um   top-rebuild.rst
global route (stopped)           route      (before           (before
                                 (it. 9)    repair)           repair)
Top, west gap 20 um, no    top   detailed   -181.8   n/a      -12.4     3,125        305   not kept           top-rebuild.rst
blockage (T2, stopped)           route      (before           (before
                                 (it. 6)    repair)           repair)
Top, passages kept free    top   sign-off   -142.7   -790     +0.4      3,800        n/a   296.8 x 341.4 um   top-rebuild.rst
of cells (T1 and build)          (SS, FF;
                                 4 checks)
Top, new machine, 30       top   sign-off   -5.8     -6       +5.5      3,800        0     296.8 x 341.4 um   top-rebuild.rst
routing iterations, Vt           (SS, FF)
stage at 10 ps
Top, Vt stage at 25 ps     top   sign-off   +25.2    0        +5.5      3,800        n/a   296.8 x 341.4 um   top-rebuild.rst
(copy)                           (SS, FF;
                                 3 checks)
Top, repair slew margin    top   sign-off   +11.1    0        +5.9      3,800        n/a   296.8 x 341.4 um   top-rebuild.rst
25% (trial B)                    (SS, FF;
                                 4 checks)
Top, views over the input  top   sign-off   +0.9     0        -7.7      3,205        3     296.8 x 341.4 um   top-rebuild.rst
edge, leaf reach split           (SS, FF)
(build of ba66d33)
Top, banks 0.864 um east   top   detailed   -242.3   n/a      -27.8     3,678        9     not kept           top-rebuild.rst
(trial I, not kept)              route      (global)          (global)
Top, halves judged again,  top   global     -101.5   -942     n/a       3,398        n/a   296.8 x 341.4 um   top-rebuild.rst
tiles' outputs early in          route
the flow (f57ffe2)
Top, tiles' latency from   top   sign-off   +5.5     0        -1.6      4,185        0     296.8 x 341.4 um   top-rebuild.rst
the views' copy (build of        (SS, FF)
7adb49f)
Release candidate, clean   both  detailed   n/a      n/a      n/a       3,398        355   296.8 x 341.4 um   top-rebuild.rst
clone of b945f92 (stopped)       route
                                 (it. 10)
Top, last-violation stage, top   detailed   n/a      n/a      n/a       4,185        6     296.8 x 341.4 um   top-rebuild.rst
first run (not kept)             route
                                 (it. 19)
Top on the mended RTL      top   sign-off   -372.5   -1,052   +5.3      3,038        0     26,105 cells,      fault-mends.rst
(build of add18fd)               (SS, FF)   (shift;                                        296.8 x 341.4 um
                                            func
                                            +26.8)
========================== ===== ========== ======== ======== ========= ============ ===== ================== ===================

From the routed tile on, slack and hold come from ``signoff run`` (SS for setup, FF for hold, extracted
parasitics), and DRC is the kit's deck on the GDS. The top's global-route rows give the tree stage's slack, except
the two trials that were not kept and variant e1, which give the global route's own estimate. The repair trial
gives the flow's estimate before extraction. The copy's row and the passage row give sign-off's slack,
electrical, clocks and routing checks alone; their deck was not run, and their routing checks read 2 and 1
violations. The new machine's row is a whole sign-off run (its deck read 210 of 1,050 windows); the Vt-stage copy
and trial B rows give sign-off's slack, electrical and clocks checks, with routing for trial B, and their DRC
column reads n/a since the deck did not read them (their detailed routers ended with no violation). The build of ``ba66d33`` is a whole sign-off run (its deck read 210 of 1,050 windows and passed; its DRC column
gives the detailed router's 3 violations, which sign-off's routing check reads too), and trial I gives the global
route's estimate after the repair and the router's count after thirty iterations. The row of ``f57ffe2`` gives
sign-off's functional constraints on a fresh global route of the repaired database; its hold is not given. The build of
``7adb49f`` is a sign-off run of the top alone with flat timing and the other own checks; its detailed router
ended with no violation and sign-off's routing check found none. The release candidate's tile signed off (27
checks, byte for byte the signed-off database); its top row gives the global route's overflow and the detailed
router's count where it was stopped. The last-violation stage's row gives its own router's count after twenty
iterations, with the overflow of the build it started from. The two stopped rows give the global route's estimate before the repair, and in the DRC column the
detailed router's count at the iteration where the run was stopped. The flat timing row gives the worst flat slack through a port group of
either level (setup at SS, hold at FF). The three rows on placed-tile views give no timing, because those views
put nanoseconds of false slack on the tiles' scan ports, and their overflow compares only among themselves.
The build of ``add18fd`` is a whole ``make signoff SIGNOFF_ARGS=--record`` run on the mended RTL: its setup column
gives the worst slack over both modes (a shift-mode path from ``rst_n``; the functional worst in brackets), its
TNS the shift-mode sum at SS, and its DRC column the sign-off deck and routing check, which passed; its detailed
router ended at 2 violations, which the open repair took.

Overflow is the global route's total after its rerouting rounds, except the stacked queues' row, which gives the
figure at the start. A run that stopped before global routing reads "—", and a routed run whose record gives no
overflow reads "not recorded".
