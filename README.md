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

![routed top](runs/clean_pin_top_routed.png)

The routed top of run clean_pin (`make signoff` in a clean clone of commit e34c20b),
431 x 259 um, with the notch empty and the eight hardened tiles on their grid. Its sign-off
fails one item: the port-register skew at SS, by 0.05 ps on 1 of 329 registers (below). The
last top that signed off is run top_eco's (runs/top_eco_routed.png).

![routed tile](runs/clean_pin_tile_routed.png)

The routed tile of the same run, 88.8 x 67.1 um, with M5 supply straps at a 1.35 um pitch.
It signs off (SIGNOFF PASS).

## Targets and results

Run clean_pin is `make signoff` from a clean checkout of commit e34c20b with an empty build
folder, 4 h 35 min on 14 layout threads (runs/clean_pin.rst, console log in
runs/clean_pin_log.txt, verdicts in runs/signoff_eq_tile_pin.txt and
runs/signoff_trieste_eq_pin.txt). The tile signs off on it. The top passes 29 sign-off checks
and fails `clocks` on one item, the port-register skew in func mode at SS (50.05 ps against
50 ps, one `in_data` register); its own clock budgets fail too. Flat timing of both levels
passes at both corners. Each row names its run; runs/runs.csv gives each run's commit.

| target | limit | measured | run |
|---|---|---|---|
| tile setup and hold, SS and FF, func and shift, 5% OCV | no violation | +23.1 ps setup, +11.7 ps hold (sign-off) | clean_pin |
| tile sign-off | SIGNOFF PASS | **SIGNOFF PASS** (28 checks; electrical 13 of 13, record 16 of 16) | clean_pin, runs/signoff_eq_tile_pin.txt |
| tile static IR drop, DRC, LVS, routing, grid | 0.4%; no error | pass | clean_pin |
| tile power at the bench's workload | -- | 15.39 mW | clean_pin |
| tile cells | about 24,000 planned, 48,000 limit | 24,696 placed, 26,344 routed | clean_pin |
| tile starting utilization | 58% | 58.6% in an 86.6 x 64.8 um core | clean_pin |
| tile outline goal | at most 5,960 um2 | 5,959.1 um2 | clean_pin |
| SLVT share, tile | at most 28% | 0.0% placed, 0.19% routed | clean_pin |
| scripted register displacement | at most 1 um | 0.000 um after placement, tree and routing | clean_pin |
| tile clock insertion, SS / FF | 300 / 200 ps (plan) | 288.4 / 173.7 ps routed | clean_pin |
| tile clock spread, SS / FF | 80 / 55 ps (plan) | 71.4 / 45.2 ps routed | clean_pin |
| tile scan chains | every chain shifts | 2 of 2 (1,081 and 1,080 flops) | clean_pin |
| control outputs after reset | never unknown | pass | clean_pin, four-state simulation |
| throughput | 8,000 symbols per 1,000 cycles | 8,000 | bench run workload |
| RTL against the model | bit-exact | all 12 bench runs pass | sign-off bench |
| coverage | 90% lines and branches | passes | sign-off coverage |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30, 20 of 20; the three survivors fail the enable checks outside the sign-off (tb/macro_checks.sh) | sign-off mutants |
| top sign-off | SIGNOFF PASS | **FAIL** on one item of `clocks`: port-register skew, func, SS, 50.05 ps against 50 ps (`u_input/sample_data[55]` at 482.1 ps against a mean of 532.2 ps; 1 of 329 registers), listed in signoff/pending; 29 checks pass, drc, lvs, equivalence, gate-level runs (24 of 24), slack (36 of 36), electrical, power, IR, levels and goals among them. SIGNOFF PASS on run top_eco | clean_pin, runs/signoff_trieste_eq_pin.txt; top_eco |
| top setup and hold, 5% OCV | no violation | met in every mode and corner in sign-off (slack 36 of 36; setup +66.0 ps, hold +9.0 ps); flow's extracted reading +35.9 ps setup, +9.0 ps hold | clean_pin |
| top layout time | within a session | 2 h 23 min from synthesis to extracted timing (first detailed route 55 min, ECO reroute 57 min, 14 threads); the whole `make signoff` 4 h 35 min | clean_pin |
| top hold buffers | well under one per top register | 1,537 after the tree (0.83 per register), 1,863 after global route, 1,873 routed, 1,116 of them on `in_data` inputs | clean_pin |
| top clock tree | balanced to the tiles | clk driver means 534 to 560 ps at the tree against 549.2 ps; routed spread 155 ps at SS and 181 ps at FF against 100 and 70 ps, insertion 605 and 469 ps against 600 and 420 ps (own checks; what the spread holds: runs/clean_pin.rst) | clean_pin |
| top outline goal | at most 111,870 um2 | 111,870 um2 (sign-off goals pass) | clean_pin |
| top DRC, LVS, routing | no error | pass | clean_pin |
| top static IR drop | 2.6% | pass in sign-off; top and tile sum 1.970% against 3% (own check) | clean_pin |
| top cells and SLVT share | 24,000 limit, at most 28% SLVT | 14,139 standard cells routed, 9.21% SLVT | clean_pin |
| top scan chains | every chain shifts | 21 of 21 | clean_pin |
| flat timing, both levels routed | no violation | pass at SS and FF, func and shift: SS func setup +58 ps (-90.4 ps on run clean_grt, before the tile-pin limit), FF func hold +9 ps | clean_pin, runs/flat_timing_pin.txt |
| hand-off views and the top's Liberty check | every view; within the check's limits | `make views` builds both levels' views; `make check-top-liberty` passes at SS and FF (inputs within 0.00 ps, clock-to-output setup within 15.7 ps, hold within 41.4 ps) | clean_pin, runs/top_liberty_check_pin.txt |

## Status

Closed:
- the specification (doc/interface.rst), the plan and the review table;
- the reference model, its tests and the generated vectors;
- the RTL of both levels at `TAPS` = 3, frozen at commit cf3d14e, bit-exact against the model in
  every bench run;
- CI (`make test` through .ci/run with an empty HOME): 10 of 10 steps pass on a clean clone of
  commit e34c20b in about 15 minutes beside a layout run (and of f075acc in about 11 minutes);
- the tile: SIGNOFF PASS from a clean `make signoff` (run clean_pin), with every own check,
  scan shift and the four-state simulation passing, and its record renewed;
- slews into the tiles' pins: the tile's views carry the standard cells' 320 ps limit on each
  data input and read their setup arcs at that edge (doc/plan.rst, Tile input pins); flat
  timing of both levels now passes (run clean_grt had missed SS setup by 90.4 ps);
- the top's clock-pin slew of run clean_grt (far clock loads split at the tree stage) and the
  top's record, renewed from run clean_pin's build with `--record`;
- the three surviving mutants of the sign-off's draw fail the enable checks that run outside
  the sign-off (tb/macro_checks.sh, tb/README.rst);
- the hand-off views (`make views`) and the integration notes (doc/integration.rst); the views
  and the top's Liberty check were run on the routed top of run clean_pin
  (runs/top_liberty_check_pin.txt); the notes give run top_eco's figures.

Open:
- the top's sign-off: one item, the port-register skew at SS (50.05 ps against 50 ps) on run
  clean_pin, in signoff/pending. Nothing after routing checks port-register skew on extracted
  parasitics; the route-session ECO should, before its hold repair (runs/clean_pin.rst);
- the top's own clock budgets (spread 155 / 181 ps against 100 / 70 ps, insertion 605 / 469
  ps against 600 / 420 ps): listed misses, with what the figures hold in runs/clean_pin.rst;
- the hold buffers, 1,873 routed (about one per top register), 1,116 of them on the `in_data`
  inputs, whose minimum budget counts from the registers' mean arrival;
- the top's own Liberty reads its input arcs at an ideal edge and sets no input limit;
- the integration notes still give run top_eco's figures;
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
