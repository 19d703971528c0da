Top static drop with the tiles' current spread
==============================================

The top's sign-off analysis loads each tile at one node, and its 3.0% on VDD is that node's figure rather than the
grid's (run record "Top static drop with the tiles as single loads"). The project's own check, ``make ir-spread``,
analyses the top again with every tile replaced by K x K stand-in macros. Each stand-in covers one part of the
tile's outline, carries the parts of the tile's M5 supply straps that lie inside it, and draws 1/K² of the tile's
power. The top's M5-to-M6 via stacks land on those parts as they land on the tile's straps, so the current of every
part of the tile reaches the top's grid through the via stacks near it.

Method
------

The check runs one OpenROAD session for both rails. It reads the top's final database, the tile's abstract and
the tile's sign-off power (``figures.power_mw`` in its report), and stops if any of them is missing or unreadable.
The tile's VDD and VSS shapes are read from the abstract and must equal those of the tile master in the database.
The stand-ins' LEF is written at run time into the output folder, beside the voltage files. The session reads the
typical cell views, the constraints of the func mode (the first ``[[mode]]``, since ``[power]`` names none), and
the kit's ``setRC.tcl``. M8 and M9 get the extraction rules' 8.4e-3 and 8.9e-3, because the solver stops on a layer
without resistance (PSM-0021). The top's grid ends on M7, so those two values do not enter the result.

The loads are set as follows:

================== =================================================================================
Instance           Power
================== =================================================================================
Stand-in           The tile's sign-off power divided by K², 60.89 mW a tile
fakeram macros     Liberty power at the default activity, plus ``power.macro_mw`` (3.0 mW each)
Standard cells     The tool's default activity, with wires estimated from placement
================== =================================================================================

Each rail is fed as sign-off feeds it, over the top's block pin shapes on their highest layer (28 M7 shapes a
rail), since the configuration gives no ``power.sources``. Any other key of ``[power]`` stops the check, as does a
warning of the solver. The drop is judged at the nodes of cells with a signal pin, of macros and of stand-ins,
against the top's share of 1.5% a rail (``limits.ir_drop_pct``). The report, ``build/ir_spread/report.txt``, gives
the worst drop of each rail, the worst stand-in node, the five worst nodes of each rail with their locations, K,
the tile power and the sources. The target exits with an error when either rail is over the share.

You can point the check at other inputs with ``IR_SPREAD_ODB``, ``IR_SPREAD_TILE_LEF`` and
``IR_SPREAD_TILE_REPORT``, and change K with ``IR_SPREAD_PARTS``. A run took 1.7 to 2.4 minutes on 2 threads, on a
machine shared with other builds.

Results
-------

The runs read the routed top before its final stage (``jfp_top_5_route.odb``) and the tile's abstract of the same
build. The tile's sign-off report was not in that build, so its 60.89 mW was given in a report of that one figure.
The solver joins a macro's terminal node to one node on each of its pin shapes, at the instance's centre height.
With K = 1 the stand-in is the tile itself to the solver, and the run gave the same voltage at the same node as the
sign-off model (0.679008 V at ``u_tile_ne``). Drops are in % of 0.7 V, with mV in parentheses:

==== ============== ============== ========== ============== ==============
K    VDD            VSS            Worst node Stand-ins, VDD Stand-ins, VSS
==== ============== ============== ========== ============== ==============
1    2.999% (20.99) 2.809% (19.66) tile       2.999% (20.99) 2.809% (19.66)
4    1.532% (10.72) 1.506% (10.54) spine      1.021% (7.15)  1.016% (7.12)
8    1.532% (10.72) 1.506% (10.54) spine      0.547% (3.83)  0.545% (3.81)
12   1.532% (10.72) 1.506% (10.54) spine      0.379% (2.65)  0.383% (2.68)
16   1.532% (10.72) 1.506% (10.54) spine      0.672% (4.70)  0.616% (4.31)
==== ============== ============== ========== ============== ==============

The stand-ins' figure does not fall steadily beyond K = 8. Each stand-in's current enters each of its strap parts
at one node and runs along the 0.12 um M5 strap (3.9 ohm/um) to the nearest via stack, so what is left is where
that node falls between the via stacks. At K = 16 the worst parts are those at the straps' ends. K = 8 is the
default. It runs as fast as K = 4, and its stand-in figure lies within 1 mV of those of K = 12 and 16. From the
check's report at K = 8:

::

    rail  worst %  worst mV  verdict
    VDD     1.532     10.72  FAIL
    VSS     1.506     10.54  FAIL

    worst stand-in node of the tiles: instance, x and y (um), drop (mV, %)
      VDD  u_tile_ne_part_5_7  252.036 333.243  3.83 0.547
      VSS  u_tile_se_part_1_0  182.028 8.106  3.81 0.545

With the current spread, the tiles are no longer the worst nodes. The worst of each rail is a cell of
``u_detector_accumulator`` at (154.7, 205.5), south-west of ``u_tile_ne``. A run at K = 8 with the tile power set
to 1e-6 mW gave the same node and the same figures, so the tiles' current does not reach that part of the grid.
The top's own cells and macros, at the default activity, take it 0.03 points over the share on VDD and 0.006 on
VSS, so the check fails on this database. The record "Top static drop with the tiles as single loads" read 1.19%
for the spine on trial e1's database.

These figures are estimates. The SRAMs have typical views only, the activity is the tool's default and not the
sign-off workload's, the wires are estimated, and the database is not the release layout.

Self-test
---------

``make ir-spread-selftest`` runs the check on the untouched inputs, which must be read to a figure on both rails,
and on copies that must each be refused for their own reason. It took 3.9 to 5.1 minutes:

=================== ========================================================= ==============================
Case                Input                                                     Result
=================== ========================================================= ==============================
untouched           the inputs above                                          read, 1.532% and 1.506%, FAIL
missing_layout      a database that does not exist                            refused, missing
missing_limit       the configuration without its limits file                 refused, no ``ir_drop_pct``
missing_power       a tile report without ``power_mw``                        refused, no ``power_mw``
unparsed_power      ``power_mw`` given as "61 mW"                             refused, not a number
stale_abstract      the abstract without its first VDD shape                  refused, shapes differ
tile_power_x10      a tile report at 608.9 mW                                 fails at a stand-in, 5.47%
=================== ========================================================= ==============================

Not checked
-----------

The check is not part of the ``signoff`` target or of CI. It did not run on the release layout, on the workload's
activity or on extracted parasitics. The drop along each tile's M5 straps is counted only as the stand-ins place
the current on them, at one point of each strap part, and not from the tile's own M4-to-M5 vias. Current density
is not judged. The tile's own share (0.786% in its sign-off) was not analysed again.
