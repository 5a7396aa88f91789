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

![routed top](runs/clean_grt_top_routed.png)

The routed top of run clean_grt (`make signoff` in a clean clone of commit 5242057),
431 x 259 um, with the notch empty and the eight hardened tiles on their grid. Its sign-off
fails on the slew of 3 to 4 clock pins (below). The last top that signed off is run
top_eco's (runs/top_eco_routed.png).

![routed tile](runs/clean_tile_routed.png)

The routed tile of run clean_signoff (`make signoff` in a clean clone of commit 0180804),
88.8 x 67.1 um, with M5 supply straps at a 1.35 um pitch.

## Targets and results

Run clean_grt is `make signoff` from a clean checkout of commit 5242057 with an empty build
folder (runs/clean_grt.rst, console log in runs/clean_grt_log.txt). Neither level signs off
on it: the tile misses the slew limit on 31 pins of one net and its record, and the top
misses the slew limit on 3 to 4 clock pins. The commits after it fix both in the flow (tile
ECO, c8a437e; far clock loads split at the tree stage, 3ed7bd5), shown on trials that were
not taken through a whole run. The last tile that signed off is run clean_signoff's (commit
0180804), the last top run top_eco's (flow at commit 919cf2b). Each row names its run;
runs/runs.csv gives each run's commit.

| target | limit | measured | run |
|---|---|---|---|
| tile setup and hold, SS and FF, func and shift, 5% OCV | no violation | +21.7 ps setup, +12.4 ps hold (sign-off) | clean_grt |
| tile sign-off | SIGNOFF PASS | **SIGNOFF PASS** on run clean_pin (`make signoff` from a clean clone of commit e34c20b; 28 checks, runs/signoff_eq_tile_pin.txt, runs/clean_pin.rst). Earlier: **FAIL** on run clean_grt: slew on 31 pins of one 120-load net (up to 353 ps against 320 ps) and the record (power 15.393 mW against 15.075 mW); trial tile_eco with the tile ECO passes every check but the record. SIGNOFF PASS on run clean_signoff (28 checks) | clean_grt, runs/signoff_eq_tile_grt.txt; tile_eco, runs/signoff_eq_tile_eco.txt; clean_signoff, runs/signoff_eq_tile.txt |
| tile static IR drop, DRC, LVS, routing, grid | 0.4%; no error | pass | clean_grt |
| tile power at the bench's workload | -- | 15.4 mW | clean_grt |
| tile cells | about 24,000 planned, 48,000 limit | 24,696 placed, 26,337 routed | clean_grt |
| tile starting utilization | 58% | 58.6% in an 86.6 x 64.8 um core | clean_grt |
| tile outline goal | at most 5,960 um2 | 5,959.1 um2 | clean_grt |
| SLVT share, tile | at most 28% | 0.0% placed, 0.19% routed | clean_grt |
| scripted register displacement | at most 1 um | 0.000 um after placement, tree and routing | clean_grt |
| tile clock insertion, SS / FF | 300 / 200 ps (plan) | 288.7 / 173.9 ps routed | clean_grt |
| tile clock spread, SS / FF | 80 / 55 ps (plan) | 72.8 / 46.2 ps routed (87.8 / 56.9 ps before the balance, run clean_signoff) | clean_grt |
| tile scan chains | every chain shifts | 2 of 2 (1,081 and 1,080 flops) | clean_grt |
| control outputs after reset | never unknown | pass | clean_grt, four-state simulation |
| throughput | 8,000 symbols per 1,000 cycles | 8,000 | bench run workload |
| RTL against the model | bit-exact | all 12 bench runs pass | sign-off bench |
| coverage | 90% lines and branches | passes | sign-off coverage |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30, 20 of 20; the three survivors fail the enable checks outside the sign-off (tb/macro_checks.sh) | sign-off mutants |
| top sign-off | SIGNOFF PASS | **FAIL** on run clean_grt: slew on 3 to 4 clock pins a corner (up to 344 ps against 320 ps, one stock-tree branch), levels (the tile's own report fails), and clocks only through a pending row that no longer fails; 27 checks pass, drc, equivalence, gate-level runs (24 of 24), slack (36 of 36), power and IR among them. FAIL on run top_fix on one signal slew pin and the clk port-register skew, both fixed on clean_grt. SIGNOFF PASS on run top_eco | clean_grt, runs/signoff_trieste_eq_grt.txt; top_fix; top_eco |
| top setup and hold, 5% OCV | no violation | met in every mode and corner in sign-off (slack 36 of 36; setup +65.7 ps, hold +9.1 ps); flow's extracted reading +69.0 ps setup, +9.1 ps hold | clean_grt |
| top layout time | within a session | 2 h 56 min from synthesis to extracted timing (first detailed route 63 min, ECO session 88 min, 14 threads, beside two trials); the whole `make signoff` about 4 h 40 min | clean_grt |
| top hold buffers | well under one per top register | 1,850 after the tree (0.96 per register), 1,951 after global route, 2,016 routed | clean_grt |
| top clock tree | balanced to the tiles | clk driver means 588 to 656 ps on global routes against 600.4 ps; routed spread 143 ps at SS and 172 ps at FF against 100 and 70 ps, insertion 617 and 477 ps against 600 and 420 ps (own checks) | clean_grt |
| top outline goal | at most 111,870 um2 | 111,870 um2 (sign-off goals pass) | clean_grt |
| top DRC, LVS, routing | no error | pass (drc 40 minutes beside a trial) | clean_grt |
| top static IR drop | 2.6% | pass in sign-off; top and tile sum 1.967% against 3% (own check) | clean_grt |
| top cells and SLVT share | 24,000 limit, at most 28% SLVT | 14,312 standard cells routed, 8.94% SLVT | clean_grt |
| top scan chains | every chain shifts | 21 of 21 | clean_grt |
| flat timing, both levels routed | no violation | SS func setup **-90.4 ps** from scan_in[12] into a scan input of tile 6 (a slow edge into the tile pin, which no limit holds); FF func hold +3 ps (-4.7 ps on top_fix); SS shift and FF shift pass | clean_grt |

## Status

Closed:
- the specification (doc/interface.rst), the plan and the review table;
- the reference model, its tests and the generated vectors;
- the RTL of both levels at `TAPS` = 3, frozen at commit cf3d14e, bit-exact against the model in
  every bench run;
- CI (`make test` through .ci/run with an empty HOME): 10 of 10 steps pass on a clean clone of
  commit f075acc in about 11 minutes (and of 5242057 in about 19, beside a layout run);
- the tile's clock spread: 72.8 / 46.2 ps routed at SS / FF against 80 / 55 ps, with every
  own check of the tile passing (run clean_grt);
- the top's port-register skew and its long signal wire (run top_fix's two sign-off misses),
  and the SRAM clock that arrived 200 ps early: all pass on run clean_grt;
- the three surviving mutants of the sign-off's draw fail the enable checks that run outside
  the sign-off (tb/macro_checks.sh, tb/README.rst);
- the hand-off views (`make views`) and the integration notes (doc/integration.rst); the views
  and the top's Liberty check (runs/top_liberty_check.txt) were run on the routed top of run
  top_eco, and the notes give that run's figures; neither was repeated on a later run.

Open:
- sign-off at both levels from one clean `make signoff`. Run clean_pin (a clean clone of commit
  e34c20b, started at 00:50 of its session) has signed off the tile (SIGNOFF PASS, own checks 23
  of 23); its top was still being built when this was written (runs/clean_pin.rst). On run clean_grt (commit 5242057) the
  tile fails on the slew of one 120-load net and on its record, and the top on the slew of 3
  to 4 clock pins of one stock-tree branch (signoff/pending, runs/clean_grt.rst). The tile ECO
  (commit c8a437e, trial tile_eco passes every check but the record) and the split of far
  clock loads (commit 3ed7bd5, trial top_far_split: no clock pin over 200 ps on global routes)
  have not yet been through a whole run;
- the records of both levels in runs/signoff.csv, renewed with `--record` on the first run of
  the current flow that passes;
- slews into the tiles' pins: the tiles' views set no limit there, so the flow leaves the top's
  nets into tile pins unrepaired; flat timing of run clean_grt misses SS func setup by 90.4 ps
  on such a path into tile 6 while sign-off, through the tile's Liberty, passes it
  (runs/clean_grt.rst);
- the top's own clock checks, the hold buffers (1,850 after the tree, 2,016
  routed on run clean_grt, about one per top register) and the ECO's reroute, which still walks
  the whole die (88 minutes on run clean_grt): figures in runs/clean_grt.rst;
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
