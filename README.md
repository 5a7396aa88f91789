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

![routed top](runs/top_rails_routed.png)

The routed top (run top_rails, flow at commit aa6627c, before its ECO stage), 431 x 259 um,
with the notch empty and the eight hardened tiles on their grid.

![routed tile](runs/tile_routed.png)

The routed tile (run tile_route_1p35, tile flow at commit 765e403), 88.8 x 67.1 um,
with M5 supply straps at a 1.35 um pitch.

## Targets and results

The tile is signed off: `signoff run signoff/eq_tile.toml` gave SIGNOFF PASS on the
layout of run tile_route_1p35 (sign-off started at commit 91cec68, verdict in
runs/signoff_eq_tile.txt, figures in runs/signoff.csv). The top is not signed off. Its figures
come from run top_rails (flow at commit aa6627c) unless a row names run top_sram_tracks.
Figures come from the runs named; runs/runs.csv gives the commit of each.

| target | limit | measured | run |
|---|---|---|---|
| tile setup and hold, SS and FF, func and shift, 5% OCV | no violation | +29.8 ps setup, +10.8 ps hold (sign-off) | tile sign-off |
| tile static IR drop | 0.4% | 0.14% in sign-off (0.39% VDD and 0.36% VSS in the flow's slow-corner analysis) | tile sign-off, tile_route_1p35 |
| tile DRC, LVS, routing, grid | no error | pass | tile sign-off |
| tile power at the bench's workload | -- | 15.3 mW | tile sign-off |
| tile cells | about 24,000 planned, 48,000 limit | 24,714 placed, 27,273 routed | own checks |
| tile starting utilization | 58% | 58.6% in an 86.6 x 64.8 um core | own checks |
| SLVT share, tile | at most 28% | 0.0% placed, 0.2% routed | own checks |
| scripted register displacement | at most 1 um | 0.000 um after placement, tree and routing | own checks |
| tile clock insertion and skew | no number in the plan | 265 ps and 180 ps at SS, 160 ps and 121 ps at FF (routed) | own checks |
| tile scan chains | every chain shifts | 2 of 2 (1,080 and 1,081 flops) | scan shift simulation |
| control outputs after reset | never unknown | pass | four-state simulation |
| throughput | 8,000 symbols per 1,000 cycles | 8,000 | bench run workload |
| RTL against the model | bit-exact | all 12 bench runs pass | sign-off bench |
| coverage | 90% lines and branches | passes | sign-off coverage |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30, 20 of 20 | sign-off mutants |
| top placement | 1.0 ns at SS | worst slack +56.7 ps, ideal clocks, routed tile views; floorplan check passes | top_cts_balanced |
| top clock tree | balanced to the tiles | clk driver means 509 to 604 ps, tile registers at the 523 ps target; +5.9 ps setup, +12.9 ps hold after repair | top_cts_balanced |
| top clock tree (final tree) | balanced to the tiles | clk driver means 508 to 586 ps, tile registers at the 523 ps target; +21.1 ps setup, +14.0 ps hold after repair | top_sram_tracks |
| top DRC | no class of error beyond a stock block's | 1,860 markers of M6.W.2 on the M5 to M8 via stacks (not met) | top_rails before the ECO |
| top routing and GDS | no router violation | routed with 0 violations, GDS written; flow report +45.3 ps setup, -18.2 ps hold (scan_in[6] into a tile), 18 slew violations | top_sram_tracks (runs/top_route.rst) |
| top cells and SLVT share | 24,000 limit, at most 28% SLVT | 15,094 standard cells, 8.56% SLVT; own checks 23 of 23 pass, IR sum 1.51% against 3% | top_rails before the ECO, runs/own_checks_top.txt |
| top sign-off | SIGNOFF PASS | not signed off. Whole run on top_rails before the ECO: SIGNOFF FAIL, 24 checks passed; misses in drc (M6.W.2), clock slew, hold and slew | runs/signoff_trieste_eq_top_rails_base.txt |
| top setup and hold, 5% OCV | no violation | setup met in every mode and corner; hold -12.6 ps at SS, -5.5 ps at FF on scan inputs of the feeders (the ECO repairs them, not yet signed off) | top_rails before the ECO |
| top static IR drop | 2.6% | 1.37% VDD, 1.17% VSS at 112 bump sites (7.83% and 3.41% on top_sram_tracks) | top sign-off on top_rails before the ECO |
| top slew, clock slew | Liberty limit, 60 ps on clock pins | 10 pins over 320 ps (worst 381 ps); clock slew 173 ps on 91 of 1,941 clock pins (not met) | top_rails before the ECO |
| top scan chains | every chain shifts | 21 of 21 (tile chains 1,080 and 1,081 flops, clk chains 461, hclk chain 87), on the routed top | top_rails before the ECO, runs/top_rails_base_checks.txt |
| flat timing, both levels routed | no violation | SS func +37 ps setup, -13 ps hold, FF func -5 ps hold (scan inputs of the feeders); shift passes at SS and FF | top_rails before the ECO, runs/top_rails_base_checks.txt |

## Status

Closed:
- the specification (doc/interface.rst), the plan and the review table;
- the reference model, its tests and the generated vectors;
- the RTL of both levels at `TAPS` = 3, frozen at commit cf3d14e, bit-exact against the model in
  every bench run;
- the tile: constraints, flow to GDS, views at each corner in a session of its own, and its full
  sign-off (SIGNOFF PASS), with its own checks, scan shift simulation and the four-state
  simulation passing. A clean clone at commit 808ddc4 rebuilt it with `make tile-views` to the same
  DEF, netlist, LEF and Liberty files and a GDS of the same geometry (runs/tile_clean_rebuild.txt);
- the top's floorplan, placement (CI places it and checks it), clock tree, routing and GDS.

Open (each stands in signoff/pending with its figure):
- the top's sign-off. A whole run on the routed top of run top_rails, before its ECO stage, ended
  SIGNOFF FAIL with 24 checks passed (runs/signoff_trieste_eq_top_rails_base.txt). IR drop now
  passes (1.37% VDD, 1.17% VSS against 2.6%; 7.83% and 3.41% before), as do the reset's hold in
  shift, levels, lvs, routing, power, gatesim, mutants and coverage. It misses:
  - drc: 1,860 markers of M6.W.2 (M6 at most 640 nm wide) on the stacked vias from the M5 straps
    to the 1.6 um M8 straps, which needs a change to the grid and a new run from the floorplan;
  - clock slew, 173 ps against 60 ps on 91 clock pins: the tree builder legalized the leaf buffers
    of the feeders' window-gate trees in a channel up to 115 um from their registers, and the fix
    (moving each leaf driver to its registers after the tree) has not been run;
  - hold on scan inputs of the feeders (up to -12.6 ps) and slew on 10 pins. The ECO stage repairs
    both (39 cells changed); its routing had not finished when the session ended, so the ECO's
    database has not been signed off;
- the ECO's database in the own checks, flat timing and the scan simulation, which ran on the
  layout before the ECO (own checks 23 of 23 pass, IR sum 1.51% against 3%, runs/own_checks_top.txt);
- `make signoff` end to end from a clean checkout: a clean clone rebuilt the tile identically;
  its top part was stopped to leave the memory to the top run, after two routers side by side had
  run the machine out of memory;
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
| `make test` | the CI test command: model tests, bench at both levels, the tile and the top through placement, early sign-off of both levels, floorplan checks; ends with `ci: N passed, N failed` |
| `make cases` | regenerates `tests/cases/` from the model |
| `make tile-place`, `make tile`, `make tile-views` | the tile through placement, to GDS, and its abstract and Liberty views |
| `make top-place`, `make top` | the top through placement, and to GDS through its ECO stage |
| `make own-checks-tile`, `make own-checks-top` | SLVT share, utilization, cells, register displacement, clock latency and skew, the hierarchical IR sum |
| `make scan-sim-tile`, `make scan-sim-top`, `make four-state` | scan shift through every chain, and the four-state RTL simulation |
| `make flat-timing` | flat timing of both levels in OpenSTA, SS and FF, func and shift |
| `make signoff` | both levels from a clean checkout to GDS, the full sign-off of each and every own check; ends with `signoff: N passed, N failed` |

`build/` holds every generated file. It may be a link to a cache folder.
