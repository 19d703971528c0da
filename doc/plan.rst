Jackfruit-FP plan
=================

Jackfruit-FP is the ray-marching projector cluster of a cone-beam CT iterative reconstruction accelerator. It marches
rays through a chain of four 16x16x16 voxel bricks and interpolates each sample trilinearly. In a forward job it sums
voxels along each ray into detector pixels. In a backprojection job it scatters each ray's value into the voxels
with the same weights, so the projector pair stays matched. The chip carries 16 clusters along its memory fabric.
Each cluster is built in ASAP7 for a 1.0667 GHz core clock, with about 118,000 cells and 40 SRAM macros.

This plan is the specification of the cluster. The ports, registers and memory layouts are in the interface
document (Jackfruit-FP interface).

Levels
------

============================ ============ ============================================= ======================
Level                        Module       Instances                                     Planned cells
============================ ============ ============================================= ======================
Cluster (top)                ``jfp_top``  1                                             22,000 own (first
                                                                                        estimate 14,000)
Projector tile (partition)   ``jfp_tile`` ``u_tile_sw``, ``u_tile_nw``, ``u_tile_ne``,  43,000 each at 4 slots
                                          ``u_tile_se``                                 (first estimate 26,000)
============================ ============ ============================================= ======================

The tile is hardened once and placed four times. The chain runs SW (tile index 0), NW (1), NE (2) and SE (3).

Data flow
---------

You start a job through AHB-Lite by writing the settings and then START. The core copies the settings and runs the
job in four overlapping steps.

#. The brick loader fills every tile. Forward, it reads tile t's brick as one burst of 256 beats from
   ``BRICK_BASE[t]`` and streams the beats into that tile's fill port, tile 0 first. Backprojection, it writes
   zeros into all four tiles for 256 cycles, the east tiles one cycle behind the west tiles. A tile refuses rays
   until its own fill has written word 255.
#. The segment dispatcher fetches each tile's descriptors into that tile's 64-entry queue, in the gaps between brick
   requests on the read port, and only into queue space that it has reserved. It converts each descriptor into a
   ray state and offers it on the tile's ``ray_in`` port.
#. Each tile marches its rays. A ray that leaves its brick toward the next brick of the job's direction is handed to
   that tile. Forward, every segment end sends the pixel and the partial sum of that segment to the detector
   accumulator. Backprojection, each sample's eight weighted values are added into the voxels.
#. When every descriptor has been dispatched and every tile, link and accumulator has been idle for four cycles, the
   result writer sends the results over the write port: forward the 64x64 tile of sums, backprojection the four
   bricks drained from the tiles. It then clears the sums (forward), waits for every ``mwr_ack``, and reports done.

Numeric formats
---------------

========================= =================================================================================
Quantity                  Format
========================= =================================================================================
Voxel                     16-bit two's complement
Position, step            24-bit two's complement with 16 fraction bits (one voxel is 65,536)
Fraction                  Bits 15 to 7 of the position, 9 bits (0 to 511)
Axis weight               10 bits unsigned: 512 - f for the lower corner, f for the upper corner
Corner weight             10 bits unsigned, at most 512, with 512 standing for 1.0
Sample value (forward)    Sum of the eight products, shifted right by 9 with sign (floor), 20 bits
Ray and pixel sums        32-bit two's complement, modulo 2^32
Contribution (backproj.)  Ray value times corner weight, shifted right by 9 with sign (floor), 16 bits
========================= =================================================================================

Bank mapping and weights
~~~~~~~~~~~~~~~~~~~~~~~~

A tile holds its brick in eight parity banks of 256 words of 32 bits. Voxel (x, y, z) lies in bank
b = 4 z[0] + 2 y[0] + x[0], word {z[3:1], y[3:1], x[3:2]}, half x[1] (half 0 is bits 15 to 0). Every word holds two
voxels of the same parity.

A sample at position (X, Y, Z) has its base voxel (x0, y0, z0) = (X >> 16, Y >> 16, Z >> 16) and fractions
fx = X[15:7], fy = Y[15:7] and fz = Z[15:7]. The neighborhood is the eight voxels (x0 + dx, y0 + dy, z0 + dz) with
dx, dy and dz each 0 or 1. Bank b, with parity bits px = b[0], py = b[1] and pz = b[2], holds exactly one of them,
the one with dx = x0[0] xor px, dy = y0[0] xor py and dz = z0[0] xor pz. So every sample reads each bank exactly
once, and the brick's overlap of one voxel with its neighbors keeps every corner resident for a base in [0, 14].

The corner weight of bank b is computed in two levels of multiplication, with truncation after each:

::

    wx[0] = 512 - fx        wx[1] = fx        (likewise wy, wz)
    wxy   = (wx[dx] * wy[dy]) >> 9
    w[b]  = (wxy * wz[dz]) >> 9

Forward, the sample value is ``(sum over b of voxel[b] * w[b]) >>> 9``, and the ray's sum adds it. Backprojection,
bank b's contribution is ``(value * w[b]) >>> 9``, which fits 16 bits because w[b] is at most 512, and the voxel
becomes the saturating 16-bit sum of the old voxel and the contribution. Both directions use the same w[b].

Ray marching
------------

A ray state holds its position P, step S, samples left n, pixel and value (interface, section "Ray state"). The
positions of a tile lie in [0, 15) on every axis, which is [0, 983040) in position units.

A tile samples the ray at P, then moves it to P' = P + S with n - 1 samples left. The sums are computed with one bit
more than the position, so they never wrap. After each sample the tile decides with the first rule that applies:

#. n = 1: the ray retires, with flag 1 (no samples left).
#. P' lies in [0, 15) on all three axes: the ray goes on.
#. Otherwise the ray has left the brick. Along the chain axis a, the face toward the next brick is P'_a >= 15 for a
   job going up the chain and P'_a < 0 going down. If P'_a is beyond that face, the converted position Pc is P' with
   15 subtracted from Pc_a going up, or 15 added going down. The ray is handed over, with flag 0 and the state
   (Pc, S, n - 1, pixel, value), when a next tile exists in the job's direction and Pc lies in [0, 15) on all three
   axes. A ray that crosses another face in the same step therefore retires. Otherwise it retires with flag 2, and
   with flags 2 and 3 when P'_a is beyond the face against the job's direction.

The tile 3 of a job going up, and the tile 0 of a job going down, have no next tile, so they retire every ray that
reaches them. Rays move one way along the chain, so the chain cannot deadlock.

Forward, every segment end (a handoff or a retirement) sends the pixel, the sum of the samples taken in this tile
and the flags to the detector accumulator. The handed-over state carries no sum. The accumulator adds the partial
sum into the pixel's 32-bit sum.

Backprojection starts from zeroed banks. A voxel on a face shared by two bricks is held by both, and each copy takes
only the samples of its own tile. The backprojected value of such a voxel is the sum of the two copies. When no
voxel saturates, the result is the same in every order of samples. A voxel that saturates depends on the order in
which its updates are applied, which is the issue order.

Tile
----

Units
~~~~~

======================== ========================================== =====================================================
Unit                     Modules                                    Contents
======================== ========================================== =====================================================
Ray-context file         ``jfp_ray_context``                        ``RAY_SLOTS`` states in flops, allocation, admission
Sample generator         ``jfp_sample_generator``,                  Slot issue, position update, end rules, addresses
                         ``jfp_bank_mapper``
Weight generator         ``jfp_weight_generator``                   Two levels of multiplication
Sample datapath          ``jfp_sample_datapath``                    Bank address registers, fill and drain, cycles 2 to 9
Interpolator             ``jfp_interpolator``                       Eight 16x10 multipliers, adder tree, ray sums
Scatter unit             ``jfp_scatter``                            Eight read-modify-write lanes with forwarding
Exit queue               ``jfp_exit_queue``                         Result and handoff entries, reserved at the last issue
Links                    ``jfp_link_tx``, ``jfp_link_rx``           Spine and row links, ray input
Control                  ``jfp_tile_control``                       Mode, fill, drain, busy, counters and snapshot
Banks, clock gates       ``jfp_bank``, ``jfp_clock_gate``           Eight ``fakeram7_256x32`` banks, slot clock gates
======================== ========================================== =====================================================

Slot issue
~~~~~~~~~~

The tile holds ``RAY_SLOTS`` ray contexts (4 as built; 4 to 10 are allowed). Trial synthesis gave more cells than
planned at every size, so the smallest size, which is nearest the plan, was chosen (runs, trial synthesis record). A slot may issue when it holds a
ray, has not issued in the three cycles before, and, at its last sample, has its exit entries reserved. Among such
slots the issue logic takes the next one after the last slot issued, in round-robin order. Forward, a sample can
issue in every cycle. Backprojection, samples issue only in the first cycle of each two-cycle issue period, which a
phase bit marks that toggles every cycle from reset. With four or more marching slots, the tile issues one sample
every cycle forward and one every two cycles in backprojection. A tile takes about one new ray from ``ray_in`` every
four cycles, so rays of k samples in the tile give about k/4 samples per cycle, up to the issue rate above.

Each slot holds the rule outcome for its next sample, computed while its previous sample was in flight, so the issue
logic knows which sample is a ray's last. Before a last sample issues, a result entry (forward) and, for a handoff,
a link entry are reserved in the exit queue. The slot is freed when its last sample issues. Its partial sum is
completed in the accumulator stage and written into the reserved result entry, and the converted state is written
into the reserved link entry. A departing ray therefore never waits in a slot, and no state is lost while a neighbor
or the accumulator is not ready.

The admission stage loads a new ray from the link input first and from ``ray_in`` second, and the ray in it takes
the next free slot. Its first rule outcome is computed there, before the ray enters its slot.

Gather pipeline
~~~~~~~~~~~~~~~

===== ============================================================================================================
Cycle Stage
===== ============================================================================================================
0     Issue: slot chosen, its state registered
1     Position split: base and fractions; first half of the position update
2     Weights: product of the x and y fractions; base registered
3     Bank mapping into the address registers; weights: the x-y corners and both z weights
4     Bank read: the address registers drive the banks, which capture at the end of the cycle; weights: one product
      per bank
5     Read data with half-select into a register beside each bank. Backprojection: multiply, first half
6     Forward: multiply, first half (two partial products of 16x5). Backprojection: multiply, second half, and the
      scatter forwarding select
7     Forward: multiply, second half. Backprojection: saturating add and write, three edges after the read
8     Adder tree, eight to two
9     Adder tree, two to one, and shift by 9; the slot's running sum is fetched
10    Accumulate into the slot's sum; a last sample sends the sum to its result entry
===== ============================================================================================================

The slot's new position, samples left and next rule outcome are written back at the end of cycle 3, so the slot can
issue again in cycle 4. The weights take three cycles because a 9x9 product with its corrections did not fit one
cycle at the slow corner in the trial placement.

Scatter read-modify-write
~~~~~~~~~~~~~~~~~~~~~~~~~

Each bank is single-port. Backprojection reads a bank at the end of cycle 4 of a sample, in the first cycle of an
issue period, and writes it three edges later, so reads and writes alternate edges and each bank takes one update
every two cycles.

===================== =================================================================================
Cycle after the read  Scatter lane
===================== =================================================================================
1                     Read data and the word address compared with the previous update's, into registers
2                     The previous update's written word replaces the read word when the addresses matched
                      and that update read exactly two cycles earlier
3                     Saturating 16-bit add into the sample's half, merge with the other half, write
===================== =================================================================================

Only the immediately preceding update of a bank can still be in flight when a word is read, so one forwarding path
is enough. The forwarding valid bit is reset, and is cleared by fill, drain and ``cfg_start``, so an address from an
earlier job or from before a reset never forwards. The contribution ``(value * w[b]) >>> 9`` comes from the same
eight multipliers, which in backprojection take the ray value and the weights one cycle earlier (cycles 5 and 6), so
the contribution is ready at the start of the add cycle.

Handoff links
~~~~~~~~~~~~~

The link transmitter converts the state to the neighbor's frame before its output register, and the link is register
to register with no logic at the top. Every valid/ready port uses a ready latency of two cycles (interface, section
"Valid/ready interfaces"), so each receiver reserves room for the transfers that its ``ready`` has permitted.
In one job a tile receives rays from one link side only, so both link inputs share one receiver of three entries
behind their own port registers, and the other side's ``ready`` stays 0. The link receiver gives ``ready`` whenever
one entry is free, because the link transmitter sends on every single permit. ``ray_in`` has a receiver of its own,
also of three entries, whose runs of ``ready`` start only with room for two transfers, because the dispatcher needs
two ``ready`` cycles in a row to send a ray. The exit queue holds four result entries and two link entries. These
depths are the smallest that keep one sample per cycle with four slots.

Top
---

==================== ============================ ==========================================================
Unit                 Module                       Contents
==================== ============================ ==========================================================
Segment dispatcher   ``jfp_dispatcher``           Descriptor fetch, four 64x256 queues, ray conversion
Brick loader         ``jfp_brick_loader``         Brick requests, zero fill, fill bus
Read-port arbiter    ``jfp_read_arbiter``         Brick requests first, descriptor fetches in the gaps
Detector accumulator ``jfp_detector_accumulator`` Four 256x128 sum banks, arbitration, read-modify-write
Result writer        ``jfp_result_writer``        Sums or drained bricks to the write port, clearing, acks
Fill stage           ``jfp_fill_stage``           One register stage on the fill bus for the east tiles
Drain merge          ``jfp_drain_merge``          One register stage per tile column merging drains and sums
Register block       ``jfp_ahb_registers``        AHB-Lite registers in ``hclk``, crossings to ``clk``
Job control          ``jfp_job_control``          Settings copy, job sequence, snapshot, busy and done
Resets               ``jfp_reset_sync``           Reset synchronizers and the tile reset pipeline
==================== ============================ ==========================================================

Pixel p lies in sum bank p[3:2], word p[11:4] and lane p[1:0] (lane 0 is bits 31 to 0). Each sum bank takes one
update every two cycles with the same three-edge read-modify-write and one forwarding path as the scatter lanes.
The accumulator takes at most one result per cycle from the four tiles, in round-robin order, which is far above the
rate that the rays need.

After every core reset, and after every forward result write, all four sum banks are cleared in 256 cycles. START is
refused while this clear runs.

Bricks drain one tile at a time, and the sums are read only in forward jobs, when nothing drains. The two tiles of
each column therefore share one 256-bit drain bus: a register stage next to the column's drain pins takes the
AND-OR of the two tiles' ``drain_data``, each gated by its ``drain_data_valid``. The east column's stage also takes
the sum banks' read data, gated by the forward mode, and the accumulator chooses the beat's half of the word (banks
0 and 1 for even beats, 2 and 3 for odd beats) before it. The result writer thus receives two 256-bit buses instead
of four drain buses and a 512-bit sum bus, one cycle later than without the stage (six cycles from a drain request,
three from a sum read).

The brick loader's fill registers stand at the west end of the spine, and the whole path from them into SE's fill
pins was 125.1 ps short at SS in flat timing. The east tiles therefore take the fill bus from a register stage along
the spine, one cycle after the west tiles. Each tile refuses rays until its own fill has written word 255, and the
result writer starts only after four quiet cycles that follow the loader's last beat, so the extra cycle shows at no
port of the cluster.

Clocks, resets and modes
------------------------

======= ========= ========== ===================================================================
Clock   Period    Levels     Note
======= ========= ========== ===================================================================
clk     937.5 ps  both       Enters at the middle of the south edge
hclk    2,000 ps  top        AHB-Lite register block only, asynchronous to clk
======= ========= ========== ===================================================================

In shift mode ``scan_en`` and ``test_mode`` are 1 and both clocks run at 10 ns. Every chain stays in one clock
domain. No ASAP7 scan flop has an asynchronous reset, so registers use a synchronous reset or none, and datapath
registers have none.

``rst_n`` and ``hresetn`` each enter their own domain through a reset synchronizer with asynchronous assertion and
synchronous release, which is not scanned and is bypassed by ``test_mode``. The synchronized core reset reaches the
tiles through two pipeline registers. Each synchronized reset is also synchronized into the other domain, where it
clears that domain's half of every crossing, so a handshake cut by a reset on one side never completes on the other.

The minimum lengths in the interface document follow from the longest path that a reset must clear. A core reset
passes two synchronizer stages, two pipeline registers and the tile's input register before the tile's synchronous
reset acts, which is five cycles, and the ``hclk`` half of each crossing needs two ``hclk`` edges. Sixteen ``clk``
cycles and four ``hclk`` cycles cover both with margin, for either reset.

Crossings
~~~~~~~~~

========================= ============================= ===================================================
Signal                    Direction                     Scheme
========================= ============================= ===================================================
START request             hclk to clk                   Toggle through a two-stage synchronizer; the settings
                                                        are held in hclk registers and captured in clk by the
                                                        synchronized toggle
START acknowledge         clk to hclk                   Toggle through a two-stage synchronizer
SNAPSHOT request and ack  both                          Toggles, as START; the counters are captured in hclk by
                                                        the synchronized acknowledge
Busy, clearing, reset     clk to hclk                   Levels through two-stage synchronizers
Done event                clk to hclk                   Toggle through a two-stage synchronizer
Resets                    each way                      Reset synchronizers
========================= ============================= ===================================================

Floorplan
---------

The die is a rectangle with the tiles in a 2x2 array and the top's logic and macros in a horizontal spine between
the rows. NW is placed R0, NE MY, SW MX and SE R180, so both spine links cross the spine straight and the row link
between NW and NE crosses its channel straight. The memory ports, AHB-Lite, resets and scan ports sit on the west
edge at the spine, and ``clk`` enters at the middle of the south edge.

The tile is drawn with its spine edge at the south. That edge carries ``fill``, ``drain``, ``ray_in``, ``result``,
the spine link, configuration, status, the scan ports and ``clk`` at its centre. The row edge carries the row link.
The outer edges are die edges and carry no pins. The eight banks stand in a row along the outer edge in facing pairs
(MY and R0), and each pair's shared pin channel holds its two read and scatter lanes. The tile routes on M1 to M5.
The top routes on M1 to M7 and uses M6 and M7 over the tiles only for the clock tree, links and power.

The outline was fixed at RTL freeze: the tile is 142.572 x 120.984 um, and the spine is 99.384 um tall, which makes
the die 296.808 x 341.352 um. The spine's horizontal layers are M2, M4 and M6, and every macro blocks M1 to M4, so a
macro standing in the spine leaves only M6 for the buses that cross it. The four sum banks (16.72 x 84 um) therefore
stand side by side at the east end of the spine, halfway up, in two facing pairs with a 10 um pin channel each. No
east-west bus has to cross them, because every bus that the east end needs (the east tiles' ``fill`` and ``drain``
pins above and below the banks, and the east drain merge beside them) ends there. The detector accumulator and the
east column's drain merge sit beside the banks.

Each descriptor queue stands against the spine edge of the tile that it feeds. The north tile's queue is centred on
its ``ray_in`` pins, or stands just west of the banks where they are in the way, and the south tile's queue stands
beside it toward the spine centre, so that no two queues face each other across the spine. The west end holds the
port registers, the brick loader, the result writer and the AHB-Lite block, with no macro in the way of the ports.

Clock tree
----------

A scripted H-tree on M6 and M7 runs from the south entry up the south channel to the centre of the spine, east and
west on M6 to the centres of the tile columns, and up and down on M7 to the four tile ``clk`` pins. Each level uses
the same buffer at the same distance on every branch, with double width and spacing. The top's own flops and macros
hang from the spine centre, balanced to the tiles' mean sink latency. The budget is 300 ps from the entry to a tile
pin, 250 ps inside the tile and 45 ps of margin to the 595 ps limit. Macros can be clocked up to 30 ps ahead of the
flops.

Timing budgets
--------------

The slow corner is SS at 0.63 V and 100 C with 5% OCV, 30 ps of setup uncertainty and 10 ps of hold uncertainty.
Hold is also checked at FF. The macros have only a typical view, with 218 ps from clock to output and 50 ps of setup
and hold, and the 10% derate on such views makes the clock-to-output 240 ps. Figures that rest on these views are
estimates.

================= ==========================================================================================
Path              Budget
================= ==========================================================================================
Bank read cycle   937.5 - 30 uncertainty - 240 macro - 30 register setup leaves about 640 ps for the wire,
                  half-select and forwarding compare
Scatter add cycle Register, 16-bit saturating add and merge to the macro's ``wd_in``, with 55 ps of setup and
                  up to 30 ps of macro clock lead, about 750 ps
Memory ports      420 ps outside leaves about 480 ps inside, so the port registers stand at the west edge
AHB-Lite          1,000 ps of 2,000 ps outside
Tile links        Tile output 250, top wire 250 and tile input 300 ps, plus 30 ps of uncertainty, 35 ps of OCV
                  on the unshared clock path and 25 ps of tap spread, is 890 of 937.5 ps
Link hold         The two tiles' clocks part at the H-tree, so OCV on about 350 ps of unshared clock path
                  costs about 35 ps of hold
================= ==========================================================================================

Tile port budgets
~~~~~~~~~~~~~~~~~

Every tile port is registered inside the tile and faces a register at the far end of its path in the cluster, in a
neighbor tile or in the spine (table below). The link budget therefore serves every tile port but scan, with the
spine register in the place of the neighbor tile. The sending side takes 250 ps, and 30 ps of uncertainty, 35 ps of
OCV on the unshared clock path and 25 ps of tap spread leave 47.5 ps of margin to the period, so the wire and the
receiving side share 550 ps. The link and ``ray_in`` inputs take 300 ps inside and leave 250 ps to the top's wire,
because each link crosses the spine or the row channel straight and each descriptor queue stands against the spine
edge of its tile. Every other input may cross the spine from either end, and takes 200 ps inside for 350 ps of
wire. Every output takes 250 ps inside, and its wire and far-end input share the 550 ps (350 and 200 ps toward the
spine, 250 and 300 ps toward a neighbor tile).

The tile keeps the 30 ps of setup uncertainty in its own checks. Everything else lies outside the tile and becomes
its port delay, counted from the mean clock arrival at the tile's registers. In shift mode the inside times stay the
same, and the outside takes the rest of the 10 ns period. The scan ports take the top's scan budget (section "Top
port budgets") and 250 ps more for the top's route between the west edge and the first tile (SW) or the last (SE)
of chains 0 to 7.

=========================== ============ ========== ======================================================
Delay                       Functional   Shift      Made of
=========================== ============ ========== ======================================================
Link and ``ray_in`` input,  607.5 ps     9,670 ps   period - 30 - 300: upstream output 250, wire 250,
maximum                                             OCV 35, tap spread 25, margin 47.5
Other input, maximum        707.5 ps     9,770 ps   period - 30 - 200: upstream output 250, wire 350,
                                                    OCV 35, tap spread 25, margin 47.5
Output, maximum             657.5 ps     9,720 ps   period - 30 - 250: wire and far-end input 550, OCV 35,
                                                    tap spread 25, margin 47.5
``ray_in_data`` input,      60 ps        60 ps      the descriptor queue's clock-to-output of at least
minimum                                             196 ps (218 ps typical less the 10% derate, an
                                                    estimate), less the 100 ps skew limit and 35 ps of
                                                    OCV on the unshared clock path
Other input, minimum        0            0          no credit for the outside path (``ray_in_valid`` comes
                                                    from a dispatcher register)
Output, minimum             -35 ps       -35 ps     the link's hold cost of OCV on about 350 ps of
                                                    unshared clock path
Scan, maximum               625 ps       4,250 ps   the top's 40% of the period and 250 ps of the top's
                                                    route to SW or SE
Scan, minimum               0            0          no credit for the outside path
=========================== ============ ========== ======================================================

The far end of each group's path, which takes the outside time, is given below. Every port of a group must carry
the same budgets, so ``ray_in_data`` with its 60 ps minimum is a group of its own. ``scan_en`` and ``test_mode``
have no budget, since sign-off holds them at the mode's value.

================= ======================================== ==========================================================
Group             Ports                                    Far end
================= ======================================== ==========================================================
Spine link        ``spine_in_*``, ``spine_out_*``          The link registers of the tile across the spine
Row link          ``row_in_*``, ``row_out_*``              The link registers of the tile in the same row. SW and SE
                                                           have no row neighbor, and the top ties their row inputs
                                                           to 0.
``ray_in``        ``ray_in_valid``, ``ray_in_ready``       The dispatcher's valid and ready registers
``ray_in_data``   ``ray_in_data``                          The tile's descriptor queue, whose read port drives
                                                           the bus
Fill              ``fill_*``                               The brick loader's fill registers at the west end of the
                                                           spine for the west tiles, and the fill stage along the
                                                           spine for the east tiles
Drain             ``drain_valid``, ``drain_addr``,         The result writer's drain request registers at the west
                  ``drain_data_valid``, ``drain_data``     end, and the drain merge register of the tile's column
Result            ``result_*``                             The detector accumulator's queue and ready registers
                                                           beside the sum banks at the east end
Configuration     ``cfg_*``                                Job control's settings and start registers
Status            ``status_*``                             The result writer in ``clk`` for ``status_busy``.
                                                           ``status_loaded`` is not read in the top. The counters
                                                           cross into ``hclk``, a path bounded to 937.5 ps.
``tile_index``    ``tile_index``                           None. The top ties it, so no path is timed in the
                                                           cluster.
Reset             ``rst_n``                                The last register of the top's core reset pipeline
Scan              ``scan_in``, ``scan_out``                The neighbor tile's scan ports, or the top's scan
                                                           ports for SW's inputs and SE's outputs
================= ======================================== ==========================================================

Top port budgets
~~~~~~~~~~~~~~~~

The top's ports face the chip. Each budget is the time outside the cluster, counted from the mean clock arrival
at the cluster's registers, with a ``BUFx4`` driving every input and 10 fF on every output. The hold budgets are
0, so the cluster meets hold with no outside delay.

======================= ============ ============ ================================================================
Ports                   Functional   Shift        Derivation
======================= ============ ============ ================================================================
``mrd_*``, ``mwr_*``    420 ps       420 ps       The channel controller of the memory fabric runs on ``clk``.
                                                  Of the 907.5 ps after uncertainty it takes 420 ps for its own
                                                  register and the chip's route to the west edge, and the
                                                  remaining 487.5 ps cover the route from the pin to the port
                                                  register inside. The fabric's timing does not change in shift
                                                  mode, so the figure stays.
``ahb_*``               1,000 ps     1,000 ps     Half of the 2,000 ps ``hclk`` period goes to the bus fabric,
                                                  and the other half, less uncertainty, covers the register
                                                  block's input registers and its read multiplexer. The figure
                                                  stays in shift mode.
``rst_n``               937.5 ps     937.5 ps     Asynchronous. Its paths are bounded to one functional ``clk``
                        (max. delay) (max. delay) period, clock latency ignored, and hold is not timed.
``hresetn``             2,000 ps     2,000 ps     As ``rst_n``, bounded to one functional ``hclk`` period
                        (max. delay) (max. delay)
``scan_in``,            375 ps       4,000 ps     40% of the ``clk`` period outside. The scan ports carry nothing
``scan_out``, chains                              in functional mode.
0 to 11
``scan_in[12]``,        800 ps       4,000 ps     40% of the ``hclk`` period outside
``scan_out[12]``
======================= ============ ============ ================================================================

Port budgets against flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each level's sign-off times it alone against its budgets, so the budgets themselves are checked by flat timing: it
links both final netlists, annotates every tile instance with the tile's own parasitics and times each port group
across both levels at both corners and in both modes. ``make port-report`` runs it, times the tile alone under its
own budgets with the same parasitics, and writes the table below, which names the run that made it. A group's
margin is the part of its outside budget that the top's path leaves unused. A negative flat slack is a miss of the
cluster, and a negative margin means that the top's path takes more than its budget, even where the tile alone
passes. A margin far above what the tile alone needs holds the tile tighter than necessary.

.. include:: port_slack.rst

Budget changes
^^^^^^^^^^^^^^

The flat timing of the earlier clean build's layouts, under the budgets then in force, led to three changes (run
record "Flat timing of the port budgets", first pass). Each is written with its reason beside the delay in the
constraints.

=================== ================ ================ ==============================================================
Budget              Before           After            Reason
=================== ================ ================ ==============================================================
Link and            707.5 ps         607.5 ps         At least 281 ps of the outside time stayed unused (spine link
``ray_in`` inputs,  (shift 9,770 ps) (shift 9,670 ps) 373, row link 514, ``ray_in`` 281 ps at SS), while the tile
maximum                                               alone missed ``ray_in`` by 11.8 ps. 100 ps move into the tile.
Tile scan ports,    468.75 ps        625 ps           The tile's budget was the top's own and left nothing for the
maximum             (shift 4,000 ps) (shift 4,250 ps) top's route to SW and from SE, which took up to 225 ps (margins
                                                      -159 and -225 ps). The budget adds 250 ps for it.
Top scan ports,     468.75 ps        375 ps           The path from SE's last scan register to ``scan_out[7]`` missed
maximum, functional (chain 12:       (chain 12:       by 18.4 ps at SS. The scan ports carry nothing in functional
mode                1,000 ps)        800 ps)          mode, so they take the 40% of shift mode.
=================== ================ ================ ==============================================================

The other budgets stay. The same runs found the fill path into SE 153.3 ps short at SS, which no division of the
period closes, and output hold margins down to -28.8 ps at FF behind two top registers clocked late. The east tiles
now take the fill bus from a stage along the spine, and the hold margins are left to the top's own repair. The run
record gives the analysis.
