# Jackfruit-FP

Jackfruit-FP is the trilinear ray-marching projector cluster of a cone-beam CT iterative reconstruction
accelerator. It marches rays through a chain of four 16x16x16 voxel bricks, one in each of four hardened projector
tiles (`jfp_tile`), and either sums the interpolated voxels into a 64x64 tile of detector pixels (forward) or
scatters each ray's value back into the voxels with the same weights (backprojection). The cluster top (`jfp_top`)
holds the descriptor queues, the brick loader, the detector accumulator, the result writer and an AHB-Lite register
block, with 40 SRAM macros in all. The target is ASAP7 at 1.0667 GHz.

![Routed tile](runs/pictures/jfp_tile_routed.png)

The routed tile: eight banks along the outer (north) edge in facing pairs, the spine edge with its pins at the
south. The routed top (build of commit `ceb6d02`, no routing violation) is in `runs/pictures/jfp_top_routed.png`.

## Status

**`jfp_tile` is signed off** (SIGNOFF PASS, 29 checks). **`jfp_top` is not**, and release 1.0 has not been made.

The tile's figures come from its whole sign-off run on the flow of commit `2fb15ff` (the same flow content up to
`753b3c3`, where the run was recorded), built in `make signoff` from the tile's synthesis on the RTL of commit
`207d653` (`runs/tile-rebuild.rst`). Clean builds at eight threads on two new machines (commits `1d5c9e9` and
`ceb6d02`) wrote the same database byte for byte, and their whole sign-off runs pass again with the same figures.
Its post-route repair keeps a setup margin of 10 ps, and sign-off reads setup +4.5 ps at SS and hold +6.5 ps at FF.
Slack is from sign-off's own extraction, with 5% OCV and 30 ps of setup uncertainty. Figures that touch the SRAM
macros rest on their typical-only views and are estimates.

The top's column comes from one whole `make signoff` at eight threads from an empty build folder on the flow of
commit `ceb6d02` (`runs/top-rebuild.rst`, last section). Against the build before it, its detailed router gets 30
iterations (it ended clean at the 21st), and a new stage after the open repair swaps cells for their
threshold-voltage twins alone, which keep outline and pins, so no wire changes: setup went from -142.7 ps on 25
endpoints to -5.8 ps on one, and slew from 151 pins to 64. Its sign-off run reads SIGNOFF FAIL with 23 checks
passed: routing and the deck now pass (their pending rows had to be removed, which is what failed), as do LVS,
gatesim, mutants, levels and goals; open are slack (-5.8 ps on `ahb_haddr[10]` into the register block's read
data), electrical (64 slew pins at SS), clocks (118.6 ps on 4 clock pins) and the static drop (a `tool:` row), and
`record` failed until `runs/signoff.csv` was renewed from this build.

Two flow changes came after that run, each tried on a copy of the same build's databases, and were not yet in a
whole run:

- The threshold-voltage stage takes a setup margin of 25 ps (commit `6aa2255`). On the same input, sign-off's
  slack check reads setup +25.2 ps at SS and hold +5.5 ps at FF, every item passing.
- The repair at global route takes a slew margin of 25% (commit `0ed5a2b`). Routed from the same tree stage (trial
  B, six threads), its detailed route ended clean at the 19th iteration, and sign-off's slack, electrical, clocks
  and routing checks read setup +11.1 ps, hold +5.9 ps, 4 slew pins at SS and none at FF or TT, no routing
  violation, and clock slew 113.3 ps on 10 pins. Its flat timing still misses setup by 64.1 ps on the fill path
  below and hold by 7.2 ps on `mrd_rsp_data[164]`.

Flat timing of the whole run (`make flat-timing`) passes 51 of 54 figures. Setup at SS fails by 101.5 ps on the
east fill stage's register into `u_tile_ne`'s `bank_fill_data[123]`, which the top's own sign-off, timing the tile
by its Liberty view, passes: the top drives those tile pins with edges of up to 669 ps, which the view's scalar
setup arcs and unlimited input pins do not see. Hold at FF
fails on the `mrd_rsp_data[164]` input into the read arbiter (-6.2 ps func, -5.3 ps shift, -9.6 ps before the
stage), where the top's own sign-off reads +5.5 ps at worst. Insertion is 411.6 ps, skew 99.2 ps at SS and 90.5 ps
at FF, the tap spread 0.5 ps and the least neighbor hold 67.2 ps at FF.

The earlier clean build (commit `6dc1e79`) is recorded in `runs/clean-build.rst`.

| Target | Limit | jfp_tile | jfp_top |
|---|---|---|---|
| Forward / backprojection throughput | 1000 / 500 samples per 1000 cycles | 1000 / 500 | 1000 / 500 |
| Bench runs, gatesim | all pass | 12 of 12, gatesim 18 of 18 | 16 of 16, gatesim 24 of 24 |
| Mutants caught | 85% of 30, 70% of 20 in control | pass (26 of 30, 17 of 20) | pass (28 of 30, 19 of 20) |
| RTL coverage | 90% lines and branches | pass | pass |
| Setup slack, routed | 0 | +4.5 ps | -5.8 ps on 1 endpoint (open; +25.2 ps on the copy with the stage at 25 ps) |
| Hold slack, routed | 0 | +6.5 ps | +5.5 ps |
| Slew | Liberty's 320 ps | pass | 64 pins over at SS, up to 438 ps (open; 4 pins in trial B) |
| Clock slew | 60 ps at TT | 59.8 ps | 118.6 ps on 4 pins of one hclk leaf (open) |
| DRC / LVS / routing | clean | pass / pass / pass | pass (210 of 1,050 windows) / pass / pass |
| Static IR drop | 1.5% per level | 0.82% | 3.0% VDD, 2.8% VSS at the tiles' single load nodes (open, `tool:`); own check with the tiles spread: see `make ir-spread` (estimate) |
| Power (sign-off workload) | | 61.1 mW | 305.7 mW |
| Starting utilization | tile 54%, top 52% (spine) | 53.6% | 52.3% |
| Hold-buffer area | under 10% of cell area | 4.36% | 5.42% |
| SLVT share | at most 28% of cells | 19.90% | 15.27% |
| Insertion, south entry to any sink | 595 ps | 411.6 ps (flat, SS) | |
| Skew over every `clk` sink / tap spread | 100 ps / 25 ps | 99.2 / 0.5 ps (SS), 90.5 / 0.6 ps (FF) | |
| Neighbor hold on the links | 0 | 171.9 ps (SS), 67.2 ps (FF) at the least | |
| Flat setup / hold, both levels | 0 | -101.5 ps (SS, fill into `u_tile_ne`) / -6.2 ps (FF, `mrd_rsp_data[164]`) (open) | |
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
directed early-ray run and the self-tests of the bench's rule checks, the clock-figure judge, the port report and
the threshold-voltage stage's DEF comparison, the sign-off tool's `lock`, `design`, `bench`, `coverage` and `mutants` checks on both levels, the tile flow
through global and detailed placement with the floorplan and scan check, and `signoff run --early` on the placed
tile and on the top's netlist.

    make signoff

builds both levels to GDS (the tile first, then its views, then the top, whose routed database goes through an
open repair and a stage that swaps cells for their threshold-voltage twins alone, `flow/vt.mk`), runs `signoff run` on the tile while
the top is built and on the top beside the project's own checks: flat timing with the clock figures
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
`make layout-picture-tile`, `make bench-slots SLOTS=10`, `make model-test`. `python3 model/make_cases.py`
regenerates `tests/cases/`. Set `NUM_CORES` to a fixed value (default 4; the latest builds used 11). The tile's post-route repair gave a
different routing on a rebuild at the same count (see Open items).

## Open items

Every item that the sign-off tool fails stands in `signoff/pending` with its figure and cause. In short:

- **Top routing and deck.** With 30 detailed-routing iterations the build of commit `ceb6d02` ended clean at the
  21st, and sign-off's routing check, the deck (210 of 1,050 windows) and LVS pass on it; trial B also routed
  clean. The floorplan trials are in `runs/closure-trials.rst` and `runs/top-rebuild.rst`.
- **Top repair.** The top still has no post-route repair that changes a wire (each one lost a pin's access point in
  its router). Its repair runs at global route, now with a 25% slew margin (commit `0ed5a2b`), and after the open
  repair a stage swaps cells for their threshold-voltage twins alone (setup margin 25 ps, commit `6aa2255`),
  checked line for line against the DEF. Neither setting has been through a whole build yet.
- **Top setup and slew.** The whole run read setup -5.8 ps on one endpoint and 64 slew pins at SS; the copy with
  the stage at 25 ps read setup +25.2 ps, and trial B (both changes) setup +11.1 ps and 4 slew pins at SS, on the
  accumulator's bank-select fanout, whose drivers have no faster twin left.
- **Top clock slew.** 118.6 ps at TT against 60 ps on 4 clock pins (10 in trial B), all on the hclk leaf
  `clknet_leaf_31_hclk`, which has two register-block counters 36 um west of its buffer. The tree stage's leaf
  split, which weighs the box's half perimeter times the flop count, leaves it whole.
- **Top static drop.** The sign-off analysis loads each tile at one node and reads 3.0% there, which is a limit of
  the command (a `tool:` row, retried on this build with the same result). The project's own check, `make
  ir-spread`, spreads each tile's current over its straps and reads 1.623% VDD and 1.664% VSS beside the sum banks'
  west pin channel at the sign-off workload's power, over the top's share of 1.5% (an estimate).
- **Flat timing.** Setup at SS fails by 101.5 ps (75.2 ps on the copy) on the east fill stage into `u_tile_ne`'s
  bank-fill registers, which the top's sign-off passes through the tile's Liberty view: the top drives the tile's
  `fill_data[255]` pin with a 669 ps edge (a `BUFx2` on 67 fF), the tile's first cell then takes 329 ps, and the
  view's input pins carry neither a slew limit nor a slew-dependent setup arc. Hold at FF fails by 6.2 ps on the
  `mrd_rsp_data[164]` input. `doc/port_slack.rst` and `doc/clock_handoff.rst` are generated from the whole run
  of commit `ceb6d02`, not from a release run.
- **Tile rebuilds.** A clean build of the tile at eight threads repeats the signed-off database byte for byte and
  signs off again (`runs/tile-rebuild.rst`, last section); a rebuild at eleven threads did not repeat the router's
  run. The top's floorplan now rests on the tile views' checksums, so a script change that leaves the views as they
  were no longer rebuilds the top. The tile's hand-off views (`make handoff-tile`) read back to 0 ps of sign-off's
  setup and hold (`doc/handoff.rst`).
- **Early rays (review case S6).** `make early-ray` drives SE's `ray_in` from the bench. It failed on the RTL of
  commit `8ff9467` (2 wrong result beats), and passes since the tile's admission waits for the fill to end. It
  passes on the RTL with the fill stage too.
- **`make signoff`** ends in failure while these stand: the whole run of commit `ceb6d02` fails the top's sign-off
  (23 checks passed), 3 of the flat timing's 54 figures and the own static-drop check. The hand-off views were not
  written from that run, since its last step found the top's inputs changed by commit `0ed5a2b`.
- The top's mutants catch 28 of 30 and the control set 19 of 20. Mutant 12 (the first stage of the core reset's
  synchronizer into `hclk` stuck at 1) is now caught by a SNAPSHOT whose address phase is sampled in the last `hclk`
  cycle of `rst_n`. The three survivors change nothing at the ports. Mutant 9 (`stage_slot[4]` inverted in NE's
  sample datapath) swaps the running sums of two slots for every sample alike. Mutant 15 (`cfg_snapshot` at 1 while
  job control's half of the crossings is in reset) makes the tiles capture counters that `hresetn` keeps out of
  `COUNTERS` and the next snapshot overwrites. Control mutant 109 (NW's exit queue `busy` stuck at 0) hides a result
  only from its sum until an idle accumulator takes it, three cycles at most, and the result writer waits for four
  quiet cycles (the bench runs saw at most one).
- Every reset outcome check of the bench, the response check of the crossing write in the reset sweeps and every
  check of a START refused during the sum clear fail on a spoiled input in `make bench-selftest` (31 entries). The
  clear's length is the design's own, so two of the clear checks are spoiled through the bench's watch window
  rather than the stimulus. A reset sweep prints its cycle or case after the reason, so the expected messages
  name no draw of the bench.
- The tile has more cells than planned (42,856 against about 26,000) at the smallest allowed `RAY_SLOTS`.
- A clone built outside the project's own tree reads `lock` as N/A; `signoff run --only lock` passes at both levels
  in the project's tree.
