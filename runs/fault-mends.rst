Layout after the four fault mends
=================================

The RTL of commits ``cd4bd97`` (link receiver), ``7794326`` (result writer), ``078a8a8`` (reset assertion into
the other clock domain) and ``8413dcb`` (release of the other domain's reset at its synchronizer's edge) is laid
out again at both levels, at the pinned thread counts.

Tests before and after the mends
--------------------------------

Each test of a mend was run with ``make bench-at`` (the working tree's bench and wrapper at commit ``62d6b45``, on
the RTL of the commit named) on the RTL before its mend and after it:

============================================ ========= ==========================================================
Arguments                                    RTL       First verdict line
============================================ ========= ==========================================================
``+test=forward,write_period``               45bd9a1   BENCH FAIL fwd_up_x with mwr_data_ready in every 2nd
                                                       cycle: 0 of 512 result beats within 1125 cycles of the
                                                       first write request
``+test=link_full``                          45bd9a1   BENCH FAIL full link, forward: SW issued 1196 samples,
                                                       expected 1197 of its 1200 with 5 rays held on the link
``+test=reset_core,reset_outputs +seed=5``   45bd9a1   BENCH FAIL AHB-Lite outputs changed 0.200 ns after an hclk
                                                       edge with hresetn at 1, ahb_hreadyout 1 to 0, ahb_hresp 0
                                                       to 1
``+test=reset_start_edge +seed=23``          45bd9a1   BENCH FAIL reset gate: core_cross_rst_n went to 0 0.838 ns
                                                       after a clk edge, with rst_n at 1
``+test=snapshot_reset``                     fb94932   BENCH FAIL a SNAPSHOT in the first hclk cycle after rst_n:
                                                       STATUS.snapshot_done is 0 in hclk cycle 13 and still in
                                                       cycle 31 (rst_n released 438 ps after an hclk edge)
``+test=reset_core,reset_outputs +seed=5``   fb94932   BENCH PASS
``+test=snapshot_reset``                     8413dcb   BENCH PASS
============================================ ========= ==========================================================

On the RTL of ``fb94932`` the SNAPSHOT after the release was still taken when ``rst_n`` rose 62, 188 and 312 ps
after an ``hclk`` edge, and lost from 438 ps on. On the RTL of ``8413dcb`` with the bench of ``62d6b45``, the
sign-off bench passes 16 of 16 runs (``signoff run --only design,bench``) and ``make bench-selftest`` sees each of
its 33 entries fail as it must.

Result writer size
------------------

The first mend of the result writer (commit ``cd96a2c``) held the beats read ahead in a buffer as deep as the
drain latency. The top's synthesis report read::

    10453 1.31E+03 jfp_result_writer$jfp_top.u_result_writer

That is 1,310 um2 against about 2,900 um2 for the rest of the top's own logic. The two-beat writer of commit
``7794326`` reads beats on each permit and otherwise against free space, and keeps a beat that arrives without a
permit::

     4849      603 jfp_result_writer$jfp_top.u_result_writer
    26114 5.02E+04 jfp_top

Tile
----

The tile's first route ended clean in four iterations. Its post-route repair stopped at once with signal 11 in
``Resizer::stitchTrees`` (from ``UnbufferMove``, WNS -15.6 ps on 264 endpoints), so the repair now keeps every
buffer (commit ``a42531d``). The repair then routed its touched nets again, and after an access round
(``DRT-1231`` on ``u_link_rx/in_data_q[136]``) its router stood at 69 violations::

    Viol/Layer          M1     M2     M3
    EOL                  0      1      0
    Metal Spacing        8     43      6
    Short                0      2      3
    eolKeepOut           0      6      0

51 of them lie on the tree's root nets, which carry a rule of double spacing, mostly the ray context's gated
clock roots against the rails. A run with 64 iterations held the same 69 from its 18th iteration to its 64th.

Routing every net again (commit ``d213a9e``) did not help. In the build of commit ``f5c0aff`` the full reroute
went from 12,644 violations to the same 69 and stood there, twice. The open repair stage, which now also reads
the last router's report, took the rule off the 19 root nets among the 49 nets named there and routed those
nets again in an incremental route of a new session: 248 violations at its first iteration, 0 at its fourth.

That tile's sign-off (the run of ``make signoff`` on commit ``62d6b45``, stopped once 23 of its checks had ended)
failed three checks:

- ``clocks``: 111.07 ps of clock slew at TT against 60 ps on 7 of 7,062 pins, on ``clknet_leaf_81_clk_regs``,
  which had taken the clock pins of banks 5, 6 and 7 (their nearest leaf drivers were 2.4, 25.8 and 35.9 um
  away).
- ``drc``: 130 ``M2.S.6``, 728 ``M3.S.6``, 10,468 ``V1.M2.EN.2`` and 4 ``V1.S.3`` markers in 39 of the 195
  windows. The tile's DEF had no patch of the router left (0 ``RECT`` entries, against 68,894 after the first
  route).
- ``lvs``: four M2 stubs of 3 nm with no end extension were missing from the GDS (for example
  ``( 80940 * ) ( 80937 * 0 )`` on ``u_control/_0043_``).

Setup, hold, slew, the crossings, equivalence, the bench (12 of 12) and coverage passed in that run. Commit
``0e486cc`` gave each bank's clock pin a buffer of its own beside it, fed from the net above its leaf, as the top's
macros already had (at the slow corner on placement estimates the eight bank clock nets read 31.5 to 38.0 ps,
against 134.9 ps on the shared leaf before), and stopped the repair's full reroute (``JFP_ECO_FULL_REROUTE`` is
0), whose router was then taken for the cause of the lost patches.

The tile built on commit ``0e486cc`` (``make signoff --record`` on commit ``6b07626``) read SIGNOFF FAIL with 24
checks passed: setup +2.9 ps at SS, hold +0.2 ps at FF, electrical, the crossings, equivalence, the bench (12 of
12), coverage and mutants passed. It failed:

- ``clocks``: 79.80 ps at TT on 3 of 7,062 pins, on ``clknet_leaf_76_clk_regs``, whose farthest flop stood
  21.8 um from its buffer (two other leaves of 335 reached 20 um or more).
- ``drc``: 106 ``M2.S.6``, 682 ``M3.S.6``, 10,440 ``V1.M2.EN.2`` and 8 ``V1.S.3`` markers in 39 of the 195
  windows, and ``routing``: 16,194 M2 minimum-area reports among others, with "no wire has a patch".
- ``lvs``: two M2 wires of the database missing from the GDS, at (118.554, 61.137) and (118.554, 63.225) um.

None of the patches had been lost in a router. Every run that lost them had called ``extract_parasitics`` in the
session that then wrote the database: the repair's full reroute, before its second setup repair, and the open
repair stage, after each of its rounds. The extraction orders each net's paths into one and drops the patch
rectangles. On the tile's routed database (``5_route.odb`` of the build of the working tree that became commit
``54cca0b``, before its repair) one extraction left 3 of 68,541 ``RECT`` entries in the DEF and made 7 nets end in
a stub such as ``VIA23 ( 118560 * ) ( 118557 * 0 )`` on ``net6453``. The GDS draws that path from 118.557 um,
while the database's segments reach 118.551 um, and the sign-off's comparison reads the 6 nm between as a missing
wire at their middle, 118.554 um. The first route's database had no such stub. Commit ``54cca0b`` extracts in a
session of its own (``jfp_extract_apart``), which writes the block and reads the SPEF back, and drops the open
repair's rerouting of stub nets, which had only chased the extraction's stubs (1 net, then 7, then 2 after two
rounds). A trial of the new step on the same database kept all 68,538 ``RECT`` entries. The same commit splits
every tile leaf whose farthest flop stands 20 um or more from its buffer (``JFP_LEAF_REACH_LIMIT``); the trial
build split three.

A trial of the open repair stage on its own output (a second session on the database that it had written, to
route the five stub nets) stopped with signal 11 in the router, after it found the pins of 6,070 nets outside
their guides. The stage therefore runs once on the repair's database, where the guides come from the repair's
own incremental route.

The tile signed off on commit ``54cca0b``
-----------------------------------------

``make signoff SIGNOFF_ARGS=--record`` on commit ``54cca0b`` (eight threads) built the tile from its tree stage
on. The tree and the first route wrote the same databases byte for byte as the trial build before the commit
(``4_cts.odb`` and ``5_route.odb``). The tree stage split three leaves (``clknet_leaf_52``, ``_76`` and ``_82``,
whose farthest flops stood 20.1, 21.8 and 49.7 um from their buffers). The first route ended clean; the repair's
route of its changed nets stood at 69 violations, and the open repair took the rule off the root nets among them
and routed the 54 nets named in the report again, clean in its first round. Its database kept the router's patches
(68,719 ``RECT`` entries in the final DEF). The tile's sign-off read::

    PASS  clocks       10 of 10 items passed      slew/func/TT 32.741 ps (at most 60)
    PASS  slack        36 of 36 items passed      setup +8.35 ps at SS (scan_out[7]), hold +2.00 ps at FF
                                                  (fill_data[83])
    PASS  drc          3 of 3 items passed        0 wires missing from the GDS; deck on 39 of 195 windows
    PASS  lvs          7 of 7 items passed
    PASS  routing      6 of 6 items passed
    PASS  ir           2 of 2 items passed        1.1689 % VDD, 1.0907 % VSS
    PASS  gatesim      18 of 18 items passed
    SIGNOFF PASS jfp_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with the bench 12 of 12, coverage, mutants, equivalence, the crossings and electrical passing too, and 61.14 mW
of power at the sign-off workload (an estimate, since the banks' power is only what their typical view states).

The tile signed off again on commit ``f430dcd``
-----------------------------------------------

The open repair's change of commit ``f430dcd`` reran the tile's open repair stage. It took the same 54 nets, ended
clean in its first round, and the tile's sign-off read SIGNOFF PASS with 28 checks and the same 14 recorded
figures as on commit ``54cca0b`` (``runs/signoff.csv`` did not change).

Top
---

First build on the new RTL (commit ``54cca0b``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff SIGNOFF_ARGS=--record`` on commit ``54cca0b`` built the top at six threads on the tile's new views.
The tree stage split 47 leaves. The global route read, on its own estimate::

    global route: routed estimate   worst slack max -726.35   worst slack min -49.10
    global route: before repair     worst slack max -418.03   worst slack min -49.10   (test_mode held at 0)
    global route: after repair      worst slack max -725.80   worst slack min -55.49

The setup repair ended at -79.5 ps on 6 endpoints (``u_tile_ne/scan_en``, which only the flow times); the hold
repair stopped at -46.9 ps (``RSZ-0064``). The detailed router ended its thirty iterations after 1 h 48 min on 3
M2 spacing violations between wires and the edges of sum banks 0 and 1. The open repair took every net of a cell
that the router's report names, so it tore up the 443 nets of the two banks; its router went from 2,658
violations to 64 at its twelfth iteration, where the session stopped. Neither sign-off nor the own checks ran.

Timed with ``openroad`` on the final stage's database and extraction (``6_final.spef``, FF libraries alone,
sign-off's functional constraints read after the parasitics), hold read -61.93 ps (TNS -728.25 ps), at
``u_detector_accumulator/read_stage_sum[11]``: its clock arrived at 367.8 ps and that of the queue entry that
launched the path at 199.9 ps. The late clock came through ``clknet_4_9_0_clk_own``, which fed 15 clock buffers
over 113.5 x 47.5 um from a driver at its east end, with 294 um of wire on M6 and M7: 299.7 ps of slew at the
far leaf buffers' inputs and 100 ps of wire delay. Of the nets that drive only clock buffers (feed nets), 20
read 49.9 to 233.3 ps at their loads on the tree stage's placement estimate at SS, and 44.5 to 299.7 ps at FF on
the routed database. The leaf splits had added their second buffers to these nets (``clknet_4_2_0_clk_own`` fed 35
buffers after 17 of its leaves were split), and the macros' own buffers hung there too.

Commit ``f430dcd`` narrowed the open repair at a macro to the nets of its pins within 1 um of a violation (23
nets for those 3 violations), and commit ``a1366b6`` splits each feed net over 45 ps on the tree stage's estimate
(``JFP_FEED_SLEW_LIMIT``) in halves about the median, up to three passes.

Second build (commit ``a1366b6``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The same ``make signoff`` run went on from the top's tree stage (floorplan and placement unchanged). The balance
step split 29 feed nets (20, 3 and 6 in its three passes) and then put in three delay buffers (own flops 354.0 ps
against a target of 357.7 ps); the hold repair put in 1,161 hold buffers. On the tree stage's estimate at SS the
top's ``clk`` flops stood between 320.6 and 393.1 ps (mean 354.0), against 338.4 to 413.6 ps in the first build.
The global route read::

    global route: routed estimate   worst slack max -725.52   worst slack min +1.03
    global route: before repair     worst slack max -294.52   worst slack min +1.03   (test_mode held at 0)
    global route: after repair      worst slack max -725.52   worst slack min +2.96

with the setup repair ending at -42.6 ps on 5 endpoints (the tiles' ``scan_en`` again), 133 hold buffers and
no delay cell from the last hold rounds. The repair's estimate still read slew up to 559 ps against 320 ps, mostly on long
single-load wires from ``u_drain_merge_east`` and on nets of the register block. The global route's overflow was 3,366
(3,264 in the first build).

The detailed router is slower to converge than in the first build: 20,695 violations at its first iteration, 792
at its eleventh, 320 at its 21st, 242 at its 25th and 317 at its 31st and last (first build: 346 at its tenth, 3
at its last). All 317 at the end, as all 320 at the 21st, lay at x 220 to 240 um, y 160 to 200 um, and 659 of the
792 at the eleventh
in one 20 um square at x 220 to 240 um, y 180 to 200 um: the sum banks' west pin channel, just north of 13 leaf
buffers that the tree builder put at y 174 to 180 um, and where three of the split halves' buffers went
(``clkbuf_4_9_0_clk_own_feed``, ``clkbuf_4_10_0_clk_own_feed`` and ``clkbuf_4_11_0_clk_own_feed``).
The cells there are not denser than in the first build: the 40 x 20 um at x 220 to 240 um, y 160 to 200 um held
1,131 logic cells, 351 repair buffers, 52 clock cells and 133 hold cells (284.5 um2) after the repair at global
route, against 1,106, 350, 50 and 238 (296.3 um2) in the first build. Why the router converges more slowly there
has not been traced.

The 317 name 141 nets, mostly the accumulator's wires to sum banks 0 and 1 (``bank_write_data`` among them) on
M2 to M5 (151 end-of-line keep-out, 59 spacing, 39 end-of-line spacing and 36 short markers); 7 of them touch a
clock net. The final stage and the open repair were started on this route; they, the threshold-voltage stage, the GDS, the
top's sign-off, flat timing and the own checks did not run to the end.

The tile built again from an empty build folder (commit ``7c39276``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The build folder of the runs above was lost with its machine, so both levels were built again from the committed
files. ``make signoff SIGNOFF_ARGS=--record`` on commit ``7c39276`` built the tile at eight threads (its router
ended clean after six iterations, in 58 minutes; the post-route repair's router met the same missing access point
and ended at 69 violations on 54 nets, which the open repair cleared in its first round), and its sign-off read SIGNOFF PASS
with 28 checks. Its 14 recorded figures in ``runs/signoff.csv`` came out as on commit ``54cca0b``, so the file did
not change. The tile's mean sink latency in its slow view is 161.6 ps.

Third build (commit ``7c39276``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Commit ``7c39276`` keeps the feed split's buffers out of the sum banks' pin channels: a buffer or driver whose
halves' centre falls within 1 um of a channel goes 1 um beyond the channel's nearer end
(``channels_jfp_top.tcl``). The west channel lies at x 220.2 to 230.1 um, y 128.6 to 212.6 um. The top was
synthesized by ``make synth-top`` (on the placed tile's views, which give it the tile's ports) and built by the
same make run at six threads on the routed tile's views. Its leaf splits came out as in the first two
builds; the balance step split 32 feed nets (20, 3 and 9 in its three passes) and added three delay buffers (own
flops 355.3 ps against a target of 357.7 ps), and the tree stage's hold repair put in 1,182 hold buffers.

Of the split buffers, six were moved to the channel ends, but three clock buffers of the feed nets still stand in
the west channel after legalization: ``clkbuf_4_10_0_clk_own`` at y 160.1 um, ``clkbuf_4_9_0_clk_own_feed`` at
y 197.1 um and ``clkbuf_4_11_0_clk_own_feed3`` at y 176.3 um. The keep-out judges a centre against the channel
alone; a centre over a bank, outside the channel, is legalized to the nearest free site, which is in the channel.
The channel holds 3,094 cells (tap and filler cells left out, 1 um margin) and 32 clock buffers after the tree
stage, 21 of them leaf buffers.

A trial beside it, from a copy of the same build folder with the flow of commit ``7c39276`` and M3 and M5 derated
by half over both pin channels in the global route (the flow's change of commit ``34a6372``), built the same tree
stage again. The global routes read:

=============================== ================== ==================
Figure                          Third build        Trial
=============================== ================== ==================
Overflow after the rounds       3,321              3,013
Hold before repair (estimate)   -12.93 ps          -7.54 ps
Setup before repair             -248.35 ps         -272.77 ps
=============================== ================== ==================

The third build's repair at global route ended with setup at -75.0 ps on 4 endpoints (the tiles' ``scan_en``
again) and its hold repair's last line at a worst slack of 15.0 ps (the margin is 15 ps), with 20 hold buffers; the routed estimate after it read hold +8.05 ps.
Its detailed router read 20,419 violations at its first iteration (37 minutes at six threads; 20,695 in the
second build). The trial's repair read hold -8.67 ps after it on the same estimate. The two detailed routers ran side by side,
each at six threads:

=========== ================== ==================
Iteration   Third build        Trial
=========== ================== ==================
0           20,419             18,734
1           5,179              3,506
2           4,884              3,111
3           1,606              432
=========== ================== ==================

The second build had stood at 792 at its eleventh iteration, and the first at 346 at its tenth. The third build
was stopped after its fourth iteration, and the channel derating went into the flow; the trial's router went on.

The trial's router then read 332, 261, 224, 219, 158, 147 and 144 violations at its iterations 4 to 10. Of the
144 at its tenth iteration (its report of that iteration), 72 lay at x 160 to 180 um, y 160 to 180 um, east of
the spine's centre, and 72 at the west pin channel's edge (x 220 to 240 um, y 140 to 180 um, 66 of them at y 140
to 160 um); 52 were on M6 (54 shorts, 45 end-of-line keep-out, 20 cut spacing, 16 metal spacing and 9 end-of-line
spacing markers), among them shorts between the accumulator's bank read data and the drain data. The route had
not ended when these records were written.

Fourth build (commit ``43a27ab``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The build folder of the third build and its trial was lost with its machine, so both levels were built again from
the committed files. ``make abstract-tile gds-tile`` and then ``make signoff SIGNOFF_ARGS=--record`` on commit
``43a27ab`` built the tile at eight threads, and its sign-off read SIGNOFF PASS with 28 checks; its 14 recorded
figures came out as before (``runs/signoff.csv`` did not change), and the tile's mean sink latency in its slow view
is again 161.6 ps.

Commit ``425627b`` widens the feed split's keep-out from the pin channels to the whole row of sum banks over the
channels' height: a split buffer or driver whose halves' centre falls there goes the shortest way out, past the
channels' nearer end or past the row's nearer side. Commit ``43a27ab`` builds the top at ten threads. The top's
tree stage split 34 feed nets (20, 3 and 11 in its three passes) and added three delay buffers (own flops
352.8 ps against a target of 357.7 ps). No feed-net buffer stands in a pin channel after the tree stage: the west
channel holds 3,182 cells and 30 clock cells, which are the H-tree's east branch buffer ``htree_east``, the two
macro clock buffers at its north end and leaf buffers; the east channel holds 384 cells and 4 clock cells.

The global route read, on its own estimate::

    global route: routed estimate   worst slack max -726.16   worst slack min -8.44
    global route: before repair     worst slack max -250.73   worst slack min -8.44   (test_mode held at 0)
    global route: after repair      worst slack max -726.16   worst slack min +14.69

with 3,038 overflow after its rounds. The repair buffered 561 nets (1,306 buffers); its setup repair ended at
-52.0 ps on 5 endpoints (the tiles' ``scan_en``, which only the flow times), its hold repair put in 2 hold buffers
and one delay cell (``RSZ-0064`` on the repair's 15 ps margin, not on zero). The estimate after the repair still
reads slew up to 473.8 ps against 320 ps, at ``u_drain_merge_east`` and the accumulator. The detailed router read
13,291, 3,211 and 2,875 violations at its iterations 0 to 2 (the third build's trial: 18,734, 3,506 and 3,111), and
had not ended when these records were written; the session's end stops it.

A trial beside it, on the placed tile's views, ran the same flow up to the detailed router from the same
synthesized netlist, with no repair at global route and at five threads. Its timing means nothing: the placed
tile has no clock tree, so its view's ``clk`` pin carries the load of every flop, the taps read 4.9 ns of clock
latency, and the balance step added its 24 delay buffers. Its placement and routing stand close to the build's
(global-route overflow 3,033), and they show two things:

- Both spots where the third build's trial kept its last violations lie on the only way east across the spine
  between the east descriptor queues and the sum banks. The accumulator's 3,876 cells stand at x 138 to 168 um,
  y 168 to 221 um, west of the east queues (x 154.7 to 202.2 um), and the sum banks east of them. The queues
  and the banks block M1 to M4, so the accumulator's bank buses and the east drain data cross the queues on M6
  or through the 5.8 um passage between them, and cross the banks on M6. The global route's 53 gcells with
  horizontal overflow lie there, at x 169 to 186 um and at x 230 to 237 um (bank 1's pin edge).
- With the wider keep-out, its detailed router read 12,473, 3,087, 257, 144, 87 and 61 violations at its
  iterations 0 to 6 (the third build's trial: 18,734, 3,506, 3,111, 432, 332, 261 and 224), and ended its thirty
  iterations at one violation, in about three hours. Its 87 at iteration 5 lay in the same two spots (43 at x 160
  to 180 um, 22 at x 220 to 240 um). The trial went no further.

Fifth build (commit ``add18fd``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff SIGNOFF_ARGS=--record`` on commit ``add18fd`` went on from the tree stage of a build from an empty
build folder on the same commit (the tile and the top's floorplan, placement and tree stage of that build, whose
session ended in the top's global route), at the pinned thread counts. The tile's sign-off read SIGNOFF PASS with
28 checks again, and its 14 recorded figures did not change. The top's global route repeated the fourth build's
figures exactly (routed estimate -726.16 ps setup and -8.44 ps hold, after the repair -726.16 ps and +14.69 ps,
3,038 overflow, 561 nets buffered, setup repair ending at -52.0 ps on the tiles' ``scan_en``).

Its detailed router read 18,596, 3,375, 2,981, 370, 237, 229, 100, 29 and 24 violations at its iterations 0 to 8,
3 at its thirteenth and 2 from its sixteenth to its last, in 1 h 56 min at ten threads: two M2 spacing markers
between ``u_detector_accumulator/_04241_`` and the edge of sum bank 1 (x 230.1 um, y 158.0 and 193.3 um). The open
repair took the 15 nets of that bank's pins within 1 um of them. Its first round's router ended at 3 ``Rect
Only`` markers on M7 of ``htree_centre_net`` at (100.9, 181.3) um, and the extraction found ``htree_centre_net`` and
``htree_channel_net`` open; the second round routed both without their rule and left no open net, with the same 3
markers on the centre net. The threshold-voltage stage swapped 101 cells (hold +5.27 ps and setup +26.79 ps on its
estimate at the end).

The top's sign-off read SIGNOFF FAIL with 25 checks passed (``build/signoff/jfp_top.log``; the excerpt is
``runs/signoff/jfp_top_add18fd.txt``):

- passed: crossings (8 of 8, on the final netlist), equiv, the deck (3 of 3), LVS, routing (6 of 6, so the 3 markers
  on the centre net do not stand in its checks), the bench (16 of 16), gatesim (24 of 24), mutants, coverage,
  clocks, power (306.3 mW), exceptions and the rest;
- open: electrical (6 slew pins at SS, worst 378.2 ps at ``place7928/A``; 1 at TT), slack (output setup in shift
  mode, -372.5 ps at SS from ``rst_n`` to ``ahb_hresp``, ``ahb_hreadyout`` and ``ahb_hrdata[2]``), and the static
  drop (the ``tool:`` row, 3.0107% VDD and 2.820% VSS at the tiles' single load nodes);
- failed: clocks and record, on the pending rows alone: nothing failed under the clock row and the three record rows,
  which the record run made true (15 figures written to ``runs/signoff.csv``).

Functional timing passes at every corner: hold +5.27 ps at FF in the top's sign-off and in flat timing, flat setup
+14.9 ps at SS. The shift-mode miss is a path that only test mode has: with ``test_mode`` at 1 each reset
synchronizer passes its input straight through, so ``rst_n`` reaches ``core_reset_in_bus`` and the register block's
output logic in 310 ps, and the constraint that bounds every path from ``rst_n`` to 937.5 ps leaves -62.5 ps after
the 1000 ps output budget. The constraints of commit ``7adb49f`` bounded ``rst_n`` to the AHB-Lite outputs by the
bus period in every mode; the mend of commit ``078a8a8`` took that bound out, since the functional mode has no such
path left.

The own checks: flat timing passed 52 of its 54 figures (the two fails are the same shift-mode path at SS and FF;
insertion 398.0 ps, skew 96.4 ps and tap spread 14.7 ps at SS), the scan flush passed both levels (13 chains at the
top), the four-state check passed, and the layout figures passed 2 of the top's 3 judged figures: hold-buffer area
3.18%, SLVT share 17.67%, and the starting utilization 53.72% on the spine against 52% +/- 1, which fails (52.3% on
the build of commit ``7adb49f``). The synthesized top has 26,105 cells against 23,032 on the RTL before the mends.

A second run of the top's sign-off on the same build, without ``--record``, against the pending list and records of
commit ``bffc2d4`` (``signoff run signoff/jfp_top.toml``), read SIGNOFF OPEN with 27 checks passed: clocks 16 of 16,
record 17 of 17, and open only electrical, slack and the static drop, the three rows of ``signoff/pending``.
