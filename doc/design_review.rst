Design review
=============

The plan was reviewed before design work, and again later by reading the plan against the requirements. Each
finding below names a concrete failing case, the fix that went into the plan, and the testbench run (``+test=NAME``
of ``jfp_top_tb``) or flow run that covers it. Findings R1 to R11 come from the first review and S1 to S6 from the
second. T1 to T3 come from the review of the changed top after the first routed runs: the drains merged per tile
column, the sums carried on the east column's bus, the sum banks moved to the east end of the spine, and the
minimum input delay at ``ray_in``. T4 comes from the review of the fill stage that the east tiles take their fill
bus from.

=== ======== ================================================ ================================================ ===================================
#   Severity Failing case                                     Fix                                              Covered by
=== ======== ================================================ ================================================ ===================================
R1  high     Backprojection along x: plane 15 of tile 0 is    Backprojection starts from zeroed banks. Each    ``backprojection`` (cases bp_up_x,
             plane 0 of tile 1. A ray adds 0.6 v into one     copy holds its own tile's contributions, and     bp_down_z): every copy checked
             copy and 0.4 v into the other, and with both     the consumer adds the copies.                    against the model
             loaded with the old value neither ends at
             old + v.
R2  high     Forward: a ray's state leaves on the link a few  Every segment end sends its pixel and partial    ``forward`` (fwd_up_x, fwd_down_y):
             cycles after its last issue, but its last        sum to the detector accumulator. The handed-     rays across all four tiles
             product reaches the accumulator later, so the    over state carries no sum.
             tile's share of the sum is lost.
R3  high     With 4 slots, rays retire while the sum bank is  An exit queue with entries reserved before a     ``stalls``, ``workload``; the
             busy; their slots are already free and the       ray's last issue.                                RAY_SLOTS = 4 and 10 builds of
             pipeline cannot stall, so sums are overwritten.                                                   ``make bench-slots``
R4  high     After power-up or a core reset mid-job, the      The sums are cleared for 256 cycles after every  ``reset_core``; four-state
             first result adds into X or into the aborted     core reset, and START is refused until then.     simulation after reset
             job's sum.
R5  high     A core reset mid-burst leaves beats in the       rst_n resets the far side of both memory ports,  ``reset_core``, ``reset_cross``
             fabric that shift later responses; a START       and each synchronized reset clears the other
             acknowledge cut by a reset restarts the job.     domain's half of every crossing.
R6  high     The top's macro inputs need 55 ps of hold, and   Macros may lead the flops by up to 30 ps, and    Hold-buffer area per level from the
             the stock hold buffer would need about five a    hold repair uses the HB delay cells.             routed runs (``layout-figures``)
             pin, 20% of the top's cell area.
R7  medium   A job's last update to a word is followed by a   Forwarding only when the previous update read    ``refill`` (bp_word_a then
             refill and the next job's update to the same     exactly two cycles earlier, with a valid bit     bp_word_b); ``reset_core``
             word, which matches the stale address.           that is reset and cleared by fill, drain and
                                                              job start.
R8  medium   Backprojection issues on even cycles, so a       Snapshots are taken on the first cycle of a      ``workload``: the backprojection
             window of 2,001 cycles gives 499 samples per     two-cycle issue period.                          figure at several snapshot phases
             1,000 cycles with no sample lost.
R9  medium   A macro lead of 60 ps with 25 ps of tap spread   Macro lead at most 30 ps; scatter add cycle      Skew and insertion script on the
             and flop spread exceeds the 100 ps skew limit.   budgeted at 750 ps.                              routed design (``flat-timing``)
R10 medium   Link budgets of 250 + 450 + 200 ps leave 7.5 ps, Tile output 250, top wire 350, tile input 200    Flat timing of both levels
             before 35 ps of OCV and 25 ps of tap spread.     ps, with the clock terms in the budget.          (``flat-timing``); the tile's port budgets
R11 medium   Scan pins on the tiles' outer edges cannot be    Scan ports on the spine edge.                    Floorplan check script (pin sides)
             reached, since the outer edges are die edges.
S1  high     With valid and ready both registered at a port,  Every valid/ready port uses a ready latency of   ``stalls`` (random stalls on every
             a sender cannot see ready in its valid's cycle,  two cycles, with room reserved by the receiver.  memory port, bench assertion on the
             so a beat is duplicated or lost, or the port                                                      latency rule)
             runs at half rate.
S2  high     Done is set before the write bursts are          Done waits for every mwr_ack of the job.         ``stalls`` (acks delayed by hundreds
             acknowledged, so the next reader sees old data.                                                   of cycles)
S3  high     hresetn alone mid-job resets the detector base,  START copies all settings into clk registers,    ``reset_ahb``
             so results go to address 0.                      and the job runs on that copy.
S4  high     The first AHB address phase after hresetn is     Address phases are sampled with no reset and     ``reset_ahb`` (hready driven
             lost while the synchronizer still holds reset.   held with hreadyout low until the reset ends.     apart from hreadyout)
S5  medium   A ray that crosses the handoff face and another  Handoff only when the converted position lies    ``forward`` (fwd_up_x); model test
             face in one step is handed over and samples the  in [0, 15) on all three axes; otherwise it        of the two-face case
             opposite face.                                   retires.
S6  medium   A tile accepts rays before its brick is loaded   Each tile refuses rays from job start until its  ``stalls`` (first brick beats
             or zeroed, so it samples the old brick.          fill has written word 255; descriptors are       delayed); ``early-ray``, which drives
                                                              fetched only into reserved queue space. Rays     SE's ``ray_in`` from the bench, failed
                                                              sent on a ready of the job before wait in the    until the admission waited for the
                                                              receiver until then.                             fill
T1  high     With the banks flush at the east end, the east   The west pair's pin channel is centred on the    Global-route trial of the new
             tiles' ``fill``, ``drain`` and ``ray_in`` pins   east tiles' clk x (banks from 203.5 to 290.4     floorplan (``runs/closure-trials.rst``,
             lie over them, and 1,600 to 1,860 nets cross     um), so the east drain merge, the accumulator's  top variant e1); floorplan check
             x = 212 um on M6 alone (1,552 tracks).           read path and the H-tree's east node stand next  (sum banks east of every queue)
                                                              to the drain pins; about 1,100 nets remain.
T2  low      The ``ray_in`` minimum of 90 ps charged no OCV,  60 ps on ``ray_in_data``: 196 ps clock-to-       Flat timing hold at FF across both
             though every other boundary hold does (35 ps).   output less the 100 ps skew limit and 35 ps of   levels (``flat-timing``)
                                                              OCV. ``ray_in_valid`` comes from a register and
                                                              keeps 0.
T3  low      The H-tree's east node (x = 225.5 um) fell       Same placement as T1: the node stands in the     H-tree placement report of the
             inside the first bank, where no buffer fits.     west pair's pin channel.                         clock-tree stage
T4  high     The fill path from the brick loader's registers  A register stage along the spine for the east    Flat timing of the next routed
             at the west end into SE's fill pins was 125.1    tiles' fill bus (``jfp_fill_stage``). The east   build (``flat-timing``);
             ps short at SS in flat timing, and 153.3 ps in   tiles fill one cycle after the west tiles,       ``backprojection``, ``forward``
             the first flat run. No division of the period    within the result writer's four quiet cycles,    and ``reset_core`` for the
             closes it.                                       and refuse rays until their own word 255.        extra cycle
=== ======== ================================================ ================================================ ===================================

The review of the changed top also worked through a backprojection drain that passes from one tile of a column to
the other in adjacent beats, a rewind in the middle of a drain, a forward sum read at beat boundaries and a core
reset in mid-drain, and found the merge stage and the new latencies (six cycles from a drain request, three from a
sum read) sound. The bench and the mutant check pass on the changed RTL.

The review of the fill stage worked through a forward job whose last SE beat lands one cycle after the loader's
``loaded``, the backprojection zero fill and the drain after it, a START in the cycle after a job ends, and a core
reset in mid-fill, and found the extra cycle hidden from every port. It also noted that the dispatcher's path from
the loader's fill register to the east queues has no stage, and that the stage's placement next to the east fill
pins is left to the placer. Both are checked in the next routed build's timing. The bench (16 of 16 runs),
coverage and the mutant check (the same three survivors as before) pass on the changed RTL, and so do the
four-state reset check and ``make early-ray``.
