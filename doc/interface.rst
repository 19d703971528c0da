Jackfruit-FP interface
======================

Jackfruit-FP has two levels. ``jfp_top`` is the cluster as the chip sees it, with two memory ports, an AHB-Lite slave
port, clocks, resets and scan. ``jfp_tile`` is the projector tile, hardened once and placed four times inside
``jfp_top``. This document gives every port and register of both levels, the transfer rules of each interface, and the
outcome wherever two requests can meet on one address or resource. The numeric formats and the sample sequence are in
the plan (section "Numeric formats" and "Ray marching").

Conventions
-----------

Every memory port and tile port is sampled or driven by a register, with no logic between the pin and the register.
The AHB-Lite outputs come from ``hclk`` registers and the bus reset, so they change only at ``hclk`` edges or when
``hresetn`` falls. The read data register is loaded at the end of a read's address phase with the value that the
read names in its data phase, so reads keep no wait state. Only STATUS.busy, STATUS.clearing and STATUS.core_reset
pass one gate after it, from the ``hclk`` registers that end their synchronizers. All ports except the AHB-Lite
group and ``hresetn`` belong to ``clk``.

Valid/ready interfaces
~~~~~~~~~~~~~~~~~~~~~~

Every valid/ready interface in this design uses a ready latency of two cycles. Because both ``valid`` and ``ready``
are registered on both sides, a sender cannot see ``ready`` in the same cycle as its own ``valid``. The rules are:

#. A transfer takes place in every cycle in which ``valid`` is 1. The receiver must take it.
#. The sender may drive ``valid`` to 1 in cycle n only if ``ready`` was 1 in cycle n-2.
#. A receiver that drives ``ready`` to 1 in cycle n must have room for a transfer in cycle n+2, in addition to all
   transfers that earlier ``ready`` cycles still permit.

``ready`` is therefore a permission for one transfer two cycles later, and a sender that holds data can send one
transfer in every cycle while ``ready`` stays 1. A sender never has to hold ``valid`` and may send fewer transfers than
were permitted. Data signals are don't-care in a cycle without ``valid``.

The three-way handshake ``mwr_ack`` and the tile's fill and drain ports have no ``ready``.

Top level ports
---------------

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

============== ===== ======= ================================================================================
Port           Dir   Width   Description
============== ===== ======= ================================================================================
``clk``        in    1       Core clock, 1.0667 GHz (937.5 ps). Enters at the middle of the south edge.
``rst_n``      in    1       Core reset, active low, asynchronous assertion. Minimum length below.
``hclk``       in    1       AHB-Lite fabric clock, 500 MHz, asynchronous to ``clk``.
``hresetn``    in    1       AHB-Lite reset, active low, asynchronous assertion. Minimum length below.
``scan_en``    in    1       Scan shift enable. 0 in functional mode.
``test_mode``  in    1       Test mode. Bypasses the reset synchronizers. 0 in functional mode.
``scan_in``    in    13      Scan chain inputs. Chains 0 to 7 run through the four tiles, 8 to 11 hold the top's
                             ``clk`` registers and 12 holds the ``hclk`` registers.
``scan_out``   out   13      Scan chain outputs.
============== ===== ======= ================================================================================

Memory read port
~~~~~~~~~~~~~~~~

The memory read port carries 256-bit beats. Addresses count 32-byte beats. Responses return in request order.

====================== ===== ======= ==========================================================================
Port                   Dir   Width   Description
====================== ===== ======= ==========================================================================
``mrd_req_valid``      out   1       A read request is transferred.
``mrd_req_ready``      in    1       Permission for a request two cycles later.
``mrd_req_addr``       out   27      Beat address of the first beat.
``mrd_req_len``        out   8       Number of beats minus one (1 to 256 beats).
``mrd_rsp_valid``      in    1       A response beat is transferred.
``mrd_rsp_ready``      out   1       Permission for a response beat two cycles later.
``mrd_rsp_data``       in    256     Response beat.
====================== ===== ======= ==========================================================================

The cluster issues a request only for data it has room for, so ``mrd_rsp_ready`` is 1 whenever the core is out of
reset.

Memory write port
~~~~~~~~~~~~~~~~~

====================== ===== ======= ==========================================================================
Port                   Dir   Width   Description
====================== ===== ======= ==========================================================================
``mwr_req_valid``      out   1       A write burst request is transferred.
``mwr_req_ready``      in    1       Permission for a request two cycles later.
``mwr_req_addr``       out   27      Beat address of the first beat.
``mwr_req_len``        out   8       Number of beats minus one.
``mwr_data_valid``     out   1       A data beat is transferred.
``mwr_data_ready``     in    1       Permission for a data beat two cycles later.
``mwr_data``           out   256     Data beat.
``mwr_ack``            in    1       One pulse for each burst, in request order, once its data is written to
                                     memory and visible to any later read.
====================== ===== ======= ==========================================================================

Data beats follow the requests in order, and a burst's data never starts before its request has been transferred.

Both memory ports reset with ``rst_n``. The channel controller on the far side is in the same clock and reset
domain, so a core reset cancels every request, beat and acknowledge in flight on both sides. Nothing issued before a
core reset is answered after it.

AHB-Lite slave port
~~~~~~~~~~~~~~~~~~~

====================== ===== ======= ==========================================================================
Port                   Dir   Width   Description
====================== ===== ======= ==========================================================================
``ahb_hsel``           in    1       Slave select.
``ahb_haddr``          in    12      Byte address.
``ahb_htrans``         in    2       IDLE, BUSY, NONSEQ or SEQ.
``ahb_hwrite``         in    1       Write.
``ahb_hsize``          in    3       Transfer size. Only 32-bit transfers (2) are supported.
``ahb_hburst``         in    3       Ignored. Bursts are served beat by beat.
``ahb_hprot``          in    4       Ignored.
``ahb_hmastlock``      in    1       Ignored.
``ahb_hready``         in    1       Previous transfer complete on the bus.
``ahb_hwdata``         in    32      Write data.
``ahb_hrdata``         out   32      Read data.
``ahb_hreadyout``      out   1       Transfer done.
``ahb_hresp``          out   1       0 OKAY, 1 ERROR (two-cycle response).
``ahb_irq``            out   1       Level interrupt from a register: ``IRQ_STATUS.done`` AND
                                     ``IRQ_ENABLE.done``, one ``hclk`` cycle later.
====================== ===== ======= ==========================================================================

An address phase is sampled whenever ``ahb_hready`` is 1, whether or not the register block is in reset. A NONSEQ or
SEQ transfer with ``ahb_hsel`` at 1 that is sampled while the block is still in reset is held with ``ahb_hreadyout``
at 0 until the reset ends, and is then completed normally. A transfer is therefore never lost after ``hresetn``
rises, even when ``ahb_hready`` comes from a fabric multiplexer. During ``hresetn`` itself the master drives IDLE, as
AHB-Lite requires, and ``ahb_hreadyout`` is 1. A genuine transfer waits at most two ``hclk`` cycles for the end of
the reset, so a transfer that has been held for three is dropped. Only a transfer left in the address registers at
power-up can be held that long, and it would otherwise stall the bus through the reset and then be served.

Reads complete with no wait state. Writes complete with no wait state, except writes to ``CTRL``, which take one
wait state. A START that is refused then ends with the two-cycle ERROR response, so ``ahb_hreadyout`` is 0 for two
cycles. A transfer of another size than 32 bits ends at once with the two-cycle ERROR response, at ``CTRL`` too,
and has no effect. An address that names no register reads 0 and ignores writes.

Registers
---------

Registers are 32 bits wide at 4-byte aligned addresses. Fields not listed read 0 and ignore writes. The settings
registers (``MODE`` to ``DET_BASE``) can be written at any time. Their values are copied into the core at START,
and a running job uses only that copy. All registers reset with ``hresetn`` to 0, except ``ID``.

=========== ============== ====== ================================================================================
Offset      Name           Access Fields
=========== ============== ====== ================================================================================
0x000       ``ID``         RO     0x4A465001
0x004       ``CTRL``       WO     [0] START: 1 starts a job. [1] SNAPSHOT: 1 requests a counter snapshot. Reads 0.
0x008       ``STATUS``     RO     [0] busy: a job runs. [1] clearing: the detector sums are being cleared.
                                  [2] core_reset: the core is in reset. [3] snapshot_done: the last snapshot has
                                  completed. [4] start_pending: a START is on its way to the core.
0x00C       ``MODE``       RW     [0] direction of projection: 0 forward, 1 backprojection. [2:1] chain axis: 0 x,
                                  1 y, 2 z (3 acts as z). [3] chain direction: 0 up (tile 0 to tile 3, toward
                                  increasing coordinate), 1 down.
0x010       ``IRQ_ENABLE`` RW     [0] done.
0x014       ``IRQ_STATUS`` RW1C   [0] done: set when a job completes. Writing 1 clears it. A done event in the
                                  cycle of a W1C leaves the bit at 1.
0x020-0x02C ``BRICK_BASE`` RW     [26:0] beat address of the brick of tile t at 0x020 + 4t. Forward, the brick is
                                  read from there. Backprojection, the result brick is written there.
0x030-0x03C ``DESC_BASE``  RW     [26:0] beat address of tile t's descriptor list at 0x030 + 4t.
0x040-0x04C ``DESC_COUNT`` RW     [15:0] number of descriptors in tile t's list at 0x040 + 4t.
0x050       ``DET_BASE``   RW     [26:0] beat address of the 64x64 detector tile of 32-bit sums (forward).
0x080-0x09C ``COUNTERS``   RO     Snapshot of tile t: samples issued at 0x080 + 8t, core cycles at 0x084 + 8t.
=========== ============== ====== ================================================================================

START
~~~~~

A write of 1 to ``CTRL.START`` is accepted with OKAY only when no job runs, the detector sums are not being cleared,
the core is out of reset and no START is pending. Otherwise it ends with an ERROR response and has no effect, and a
SNAPSHOT in the same write is not taken either. An accepted START copies every settings register into the core. The
job then runs from that copy, whatever is written to the settings registers afterwards.

``STATUS.start_pending`` is 1 from an accepted START until the core has taken it, and falls within 8 ``hclk``
cycles of the START. ``STATUS.busy`` is 1 from then until the job is done. A job is done only when every write
burst of its results has been acknowledged on ``mwr_ack``, so its results can be read by anyone once done is seen.
``IRQ_STATUS.done`` is set within 8 ``hclk`` cycles of the job's last ``mwr_ack``, or, in a forward job, of the end
of the sum clear if that is later.

Snapshot
~~~~~~~~

A write of 1 to ``CTRL.SNAPSHOT`` clears ``STATUS.snapshot_done`` and requests a snapshot. The core then captures
the samples-issued and cycle counters of all four tiles in one cycle, on the first cycle of a two-cycle issue
period, and copies them into the ``COUNTERS`` registers. ``STATUS.snapshot_done`` rises within 12 ``hclk`` cycles
of the SNAPSHOT write. ``COUNTERS`` keep the previous snapshot until then, and all eight words change in the cycle
in which ``STATUS.snapshot_done`` rises. A snapshot can be taken at any time, during a job or not, and does not
disturb the job. A second SNAPSHOT written before the first is done is merged with it.

Both counters of a tile count from the tile's reset and wrap at 2^32. A job does not clear them. The samples counter
counts every sample issued in either direction, and the cycle counter every core cycle.

Job memory layout
-----------------

Brick
~~~~~

A brick of 16x16x16 voxels occupies 256 beats. Beat k holds the micro-block of 4x2x2 voxels with
x[3:2] = k[1:0], y[3:1] = k[4:2] and z[3:1] = k[7:5]. Voxel (x, y, z) of the micro-block lies at bit
32 * b + 16 * x[1], with b = 4 * z[0] + 2 * y[0] + x[0]. Each voxel is a 16-bit two's complement number.

Descriptor
~~~~~~~~~~

A ray-segment descriptor is one 256-bit beat of eight 32-bit words (word i at bits 32i+31 to 32i).

====== ================================================================================================
Word   Content
====== ================================================================================================
0-2    Entry position x, y and z in the tile's own frame, two's complement with 16 fraction bits.
3-5    Step x, y and z per sample, in the same format.
6      [11:0] pixel (0 to 4095). [27:16] sample count (0 to 4095). Other bits ignored.
7      [15:0] ray value for backprojection, two's complement. Ignored in a forward job.
       Other bits ignored.
====== ================================================================================================

The dispatcher drops a descriptor whose sample count is 0 or whose entry position lies outside [0, 15) on any axis.
It turns every other descriptor into a ray state by keeping the low 24 bits of each position and step word.

Detector tile
~~~~~~~~~~~~~

The forward result is 512 beats at ``DET_BASE``. Beat k holds the 32-bit sums of pixels 8k to 8k+7, pixel 8k+i at
bits 32i+31 to 32i. A sum is the two's complement total, modulo 2^32, of the partial sums of every segment of every
ray with that pixel in the job.

Backprojected bricks
~~~~~~~~~~~~~~~~~~~~

The backprojection result is tile t's brick, in the brick layout above, at ``BRICK_BASE[t]``, for t from 0 to 3, in
that order. Each copy holds only the contributions of samples taken in its own tile, so the backprojected value of a
voxel on a face shared by two bricks is the sum of the two copies. The consumer of the result adds them.

Write order
~~~~~~~~~~~

Forward results are written as two bursts of 256 beats, to ``DET_BASE`` and ``DET_BASE`` + 256. Backprojection
results are written as four bursts of 256 beats, one for each tile. Addresses wrap at 2^27.

The write port carries one beat per cycle. While ``mwr_req_ready`` and ``mwr_data_ready`` stay 1, the 512 or 1,024
beats of a job's results follow in consecutive cycles, from the first beat to the last.

Tile ports
----------

Every tile port is registered inside the tile. Widths are given for the tile as built.

==================== ====== ===== ===========================================================================
Port                 Dir    Width Description
==================== ====== ===== ===========================================================================
``clk``              in     1     Core clock, at the centre of the spine edge.
``rst_n``            in     1     Synchronous reset, active low, from the top's reset pipeline.
``scan_en``          in     1     Scan shift enable. Also the test enable of the clock gates.
``test_mode``        in     1     Test mode.
``scan_in``          in     8     Scan chain inputs.
``scan_out``         out    8     Scan chain outputs.
``tile_index``       in     2     Strap: position in the chain (0 SW, 1 NW, 2 NE, 3 SE).
``cfg_start``        in     1     One-cycle pulse that starts a job in this tile.
``cfg_mode``         in     1     0 forward, 1 backprojection. Taken at ``cfg_start``.
``cfg_axis``         in     2     Chain axis. Taken at ``cfg_start``.
``cfg_dir``          in     1     Chain direction. Taken at ``cfg_start``.
``cfg_snapshot``     in     1     One-cycle pulse: capture the counters at the next issue period start.
``fill_valid``       in     1     Write one word of every bank.
``fill_addr``        in     8     Word address (beat number of the brick).
``fill_data``        in     256   Beat in the brick layout: bank b takes bits 32b+31 to 32b.
``drain_valid``      in     1     Read one word of every bank.
``drain_addr``       in     8     Word address.
``drain_data_valid`` out    1     Read data valid, exactly four cycles after ``drain_valid``.
``drain_data``       out    256   Read data in the brick layout.
``ray_in_valid``     in     1     A new ray state from the dispatcher.
``ray_in_ready``     out    1     Permission two cycles later.
``ray_in_data``      in     192   Ray state.
``result_valid``     out    1     A forward segment end.
``result_ready``     in     1     Permission two cycles later.
``result_pixel``     out    12    Pixel of the ray.
``result_sum``       out    32    Partial sum of the segment in this tile.
``result_flags``     out    4     Why the segment ended (below).
``spine_in_*``       in/out       ``valid`` (in), ``ready`` (out), ``data`` (in, 192): link from the tile across
                                  the spine.
``spine_out_*``      out/in       ``valid`` (out), ``ready`` (in), ``data`` (out, 192): link to the tile across
                                  the spine.
``row_in_*``         in/out       Link from the tile in the same row, as ``spine_in_*``.
``row_out_*``        out/in       Link to the tile in the same row, as ``spine_out_*``.
``status_busy``      out    1     The tile holds a ray or an update, or has a transfer in flight.
``status_loaded``    out    1     The brick of the current job has been written.
``status_samples``   out    32    Samples-issued counter at the last snapshot.
``status_cycles``    out    32    Cycle counter at the last snapshot.
==================== ====== ===== ===========================================================================

Ray state
~~~~~~~~~

========= ======== ==============================================================================
Bits      Field    Content
========= ======== ==============================================================================
23:0      pos_x    Sample position, two's complement with 16 fraction bits, in the tile's frame.
47:24     pos_y
71:48     pos_z
95:72     step_x   Step per sample, same format.
119:96    step_y
143:120   step_z
155:144   pixel    Detector pixel.
167:156   count    Samples left, including the one at the position (1 to 4095).
183:168   value    Ray value for backprojection.
191:184   reserved Sent as 0 and ignored.
========= ======== ==============================================================================

Result flags
~~~~~~~~~~~~

=== ===================================================================
Bit Meaning
=== ===================================================================
0   Handed over to the next tile in the job's direction.
1   Retired: no samples left.
2   Retired: left the brick through a face that has no handoff.
3   Retired: left the brick against the chain direction.
=== ===================================================================

Exactly one of bits 0 to 2 is set, and bit 3 is set only together with bit 2.

Link sides
~~~~~~~~~~

The side that leads to each neighbor follows from ``tile_index``. A tile never sends on a side with no neighbor, and
the top ties the unused link inputs of SW and SE to 0.

============ ====================== =====================
tile_index   next tile up the chain  next tile down
============ ====================== =====================
0 (SW)       spine (NW)             none
1 (NW)       row (NE)               spine (SW)
2 (NE)       spine (SE)             row (NW)
3 (SE)       none                   spine (NE)
============ ====================== =====================

"Up" is toward increasing tile index, the direction of a job with ``MODE`` chain direction 0.

Tile job control
~~~~~~~~~~~~~~~~

``cfg_start`` clears ``status_loaded`` and takes the mode, axis and direction. From the second cycle after
``cfg_start`` until a fill write to word 255, ``ray_in_ready`` and both link ``ready`` outputs are 0, so no ray
enters a tile before its brick is complete. A ``ready`` seen in the cycle of ``cfg_start`` or the cycle after it was
given in the job before. A ray sent on it is taken into the receiver and waits there until the fill has written word
255. The top sends ``cfg_start``, fill and drain only while the tile's ``status_busy`` is 0. Fill and drain writes
and reads all eight banks in one cycle. Drain data is the content of the word after every update that completed
before the drain read.

Link capacity
~~~~~~~~~~~~~

A tile whose slots are all held still takes rays from its link, three into its receiver, and one into its
admission stage unless a ray from ``ray_in`` already waits there. The sending tile holds two more in its exit
queue. Five or six rays therefore wait on a link whose receiving tile is full, and the next ray that is to be
handed over waits in its slot at its last sample. Such a wait holds only that slot. Rays that end in the sending
tile go on in its other slots, so a full link never stops a ray that retires.

Where requests meet
-------------------

================================================ ====================================================================
Case                                             Outcome
================================================ ====================================================================
Two tiles' partial sums for one pixel            Both are added. The order of the additions is free, and the sum
                                                 is the same modulo 2^32.
Back-to-back updates of one bank word            The second update reads the word after the first update's write,
(backprojection, or detector sums)               through the forwarding path. No update is lost.
Two samples of one ray or of two rays on one     Applied in issue order, each on the result of the one before.
voxel
Fill or clear against an update                  Cannot happen. Fill waits for an idle tile, and the sum clear
                                                 runs only while no result can arrive.
START while a job runs or while the sums clear   ERROR response. The running job and the clear go on unchanged.
START during a core reset                        ERROR response once STATUS.core_reset is 1. A START accepted
                                                 after rst_n falls and before then starts no job.
AHB access during a core reset                   Served by the register block. STATUS shows core_reset. Settings
                                                 writes are kept.
A snapshot during a job                          Taken in one cycle for all four tiles. The job is not disturbed.
A reset of hclk alone during a job               The job runs on to the end on its copy of the settings. Its done
                                                 event is lost if it arrives while the hclk side is in reset.
                                                 STATUS.busy shows when it ends.
A reset of hclk alone while a START is on its    Either the job starts, or it does not start. STATUS.busy from the
way to the core                                  first hclk cycle after the reset tells which. A START already
                                                 taken by the core (STATUS.busy was 1) is not affected.
A reset of hclk alone while a SNAPSHOT crosses   The snapshot is dropped. STATUS.snapshot_done reads 0 after the
                                                 reset until a later SNAPSHOT completes.
A reset of clk alone while a START or SNAPSHOT   No job runs after the reset. A snapshot that had completed keeps
crosses                                          STATUS.snapshot_done at 1, and one cut by the reset never completes.
A SNAPSHOT written while rst_n is 0              OKAY response. No snapshot is taken, and STATUS.snapshot_done stays
                                                 0 until a later SNAPSHOT completes. This holds for every SNAPSHOT
                                                 whose address phase is sampled while rst_n is 0, even when rst_n
                                                 rises during its data phase. One sampled at the first hclk edge
                                                 after rst_n rises may or may not be taken.
A reset of clk alone near the end of a job       A job cut before its last acknowledge is cancelled and sets no
                                                 done. A done already set in IRQ_STATUS stays set, and one still
                                                 crossing to hclk may be lost. Beats that were written and
                                                 acknowledged stay in memory.
Both resets together, in any overlap             As a reset of clk alone, and every register takes its reset value.
                                                 IRQ_STATUS.done is 0 after both resets.
A link ray and a new ray for the admission stage The link ray takes it. A ray already in the admission stage
                                                 takes the next free slot.
================================================ ====================================================================

Resets
------

Each domain can be reset alone. ``rst_n`` resets the core, both tiles' logic and the memory ports, and the core half
of every crossing. It also clears the ``hclk`` half of every crossing, through the synchronized core reset. After a
core reset the detector sums are cleared, which takes 256 core cycles, and START is refused until the clear ends.
``hresetn`` resets the register block and the ``hclk`` half of every crossing, and clears the core half of every
crossing through the synchronized ``hclk`` reset. It does not stop a running job.

Neither port accepts a transfer while the logic behind it is in reset. The memory ports hold ``mrd_req_valid``,
``mrd_rsp_ready``, ``mwr_req_valid`` and ``mwr_data_valid`` at 0 from the 4th ``clk`` edge after ``rst_n`` falls,
and the AHB-Lite port holds a sampled transfer as described above.

=========== ==================================================== ===============================================
Reset       Minimum assertion                                    First access after release
=========== ==================================================== ===============================================
``rst_n``   16 ``clk`` cycles and 4 ``hclk`` cycles, with both   The memory ports act 6 cycles after release.
            clocks running                                       START is accepted once the sum clear has ended.
``hresetn`` 4 ``hclk`` cycles and 16 ``clk`` cycles, with both   An AHB-Lite transfer in the first cycle after
            clocks running                                       release is held and completed.
=========== ==================================================== ===============================================

Both minimum lengths also hold at power-up, whatever state the registers and memories start in.

Cycles after a release are counted from the first edge of the clock after it, which begins cycle 1. After
``rst_n`` the memory ports stay idle through cycle 5, and ``mrd_rsp_ready`` is 1 from cycle 6 on. The far side may
offer ``mrd_req_ready``, ``mwr_req_ready`` and ``mwr_data_ready`` from cycle 1. A START in the first ``hclk`` cycle
after ``rst_n`` rises ends with ERROR, because the sum clear has not ended. After ``hresetn`` a running job's memory
traffic goes on in every cycle, and a START or SNAPSHOT written in the first ``hclk`` cycle takes effect as at any
other time.
