Run clean_hold: make signoff from a clean checkout with hold repaired once at the top
=====================================================================================

``make signoff`` ran in a fresh clone of commit e407a10 with ``build/`` a
link to an empty folder, on 14 layout threads and 4 sign-off jobs, from
18:45 of one session. CI of the same commit ran beside the tile's layout
(10 of 10 passed), and CI of commit 642a035 beside the top's sign-off (10 of
10). The console log is in ``runs/clean_hold_log.txt``.

What the run carries over run clean_skew's flow: the top repairs hold once,
after the balance on global routes, and not also after the tree
(``runs/top_hold_once.rst``; doc/plan.rst, Wire estimates and repair
margins). The clock trim and the late-leaf step stay off.

Verdict: the tile signs off again (the same DEF as run clean_skew). The top
was routed with 2,879 hold buffers against 3,273 and with a lower clk spread,
and its sign-off **fails** on one item: ``electrical`` reads
``g_tile[3].u_tile/win_y[16]`` at 333.9 ps against the tile input's 320 ps
limit, at SS in both modes. The release figures stay those of run
clean_skew.

Tile
----

Layout 75 min beside CI; the same ``6_final.def`` as run clean_skew (same
MD5). ``signoff run signoff/eq_tile.toml``: **SIGNOFF PASS**, 28 checks
(setup +23.1 ps, hold +11.7 ps, 15.394 mW, record 16 of 16). Own checks 23
of 23, scan shift 2 of 2 chains, four-state pass.

Top
---

The top's layout took 2 h 37 min (9,413 s) against 2 h 04 min.

=========================================  ==================  ==================
figure                                     clean_skew          clean_hold
=========================================  ==================  ==================
hold buffers after the tree                2,689               0
hold buffers after global routing          3,159               2,747
hold buffers routed (all names)            3,273               **2,879**
... per top register (1,941)               1.7                 1.5
... behind register outputs (SDFHx1/QN)    1,611               1,289
... on ``in_data``                         1,116               1,196
... on the scan hops across leaves         267 on 189 hops     234 on 185 hops
routed hold buffers that could go at FF    1,176               705
with 13 ps left (``hold_slack``)
global-route stage                         14 min              24 min 35 s
first detailed route, violations by pass   5,284, 761, 495,    5,200, 788, 463,
                                           18, 0               20, 2, 2, 0
first detailed route, time                 53 min              1 h 19 min
ECO                                        148 cells           155 cells: one
                                                               clock buffer, 14
                                                               repair buffers, 8
                                                               wires split, 77
                                                               hold buffers
ECO reroute, violations by pass            1,917, 152, 50, 0   1,779, 110, 62, 0
ECO reroute, time                          43 min              36 min
before the ECO (extracted)                 setup +36.7, hold   setup +47.6, hold
                                           -2.7 ps, 15 slew    -5.9 ps, 10 slew
after the ECO (extracted, flow)            setup +36.1, hold   setup +47.4, hold
                                           +9.0 ps, 0 slew     +12.9 ps, 1 slew
clk spread SS / FF (clock windows)         150.6 / 118.5 ps    **148.1 / 107.9**
clk driver middles SS / FF                 81.0 / 70.8 ps      73.2 / 61.6 ps
latest late arrival SS / FF                604.3 / 417.5 ps    599.4 / 403.3 ps
top sign-off                               SIGNOFF PASS        FAIL: electrical
                                           (31 checks)         (30 of 31 pass)
=========================================  ==================  ==================

Hold-buffer counts are from ``scripts/hold_buffers.tcl`` on ``4_cts.odb``,
``5_1_grt.odb`` and ``6_final.odb``; the removable count from ``make
hold-slack-top``; spread, middles and latest arrivals from ``make
clock-windows-top`` (the own checks' measure, each corner in a session of
its own; ``runs/clock_windows_hold.txt``, ``runs/hold_slack_hold.txt``).
The ECO's clock step delayed ``clkbuf_leaf_13_clk`` again (-45.7 ps at SS)
and found no late leaf: ``clkbuf_leaf_20_clk``, which it reported at
+44.9 ps at FF on run clean_skew, stayed under 40 ps.

Sign-off of the top (``runs/signoff_trieste_eq_hold.txt``): ``electrical``
fails, 11 of 13 items: ``slew/func/SS`` and ``slew/shift/SS``, one pin each,
``g_tile[3].u_tile/win_y[16]`` at 0.3339 ns against 0.32 ns. The pin is one
of two loads of ``net4486`` (a BUFx3, ``place4487``, driving
``g_tile[2].u_tile/win_x[16]`` and that pin about 86 um away). On the
database before the ECO, extracted again after the run, the pin read
263.4 ps, so the ECO's changes and reroute took it over the limit; the ECO
repairs slew before it reroutes and does not read slew again after. The other
30 checks passed (``SIGNOFF FAIL trieste_eq (not signed off): 30 passed;
failed: electrical``), among them ``drc``, ``lvs``, ``routing``, ``slack``
(setup +72.4 ps, hold +12.9 ps), ``clocks`` (port-register skew), ``power``
(164.2 mW), ``ir``, ``gatesim``, ``mutants``, ``goals`` and ``record``.

Own checks
----------

``make own-checks-top`` on the run's build, run beside its sign-off with a
work folder of its own (each corner in a session of its own): 26 of 31
there, the five misses being the clk spread at both corners after the tree
(123.13 / 79.52 ps, as on run clean_skew, since the tree is built the same
way) and after routing (148.07 / 107.87 ps against 100 / 70 ps), and the
hierarchical IR sum, which reads the top's sign-off report that did not
exist yet. The clk insertion passes at both corners after routing:
599.39 ps at SS against 600 ps (604.31 ps on run clean_skew) and 403.28 ps
at FF against 420 ps. The run's own step, after the sign-off, passed 27 of
31: the IR sum passes there and the four clk spread rows fail.
``make scan-sim-top``: 21 of 21 chains shift. ``make flat-timing``: all four
pass (SS func setup +59 ps, hold +30 ps; FF func hold +8 ps; shift passes at
both corners). The run ended at 23:40 in ``signoff: 9 passed, 2 failed``
(``top_signoff``, ``own_checks_top``), 4 h 55 min after it started.

What failed or went unchecked
-----------------------------

- The top's sign-off, on the one slew above. The flow's own extracted
  timing (``6_timing.log``) had flagged it too (FLW-0968).
- The top's own clk spread budgets still fail (148.1 / 107.9 ps against
  100 / 70 ps), though lower than on run clean_skew. The global-route
  estimate, on which the tree is balanced, reads the drivers at the end of
  the longest clock wires up to 42 ps later, relative to the rest, than
  extraction does (``runs/clock_estimate_trim.txt``).
- The hold buffers, 1.5 per top register, against the aim of well under
  one; the ``in_data`` inputs kept their count, since the same estimate
  reads their capture leaves late.
- The top's layout took 33 minutes more than on run clean_skew: 10 in the
  repair after global routing, which routes each buffer as it goes, and 26
  in the first detailed route, whose last two violations took two more
  passes.
