# Jackfruit-FP

Jackfruit-FP is the trilinear ray-marching projector cluster of a cone-beam CT iterative reconstruction
accelerator. It marches rays through a chain of four 16x16x16 voxel bricks, one in each of four hardened projector
tiles (`jfp_tile`), and either sums the interpolated voxels into a 64x64 tile of detector pixels (forward) or
scatters each ray's value back into the voxels with the same weights (backprojection). The cluster top (`jfp_top`)
holds the descriptor queues, the brick loader, the detector accumulator, the result writer and an AHB-Lite register
block, with 40 SRAM macros in all. The target is ASAP7 at 1.0667 GHz.

![Routed tile](runs/pictures/jfp_tile_routed.png)

The routed tile: eight banks along the outer (north) edge in facing pairs, the spine edge with its pins at the
south. The routed top (build of commit `ba66d33`, 3 routing violations left) is in `runs/pictures/jfp_top_routed.png`.

## Status

**`jfp_tile` is signed off** (SIGNOFF PASS, 29 checks). **`jfp_top` is not**, and release 1.0 has not been made.

The tile's figures come from its whole sign-off run on the flow of commit `2fb15ff` (the same flow content up to
`753b3c3`, where the run was recorded), built in `make signoff` from the tile's synthesis on the RTL of commit
`207d653` (`runs/tile-rebuild.rst`). Clean builds at eight threads on two new machines (commits `1d5c9e9` and
`ceb6d02`) wrote the same database byte for byte, and their whole sign-off runs pass again with the same figures.
Its post-route repair keeps a setup margin of 10 ps, and sign-off reads setup +4.5 ps at SS and hold +6.5 ps at FF.
Slack is from sign-off's own extraction, with 5% OCV and 30 ps of setup uncertainty. Figures that touch the SRAM
macros rest on their typical-only views and are estimates.

The top's column comes from one whole `make signoff` at eight threads on the flow of commit `ba66d33`
(`runs/top-rebuild.rst`, section "Views over the input's edge, the leaf reach split and the input hold margin"). The
tile's database stayed as it was, and its views were written again: their setup and hold arcs are now tables over
the input's edge, with each data input limited to 320 ps, since the scalar arcs had let the top's sign-off pass a
fill path that flat timing missed by 101.5 ps. The top was built again from its floorplan. Its tree stage also
splits a leaf whose farthest flop stands 45 um or more from its buffer, and its flow repairs hold at the core
clock's input ports with 15 ps more than sign-off asks. Its sign-off run reads SIGNOFF FAIL with 24 checks passed:
setup is +0.9 ps at SS, and the deck (210 of 1,050 windows), LVS, gatesim, the bench, mutants, levels and goals
pass. Open are hold (-7.7 ps at FF on 13 endpoints of the west drain merge), routing (3 spacing violations that the
detailed router's thirty iterations left), electrical (18 slew pins at SS), clocks (161.0 ps on 3 clock pins) and
the static drop (a `tool:` row; the own check `make ir-spread` passes at 1.216% VDD and 1.416% VSS, an estimate).
`record` failed on the cell area until `runs/signoff.csv` was renewed from this build.

Two flow changes came after that run, for its hold and clock-slew misses, and have not been through a whole build:
the halves of a split leaf are judged again once the new buffers are legalized (commits `1c35936`, `ac0f24e`),
which on a tree stage run again from that build's placement split the leaf half that holds the clock-slew pins; and the implementation flow
alone times the tiles' clock-to-output arcs 10% earlier than sign-off (commit `f57ffe2`), after a hold margin of
30 ps on every path had asked the tree stage for 5,380 hold buffers.

Flat timing of the whole run (`make flat-timing`) passes 50 of 54 figures. The fill path into `u_tile_ne` now
meets (+17.0 ps, from -101.5 ps), the worst flat setup is +0.7 ps at SS, and the input ports' hold misses are gone.
Hold at FF fails by 12.5 ps on the west drain merge (the top's own hold miss above), and skew over every `clk` sink
is 106.7 ps at SS against 100 ps (93.2 ps on early arrival; 93.0 ps at FF). Insertion is 415.4 ps, the tap spread
3.2 ps and the least neighbor hold 66.1 ps at FF.

The earlier clean build (commit `6dc1e79`) is recorded in `runs/clean-build.rst`.

| Target | Limit | jfp_tile | jfp_top |
|---|---|---|---|
| Forward / backprojection throughput | 1000 / 500 samples per 1000 cycles | 1000 / 500 | 1000 / 500 |
| Bench runs, gatesim | all pass | 12 of 12, gatesim 18 of 18 | 16 of 16, gatesim 24 of 24 |
| Mutants caught | 85% of 30, 70% of 20 in control | pass (26 of 30, 17 of 20) | pass (28 of 30, 19 of 20) |
| RTL coverage | 90% lines and branches | pass | pass |
| Setup slack, routed | 0 | +4.5 ps | +0.9 ps |
| Hold slack, routed | 0 | +6.5 ps | -7.7 ps on 13 endpoints (open) |
| Slew | Liberty's 320 ps | pass | 18 pins over at SS, up to 334 ps; 39 at FF, 11 at TT (open) |
| Clock slew | 60 ps at TT | 59.8 ps | 161.0 ps on 3 pins of one hclk leaf half (open) |
| DRC / LVS / routing | clean | pass / pass / pass | pass (210 of 1,050 windows) / pass / 3 spacing violations (open) |
| Static IR drop | 1.5% per level | 0.82% | 3.0% VDD, 2.8% VSS at the tiles' single load nodes (open, `tool:`); own check with the tiles spread (`make ir-spread`, an estimate): 1.216% VDD, 1.416% VSS |
| Power (sign-off workload) | | 61.1 mW | 305.6 mW |
| Starting utilization | tile 54%, top 52% (spine) | 53.6% | 52.3% |
| Hold-buffer area | under 10% of cell area | 4.36% | 4.89% |
| SLVT share | at most 28% of cells | 19.90% | 16.22% |
| Insertion, south entry to any sink | 595 ps | 415.4 ps (flat, SS) | |
| Skew over every `clk` sink / tap spread | 100 ps / 25 ps | 106.7 / 3.2 ps (SS, skew open), 93.0 / 2.9 ps (FF) | |
| Neighbor hold on the links | 0 | 170.5 ps (SS), 66.1 ps (FF) at the least | |
| Flat setup / hold, both levels | 0 | +0.7 ps (SS) / -12.5 ps (FF, west drain merge) (hold open) | |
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
the threshold-voltage stage's DEF comparison and the tile views' merge over input edges, the sign-off tool's `lock`, `design`, `bench`, `coverage` and `mutants` checks on both levels, the tile flow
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

- **Top routing.** The build of commit `ba66d33` ended its thirty detailed-routing iterations on 3 spacing
  violations (two beside supply via stacks in the sum banks' west pin channel, one at a descriptor queue's edge),
  which sign-off's routing check reads; the deck (210 of 1,050 windows) and LVS pass. An incremental reroute of the
  three nets stood at 8 violations and was stopped (commits `f10d0ec`, `e5e7581`). The build of commit `ceb6d02`
  and trial B had routed clean. The floorplan trials are in `runs/closure-trials.rst` and `runs/top-rebuild.rst`.
- **Top repair.** The top still has no post-route repair that changes a wire (each one lost a pin's access point in
  its router). Its repair runs at global route with a 25% slew margin, and after the open repair a stage swaps
  cells for their threshold-voltage twins alone (setup margin 25 ps), checked line for line against the DEF. On
  the build of commit `ba66d33` the stage made 474 swaps and sign-off read setup +0.9 ps.
- **Top hold and slew.** Hold misses by 7.7 ps at FF on 13 endpoints of the west drain merge behind
  `u_tile_nw/drain_data`: one-cell paths at RVT, 15.7 ps worse than the repair's estimate at global route. The
  flow times the tiles' clock-to-output arcs 10% early from commit `f57ffe2`, not yet built through routing. 18
  slew pins at SS stand on the accumulator's
  bank-select fanout, whose drivers have no faster twin left.
- **Top clock slew.** 161.0 ps at TT against 60 ps on 3 clock pins, on `clknet_leaf_37_hclk_split`, the second
  half of a median split, six flops over 65.2 um. The split by reach (commit `06e03d1`) removed the build before's
  miss (118.6 ps on a leaf that was not split) but judged only the tree builder's leaves; from commit `ac0f24e`
  the halves are judged again after legalization, not yet built through routing.
- **Top static drop.** The sign-off analysis loads each tile at one node and reads 3.0% there, which is a limit of
  the command (a `tool:` row, retried on this build with the same result). The project's own check, `make
  ir-spread`, spreads each tile's current over its straps and reads 1.216% VDD and 1.416% VSS on the build of
  commit `ba66d33` at the sign-off workload's power, within the top's share of 1.5% (an estimate; 1.623% and
  1.664% beside the sum banks' west pin channel on the build before). Trial I moved the banks so that the channel's
  rows hold two strap pairs; it removed the channel's peak at the default activity but routed worse, and is not
  kept (`runs/top-rebuild.rst`).
- **Flat timing.** 50 of 54 figures pass on the build of commit `ba66d33`. The fill path into `u_tile_ne` meets
  since the tile's views give setup and hold over the input's edge. Hold at FF fails by 12.5 ps on the west drain
  merge, and skew at SS is 106.7 ps against 100 ps: the tiles' earliest registers at 308.8 ps, the sum banks and the
  result writer at up to 415.4 ps. `doc/port_slack.rst` and `doc/clock_handoff.rst` are generated from this run,
  not from a release run.
- **Tile rebuilds.** A clean build of the tile at eight threads repeats the signed-off database byte for byte and
  signs off again (`runs/tile-rebuild.rst`, last section); a rebuild at eleven threads did not repeat the router's
  run. The top's floorplan now rests on the tile views' checksums, so a script change that leaves the views as they
  were no longer rebuilds the top. The tile's hand-off views (`make handoff-tile`) read back to 0 ps of sign-off's
  setup and hold (`doc/handoff.rst`).
- **Early rays (review case S6).** `make early-ray` drives SE's `ray_in` from the bench. It failed on the RTL of
  commit `8ff9467` (2 wrong result beats), and passes since the tile's admission waits for the fill to end. It
  passes on the RTL with the fill stage too.
- **`make signoff`** ends in failure while these stand: the whole run of commit `ba66d33` fails the top's sign-off
  (24 checks passed) and 4 of the flat timing's 54 figures; the other own checks (layout figures, scan flush,
  four-state check, static drop) pass. It wrote the hand-off views of both levels and read them back; the top's
  manifest carries sign-off's verdict FAIL.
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
