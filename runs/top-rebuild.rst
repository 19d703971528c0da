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

Twenty detailed-routing iterations
----------------------------------

The top was built again from its floorplan on commit ``4ad07d1``, on the views of the tile rebuilt with the
targeted repair reroute (runs record "Tile rebuild with the new port budgets", last section), with twenty
detailed-routing iterations, at eleven threads while the tile's sign-off ran beside it.

================================ ============================================
Stage                            Flow's estimate (SS setup, FF hold)
================================ ============================================
Clock tree (1,095 hold buffers)  setup -25.54 ps, hold +15.04 ps
Global route (overflow 3,194)    setup -116.97 ps, hold +0.65 ps
================================ ============================================

The flow's setup figures include paths from ``test_mode``, which the flow leaves free and sign-off holds in both
modes. On the previous rebuild's global route, the worst such path (``test_mode`` through the reset bypass to
``u_ahb_registers/read_data``) read -149.1 ps, and with ``test_mode`` and ``scan_en`` held at 0 the worst was
-54.1 ps on ``u_drain_merge_east/merged_data`` (36 endpoints, TNS -758 ps). The post-route repair therefore holds
``test_mode`` at 0.

The global route kept M4 942, M5 1,154, M6 820 and M7 278 of overflow. The detailed router then went:

=========== ============= =========== =============
Iteration   Violations    Iteration   Violations
=========== ============= =========== =============
0           11,255        10          305
1           3,284         11 to 14    295 to 241
2           2,822         15 to 18    227 to 223
3           550           19          219
4 to 9      437 to 313    20          63
=========== ============= =========== =============

Iterations 4 to 19 took about three minutes each. The router's report at iteration 10 placed 196 of the 305
violations at the west edge (x below 20 um), nearly all between a west-edge signal pin and VDD or VSS:

::

    Lef58EolKeepOut | srcs: net:mwr_data[200] net:VDD | bbox = (0.4400, 151.9920) - (0.4410, 151.9980) on Layer M4
    Metal Spacing   | srcs: net:mwr_data[81] net:VDD  | bbox = (0.4560, 168.0960) - (0.4910, 168.1530) on Layer M6

The spine's first M5 strap pair stood at x = 0.24 to 0.55 um, inside the pins' length of 0.384 um, and its via
stacks down to the M2 rails put an M4 pad in every row there, so a pin on M4 in a pad's row could neither end nor
leave. The M6 straps run out to x = 0.456 um, and 63 of the 358 M6 pins lay within 80 nm of one. At iteration 20
what was left was:

============================================ =====
Violation                                    Count
============================================ =====
Rectangle-only, H-tree nets, M2 to M6        48
West-edge pins against the supply, M4        14
Metal spacing, M5                            1
============================================ =====

The rectangle-only errors lie in the via stacks from the H-tree's buffers up to M6, where the trunk's doubled
width met default-width vias on every layer. Commit ``0665577`` answers all three causes: the first M5 strap pair
starts 2.4 um in, the M6 pins skip the straps' rows (on the new floorplan, 0 of 358 lie within 80 nm of a strap),
and the trunk's width is doubled on M6 and M7 only, with double spacing kept on every layer. Its routing has not
run yet.

The make run that routed this top was stopped at the start of its final stage, once the causes were found, since
the repair's router would have worked on the 63 violations for up to 64 iterations. The top's repair, sign-off,
flat timing and hand-off views were not run on it.

Routed with the grid, pin and H-tree fixes
------------------------------------------

The top was built again from its floorplan on the flow of commit ``2fb15ff`` (the tile's views from its signed-off
database), in ``make signoff`` at eleven threads beside the tile's sign-off run. The global route ended with less
overflow than before, and the detailed router reached 2 violations in its twenty iterations:

====== ======== ========
Layer  Before   Now
====== ======== ========
M4     942      878
M5     1,154    717
M6     820      569
M7     278      277
Total  3,194    2,442
====== ======== ========

::

    violations by iteration: 13604 2730 2362 398 248 187 132 132 109 103 61 50 50 13 13 13 3 3 3 2 2

None of the 48 rectangle-only errors and 14 west-edge pin errors of the last routing came back. The two left lie
at x = 168.9 um, where the NE tile's ``ray_in`` pins meet the spine beside queue 2's RAM: a short on M6 between
``ray_in_data[422]`` and ``ray_in_data[423]``, and an M2 spacing error between ``east_drain_data[99]`` and the
RAM. Routing took two hours, with four other threads busy beside it.

Before the post-route repair, the routed database was read by sign-off's ``routing``, ``lvs``, ``slack``,
``electrical`` and ``clocks`` checks (``--only``, on a copy):

=============================== ==========================================================================
Check                           Result
=============================== ==========================================================================
Routing, LVS                    the 2 router violations; 1 short (``ray_in_data[422]`` to ``[423]``)
Setup, SS                       -104.4 ps, ``u_job_control/backprojection`` to ``u_drain_merge_east/merged_data[106]``, 179 endpoints
Hold, FF                        -5.9 ps, ``u_dispatcher/ram_enable[2]`` to queue 2's RAM ``ce_in``, 26 endpoints
Slew                            274 pins over 320 ps at SS (worst 463 ps)
Clock slew, TT (60 ps)          84.4 ps, 292 of 4,476 clock pins over
Port skew                       passes (it failed in the clean build)
=============================== ==========================================================================

The clock slew misses sit on 13 leaf nets of the top's own tree and 2 of ``hclk``, each driven by one
``BUFx12f`` with 13 to 26 flops (63 to 84 ps at the flops). The tree builder chose clusters of 20 within 50 um,
and the leaf nets run up to 45 um north to south across the spine.

Three trials on copies looked for the cause. Sizing the 15 leaf drivers up on the routed database, with its
extracted parasitics, left the misses nearly as they were, so the leaf wires and not the drivers set the slew.
The tree stage was then run again on the placed top with two cluster settings, and read at the tree stage's own
parasitic estimate at TT:

===================================== ======================== ======================= ================
Trial                                 Clock pins over 50 ps    Own-tree ``clk`` spread Setup after tree
===================================== ======================== ======================= ================
As built (20 sinks, 50 um)            354 of 4,488             287 to 418 ps (131)     -51.0 ps
Leaf drivers BUFx16f (routed, 60 ps)  280 over 60 ps           not read                not read
Leaf drivers BUFx24 (routed, 60 ps)   273 over 60 ps           not read                not read
Clusters of 20 within 30 um           421                      not read                -44.3 ps
Clusters of 12 within 30 um           31                       284 to 466 ps (182)     -61.0 ps
===================================== ======================== ======================= ================

The diameter alone changed nothing useful, and smaller clusters cured the slew at the cost of 51 ps more spread
among the top's own flops, which the flat skew limit (100 ps over every ``clk`` sink) cannot take. Neither setting
is in the flow. The balancing step moves only the mean of the top's own tree, with delay buffers at its root, so
smaller clusters also need their late branches brought in. That is the next attempt on this class.

Post-route repair, and the open it left
---------------------------------------

The top's repair ran for the first time on this database, at eleven threads, with ``test_mode`` held at 0. Its
figures, at the flow's parasitics:

====================================== ===================================================================
Step                                   Result
====================================== ===================================================================
Before repair                          setup -104.4 ps, hold -5.9 ps, 125 slew misses
Slew and capacitance                   73 buffers on 118 nets, 9 cells resized
Setup                                  437 endpoints, 82 cells resized, 3 cloned; -51.8 ps left on ``scan_en`` into the tiles (not timed by sign-off)
Hold                                   297 endpoints, 206 hold buffers
Routing of the 1,238 changed nets      7965 408 256 36 30 30 17 17 5 5 5 5 5 5 12 3 0 violations, about 65 minutes
====================================== ===================================================================

The router cleared the two violations left from the routing stage as well. Its last estimate, however, read setup
-769.5 ps, and the sign-off run that followed found one open net:

::

    fail opens: 1 of 30928 nets open: htree_centre_net (htree_east/A on M1 at 224.731 170.874 um does not reach htree_delay_0/A)

No cell on the H-tree's centre net changed, so the repair did not take its wires off. The router rerouted it
anyway while it cleared violations nearby, and kept only the branch from the centre to ``htree_west`` and the own
tree's delay buffer. The net's guides are the same before and after, and the router reported no violation on it.
The east half of the die was thus unclocked, and the run's setup (-511 ps into the east drain merge) and flat
timing (which stopped on the unannotated net) mean nothing. The run was stopped.

Commit ``0777c59`` adds a stage after the top's final stage. It reads the final SPEF, takes every net with loads
whose pins the extraction does not reach, removes its wires and routes it again on its guides, and fails if a net
is still open after two rounds. On the repaired top it found that one net alone (the unloaded outputs of the
macros and the tree's dummy loads are left out).

The stage ran on a copy of the repaired database at eleven threads, with the committed script, and its database
was copied back into the build before the report, GDS and sign-off steps. It took about 45 minutes:

::

    repair_opens: 1 nets with pins that the final extraction does not reach: htree_centre_net
    violations by iteration: 63 11 11 2 2 0
    repair_opens: round 1 leaves 0 open nets:

Routing one wide net again through the spine raised 63 violations with its neighbours in the router's first
pass, which took 13 minutes over the whole die.

Sign-off of the repaired top
----------------------------

The whole sign-off run of the top started on the database with the open routed again (``make gds-top``, then
``signoff run`` with the own checks beside it, as ``make signoff`` runs them; the tile's run was not repeated,
since its files had not changed). Its first results show that the repair made the top's timing worse:

=============================== =========================== ===========================================
Figure                          Before repair               After repair and open repair
=============================== =========================== ===========================================
Setup, SS                       -104.4 ps, 179 endpoints    -511.4 ps, 73 endpoints
Slew over 320 ps, SS            274 pins, worst 463 ps      165 pins, worst 1,550 ps
Capacitance                     0 pins                      1 pin (110.9 fF against 92.2 fF)
Open nets                       0                           0
=============================== =========================== ===========================================

The worst paths run through buffers that the repair's slew pass put in (``wire11704``, ``place9142``), and the
nets between them are far longer than their pins' distance. ``place9142`` (BUFx2) drives 85 fF over a straight
distance of 52 um:

::

    1   85.0458    0.5087    0.0925    0.4159 ^ u_ahb_registers/place9142/Y (BUFx2_ASAP7_75t_L)
    1   23.9880    0.1869    0.6823    1.0981 ^ u_ahb_registers/wire11704/Y (BUFx2_ASAP7_75t_L)

The repair logged ``EST-0027 no estimated parasitics. Using wire load models`` three times: the nets that its own
buffers create have no parasitics in the SPEF it read, so it sized those buffers for no wire at all, and the
router then routed their nets around the spine's congestion. The repair must estimate the new nets from the
global route (and read the router's result again before it stops) before it can serve the top. Until then the
top's last good timing is the routed database before repair.

The run also reads 7 M2 wires of the database as missing from the GDS (``lvs`` item ``gds/wires``), near the
H-tree's buffers. These appeared with the open repair, whose router rewrote every net's wire in the database. The
DEF written from that database differs in form from the one before it, though its nets and routed nets are the
same in number:

=================================================== ============== ==============
DEF of the final database                           Before         After
=================================================== ============== ==============
Lines in the NETS section                           766,454        166,043
Patches (RECT) in the NETS section                  49,839         0
Via stacks written at one point (``VIA23 VIA12``)   0              20,549
=================================================== ============== ==============

The GDS is streamed from that DEF, so the likely cause is a construct of the new form that the stream step does
not draw. It has not been confirmed.

The rest of the run, on the same database:

=============================== ==========================================================================
Check                           Result
=============================== ==========================================================================
Routing                         21,064 rule violations: minimum area on M2 to M4 (17,161), corner spacing on M2 to M7 (3,893), 10 others
LVS                             opens and shorts pass; 7 wires missing from the GDS
Clock slew, TT                  84.3 ps on 290 of 4,476 clock pins (the routing stage's leaf wires)
Static drop                     3.0% VDD, 2.8% VSS at the tiles' single nodes (the ``tool:`` row)
Bench, gatesim, coverage        16 of 16, 24 of 24, pass
Power, macros, SDC, crossings   pass
=============================== ==========================================================================

Minimum area and corner spacing were clean before the open repair, and the database's DEF lost its 49,839 patches
in the same step, so the open repair's router dropped the patches of every net it rewrote. The stage must route
the open nets the way the post-route repair does (its incremental global route, with the other nets' wires kept
as they are), and it must be run again before the top's routing can be judged.

The flat timing across both levels ran on this database too (``make flat-timing``, both netlists, each tile's
SPEF). Its clock figures pass, and skew now meets its limit:

=============================================== ================ ================ =========
Figure                                          SS               FF               Limit
=============================================== ================ ================ =========
Setup, all paths                                -511.3 ps        -135.7 ps        0
Hold, all paths                                 +37.7 ps         -0.8 ps          0
Insertion, south entry to any sink              412.6 ps         not judged       595 ps
Skew over 31,803 ``clk`` sinks                  82.7 ps          69.0 ps          100 ps
Tap spread at the four tiles                    12.9 ps          11.7 ps          25 ps
Neighbor hold on the links, least               161.0 ps         57.6 ps          0
Macro clock lead, top / tile                    8.6 / -13.5 ps   13.9 / -10.3 ps  30 ps
=============================================== ================ ================ =========

Five of the 54 figures fail: setup at SS in both modes and at FF in func mode (the repair's wire-load sizing), and
hold at FF in both modes by 0.8 ps on ``u_tile_nw/.../drain_data[35]`` into the west drain merge. In the clean
build, skew read 109.6 ps at SS and 102.0 ps at FF.

Next attempts, started on copies
--------------------------------

Commit ``81837ea`` answers both causes. Each was started on a copy of this build and had not ended when this
record was written:

- The repair, reading its parasitics from the global route (``JFP_ECO_PARASITICS = global_route``), ran on the
  routed top before repair at eight threads. It logged no ``EST-0027``. At the global route's estimate it read
  setup -92.8 ps before repair; it buffered 66 nets for slew (83 buffers), repaired 545 setup endpoints down to
  the ``scan_en`` paths into the tiles (-60.3 ps, not timed by sign-off), and put in 184 hold buffers. Its router
  went from 9,177 to 1,055 violations in two iterations, then stopped on a pin without access point
  (``u_drain_merge_west/merged_data[187]/SI``), and its first access round was still routing.
- The open repair, loading the final database and routing the open net inside an incremental global route with
  the fillers out, ran on the repaired top at six threads. It again found ``htree_centre_net`` alone, and its
  router was still in its first pass.

The run's verdict, once the deck had run (on 39 of the die's 195 windows):

::

    SIGNOFF OPEN jfp_top (not signed off): 22 passed; open: routing, ir, drc, lvs, slack, clocks, electrical

Every failure stands under a pending row, and ``levels`` passes now that the tile is signed off. Power on the
sign-off workload is 303.6 mW. The deck's markers follow the lost patches (V1 enclosure by M2 18,528, corner
spacing on M2 and M3 2,018, V1 corner spacing 5), except one cause of their own:

::

    fail rule/M6.W.3: 6 of 'M6 vertical width may not be an even integer multiple of its minimum width'
    fail rule/M7.W.3: 4 of 'M7 horizontal width may not be an even integer multiple of its minimum width'

These lie on the H-tree (at 71.3 um and 180.9 um, beside ``htree_west`` and on the east trunk), whose rule doubles
the width on M6 and M7, and a wire of exactly twice the minimum width breaks the deck there. The H-tree's rule
needs an odd multiple (three times the minimum) on M6 and M7; that change is not in the flow yet.

After the run, ``make ir-spread`` read the top's static drop with each tile's current spread over its straps, at
the sign-off workload's power (303.6 mW: tiles 244.4 mW, macros 48.0 mW, cells 11.2 mW). It is an estimate, since
the macros' power rests on their typical views:

::

    VDD     1.521     10.65  FAIL   at clkbuf_4_3__f_clk_own (88.236, 167.67)
    VSS     1.570     10.99  FAIL   at u_ahb_registers/place7241 (88.128, 167.4)
    worst tile stand-in: 0.549% (VDD), 0.546% (VSS)

Both rails miss the top's 1.5% share by less than 0.1 point, in the spine west of its centre. ``make port-report``
stopped on its own input check: the tile's ``ray_in`` inputs now carry two minimum budgets (60 ps on
``ray_in_data`` alone, since the port budgets were revised), so the group must be split before the report can be
written. The hand-off views were not built in this session.

Repair on the global route's parasitics
---------------------------------------

The repair of commit ``81837ea`` ran to its end on a copy of the routed top of this build (before any repair), at
seven threads. It read its parasitics from the global route (``JFP_ECO_PARASITICS = global_route``) and logged no
``EST-0027``:

=========================================== ===============================
Step                                        Figure
=========================================== ===============================
Before repair, on the extraction            setup -104.40 ps, hold -5.93 ps
On the global route's estimate              setup -92.77 ps, hold -5.77 ps
Slew repair                                 83 buffers on 66 nets
Setup repair                                down to the ``scan_en`` paths
Hold repair                                 184 buffers
Changed cells, nets routed                  618 cells, 1,246 nets
=========================================== ===============================

Its router went from 9,177 to 1,055 violations in two iterations and then stopped at the start of the third on
``u_drain_merge_west/merged_data[187]/SI`` (DRT-1231). The access round freed 49 nets beside that flop and routed
every changed net again from the start: 10,444, 2,108, 1,795 and down to 1,059 after its twenty iterations, three
hours in all. The open repair after it found no open net. Sign-off's checks on that database (``--only slack,
electrical,clocks,routing``) read:

=============================== ====================== ======================
Figure                          Before (spef repair)   Global-route repair
=============================== ====================== ======================
Setup, SS                       -511.4 ps (73)         -38.2 ps (53 endpoints)
Hold, FF                        +3.9 ps                +2.4 ps
Slew pins over, SS              165 (worst 1.55 ns)    59 (worst 0.568 ns)
Routing rule violations         21,064                 2
Clock slew, TT                  84.3 ps (290 pins)     83.2 ps (289 pins)
=============================== ====================== ======================

Sign-off's routing check finds only the two spacing errors that the route stage left (``east_drain_data[99]``
beside queue 2 on M2, ``htree_centre_net`` on M6), so most of the router's 1,059 were not rule violations of the
layout. The worst setup path runs from ``u_brick_loader/fill_data[98]`` to ``u_tile_se``'s fill pin through a
hold buffer (HB4, 133 ps) and three placement buffers, and arrives with 469 ps of slew on the last wire. The slew
misses are on such long spine nets, whose routed wires are longer than the global route's estimate.

Both causes of the routing time have a change in the flow: the repair's new and resized cells keep a free site at
each side (commit ``b60a675``), so that a neighbour keeps its pin access, and a second round can read the
extraction for every untouched net with the global route's estimate for the nets it changes
(``JFP_ECO_PARASITICS = extracted_and_global_route``).

Rebuild with split leaves and the wider H-tree
----------------------------------------------

The top was built again from its floorplan on the restored tile's views (byte for byte those of the earlier
build), with the H-tree's trunk at three times the minimum width on M6 and M7 (commit ``2405e2a``) and the long
leaves split (commit ``54873c8``), at eight threads beside the copy's repair. The balance step split 28 of the 218
leaves and then put in five delay buffers, as before (own flops 388.7 ps against a target of 383.4 ps). The tree
stage's estimate was setup -55.3 ps and hold +15.0 ps after 1,318 hold buffers.

The global route kept more overflow than the earlier build (2,939 against 2,442):

======== ====== ====== ====== ====== ====== ====== ======
Build    M2     M3     M4     M5     M6     M7     Total
======== ====== ====== ====== ====== ====== ====== ======
Earlier  0      0      878    717    569    277    2,442
This     1      0      1,028  908    547    455    2,939
======== ====== ====== ====== ====== ====== ====== ======

M7 carries the wider trunk, and M4 and M5 rose by 150 and 191, which the 28 new leaf nets alone do not explain;
the cause was not looked into. The global route's estimate was setup -93.6 ps. The detailed router went from
14,369 violations to 2 in twelve of its twenty iterations (2,733, 2,629, 485, 302, 209, 125, 122, 87, 46, 37, 37,
2), about two hours, and ended at one M2 and one M6 spacing error, as the earlier build did.

The repair then stopped twice before it routed anything. Its setup repair's first buffer removal failed inside the
incremental global route (GRT-0013, the removed buffer's net was not in the router's structures), so the top's
setup repair now keeps every buffer (commit ``9f2efac``). The padding of its cells then failed on an escaped
hierarchical name (STA-0127), and goes through the placer's own call on the database's cells.

A second repair round on the copy's repaired database, with the extraction for untouched nets and the global
route's estimates for changed ones, read the extraction's figures again after the estimate (setup -55.23 ps, hold
+2.40 ps, as before it), so the extraction does replace the estimate. Its slew repair then stopped on
``u_read_arbiter/net7216`` (RSZ-0074: the global route reached 21 of the net's 22 pins). That round is not in the
flow.

The rebuilt top's repair, third start
-------------------------------------

With both fixes, the repair ran on the rebuilt top at eight threads:

=========================================== ===============================
Step                                        Figure
=========================================== ===============================
Before repair, on the extraction            setup -109.93 ps, hold -6.32 ps
On the global route's estimate              setup -68.99 ps, hold -1.85 ps
Slew repair                                 89 buffers on 76 nets, 5 resized
Setup repair (buffers kept)                 -25.1 ps on 3 endpoints (``scan_en`` into the tiles)
Hold repair                                 40 buffers, +15.1 ps
Padded cells, changed cells, nets routed    362, 621, 1,275
=========================================== ===============================

Its router went from 9,965 to 950 violations in two iterations, and then stopped at 90% of the third on
``u_detector_accumulator/add_stage_base[36]/SE`` (DRT-1231), again an untouched scan flop's pin, though the new
cells now stand a site apart. All three repairs of the top on the global route's estimate lost a pin's access in
the third iteration (the copy's two at its start), so the padding did not remove the cause. The router loses the
pin while it rips up and reroutes, and the router's results of the first two iterations are lost with it. The access round freed 36 nets
beside that flop and was routing every changed net again when this record was written.

Flat timing of the repaired copy
--------------------------------

``make flat-timing`` read the copy's repaired top with the signed-off tile (flow extractions of both, four
threads, 22 minutes). 53 of its 54 figures pass:

=============================================== ================ ================ =========
Figure                                          SS               FF               Limit
=============================================== ================ ================ =========
Insertion, south entry to any sink              403.4 ps         not judged       595 ps
Skew over 31,803 ``clk`` sinks                  83.5 ps          67.7 ps          100 ps
Tap spread at the four tiles                    11.1 ps          10.3 ps          25 ps
Neighbor hold on the links, least               162.7 ps         59.0 ps          0
Macro clock lead, top / tile                    8.5 / -13.5 ps   13.6 / -10.3 ps  30 ps
Hold, all paths                                 +37.8 ps         +1.4 ps          0
Setup, all paths (func)                         -125.1 ps        +219.1 ps        0
=============================================== ================ ================ =========

The one failure is flat setup in func mode at SS, from ``u_brick_loader/fill_data[19]`` to
``u_tile_se/u_control/bank_fill_data[19]``: the fill bus that misses at the top alone by 38.2 ps misses by
125.1 ps through the tile, whose first cells receive the pin's slow edge (469 ps of slew on the worst such net).
Hold at FF, which missed by 0.8 ps before, now passes.

Sign-off's LVS check then read the copy's GDS (``--only drc,lvs``, 12 minutes for LVS): every item passes, with
no open, no short and no wire of the database missing from the GDS, and its only failure is the pending row that
had nothing left to list, which is removed.

The deck ran on 210 of the die's 1,050 windows in 47 minutes. It marks only the H-tree's doubled width:

::

    fail rule/M6.W.3: 6 of 'M6 vertical width may not be an even integer multiple of its minimum width'
    fail rule/M7.W.3: 6 of 'M7 horizontal width may not be an even integer multiple of its minimum width'

at (148.0, 171.1), (71.1, 170.4), (187.5, 170.7) and (180.2, 183.9) among others, on the copy's H-tree at twice
the minimum width. The dropped patches of the earlier open repair are gone, and no other rule is judged failing.

Clean build with the fill stage and the repair at global route
--------------------------------------------------------------

The build folder started empty on a new machine. The tile was built again and came out equal to the signed-off
one (``runs/tile-rebuild.rst``), and the top was built from its synthesis at eight threads with three changes:

- the east tiles take the fill bus from a register stage (commit ``5e70085``, review finding T4), and its 266
  registers are moved halfway between their input's driver and the east fill pins after global placement (commit
  ``35e4076``), since the placer had left 80 of them beside the brick loader;
- the repair runs inside the global-route stage, on the global route's parasitics, ahead of the detailed router
  (commits ``1d5c9e9`` and ``20fb6d0``), and the top has no post-route repair any more (commit ``53b8834``);
- the top's floorplan stamp reads the tile views' checksums (commit ``52062b2``).

The tree stage split 34 leaves and added four delay buffers (own flops 379.7 ps against a target of 383.4 ps). It
read setup -36.1 ps and hold +5.1 ps with 178 hold buffers, against -55.3 ps and 1,318 hold buffers in the last
rebuild: the fill bus no longer shares one net between the west tiles' hold and the east tiles' setup.

The first start of the global-route repair stopped in its first reroute of a changed net (GRT-0232), since every
``global_route`` call sets the congestion option again and the incremental start had none. With the option given
there too, the stage ran as follows:

=========================================== ===============================================
Step                                        Figure
=========================================== ===============================================
Global route                                overflow 2,321 (M4 725, M5 748, M6 517, M7 321)
Routed estimate                             setup -359.9 ps, hold -46.0 ps
Slew repair                                 338 nets over, 681 buffers on 335 nets
Setup repair (``test_mode`` held at 0)      +6.9 ps, 20 buffers, 76 resized
Hold repair                                 198 endpoints, none left below the margin
After the repair's incremental route        hold +8.9 ps, 24 slew pins up to 466 ps
=========================================== ===============================================

The worst routed-estimate path ran from ``u_job_control/backprojection`` through the placement buffers of its
fanout to ``u_drain_merge_east``'s select gating, where one ``BUFx3`` took 353 ps on a 21 fF net that the global
route had detoured. Setup after the repair reads -230.7 ps only with ``test_mode`` free again, on the path from
the ``test_mode`` port to the register block's read data, which sign-off times with ``test_mode`` held.
The overflow is lower than in both earlier builds (2,442 and 2,939).

The detailed router then converged far more slowly than in the last build:

========= ====== ===== ===== ===== ===== ===== ===== =====
Iteration 0      1     2     3     4     5     6     7
========= ====== ===== ===== ===== ===== ===== ===== =====
This      18,377 5,827 5,063 1,793 1,564 1,379 1,242 1,208
Last      14,369 2,733 2,629 485   302   209   125   122
========= ====== ===== ===== ===== ===== ===== ===== =====

The router's report after iteration 5 (``5_route_drc.rpt-5.rpt``) places 1,126 of its 1,379 violations in one
spot of 6 x 10 um, x 84.9 to 90.6 um and y 166.4 to 176.1 um, mostly shorts and end-of-line keep-outs on M2 to
M5 between nets of the register block, the fill stage, the result writer and the tile counters. That spot is the
only straight east-west passage of the spine's lower layers past the two west queues. Queue 1 (north) stands at
x 54.4 to 87.7 um and y 173.6 to 220.4 um, and queue 0 (south) at x 89.9 to 123.1 um and y 121.0 to 167.8 um, so
the M2 and M4 tracks from the west end cross in a band 5.8 um tall, and jogs have a column 2.2 um wide. The own
check's static-drop hot spot of the earlier build (88.2, 167.7) lies in the same place. Every bus from the
west-end units to the rest of the spine crosses there, and this build adds the fill stage's 256 inputs and the
repair's buffers beside it.

A trial in a separate tree moved queue 0 to 20 um east of queue 1 instead of 2 um (``JFP_QUEUE_GAP = 20``,
commit ``6cd92f4``), which opens a diagonal channel of that width, and routed it globally from the same netlist and
tile views at six threads:

=============================== ================================= =================================
Figure                          Gap 2 um (as built)               Gap 20 um (trial)
=============================== ================================= =================================
Tree stage, setup / hold        -36.1 / +5.1 ps                   -31.8 / +15.0 ps
Overflow, total                 2,321                             3,125
Overflow, M4 / M5 / M6 / M7     725 / 748 / 517 / 321             1,108 / 1,237 / 387 / 386
Wire length                     804,190 um                        784,287 um
Routed estimate, setup / hold   -359.9 / -46.0 ps                 -251.8 / -12.4 ps
=============================== ================================= =================================

The router's congestion report lists overflow gcells near the west passage (x 80 to 120 um, y 160 to 180 um) in
the build and none there in the trial, but the total overflow rose by a third, mostly on M4 and M5, and the
report's listed gcells gather at the east queue pair (x 160 to 200 um, y 160 to 180 um), whose passage has the same
shape. The trial is not adopted, since its overflow did not fall, and neither its repair nor its detailed route
was run. The east pair's passage needs the same look before the next floorplan.

Passages kept for wires
-----------------------

The detailed route above was lost with the session at iteration 12 (779 violations). Run again from the same
global route, it repeated the same counts through iteration 9 (14,494, 5,639, 4,933, 1,784, 1,556, 1,379, 1,242,
1,208, 1,164, 1,117) and was stopped there for the trials below. Its report after iteration 10 put 1,004 of
1,037 violations within x 80 to 100 um and y 160 to 180 um, the corner where queue 1's south-east corner
(87.7, 173.6) and queue 0's north-west corner (89.9, 167.8) leave the band 5.8 um tall and the column 2.2 um wide.
The nets there were the register block's, the fill stage's and the top's own clock leaf. A count of the placed
database found 90 cells inside x 85.7 to 91.9 um and y 165.8 to 175.6 um, 68 of them the register block's, and 218
inside the east pair's band (x 166.9 to 189.9 um, same heights), 156 of them the accumulator's: the placer had
filled both passages with cells whose pins take the tracks that the through wires need.

A per-layer map of the global route's guides (the demand of each 5.7 um bin against its tracks at the 10%
adjustment; read from ``route.guide``, macros' M2 to M4 left out) showed the same corner over its tracks on M2, M3
and M4 (and M5 beside it), while the spine's M5 and M7 stayed mostly under 60% and M6 reached 90 to 100% only
around x 160 to 185 um at the height of the passages.

The next floorplan changes two settings of ``macros_jfp_top.tcl``:

* ``JFP_QUEUE_GAP`` = 10 um (was 2): queue 0 stands 10 um east of queue 1, which opens a column of that width for
  jogs at the west corner, still inside the south-west tile's span.
* ``JFP_PASSAGE_MARGIN`` = 2 um (new): a soft placement blockage covers each column's passage (the band between
  the two queues where they overlap across, or the corner column where they do not), 2 um beyond it on every side.
  Soft, so that the rows across it stay whole and the rules that keep the clock route free pass it by. The
  global placer then leaves 21 cells in the west passage (was 90) and 20 in the east one (was 218).

Two trials in a separate tree, both from the same netlist and tile views, were routed side by side with the
build's route stopped: T1 with both settings at four threads from the floorplan, and T2 with the earlier gap of
20 um and no blockage at three threads from the earlier trial's tree stage.

=============================== ================= ================= =================
Figure                          As built (2, -)   T1 (10, 2 um)     T2 (20, -)
=============================== ================= ================= =================
Tree stage, setup / hold        -36.1 / +5.1 ps   -52.7 / +7.5 ps   -31.8 / +15.0 ps
Global-route overflow           2,321             3,800             3,125
Wire length                     804,190 um        781,836 um        784,287 um
Setup before the repair [#]_    -359.9 ps         -189.3 ps         -181.8 ps
Router violations, iteration 1  5,639             3,977             4,328
iteration 3                     1,784             576               816
iteration 5                     1,379             197               393
iteration 9                     1,117             47                stopped
=============================== ================= ================= =================

.. [#] With ``test_mode`` held at 0, on the global route's parasitics.

The overflow count of the global route was again no guide to the detailed router: T1 has the highest and routes
best. T1's report after iteration 5 has 161 of its 197 violations in the sum banks' west pin channel (x 220 to
230 um, y 170 to 190 um), where both banks' pins, the H-tree's east column buffer and the east drain merge meet,
and 36 at the west mouth of the east passage; T2's has 330 of 400 in the same channel and 69 at the same mouth.
The two settings of T1 are adopted, and the build's route runs again with them at eight threads.

Route of the passage floorplan (commit ``382a18a``)
----------------------------------------------------

The build ran from the floorplan at eight threads with the two settings. Its tree stage, global route and
repair gave the same figures as trial T1, and its detailed route the same violation counts at every iteration,
ending at the 20th with one:

========= ====== ===== ===== === === === === === === == == == == == == == == == == == ==
Iteration 0      1     2     3   4   5   6   7   8   9  10 11 12 13 14 15 16 17 18 19 20
========= ====== ===== ===== === === === === === === == == == == == == == == == == == ==
Count     12,799 3,977 3,512 576 332 197 176 161 145 47 7  7  3  3  3  3  3  5  1  1  1
========= ====== ===== ===== === === === === === === == == == == == == == == == == == ==

The route took 107 minutes at eight threads (157 at four in T1). Its ``5_2_route.odb`` and ``6_final.odb`` are
byte for byte those of T1 (checksums ``cd017ae4`` and ``77c777ab``), so the detailed router gives the same result
at four and eight threads here. The final extraction leaves no net open.

The one violation left is an M3 spacing between ``u_detector_accumulator/_05553_`` and VSS at (223.91, 182.52)
in the sum banks' west pin channel. Routing that net again inside an incremental global route, in the open-repair
stage, was tried on T1's database (commit ``21b37fc``): its detailed route read 32, 25 and 25 violations in its
first three iterations, ten minutes each, and was stopped; the change is reverted (``8b4e1ef``).

Sign-off's slack, electrical, clocks and routing checks on that database (``signoff run --only
slack,electrical,clocks,routing``, run once on T1's copy and once on the build, with the same figures; the other
checks were not run):

======================== ================================================================================
Check                    Result
======================== ================================================================================
Setup, func, SS          -142.7 ps, 25 of 13,810 endpoints, -0.790 ns in all (estimate: SRAM paths)
Hold, FF                 +0.4 ps
Slew                     151 pins over at SS (worst 450 ps), 42 at FF, 21 at TT
Clock slew, TT           118.6 ps on 4 of 4,742 clock pins (``u_ahb_registers`` counters), 60 ps limit
Routing                  1 error (the M3 spacing above)
Wire length              720,340 um
======================== ================================================================================

The failing setup paths at SS:

* ``u_detector_accumulator/data_stage_bank[0]`` to ``add_stage_operand[9]`` and ``[8]`` (-142.7, -92.2 ps): the
  bank select fans out through three placement buffers to 76 loads, and the last gate (``AO21x1``) drives 22 fF
  of wire to the register with 351 ps of slew.
* ``u_detector_accumulator/read_half_stage[1]`` to ``u_drain_merge_east/merged_data[103]`` (-70.9 ps).
* ``u_fill_stage_east/staged_data[90]`` and ``[94]`` into ``u_tile_ne`` (-62.0, -46.0 ps).
* ``ahb_haddr[11]`` to ``u_ahb_registers/read_data[0]`` and ``[3]`` (-55.0, -42.8 ps).

Against the repaired copy of the earlier build (setup -38.2 ps on 53 endpoints, 59 slew pins, clock slew 83.2 ps
on 289 pins, 2 routing errors), this build finishes its detailed route with one routing error, and its clock slew
misses on 4 pins instead of 289 (the split leaves), but setup and slew are worse. Why has not been traced yet.
One candidate is the accumulator's placement: 156 of its cells stood in the east passage before the blockage,
and the repair at global route left 15 slew pins, most of them the accumulator's. The top still has no post-route
repair, which is where these would be met.

The accumulator's 7,229 cells stand mostly west of its banks (x at the 10th, 50th and 90th percentile 143.4,
159.5 and 227.9 um, against banks at 203.5 to 290.3 um), in this build and in T2 alike; the worst path's last
gate, ``_10940_``, stands at (227.3, 174.2) in the banks' west pin channel.

Flat timing of this build (``make flat-timing``, both levels' final netlists with their extracted parasitics,
four threads) passes 51 of its 54 figures:

=================================== ===================== =====================
Figure                              SS                    FF
=================================== ===================== =====================
Setup, all paths                    -142.7 ps (fails)     +228.2 ps
Hold, all paths                     +25.4 ps              -9.6 ps func, -8.6 ps
                                                          shift (fail)
Insertion, ``clk`` port to any sink 411.6 ps              not judged
Skew over 32,069 sinks              99.2 ps               90.5 ps
Tap spread at the four tile pins    0.5 ps                0.6 ps
Neighbor hold, least of six links   171.9 ps              67.2 ps
=================================== ===================== =====================

The setup miss is the accumulator path above. The hold misses are the ``mrd_rsp_data[164]`` input into
``u_read_arbiter/response_data[164]``; the top's own sign-off, which times the ports against their budgets,
reads hold +0.4 ps at worst.

The static-drop check, run again on this build (``signoff run --only ir``), reads 3.0087% on VDD at
``u_tile_ne`` (227.7, 280.8) and 2.818% on VSS at ``u_tile_se`` (227.9, 60.5): the single nodes at which the
command loads each tile, as in the earlier builds, so its pending row stays a ``tool:`` row.


A repair after routing that changes no wire would swap threshold voltages only (the same footprint), and the
SLVT share (15.5% on the last whole run) leaves room under its 28% ceiling. A first look loaded this build's
``6_final.odb`` with its extracted parasitics at four threads, read setup -142.69 ps and a total of -775.1 ps
(sign-off's figures) and hold +0.42 ps, and ran ``repair_timing -setup -sequence vt_swap -match_cell_footprint``.
It stopped at its first swap with a segmentation fault in ``grt::GlobalRouter::addDirtyNet``, called from
``dbInst::swapMaster``, since no global route was loaded in that session. Run again after the flow's global-route
settings and ``global_route -start_incremental`` (as the open repair does), at six threads with ``test_mode`` and
``scan_en`` held at 0 as in sign-off's functional mode, it swapped 62 cells on 60 instances (no buffer, no area,
no wire changed) and read setup +0.12 ps with no endpoint missing, hold still +0.42 ps, on the extracted
parasitics. That look wrote nothing. A second run at eight threads (62 swaps again, +0.117 ps) wrote its
database to a scratch folder, and sign-off's slack, electrical, clocks and routing checks read that copy: setup
+4.5 ps and hold +0.46 ps, 110 slew pins at SS (151 before), clock slew unchanged, but 140 signal nets open (hold
buffers near the west ports on M1 no longer reaching their ports) and the wire length down from 720,340 to
712,380 um. The session's incremental global route, which only served to let the swaps run, had taken wires off
those nets, so the copy's figures do not stand for a layout. A scripted stage needs to swap the masters without
touching any wire (and check that the wire length and the open count are unchanged), with the shift mode's paths
and the slew pins in its scope; it is the next step and is not in the flow.
