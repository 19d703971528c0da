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

The design is **not signed off**. Both levels have been taken to GDS and through a whole `signoff run`; every
failing item stands in `signoff/pending` with its figure and cause. The RTL is frozen (see below).

The figures come from the runs recorded in `runs/` (the tile's whole `signoff run`, `runs/tile-route.rst`; the
top's, `runs/top-route.rst`) on the commit named in the last section. Slack is from sign-off's own extraction: setup
at SS (0.63 V, 100 C), hold at FF, with 5% OCV and 30 ps of setup uncertainty. Figures that touch the SRAM
macros rest on their typical-only views and are estimates.

| Target | Limit | jfp_tile | jfp_top |
|---|---|---|---|
| Forward / backprojection throughput | 1000 / 500 samples per 1000 cycles | 1000 / 500 | 1000 / 500 |
| Bench runs, gatesim | all pass | 12 of 12, gatesim 18 of 18 | 13 of 13, gatesim 18 of 18 |
| Mutants caught | 85% of 30, 70% of 20 in control | pass | 24 of 30 (open), 18 of 20 |
| RTL coverage | 90% lines and branches | pass | pass |
| Setup slack, routed | 0 | +1.1 ps | -54.4 ps inside, -167.2 ps at `ahb_hrdata` (open) |
| Hold slack, routed | 0 | -18.0 ps (open) | -7.4 ps (open) |
| Slew | Liberty's 320 ps | 86 pins over (open) | 385 pins over (open) |
| DRC / LVS / routing | clean | pass / pass / pass | 7,487 routing violations (open) |
| Static IR drop | 1.5% per level | pass | 3.0% VDD, 2.8% VSS (open) |
| Power (sign-off workload) | | 61.0 mW | 304.7 mW |
| Starting utilization | tile 54%, top 52% (spine) | 53.6% | 51.2% |
| Hold-buffer area | under 10% of cell area | 4.15% | 3.69% |
| SLVT share | at most 28% of cells | 19.8% | 18.0% |
| Insertion, south entry to any sink | 595 ps | 389.7 ps (flat, SS) | |
| Skew over every `clk` sink / tap spread | 100 ps / 25 ps | 72.3 / 15.8 ps (flat, SS); 72.8 / 14.9 ps (FF) | |
| Neighbor hold on the links | 0 | 92.7 ps (SS), 28.0 ps (FF) at the least | |
| Scan chains flushed | every chain | 8 of 8 | 13 of 13 |
| Cells (synthesized) | 52,000 tile, 28,000 top | 42,856 (RAY_SLOTS 4) | 22,126 own cells |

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
| `doc/` | The plan (specification), the interface, the design review, the clock hand-off report |
| `runs/` | Run table, run records, layout pictures, `signoff.csv` |

## Building and testing

The project needs the installed `signoff` command (the project's sign-off tool), OpenROAD-flow-scripts in
`$FLOW_HOME`, Yosys, Verilator, Icarus Verilog, OpenROAD, OpenSTA (`sta`), KLayout's Python module and Python 3
with pytest.

The test command, which CI runs, is

    make ci

It runs the model tests, the four-state reset check (and sees it fail with the resets left released), the self-test
of the clock-figure judge, the sign-off tool's `lock`, `design`, `bench`, `coverage` and `mutants` checks on both
levels, the tile flow through global and detailed placement with the floorplan and scan check, and
`signoff run --early` on the placed tile and on the top's netlist.

    make signoff

builds both levels to GDS (the tile first, then its views, then the top), runs `signoff run` on the tile and then
on the top, and then the project's own checks: flat timing with the clock figures (`flat-timing`), the layout
figures (`layout-figures`), the scan flush (`scan-flush`) and the four-state check (`xcheck`). It writes
`doc/clock_handoff.rst` and the layout pictures, and fails at the end if any run or check failed. The checks the
sign-off tool does not make are these:

| Target | Judges | Self-test |
|---|---|---|
| `flat-timing` | setup and hold across both levels (both netlists, each instance's SPEF, SS and FF, func and shift), insertion from the south entry (595 ps), skew over every `clk` sink (100 ps), tap spread (25 ps), macro clock lead (30 ps), neighbor hold on every link direction | `flat-timing-selftest` |
| `layout-figures` | hold-buffer area (under 10%), SLVT share (28%), starting utilization, clock-pin slew where the SDC limits it | `layout-figures-selftest` |
| `scan-flush` | every chain of both routed netlists flushed in Verilator, lengths, polarity, clocks and order against a static trace | `scan-flush-selftest` |
| `xcheck` | no control output unknown after reset, in Icarus | `xcheck-selftest` |

Other targets: `make place-tile`, `make place-top` and the later stages (`cts-`, `route-`, `gds-`),
`make layout-picture-tile`, `make bench-slots SLOTS=10`, `make model-test`. `python3 model/make_cases.py`
regenerates `tests/cases/`. Runs repeat exactly at a fixed `NUM_CORES` (default 4; the recorded runs used 8).

## Open items

Every item that the sign-off tool fails stands in `signoff/pending` with its figure and cause. In short:

- **Top routing.** The spine's global route keeps an overflow of 1,936 along the tiles' spine edges and between
  the offset west descriptor queues, and detailed routing stops after three iterations with 7,487 violations. So
  `routing`, `drc` and `lvs` fail at the top. The floorplan needs more horizontal room there, or fewer buses along
  the spine edges, before the top can route clean.
- **Top timing.** Setup -54.4 ps inside and -167.2 ps on `ahb_hrdata`, hold -7.4 ps, 385 slew pins and the hclk
  tree's clock slew (89.8 ps at TT against 60 ps), since no repair runs after routing at the top.
- **Top static drop** 3.0% on VDD and 2.8% on VSS against 1.5%.
- **Tile hold and slew.** Hold -18.0 ps on `spine_in_data` port paths after the post-route repair's Vt swaps, and
  a tie cell driving 190 inputs in `u_ray_rx`. The repair needs to split tie nets and insert hold buffers on
  routed parasitics. Inside the flat chip the same paths read +13.5 ps at FF.
- **Mutants.** The top catches 24 of 30 (85% needed); the six survivors and their reasons are listed.
- **H-tree rules.** The global router took the double-width rule off the trunk's centre net, one own-tree root and
  hclk to ease congestion; the east taps then arrive 15.8 ps after the west ones (within the 25 ps spread).
- **Flat timing in shift mode** did not finish (the slow session was stopped after 20 minutes in its link
  searches), so `make flat-timing` has not passed; the slow and fast functional sessions ran and are in
  `runs/top-route.rst`.
- **`make signoff` end to end.** The recorded runs were made stage by stage on one build, not by one `make signoff`
  from a clean checkout. The top's stage stamps were brought up to date by hand after its routing stages were run
  directly while their settings were being changed.
- The tile has more cells than planned (42,856 against about 26,000) at the smallest allowed `RAY_SLOTS`.
- With this top, no ray can reach a tile before its brick is loaded, so the tiles' refusal of early rays is only
  exercised by the tile-level self-checks.

The figures above come from the build of commit `67bfbb6` (RTL unchanged since `d567154`); the tile's whole run and the
top's whole run are recorded in `runs/signoff.csv`.
