# Jackfruit-FP

Jackfruit-FP is the trilinear ray-marching projector cluster of a cone-beam CT iterative reconstruction
accelerator. It marches rays through a chain of four 16x16x16 voxel bricks, one in each of four hardened projector
tiles (`jfp_tile`), and either sums the interpolated voxels into a 64x64 tile of detector pixels (forward) or
scatters each ray's value back into the voxels with the same weights (backprojection). The cluster top (`jfp_top`)
holds the descriptor queues, the brick loader, the detector accumulator, the result writer and an AHB-Lite register
block, with 40 SRAM macros in all. The target is ASAP7 at 1.0667 GHz.

![Routed tile](runs/pictures/jfp_tile_routed.png)

The routed tile: eight banks along the outer (north) edge in facing pairs, the spine edge with its pins at the
south. The routed top of the floorplan with cell-free queue passages (flow of commit `382a18a`, one routing error left)
is in `runs/pictures/jfp_top_routed.png`.

## Status

**`jfp_tile` is signed off** (SIGNOFF PASS, 29 checks). **`jfp_top` is not**, and release 1.0 has not been made.

The tile's figures come from its whole sign-off run on the flow of commit `2fb15ff` (the same flow content up to
`753b3c3`, where the run was recorded), built in `make signoff` from the tile's synthesis on the RTL of commit
`207d653` (`runs/tile-rebuild.rst`). A clean build at eight threads on a new machine (commit `1d5c9e9`) wrote the
same database byte for byte, and its whole sign-off run passes again with the same figures. Its post-route repair
keeps a setup margin of 10 ps, and sign-off reads setup +4.5 ps at SS and hold +6.5 ps at FF. Slack is from
sign-off's own extraction, with 5% OCV and 30 ps of setup uncertainty. Figures that touch the SRAM macros rest on
their typical-only views and are estimates.

The top is not closed. Its latest build (flow of commit `382a18a`, `runs/top-rebuild.rst`, last two sections)
carries three changes since the last top that sign-off read:

- The east tiles take the fill bus from a register stage along the spine (RTL change after freeze, review finding
  T4), because flat timing found the whole path from the brick loader into `u_tile_se` 125.1 ps short at SS. The
  bench, coverage and mutant checks pass on the changed RTL.
- The top's repair runs at global route, ahead of the detailed router, on the same parasitics that the best
  post-route repair read, so that no repair route loses a pin's access point any more. The top has no post-route
  repair.
- Queue 0 stands 10 um east of queue 1, and a soft placement blockage keeps each column's passage between its two
  queues free of cells. With the fill stage and the repair alone, the detailed router jammed in the west corner
  between the queues (1,117 violations after nine iterations, 1,004 of them in that corner). With the passages
  kept, it ends at its 20th iteration with one.

Sign-off's slack, electrical, clocks and routing checks have read that build (the other checks were not run on
it, the deck among them):

- Setup -142.7 ps at SS on 25 endpoints: the accumulator's bank select (an `AO21x1` driving 22 fF of wire),
  its read stage into the east drain merge, the fill stage into `u_tile_ne` (-62.0 ps) and `ahb_haddr` to the
  register block's read data (-55.0 ps). Hold +0.4 ps at FF.
- 151 pins over the slew limit at SS (worst 450 ps).
- Clock slew 118.6 ps at TT on 4 of 4,742 clock pins (289 pins on the earlier copy, before the split leaves).
- 1 routing error, an M3 spacing beside VSS in the sum banks' pin channel, and no open net.

These are worse in setup and slew than the earlier build's repaired copy (setup -38.2 ps, 59 slew pins), and the
cause has not been traced yet; they are the figures in the top's column below. Flat timing of the new build
(`make flat-timing`) passes 51 of 54 figures: setup at SS fails on the same accumulator path (-142.7 ps), and hold
at FF on the `mrd_rsp_data[164]` input into the read arbiter (-9.6 ps func, -8.6 ps shift), where the top's own
sign-off, timing the ports against their budgets, reads +0.4 ps at worst. Insertion is 411.6 ps, skew 99.2 ps at SS and 90.5 ps at FF, and the tap spread
0.5 ps. The static-drop check, run again on the new build, reads 3.0% VDD and 2.8% VSS at the tiles' single
load nodes as before (a `tool:` row). The deck and LVS have not been run on the new build, and their entries
still come from the earlier build's copy, marked so.

The earlier clean build (commit `6dc1e79`) is recorded in `runs/clean-build.rst`.

| Target | Limit | jfp_tile | jfp_top |
|---|---|---|---|
| Forward / backprojection throughput | 1000 / 500 samples per 1000 cycles | 1000 / 500 | 1000 / 500 |
| Bench runs, gatesim | all pass | 12 of 12, gatesim 18 of 18 | 16 of 16, gatesim 24 of 24 |
| Mutants caught | 85% of 30, 70% of 20 in control | pass (26 of 30, 17 of 20) | pass (28 of 30, 19 of 20) |
| RTL coverage | 90% lines and branches | pass | pass |
| Setup slack, routed | 0 | +4.5 ps | -142.7 ps on 25 endpoints (open) |
| Hold slack, routed | 0 | +6.5 ps | +0.4 ps |
| Slew | Liberty's 320 ps | pass | 151 pins over at SS, up to 450 ps (open) |
| Clock slew | 60 ps at TT | 59.8 ps | 118.6 ps on 4 pins (open) |
| DRC / LVS / routing | clean | pass / pass / pass | 12 markers of the H-tree's doubled width, LVS pass (copy, not run on the new build); routing 1 error (open) |
| Static IR drop | 1.5% per level | 0.82% | 3.0% VDD, 2.8% VSS (open); own check with the tiles spread 1.52% VDD, 1.57% VSS at the workload's power (estimate) |
| Power (sign-off workload) | | 61.1 mW | 303.6 mW |
| Starting utilization | tile 54%, top 52% (spine) | 53.6% | 52.0% |
| Hold-buffer area | under 10% of cell area | 4.36% | 3.98% |
| SLVT share | at most 28% of cells | 19.90% | 15.51% |
| Insertion, south entry to any sink | 595 ps | 411.6 ps (flat, SS) | |
| Skew over every `clk` sink / tap spread | 100 ps / 25 ps | 99.2 / 0.5 ps (SS), 90.5 / 0.6 ps (FF) | |
| Neighbor hold on the links | 0 | 171.9 ps (SS), 67.2 ps (FF) at the least | |
| Flat setup / hold, both levels | 0 | -142.7 ps (SS) / -9.6 ps (FF) (open) | |
| Scan chains flushed | every chain | 8 of 8 | 13 of 13 |
| Four-state reset check | no unknown control output | pass | pass |
| Cells (synthesized) | 52,000 tile, 28,000 top | 42,845 (RAY_SLOTS 4) | 22,507 own cells |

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
directed early-ray run and the self-tests of the bench's rule checks, the clock-figure judge and the port report,
the sign-off tool's `lock`, `design`, `bench`, `coverage` and `mutants` checks on both levels, the tile flow
through global and detailed placement with the floorplan and scan check, and `signoff run --early` on the placed
tile and on the top's netlist.

    make signoff

builds both levels to GDS (the tile first, then its views, then the top), runs `signoff run` on the tile while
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

- **Top routing.** Five floorplan and routing trials are recorded in `runs/closure-trials.rst`, and two more in
  `runs/top-rebuild.rst`. In the build with the fill stage and the repair at global route, the detailed router
  jammed in the corner between the two west queues (1,004 of 1,117 violations after nine iterations), where the
  placer had put 90 cells. The committed floorplan moves queue 0 10 um farther east and keeps each column's
  passage free of cells by a soft blockage, and its detailed route ends with one M3 spacing error (at 197
  violations after iteration 5, against 1,379). Routing that net again in the open-repair stage made 25 errors
  after three iterations, so it was reverted. LVS passes on the earlier repaired copy; `routing` and `drc` stay
  pending at the top until a run shows them clean.
- **Top repair.** Each of the three post-route repairs on the global route's estimate lost an untouched scan
  flop's pin access in its router's third iteration (DRT-1231), and the access round that follows routed every
  changed net again for up to three hours. The repair runs at global route instead, so the detailed router routes
  the repaired nets with all others.
- **Top timing.** On the new build, setup -142.7 ps at SS on 25 endpoints and 151 slew pins at SS, with no
  post-route repair: the accumulator's bank select, its read stage into the east drain merge, the fill stage into
  `u_tile_ne` and `ahb_haddr` to the register block's read data. Why these are worse than on the earlier copy
  (-38.2 ps, 59 slew pins) has not been traced. A repair that swaps threshold voltages alone, and so changes no
  wire, read setup +0.12 ps on this build's extraction (62 swaps, hold unchanged at +0.42 ps); but the session's
  incremental global route, which the swaps needed in order to run, took the wires off 140 nets in the copy that it
  wrote, so it is a look, not yet a flow stage (`runs/top-rebuild.rst`). A second repair round that reads the extraction for the untouched
  nets stopped on a global-route tree that missed one pin of a changed net (RSZ-0074), and is not in the flow.
- **Top DRC.** On the repaired copy the deck (210 of 1,050 windows) marks only the H-tree's doubled width on M6
  and M7 (M6.W.3 and M7.W.3, 12 markers: an even multiple of the minimum width). The rebuild takes three times the
  minimum there; the deck has not read it yet.
- **Top clock slew.** 118.6 ps at TT against 60 ps on 4 clock pins of the register block's counters, on the new
  build, whose tree splits the 28 leaves with the largest spread times flop count (289 pins up to 83.2 ps on the
  earlier copy).
- **Top static drop.** The sign-off analysis loads each tile at one node and reads 3.0% there, which is a limit
  of the command (a `tool:` row). The project's own check, `make ir-spread`, spreads each tile's current over its
  straps. At the sign-off workload's power on the latest build, the tiles read 0.55%, and the spine west of its
  centre 1.52% on VDD and 1.57% on VSS, over the top's share of 1.5% (`runs/top-rebuild.rst`, an estimate).
- **Port report.** `ray_in_data`, which alone carries the 60 ps minimum, is now a port group of its own, and
  `make port-report` writes its table again (commit `c368146`). Its figures still come from the open-repair
  database of the latest build, so `doc/port_slack.rst` is not regenerated until the top has a repaired build.
- **Tile rebuilds.** A clean build of the tile at eight threads repeats the signed-off database byte for byte and
  signs off again (`runs/tile-rebuild.rst`, last section); a rebuild at eleven threads did not repeat the router's
  run. The top's floorplan now rests on the tile views' checksums, so a script change that leaves the views as they
  were no longer rebuilds the top. The tile's hand-off views (`make handoff-tile`) read back to 0 ps of sign-off's
  setup and hold (`doc/handoff.rst`).
- **Early rays (review case S6).** `make early-ray` drives SE's `ray_in` from the bench. It failed on the RTL of
  commit `8ff9467` (2 wrong result beats), and passes since the tile's admission waits for the fill to end. It
  passes on the RTL with the fill stage too.
- **`make signoff`** ends in failure while these stand. The flat timing's judge fails 3 of 54 figures on the new
  build (setup at SS in func mode, -142.7 ps on the accumulator's bank select; hold at FF in both modes, -9.6 ps
  on the `mrd_rsp_data[164]` input), 1 on the earlier repaired copy and 5 on the last whole build.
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
