Run clean_grt: make signoff from a clean checkout with the tree balanced on global routes
=========================================================================================

``make signoff`` ran in a fresh clone of commit 5242057 with ``build/`` a link
to an empty folder, on 14 layout threads and 4 sign-off jobs, from 19:18 of
one session to 23:53 (4 h 35 min), ending in ``signoff: 7 passed, 4
failed`` (tile_signoff, top_signoff, own_checks_top, flat_timing). CI and
two trials ran beside it for part of the time, so its stage times are
longer than on an idle machine. The console log is in
``runs/clean_grt_log.txt``; the verdicts are in ``runs/signoff_eq_tile_grt.txt``
and ``runs/signoff_trieste_eq_grt.txt``.

Verdict: SIGNOFF FAIL at both levels, each on slew at a few pins (below).
The top's port-register skew, its signal slew pin and the SRAM clock of run
top_fix are fixed, and the tile's clock spread now passes its budget.

Tile
----

===============================  ====================  ====================
figure                           clean_signoff         clean_grt
===============================  ====================  ====================
tile flow                        0180804               5242057 (leaf
                                                       balance of bccb527)
layout, synthesis to views       33 min 32 s           49 min 21 s (beside
                                                       CI and a helper)
cells routed                     26,232                26,337
flow report, worst setup         +13.4 ps              +22.3 ps
sign-off setup / hold            +13.7 / +12.5 ps      +21.7 / +12.4 ps
power at the bench workload      15.075 mW             15.393 mW
clock spread routed, SS / FF     87.8 / 56.9 ps        72.8 / 46.2 ps
own checks                       20 of 23              23 of 23
scan shift, four-state           2 of 2; pass          2 of 2; pass
sign-off                         SIGNOFF PASS          SIGNOFF FAIL:
                                                       electrical, record
===============================  ====================  ====================

The tile's balanced tree repeats run tile_balance exactly (same cells,
slack and spread). Sign-off failed on two checks:

- ``electrical``: 31 pins over the 320 ps slew limit at SS (26 at TT, 39 at
  FF), all loads of one net: ``place1700`` (``BUFx10``) drives
  ``g_tap[3].write_mask_q[10]`` to 120 loads across taps 4 and 5, at up to
  353 ps. The same net read 325 ps in the flow's report on run
  clean_signoff, where sign-off passed it; with the balanced tree its route
  moved. Every estimate read it under the 20% margin, so the placement and
  global-route repairs leave it. A trial with ``SLEW_MARGIN = 20`` changed
  two cells and was stopped.
- ``record``: power 15.393 mW against the recorded 15.075 mW (2% allowed),
  from the balance buffers. The record is renewed on the first tile of the
  current flow that passes.

Fix, committed after this run: the tile runs the top's ECO in its detailed
route session (``flow/common/eco.tcl``, ``flow/eq_tile/eco_route.tcl``).
Trial tile_eco took this run's tile from its global route (6 threads, beside
the top): the routed tile read 49 slew violations, setup +21.5 ps and hold
+9.5 ps before the ECO; ``repair_design`` put 4 buffers on 3 nets, the split
buffered 51 of the 90 loads of ``net3407`` and the 3 of ``net3408``, and one
hold buffer went in, 7 cells in all. Its sign-off passed every check but
``record`` (27 passed; electrical 13 of 13; setup +23.1 ps, hold +11.7 ps,
power 15.394 mW; ``runs/signoff_eq_tile_eco.txt``).

Top
---

==================================  ====================  ====================
figure                              top_fix               clean_grt
==================================  ====================  ====================
tree stage: tile repeaters, SRAM    none; SRAM copies of  14 repeaters; SRAMs
clocks                              leaf buffers (coef 0  at 557 to 587 ps
                                    at 344 ps)
tree stage: clk driver means        532 to 557 ps         544 to 569 ps
                                    (target 546.8)        (target 558.9)
second balance on global routes     --                    tile pins 354 to
                                                          374 ps, 217
                                                          buffers, drivers
                                                          588 to 656 ps
                                                          (target 600.4);
                                                          555 s
hold buffers of the global-route    (1,942 in all)        82
  repair
global route setup / hold           +16.8 / +15.0 ps      +51.0 / +12.7 ps
first detailed route                66 min; 5,123, 771,   63 min; 5,350, 870,
                                    479, 12, 3, 3, 0      607, 59, 0
ECO                                 setup -5.7, hold      setup +69.4, hold
                                    -31.3 ps, 7 slew;     +0.7 ps, 9 slew; 2
                                    281 cells             wires split, 8
                                                          buffers upsized, 9
                                                          hold buffers; 105
                                                          cells
ECO session (extraction,            53 min (reroute)      88 min; reroute
repair and reroute)                                       passes 2,650, 100,
                                                          44, 0
route stage in all                  --                    2 h 32 min
layout, synthesis to extracted      --                    2 h 56 min
  timing
routed cells (taps left out)        13,898                14,312
flow's extracted reading            setup +19.1, hold     setup +69.0, hold
                                    +8.0 ps, 1 slew       +9.1 ps, 4 slew
==================================  ====================  ====================

Sign-off of the top (``runs/signoff_trieste_eq_grt.txt``): SIGNOFF FAIL, 27
checks passed, failed ``clocks``, ``electrical`` and ``levels``, ``record``
open. ``drc`` (40 minutes), ``lvs``, ``equiv``, ``gatesim`` (24 of 24),
``slack`` (36 of 36: setup +65.7 ps, hold +9.1 ps), ``power`` (164.4 mW),
``ir``, ``mutants`` and ``goals`` pass.

- ``clocks`` now passes its port-register skew: the pending row of run
  top_fix failed only because nothing failed under it, and it is removed.
- ``levels`` fails because the tile's own report of the same GDS says FAIL.
- ``record`` is open: the row of run top_eco no longer matches the flow
  (setup 65.7 against 107.8 ps, cell area, wire length).
- ``electrical`` fails on 3 to 4 clock pins a corner, the inputs of balance
  buffers on ``clknet_2_2_1_clk``, at up to 344 ps against 320 ps
  (``clkbal_1795272/A``). That net is a branch of the stock tree: one
  ``BUFx24`` at (165.7, 100.4) um drives 17 buffers spread from x = 47 to
  143 um and y = 9 to 34 um, about 190 um from the driver at the farthest.
  On run top_fix the same net read 275 ps at its worst load. The ECO
  repairs signal nets only, so it left these.

Fix, committed after this run (3ed7bd5): at the tree stage, a clock net whose
loads stand more than 100 um from its driver gets a ``BUFx12f`` at the
centre of its far loads, before the branches are lined up. Trial
top_far_split took this run's placement through the tree and global route
(6 threads, beside the sign-off). It split 8 nets, ``clknet_2_2_1_clk``
among them (16 of 16 loads behind the new buffer). Read on global routes
with the same script, no clock pin was over 200 ps (worst 167 ps at
``clkfar_275128/A``), where this run's database read 21 pins over 200 ps
and 407 ps at ``clkbal_1795272/A``. The register drivers came out at 586 to
631 ps after the second balance (588 to 656 ps here), global-route setup
+35.3 ps and hold +14.7 ps, with 577 hold buffers at global route against
82 here. Neither trial was routed.

Own checks and simulations of the top in the same run:

- ``make own-checks-top``: 24 of 31. The IR sum passes (1.967% against 3%,
  14,312 cells, 8.94% SLVT), hclk passes every budget, and the clk budgets
  fail: routed spread 143.4 ps at SS and 172.0 ps at FF against 100 and
  70 ps (313.1 and 283.9 ps on run top_fix), insertion 617.1 and 476.7 ps
  against 600 and 420 ps;
- ``make scan-sim-top``: 21 of 21 chains shift;
- hold buffers (``scripts/hold_buffers.tcl``): 1,850 after the tree, 1,951
  after global route, 2,016 routed;
- ``make flat-timing``: SS func fails at -90.4 ps of setup, SS shift, FF
  func (hold +3 ps, against -4.7 ps on run top_fix) and FF shift pass.

The flat setup miss runs from ``scan_in[12]`` into a scan input of
``g_tile[6]`` (``g_tap[0].u_tap/product_qi_q[12]`` SI), and 398.9 ps of it
lie between ``place4966`` (``BUFx3``, at the top) and the output of the
tile's first cell on the path (``hold3333``, ``BUFx2``): the top's wire to
the tile pin arrives with a slow edge. The tile's views set no slew limit
on their inputs, so neither the flow's repairs nor the ECO's split hold the
top's nets into tile pins to the 320 ps of the standard cells, and the
tile's Liberty arc, read at that edge, gave sign-off a passing path. Not
fixed: the flow should hold the nets into tile pins to the standard cells'
limit (a maximum transition on the tiles' input pins in the flow's
constraints, and tile pins no longer left out of the ECO's split).
