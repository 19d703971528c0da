# Jackfruit-FP

Jackfruit-FP is the trilinear ray-marching projector cluster of a cone-beam CT iterative reconstruction
accelerator. It marches rays through a chain of four 16x16x16 voxel bricks, one in each of four hardened projector
tiles (`jfp_tile`), and either sums the interpolated voxels into a 64x64 tile of detector pixels (forward) or
scatters each ray's value back into the voxels with the same weights (backprojection). The cluster top (`jfp_top`)
holds the descriptor queues, the brick loader, the detector accumulator, the result writer and an AHB-Lite register
block, with 40 SRAM macros in all. The target is ASAP7 at 1.0667 GHz.

![Routed tile](runs/pictures/jfp_tile_routed.png)

The routed tile: eight banks along the outer (north) edge in facing pairs, the spine edge with its pins at the
south. The routed top is in `runs/pictures/jfp_top_routed.png`.

## Status

The design is **not signed off**, and release 1.0 has not been made: no `make signoff` from a clean checkout has run
on the present design to its end.

The table below comes from the earlier clean build (the clean clone of commit `6dc1e79`, with the sign-off runs
and checks from `c69913c`, whose flow stages are the same by content), recorded in `runs/clean-build.rst` and
`runs/signoff.csv`. Slack is from sign-off's own extraction: setup at SS (0.63 V, 100 C), hold at FF, with 5% OCV
and 30 ps of setup uncertainty. Figures that touch the SRAM macros rest on their typical-only views and are
estimates.

Since that build the design has changed: the drains are merged per tile column, the sum banks stand at the east
end of the spine and the H-tree routes on M6 and M7 alone (`runs/closure-trials.rst`, variant e1), the read
arbiter's head entry is registered, `ahb_hrdata` comes from a read data register, the tile's link and `ray_in`
inputs take 300 ps inside, the tile's admission waits for its fill to end, and the bench checks the reset rules,
the write order and the link capacity. The latest builds, from the tile's synthesis on the flow of commit
`4ad07d1`:

- **Tile** (`runs/tile-rebuild.rst`, last section). The post-route repair now routes only the changed cells' nets
  (1,465, clean in four iterations, about 35 minutes). The tile's whole sign-off run passes routing, LVS, DRC, hold
  (+7.1 ps at FF), clock slew (59.8 ps at TT), static drop (0.82%), power (61.1 mW), bench (12 of 12), gatesim
  (18 of 18), mutants, coverage and equivalence. Setup misses by 1.9 ps at SS on three `fill_data` paths, which
  the repair met by 1.2 ps in the flow's estimate. Its figures replace the tile's rows of `runs/signoff.csv`; the
  top's rows there are still the clean build's.
- **Top** (`runs/top-rebuild.rst`, last section). The global route kept an overflow of 3,194, and twenty
  detailed-routing iterations ended at 63 violations: 48 rectangle-only errors in the H-tree's wide via stacks
  and 14 at the west-edge pins, which stood against the supply grid's first strap pair. The top's repair,
  sign-off, flat timing and hand-off views were not run on it.
- Commit `0665577` answers those causes (the grid's first M5 pair 2.4 um in from the west edge, the M6 pins off
  the M6 straps, the H-tree wide on M6 and M7 only) and gives the tile's repair a setup margin (10 ps, commit `2fb15ff`). A
  `make signoff` on it had started when these figures were written; its results are not in this README.

In the tile's column, the rows that the sign-off tool measures come from the latest tile build's sign-off run;
the rows of the project's own checks (utilization, hold-buffer area, SLVT share, the clock and flat figures, the
scan flush and the four-state check) and the whole top column come from the clean build.

| Target | Limit | jfp_tile | jfp_top |
|---|---|---|---|
| Forward / backprojection throughput | 1000 / 500 samples per 1000 cycles | 1000 / 500 | 1000 / 500 |
| Bench runs, gatesim | all pass | 12 of 12, gatesim 18 of 18 | 15 of 15, gatesim 22 of 22 |
| Mutants caught | 85% of 30, 70% of 20 in control | pass | pass (26 of 30, 18 of 20) |
| RTL coverage | 90% lines and branches | pass | pass |
| Setup slack, routed | 0 | -1.9 ps on 3 `fill_data` paths (open) | -92.4 ps inside, -187.6 ps at `ahb_hrdata` (open) |
| Hold slack, routed | 0 | +7.1 ps | -13.7 ps (open) |
| Slew | Liberty's 320 ps | pass | 328 pins over (open) |
| Clock slew | 60 ps at TT | 59.8 ps | 174.8 ps on 288 pins (open) |
| DRC / LVS / routing | clean | pass / pass / pass | 7,570 routing violations, 107 shorts (open) |
| Static IR drop | 1.5% per level | 0.82% | 3.0% VDD, 2.8% VSS (open); own check with the tiles spread 1.53% VDD, 1.51% VSS (estimate, later layout) |
| Power (sign-off workload) | | 61.1 mW | 304.5 mW |
| Starting utilization | tile 54%, top 52% (spine) | 53.6% | 51.2% |
| Hold-buffer area | under 10% of cell area | 4.24% | 3.78% |
| SLVT share | at most 28% of cells | 19.43% | 17.93% |
| Insertion, south entry to any sink | 595 ps | 424.1 ps (flat, SS) | |
| Skew over every `clk` sink / tap spread | 100 ps / 25 ps | 109.6 / 0.9 ps (SS), 102.0 / 1.1 ps (FF) (skew open) | |
| Neighbor hold on the links | 0 | 168.4 ps (SS), 63.9 ps (FF) at the least | |
| Flat setup / hold, both levels | 0 | -187.6 ps (SS) / -13.7 ps (FF) (open) | |
| Scan chains flushed | every chain | 8 of 8 | 13 of 13 |
| Four-state reset check | no unknown control output | pass | pass |
| Cells (synthesized) | 52,000 tile, 28,000 top | 42,845 (RAY_SLOTS 4) | 22,126 own cells |

## RTL freeze

The RTL is frozen from commit `d567154` on. Any later change needs a reason from a report, a review finding or a
failing test, named in its commit. The outlines that the starting utilizations fix are:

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
regenerates `tests/cases/`. Runs repeat exactly at a fixed `NUM_CORES` (default 4; the recorded runs used 8).

## Open items

Every item that the sign-off tool fails stands in `signoff/pending` with its figure and cause. In short:

- **Top routing.** Five floorplan and routing trials are recorded in `runs/closure-trials.rst`. The committed
  floorplan (e1) keeps a global-route overflow of about 3,000 in the strips above and below the sum banks and in
  their pin channel. The detailed router clears it to 63 violations in twenty iterations, whose two causes are
  fixed in the flow but not yet routed. `routing`, `drc` and `lvs` fail at the top until a run shows them clean.
- **Top timing.** The last sign-off run of the top is the clean build's. The post-route repair is now on at the
  top, with `test_mode` held at 0 (its flow-only paths read -149.1 ps at global route, the paths that sign-off
  times -54.1 ps); it has not run yet.
- **Top static drop.** The sign-off analysis loads each tile at one node and reads 3.0% there, which is a limit
  of the command (a `tool:` row). The project's own check, `make ir-spread`, spreads each tile's current over its
  straps: the tiles then read 0.55%, and a spine cell of the accumulator 1.53% on VDD and 1.51% on VSS, over the
  top's share of 1.5%, at the tool's default activity (`runs/top-ir-spread.rst`, an estimate). `make signoff` runs
  it on the sign-off workload's power once the top's run has written it.
- **Tile setup** misses by 1.9 ps on three `fill_data` paths (see Status).
- **Early rays (review case S6).** `make early-ray` drives SE's `ray_in` from the bench. It failed on the RTL of
  commit `8ff9467` (2 wrong result beats), and passes since the tile's admission waits for the fill to end. The
  latest tile and top are built on that RTL.
- **`make signoff`** ends in failure while these stand. The flat timing's judge failed 7 of 54 figures in the clean
  build (flat setup and hold, skew), all from the top's misses.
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
