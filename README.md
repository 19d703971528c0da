# Jackfruit-FP

Jackfruit-FP is the trilinear ray-marching projector cluster of a cone-beam CT iterative reconstruction
accelerator. It marches rays through a chain of four 16x16x16 voxel bricks, one in each of four hardened projector
tiles (`jfp_tile`), and either sums the interpolated voxels into a 64x64 tile of detector pixels (forward) or
scatters each ray's value back into the voxels with the same weights (backprojection). The cluster top (`jfp_top`)
holds the descriptor queues, the brick loader, the detector accumulator, the result writer and an AHB-Lite register
block, with 40 SRAM macros in all. The target is ASAP7 at 1.0667 GHz.

![Placed tile](runs/pictures/jfp_tile_placed.png)

The placed tile: eight parity banks along the outer (north) edge in facing pairs, the spine edge with its pins at
the south. The placed top is in `runs/pictures/jfp_top_placed.png`.

## Status

The design is **not signed off**. The RTL of both levels is complete at full size and passes every bench run
against the reference model. Both levels are placed, with scan chains stitched. Clock trees,
routing, GDS and the full sign-off run have not been run yet, so most targets below are still unmeasured.

| Target (slow corner SS 0.63 V 100 C, 5% OCV) | Limit | Measured | Run |
|---|---|---|---|
| Forward throughput | 1000 samples per 1000 cycles | 1000 | bench `workload`, RAY_SLOTS 4 and 10 |
| Backprojection throughput | 500 samples per 1000 cycles | 500 | bench `workload`, RAY_SLOTS 4 and 10 |
| Bench runs against the model | all pass | 9 of 9 pass | `signoff --only bench`, both levels |
| Mutants caught | 85% of 30, 70% of 20 in control | top 24 of 30 and 18 of 20; tile passes | `signoff --only mutants` |
| Early constraints and taps | no failure | PARTIAL, no failure, both levels | `signoff --early` |
| RTL coverage | 90% lines and branches | 99.6% lines, 98.7% branches | `signoff --only coverage`, jfp_top |
| Tile setup at detailed placement | WNS -47 ps or better | -1.7 ps | runs/trial-synthesis.rst |
| Top setup at detailed placement | WNS -47 ps or better | -38.9 ps | runs/top-placement.rst |
| Tile size | about 26,000 cells (estimate) | 42,864 cells, RAY_SLOTS 4 | runs/trial-synthesis.rst |
| Top size, own logic | about 14,000 cells (estimate) | 22,037 cells | runs/top-placement.rst |
| Outline | tile 54%, spine 52% | tile 142.6 x 121.0 um at 54%, die 296.8 x 339.2 um, spine 53.1% | runs/README.rst |
| Setup and hold, routed, SS and FF | 0 ps | not run | |
| Insertion delay, south entry to any sink | 595 ps | not run | |
| Core clock skew / tap spread | 100 ps / 25 ps | not run | |
| Hold buffers | under 10% of cell area | not run | |
| SLVT share | at most 28% of cells | not run | |
| Static IR drop | 1.5% per level | not run | |

The placement figures come from commit `7d1a70f`; the bench, coverage and throughput figures from the sign-off runs
on commit `8aad0ff`, which changed only the detector accumulator's lane merge since.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `files_tile.f` and `files_top.f` list them in order |
| `tb/` | The self-checking testbench `jfp_top_tb`, its memory model and behavioural macro models |
| `model/` | The bit-exact Python reference model and the generator of the test cases |
| `tests/` | Model tests, generated cases (`tests/cases/`), the four-state reset check |
| `constraints/` | SDC per level and mode (`func`, `shift`), in ps and fF |
| `flow/`, `scripts/flow/` | ORFS configuration and the project's own Tcl hooks, the floorplan check |
| `designs/`, `signoff/` | Design descriptions and sign-off configurations per level |
| `doc/` | The plan (specification), the interface, the design review |
| `runs/` | Run table, run records, layout pictures |

## Building and testing

The project needs the installed `signoff` command (the project's sign-off tool), OpenROAD-flow-scripts in
`$FLOW_HOME`, Yosys, Verilator, Icarus Verilog, OpenROAD and Python 3 with pytest.

The test command, which CI runs, is

    make ci

It runs the model tests, the four-state reset check (and sees it fail with the resets left released), the sign-off
tool's `lock`, `design`, `bench` and `mutants` checks on both levels, the tile flow through global and detailed
placement with the floorplan and scan check, and `signoff run --early` on the placed tile and on the top's netlist.

Other targets: `make place-tile`, `make place-top` and the later stages (`cts-`, `route-`, `gds-`), `make
bench-slots SLOTS=10` (the bench at another ray-context size), `make model-test`, `make xcheck`. `python3
model/make_cases.py` regenerates `tests/cases/`.

## Open items

Each item that fails is listed in `signoff/pending` with its figure.

- Top placement and its timing, clock trees (the scripted H-tree), routing, GDS and the hand-off views.
- The full `signoff run` at both levels, and the project's own scripts for flat timing, insertion delay, skew, tap
  spread, neighbor hold, hold-buffer area, SLVT share and the scan-shift simulation.
- Six of the top's mutants survive (24 of 30 caught), listed in `signoff/pending`; the bench needs sharper checks.
- Hold is not repaired yet (-15 ps into the tile's banks with ideal clocks).
- The tile has more cells than planned (about 40,000 against 26,000) at the smallest allowed `RAY_SLOTS`.
