Run clean_pin: make signoff from a clean checkout with the tile's input pins limited
====================================================================================

``make signoff`` ran in a fresh clone of commit e34c20b with ``build/`` a link
to an empty folder, on 14 layout threads and 4 sign-off jobs, from 00:50 of
one session to 05:25 (4 h 35 min), ending in ``signoff: 9 passed, 2 failed``
(top_signoff, own_checks_top). CI of the same commit ran beside it for its
first 15 minutes (10 of 10 passed), and a tile view session and a second top
sign-off (below) beside it. The console log is in ``runs/clean_pin_log.txt``.

Verdict: the tile signs off (SIGNOFF PASS). The top fails one sign-off item,
the port-register skew at SS by 0.05 ps on 1 of 329 registers, and its own
clock budgets; every other sign-off check passes, and flat timing of both
levels now passes at both corners.

What the run carries over run clean_grt (runs/clean_grt.rst):

- the tile's ECO in its detailed route's session (commit c8a437e);
- far clock loads split at the top's tree stage (commit 3ed7bd5);
- the tile's views with the standard cells' 320 ps limit on each data input
  as ``max_transition``, the slow and typical views read at a 320 ps edge
  and the fast view at an ideal edge, and tile pins counted by the ECO's
  wire split (commit 444224a, doc/plan.rst, Tile input pins);
- the tile's record renewed from trial tile_eco, and a pending list that
  holds only the top's record (commit e34c20b).

The views script checks that it limits exactly the tile's data inputs
(``FLW-0988``); its first version, which also limited the Liberty's ``VDD``
and ``VSS`` pins, failed that check (218 limited pins against 216 data
inputs) before it was committed.

Trial top_pin_grt, before the run
---------------------------------

Run clean_grt's floorplan of the top, with the tile views of the new script
written from run clean_grt's tile, was taken through placement, the tree
and global routing on 8 threads. The flow's global-route report read setup
+4.0 ps, hold +14.9 ps and no slew violation (run clean_grt: +51.0 ps,
+12.7 ps, 3 slew violations), with 22,002 standard cells against 21,840.
Read again on a fresh global route, its worst setup path was a clock-gate
enable (``u_input/u_history_gate/u_icg/ENA``, -0.03 ps) and the worst into a
tile ``g_tile[6].u_tile/scan_in[0]`` at +48.4 ps. On run clean_grt's routed
top, 1,736 tile input pins had read 0 to 1,076 ps of slew at the slow
corner, about 580 of them over 320 ps.

Tile
----

The tile repeats trial tile_eco exactly: 49 slew violations before the ECO
(setup +21.5 ps, hold +9.5 ps), two wires split (``net3407``, 51 of 90
loads; ``net3408``, 3 of 3), 7 new or changed cells. Its layout took 67 min
(the detailed route with the ECO 50 min), beside CI.

``signoff run signoff/eq_tile.toml``: **SIGNOFF PASS**, 28 checks passed
(``runs/signoff_eq_tile_pin.txt``): setup +23.1 ps, hold +11.7 ps, power
15.394 mW, 3,509 um2 of cells, electrical 13 of 13, record 16 of 16.
``make own-checks-tile`` 23 of 23 (clock spread 71.4 / 45.2 ps routed against
80 / 55, insertion 288.4 / 173.7 ps against 300 / 200), ``make
scan-sim-tile`` 2 of 2 chains, ``make four-state`` pass. ``make views-tile``
wrote the tile's hand-off views from the routed tile, each Liberty with 216
limited inputs.

Top
---

==================================  ====================  ====================
figure                              clean_grt             clean_pin
==================================  ====================  ====================
tree stage: far clock loads split   --                    8 nets
tree stage: clk driver means        544 to 569 ps         534 to 560 ps
                                    (target 558.9)        (target 549.2)
global route setup / hold / slew    +51.0 / +12.7 ps; 3   +5.7 / +15.0 ps; 0
hold buffers after the tree,        1,850 / 1,951 /       1,537 / 1,863 /
global route, routed                2,016                 1,873
  of these on ``in_data`` (routed)  --                    1,116
first detailed route                63 min; 5,350, 870,   55 min; 5,284, 761,
                                    607, 59, 0            495, 18, 0
routed, before the ECO              setup +69.4, hold     setup +36.7, hold
                                    +0.7 ps, 9 slew       -2.7 ps, 15 slew
ECO                                 105 cells             147 cells: 19 repair
                                                          buffers on 20 nets,
                                                          14 wires split, 24
                                                          hold buffers
ECO reroute                         passes 2,650, 100,    57 min; passes 2,020,
                                    44, 0                 151, 71, 0
route stage in all                  2 h 32 min            1 h 54 min
layout, synthesis to extracted      2 h 56 min            2 h 23 min
  timing
routed cells (taps left out)        14,312                14,139
flow's extracted reading            setup +69.0, hold     setup +35.9, hold
                                    +9.1 ps, 4 slew       +9.0 ps, 0 slew
sign-off setup / hold               +65.7 / +9.1 ps       +66.0 / +9.0 ps
sign-off power                      164.4 mW              164.3 mW
flat SS func setup / FF func hold   -90.4 / +3 ps         +58 / +9 ps
==================================  ====================  ====================

Of the 15 slew violations before the ECO, 13 were at tile window pins of
``g_tile[3]`` and ``g_tile[7]`` (worst ``g_tile[3].u_tile/win_y[11]`` at
375.6 ps) and two at standard-cell inputs, all read under the limit by the
global-route estimate; the ECO's repair and split, now counting tile pins,
cleared them.

Sign-off of the top (``runs/signoff_trieste_eq_pin.txt``): SIGNOFF FAIL, 29
checks passed, failed ``clocks``, ``record`` open. ``drc``, ``lvs``,
``equiv``, ``gatesim`` (24 of 24), ``slack`` (36 of 36: setup +66.0 ps,
hold +9.0 ps), ``electrical`` (13 of 13, the tile pins' new limit
included), ``power`` (164.3 mW), ``ir``, ``mutants``, ``levels`` (the tile's
report passes) and ``goals`` pass.

- ``clocks`` fails on one item: port-register skew in func mode at SS,
  50.05 ps against 50 ps, on ``u_input/sample_data[55]`` at 482.1 ps
  against the port registers' mean of 532.2 ps, 1 of 329 registers. The
  ``in_data`` registers on ``clkbuf_leaf_13_clk`` came out the earliest of
  the top's registers (514.7 ps of late arrival, where the latest register
  reads 604.7 ps). The balance on global routes holds each driver within
  15 ps of its target by the global-route estimate, which reads branches
  about 35 ps later than extraction on average with a spread around that
  offset (doc/plan.rst, Clock tree), and nothing after routing checks the
  port registers on extracted parasitics. On run top_fix the same check
  failed the other way (a late ``in_data`` leaf, 52.4 ps). Not fixed: the
  route-session ECO should measure the port registers' skew on its
  extraction and delay or advance the leaves that stand out, before its
  hold repair. Listed in ``signoff/pending``.
- ``record`` was open, as listed: the row held run top_eco's figures. A
  second ``signoff run signoff/trieste_eq.toml --record`` on the same build
  (a clone at e34c20b with the record row taken out of the pending list,
  ``--out`` of its own) gave the same verdict and figures (29 passed,
  failed ``clocks``) and wrote this run's 15 figures to
  ``runs/signoff.csv``, which is committed with the pending list now
  holding the port-skew row alone.

Own checks and simulations of the top in the same run:

- ``make own-checks-top``: 24 of 31 (``runs/own_checks_top_pin.txt``). The
  IR sum passes (1.970% against 3%, 14,139 cells, 9.21% SLVT), hclk passes
  every budget, and the clk budgets fail: routed spread 155.2 ps at SS and
  181.3 ps at FF against 100 and 70 ps (143.4 and 172.0 ps on run
  clean_grt), insertion 604.7 and 469.3 ps against 600 and 420 ps;
- ``make scan-sim-top``: 21 of 21 chains shift;
- ``make flat-timing``: all four pass (``runs/flat_timing_pin.txt``): SS func
  setup +58 ps and hold +26 ps, SS shift, FF func hold +9 ps, FF shift. The
  tile-pin limit closed run clean_grt's -90.4 ps into a tile scan input.

What the clk spread figure holds. The own check takes the spread from
``report_clock_latency``: the earliest pin of the early analysis against the
latest pin of the late analysis, each with the constraints' 5% derate on
cells and wires, and the tiles through their models' clock-tree arcs
(written from the tile's own constraints, with the same derates). On this
run at SS the earliest is ``u_input/sample_data[55]`` at 449.6 ps (514.7 ps
in the late analysis) and the latest ``u_sequencer/tile_coef_sel[3]`` at
604.7 ps; in the late analysis alone the top's registers lie within 514.7
to about 605 ps, and the tiles' pins within 322.9 to 342.4 ps. So about 65 ps of
the 155 ps are the two derates on a 550 ps tree, and 90 ps the spread of
the top's own registers in one analysis. The
insertion follows the registers' target of 549 ps at the tree and about
597 ps after the second balance on global routes, which waits for the
tiles' 204 to 249 ps of internal tree; the fast budget assumes 0.7 of the
slow delays, where this top reads 0.78 (wires are a larger share of its
tree than of the tile's). The budgets stand as written in doc/plan.rst;
these figures are listed as misses.

Hand-off views on this run: ``make views`` wrote both levels' views from
the routed databases (the top's abstract check: the notch free on every
layer, 129 output pins on its edges), and ``make check-top-liberty`` passes
at both corners (``runs/top_liberty_check_pin.txt``: input arcs within 0.00
ps, clock-to-output setup within 15.7 ps, hold within 41.4 ps). The top's
own Liberty still reads its input arcs at an ideal edge and sets no input
limit, as the tile's did before commit 444224a; its chip-level users time
the inputs from the SDC's budgets.

Layout pictures: ``runs/clean_pin_top_routed.png`` and
``runs/clean_pin_tile_routed.png`` (``flow/trieste_eq/image.tcl`` on each
level's 6_final.odb).
