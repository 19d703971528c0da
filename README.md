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
the build of commit `add18fd`, on the current RTL.

## Status

**`jfp_tile` is signed off on the current RTL. `jfp_top` is laid out to the end on the current RTL (the build of
commit `add18fd`) and is not signed off: its sign-off reads SIGNOFF FAIL on slew, on a shift-mode output path from
`rst_n` and on the static drop (a `tool:` row), and its starting utilization misses the plan.**

The RTL holds the mends of four faults: the result writer livelocked when `mwr_data_ready` came in a periodic
pattern (commit `7794326`), `hresetn` just before the `clk` edge that takes a START could start a job on torn
settings or leave the core busy with no job, and `rst_n` changed the AHB-Lite outputs between `hclk` edges (both
mended by commits `078a8a8` and `8413dcb`), and a SNAPSHOT in the first `hclk` cycle after `rst_n` rose was lost
(commit `8413dcb`). The link receiver's mend (commit `cd4bd97`) is the only one inside the tile. Each mend has a
test in the bench that fails on the RTL before it and passes after it (`make bench-at`; table in
`runs/fault-mends.rst`), and the top's layout of commit `add18fd` holds all of them.

**Tile.** `make signoff SIGNOFF_ARGS=--record` on commit `add18fd` built the tile at eight threads from an empty
build folder, and its sign-off read SIGNOFF PASS with 28 checks, with the same recorded figures as on commits
`54cca0b`, `7c39276` and `43a27ab`: setup +8.35 ps at SS, hold +2.00 ps at FF, clock slew 32.7 ps at TT, static
drop 1.17% VDD, 61.14 mW at the sign-off workload, the deck, routing and LVS clean, the bench 12 of 12, gatesim 18
of 18. Slack is from sign-off's own extraction, with 5% OCV and 30 ps of setup uncertainty. Figures that touch the
SRAM macros rest on their typical-only views and are estimates.

**Top.** The same run laid the top out on commit `add18fd` at ten threads, to the GDS, and ran its sign-off, flat
timing and the own checks (`runs/fault-mends.rst`, section "Fifth build"; verdict lines in
`runs/signoff/jfp_top_add18fd.txt`). The sign-off read SIGNOFF FAIL with 25 checks passed, since the record run made four pending rows untrue; a
second run on the same build against the new pending list and records read SIGNOFF OPEN with 27 checks passed
and only the three items below open. The crossing check
passes on the final netlist (8 of 8), and so do the deck, LVS, routing, equivalence, the bench (16 of 16, with the
four tests above), gatesim (24 of 24), mutants, coverage, clocks and power. Functional timing passes at every
corner: setup +26.8 ps at SS and hold +5.3 ps at FF on the top's sign-off, and flat timing across both levels
reads setup +14.9 ps at SS and hold +5.3 ps at FF. Open, each in `signoff/pending`:

- slew: 6 pins over 320 ps at SS (worst 378.2 ps), 1 at TT, at the ends of 112 um single-load wires from the east
  drain merge;
- slack: output setup in shift mode, -372.5 ps at SS from `rst_n` to `ahb_hresp`, `ahb_hreadyout` and
  `ahb_hrdata[2]`. With `test_mode` at 1 the reset synchronizers pass `rst_n` straight through to the register
  block's output logic, and the constraints bound every path from `rst_n` to 937.5 ps, which the 1000 ps output
  budget leaves negative. Flat timing fails on the same path (52 of 54 figures);
- static drop: 3.01% VDD and 2.82% VSS at the tiles' single load nodes (a `tool:` row); the own check with each
  tile's current spread reads 0.950% VDD and 1.108% VSS (an estimate).

The own layout figures fail the starting utilization: 53.72% on the spine against 52% +/- 1 (the synthesized top
has 26,105 cells, against 23,032 on the RTL before the mends).
`runs/signoff.csv` holds this layout's figures.

| Target | Limit | jfp_tile (commit `add18fd`) | jfp_top (commit `add18fd`) |
|---|---|---|---|
| Forward / backprojection throughput | 1000 / 500 samples per 1000 cycles | 1000 / 500 | 1000 / 500 |
| Bench runs, gatesim | all pass | 12 of 12, gatesim 18 of 18 | 16 of 16, gatesim 24 of 24 |
| Mutants caught | 85% of 30, 70% of 20 in control | pass (26 of 30, 16 of 20) | pass (28 of 30, 19 of 20) |
| RTL coverage | 90% lines and branches | pass (100%, 100%) | pass |
| Setup slack, routed | 0 | +8.35 ps | func +26.8 ps (SS); shift -372.5 ps at SS on 3 paths from `rst_n` to AHB-Lite outputs (open) |
| Hold slack, routed | 0 | +2.00 ps | +5.3 ps (FF) |
| Slew | Liberty's 320 ps | pass | 6 pins over at SS, up to 378.2 ps; 1 at TT (open) |
| Clock slew | 60 ps at TT | 32.7 ps | pass |
| DRC / LVS / routing | clean | pass / pass / pass | pass / pass / pass |
| Static IR drop | 1.5% per level | 1.17% | 3.01% VDD, 2.82% VSS at the tiles' single load nodes (open, `tool:`); own check with the tiles spread (`make ir-spread`, an estimate): 0.950% VDD, 1.108% VSS |
| Power (sign-off workload) | | 61.1 mW | 306.3 mW |
| Starting utilization | tile 54%, top 52% (spine) | 53.6% | 53.72% (open) |
| Hold-buffer area | under 10% of cell area | 4.33% | 3.18% |
| SLVT share | at most 28% of cells | 19.87% | 17.67% |
| Insertion, south entry to any sink | 595 ps | | 398.0 ps (flat, SS) |
| Skew over every `clk` sink / tap spread | 100 ps / 25 ps | | 96.4 / 14.7 ps (SS), 91.0 / 14.8 ps (FF) |
| Neighbor hold on the links | 0 | | 155.4 ps (SS), 56.7 ps (FF) at the least |
| Flat setup / hold, both levels | 0 | | func +14.9 ps (SS) / +5.3 ps (FF); shift -372.5 ps (SS), the path above (open) |
| Scan chains flushed | every chain | 8 of 8 | 13 of 13 |
| Four-state reset check | no unknown control output | pass | pass |
| Cells (synthesized) | 52,000 tile, 28,000 top | 42,847 (RAY_SLOTS 4) | 26,105 own cells |

Every figure in the table comes from `make signoff SIGNOFF_ARGS=--record` on commit `add18fd` (sign-off, flat
timing, the layout figures, the scan flush and the four-state check of that run). The flat figures (insertion,
skew, neighbor hold, flat slack) are of both levels together, and stand in the top's column.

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

`signoff/pending` lists every item that the sign-off tool fails on the top's layout of commit `add18fd`, with its
figure and cause; the tile has none. In short:

- **The top is not signed off.** Its layout of commit `add18fd` holds all four mends and runs to the GDS, and
  `make signoff` reads SIGNOFF FAIL on it, on the three items below.
- **Shift-mode path from `rst_n` to the AHB-Lite outputs.** With `test_mode` at 1 the reset synchronizers pass
  `rst_n` straight through, so it reaches `ahb_hresp`, `ahb_hreadyout` and `ahb_hrdata[2]` through the register
  block's output logic in 310 ps at SS. The constraints bound every path from `rst_n` to 937.5 ps, which the
  1000 ps output budget leaves at -62.5 ps, so sign-off reads -372.5 ps at SS (-287.2 at TT, -241.0 at FF) in
  shift mode, and flat timing fails on the same path. The constraints before commit `078a8a8` bounded `rst_n` to
  the AHB-Lite outputs by the bus period in every mode; that commit took the bound out because the functional mode
  has no such path left, and the shift mode still has one. A bound by the shift period in the shift mode's
  constraints would state what that mode needs; the constraint files are an input of the top's floorplan, so such
  a change comes with the top's next build, and it is not made here.
- **Slew.** 6 pins over 320 ps at SS (worst 378.2 ps at `place7928/A`) and 1 at TT: four buffers at the ends of
  112 um single-load wires from the east drain merge's `AO222x2` cells at SLVT, which have no faster twin, and two
  inputs by 3 and 4 ps.
- **Top static drop.** The sign-off analysis loads each tile at one node and reads 3.01% VDD and 2.82% VSS there,
  which is a limit of the command (a `tool:` row, retried on this layout with the same result as on the builds of
  `ba66d33` and `7adb49f`). The project's own check, `make ir-spread`, spreads each tile's current over its straps
  and reads 0.950% VDD and 1.108% VSS on this layout, within the top's share of 1.5%, at the sign-off workload's power (an estimate).
- **Starting utilization of the top.** The layout figures read 53.72% on the spine against the plan's 52% +/- 1
  (52.3% on the build of commit `7adb49f`): the mends' logic (26,105 synthesized cells against 23,032) went into
  the outline fixed at the RTL freeze. Bringing it back within the plan means a larger spine, which is a new
  floorplan of the top.
- **Last-violation stage.** `flow/fix.mk` (delay cells on inputs short of hold, a buffer halfway along each long
  single-load wire) is outside the build and CI and runs with `FIX_jfp_top=1`. It was written for the build of
  commit `7adb49f` (commit `feb5b58`) and has not run on the build of commit `add18fd`; its runs there left 6 router violations, so it keeps its cells only where
  its router ends clean. It has no sign-off, and its guard has not met a run that ends unclean.
- **The top's route across the east queues.** The accumulator's cells stand west of the east descriptor queues
  and the sum banks east of them, so its bank buses and the east drain data cross the queues on M6 or through the
  5.8 um passage between them. The last router violations of every build on the current RTL lay there and at sum
  bank 1's pin edge (`runs/fault-mends.rst`, sections "Fourth build" and "Fifth build"); the open repair cleared the
  two of the build of commit `add18fd`. The floorplan is unchanged.
- **Feed-split code.** The feed split repeats 18 lines of `split_leaves.tcl`, which is an input of the tile's tree
  stage and is left as it is.
- **Tile rebuilds.** A build of the tile at eight threads from an empty build folder repeats its sign-off figures
  (commits `7c39276`, `43a27ab` and `add18fd`, each on a new machine); a rebuild at eleven threads did not repeat the router's run
  (`runs/tile-rebuild.rst`). The top's floorplan rests on the tile views' checksums, so a script change that leaves
  the views as they were does not rebuild the top. The hand-off views (`doc/handoff.rst`) are written by `make signoff` after
  both sign-off runs; the run of commit `add18fd` wrote them for both levels, and read each back to agree with
  sign-off (manifests in `runs/handoff/`; the top's views are of a layout that is not signed off).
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
