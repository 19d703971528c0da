Jackfruit-FP integration notes
==============================

The cluster ``jfp_top`` is a hard block of the chip, placed once for each of the 16 clusters along the memory
fabric. It holds four copies of the hardened projector tile ``jfp_tile``, so you place, power, clock, reset and test
``jfp_top`` alone and never see the tiles. This guide gives what you need for that.

Most figures here follow from the committed floorplan, constraints and flow scripts. Figures measured on a layout
name the run that measured them. The last complete layouts of both levels are those of the earlier clean build (run
record "Clean build and sign-off"). The top has changed since (drains merged per tile column, the sum banks at the
east end of the spine), so its measured figures describe that earlier layout, and the figures of the present layout
come from the next release run (``make signoff``). Neither level is signed off yet.

Outline and pins
----------------

====================== ==================================================================================
Item                   Value
====================== ==================================================================================
Outline                296.808 x 341.352 um, origin at the lower left, core equal to the die
Tiles                  142.572 x 120.984 um each. SW at (0, 0) mirrored in x, SE at (154.236, 0) rotated by
                       180 degrees, NW at (0, 220.368) unrotated, NE at (154.236, 220.368) mirrored in y.
Spine                  The band from y = 120.984 to 220.368 um (99.384 um tall) across the whole width
Channel                11.664 um between the tiles of a row (x = 142.572 to 154.236 um)
Routing layers used    M1 to M7. Above the tiles, M6 and M7 carry only the clock tree, the tile links and power.
Layers left free       M8 and M9
====================== ==================================================================================

Every signal pin but ``clk`` sits on the west edge within the spine, at an even pitch of about 0.136 um between
y = 122.1 and 219.2 um. The pins alternate between M4 (0.384 x 0.024 um) and M6 (0.384 x 0.032 um), so two
neighboring bits of a bus lie on different layers. The north, east and south edges carry no signal pin except
``clk``. The spans below follow from the pin placement rule of the flow and hold to within one track.

======================================== ====== ================= ============================
Pins, from north to south                Edge   Layer             Span (um)
======================================== ====== ================= ============================
``mrd_*`` (memory read, 295 pins)        west   M4 and M6         y 219.2 to 179.4
``mwr_*`` (memory write, 296 pins)       west   M4 and M6         y 179.2 to 139.2
``ahb_*`` (AHB-Lite, 95 pins)            west   M4 and M6         y 139.1 to 126.3
``hclk``, ``hresetn``, ``rst_n``         west   M4, M6, M4        y 126.2, 126.1, 125.9
``scan_en``, ``test_mode``               west   M6, M4            y 125.8, 125.6
``scan_in[0]`` to ``scan_in[12]``        west   M4 and M6         y 125.5 to 123.9
``scan_out[0]`` to ``scan_out[12]``      west   M4 and M6         y 123.7 to 122.1
``clk``                                  south  M7                x 148.432 (0.032 x 0.384 um)
``VDD``, ``VSS``                         top    M7 straps         whole height (section "Power")
======================================== ====== ================= ============================

Within a group the pins are in dictionary order of their names. You should bring the memory fabric and the AHB-Lite
bus to the west edge, because the port registers stand there and the port budgets leave no room for a long route
inside the block. Nothing of the block is drawn on M8 or M9, so your own routes may cross it there.

Clock
-----

``clk`` enters at the middle of the south edge on M7. A scripted H-tree of SLVT ``BUFx24`` buffers on M6 and M7
takes it from a buffer at the entry, halfway up the channel between SW and SE and at the centre of the spine, east
and west to one buffer at each tile column, and up and down to the four tile ``clk`` pins. Every branch of a level
has the same buffer at the same distance, with double width and spacing. The top's own registers and macros hang
from the spine centre and are balanced to the tiles' mean sink latency. ``hclk`` enters on the west edge and
reaches only the register block.

The budget is 300 ps from the entry to a tile pin and 250 ps inside the tile, which leaves 45 ps of margin to the
595 ps limit on the latest arrival. The four tile pins must arrive within 25 ps of each other, the skew over all
``clk`` sinks must stay within 100 ps, and a macro may be clocked at most 30 ps ahead of its level's registers.

Every port budget counts from the mean clock arrival at the block's registers, not from the clock pin. Your
registers that face the block's ports are therefore expected to be clocked at about that arrival. If you clock them
earlier, subtract the difference from the outside time of the port budgets. The constraints take the register
nearest the mean as the reference, and the hand-off constraints name it (Jackfruit-FP hand-off views, section
"Standalone constraints").

The figures below are those of the earlier clean build. The clock hand-off report (Jackfruit-FP clock hand-off)
gives them for the present layout after the next release run, together with the H-tree's wire length per layer.

======================================================= ============ ============ ==================================
Figure                                                  SS           FF           Run
======================================================= ============ ============ ==================================
Latest ``clk`` arrival at a sink (limit 595 ps)         424.1 ps     315.7 ps     clean build, flat timing
Skew over 31,274 ``clk`` sinks (limit 100 ps)           109.6 ps     102.0 ps     clean build, flat timing
Arrival at the four tile pins                           164.4 to     122.5 to     clean build, flat timing
                                                        165.3 ps     123.6 ps
Tap spread (limit 25 ps)                                0.9 ps       1.1 ps       clean build, flat timing
Tile insertion, tile pin to its mean sink               188.8 ps                  clean build, tile
Mean ``clk`` arrival at the top's registers (reference) 322.9 ps     227.4 ps     "Flat timing of the port budgets"
Latest ``hclk`` arrival                                 250.5 ps                  clean build, flat timing
Mean ``hclk`` arrival at its registers (reference)      208.6 ps     143.8 ps     "Flat timing of the port budgets"
======================================================= ============ ============ ==================================

Arrivals count from the ``clk`` pin, with the 5% OCV derate on late arrivals. The skew missed its limit because of
one result-writer register whose clock arrived 72 ps late on an unfinished route. Both clocks run at 10 ns in scan
shift. ``clk`` and ``hclk`` are asynchronous to each other, and every crossing between them is synchronized inside
the block, so you need no phase relation between them.

Power
-----

The supply pins are the top's M7 straps, which run the whole height of the block. Each is 0.544 um wide, a VDD and
a VSS strap stand 0.128 um apart, and the pairs repeat every 10.8 um from x = 1.0 um. Your grid lands on them from
M8. Below them the block has its own mesh: M6 straps of 0.288 um at a 5.4 um pitch, M5 straps of 0.12 um at a
5.4 um pitch in the spine and in every tile, and the M1 and M2 rails.

The static drop within the block is budgeted at 3% of the supply on each rail, from the M7 pins to any cell: 1.5%
for the top's mesh down to the tiles' M5 straps and 1.5% inside each tile. Your grid must therefore deliver the
supply to the M7 pins within your chip's total less 3%. The project gives no figure for that total. In the earlier
clean build the top reached 3.0% against its 1.5% and each tile stayed within its share, so until the top's drop is
repaired you should allow the block 4.5%. The present layout's figure comes from the next release run.

Sign-off gave 304.5 mW for ``jfp_top`` and 61.0 mW for one tile in the earlier clean build. Both figures rest on
the SRAM macros' typical-only views and on 3.0 mW assumed for each descriptor queue and sum bank, so they are
estimates.

Resets
------

``rst_n`` resets the core, the four tiles and both memory ports. ``hresetn`` resets the AHB-Lite register block.
Each is asserted asynchronously and released through a two-stage synchronizer in its own clock, and each also
clears the other domain's half of every crossing. Both clocks must run while either reset is asserted. Outside
reset, ``hclk`` may stop between AHB-Lite transfers. A job goes on, and an event that crosses to ``hclk`` meanwhile
takes effect when ``hclk`` runs again.

#. Assert ``rst_n`` and ``hresetn`` (low) with ``test_mode`` and ``scan_en`` at 0. Reset the channel controller on
   the far side of the memory ports with ``rst_n``, because it shares the core's clock and reset domain.
#. Hold both for at least 16 ``clk`` cycles and at least 4 ``hclk`` cycles.
#. Release them in any order. The memory ports act 6 ``clk`` cycles after ``rst_n`` rises. The detector sums are
   then cleared for 256 ``clk`` cycles, and ``CTRL.START`` is refused until ``STATUS.clearing`` reads 0.
#. Start AHB-Lite transfers from the first ``hclk`` cycle after ``hresetn`` rises. A transfer sampled while the
   block is still in reset is held with ``ahb_hreadyout`` low and completed afterwards.

=========== ============================================== =================
Reset       Minimum assertion                              Timing at the pin
=========== ============================================== =================
``rst_n``   16 ``clk`` cycles and 4 ``hclk`` cycles        within 937.5 ps
``hresetn`` 4 ``hclk`` cycles and 16 ``clk`` cycles        within 2,000 ps
=========== ============================================== =================

The lengths follow from the longest path that a reset must clear (plan, section "Clocks, resets and modes"). Either
reset may be asserted alone at any time, and its effect on a running job is given in the interface document
(Jackfruit-FP interface, section "Resets").

Scan
----

The block has 13 scan chains, shifted at 10 ns on both clocks with ``scan_en`` and ``test_mode`` both at 1. In
functional operation you tie both to 0. ``test_mode`` bypasses the reset synchronizers, which are the only registers
outside the chains. Every chain stays in one clock domain, and chain n runs from ``scan_in[n]`` to ``scan_out[n]``.

======= ======== ==========================================================================
Chains  Clock    Registers
======= ======== ==========================================================================
0 to 7  ``clk``  Through all four tiles in the order SW, NW, NE, SE, one tile chain each
8 to 11 ``clk``  The top's ``clk`` registers, stitched by location after synthesis
12      ``hclk`` The register block's ``hclk`` registers
======= ======== ==========================================================================

The chains are stitched in the layout, so their lengths and polarities belong to the layout. The scan flush of the
next release run (``make scan-flush``) shifts every chain of both routed netlists and checks each against a static
trace, whose log (``build/scan/jfp_top/trace.log``) gives the length and polarity of every chain of the present
layout. In shift mode the scan ports take 40% of the 10 ns
period outside the block, with no outside delay allowed for hold.

The capture cycle with ``test_mode`` at 1 is not timed as a mode of its own. The functional mode covers its paths,
except the reset paths that the synchronizer bypass opens.

Port budgets
------------

Every memory port is sampled or driven by a register at the west edge with no logic in between, and the AHB-Lite
outputs come from registers through the read multiplexer. The budgets are the outside time that the block leaves
you, counted from the mean clock arrival at its registers (section "Clock"), with a ``BUFx4`` driving each input
and 10 fF on each output.

========================== ==================================== ================================
Ports                      Functional mode                      Shift mode
========================== ==================================== ================================
``mrd_*``, ``mwr_*``       420 ps outside, input and output     420 ps outside
``ahb_*``                  1,000 ps of the 2,000 ps period      1,000 ps
``rst_n``                  937.5 ps (maximum delay)             937.5 ps
``hresetn``                2,000 ps (maximum delay)             2,000 ps
``scan_in``, ``scan_out``  375 ps outside, 800 ps for chain 12  4,000 ps outside
========================== ==================================== ================================

The minimum delays are 0. The block's inputs may change at the reference edge, and its outputs change no earlier
than that edge, so your side needs no outside delay to meet the block's hold. Your own capture registers must meet
their hold time on the outside path alone.

The block's Liberty views give one setup and one hold value per pin, whatever the slew at the pin. Keep the slew at
its inputs near what a ``BUFx4`` gives, because a slow edge can cost more inside the block than the views show. The
flat timing of the earlier clean build found such a case inside the block, where a fill pin of a tile driven with
257 ps of slew lost 266 ps in the tile's hold buffer (run record "Flat timing of the port budgets"). The derivation
of every budget, and the slack that flat timing of both levels measures against it, are in the plan (section
"Timing budgets").

Rebuilding the views
--------------------

``make signoff`` builds both levels, runs sign-off on each and then ``make handoff``, which writes the views of
each level into ``build/handoff/<level>/`` from its final database: the GDS, the LEF abstract, Liberty timing views
at the slow and the fast corner, the netlist, the SPEF and a standalone SDC for each mode and corner. Each view is
read back once, and a manifest lists every file with the layout it came from. After a change to a level's layout,
run ``make handoff`` again, or ``make handoff-tile`` or ``make handoff-top`` for one level. The hand-off views
document (Jackfruit-FP hand-off views) gives the views, their readback and how to rebuild each one by hand.

``make signoff`` also writes the clock hand-off report (``make clock-report``) and the port budget table of the plan
(``make port-report``) from the flat timing of both levels.

Estimates and what was not checked
----------------------------------

The descriptor queues, the sum banks and the tiles' brick banks have only typical views. Their clock-to-output of
218 ps and setup and hold of 50 ps are taken at every corner with a 10% derate. Every timing figure through them,
the ``ray_in`` minimum input delay of the tile, the power figures and the static drop, which uses an assumed power
for each macro, are therefore estimates.

The following were not checked:

* the present layouts of both levels, which come from the next release run,
* chip routes over the block on M8 and M9, and any coupling into the block,
* dynamic drop and electromigration,
* the capture cycle with ``test_mode`` at 1 (section "Scan"),
* the block's timing views against flat timing of both levels.
