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

DETAILED_ROUTE_RESULT
