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

![routed top](runs/clean_reset_top_routed.png)

The routed top of run clean_reset (`make signoff` in a clean clone of commit 3bc9034, the
head's RTL), 431 x 259 um, with the notch empty and the eight hardened tiles on their grid.
Its sign-off is described under Release 1.0 below.

![routed tile](runs/clean_skew_tile_routed.png)

The routed tile of run clean_skew, 88.8 x 67.1 um, with M5 supply straps at a 1.35 um pitch.
It signs off (SIGNOFF PASS), and every later run rebuilt it from the same inputs with the same
sign-off figures.

## Release 1.0

Release 1.0 (tag `v1.0`) delivers the RTL of both levels (frozen at commit cf3d14e), the
specification, the reference model and its vectors, the self-checking testbench, the
constraints, the flow that rebuilds both levels from a clean checkout, the hand-off views
(`make views`) and the integration notes (doc/integration.rst).

It rests on run clean_skew, `make signoff` from a clean checkout of commit 2396cc2 with an
empty build folder (runs/clean_skew.rst, console log in runs/clean_skew_log.txt). Both levels
give SIGNOFF PASS there, the tile with 28 checks and the top with 31, and scan shift, the
four-state simulation and flat timing of both levels pass. The commits up to the tag (f4106b3)
change no input of the layout after 2396cc2: they change the own checks (each corner read in a
session of its own), the hold-buffer count (scripts/hold_buffers.tcl), the documents, the run
records and the pending list.

After the tag, commit bc11233 gave the top's route-session ECO a clock trim (threshold-flavour
swaps of clock cells) and a step that removes a late leaf's last balance buffer. Run clean_trim
(`make signoff` of bc11233 from a clean clone, runs/clean_trim.rst) signed off the tile again,
but the top's detailed router stopped with a segmentation fault after those steps, so both are
off from commit 16cc6dd. Off, the ECO changes the design as at 2396cc2 and only reports each
clock's spread; this was read on run clean_skew's final database, not rebuilt through a layout,
and the flow files differ from 2396cc2's, so `make signoff` at the head routes the top again.
Commit e407a10 repairs the top's hold once, after the tree's balance on global routes, and
no longer also after the tree (runs/top_hold_once.rst). Run clean_hold, `make signoff` of that
commit from a clean clone (runs/clean_hold.rst), signed off the tile again (the same DEF) and
routed the top with 2,879 hold buffers against 3,273 and a clk spread of 148.1 / 107.9 ps
against 150.6 / 118.5 ps, but the top's sign-off failed on one slew: a tile input
(`g_tile[3].u_tile/win_y[16]`) at 333.9 ps against 320 ps, which the route-session ECO's
changes and reroute had raised from 263.4 ps. The release figures therefore stay run
clean_skew's.

Run clean_eco2, `make signoff JOBS=8` of commit 1c5245b from a clean clone with an empty build
folder (runs/clean_eco2.rst), gives SIGNOFF PASS at both levels again, now with the head's
flow: the route-session ECO extracts again after its reroute (in an OpenROAD session of its
own) and repairs again where a limit is missed, and it keeps to the don't-use list. The tile
passes with 28 checks, the top with 31 (setup +73.0 ps, hold +7.8 ps;
runs/signoff_eq_tile_eco2.txt, runs/signoff_trieste_eq_eco2.txt). The run took 5 h 13 min and ended in
`signoff: 10 passed, 1 failed`: the top's own checks pass 26 of 31, failing the clk spread
(143.4 / 98.4 ps routed) and SS insertion (602.64 ps) budgets, while scan shift (21 of 21)
and flat timing of both levels pass (runs/clean_eco2_log.txt). The tag v1.0 and its hand-off
views stay those of run clean_skew.

Commit 3bc9034 mends the top's RTL: a transfer presented in the first cycle after `hresetn`
rises while `rst_n` is still low is now refused without effect (runs/clean_reset.rst). Run
clean_reset, `make signoff JOBS=8` of that commit from a clean clone with an empty build folder,
rebuilt both levels in 4 h 06 min and ended in `signoff: 10 passed, 2 failed`
(runs/clean_reset_log.txt). The tile gives SIGNOFF PASS with 28 checks and the figures of run
clean_eco2 (runs/signoff_eq_tile_reset.txt). The top passed 30 of 31 checks and failed only the
record, because its worst setup slack (+5.3 ps at SS, into a clock-gate enable of the output
slices behind the reset synchronizer) lies below the +66.0 ps recorded from run clean_skew
(runs/signoff_trieste_eq_reset.txt). The same sign-off with `--record` renewed the top's rows
of runs/signoff.csv and gives SIGNOFF PASS with 30 checks and the record not compared
(runs/signoff_trieste_eq_reset_record.txt). Scan shift (21 of 21) and flat timing of both levels
pass (SS func setup +5 ps, FF func hold +5 ps), and the top's own checks pass 26 of 31, failing
the five clk budget rows (spread 158.3 / 94.2 ps routed, insertion 607.52 ps at SS). The
hand-off views of the head come from this run (below). The tag v1.0 stays on run clean_skew,
whose RTL predates the mend.

`signoff run --release` passes at both levels on run clean_skew's build with the release's
configuration and pending list (runs/release_check_skew.txt). What remains open is listed
in signoff/pending and below. The top misses its own clock budgets for clk (on run clean_reset, spread 158.3 ps at SS and
94.2 ps at FF against 100 and 70 ps, insertion 607.52 ps at SS against 600 ps), so the design
is not signed off by the project's own definition, which asks every own script to pass as
well.

## Targets and results

Run clean_skew took 4 h 04 min on 14 layout threads and ended in `signoff: 10 passed, 1
failed` (the top's own checks). Verdicts are in runs/signoff_eq_tile_skew.txt and
runs/signoff_trieste_eq_skew.txt. Each row names its run; runs/runs.csv gives each run's
commit.

| target | limit | measured | run |
|---|---|---|---|
| tile sign-off | SIGNOFF PASS | **SIGNOFF PASS** (28 checks; electrical 13 of 13, record 16 of 16); again on run clean_eco2 at commit 1c5245b; again on run clean_reset at commit 3bc9034 (the same figures) | clean_skew, runs/signoff_eq_tile_skew.txt; clean_eco2, runs/signoff_eq_tile_eco2.txt; clean_reset, runs/signoff_eq_tile_reset.txt |
| tile setup and hold, SS and FF, func and shift, 5% OCV | no violation | +23.1 ps setup, +11.7 ps hold (sign-off) | clean_skew |
| tile static IR drop, DRC, LVS, routing, grid | 0.4%; no error | pass | clean_skew |
| tile power at the bench's workload | -- | 15.39 mW | clean_skew |
| tile cells | about 24,000 planned, 48,000 limit | 24,696 placed, 26,344 routed | clean_skew |
| tile starting utilization | 58% | 58.6% in an 86.6 x 64.8 um core | clean_skew |
| tile outline goal | at most 5,960 um2 | 5,959.1 um2 | clean_skew |
| SLVT share, tile | at most 28% | 0.0% placed, 0.19% routed | clean_skew |
| scripted register displacement | at most 1 um | 0.000 um after placement, tree and routing | clean_skew |
| tile clock insertion, SS / FF | 300 / 200 ps (plan) | 288.4 / 179.4 ps routed, each corner alone | clean_skew, own checks of commit 1165896 |
| tile clock spread, SS / FF | 80 / 55 ps (plan) | 71.4 / 44.4 ps routed, each corner alone | clean_skew, own checks of commit 1165896 |
| tile scan chains | every chain shifts | 2 of 2 (1,081 and 1,080 flops) | clean_skew |
| control outputs after reset | never unknown | pass | clean_skew, four-state simulation |
| throughput | 8,000 symbols per 1,000 cycles | 8,000 | bench run workload |
| RTL against the model | bit-exact | all 12 bench runs pass | sign-off bench |
| coverage | 90% lines and branches | passes | sign-off coverage |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30, 20 of 20; the three survivors fail the macro enable checks, which CI and `make signoff` run (`make enable-checks`, runs/enable_checks_mutants.txt) | sign-off mutants |
| top sign-off | SIGNOFF PASS | **SIGNOFF PASS** (31 checks: drc, lvs, equivalence, gate-level runs, slack, clocks, electrical, power, IR, mutants, levels, goals and record among them); again on run clean_eco2 at commit 1c5245b (31 checks, setup +73.0 ps, hold +7.8 ps); run clean_reset at commit 3bc9034 (the mended RTL): 30 of 31 in `make signoff`, the record failing (setup slack +5.3 ps against the recorded +66.0 ps), then **SIGNOFF PASS** with `--record` (30 checks, record renewed) | clean_skew, runs/signoff_trieste_eq_skew.txt; clean_eco2, runs/signoff_trieste_eq_eco2.txt; clean_reset, runs/signoff_trieste_eq_reset.txt, runs/signoff_trieste_eq_reset_record.txt |
| top setup and hold, 5% OCV | no violation | met in every mode and corner in sign-off (setup +65.4 ps, hold +9.0 ps); flow's extracted reading +36.1 ps setup, +9.0 ps hold; run clean_reset (the mended crossing RTL): setup +5.3 ps, hold +9.0 ps in sign-off, flow +4.7 / +9.0 ps | clean_skew; clean_reset |
| port-register skew, clk | 50 ps at every corner | 38.1 ps at SS, 29.7 ps at TT, 26.8 ps at FF (50.05 ps at SS on run clean_pin) | clean_skew |
| top layout time | within a session | 2 h 04 min from synthesis to extracted timing (first detailed route 53 min, ECO reroute 43 min, 14 threads); the whole `make signoff` 4 h 04 min; run clean_reset 2 h 48 min, its whole `make signoff` 4 h 06 min | clean_skew; clean_reset |
| top hold buffers | well under one per top register | **2,689** after the tree, 3,159 after global route, **3,273** routed (1.7 per register), 1,116 of them on `in_data` inputs and 1,611 behind register outputs; earlier records counted only top-level names (1,873 routed). Run clean_hold, whose top failed sign-off on one slew: 0 after the tree, 2,747 after global route, **2,879** routed (1.5 per register). Run clean_eco2: 0, 2,828 and **2,870**. Run clean_reset: 0, 3,102 and **3,231** (1.7 per register), 1,270 on `in_data` | clean_skew, scripts/hold_buffers.tcl of the release commit; clean_hold; clean_eco2; clean_reset, runs/hold_slack_reset.txt |
| top clock insertion, SS / FF | 600 / 420 ps (plan) | **604.3** / 417.5 ps routed, each corner alone; run clean_eco2 **602.64** ps at SS; run clean_reset **607.52** ps at SS | clean_skew, own checks of commit 1165896; clean_reset |
| top clock spread, SS / FF | 100 / 70 ps (plan) | **150.6 / 118.5** ps routed, each corner alone (what the figure holds: doc/plan.rst, Clock budgets); each tile's own early-to-late window is up to 85.3 / 55.1 ps (runs/clock_windows_skew.txt); run clean_trim's ECO read 105.0 / 85.0 ps after its trim, before its detailed route failed; run clean_hold, whose top failed sign-off on one slew, 148.1 / 107.9 ps (runs/clock_windows_hold.txt); run clean_eco2 **143.4 / 98.4** ps (runs/clock_windows_eco2.txt); run clean_reset **158.3 / 94.2** ps (runs/clock_windows_reset.txt) | clean_skew, own checks of commit 1165896; clean_trim; clean_hold; clean_eco2; clean_reset |
| top outline goal | at most 111,870 um2 | 111,870 um2 (sign-off goals pass) | clean_skew |
| top DRC, LVS, routing | no error | pass | clean_skew |
| top static IR drop | 2.6% | pass in sign-off; top and tile sum 1.970% against 3% (own check) | clean_skew |
| top cells and SLVT share | 24,000 limit, at most 28% SLVT | 14,140 standard cells routed, 9.21% SLVT | clean_skew |
| top scan chains | every chain shifts | 21 of 21 | clean_skew |
| flat timing, both levels routed | no violation | pass at SS and FF, func and shift: SS func setup +57 ps, FF func hold +9 ps; run clean_reset passes, SS func setup +5 ps, FF func hold +5 ps | clean_skew, runs/flat_timing_skew.txt; clean_reset |
| hand-off views and the top's Liberty check | every view; the model nowhere optimistic beyond the file's rounding | `make views` builds both levels' views from run clean_reset, the top's Liberty as a min/max pair per corner (runs/views_reset.txt; the abstract keeps the notch free on every layer with the 129 output pins on its edges); `make check-top-liberty` passes at SS and FF, every port within 0.001 ps of flat timing for setup and hold, and fails on a pair whose min file holds the latest arrivals (runs/top_liberty_check_reset.txt) | clean_reset |

## Status

Closed:
- the specification (doc/interface.rst), the plan and the review table;
- the reference model, its tests and the generated vectors;
- the RTL of both levels at `TAPS` = 3, frozen at commit cf3d14e, bit-exact against the model in
  every bench run;
- CI (`make test` through .ci/run with an empty HOME): 10 of 10 steps pass on clean clones of
  commit 2396cc2 (about 18 minutes, beside the layout run), of 0efe933 (22 minutes, beside
  the release check), of bc11233 and 75952f9 (beside run clean_trim), of 16cc6dd, of 6c5b1f5 and
  of e407a10 (beside run clean_hold); 11 of 11 (the macro enable checks added) on clean clones of
  277d964 (17 minutes, beside run clean_reset) and of 9ceeebe (13 minutes);
- sign-off of both levels from one clean `make signoff` at one commit (run clean_skew): SIGNOFF
  PASS for the tile and for the top, with scan shift, the four-state simulation and flat timing
  passing; again with the head's flow on run clean_eco2 (commit 1c5245b);
- the port-register skew: the route-session ECO reads each clock leaf on its extraction and
  delays a leaf that stands more than 40 ps early (doc/plan.rst, ECO); run clean_pin had failed
  by 0.05 ps;
- the own checks read each corner in an STA session of its own, as sign-off does; with both
  corners loaded they had read the top's fast clk insertion and spread about 50 and 60 ps high;
- slews into the tiles' pins: the tile's views carry the standard cells' 320 ps limit on each
  data input and read their setup arcs at that edge (doc/plan.rst, Tile input pins);
- the three surviving mutants of the sign-off's draw fail the macro enable checks, which CI
  and `make signoff` run on the RTL (`make enable-checks`; with the sign-off's mutant netlist
  each of the three fails the step, runs/enable_checks_mutants.txt; tb/README.rst);
- a transfer presented in the first cycle after `hresetn` rises while `rst_n` is still low is
  refused and never acts, from commit 3bc9034 (the fabric's synchronizer of the compute reset
  state has no reset). Bench runs reset_min and reset_compute test this order of resets and an
  access at each `hclk` edge after `rst_n` (tb/README.rst);
- the hand-off views (`make views`) and the integration notes (doc/integration.rst): release
  1.0 on run clean_skew, and the head's views on run clean_reset;
- both levels built from the mended RTL in one clean `make signoff` (run clean_reset, commit
  3bc9034): SIGNOFF PASS for the tile, and for the top once its record was renewed with
  `--record` (the plain run failed the record alone, setup slack +5.3 ps against +66.0 ps);
  scan shift and flat timing pass;
- the top's Liberty views are a min/max pair per corner whose clock-to-output arcs are timed at
  the port (`_min.lib` holds the earliest arrivals for hold); `make check-top-liberty` fails on
  any optimism above 0.01 ps and passes on run clean_reset at both corners, every port within
  0.001 ps of flat timing (runs/top_liberty_check_reset.txt; doc/integration.rst).

Open:
- the top's own clock budgets for clk: spread 150.6 / 118.5 ps against 100 / 70 ps and
  insertion 604.3 ps at SS against 600 ps (signoff/pending). Each sink's window from its early
  to its late arrival is up to 85.3 ps at SS and 55.1 ps at FF for a tile seen through its
  model, so the budgets as derived leave 15 ps at each corner for the differences between the
  clock drivers, which lie 81.0 / 70.8 ps apart (doc/plan.rst, Clock budgets; `make
  clock-windows-top`). The latest register sits on a leaf that the ECO reports as late
  (runs/clean_skew.rst). On run clean_hold, whose top failed sign-off on one slew, the spread
  was 148.1 / 107.9 ps with the drivers 73.2 / 61.6 ps apart, and the insertion 599.4 / 403.3 ps,
  within its budget (runs/clock_windows_hold.txt, runs/clean_hold.rst);
- the route-session ECO's clock trim and late-leaf step (commit bc11233): on run clean_trim
  they read the clk spread down to 105.0 / 85.0 ps on the ECO's extraction, and the detailed
  router that followed stopped with a segmentation fault in its pin access; which change it
  could not take is not known (three tile trials of the swap stopped earlier, at the
  estimator's EST-0104), and both steps are off;
- the route-session ECO repaired slew before its reroute and did not read slew again after it:
  on run clean_hold a tile input rose from 263.4 ps to 333.9 ps against 320 ps through the
  ECO's reroute, and the top's sign-off failed on it (runs/clean_hold.rst). From commit 7bf526d
  the ECO extracts again after each reroute and repairs again where a limit is missed, up to
  three rounds (doc/plan.rst, ECO); on clean_hold's routed top with the router left out, such a
  round finds and splits that pin (`make eco-trial-top`, runs/eco_trial_hold.txt). Commit
  d36ed33 also gives the ECO the don't-use list, which the route session did not read
  (run clean_hold's top ECO placed its 132 hold buffers as HB4xp67 cells, which the list
  excludes; doc/plan.rst, ECO). Run clean_eco, `make signoff` of d36ed33, was stopped after
  its tile failed sign-off on routing, DRC and LVS: the new extraction after the last reroute
  rewrote the routed wires (runs/clean_eco.rst). Commit 1c5245b extracts in a session of its
  own; run clean_eco2, `make signoff` of 1c5245b from a clean clone, is the first layout with
  all three changes. Its tile signs off (28 checks, own checks 23 of 23, runs/clean_eco2.rst);
  its top signs off too (31 checks), its ECO meeting every limit after one round of 70 cells;
- the global-route estimate reads the top's clock drivers at the end of the longest clock wires
  up to 42 ps later, relative to the rest, than extraction does, so the balance on global routes
  leaves them early once routed (the `in_data` leaves and the output slices); layer values fitted
  to clock wires alone remove the mean error but not this spread (doc/plan.rst, Wire estimates
  and repair margins; `make clock-estimate-top`, runs/clock_estimate_trim.txt). Traced on run
  clean_hold, 83% of the spread is the coupling capacitance of four long trunk nets, which
  depends on the signals that the detailed router lays beside them (`make clock-coupling-top`,
  runs/clock_coupling_hold.rst). Next: a double-spacing rule on the clock nets that drive no
  register, with ground-only clock values in the balance's estimate; not yet routed;
- the hold buffers, 3,273 routed on run clean_skew and 2,879 on run clean_hold, where hold is
  repaired once, after the balance on global routes (about 1.5 per top register); of clean_skew's,
  1,116 are on the `in_data`
  inputs, whose minimum budget counts from the registers' mean arrival across a deep tree, and
  1,611 behind register outputs. Of those 1,611, 763 end at another register's data input with
  only buffers and inverters between, 315 at a scan input, 295 at the capture SRAMs' write data,
  13 at SRAM controls and 225 at logic gates (runs/hold_buffers_skew.txt, scripts/hold_buffers.tcl
  on run clean_skew's routed top); the scan hops hold 292 (267 on the 189 hops across leaves, 25
  on the 1,728 within one). Earlier text said that the 1,611 were mostly scan hops, which these
  counts do not bear out. The counting
  script had matched only top-level names, so earlier records (1,873 routed on runs clean_pin
  and clean_skew) counted about 57% of them. Many are more than their paths need once routed:
  with 13 ps of hold left, 1,176 could go at the fast corner on run clean_skew and 705 on run
  clean_hold (`make hold-slack-top`, runs/hold_slack_skew.txt, runs/hold_slack_hold.txt);
- the top's own Liberty reads its input arcs at an ideal edge and sets no input limit;
- the top's Liberty pairs are exact at their axis loads, which include the constraints'
  10 fF, and interpolate between them: at 30 fF on run clean_reset's slow pair they came within
  0.77 ps (optimistic) and 0.81 ps (pessimistic) of flat timing (runs/top_liberty_check_reset.txt).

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
| `make test` | the CI test command: model tests, the bench at both levels with coverage and mutants and the macro enable checks (beside the flow), the tile through placement with its early sign-off and floorplan check, the top's synthesis, its early sign-off on the synthesized netlist and the floorplan check on its floorplan (scan chains left out, since they are stitched later); ends with `ci: N passed, N failed` |
| `make cases` | regenerates `tests/cases/` from the model |
| `make tile-place`, `make tile`, `make tile-views` | the tile through placement, to GDS, and its abstract and Liberty views |
| `make top-place`, `make top` | the top through placement, and to GDS with the ECO in the detailed route's session, then its extracted timing at both corners (`final_timing.tcl`) |
| `make own-checks-tile`, `make own-checks-top` | SLVT share, utilization, cells, register displacement, clock latency and skew, the hierarchical IR sum |
| `make scan-sim-tile`, `make scan-sim-top`, `make four-state` | scan shift through every chain, and the four-state RTL simulation |
| `make flat-timing` | flat timing of both levels in OpenSTA, SS and FF, func and shift |
| `make signoff` | both levels from a clean checkout to GDS on 14 layout threads (`SIGNOFF_THREADS`), the full sign-off of each and every own check and the macro enable checks, the tile's beside the top's layout; ends with the flow's stage times and `signoff: N passed, N failed` |
| `make views` | the hand-off views of both levels into `build/views/`: GDS, abstract LEF, Liberty at the slow, typical and fast corners (the top's as min/max pairs), netlist, SPEF and the SDC of each mode |
| `make check-top-liberty` | the top's Liberty pair of each corner against flat timing at its ports, slow and fast; fails on any optimism above 0.01 ps |
| `make clock-windows-top` | each clk driver's early-to-late window and middle at the routed top, one corner a session, as the own checks' spread counts them (a report, not a check) |
| `make eco-trial-top` | the top's route-session ECO on a routed database (`ECO_TRIAL_ODB`) in a new session with the detailed router left out: what it reads and would change (a trial, not a check) |
| `make hold-slack-top` | the hold slack through each hold buffer of the routed top, one corner a session, and how many could go with 13 ps left (a report, not a check) |
| `make clock-coupling-top` | the global-route estimate of the top's clk tree against extraction, stage net by stage net, and with the extraction's clock nets moved toward the estimate one property at a time (`CC_GRT_ODB`, `CC_EXT_ODB`; a report, not a check) |
| `make clock-estimate-top` | each clock driver's arrival on the global-route estimate against the extraction of the first detailed route (`CE_GRT_ODB`, `CE_EXT_ODB`; a report, not a check) |
| `openroad -exit -no_init scripts/drc_classes.tcl` | the detailed router's violation reports (`DRC_REPORTS`) sorted by place, type and layer, and 10 um bin, on a database (`DRC_DB`) |
| `make enable-checks` | the bench's twelve runs with the macro enable checks bound in (tb/macro_checks.sh), on the RTL or on `ENABLE_CHECKS_NETLIST` with `ENABLE_CHECKS_ARGS` |

`build/` holds every generated file. It may be a link to a cache folder.
