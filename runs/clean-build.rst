Clean build and sign-off
========================

Both levels were built to GDS by ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` in a fresh clone of commit
``6dc1e79``, with an empty ``build/`` (about 2 h 45 min from synthesis to the top's GDS). That run's two
``signoff run`` steps never started: the level rules had expanded ``SIGNOFF`` before it was set, so make ran
``run signoff/jfp_tile.toml`` and stopped with status 127. After the fix (commit ``c69913c``), ``make signoff``
in the same clone found every stage up to date by content, rebuilt nothing, and ran both sign-off runs with
``--record`` and every project check (48 minutes). ``runs/signoff.csv``, ``doc/clock_handoff.rst`` and the layout
pictures come from that run. The clone has no lock folder beside it, so ``lock`` reads N/A there; run from the
project's own tree, ``--only lock`` passes at both levels.

Tile
----

The tie split left no tie cell with more than one load, and the tile's slew misses are gone. The post-route repair
found setup -11.2 ps and hold +4.1 ps (flow's extraction), made its setup and hold moves and put 28 delay cells on
hold endpoints in two rounds. Its routing of the 4,351 nets around the 404 changed cells stopped on the same
missing access point as before (DRT-1231), so every net was routed again on its guides, ending with no violation.
The mean sink latency of the routed tile is 188.8 ps (SS), which the top's tree is balanced to.

=============================== ================== ================== ==================
Figure (sign-off)               First full pass    Clean build        Limit
=============================== ================== ================== ==================
Setup slack, SS                 +1.1 ps            -11.6 ps           0
Hold slack, FF                  -18.0 ps           +4.0 ps            0
Slew over the limit             86 pins            0                  0
Clock slew, TT                  pass               65.2 ps, 4 pins    60 ps
DRC, LVS, routing, IR           pass               pass               clean
Power                           61.0 mW            61.0 mW
=============================== ================== ================== ==================

The whole run passes 24 checks and fails two. ``slack`` misses on six ``ray_in_data`` port paths into ``u_ray_rx``
(21 ps in all). Each carries three ``BUFx2`` that the tree stage's hold repair inserted, and the repair's second
routing of every net moved their wires after its setup pass. ``clocks`` sees 65.2 ps of slew on four bank flops'
clock pins at TT, since the same second routing took the clock tree's wires off too. The next repair should keep
the clock nets' wires when it routes every net again, and should be followed by a setup pass on the new wires.

Top
---

The global route kept 1,695 overflow after its rounds (M6 803, M5 334, M4 247) and took the double-width rule off
only the own tree's first branch and ``hclk``, so the trunk kept it. Detailed routing ran its three iterations:

=========== ===========
Iteration   Violations
=========== ===========
0           25,602
1           11,889
2           10,618
3           7,570
=========== ===========

The whole run passes 20 checks, among them ``bench`` (15 of 15, with the long-latency and fairness runs),
``mutants`` (26 of 30 and 18 of 20, a pass), ``gatesim`` (22 of 22), ``equiv``, ``rtl``, ``coverage``,
``crossings``, ``sdc``, ``power`` (304.5 mW) and both goals. ``routing``, ``drc``, ``lvs`` (107 shorts),
``slack`` (setup -92.4 ps inside, -187.6 ps on ``ahb_hrdata``, hold -13.7 ps), ``electrical`` (328 slew pins),
``ir`` (3.0%) and ``clocks`` fail, and so does ``levels`` through the tile. ``clocks`` is new: one result-writer
flop (``mwr_data[38]``) is clocked 72 ps after the port registers' mean, with 174.8 ps of slew on its clock pin,
on an own-tree net in the unfinished routing at the west end.

After the run, ``signoff/pending`` was brought to these figures. Runs with ``--only slack,clocks`` on the tile
and ``--only slack,clocks,electrical,levels`` on the top then read every one of those items as open; ``routing``,
``drc``, ``lvs`` and ``ir`` were already open in the recorded run.

Project checks
--------------

================================== ================================ =====================
Check                              Figure                           Verdict
================================== ================================ =====================
Flat timing, four sessions         all ran (shift now 3 to 4 min)   fails, 7 of 54
Flat setup / hold                  -187.6 ps (SS) / -13.7 ps (FF)   fail
Insertion, south entry to a sink   424.1 ps (SS)                    pass (595)
Skew over 31,274 ``clk`` sinks     109.6 ps (SS), 102.0 ps (FF)     fail (100)
Tap spread                         0.9 ps (SS), 1.1 ps (FF)         pass (25)
Neighbor hold, six directions      168.4 ps (SS), 63.9 ps (FF)      pass
Macro clock lead                   9.4 ps top, -8.9 ps tile         pass (30)
Hold-buffer area                   tile 4.24%, top 3.78%            pass (10%)
SLVT share                         tile 19.43%, top 17.93%          pass (28%)
Starting utilization               tile 53.60%, top 51.24%          pass
Scan flush, routed netlists        tile 8 chains, top 13 chains     pass
Four-state reset check             0 of 600 cycles unknown          pass
================================== ================================ =====================

The skew and the flat hold miss both come from the late clock of ``mwr_data[38]``: its own arrival is the latest
sink (424.1 ps), and the hold miss is the scan path into it. ``make signoff`` therefore ends in failure, as it
must while any run or check fails.
