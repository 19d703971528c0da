# Jackfruit-FP

Jackfruit-FP is the trilinear ray-marching projector cluster of a cone-beam CT iterative reconstruction
accelerator. It marches rays through a chain of four 16x16x16 voxel bricks, one in each of four hardened projector
tiles (`jfp_tile`), and either sums the interpolated voxels into a 64x64 tile of detector pixels (forward) or
scatters each ray's value back into the voxels with the same weights (backprojection). The cluster top (`jfp_top`)
holds the descriptor queues, the brick loader, the detector accumulator, the result writer and an AHB-Lite register
block, with 40 SRAM macros in all. The target is ASAP7 at 1.0667 GHz.

![Routed tile](runs/pictures/jfp_tile_routed.png)

The routed tile (drawn from the GDS of the build of commit `7c39276`): eight banks along the outer (north) edge in
facing pairs, the spine edge with its pins at the south. The routed top in `runs/pictures/jfp_top_routed.png` is
the build of commit `7adb49f`, on the RTL before the fault mends.

## Status

**`jfp_tile` is signed off on the current RTL. `jfp_top` has no finished layout on the current RTL, and is not
signed off.**

The RTL holds the mends of four faults that the top's last finished layout still has: the result writer
livelocked when `mwr_data_ready` came in a periodic pattern (commit `7794326`), `hresetn` just before the `clk`
edge that takes a START could start a job on torn settings or leave the core busy with no job, and `rst_n`
changed the AHB-Lite outputs between `hclk` edges (both mended by commits `078a8a8` and `8413dcb`), and a SNAPSHOT
in the first `hclk` cycle after `rst_n` rose was lost (commit `8413dcb`). The link receiver's mend (commit
`cd4bd97`) is the only one inside the tile. Each mend has a test in the bench that fails on the RTL before it and
passes after it (`make bench-at`; table in `runs/fault-mends.rst`).

On the current RTL, `signoff run signoff/jfp_top.toml --only bench,mutants,coverage` (commit `7c39276`) passes the
bench (16 of 16 runs, with the four tests above), coverage and the mutant check (the same three survivors as
before, listed under Open items). Gate-level simulation, sign-off, flat timing and the own checks need the top's
layout and have not run on the current RTL.

**Tile.** `make signoff SIGNOFF_ARGS=--record` on commit `7c39276`, from an empty build folder, built the tile at
eight threads and its sign-off read SIGNOFF PASS with 28 checks (and again on commit `43a27ab`, from an empty build
folder, with the same recorded figures): setup +8.35 ps at SS, hold +2.00 ps at FF, clock
slew 32.7 ps at TT, static drop 1.17% VDD, 61.14 mW at the sign-off workload, the deck, routing and LVS clean,
the bench 12 of 12, gatesim 18 of 18. The figures are those of the tile's sign-off on commit `54cca0b`
(`runs/signoff.csv` did not change). Slack is from sign-off's own extraction, with 5% OCV and 30 ps of setup
uncertainty. Figures that touch the SRAM macros rest on their typical-only views and are estimates.

**Top.** The project's records hold no finished layout of the top on the current RTL. Its fourth build, with the
flow of commit `43a27ab` at ten threads, reached its detailed route: the tree stage keeps its split feed buffers out
of the whole row of sum banks (commit `425627b`; no feed-net buffer stands in a pin channel), and the global route
derates M3 and M5 over the banks' pin channels by half (commit `34a6372`). Its repair at global route ended at hold
+14.69 ps on its own estimate and setup -52.0 ps on 5 endpoints (the tiles' `scan_en`, which only the flow times),
with 3,038 overflow (`runs/fault-mends.rst`, section "Fourth build"). The final stage, the GDS, the top's sign-off,
flat timing, gatesim and the own checks have not run on the current RTL here. A sign-off run of commit `c40fcea`
from a clean checkout has been reported to fail on the crossing list and on three recorded figures beside the
pending rows; the crossing list is mended and passes the sign-off tool's crossing check before layout
(`make crossings-early`), and the three figures are pending rows (Open items).

**The top's last finished layout** is the build of commit `7adb49f`, on the RTL before the mends, so it has the
first three faults above (the fourth came with a later mend). Its figures, in the `jfp_top` column below and in
`signoff/pending`, describe that layout and that RTL: sign-off read SIGNOFF FAIL with 25 checks passed (setup
+5.5 ps at SS; the deck, LVS, routing, gatesim, the bench, mutants, levels and goals pass), with hold (-1.6 ps at
FF on 2 sum-bank inputs), electrical (3 slew pins at SS), clocks (81.6 ps on 21 pins of one leaf) and the static
drop (a `tool:` row) open; flat timing passed 52 of its 54 figures (`runs/top-rebuild.rst`, section "The tiles'
latency from the views' copy"). The routed picture `runs/pictures/jfp_top_routed.png` is of that build.

| Target | Limit | jfp_tile (commit `7c39276`) | jfp_top (commit `7adb49f`, old RTL) |
|---|---|---|---|
| Forward / backprojection throughput | 1000 / 500 samples per 1000 cycles | 1000 / 500 | 1000 / 500 |
| Bench runs, gatesim | all pass | 12 of 12, gatesim 18 of 18 | 16 of 16, gatesim 24 of 24 |
| Mutants caught | 85% of 30, 70% of 20 in control | pass (26 of 30, 16 of 20) | pass (28 of 30, 19 of 20) |
| RTL coverage | 90% lines and branches | pass (100%, 100%) | pass |
| Setup slack, routed | 0 | +8.35 ps | +5.5 ps |
| Hold slack, routed | 0 | +2.00 ps | -1.6 ps on 2 endpoints (open) |
| Slew | Liberty's 320 ps | pass | 3 pins over at SS, up to 367 ps; 1 at TT (open) |
| Clock slew | 60 ps at TT | 32.7 ps | 81.6 ps on 21 pins of one leaf (open) |
| DRC / LVS / routing | clean | pass / pass / pass | pass (210 of 1,050 windows) / pass / clean |
| Static IR drop | 1.5% per level | 1.17% | 3.0% VDD, 2.8% VSS at the tiles' single load nodes (open, `tool:`); own check with the tiles spread (`make ir-spread`, an estimate, build of `ba66d33`; not run on `7adb49f`): 1.216% VDD, 1.416% VSS |
| Power (sign-off workload) | | 61.1 mW | 305.6 mW |
| Starting utilization | tile 54%, top 52% (spine) | 53.6% | 52.3% |
| Hold-buffer area | under 10% of cell area | 4.33% | 4.73% |
| SLVT share | at most 28% of cells | 19.87% | 14.48% |
| Insertion, south entry to any sink | 595 ps | | 384.1 ps (flat, SS) |
| Skew over every `clk` sink / tap spread | 100 ps / 25 ps | | 73.9 / 1.7 ps (SS), 70.2 / 1.7 ps (FF) |
| Neighbor hold on the links | 0 | | 171.3 ps (SS), 66.5 ps (FF) at the least |
| Flat setup / hold, both levels | 0 | | +5.5 ps (SS) / -1.6 ps (FF, sum bank 0's input) (hold open) |
| Scan chains flushed | every chain | 8 of 8 | 13 of 13 |
| Four-state reset check | no unknown control output | pass (current RTL) | pass (current RTL) |
| Cells (synthesized) | 52,000 tile, 28,000 top | 42,847 (RAY_SLOTS 4) | 23,032 own cells (26,114 on the current RTL) |

The flat figures (insertion, skew, neighbor hold, flat slack) are of both levels together, and stand in the top's
column. The tile's hold-buffer area, SLVT share and scan flush were read on the tile of commit `7c39276` with
`make layout-figures-jfp_tile-areas` and `make scan-flush-tile`; the four-state check (`make xcheck`) runs on the
RTL, and passes on the current RTL.

## RTL freeze

The RTL is frozen from commit `d567154` on. Any later change needs a reason from a report, a review finding or a
failing test, named in its commit. The latest such change (commit `5e70085`) gives the east tiles their fill bus from a
register stage along the spine, because flat timing found the whole path from the brick loader 125.1 ps short at
SS (review finding T4). The outlines that the starting utilizations fix are:

| Level | Die (um) | Core (um) | Starting utilization |
|---|---|---|---|
| `jfp_tile` | 142.572 x 120.984 | 140.400 x 118.800, at (1.080, 1.080) | 53.6% on the core, 54% planned |
| `jfp_top` | 296.808 x 341.352 | the die | 51.2% on the spine, 52% planned |

The top's spine is the band across the die between the tile rows, 99.384 um tall. The channels between the tiles
of a row (11.664 um) carry the clock trunk, the row link and tie cells only.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `files_tile.f` and `files_top.f` list them in order |
| `tb/` | The self-checking testbench `jfp_top_tb`, its memory model and behavioural macro models |
| `model/` | The bit-exact Python reference model and the generator of the test cases |
| `tests/` | Model tests, generated cases (`tests/cases/`), the four-state reset check |
| `constraints/` | SDC per level and mode (`func`, `shift`), in ps and fF |
| `flow/`, `scripts/flow/` | ORFS configuration and the project's own Tcl hooks, the floorplan check |
| `scripts/signoff/` | Flat timing and clock figures across both levels, layout figures |
| `scripts/scan/` | Scan-shift flush simulation of the routed netlists |
| `designs/`, `signoff/` | Design descriptions and sign-off configurations per level |
| `doc/` | The plan (specification), the interface, the design review, the integration notes, the hand-off views, the clock hand-off report |
| `runs/` | Run table, run records, layout pictures, `signoff.csv` |

## Building and testing

The project needs the installed `signoff` command (the project's sign-off tool), OpenROAD-flow-scripts in
`$FLOW_HOME`, Yosys, Verilator, Icarus Verilog, OpenROAD, OpenSTA (`sta`), KLayout's Python module and Python 3
with pytest.

The test command, which CI runs, is

    make ci

It runs the model tests, the four-state reset check (and sees it fail with the resets left released), the
directed early-ray run, the reset-gate run (`hresetn` just before each `clk` edge of a START's way into the core)
and the self-tests of the bench's rule checks, the clock-figure judge, the port report and
the threshold-voltage stage's DEF comparison and the tile views' merge over input edges, the sign-off tool's `lock`, `design`, `bench`, `coverage` and `mutants` checks on both levels, the tile flow
through global and detailed placement with the floorplan and scan check, `signoff run --early` on the placed
tile and on the top's netlist, and the sign-off tool's crossing check on the top's synthesized netlist after the
flow's scan swap (`make crossings-early`; `scripts/signoff/crossings_db.tcl` says why its crossings are the final
netlist's).

    make signoff

builds both levels to GDS (the tile first, then its views, then the top) and runs `signoff run` on the tile while
the top is built and on the top beside the project's own checks. Each level's routed database goes through an
open repair (`flow/opens.mk`), which routes again the nets that an extraction leaves open and the nets of the last
router's violations; it extracts in an OpenROAD session of its own, since `extract_parasitics` rewrites the wires
of the session it runs in and drops the router's patches. The top's then goes through a stage that swaps cells
for their threshold-voltage twins alone (`flow/vt.mk`); the last-violation stage (`flow/fix.mk`) runs only with
`FIX_jfp_top=1`. The own checks are flat timing with the clock figures
(`flat-timing`), the layout figures (`layout-figures`), the scan flush (`scan-flush`) and the four-state check
(`xcheck`). After the top's run it analyses the top's static drop with the tiles' current spread (`ir-spread`),
and writes `doc/clock_handoff.rst`, the port report, the layout pictures and the hand-off views
(`doc/handoff.rst`). It fails at the end if any run or check failed. The checks the sign-off tool does not make
are these:

| Target | Judges | Self-test |
|---|---|---|
| `flat-timing` | setup and hold across both levels (both netlists, each instance's SPEF, SS and FF, func and shift), insertion from the south entry (595 ps), skew over every `clk` sink (100 ps), tap spread (25 ps), macro clock lead (30 ps), neighbor hold on every link direction | `flat-timing-selftest` |
| `layout-figures` | hold-buffer area (under 10%), SLVT share (28%), starting utilization, clock-pin slew where the SDC limits it | `layout-figures-selftest` |
| `scan-flush` | every chain of both routed netlists flushed in Verilator, lengths, polarity, clocks and order against a static trace | `scan-flush-selftest` |
| `xcheck` | no control output unknown after reset, in Icarus | `xcheck-selftest` |
| `ir-spread` | the top's static drop per rail with each tile's current spread over its straps, at the sign-off workload's power (stands in for sign-off's `ir` at the top) | `ir-spread-selftest` |

Other targets: `make place-tile`, `make place-top` and the later stages (`cts-`, `route-`, `gds-`),
`make layout-picture-tile`, `make bench-slots SLOTS=10`, `make model-test`, and `make bench-at REV=45bd9a1
ARGS='+test=link_full'`, which runs the wrapped bench on the RTL of an earlier commit. `python3 model/make_cases.py`
regenerates `tests/cases/`. The flow's thread count is pinned per level (`FLOW_CORES_jfp_tile = 8`, `FLOW_CORES_jfp_top = 10` in the
`Makefile`), since the detailed router's result depends on it: the signed-off tile repeats byte for byte at eight.
The top, whose detailed route is the longest stage, runs at ten beside the tile's sign-off. `NUM_CORES` (default 4)
serves the other tools.

## Open items

`signoff/pending` lists every item that the sign-off tool failed on the top's last finished layout (the build of
commit `7adb49f`, on the RTL before the mends), and the three recorded figures that a run on the current RTL misses,
with its figure and cause; the tile has none. In short:

- **Top on the current RTL.** No finished layout in the project's records: the build with the flow of commit
  `43a27ab` reached its detailed route, and the top's sign-off, flat timing, gatesim and the own checks have not run
  on the current RTL here. Until a layout of the current RTL is signed off, the faults of the top's last finished layout (commit `7adb49f`) stand: the result writer's
  livelock, the torn START on `hresetn`, and the AHB-Lite outputs changing with `rst_n` between `hclk` edges.
- **Records of the top.** `runs/signoff.csv` holds the top's figures of its last finished layout (the build of
  commit `7adb49f`, on the RTL before the mends), so a sign-off run on the current RTL misses three of them by more
  than 2%: cell area 4,584.4 um² against 4,166.1, excepted endpoints 6,665 against 6,626 and exceptions 8 against 9,
  the figures of a sign-off run of commit `c40fcea` from a clean checkout, reported and not rerun here. The early run
  on the top's synthesized netlist reads 8 exceptions and 6,667 excepted endpoints. The mends add logic, and a change
  of `rst_n` reaches the AHB-Lite outputs only at an `hclk` edge, so the constraints hold no bound from `rst_n` to them.
  The three are pending rows until `make signoff SIGNOFF_ARGS=--record` lays the top out on the current RTL.
- **Crossing list before layout.** `make crossings-early` (in `make ci`) runs the sign-off tool's crossing check on
  the top's synthesized netlist after the flow's scan swap, and passes with 8 of 8 items; it fails with the list
  of commit `c40fcea`, as the clean-checkout run did. The check has not run on a final netlist of the current RTL.
- **Top items of the build of commit `7adb49f`.** Hold misses by 1.6 ps at FF on 2 inputs of sum bank 0
  (`wd_in[5]`, `wd_in[71]`) behind an RVT delay cell and an RVT inverter; 3 slew pins at SS (up to 367 ps) stand at
  the ends of three 113 um single-load wires from `AO222x2` cells at SLVT; clock slew reads 81.6 ps at TT against
  60 ps on 21 clock pins of `clknet_leaf_126_clk_own`, whose buffer was legalized 25 um south of its 20 flops in
  the sum banks' west pin channel; flat timing fails hold by the same 1.6 ps. `doc/port_slack.rst` and
  `doc/clock_handoff.rst` are still generated from the whole run of commit `ba66d33`.
- **Top static drop.** The sign-off analysis loads each tile at one node and reads 3.0% there, which is a limit of
  the command (a `tool:` row, retried on the builds of `ba66d33` and `7adb49f` with the same result, and not yet
  on a layout of the current RTL). The project's own check, `make ir-spread`, spreads each tile's current over its
  straps and read 1.216% VDD and 1.416% VSS on the build of commit `ba66d33` at the sign-off workload's power,
  within the top's share of 1.5% (an estimate).
- **Last-violation stage.** `flow/fix.mk` (delay cells on inputs short of hold, a buffer halfway along each long
  single-load wire) is outside the build and CI and runs with `FIX_jfp_top=1`. It was written for the build of
  commit `7adb49f` (commit `feb5b58`); its runs there left 6 router violations, so it keeps its cells only where
  its router ends clean. It has no sign-off, and its guard has not met a run that ends unclean.
- **The top's route across the east queues.** The accumulator's cells stand west of the east descriptor queues
  and the sum banks east of them, so its bank buses and the east drain data cross the queues on M6 or through the
  5.8 um passage between them. The last router violations of every build on the current RTL lay there and at sum
  bank 1's pin edge (`runs/fault-mends.rst`, section "Fourth build"). The floorplan is unchanged.
- **Feed-split code.** The feed split repeats 18 lines of `split_leaves.tcl`, which is an input of the tile's tree
  stage and is left as it is.
- **Tile rebuilds.** A build of the tile at eight threads from an empty build folder repeats its sign-off figures
  (commits `7c39276` and `43a27ab`, each on a new machine); a rebuild at eleven threads did not repeat the router's run
  (`runs/tile-rebuild.rst`). The top's floorplan rests on the tile views' checksums, so a script change that leaves
  the views as they were does not rebuild the top. The hand-off views (`doc/handoff.rst`) are written by `make signoff` after
  both sign-off runs, so they have not been written for the current tile.
- **Early rays (review case S6).** `make early-ray` drives SE's `ray_in` from the bench. It failed on the RTL of
  commit `8ff9467` (2 wrong result beats), and passes since the tile's admission waits for the fill to end.
- **`make signoff`** ends in failure while the top's items stand.
- The top's mutants catch 28 of 30 and the control set 19 of 20 on the current RTL. The three survivors change
  nothing at the ports. Mutant 10 (`stage_slot[4]` inverted in NE's sample datapath) swaps the running sums of two
  slots for every sample alike. Mutant 15 (`cfg_snapshot` at 1 while job control's half of the crossings is in
  reset) makes the tiles capture counters that `hresetn` keeps out of `COUNTERS` and the next snapshot
  overwrites. Control mutant 107 (NW's exit queue `busy` stuck at 0) hides a result only from its sum until an
  idle accumulator takes it, three cycles at most, and the result writer waits for four quiet cycles (the bench
  runs saw at most one).
- Every reset outcome check of the bench, the response check of the crossing write in the reset sweeps and every
  check of a START refused during the sum clear fail on a spoiled input in `make bench-selftest` (33 entries). The
  clear's length is the design's own, so two of the clear checks are spoiled through the bench's watch window
  rather than the stimulus. A reset sweep prints its cycle or case after the reason, so the expected messages
  name no draw of the bench.
- **Weaknesses of the SNAPSHOT-after-release test.** The test reads STATUS every second cycle, so it cannot tell a
  `snapshot_done` in cycle 12 from one in cycle 13, and by analysis it rises in cycle 11 or 12. Its sixteen release
  phases were not checked against `clk` edges, where the two clocks' order is the simulator's.
- The tile has more cells than planned (42,856 against about 26,000) at the smallest allowed `RAY_SLOTS`.
- A clone built outside the project's own tree reads `lock` as N/A; `signoff run --only lock` passes at both levels
  in the project's tree.
