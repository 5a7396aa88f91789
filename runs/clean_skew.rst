Run clean_skew: make signoff from a clean checkout with the ECO's clock step
============================================================================

``make signoff`` ran in a fresh clone of commit 2396cc2 with ``build/`` a link
to an empty folder, on 14 layout threads and 4 sign-off jobs, from 06:35 of
one session to 10:40 (4 h 04 min), ending in ``signoff: 10 passed, 1 failed`` (own_checks_top). CI of the same
commit ran beside it for its first 20 minutes (10 of 10 passed). The console
log is in ``runs/clean_skew_log.txt``.

Verdict: both levels sign off from one clean checkout at one commit
(**SIGNOFF PASS** for the tile, 28 checks, and for the top, 31 checks, record
included). Scan shift, the four-state simulation and flat timing of both
levels pass. The top's own clock budgets still fail (clk spread at both
corners and insertion at SS, by 4.3 ps), so the design is not signed off by
the project's own definition; they are listed in ``signoff/pending``.

What the run carries over run clean_pin (``runs/clean_pin.rst``):

- the top's route-session ECO reads each clock leaf's registers on its
  extraction against the clock's mean arrival, as sign-off measures it, and
  puts a BUFx4 at the input of a leaf whose registers stand more than 80% of
  the port-skew limit early (commit 2396cc2, doc/plan.rst, ECO);
- an empty pending list.

Before the run, the step was read on run clean_pin's databases. On the
database before its ECO, extracted again, it found the one leaf that
sign-off failed (``clkbuf_leaf_13_clk`` at -50.0 to -49.6 ps from the mean at
SS). On the final database, with placement estimates for the new nets, one
buffer moved that leaf's registers to -23.6 ps.

Tile
----

The tile repeats run clean_pin exactly (the same DEF, 27,187 instances with
fill). Its layout took 71 min beside CI. ``signoff run
signoff/eq_tile.toml``: **SIGNOFF PASS**, 28 checks passed (setup +23.1 ps,
hold +11.7 ps, 15.394 mW, record 16 of 16). ``make own-checks-tile`` 23 of
23, ``make scan-sim-tile`` 2 of 2 chains, ``make four-state`` pass.

Top
---

The top repeats run clean_pin up to its ECO: the same tree balance (clk
driver means 583.2 to 614.9 ps on global routes against a target of
594.9 ps), 470 hold buffers at global route, and the same first detailed
route (5,284, 761, 495, 18 and 0 violations, 53 min against 55). Before the ECO it read
setup +36.7 ps, hold -2.7 ps and 15 slew violations, as before.

The ECO's clock step::

    [INFO FLW-0990] ECO: early leaf, clk clkbuf_leaf_13_clk at slow: registers -50.0 to -49.6 ps from the mean, limit 50.0 ps.
    [WARNING FLW-0991] ECO: late leaf, left as it is: clk clkbuf_leaf_20_clk at fast: registers 44.4 to 44.9 ps from the mean, limit 50.0 ps.
    [INFO FLW-0993] ECO: eco_clk_0 at the clock input of clkbuf_leaf_13_clk.
    [INFO FLW-0994] ECO: 1 clock buffers; 0 early and 1 late leaves remain.

==================================  ====================  ====================
figure                              clean_pin             clean_skew
==================================  ====================  ====================
ECO                                 147 cells             148 cells: the clock
                                                          buffer, 19 repair
                                                          buffers on 20 nets,
                                                          14 wires split, 54
                                                          hold buffers
ECO reroute                         57 min; passes        43 min; passes
                                    2,020, 151, 71, 0     1,917, 152, 50, 0
top layout, synthesis to            2 h 23 min            2 h 04 min
extracted timing
flow's extracted reading            setup +35.9, hold     setup +36.1, hold
                                    +9.0 ps, 0 slew       +9.0 ps, 0 slew
hold buffers (tree, global route,   2,689 / 3,159 /       2,689 / 3,159 /
routed), all of them                3,273                 3,273
  as the runs' records counted      1,537 / 1,863 /       1,537 / 1,863 /
  (top-level names only)            1,873                 1,873
port-register skew, clk, SS         50.05 ps (fail)       38.1 ps (pass), 0 of 329 over
sign-off setup / hold               +66.0 / +9.0 ps       +65.4 / +9.0 ps
sign-off power                      164.3 mW              164.3 mW
flat SS func setup / FF func hold   +58 / +9 ps           +57 / +9 ps
own checks of the top               24 of 31              24 of 31; 26 of 31 with each corner in a session of its own
==================================  ====================  ====================

Sign-off of the top (``runs/signoff_trieste_eq_skew.txt``): **SIGNOFF PASS**,
31 checks passed in 42 min, among them ``drc``, ``lvs``, ``equiv``,
``gatesim``, ``slack`` (setup +65.4 ps, hold +9.0 ps), ``electrical``,
``power`` (164.3 mW), ``ir``, ``mutants``, ``levels``, ``goals`` and
``record`` (17 of 17, within 2% of run clean_pin's recorded figures, so the
record was not renewed). In ``clocks`` every port-register item passes. The
worst is now ``u_output/g_slice[5].slice_q[3]`` at 494.0 ps against the mean
of 532.1 ps (38.1 ps against 50 ps at SS; 29.7 ps at TT and 26.8 ps at FF),
where run clean_pin failed at 50.05 ps on ``u_input/sample_data[55]``.

Own checks, simulations and flat timing
---------------------------------------

- ``make own-checks-top`` in the run: 24 of 31
  (``runs/own_checks_top_skew.txt``). The IR sum passes (1.970% against 3%,
  14,140 cells, 9.21% SLVT) and hclk meets every budget. The clk budgets
  fail. Routed at SS, insertion is 604.3 ps against 600 ps and spread
  150.6 ps against 100 ps (155.2 ps on run clean_pin, whose earliest pin was
  the leaf that the ECO delayed). The run's own-check script read the fast
  corner with both corners loaded, which gave 469.3 and 178.1 ps. The script
  of commit 1165896 reads each corner alone and, on the same build, gives
  417.5 ps (within 420 ps) and 118.5 ps (against 70 ps), so 26 of 31.
- ``make scan-sim-top``: 21 of 21 chains shift (1,931 scan flops).
- ``make flat-timing``: all four pass (``runs/flat_timing_skew.txt``): SS
  func setup +57 ps, hold +25 ps; FF func hold +9 ps; shift passes at both
  corners.
- ``make views`` and ``make check-top-liberty`` on the run's build: both pass
  (``runs/views_skew.txt``, ``runs/top_liberty_check_skew.txt``). The top's
  abstract keeps the notch free on every layer with its 129 output pins on
  the notch edges, and the top's Liberty agrees with flat timing at the
  ports within 0.00 ps on inputs, 15.7 ps on clock-to-output setup and
  41.4 ps on hold (``hresp`` at SS), inside the check's limits.

Release check
-------------

``signoff run --release`` of both levels, in a clean clone of commit 0efe933
with ``build/`` pointing at this run's build and an ``--out`` of its own for
each level, gave SIGNOFF PASS for the tile (28 checks) and the top (31
checks), with the pending list that holds only the project's own rows
(``runs/release_check_skew.txt``).

What failed or went unchecked
-----------------------------

- The top's own clk budgets: spread 150.6 ps at SS and 118.5 ps at FF
  against 100 and 70 ps, insertion 604.3 ps at SS against 600 ps. The
  latest register is ``u_sequencer/tile_coef_sel[3]`` on
  ``clkbuf_leaf_20_clk``, the leaf that the ECO reports late (+44.9 ps at
  FF, +35 ps at SS); five balance buffers stand in front of it. Read on run
  clean_pin's final database, removing the last of them brought that leaf
  to +10.4 ps at SS and +30.7 ps at FF; this is not in the flow yet and has
  not been through a layout. The spread figure also holds the 5% derates of
  both analyses on a tree of about 550 ps (doc/plan.rst, Clock budgets), so
  even with every leaf within 20 ps of the mean it would stay over 100 ps.
  After the runs clean_signoff (325 ps), clean_grt and clean_pin (155 ps)
  and this one (151 ps), each with its own fix, the spread budgets stay
  listed with this run's figures.
- Hold buffers: 3,273 in the routed top, about 1.7 for each of its 1,941
  registers: 1,116 on ``in_data``, 1,611 behind register outputs (mostly
  scan hops), and the rest behind the SRAMs' read data, the AHB-Lite inputs
  and clock-gate enables. The script that counts them
  (``scripts/hold_buffers.tcl``) matched only top-level names, while the
  repairs name a buffer under the module of its net (``u_input/hold123``),
  so every earlier record counted only the top-level ones (1,873 here and
  on run clean_pin, against 3,273 in both). The script now takes the last
  part of the name. The ECO's hold repair reported 54 buffers here against
  24 on run clean_pin, since the delayed leaf's four ``in_data`` registers
  capture later.
- The route-session ECO reports late leaves and leaves them as they are.
- The top's own Liberty still reads its input arcs at an ideal edge and
  sets no input limit.
