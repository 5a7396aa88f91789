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

![routed top](runs/top_fix_routed.png)

The routed top of run top_fix (top flow of commit 465ffcb on the tile of run clean_signoff),
431 x 259 um, with the notch empty and the eight hardened tiles on their grid; its sign-off
fails on one slew pin and one clock-skew item (below). The last top that signed off is run
top_eco's (runs/top_eco_routed.png).

![routed tile](runs/clean_tile_routed.png)

The routed tile of run clean_signoff (`make signoff` in a clean clone of commit 0180804),
88.8 x 67.1 um, with M5 supply straps at a 1.35 um pitch.

## Targets and results

Run clean_signoff is `make signoff` from a clean checkout of commit 0180804 with an empty
build folder (runs/clean_signoff.rst, console log in runs/clean_signoff_log.txt). Its tile gives
SIGNOFF PASS; its top gives SIGNOFF FAIL, on three flow defects that the commits after it fix
(below). The last top that signed off is run top_eco (flow at commit 919cf2b), which the
committed flow no longer rebuilds. Each row names its run; runs/runs.csv gives each run's commit.

| target | limit | measured | run |
|---|---|---|---|
| tile setup and hold, SS and FF, func and shift, 5% OCV | no violation | +13.7 ps setup, +12.5 ps hold (sign-off) | clean_signoff |
| tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks, record within 2% of runs/signoff.csv | clean_signoff, runs/signoff_eq_tile.txt |
| tile static IR drop, DRC, LVS, routing, grid | 0.4%; no error | pass | clean_signoff |
| tile power at the bench's workload | -- | 15.1 mW | clean_signoff |
| tile cells | about 24,000 planned, 48,000 limit | 24,696 placed, 26,232 routed | clean_signoff |
| tile starting utilization | 58% | 58.6% in an 86.6 x 64.8 um core | clean_signoff |
| tile outline goal | at most 5,960 um2 | 5,959.1 um2 | clean_signoff |
| SLVT share, tile | at most 28% | 0.0% placed, 0.19% routed | clean_signoff |
| scripted register displacement | at most 1 um | 0.000 um after placement, tree and routing | clean_signoff |
| tile clock insertion, SS / FF | 300 / 200 ps (plan) | 276.6 / 170.1 ps routed | clean_signoff |
| tile clock spread, SS / FF | 80 / 55 ps (plan) | **87.8 / 56.9 ps routed: miss**; 72.8 / 46.2 ps with the tile's tree balanced | clean_signoff; tile_balance |
| tile scan chains | every chain shifts | 2 of 2 (1,081 and 1,080 flops) | clean_signoff |
| control outputs after reset | never unknown | pass | clean_signoff, four-state simulation |
| throughput | 8,000 symbols per 1,000 cycles | 8,000 | bench run workload |
| RTL against the model | bit-exact | all 12 bench runs pass | sign-off bench |
| coverage | 90% lines and branches | passes | sign-off coverage |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30, 20 of 20 | sign-off mutants |
| top sign-off | SIGNOFF PASS | **FAIL** on run clean_signoff (equivalence, gate-level runs, power and IR from one restitch defect; 3 slew pins; setup -17.9 ps at scan_out[12]; hold -1.5 ps at FF on 22 in_data inputs; stale bump file). **FAIL** on run top_fix, with the fixes, on two items: one slew pin at 327 ps against 320 ps, and clk port-register skew 52.4 ps against 50 ps on 5 of 329 port registers; equivalence, gate-level runs, slack (36 of 36), power and IR pass. SIGNOFF PASS on run top_eco | clean_signoff; top_fix; top_eco |
| top setup and hold with the fixes, 5% OCV | no violation | met in every mode and corner in sign-off (slack 36 of 36); flow's extracted reading +19.1 ps setup, +8.0 ps hold | top_fix |
| top layout time | within a session | 2 h 7 min from synthesis to extracted timing (first detailed route 57 min, ECO reroute 49 min, 14 threads) | clean_signoff |
| top hold buffers | well under one per top register | 1,762 after the tree (0.91 per register), 1,982 routed | clean_signoff |
| top clock tree | balanced to the tiles | clk driver means 532.4 to 556.9 ps against 546.8 ps | clean_signoff |
| top outline goal | at most 111,870 um2 | 111,870 um2 | top_eco |
| top DRC, LVS, routing | no error | lvs and routing pass on clean_signoff; drc in runs/clean_signoff.rst | clean_signoff |
| top setup and hold, 5% OCV | no violation | met on top_eco (setup +107.8 ps, hold +5.1 ps at FF); missed on clean_signoff as above | top_eco; clean_signoff |
| top static IR drop | 2.6% | 1.86% VDD, 1.64% VSS | top_eco |
| top cells and SLVT share | 24,000 limit, at most 28% SLVT | 16,432 standard cells, 7.93% SLVT | top_eco |
| top scan chains | every chain shifts | 21 of 21 | clean_signoff, top_fix |
| flat timing, both levels routed | no violation | FF func hold -4.7 ps out of tile 2 (top_fix), -9.9 ps into tile 6 (clean_signoff); the other three pass on both; all four passed on top_eco | top_fix; clean_signoff |

## Status

Closed:
- the specification (doc/interface.rst), the plan and the review table;
- the reference model, its tests and the generated vectors;
- the RTL of both levels at `TAPS` = 3, frozen at commit cf3d14e, bit-exact against the model in
  every bench run;
- CI (`make test` through .ci/run with an empty HOME): 10 of 10 steps pass on a clean clone of
  commit 1c3ca33 in about 15 minutes on an idle machine;
- the tile from a clean checkout: `make signoff` at commit 0180804 rebuilt it with the same
  figures as run tile_fit and its sign-off gives SIGNOFF PASS (run clean_signoff);
- the hand-off views (`make views`) and the integration notes (doc/integration.rst); the views
  and the top's Liberty check (runs/top_liberty_check.txt) were run on the routed top of run
  top_eco, and the notes give that run's figures; neither was repeated on run clean_signoff.

Open:
- the top at the committed flow: run clean_signoff's top failed sign-off. Its causes are fixed
  in commits 6c94854 (scan restitch walked through a buffer shared with logic; slow buffers
  upsized in the ECO; setup repaired in the ECO), f28b70b (the ECO and the extracted-timing stage
  read the project's constraints after extraction, as sign-off does) and 465ffcb (bump sites).
  Run top_fix (the top with these fixes on run clean_signoff's tile and placement,
  runs/top_fix.rst) passes every one of those checks and fails on two others: one slew pin at the
  far end of a 130 um wire (327 ps against 320 ps; the ECO upsizes drivers, and a wire this long
  needs a buffer halfway), and the clk port-register skew (52.4 ps against 50 ps: the in_data
  registers lie on leaves delayed to the register target, the ports count from the mean);
- the top's own clock checks: insertion 626 ps against 600 ps and spread 325 ps against 100 ps
  at SS on clean_signoff. `g_coef_mem[0]`'s clock arrives 200 ps early, because the SRAM's copy
  of a leaf buffer skips that leaf's sink-side balance buffers, and the tile pins, lined up
  within 10 ps after the tree, spread over 79 ps once routed;
- flat timing at FF: hold -4.7 ps out of a tile (top_fix) and -9.9 ps into one (clean_signoff),
  where the top's repair timed the path through the tile's fast view;
- `make signoff` at one commit with SIGNOFF PASS at both levels and every own check passing;
  the next clean run also carries the tile's tree balance (commit bccb527, run tile_balance);
- the tile's clock spread (signoff/pending), fixed in the flow by the balance, not yet in a
  clean run;
- the top's hold buffers on `in_data` (about half of the 1,762 after the tree): the ports count
  from the register nearest the mean arrival, with a zero minimum input delay and 5% OCV;
- the ECO's reroute still walks the whole die (49 minutes for 123 cells on clean_signoff);
- where the first detailed route's violations lie: `scripts/drc_classes.tcl` sorts the router's
  reports, but the flow reports only from the fifth pass on (1 violation left on clean_signoff);
- three surviving mutants that no test at the top's ports can reach (listed in tb/README.rst);
  all three are caught by the enable checks outside the sign-off (tb/macro_checks.sh);
- release 1.0 is not tagged: it waits for a clean `make signoff` that passes at both levels.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | `plan.rst` (structure, floorplan, clocks, budgets), `interface.rst` (the specification: ports, registers, arithmetic, timing), `design_review.rst`, `integration.rst` (outline, pins, port budgets, clocks, resets, scan, power and hand-off for chip integration) |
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
| `make test` | the CI test command: model tests, the bench at both levels with coverage and mutants (beside the flow), the tile through placement with its early sign-off and floorplan check, the top's synthesis, its early sign-off on the synthesized netlist and the floorplan check on its floorplan (scan chains left out, since they are stitched later); ends with `ci: N passed, N failed` |
| `make cases` | regenerates `tests/cases/` from the model |
| `make tile-place`, `make tile`, `make tile-views` | the tile through placement, to GDS, and its abstract and Liberty views |
| `make top-place`, `make top` | the top through placement, and to GDS with the ECO in the detailed route's session, then its extracted timing at both corners (`final_timing.tcl`) |
| `make own-checks-tile`, `make own-checks-top` | SLVT share, utilization, cells, register displacement, clock latency and skew, the hierarchical IR sum |
| `make scan-sim-tile`, `make scan-sim-top`, `make four-state` | scan shift through every chain, and the four-state RTL simulation |
| `make flat-timing` | flat timing of both levels in OpenSTA, SS and FF, func and shift |
| `make signoff` | both levels from a clean checkout to GDS on 14 layout threads (`SIGNOFF_THREADS`), the full sign-off of each and every own check, the tile's beside the top's layout; ends with the flow's stage times and `signoff: N passed, N failed` |
| `make views` | the hand-off views of both levels into `build/views/`: GDS, abstract LEF, Liberty at the slow, typical and fast corners, netlist, SPEF and the SDC of each mode |
| `make check-top-liberty` | the top's Liberty against flat timing at its ports, both corners |
| `openroad -exit -no_init scripts/drc_classes.tcl` | the detailed router's violation reports (`DRC_REPORTS`) sorted by place, type and layer, and 10 um bin, on a database (`DRC_DB`) |
| `tb/macro_checks.sh OUT [NETLIST]` | the bench's twelve runs with the macro enable checks bound in (outside the sign-off) |

`build/` holds every generated file. It may be a link to a cache folder.
