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

The check runs one OpenROAD session for both rails. It reads the top's final database, the tile's abstract, the
tile's sign-off power (``figures.power_mw`` in its report) and the top's sign-off power table (``IR_SPREAD_POWER``,
by default ``build/signoff/jfp_top/power/instances.tsv``), and stops if any of them is missing or unreadable. The
tile's VDD and VSS shapes are read from the abstract and must equal those of the tile master in the database. The
stand-ins' LEF is written at run time into the output folder, beside the voltage files. The session reads the
kit's ``setRC.tcl``, which also sets the grid's resistances. M8 and M9 get the extraction rules' 8.4e-3 and 8.9e-3,
because the solver stops on a layer without resistance (PSM-0021). The top's grid ends on M7, so those two values
do not enter the result.

Every instance draws the power of its row in the table, which is the power of the sign-off workload. The row's
``total_w`` is in watts, as ``set_pdnsim_inst_power`` takes it. The rows hold the Liberty power alone. The tile's
table sums to 48.889 mW against the 60.889 mW of its report, and the difference is exactly its eight
fakeram7_256x32 macros at the 1.5 mW of ``power.macro_mw`` each. Each of those macro rows holds the Liberty leakage
of 128.9 uW, 2.875 mW of internal power from the Liberty's pin energies (1.345 pJ a clock transition) and the
switching of its outputs, and nothing of ``power.macro_mw``. The check therefore adds ``power.macro_mw`` to the
rows of the top's SRAM macros, as sign-off does. A tile draws its own run's power, which is a hardened block's
default for ``power.macro_mw``, and its row. The tile's timing model has no power groups, so its row can only hold
the switching of the top nets that it drives. A tile row with internal or leakage power, or with a total above its
switching, stops the check, because the tile's power would be counted twice.

Cells without a signal pin (taps, fill, decap) draw nothing. The check stops on a cell with a signal pin and no
row, a row that names no instance or another cell than the layout, and a field that is not a number. OpenROAD's
solver adds the timer's power of an instance to the power set for it. With every cell set to its own timer power
the drop doubled (3.068% on VDD), and at half of it the drop rose by half (2.300%). With the table the session
therefore reads no cell view, only the header of the first one for its units.

================== ================================================= ===========================================
Instance           Power with the table                              Power at ``IR_SPREAD_ACTIVITY=default``
================== ================================================= ===========================================
Stand-in           1/K² of the tile's sign-off power and its row     1/K² of the tile's sign-off power
fakeram macros     row plus ``power.macro_mw`` (3.0 mW each)         Liberty power plus ``power.macro_mw``
Cells, signal pin  row                                               the tool's default activity
Cells, no signal   0                                                 0 (no Liberty view)
================== ================================================= ===========================================

The tool's default activity is used only when ``IR_SPREAD_ACTIVITY=default`` is given, so that a missing table
stops the normal run. The report's ``activity`` line states which of the two was used. At the default activity
the session reads the typical cell views, the func mode's constraints (the first ``[[mode]]``, since ``[power]``
names none) and wires estimated from placement, and writes the timer's figures in the table's columns
(``default_power.tsv``). The solver takes those figures after the tiles are replaced by their stand-ins, which
lowers the cells that the tiles drive by 2.6 mW in all (66.54 mW of cells and macros before, 63.97 mW after).
The earlier check set each macro to its Liberty power plus ``power.macro_mw``, which the solver then counted twice.

``make ir-spread-power`` sets the loads without solving and compares their total with ``figures.power_mw`` of a
sign-off report (``IR_SPREAD_POWER_REPORT``), within 1%.

Each rail is fed as sign-off feeds it, over the top's block pin shapes on their highest layer (28 M7 shapes a
rail), since the configuration gives no ``power.sources``. Any other key of ``[power]`` stops the check, as does a
warning of the solver. The drop is judged at the nodes of cells with a signal pin, of macros and of stand-ins,
against the top's share of 1.5% a rail (``limits.ir_drop_pct``). The report, ``build/ir_spread/report.txt``, gives
the worst drop of each rail, the worst stand-in node, the five worst nodes of each rail with their locations, K,
the tile power and the sources. The target exits with an error when either rail is over the share.

You can point the check at other inputs with ``IR_SPREAD_ODB``, ``IR_SPREAD_TILE_LEF``, ``IR_SPREAD_TILE_REPORT``
and ``IR_SPREAD_POWER``, and change K with ``IR_SPREAD_PARTS``. A run took 1.4 minutes with a table and 1.9 minutes
at the default activity on 2 threads, on a machine shared with other builds.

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

The runs above were made with the earlier check, which counted the SRAM macros' Liberty power twice. With it
counted once, the default activity gives 1.531% (10.71 mV) on VDD and 1.503% (10.52 mV) on VSS at the same nodes,
and the stand-ins' figures are unchanged. The self-test's synthetic table, the default activity's power taken
before the tiles are replaced, gives 1.539% and 1.518%. The top's sign-off table does not exist yet for this
layout, so the figure at the workload's power is still open.

These figures are estimates. The SRAMs have typical views only, the activity is the tool's default and not the
sign-off workload's, the wires are estimated, and the database is not the release layout.

Self-test
---------

``make ir-spread-selftest`` first sets the loads of the tile's own database from the tile's sign-off table and
compares their total with the tile's report. It then runs the check on the untouched inputs at the default
activity and with a table, which must each be read to a figure on both rails, and on copies that must each be
refused for their own reason. Without the top's sign-off table, the table case reads a synthetic one, the default
activity's power of every instance of the database, and the self-test says so. The copies of the table are made
from the one read. The run below read the tile's sign-off pair of the routed tile (``IR_SPREAD_TILE_ODB``,
``IR_SPREAD_TILE_POWER``, ``IR_SPREAD_TILE_REPORT``) and the synthetic top table. It took 6.9 minutes:

=================== ========================================================= ====================================
Case                Input                                                     Result
=================== ========================================================= ====================================
tile_power_sum      the tile's database, table and report                     60.8886 mW against 60.8886 mW, -0.000%
default             the inputs above, ``IR_SPREAD_ACTIVITY=default``          read, 1.531% and 1.503%, FAIL
table               the inputs above with the synthetic table                 read, 1.539% and 1.518%, FAIL
missing_layout      a database that does not exist                            refused, missing
missing_limit       the configuration without its limits file                 refused, no ``ir_drop_pct``
missing_power       a tile report without ``power_mw``                        refused, no ``power_mw``
unparsed_power      ``power_mw`` given as "61 mW"                             refused, not a number
stale_abstract      the abstract without its first VDD shape                  refused, shapes differ
tile_power_x10      a tile report at 608.9 mW                                 fails at a stand-in, 5.47%
missing_table       a table that does not exist                               refused, missing
missing_row         the table without the row of ``_03_``, an INVx8           refused, no row
unknown_instance    the table with a row for ``u_absent/_00000_``             refused, names no instance
unparsed_total      ``total_w`` of the first row given as "1.2 uW"            refused, not a number
tile_row_power      ``u_tile_ne``'s row with 60.89 mW of internal power       refused, counted twice
=================== ========================================================= ====================================

In the tile's case the loads are 24.4684 mW in 46,751 cells and 36.4202 mW in the eight macros, which are the
report's ``placed_cells`` and ``macro_power_mw``.

Not checked
-----------

The check is not part of the ``signoff`` target or of CI. It did not run on the release layout, on the top's
sign-off table or on extracted parasitics. The top's loads have not been compared with the top's sign-off total,
so whether that total counts each tile's own run's power once, as the table's reading assumes, is not checked. The drop along each tile's M5 straps is counted only as the stand-ins place
the current on them, at one point of each strap part, and not from the tile's own M4-to-M5 vias. Current density
is not judged. The tile's own share (0.786% in its sign-off) was not analysed again.
