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

![routed top](runs/eco_crossing_top_routed.png)

The routed top of run eco_crossing, 431 x 259 um, with the notch empty and the eight
hardened tiles on their grid: the frozen top with the crossing reset ECO.

![routed tile](runs/clean_skew_tile_routed.png)

The routed tile, 88.8 x 67.1 um, with M5 supply straps at a 1.35 um pitch (run clean_skew;
every later run has rebuilt the same DEF).

## Release 1.1

Release 1.1 is the head of main that carries this README, signed off at commit 7a35dfe. It
delivers the frozen RTL of both levels (commit cf3d14e), the crossing reset ECO of the top
(`eco/`), the specification, the reference model and its vectors, the self-checking
testbench, the constraints, the flow that rebuilds both levels and the ECO from a clean
checkout, the hand-off views (`make views`) and the integration notes (doc/integration.rst).
It carries the crossing reset mend: a transfer presented in the first cycle after `hresetn`
rises while `rst_n` is still low is refused and never acts. Release 1.0 (commit f4106b3, run
clean_skew) predates the mend.

The hand-off comes from run eco_crossing (runs/eco_crossing.rst, console log
runs/eco_crossing_log.txt). `make top` of commit d70ec10 rebuilt the frozen top in a clone
whose build held run clean_reset's tile, which make found up to date. Its routed database is
identical to that of run clean_eco2, the best routed top. `make top-eco` of commit 70a2659
then made the ECO on that routed database with two tie cells and three nets routed again,
every other cell, wire and pin and the clock tree unchanged (the ECO's `[frozen]` check).
`make signoff JOBS=8` of commit 7a35dfe in the same clone found both layouts up to date,
since no layout input had changed, and ended in `signoff: 14 passed, 2 failed`. The tile
gives SIGNOFF PASS (28 checks), the frozen top SIGNOFF PASS (31 checks) and the top with the
ECO SIGNOFF PASS (32 checks, with `[frozen]` and the record). Scan shift, the four-state
simulation, the macro enable checks and flat timing pass. The two failed steps are the own
checks of the two tops, which fail on the clk budget rows. The commits after 7a35dfe change
documents and run records only.

The top misses the plan's own clock budgets for clk and the aim of well under one hold
buffer per register (Open, below), so the design is not signed off by the project's own
definition, which asks every own script to pass as well.

## Targets and results

Each row gives the figure of the layout that is handed off, from run eco_crossing
(runs/eco_crossing.rst); runs/runs.csv gives each run's commit. Verdicts are in
runs/signoff_eq_tile_eco_crossing.txt, runs/signoff_trieste_eq_frozen.txt and
runs/signoff_trieste_eq_eco_crossing.txt.

| target | limit | measured | run |
|---|---|---|---|
| tile sign-off | SIGNOFF PASS | **SIGNOFF PASS** (28 checks) | eco_crossing |
| tile setup and hold, SS and FF, func and shift, 5% OCV | no violation | +21.7 ps setup, +12.3 ps hold (sign-off) | eco_crossing |
| tile static IR drop, DRC, LVS, routing, grid | 0.4%; no error | pass (IR 0.106%) | eco_crossing |
| tile power at the bench's workload | -- | 15.39 mW | eco_crossing |
| tile cells | about 24,000 planned, 48,000 limit | 24,696 placed, 26,344 routed | eco_crossing |
| tile starting utilization | 58% | 58.6% in an 86.6 x 64.8 um core | eco_crossing |
| tile outline goal | at most 5,960 um2 | 5,959.1 um2 | eco_crossing |
| SLVT share, tile | at most 28% | 0.0% placed, 0.19% routed | eco_crossing |
| scripted register displacement | at most 1 um | 0.000 um after placement, tree and routing | eco_crossing |
| tile clock insertion, SS / FF | 300 / 200 ps (plan) | 288.7 / 179.6 ps routed, each corner alone | eco_crossing |
| tile clock spread, SS / FF | 80 / 55 ps (plan) | 72.8 / 45.3 ps routed, each corner alone | eco_crossing |
| tile scan chains | every chain shifts | 2 of 2 (1,081 and 1,080 flops) | eco_crossing |
| control outputs after reset | never unknown | pass | eco_crossing, four-state simulation |
| throughput | 8,000 symbols per 1,000 cycles | 8,000 | bench run workload |
| RTL against the model | bit-exact | all 12 bench runs pass, on the frozen RTL and on the RTL with the ECO | sign-off bench |
| coverage | 90% lines and branches | 99.1% lines, 98.3% branches (the RTL with the ECO) | eco_crossing |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30, 20 of 20; the three survivors fail the macro enable checks, which CI and `make signoff` run (`make enable-checks`, runs/enable_checks_mutants.txt) | eco_crossing |
| top sign-off | SIGNOFF PASS | **SIGNOFF PASS** for the top with the ECO (32 checks: drc, lvs, equivalence with the RTL's synthesis and with the RTL, gate-level runs, frozen, slack, clocks, electrical, power, IR, mutants, levels, goals and record among them); **SIGNOFF PASS** for the frozen top (31 checks) | eco_crossing |
| what the ECO changed | two tie cells, three nets | 2 cells added, 0 removed, resized or moved, 3 nets routed again; clock tree, pins and every other cell as in the frozen route (`[frozen]`) | eco_crossing |
| top setup and hold, 5% OCV | no violation | met in every mode and corner in sign-off: setup +73.0 ps, hold +7.8 ps; the flow's extracted reading +30.6 / +7.8 ps | eco_crossing |
| port-register skew, clk | 50 ps at every corner | 36.0 ps | eco_crossing |
| top layout time | within a session | the frozen top 2 h 40 min from synthesis to GDS (route stage 2 h 04 min with its ECO, 14 threads); the crossing reset ECO with its fill, report and GDS 5 min | eco_crossing |
| top hold buffers | well under one per top register | **2,870** routed (1.5 per register), none added by the ECO | eco_crossing, scripts/hold_buffers.tcl |
| top clock insertion, SS / FF | 600 / 420 ps (plan) | **602.64** / 397.20 ps routed, each corner alone | eco_crossing |
| top clock spread, SS / FF | 100 / 70 ps (plan) | **143.40 / 98.41** ps routed, each corner alone (what the figure holds: doc/plan.rst, Clock budgets) | eco_crossing, runs/clock_windows_eco.txt |
| top outline goal | at most 111,870 um2 | 111,867 um2 (sign-off goals pass) | eco_crossing |
| top DRC, LVS, routing | no error | pass | eco_crossing |
| top static IR drop | 2.6% | 1.868% in sign-off; top and tile sum 1.974% against 3% (own check) | eco_crossing |
| top cells and SLVT share | 24,000 limit, at most 28% SLVT | 13,958 standard cells routed (13,956 in the frozen top), 9.31% SLVT | eco_crossing |
| top scan chains | every chain shifts | 21 of 21 | eco_crossing |
| flat timing, both levels routed | no violation | pass at SS and FF, func and shift, on the top with the ECO and on the frozen top alike: SS func setup +59 ps, FF func hold +8 ps | eco_crossing |
| hand-off views and the top's Liberty check | every view; the model nowhere optimistic beyond the file's rounding | `make views` builds both levels' views, the top's from the ECO's database with its Liberty as a min/max pair per corner (runs/views_eco.txt; the abstract keeps the notch free on every layer with the 129 output pins on its edges); `make check-top-liberty` passes at SS and FF, every port within 0.001 ps of flat timing (runs/top_liberty_check_eco.txt) | eco_crossing |

## Status

Closed:
- the specification (doc/interface.rst), the plan and the review table;
- the reference model, its tests and the generated vectors;
- the RTL of both levels at `TAPS` = 3, frozen at commit cf3d14e, bit-exact against the model
  in every bench run;
- the crossing reset mend, carried as an ECO on the frozen top (doc/plan.rst, Crossing reset
  ECO): `eco/crossing_reset.patch` changes the RTL and adds the bench rounds that test it,
  which the frozen RTL fails (runs/eco_crossing_trial.txt), and `eco/crossing_reset.tcl`
  makes the change on the frozen top's routed database;
- CI (`make test` through .ci/run with an empty HOME): 12 of 12 steps pass on clean clones of
  commit 44cd1e8 (34 minutes, beside the layout), of 7a35dfe, the commit of the sign-off, and
  of ef8e0a0 (15 minutes), after which only the README changed;
- sign-off of both levels from one `make signoff` at one commit: run eco_crossing gives SIGNOFF
  PASS for the tile, the frozen top and the top with the ECO, with scan shift, the four-state
  simulation, the macro enable checks and flat timing passing;
- the port-register skew, the slews into the tiles' pins and the macro enable checks, as
  described in doc/plan.rst and tb/README.rst;
- the hand-off views (`make views`) of the tile and of the top with the ECO, and the
  integration notes (doc/integration.rst), both from run eco_crossing; the top's Liberty
  views are a min/max pair per corner whose clock-to-output arcs are timed at the port, and
  `make check-top-liberty` passes at both corners, every port within 0.001 ps of flat timing
  (runs/top_liberty_check_eco.txt).

Open:
- the top's own clock budgets for clk, missed by every routed top. The hand-off (run
  eco_crossing) reads a spread of 143.40 / 98.41 ps at SS / FF against 100 / 70 ps
  and an insertion of 602.64 ps at SS against 600 ps, the figures of run clean_eco2, the best
  routed top. Each sink's window from its early to its late arrival is up to 87.5 / 56.3
  ps for a tile seen through its model, so the budgets as derived leave about 15 ps at each
  corner for the differences between the clock drivers, which lie 72.5 / 51.6 ps apart
  (doc/plan.rst, Clock budgets; runs/clock_windows_eco.txt). The global-route estimate that the
  tree is balanced on reads the drivers at the end of the longest clock wires up to 42 ps later,
  relative to the rest, than extraction, mostly through the coupling of four long trunk nets
  (runs/clock_coupling_hold.rst); a double-spacing rule on those nets is the next step, not
  yet routed;
- the hold buffers: 2,870 routed in run eco_crossing (1.5 per top register) against the aim of
  well under one. 1,136 sit on the `in_data` inputs, whose minimum budget counts from the
  registers' mean arrival across a deep tree, and 1,481 behind register outputs, 959 of those
  ending at another register's data or scan input (scripts/hold_buffers.tcl). 511 of them
  could go at FF with 13 ps of hold left (runs/hold_slack_eco.txt);
- the clock trim and late-leaf steps of the route-session ECO are off, since on run clean_trim
  the detailed router stopped with a segmentation fault in its pin access after them; they run
  at commit bc11233 (`flow/common/clock_trim.tcl`, `eco_clock_trim` in
  `flow/trieste_eq/eco_route.tcl`), outside the build of the release;
- the top's own Liberty reads its input arcs at an ideal edge and sets no input limit, and its
  pairs interpolate between their axis loads (within 0.85 ps of flat timing at 30 fF on run
  eco_crossing's slow pair, doc/integration.rst);
- the ECO routes the whole `hresetn` branch whose two loads it takes away, not only the two
  ends, since the router cannot cut a held wire; the branch's timing is read in sign-off.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | `plan.rst` (structure, floorplan, clocks, budgets), `interface.rst` (the specification: ports, registers, arithmetic, timing), `design_review.rst`, `integration.rst` (outline, pins, port budgets, clocks, resets, scan, power and hand-off for chip integration) |
| `rtl/` | hand-written SystemVerilog, one module per file; `eq_pkg.sv` sets `TAPS` |
| `eco/` | the crossing reset ECO: the RTL and bench patch and the script on the routed database |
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
| `make test` | the CI test command: model tests, the bench at both levels with coverage and mutants and the macro enable checks (beside the flow), the tile through placement with its early sign-off and floorplan check, the top's synthesis, its early sign-off on the synthesized netlist and the floorplan check on its floorplan (scan chains left out, since they are stitched later); ends with `ci: N passed, N failed` |
| `make cases` | regenerates `tests/cases/` from the model |
| `make tile-place`, `make tile`, `make tile-views` | the tile through placement, to GDS, and its abstract and Liberty views |
| `make top-place`, `make top` | the frozen top through placement, and to GDS with the repair ECO in the detailed route's session, then its extracted timing at both corners (`final_timing.tcl`) |
| `make eco-source`, `make top-eco` | the RTL and bench with `eco/crossing_reset.patch` applied to a copy (`build/eco/source`), and the top with the crossing reset ECO: the copy's synthesis, the ECO on the frozen top's routed database, fill, final report, GDS and extracted timing (variant `eco`) |
| `make own-checks-tile`, `make own-checks-top` | SLVT share, utilization, cells, register displacement, clock latency and skew, the hierarchical IR sum |
| `make scan-sim-tile`, `make scan-sim-top`, `make four-state` | scan shift through every chain, and the four-state RTL simulation |
| `make flat-timing` | flat timing of both levels in OpenSTA, SS and FF, func and shift |
| `make signoff` | both levels and the crossing reset ECO from a clean checkout to GDS on 14 layout threads (`SIGNOFF_THREADS`), the full sign-off of the tile, the frozen top and the top with the ECO, every own check and the macro enable checks, the tile's beside the top's layout and the frozen top's beside the ECO; ends with the flow's stage times and `signoff: N passed, N failed` |
| `make views` | the hand-off views of the tile and of the top with the ECO into `build/views/`: GDS, abstract LEF, Liberty at the slow, typical and fast corners (the top's as min/max pairs), netlist, SPEF and the SDC of each mode |
| `make check-top-liberty` | the top's Liberty pair of each corner against flat timing at its ports, slow and fast; fails on any optimism above 0.01 ps |
| `make clock-windows-top` | each clk driver's early-to-late window and middle at the routed top, one corner a session, as the own checks' spread counts them (a report, not a check) |
| `make eco-trial-top` | the top's route-session ECO on a routed database (`ECO_TRIAL_ODB`) in a new session with the detailed router left out: what it reads and would change (a trial, not a check) |
| `make hold-slack-top` | the hold slack through each hold buffer of the routed top, one corner a session, and how many could go with 13 ps left (a report, not a check) |
| `make clock-coupling-top` | the global-route estimate of the top's clk tree against extraction, stage net by stage net, and with the extraction's clock nets moved toward the estimate one property at a time (`CC_GRT_ODB`, `CC_EXT_ODB`; a report, not a check) |
| `make clock-estimate-top` | each clock driver's arrival on the global-route estimate against the extraction of the first detailed route (`CE_GRT_ODB`, `CE_EXT_ODB`; a report, not a check) |
| `openroad -exit -no_init scripts/drc_classes.tcl` | the detailed router's violation reports (`DRC_REPORTS`) sorted by place, type and layer, and 10 um bin, on a database (`DRC_DB`) |
| `make enable-checks` | the bench's twelve runs with the macro enable checks bound in (tb/macro_checks.sh), on the RTL or on `ENABLE_CHECKS_NETLIST` with `ENABLE_CHECKS_ARGS` |

`build/` holds every generated file. It may be a link to a cache folder.
