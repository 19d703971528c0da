# Jackfruit-FP

Jackfruit-FP is the trilinear ray-marching projector cluster of a cone-beam CT iterative reconstruction
accelerator. It marches rays through a chain of four 16x16x16 voxel bricks, one in each of four hardened projector
tiles (`jfp_tile`), and either sums the interpolated voxels into a 64x64 tile of detector pixels (forward) or
scatters each ray's value back into the voxels with the same weights (backprojection). The cluster top (`jfp_top`)
holds the descriptor queues, the brick loader, the detector accumulator, the result writer and an AHB-Lite register
block, with 40 SRAM macros in all. The target is ASAP7 at 1.0667 GHz.

![Routed tile](runs/pictures/jfp_tile_routed.png)

The routed tile: eight banks along the outer (north) edge in facing pairs, the spine edge with its pins at the
south. The routed top (build of commit `7adb49f`, routed clean) is in `runs/pictures/jfp_top_routed.png`.

## Status

**`jfp_tile` is signed off on the current RTL; `jfp_top` is not.** Commits `cd4bd97` to `078a8a8`, `7794326` and `8413dcb`
change the RTL for five design faults: the link receiver now gives `ready` whenever one entry is free (the `ray_in`
receiver keeps its runs of two), the result writer holds beats that arrive without a write permit in a two-beat
buffer instead of reading them again (it livelocked when the permit's period did not divide its read latency), each
reset's assertion passes one more register of the other clock domain before it gates anything there (`hresetn`
could tear job control's START, and `rst_n` changed the AHB-Lite outputs between `hclk` edges), and each reset's
release still passes at its synchronizer's own edge (a SNAPSHOT in the first `hclk` cycle after `rst_n` rose was
lost). The bound from `rst_n` to the AHB-Lite outputs is gone from the top's constraints, and the top's reset
crossing entry names the synchronizer flops it accepts. The two-beat writer synthesizes to 4,849 cells (603 um2),
and the top to 26,114 cells in all.

Each fault has a test in the bench that fails on the RTL before its mend and passes after it (`make bench-at`,
table in `runs/fault-mends.rst`), and the sign-off bench passes 16 of 16 runs on the RTL of `8413dcb`.

The tile was laid out again on that RTL and signed off: SIGNOFF PASS, 28 checks, in `make signoff
SIGNOFF_ARGS=--record` on commit `54cca0b` (setup +8.35 ps at SS, hold +2.00 ps at FF, clock slew 32.7 ps at TT,
static drop 1.17% VDD; `runs/fault-mends.rst`, section "The tile signed off on commit 54cca0b"). Its earlier
sign-off failures came from the open repair, which extracted the block in its routing session:
`extract_parasitics` rewrites the wires it reads, which dropped the router's patches and left 3 nm stubs that the
GDS draws shorter. The extraction now runs in a session of its own, and the tile splits its long clock leaves.
The open repair's change of commit `f430dcd` reran the tile's stage with the same nets, and the tile signed off
again with the same recorded figures.

The top is not yet laid out on the new RTL. Its first build (commit `54cca0b`) was not signed off: its open repair
tore up every net of two sum banks for three spacing violations at their edges, and its clock tree's feed nets
(the nets that drive only clock buffers) carried the leaf splits' second buffers and read up to 300 ps of slew at
FF once routed, which clocked the accumulator's `read_stage_sum` flops 166 ps late and missed hold by 62 ps on the
flow's own extraction. Commits `f430dcd` and `a1366b6` mend both (the open repair takes only a macro's pins near a
violation; the tree stage splits each feed net over 45 ps on its estimate). The second build, from the tree stage
on commit `a1366b6`, reads hold +1.03 ps before its repair at global route (-49.10 ps in the first) and +2.96 ps
after it; its detailed router ended at 317 violations after 31 iterations, all of them in the sum banks' west pin
channel (`runs/fault-mends.rst`, section "Top"). The top's sign-off,
flat timing and the own checks have not run on the new RTL, and `signoff/pending` still describes the build of
commit `7adb49f`.

The rest of this section and the table below describe the builds on the RTL before those commits, except the tile's sign-off figures named above.

**`jfp_tile` is signed off** (SIGNOFF PASS, 29 checks). **`jfp_top` is not**, and **release 1.0 has not been
made**: a clean-clone candidate on commit `b945f92` was stopped in its detailed route once a build beside it
proved better (`runs/top-rebuild.rst`, section "A release candidate and why it was stopped").

The tile's figures come from its whole sign-off run on the flow of commit `2fb15ff` (the same flow content up to
`753b3c3`, where the run was recorded), built in `make signoff` from the tile's synthesis on the RTL of commit
`207d653` (`runs/tile-rebuild.rst`). Clean builds at eight threads (commits `1d5c9e9` and `ceb6d02` on two
new machines, and the release candidate on `b945f92`) wrote the same database byte for byte and signed off again. Its post-route repair keeps a setup margin of 10 ps, and sign-off reads setup
+4.5 ps at SS and hold +6.5 ps at FF. Slack is from sign-off's own extraction, with 5% OCV and 30 ps of setup
uncertainty. Figures that touch the SRAM macros rest on their typical-only views and are estimates.

The top's column comes from the build of commit `7adb49f` at six threads (`runs/top-rebuild.rst`, section "The
tiles' latency from the views' copy"): the top's sign-off run, flat timing and the other own checks on it. The
tree stage balances the top's own flops to the tiles' mean sink latency, which the tile's views now carry as read
from the views' own copy (160.8 ps; it had been read with the clock port's driving cell, 188.5 ps, which put the
top's flops 50 ps after the tiles'). The top routes clean (the detailed router ended with no violation at its 13th
iteration), and its sign-off run reads SIGNOFF FAIL with 25 checks passed: setup +5.5 ps at SS, the deck (210 of
1,050 windows), LVS, routing, gatesim, the bench, mutants, levels and goals pass. Open are hold (-1.6 ps at FF on 2
sum-bank inputs), electrical (3 slew pins at SS at the ends of three 113 um wires), clocks (81.6 ps on 21 clock
pins of one leaf) and the static drop (a `tool:` row). `routing` reads FAIL only because its pending row had
nothing left to cover; the row is removed.

Flat timing of that build (`make flat-timing`) passes 52 of 54 figures: the skew over every `clk` sink is 73.9 ps
at SS (106.7 ps on the build before) and 70.2 ps at FF, the insertion 384.1 ps, the tap spread 1.7 ps, the least
neighbor hold 66.5 ps at FF, and setup +5.5 ps at SS. Hold at FF fails by 1.6 ps on the same sum-bank path.

After that build, commit `feb5b58` added a last-violation stage after the threshold-voltage stage (a delay cell in
front of each input short of hold, a buffer halfway along each long single-load wire over the slew limit, only
their nets routed again). Its first run, with 69 new cells, left 6 routing violations after twenty router
iterations, and it has no sign-off; a run with its settings narrowed to the misses also stood at 6, so
the stage now keeps its cells only where its router ends clean (see Open items).

The earlier clean build (commit `6dc1e79`) is recorded in `runs/clean-build.rst`.

| Target | Limit | jfp_tile | jfp_top |
|---|---|---|---|
| Forward / backprojection throughput | 1000 / 500 samples per 1000 cycles | 1000 / 500 | 1000 / 500 |
| Bench runs, gatesim | all pass | 12 of 12, gatesim 18 of 18 | 16 of 16, gatesim 24 of 24 |
| Mutants caught | 85% of 30, 70% of 20 in control | pass (26 of 30, 17 of 20) | pass (28 of 30, 19 of 20) |
| RTL coverage | 90% lines and branches | pass | pass |
| Setup slack, routed | 0 | +4.5 ps | +5.5 ps |
| Hold slack, routed | 0 | +6.5 ps | -1.6 ps on 2 endpoints (open) |
| Slew | Liberty's 320 ps | pass | 3 pins over at SS, up to 367 ps; 1 at TT (open) |
| Clock slew | 60 ps at TT | 59.8 ps | 81.6 ps on 21 pins of one leaf (open) |
| DRC / LVS / routing | clean | pass / pass / pass | pass (210 of 1,050 windows) / pass / clean |
| Static IR drop | 1.5% per level | 0.82% | 3.0% VDD, 2.8% VSS at the tiles' single load nodes (open, `tool:`); own check with the tiles spread (`make ir-spread`, an estimate, build of `ba66d33`; not run on `7adb49f`): 1.216% VDD, 1.416% VSS |
| Power (sign-off workload) | | 61.1 mW | 305.6 mW |
| Starting utilization | tile 54%, top 52% (spine) | 53.6% | 52.3% |
| Hold-buffer area | under 10% of cell area | 4.36% | 4.73% |
| SLVT share | at most 28% of cells | 19.90% | 14.48% |
| Insertion, south entry to any sink | 595 ps | 384.1 ps (flat, SS) | |
| Skew over every `clk` sink / tap spread | 100 ps / 25 ps | 73.9 / 1.7 ps (SS), 70.2 / 1.7 ps (FF) | |
| Neighbor hold on the links | 0 | 171.3 ps (SS), 66.5 ps (FF) at the least | |
| Flat setup / hold, both levels | 0 | +5.5 ps (SS) / -1.6 ps (FF, sum bank 0's input) (hold open) | |
| Scan chains flushed | every chain | 8 of 8 | 13 of 13 |
| Four-state reset check | no unknown control output | pass | pass |
| Cells (synthesized) | 52,000 tile, 28,000 top | 42,845 (RAY_SLOTS 4) | 23,032 own cells |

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
through global and detailed placement with the floorplan and scan check, and `signoff run --early` on the placed
tile and on the top's netlist.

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
regenerates `tests/cases/`. The flow's thread count is pinned per level (`FLOW_CORES_jfp_tile = 8`, `FLOW_CORES_jfp_top = 6` in the
`Makefile`), since the detailed router's result depends on it: the signed-off tile repeats byte for byte at eight,
and the top that routed clean was built at six. `NUM_CORES` (default 4) serves the other tools.

## Open items

Every item that the sign-off tool fails stands in `signoff/pending` with its figure and cause. In short:

- **Top on the new RTL.** Not laid out to the end yet. The build of commit `a1366b6` (from the tree stage, six
  threads) ended its detailed route at 317 violations after 31 iterations, where the first build had ended at 3,
  every one of them in the sum banks' west pin channel (x 220 to 240 um, y 160 to 200 um), beside 13 leaf buffers
  that the tree builder stacked there and where three feed-split buffers went. Its final stage and open repair
  were started; they, the threshold-voltage stage, the GDS and the sign-off have not run to the end. Its repair's estimate still read slew up to 559 ps on long single-load wires. Everything below that names the build
  of commit `7adb49f` describes the old RTL. The feed split repeats 18 lines of `split_leaves.tcl`, which is left
  as it is until the tile's next rebuild, since that script is an input of the tile's tree stage.
- **Top routing.** The build of commit `7adb49f` routes clean: its detailed router ended with no violation at its
  13th iteration, and sign-off's routing check, the deck (210 of 1,050 windows) and LVS pass. The build of commit
  `ba66d33` had ended its thirty iterations on 3 spacing violations; the floorplan trials are in
  `runs/closure-trials.rst` and `runs/top-rebuild.rst`.
- **Top repair after routing.** The top's repair runs at global route with a 25% slew margin; after the open
  repair a stage swaps cells for their threshold-voltage twins alone (setup margin 25 ps), checked line for line
  against the DEF, and from commit `feb5b58` it reads the parasitics before sign-off's constraints, as sign-off
  does. The last-violation stage of that commit adds new cells only where no twin is left. Its first run (hold
  target 12 ps, slew margin 10%) made 59 delay cells and 10 buffers, and its router left 6 violations after twenty
  iterations (1,450 at the first); the run failed at its end on a script edited while it ran, so nothing of it was
  kept or signed off. Its settings now take only inputs short of 5 ps of hold and loads within 2% of the slew
  limit, with a free site beside each new cell; on a copy of the same database that made 13 delay cells and 5
  buffers, and its router stood at 6 violations from its 10th iteration on and was stopped
  (`runs/top-rebuild.rst`). Four of the first run's six violations lay on the
  H-tree's centre net, which the router had routed again unasked, so the stage now keeps its cells only where its
  router ends clean, and otherwise writes the threshold-voltage stage's database again. The stage has no sign-off
  yet, and the guard has not yet met a run that ends unclean.
- **Top hold and slew.** On the build of commit `7adb49f` hold misses by 1.6 ps at FF on 2 inputs of sum bank 0
  (`wd_in[5]`, `wd_in[71]`) behind an RVT delay cell and an RVT inverter, and 3 slew pins at SS (up to 367 ps) stand
  at the ends of three 113 um single-load wires from `AO222x2` cells at SLVT. Neither has a twin left; both are
  the last-violation stage's targets.
- **Top clock slew.** 81.6 ps at TT against 60 ps on 21 clock pins of `clknet_leaf_126_clk_own`, whose buffer was
  legalized 25 um south of its 20 flops in the sum banks' west pin channel; the leaf is under both split limits
  (figure 270, reach 30.2 um). The build of commit `ba66d33` read 161.0 ps on 3 pins of a median-split leaf half,
  which the halves' second judging (commit `ac0f24e`) now splits.
- **Top static drop.** The sign-off analysis loads each tile at one node and reads 3.0% there, which is a limit of
  the command (a `tool:` row, retried on the builds of `ba66d33` and `7adb49f` with the same result). The project's
  own check, `make ir-spread`, spreads each tile's current over its straps and reads 1.216% VDD and 1.416% VSS on
  the build of commit `ba66d33` at the sign-off workload's power, within the top's share of 1.5% (an estimate; not
  run on the build of `7adb49f`). Trial I moved the banks so that the channel's rows hold two strap pairs; it
  removed the channel's peak at the default activity but routed worse, and is not kept (`runs/top-rebuild.rst`).
- **Flat timing.** 52 of 54 figures pass on the build of commit `7adb49f`: the flat skew meets (73.9 ps at SS)
  since the top's own flops are balanced to the tiles' latency as the views give it. Hold at FF fails by 1.6 ps on
  the sum-bank path above. `doc/port_slack.rst` and `doc/clock_handoff.rst` are still generated from the whole run
  of commit `ba66d33`, not from this build or a release run.
- **Tile rebuilds.** A clean build of the tile at eight threads repeats the signed-off database byte for byte and
  signs off again (`runs/tile-rebuild.rst`, last section); a rebuild at eleven threads did not repeat the router's
  run. The top's floorplan now rests on the tile views' checksums, so a script change that leaves the views as they
  were no longer rebuilds the top. The tile's hand-off views (`make handoff-tile`) read back to 0 ps of sign-off's
  setup and hold (`doc/handoff.rst`).
- **Early rays (review case S6).** `make early-ray` drives SE's `ray_in` from the bench. It failed on the RTL of
  commit `8ff9467` (2 wrong result beats), and passes since the tile's admission waits for the fill to end. It
  passes on the RTL with the fill stage too.
- **`make signoff`** ends in failure while these stand. Its run on commits `54cca0b` to `a1366b6` signed off the
  tile twice (the second time after the open repair's change) and had not finished the top. Its last whole run (commit `ba66d33`) failed the top's
  sign-off (24 checks passed) and 4 of the flat timing's 54 figures, and wrote and read back the hand-off views of
  both levels (the top's manifest carries sign-off's verdict FAIL). The build of commit `7adb49f` ran the top's
  sign-off and the own checks alone (layout figures, scan flush and four-state check pass; flat timing 52 of 54).
- The top's mutants catch 28 of 30 and the control set 19 of 20 on the RTL of `8413dcb` (`signoff run --only
  design,bench,coverage,mutants`, which also passed the bench, 16 of 16, and coverage). Mutant 13 (the first stage of the
  core reset's synchronizer into `hclk` stuck at 1) is caught by the run `reset_points,reset_done`. The three survivors change nothing at the ports. Mutant 10
  (`stage_slot[4]` inverted in NE's sample datapath) swaps the running sums of two slots for every sample alike.
  Mutant 15 (`cfg_snapshot` at 1 while job control's half of the crossings is in reset) makes the tiles capture
  counters that `hresetn` keeps out of `COUNTERS` and the next snapshot overwrites. Control mutant 107 (NW's exit
  queue `busy` stuck at 0) hides a result only from its sum until an idle accumulator takes it, three cycles at
  most, and the result writer waits for four quiet cycles (the bench runs saw at most one).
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
