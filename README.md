# Trieste-EQ

Trieste-EQ is one subcarrier slice of an adaptive 2x2 polarization-demultiplexing
equalizer for a 400G coherent DSP, hardened in ASAP7 at 1.0 GHz. Each compute
cycle it takes 8 samples of each polarization (6-bit I and Q, two samples per
symbol) and delivers 4 equalized symbols of each polarization (8-bit I and Q)
to carrier recovery. Eight identical hardened tiles each run a 2x2 complex FIR
filter of 3 taps per sub-filter whose taps adapt by CMA and then by a
radius-directed multimodulus error. The top holds three capture SRAMs, two
coefficient SRAMs, the lane feeders, the sequencer and an AHB-Lite slave on its
own clock.

![placed tile](runs/eq_tile_placed.png)

The tile after detailed placement (run tile_ci_place, commit be13dc6): the six
tap slices' accumulator and coefficient registers, placed by our script, are
highlighted in their bit-slice columns.

## Targets and results

The design is not signed off. Figures come from the runs named, at the commit that
runs/runs.csv gives for each; placement figures are at the SS corner with ideal
clocks and no extracted parasitics.

| target | limit | measured | run |
|---|---|---|---|
| compute clock | 1.0 ns at SS, 30 ps setup uncertainty, 5% OCV | tile: worst slack +72 ps after placement (ideal clock); +62 ps setup, +7 ps hold after routing in the flow's own report | tile_ci_place, tile_route_grid |
| tile placed cells | about 24,000 planned, 48,000 limit | 25,547 (`TAPS` = 3), 26,594 after routing | tile_ci_place, tile_route_grid |
| tile starting utilization | 58% | 58.1% in an 86.6 x 64.8 um core | tile_ci_place |
| SLVT share, tile | at most 28% | 0.0% after placement (35.7% when synthesis could map to SLVT) | tile_ci_place, tile_taps3_place |
| static IR drop, tile | 0.4% | 0.51% VDD, 0.59% VSS in the flow's own analysis (not met) | tile_route_grid |
| throughput | 8,000 symbols per 1,000 cycles | 8,000 | bench run workload |
| RTL against the model | bit-exact | all 12 bench runs pass | `signoff --only bench` |
| coverage | 90% lines and branches | passes | `signoff --only coverage` |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30, 20 of 20 | `signoff --only mutants` |
| top placement | 1.0 ns at SS | worst slack +42 ps, no setup violation, 8,932 cells, 13.8% SLVT (ideal clocks, early tile abstract) | top_place (runs/top_place.rst) |
| top clock tree, routing, IR drop, DRC, LVS | specification's limits | not run yet; the tree step stops in hold repair (runs/top_cts.rst) | |

## Status

Closed:
- the specification (doc/interface.rst), the plan and the review table;
- the reference model, its tests and the generated vectors;
- the RTL of both levels at `TAPS` = 3, bit-exact against the model in every bench run;
- the tile's constraints and flow through detailed placement, with scan chains stitched and the
  datapath registers in their columns, and its early sign-off (lock, placement, sdc, constrained,
  exceptions pass).

Open:
- the tile's static IR drop (0.51% and 0.59% in the flow's analysis against 0.4%);
- the top's placement (a trial floorplan and placement are pictured in runs/top_place.png, see runs/trieste_eq_floorplan.rst), its timing, clock trees, routing and GDS, and the tile's views from its routed database;
- the full sign-off of both levels, the flat timing, scan shift and four-state simulations;
- three surviving mutants that no test at the top's ports can reach (listed in tb/README.rst).

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | `plan.rst` (structure, floorplan, clocks, budgets), `interface.rst` (the specification: ports, registers, arithmetic, timing), `design_review.rst` |
| `rtl/` | hand-written SystemVerilog, one module per file; `eq_pkg.sv` sets `TAPS` |
| `sim/` | behavioural models of the two SRAM macros |
| `model/` | bit-exact reference model, its tests, and the vector generator |
| `tests/cases/` | vectors written by `model/gen_cases.py` |
| `tb/` | self-checking top-level testbench |
| `constraints/` | SDC of each level, both modes |
| `flow/` | OpenROAD-flow-scripts configurations and Tcl hooks of each level |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `runs/` | run table, run records and layout pictures |

## Tools

The project needs the installed `signoff` command (the sign-off), OpenROAD-flow-scripts
with the ASAP7 platform, OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog
and Python 3 with NumPy and pytest.

## Commands

| command | what it does |
|---|---|
| `make test` | the CI test command: model tests, bench at both levels, the tile through placement, early sign-off of both levels, floorplan checks; ends with `ci: N passed, N failed` |
| `make cases` | regenerates `tests/cases/` from the model |
| `make tile-place`, `make tile`, `make tile-views` | the tile through placement, to GDS, and its abstract and Liberty views |
| `make top-place`, `make top` | the top through placement and to GDS |
| `make signoff` | both levels from a clean checkout to GDS, then the full sign-off |

`build/` holds every generated file. It may be a link to a cache folder.
