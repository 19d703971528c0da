Tile clock tree, routing and sign-off
=====================================

The tile (RAY_SLOTS 4) was taken from its placed database through the clock tree, routing, the post-route repair
and GDS, and then through a whole ``signoff run``.

Clock tree
----------

The first tree put the eight banks on a macro tree of their own. The flow now takes the banks' clock pins off the
net before the tree is built and hangs each on the nearest register leaf afterwards, with the tree built from SLVT
12x buffers and estimated on M5. From the tree stage's own report (placement parasitics, SS):

==================== ======== ======== ========
Sinks                Min (ps) Mean     Max
==================== ======== ======== ========
Flops (6,306 free)   194.5    207.1    233.8
Flops behind gates   192.1    198.2    203.9
Banks                220.2    230.2    239.8
==================== ======== ======== ========

After routing, the mean sink latency is 188.6 ps at SS (``jfp-sink-latency`` on the routed database with its SPEF).
That figure goes with the tile's views, and the top balances its own tree to it.

Routing and repair
------------------

Global routing had no overflow (M2 36%, M3 44%, M4 21%, M5 11% used), and detailed routing ended with no violation
and no antenna violation after 30 minutes on 8 threads. The extracted layout then missed setup by 32.5 ps on port
paths into ``u_ray_rx``, where the tree stage's hold repair had put 127 ps HB4 cells that the routed clock no longer
needed. The post-route repair stage (``flow/scripts/eco.tcl``) reads the extracted parasitics, repairs slew, setup
and hold, and routes only the touched nets again. It made 127 Vt swaps and three buffers, and rerouted 771 nets
with no violation.

================================ ================== ================== ==================
Figure (sign-off, SS unless FF)  Before repair      After repair       Limit
================================ ================== ================== ==================
Setup slack                      -27.3 ps           +1.1 ps            0
Hold slack                       +6.1 ps            -18.0 ps (FF)      0
Slew over the limit              84 pins            86 pins            0
DRC, LVS, routing                pass               pass               clean
================================ ================== ================== ==================

Sign-off
--------

The whole run (``signoff run signoff/jfp_tile.toml --record``) passes 25 checks, among them ``drc``, ``lvs``,
``routing``, ``ir``, ``power`` (61.0 mW), ``gatesim`` (18 of 18 after the register block's power-up fix),
``equiv``, ``rtl``, ``mutants`` and ``coverage``. Two fail, and stand in ``signoff/pending``:

- ``slack``: hold misses by 18.0 ps at FF on up to 112 ``spine_in_data`` port paths into ``u_link_rx``. The repair's
  Vt swaps sped these paths up, and with only the extracted parasitics it inserted no hold buffer.
- ``electrical``: 86 to 90 pins see up to 0.46 ns of slew against 0.32 ns. One ``TIEHIx1`` drives 190 inputs in
  ``u_ray_rx``, a constant that hierarchical synthesis keeps across the module's boundary, and the repair does not
  split tie nets.

Not yet done at this level: a repair round that splits tie nets and inserts hold buffers on routed parasitics.
