Closure trials after the first full pass
========================================

These runs followed the first whole sign-off runs of both levels. Each was made on the build of that pass, on the
database named, before the clean rebuild recorded in ``runs/clean-build.rst``.

Tie cells in the tile
---------------------

Sign-off's slew misses in the tile (86 to 90 pins at up to 0.46 ns) all sat on one net: a ``TIEHIx1`` in
``u_ray_rx`` driving 189 ``AND2`` inputs. The floorplan stage splits tie fanout, but the timing-driven global
placement starts with ``remove_buffers``, which takes out the buffers behind the tie cells and merges their loads
back onto one tie. The hook after global placement now runs ``repair_tie_fanout`` again, with the tie masters taken
from the netlist, because the placement stage erases the platform's tie settings (the first attempt stopped on
``TIELO_CELL_AND_PORT``). On the tile's placed database (``3_3_place_gp.odb``):

::

    ties 21 worst fanout 189
    [INFO RSZ-0042] Inserted 20 tie TIELOx1_ASAP7_75t_R instances.
    [INFO RSZ-0042] Inserted 189 tie TIEHIx1_ASAP7_75t_R instances.
    ties 209 worst fanout 1

Hold in the tile's post-route repair
------------------------------------

The repaired tile missed hold by 18.0 ps at FF (sign-off) on ``spine_in_data`` port paths into ``u_link_rx``.
Those endpoints are clocked about 30 ps after the tile's mean sink latency, which the port budgets count from, and
have about 90 ps of setup slack at SS. ``repair_timing -hold`` on the extracted parasitics still inserted nothing:

::

    [INFO RSZ-0046] Found 73 endpoints with hold violations.
    ...
        final |       0 |       0 |            0 |    +0.0% | -13.927 | -468.534 | u_link_rx/in_data_q[101]$_DFF_P_/D
    [WARNING RSZ-0066] Unable to repair all hold violations.

One ``HB1xp67`` in front of ``u_link_rx/in_data_q[101]`` moved its hold from -13.9 to -2.5 ps and its setup slack
from +90.8 to +64.4 ps. The repair (``flow/scripts/eco.tcl``) now adds such a cell in front of every endpoint still
under 8 ps at the fast corner whose setup slack stays at 40 ps or more, one a round. A copy of the routed tile
(variant ``eco2``) went through the whole repair:

=============================== ================== ==================
Figure (flow's extraction)      Before             After
=============================== ================== ==================
Hold slack, FF                  -13.93 ps          +5.39 ps
Setup slack, SS                 -4.06 ps           +0.03 ps
Delay cells inserted                               165 in two rounds
Nets routed again                                  452, 0 violations
=============================== ================== ==================

The run's last step failed only on writing its DRC report into a variant folder that did not exist; the repair
target now creates its folders. The hold figure after the new extraction and at sign-off was not measured on this
copy; the clean rebuild gives it.

Access points in the repair's routing
-------------------------------------

The first clean rebuild stopped in the tile's repair, in detailed routing of the 742 touched nets:

::

    [ERROR DRT-1231] Pin u_ray_context/g_slot\[2\].position\[67\]$_DFF_P_/SE does not have access point

The flop itself had not changed; delay cells and resized cells stood in the rows beside it. On a copy of that
database (variant ``eco3``), the repair first took the wires off the nets of every cell within 1.0 um across and
0.3 um up or down of the 404 changed cells (2,524 cells, 4,351 nets), and the same pin still failed. The repair
then took every signal net's wires off and routed the tile again on its guides:

=============================== ==================
Iteration                       Violations
=============================== ==================
0                               12,461
1                               1,307
2                               735
3 to 5                          29, 3, 0
=============================== ==================

No antenna violation followed, and the flow's estimate before extraction was setup -1.15 ps, hold +0.91 ps. The
repair keeps both steps: the nets beside the changed cells first, and the whole routing only if a pin has no
access point.

Repair after the top's global route (stopped)
---------------------------------------------

The top skips the post-route repair, since its routing is unfinished. A trial (variant ``grtfix``) ran
``repair_design`` and ``repair_timing`` after the top's global route, on the global route's parasitics, with the
incremental route allowed to keep its overflow. The global route's estimate before repair was setup -241.5 ps
(TNS -118.3 ns) and hold -13.4 ps. ``repair_design`` then made no visible progress in 45 minutes on 31,772 nets,
and the trial was stopped. It gave no figure after repair.

Flat timing in shift mode
-------------------------

The slow shift session had not ended after 20 minutes in its link searches, with a generated clock on each of the
32 clock gates. It now frees only the gates' SE pins from ``scan_en``'s case analysis and holds every other pin that
``scan_en`` reached at its shift value, checking that no other constant changed. On the last routed netlists the
slow shift session took 176 s: setup +126.2 ps, hold +26.0 ps, neighbor hold 92.7 ps at the least, no unclocked
sink among 31,274 ``clk`` and 928 ``hclk`` sinks.

Descriptor queues at the spine's ends (not kept)
------------------------------------------------

The top's global route kept 1,936 overflow, 1,038 of it horizontal at x = 40 to 60 um and y = 160 to 180 um. There
the south-west queue (x 19.0 to 52.3 um, on the spine's south edge) and the north-west queue (x 54.4 to 87.7 um,
on its north edge) leave a column only 2.2 um wide. Every bus from the west end that runs above the south queue must
cross that column to run below the north queue, on M2 to M4, since the queues block M1 to M4.

Variant ``fp1`` put each side's south queue at the die's end (10 um from the west edge, flush with the east edge)
and each north queue against the sum banks, leaving a column of about 20 um between them. The horizontal overflow
at x = 40 to 60 um went away, but the total rose:

======= ====== ====== ====== ====== ====== ====== ======= ==================
Variant M2     M3     M4     M5     M6     M7     Total   Setup (GRT, SS)
======= ====== ====== ====== ====== ====== ====== ======= ==================
base    149    55     288    370    942    132    1,936
fp1     11     0      157    971    547    576    2,262   -215.8 ps
======= ====== ====== ====== ====== ====== ====== ======= ==================

A demand map from the route guides (nets per 4 um cell against each layer's tracks) shows why. In both variants
the west half of the spine (x below about 110 um) is saturated on M3, M4, M5 and M6, while the east half and M7
have room to spare. fp1 puts the north-west tile's ``ray_in`` pins and the south-west tile's ``fill`` and
``drain`` pins under queues, so they can only leave on M5 over the macros. The west half carries the ports, the
loader, the writer and the register block, both west tiles' ``fill`` (x 2 to 31 um) and ``drain`` (x 31 to 60 um)
buses, and the buses to the east tiles and queues. The drain buses alone put 512 wires across the west half to
the accumulator beside the sum banks.

fp1 was not kept.

Drain pins beside the sum banks (not kept)
------------------------------------------

Variant ``pins1`` kept the base queue places and moved the tile's spine-edge pins, in a copy of the tile's
abstract, to the order fill, ray_in, control, scan, spine link, drain, result, so that each tile's ``drain`` bus
(x 106 to 136 um on the west tiles) ends beside the sum banks. The total overflow rose to 2,118 (M5 549, M6 968),
and M6 use hardly changed (37.9% against 38.3%), so the drain buses' run across the west half is not what fills
it. The setup estimate after the global route was -251.5 ps.

======= ====== ====== ====== ====== ====== ====== =======
Variant M2     M3     M4     M5     M6     M7     Total
======= ====== ====== ====== ====== ====== ====== =======
pins1   161    56     256    549    968    128    2,118
======= ====== ====== ====== ====== ====== ====== =======

The outline is fixed, so what is left to try lies in the west end's own demand (the port registers, loader,
writer and register block, and their buses to the east half), in the pinch between the west queues, and in
moving demand from M5 onto M7, which the spine uses at 13%.

Drains merged, sum banks at the east end (variant e1)
------------------------------------------------------

The changed top (drains merged per tile column, the sums on the east column's bus, the sum banks side by side at
the east end with the west pair's pin channel on the east tiles' clk x, the south queues beside the north ones
toward the spine centre, the spine's height fixed at 99.384 um, the H-tree's nets alone on M6 and M7) was taken
from synthesis to global route as variant ``e1``, on the tile views of the clean build. Its netlist has the drain
merge but not yet the read arbiter's head register. Two runs stopped on the way and were mended before it went
through: the south-east queue stood 0.03 um west of its tile's span (floorplan check), and a tap cell of a row
that now starts beside the south-west queue fell inside the clock route's blockage (``DPL-0004``), so the row
script moves such taps to the first site east of the blockage.

======= ====== ====== ====== ====== ====== ====== ======= ==================
Variant M2     M3     M4     M5     M6     M7     Total   Setup (GRT, SS)
======= ====== ====== ====== ====== ====== ====== ======= ==================
base    149    55     288    370    942    132    1,936
e1      0      0      577    987    463    142    2,169   -149.8 ps
======= ====== ====== ====== ====== ====== ====== ======= ==================

M6 lost half of its overflow, as the merged buses no longer cross a wall of banks, but the total rose. A demand
map from the guides (per 10 um cell against raw tracks) shows where: M4 and M2 in the 7.7 um strips above and
below the banks (x 200 to 260 um), where the east tiles' ``fill``, ``drain`` and ``ray_in`` pins leave the tile
edges, reach 66 to 75% of the whole cell's tracks, so the strips themselves are full; M3 and M5 in the banks'
west pin channel (x 220 to 230 um) reach 70 to 80%; and M5 along the west tiles' ``drain`` pins (x 40 to 50 um)
reaches 66%. M7 stays at 14% and M6 at the west end below 15%, so the router keeps the vertical demand on M5
rather than lifting it to M7.

Sum banks under the spine links (variant b1, not kept)
------------------------------------------------------

In e1 the sum banks stand right under the east tiles' ``fill``, ``drain`` and ``ray_in`` pins, whose wires must
turn along the spine edge in the 7.7 um strips above and below the banks. Variant ``b1`` stood one facing pair under
each tile column's spine link pins (x 92.5 to 136.0 um and 160.8 to 204.3 um), whose wires cross the spine straight
on M5 and pass over the banks, and stacked each column's two descriptor queues on its ``ray_in`` pins. The floorplan
check then held every sum bank clear of the fill, drain and ray_in pins.

Both variants were built from one netlist of the present RTL on views of the placed tile, since no routed tile
existed yet, with hold repair left out of the clock tree stage (the placed views put -2.3 ns of hold on the scan
ports). Their timing figures are therefore meaningless, and their overflow can only be compared with each other:

======= ====== ====== ====== ====== ====== ====== ======= ==================
Variant M2     M3     M4     M5     M6     M7     Total   Wire (um)
======= ====== ====== ====== ====== ====== ====== ======= ==================
e1      0      0      731    1,482  695    536    3,444   713,104
b1      26     0      411    2,520  2,300  278    5,535   755,913
======= ====== ====== ====== ====== ====== ====== ======= ==================

Two bank walls across the spine put every east-west bus of the west end onto M6 over the banks again, as in the
first floorplan, and the links' M5 tracks over the banks leave the banks' pin channels short of vertical tracks.
The router also dropped the double spacing of four clock nets (``GRT-0273``) in its last rounds. b1 was not kept.

Spine links on M7 (variant e1L, not kept)
-----------------------------------------

The e1 route above keeps half of its overflow on M5, while M7 over the spine carries only the H-tree's two column
branches and power. On the same tree database, variant ``e1L`` gave the 776 spine link nets (a tile pin at each
end) the H-tree's layers, M6 and M7, during the global route, so that their straight crossings would leave M5:

======= ====== ====== ====== ====== ====== ====== =======
Variant M2     M3     M4     M5     M6     M7     Total
======= ====== ====== ====== ====== ====== ====== =======
e1      0      0      731    1,482  695    536    3,444
e1L     0      0      699    624    631    5,185  7,139
======= ====== ====== ====== ====== ====== ====== =======

M5 lost 858 of its overflow, but M7 gained 4,649. The link pins stand 0.112 um apart on M5, so 388 links of a
column take more than half of M7's tracks above them, beside the power straps and the tree, and each needs a via
stack to M7 right at the tile edge. e1L was not kept; the link nets stay on the signal layers.
