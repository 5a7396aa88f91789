Run eco_crossing: the crossing reset mend as an ECO on the frozen top
=====================================================================

Run clean_reset laid the crossing reset mend out as a new top, which came
out worse than run clean_eco2, the best routed top, on the clock figures and
the hold buffers (clk spread 158.3 / 94.2 ps against 143.4 / 98.4 ps, SS
insertion 607.52 ps against 602.64 ps, 3,231 hold buffers against 2,870).
Placement reacts to a one-flop netlist change like to a new seed. The mend is
therefore carried as an ECO on the frozen top instead (doc/plan.rst, Crossing
reset ECO): ``rtl/`` and ``tb/`` are again those of run clean_eco2, the mend
and the bench rounds that test it are ``eco/crossing_reset.patch``, and
``eco/crossing_reset.tcl`` ties the synchronizer's two ``hresetn`` inputs
high on the frozen top's routed database.

Frozen top
----------

``make top`` ran in a clone of commit d70ec10 on 14 threads from 21:38, with
``build/`` a copy of run clean_reset's build, whose tile stages make found up
to date (their inputs are unchanged). The top's stages were rebuilt. Every
stage database has the hash that run clean_eco2's log gives, except the
global route's (``5_1_grt.odb``, same 2,828 hold buffers), and the routed
database ``5_2_route.odb`` is identical again (``90acf75a29479a134937``).
The detailed route counted 5,286 / 929 / 504 / 51 / 2 violations in its first
iterations and none at the end, the route-session ECO placed 70 cells in one
round and rerouted from 1,143 violations, and the extracted timing read
setup +29.9 ps and hold +7.8 ps, all as on run clean_eco2. The layout took
2 h 40 min (route stage 2 h 04 min).

ECO
---

``make top-eco`` ran from 00:21 in the same clone. Its first form failed its
own check of the new wires against held nets with a non-default rule:

.. code-block:: text

   [INFO FLW-1015] ECO: u_crossing/u_compute_reset_sync/_7_/B taken off net22 and tied high by u_crossing/u_compute_reset_sync/eco_tie_0.
   [INFO FLW-1015] ECO: u_crossing/u_compute_reset_sync/_8_/B taken off net22 and tied high by u_crossing/u_compute_reset_sync/eco_tie_1.
   [INFO FLW-1022] ECO: 15080 wires held as 571327 obstructions.
   [INFO FLW-1021] ECO: 3 nets routed, 15080 wires held unchanged.
   [WARNING FLW-1023] ECO: net22 is 32 nm from clknet_0_hclk on M3, whose rule asks for 36.
   [ERROR FLW-1024] ECO: 1 new wires closer to a held net than its rule allows.

The router had kept the new ``hresetn`` branch at the LEF's spacing from the
clock net's obstruction. Commit 70a2659 widens the obstructions of nets with
a non-default rule by the rule's extra spacing, and the ECO then routed the
three nets with 14 and then 0 violations and passed both checks. With the
copy's synthesis, fill, final report and GDS it took 5 min 33 s, and the
extracted timing read setup +30.6 ps and hold +7.8 ps.

Sign-off
--------

``signoff run signoff/trieste_eq_eco.toml --record -j 8`` on the ECO's
database renewed the top's record rows:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 57 s
   PASS  equiv        6 of 6 items passed, 72 s
   PASS  rtl          6 of 6 items passed, 260 s
   PASS  drc          3 of 3 items passed, 1373 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS trieste_eq: 31 passed; not applicable: antenna, faults, record

``make signoff JOBS=8`` of commit 7a35dfe (the renewed record, the
documents and these records; no layout input changed) then ran in the same
clone from 00:58, found the tile, the frozen top and the ECO up to date, and
ended at 02:12 in ``signoff: 14 passed, 2 failed``
(runs/eco_crossing_log.txt):

.. code-block:: text

   tile_signoff     SIGNOFF PASS eq_tile: 28 passed
   top_signoff      SIGNOFF PASS trieste_eq: 31 passed; not applicable: frozen, antenna, faults
   own_checks_top   FAIL, top own checks: 26 passed, 5 failed
   eco_signoff      SIGNOFF PASS trieste_eq: 32 passed; not applicable: antenna, faults
   own_checks_eco   FAIL, top own checks: 26 passed, 5 failed

Scan shift (2 of 2 tile chains, 21 of 21 top chains on both tops), the
four-state simulation, the macro enable checks and flat timing of both tops
(SS func setup +59 ps, FF func hold +8 ps) pass. The five failed own checks
of each top are the clk budget rows, which signoff/pending lists.

=======================================  ==================  ==================
figure                                   clean_eco2          eco_crossing
=======================================  ==================  ==================
clk spread routed, SS / FF (ps)          143.4 / 98.4        143.40 / 98.41
clk insertion routed, SS (ps)            602.64              602.64
clk spread after the tree, SS / FF (ps)  125.3 / 83.4        125.30 / 83.35
hold buffers routed                      2,870               2,870
of them removable at FF, 13 ps left      513                 511
sign-off setup / hold (ps)               +73.0 / +7.8        +73.0 / +7.8
cells added / moved by the ECO           --                  2 / 0
nets routed again by the ECO             --                  3
=======================================  ==================  ==================

The clock figures come from the own checks of the top with the ECO (those of
the frozen top are the same to 0.01 ps), the hold buffers from
``scripts/hold_buffers.tcl`` and ``make hold-slack-top``
(runs/hold_slack_eco.txt), the ECO's changes from the sign-off's
``[frozen]`` figures. The layout picture is runs/eco_crossing_top_routed.png.

Not checked
-----------

- The sign-off's DRC deck ran on 229 of the die's 1,144 windows, which need
  not hold the ECO's cells. The routing check read every net against the
  technology LEF's rules, and the ECO's own checks read every held wire
  unchanged and the new wires clear of the held nets' non-default spacing.
- The ECO routes the whole ``hresetn`` branch whose two loads it takes
  away, not only its two ends.
