Top clock tree and routing
==========================

The top was built on the routed tile's views (after the tile's post-route repair) and the register block's
power-up fix, from synthesis through GDS.

Clock tree
----------

The H-tree is built by ``flow/scripts/htree_jfp_top.tcl`` ahead of the tree builder: BUFx24 SLVT buffers at the
south entry, halfway up the south channel and at the spine centre, one at each tile column centre, and the four
tile ``clk`` pins below them. The tree builder then builds only the top's own tree (``clk_own``) and ``hclk``'s.
``balance_jfp_top.tcl`` gives each top macro a leaf buffer of its own and adds delay buffers ahead of the own tree
until its flops sit at the tiles' mean sink latency (tap arrival plus the tile's 188.6 ps). From the tree stage's
report (placement parasitics, SS):

===================== ========= ========= =========
Sinks                 Min (ps)  Mean      Max
===================== ========= ========= =========
Tile ``clk`` pins     166.5     166.8     167.0
Top flops, ``clk``    331.9     348.3     373.0
Top macros            346.1     361.6     379.6
Top flops, ``hclk``   195.9     215.8     236.1
===================== ========= ========= =========

A first attempt that hung the macros on the flops' leaves clocked one descriptor queue 94 ps after the flops'
mean and slowed the flops on its leaf; the macros' own buffers brought the latest macro to 32 ps after the mean.

Global routing
--------------

The first global route overflowed all along the spine (49,280 at the start). The stacked descriptor queues left
the lower layers a 3.6 um gap to cross each tile column, and every tile's buses run along the spine edges to pins
at 0.096 um pitch. Offsetting the south tiles' queues and derating the layers by 10% instead of 25% took the start
to 17,766 (measured on the same tree with no rerouting rounds). A lower placement density spread the cells east
but raised it to 24,289, so it was not kept. After ten rounds of rerouting, which also took the double-width rule
off the trunk's centre net and two root nets, the overflow was 1,936:

::

    Layer   Resource  Demand   Usage   Max H / Max V / Total Overflow
    M2      654290    168999   25.83%  4 / 0 / 149
    M4      619690    178471   28.80%  6 / 0 / 288
    M5      760499    302105   39.72%  1 / 7 / 370
    M6      734385    280924   38.25%  4 / 0 / 942
    Total   4438949   1283735  28.92%  16 / 14 / 1936

Detailed routing
----------------

Detailed routing had a budget of eight iterations at first. The second iteration alone took 13 minutes and left
10,848 violations, so the run was stopped and started again with three (0 to 3), to leave time for the sign-off
run. It ended after 57 minutes on 8 threads with 7,487 violations:

=========== ===========
Iteration   Violations
=========== ===========
0           25,951
1           11,952
2           10,848
3           7,487
=========== ===========

Of the last, 2,897 are end-of-line keep-outs, 2,371 shorts, 829 metal spacings, 595 end-of-line spacings and 576
cut spacings, along the tiles' spine edges where the global route kept its overflow. The post-route repair is
skipped at the top, since its router would try to clear every one of them. The flow's own extraction gives a
static drop of 2.44% on VDD and 1.20% on VSS.

Sign-off
--------

The whole run (``signoff run signoff/jfp_top.toml --record``) passes 19 checks, among them ``bench``,
``gatesim`` (18 of 18), ``equiv``, ``rtl``, ``crossings``, ``coverage``, ``sdc``, ``constrained``, ``exceptions``,
``placement``, ``grid``, ``macros``, ``power`` (304.7 mW) and both goals (1000 and 500 samples per 1,000 cycles).
It fails ``routing``, ``drc`` and ``lvs`` (the unfinished routing), ``slack`` (setup -54.4 ps inside, -167.2 ps on
``ahb_hrdata``, hold -7.4 ps at FF), ``electrical`` (385 slew pins), ``clocks`` (hclk tree slew 89.8 ps at TT),
``ir`` (3.0% on VDD), ``levels`` (the tile's own run fails) and, as before, ``mutants`` (24 of 30). Each stands in
``signoff/pending``. ``structure`` failed on the AHB-Lite inputs that a word-only register block never reads and
on the fixed burst length; they are now allowed with their reason, and ``--only structure`` passes.

Project checks
--------------

================================== ============================== ==================================
Check                              Figure                         Run
================================== ============================== ==================================
Scan flush, routed netlists        every chain of both levels     ``make scan-flush-tile``,
                                   passes (tile 8, top 13)        ``make scan-flush-top``
Hold-buffer area                   tile 4.15%, top 3.69%          ``make layout-figures``
SLVT share                         tile 19.8%, top 18.0%          ``make layout-figures``
Starting utilization               tile 53.6%, top 51.2% (spine)  ``make layout-figures``
Insertion, south entry to a sink   389.7 ps (limit 595)           flat timing, SS, func
Skew over all 31,274 ``clk`` sinks 72.3 ps (limit 100)            flat timing, SS, func
Tap spread                         15.8 ps (limit 25)             flat timing, SS, func
Neighbor hold, six link directions 92.7 ps at the least           flat timing, SS, func
Flat setup / hold                  -167.2 / +26.0 ps              flat timing, SS, func
================================== ============================== ==================================

The flat figures come from the slow corner in functional mode only. The slow shift session did not finish its link
searches in 20 minutes (the clock gates' generated clocks make them far longer) and was stopped, so the judge,
which needs all four sessions, has not passed. The fast corner in functional mode ran alone afterwards: hold
-7.4 ps in the top, +13.5 ps inside the tiles (the tile alone reads -18.0 ps, with its port budgets in place of
the real drivers), neighbor hold 28.0 ps at the least, skew 72.8 ps and tap spread 14.9 ps. Neither shift session
has finished. The east taps come 15.8 ps after the west ones,
since the router took the double-width rule off the trunk's centre net.
