Runs
====

Each row is one run that decided something. Slack is at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and 30 ps of
setup uncertainty, from the flow's own report at the stage named. Hold is at the fast corner before the clock tree,
so it is ideal-clock hold. Cells are the synthesized count of the level's own logic.

========================== ======== ========== =========== ========= ========== ====== ==================== ==========================
Run                        Level    Stage      WNS (ps)    TNS (ps)  Hold (ps)  DRC    Area                 Record
========================== ======== ========== =========== ========= ========== ====== ==================== ==========================
First RTL, 8 slots         tile     detailed   -82.8       -6,436    n/a        n/a    50,064 cells,        trial-synthesis.rst
                                    placement                                          10,576 um² at 56%
Pipelined weights, 8 slots tile     detailed   -7.3        -26       -15.2      n/a    42,847 cells         trial-synthesis.rst
                                    placement
Receivers shared, 4 slots, tile     detailed   -1.7        -1.7      -15        n/a    42,864 cells,        trial-synthesis.rst
scan stitched                       placement                                          142.6 x 121.0 um, 54%
First top                  top      global     -528        -1,473    n/a        n/a    22,010 cells         top-placement.rst
                                    placement
Port bounds fixed, scan    top      detailed   -38.9       -38.9     n/a        n/a    22,037 cells,        top-placement.rst
stitched                            placement                                          296.8 x 339.2 um,
                                                                                       spine 53.1%
========================== ======== ========== =========== ========= ========== ====== ==================== ==========================

No run has reached global routing, so there are no overflow or DRC figures yet.
