Run clean_signoff: make signoff from a clean checkout
=====================================================

``make signoff`` ran in a fresh clone of commit 0180804 with ``build/`` a link
to an empty folder, on 14 layout threads and 4 sign-off jobs
(``scripts/signoff.sh``), from 12:49 to 16:50 of one session. The
tile's sign-off and own checks ran beside the top's layout. The console log
is in ``runs/clean_signoff_log.txt``.

Verdict: the tile gives SIGNOFF PASS; the top gives SIGNOFF FAIL. The top's
failures come from three flow defects, each found in the reports and fixed
in the commits after 0180804 (below); they are not yet shown fixed by a
signed-off top.

Tile
----

=============================  ============================================
figure                         run clean_signoff (tile flow of 0180804)
=============================  ============================================
layout, synthesis to views     33 min 32 s (make tile-views)
detailed route                 21 min 21 s on 14 threads; passes 7,251,
                               1,194, 714, 12, 1, 1, 3, 0 violations
hold buffers after the tree    852 (after global route 875)
cells routed                   26,232
flow report, worst setup       +13.4 ps
sign-off                       SIGNOFF PASS, 28 checks (record passes:
                               the figures repeat run tile_fit's)
sign-off setup / hold          +13.7 / +12.5 ps
power at the bench workload    15.075 mW
own checks                     20 of 23: clock spread 83.0 ps after the
                               tree and 87.8 ps routed at SS against
                               80 ps, 56.9 ps routed at FF against 55 ps
scan shift, four-state         2 of 2 chains; pass
=============================  ============================================

The routed tile repeats run tile_fit (same cell count, slack, spread and
sign-off figures), so the tile flow repeats from an empty folder at a
pinned thread count. Picture: ``runs/clean_tile_routed.png``.

Top
---

==================================  ==========================================
figure                              run clean_signoff (top flow of 0180804)
==================================  ==========================================
layout, synthesis to GDS and        2 h 6 min 44 s (make top), of which
extracted timing                    1 h 46 min 37 s in the route stage
cells placed / after the tree       8,602 / 13,099
clk driver means after the tree     532.4 to 556.9 ps against 546.8 ps
hold buffers after the tree         1,762 (0.91 per top register)
global route                        setup +3.0 ps, hold +15.0 ps,
                                    1,938 hold buffers, 13,703 cells
detailed route                      57 min on 14 threads; passes 5,387, 736,
                                    479, 20, 1, 1, 0 violations
ECO in the route session            triggered by setup -7.0 ps and 10 slew
                                    violations; 123 cells changed (7 slew
                                    buffers, 2 resized, 38 hold buffers);
                                    reroute 49 min, passes 1,217, 69, 29,
                                    10, 2, 0
routed cells                        13,824 (1,982 hold buffers, 787 clock
                                    balance buffers)
flow's extracted timing             setup -6.7 ps (scan_out[12]), hold
                                    +11.4 ps, 3 slew violations
sign-off                            SIGNOFF FAIL
==================================  ==========================================

The top's first detailed route took 57 minutes against 2 h 48 min on run
top_eco, from 5,387 violations against 5,751; the whole layout fits in
2 h 7 min. The ECO's reroute still walks the whole die (49 minutes for 123
cells).

Sign-off of the top: what failed and why
----------------------------------------

``equiv`` (5 points), ``rtl`` (358 registers), ``gatesim`` (8 of 24 runs), ``power`` and ``ir`` (the workload fails on the final netlist)
    One defect. The scan chains are stitched again by clock leaf after the
    tree (``flow/common/scan_restitch.tcl``). To find a chain's tail it
    walked back from the scan output port through buffers, and one of them
    (``wire5069``, a placement repair buffer) drove both the port's path and
    the logic of ``u_sequencer/read_q[29]``. Reconnecting that buffer's input
    to the new last flop of the chain moved the logic of ``read_q[29]`` to
    ``read_q[14]``: the three seed words and both coefficient memories took
    bit 29 from the wrong register, and every gate-level run that reads
    the coefficients back failed. The walk now stops at a buffer that
    drives anything else (commit 6c94854); on the same placement the
    repaired walk leaves ``wire5069`` on ``read_q[29]``.

``electrical``: slew at three pins, up to 338.5 ps against 320 ps
    ``slow_*`` buffers (BUFx5) from the tree stage's slow-driver repair,
    each driving 120 fF of wire to the configuration pins of five tiles.
    The ECO's ``repair_design`` judged them by the placement estimate and
    left them. The ECO now gives every buffer still over 304 ps the
    BUFx16f of its threshold voltage: on this routed top, 13 buffers, and
    no slew violation left (commit 6c94854).

``slack``: setup -17.9 ps on ``scan_out[12]``; hold -1.5 ps at FF on 22 ``in_data`` inputs
    The ECO and the extracted-timing stage read the constraints that the
    flow had written at the tree stage, whose port reference register and
    derates differ from sign-off's: the flow read -6.7 ps of setup and
    +13.5 ps of hold where sign-off read -17.9 and -1.5 ps. Both stages now
    read the project's constraints again after extraction
    (``at_mean_arrival`` picks the register nearest the mean arrival on the
    extracted tree, as in sign-off); read so, the same database gives
    +2.8 ps of hold on ``in_data[149]`` at FF, 4.3 ps above sign-off's
    reading, and -16.1 ps of setup, which the ECO then repairs to its
    targets of 13 ps hold and 5 ps setup (commit f28b70b).

``rebuilt``
    The committed bump sites (``signoff/trieste_eq.power.toml``) predate
    the M9 straps becoming pins; rewritten from this run (commit 465ffcb).

``record``
    The top's figures in ``runs/signoff.csv`` are run top_eco's; a changed
    flow moves them. It is renewed with ``--record`` on the first top that
    passes.

Passed at the top (22): lock, design, size, structure, crossings,
placement, grid, lvs, parasitics, corners, routing, bench, coverage,
clocks, constrained, exceptions, sdc, macros, mutants, drc (229 of 1,144
windows, 63 minutes beside the top_fix route), levels and goals (die area
111,870 um2).

Own checks and simulations of the top
-------------------------------------

``make own-checks-top``: 22 of 31 pass. The nine misses:

- clk insertion 601.5 ps after the tree and 626.0 ps routed at SS against
  600 ps, 477.9 and 501.4 ps at FF against 420 ps;
- clk spread 319.7 ps after the tree and 324.6 ps routed at SS against
  100 ps, 284.7 and 294.0 ps at FF against 70 ps;
- the hierarchical IR sum, which reads sign-off's IR report, not written
  since the ir check stopped on the failing gate-level workload.

The spread has two causes, read on the routed top with extracted
parasitics at SS. The clock pin of ``g_coef_mem[0]`` arrives at 344.2 ps,
against 557 to 608 ps for the other four SRAMs and 532 to 557 ps for the
register leaves: the copy of a leaf buffer that clocks it is taken from a
leaf whose delay buffers sit on its sinks' side, so the copy skips them.
And the tile pins, lined up within 10 ps by the placement estimate after
the tree (339.8 to 363.8 ps), arrive at 309.2 to 388.4 ps routed; with the
tiles' own trees (up to 237.5 ps), the latest tile register sets the
insertion. Neither is fixed yet.

``make scan-sim-top``: 21 of 21 chains shift (gate-level, 150 s).
``make flat-timing`` (both routed levels flat in OpenSTA, worst setup and
hold in ns)::

    FLAT SS func 0.012 0.014 pass
    FLAT SS shift 0.838 0.029 pass
    FLAT FF func 0.209 -0.010 FAIL
    FLAT FF shift 0.918 0.011 pass

The FF func hold miss, -9.9 ps, runs from ``g_feeder[3].u_feeder/window_y[5]``
into ``g_tile[6]``'s ``g_tap[3].u_tap/window_q[5]``: a path into a tile that
the top's repair timed through the tile's Liberty view with +11 ps or more
(the flow's worst hold). Where the view and flat timing part on this path
was not traced in this run; the earlier gap at a tile output is in
``runs/tile_model_hold_gap.txt``.

``make signoff`` ended ``signoff: 7 passed, 4 failed`` (own_checks_tile,
top_signoff, own_checks_top, flat_timing) at 16:50, 4 h 1 min after it
started; with the top's drc check (63 minutes beside another route) it does
not yet fit the five hours with margin once the top's ECO repairs more.

Stage times
-----------

From the flow's logs (``genElapsedTime.py``), in seconds::

    stage                     tile    top
    synthesis (3 steps)         75     30
    floorplan (4 steps)         57     72
    placement (5 steps)        249    352
    clock tree                  60    120
    global route                96    381
    detailed route (and ECO)  1281   6397
    fill, finish, report       100    200
    total                     1918   7552

The tile's views took a further 94 s, the tile's sign-off 904 s beside the
top's layout, and the top's sign-off about 20 minutes.
