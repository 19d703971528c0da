Tile rebuild with the new port budgets
======================================

The tile was built again from an empty build folder with the link and ``ray_in`` inputs at 300 ps inside (input
delay 607.5 ps), the ``ray_in_data`` hold minimum of 60 ps and the scan ports' 250 ps of top route, at eight
threads. The tile's RTL, floorplan and flow scripts were those of the clean build, with the repair stage of commit
``d02c6dc`` (its fallback keeps the clock nets' wires and repairs setup after a full reroute).

The flow's estimate on the routed tile's extraction, before the repair, was setup -19.85 ps and hold +8.84 ps. The
repair put in 59 delay cells and changed 493 cells, and its incremental route of 5,169 nets lost a pin's access
point again, so the fallback routed every signal net once more around the kept clock tree:

=============================== ==================
Iteration (full reroute)        Violations
=============================== ==================
0                               12,525
1 to 3                          1,274, 840, 238
4 to 64                         209 to 201
=============================== ==================

The router then held at about 200 violations through all 64 iterations, where the same fallback in the clean build,
with the clock nets rerouted too, reached 0 in five. After the full reroute the repair read setup -7.37 ps and hold
+9.70 ps, changed 15 more cells, and routed their 510 nets again, which ended at 209 violations after 64 more
iterations (81 metal spacings, 51 end-of-line keep-outs, 26 shorts, 31 rechecks, 8 end-of-line spacings and 4 cut
spacings, spread over the whole tile; 49 name a clock net and 71 a supply net). The flow's last estimate was setup
-2.14 ps and hold -3.28 ps.

Keeping the clock tree's wires fixed through a full reroute thus left the router unable to clear the last
violations. The repair needs a pin-access fix that avoids the full reroute (the cell beside the pin, not the whole
routing), or a full reroute that frees the clock nets too and repairs the clock slew after it.

Rebuild with the targeted reroute
---------------------------------

The tile was built again from synthesis on commit ``df403ca`` (the tile's admission waiting for the fill, and the
repair's new routing step), at eight threads. The repair now frees only the wires of the nets on changed cells. A
pin that loses its access point is named by the router's message, and only the nets of its cell and its neighbours
within 1.0 um across and 0.3 um up or down lose their wires before the router runs again, for up to three rounds.
Only then does every net, the clock nets included, lose its wires.

Before that change, a copy of the earlier rebuild's routed tile (commit ``8ff9467``) went through the repair at four
threads with the nets of every cell within 1.0 um across and 0.3 um up or down of a changed cell freed as well. It
took 5,169 nets, and the router's first two iterations stayed at 5,790 and 5,834 violations at half-way, so the
neighbours' nets were dropped from the first route. The same copy with only the changed cells' 955 nets then
routed clean in four iterations (891, 69, 52, 0).

On the new tile the repair ran as follows (flow's extraction):

=============================== ==================
Step                            Figure
=============================== ==================
Before repair                   setup -16.00 ps, hold +8.54 ps
Setup repair                    67 cells swapped to a faster flavour, +0.003 ps
Hold                            2 buffers, then 55 and 31 delay cells in two rounds
Changed cells, nets routed      778 cells, 1,465 nets
Router iterations               1,264, 89, 72, 0
Estimate after repair           setup +1.20 ps, hold -1.10 ps
=============================== ==================

No pin lost its access point in either run, so the rounds around a named pin did not run, and the access step
itself has not yet been exercised on a real database. The whole repair took about 35 minutes at eight threads,
against about two hours for the full reroute of the earlier rebuild.

The tile's whole sign-off run (``signoff run signoff/jfp_tile.toml -j 4 --record``, started by ``make signoff``)
read:

=============================== ======================= =======================
Figure                          Earlier rebuild         This rebuild
=============================== ======================= =======================
Setup, SS                       +0.3 ps                 -1.9 ps (3 endpoints)
Hold, FF                        -9.6 ps                 +7.1 ps
Clock slew, TT (limit 60 ps)    100.2 ps                59.8 ps
Router violations, LVS shorts   8, 2                    0, 0
Static drop                     0.79%                   0.82%
Power (sign-off workload)       60.9 mW                 61.1 mW
=============================== ======================= =======================

Routing, LVS, clock slew and hold now pass. The run still ends in SIGNOFF FAIL: their four pending rows no longer
had anything to list, which the command counts as a failure, and setup misses by 1.9 ps on ``fill_data[42]`` and
two more ``fill_data`` paths into ``u_control``, in both modes:

::

    0.7075    0.8963 v input external delay
    0.1148    1.0132 v hold7362/Y (HB4xp67_ASAP7_75t_R)
    0.0320    1.0452 v input245/Y (BUFx2_ASAP7_75t_L)
                                        1.0453   data arrival time
                                        1.0434   data required time
                                       -0.0019   slack (VIOLATED)

The capture flop is clocked 30 ps ahead of the reference flop that the port budget counts from, and the clock
tree stage's hold cell takes 115 ps. The repair met these paths by 1.2 ps in the flow's estimate, with no setup
margin. The stale rows are gone from the pending list, and the setup miss has a row of its own.

A copy of this tile's routed database went through the repair again with a setup margin of 5 ps, at four threads.
The setup repair reached +5.1 ps (123 cells resized), the hold rounds put in 144 delay cells, 1,652 nets routed
clean in four iterations, and the flow's last estimate was +2.9 ps. Sign-off's slack check on the copy read
-0.06 ps on ``fill_addr[3]``, whose path holds three hold buffers of the clock tree stage, and hold +6.9 ps:

::

    fail setup/func/SS: -6.4e-05 ns (at least 0), fill_addr[3] to u_control/bank_fill_addr[3]$_DFF_P_/D

Sign-off thus reads the fill port paths about 3 ps worse than the flow's last estimate, and the hold cells and
routing after the setup repair cost another 2 ps. The repair now keeps a margin of 10 ps (commit ``2fb15ff``).

The tile's final stage then ran again in ``make signoff`` with the 10 ps margin: the setup repair reached +10.03 ps
(208 cells resized), the hold rounds put in 191 delay cells, the router cleared the 1,847 changed nets in four
iterations (1,350, 95, 83, 0), and the flow's last estimate was setup +6.73 ps and hold -1.10 ps. Its sign-off run
had not ended when this record was written.

Signed off with the 10 ps margin
--------------------------------

The ``make signoff`` run on the flow of commit ``2fb15ff`` was stopped after the tile's repair and report had
written their databases, and before the final stage's stamp. Since the stage had run to its end on the same inputs,
the stamp was written by hand and the run started again from the tile's GDS. The tile's whole sign-off run then
failed on one item alone, the pending row of the setup miss, which had nothing left to list. With that row
removed, the tile's second whole run gave:

::

    SIGNOFF PASS jfp_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=============================== ======================= =======================
Figure                          No margin               10 ps margin
=============================== ======================= =======================
Setup, SS                       -1.9 ps                 +4.5 ps
Hold, FF                        +7.1 ps                 +6.5 ps
Clock slew, TT (limit 60 ps)    59.8 ps                 59.8 ps
Delay cells of the repair       86                      191
Nets routed again               1,465                   1,847
Static drop, VDD / VSS          0.82% / 0.81%           0.82% / 0.81%
Power (sign-off workload)       61.1 mW                 61.1 mW
Cell area                       6,495 um2               6,502 um2
=============================== ======================= =======================

The flow's last estimate read hold at -1.1 ps, and sign-off's extraction at FF read +6.5 ps. Sign-off's setup
figure stands 2.2 ps below the flow's last estimate (+6.7 ps). The clock slew passes by 0.2 ps on a bank's address
register, so any later change to the tile's clock tree needs this figure read again. Both runs read the same
database and wrote the same figures to the tile's rows of ``runs/signoff.csv``.

The signed-off run read these files (SHA-256), against which a rebuild of the tile can be checked:

::

    1_2_yosys.v   d08a735724acf5c9ebb25e98313f3aee855bdc783c4d63f6a830947d187a26e4
    6_final.odb   5e2cdfceaa2fc9634da0197d3700d875440de113095278b28317d7dd3b4cd933
    6_final.gds   eb988b6661fefc793d69a9361b8c830c803bd961a33a3583eb18a6c0395eee75

A later ``make`` step of the same build reran the tile's final stage after the repair scripts changed, so the
database above is no longer in the build folder. The GDS and the views were kept.
Its rebuild at eleven threads, with the same path through the scripts, put in the same 191 delay cells and freed
the same 1,847 nets, but its router read 1,538 violations in the first pass, against 1,350 in the signed-off run,
so the rebuilt database differs and needs a sign-off run of its own. The rebuild had not ended when this was
written.

Signed-off database restored
----------------------------

That rebuild was stopped at the end of the session, and a later make step had copied the unrepaired routed
database over the repair's output, so the build folder held no repaired tile. The abstract step had kept a copy of
the signed-off database (``6_final_view.odb``, checksum ``5e2cdfce...``) with its SPEF. That copy went back in as
the repair's output, and the report stage (``do-6_report``, eight threads) wrote ``6_final.odb`` from it again:

::

    6_final.odb   5e2cdfceaa2fc9634da0197d3700d875440de113095278b28317d7dd3b4cd933   (the signed-off checksum)
    6_final.spef  equal to the signed-off extraction apart from its *DATE line

The repair's commands on the tile are the same as in the signed-off run, since commit ``81837ea`` only adds a
branch that the top alone takes, so the final stage's stamp was written by hand. The GDS stage and the views then
ran again. The new GDS differs from the signed-off one only in the dates of its library and structure records
(6,570,236 records each, compared record by record), and the signed-off file was put back, so the build holds
``eb988b66...`` again. The five view files came out byte for byte equal to those that the top was built with.

Clean build on a new machine
----------------------------

The build folder started empty on a new machine, and ``make gds-tile abstract-tile NUM_CORES=8`` built the tile from
its synthesis on commit ``1d5c9e9``, whose repair steps moved into ``repair_steps.tcl`` without a change to what
they do on the tile. It took about 100 minutes. The repair changed 1,032 cells and routed the same 1,847 nets again
as the signed-off run, and the outputs match the signed-off files:

::

    1_2_yosys.v   d08a735724acf5c9ebb25e98313f3aee855bdc783c4d63f6a830947d187a26e4   (equal)
    6_final.odb   5e2cdfceaa2fc9634da0197d3700d875440de113095278b28317d7dd3b4cd933   (equal)
    6_final.gds   86d41eb1...   (a new merge, not compared record by record)

The LEF and the slow, fast and typical Liberty views are byte for byte those of ``runs/handoff``. A build at eight
threads therefore repeats the signed-off tile exactly, where the earlier rebuild at eleven threads did not.

The whole sign-off run (``signoff run signoff/jfp_tile.toml``, without ``--record``) then read this build::

    SIGNOFF PASS jfp_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with the signed-off figures: setup +4.507 ps, hold +6.478 ps, 61.099 mW, 30,438 timed endpoints.

A clean build at eight threads on another new machine (``make signoff`` of commit ``ceb6d02``, whose tile flow is
unchanged) again wrote ``6_final.odb`` byte for byte (checksum ``5e2cdfce``), and the tile's whole sign-off run
passed (SIGNOFF PASS, 29 checks).
