Run clean_trim: make signoff from a clean checkout with the ECO's clock trim (failed in the top's layout)
=========================================================================================================

``make signoff`` ran in a fresh clone of commit bc11233 with ``build/`` a
link to an empty folder, on 14 layout threads and 4 sign-off jobs, from
12:36 to 15:32 of one session. CI of the same commit ran beside the tile's
layout for its first 20 minutes (10 of 10 passed), and CI of commit 75952f9
beside the top's first detailed route (10 of 10). It ended in
``signoff: 6 passed, 5 failed``: the top's layout stopped in its ECO, and
the four steps that read the top's layout failed for want of it.

Verdict: the tile signs off again; the top has no layout from this run. The
clock trim that the run carried read the top's clk spread down from 155.2
to 105.0 ps at SS and from 121.3 to 85.0 ps at FF on the extraction, and the
detailed router that followed in the same session stopped with a
segmentation fault. The flow now keeps the trim off (commit 16cc6dd), and
the release figures stay those of run clean_skew (``runs/clean_skew.rst``).

What the run carried over run clean_skew (doc/plan.rst, ECO):

- the route-session ECO removes the last balance buffer in front of a clock
  leaf that stands more than 40 ps after the mean, where that buffer drives
  nothing else;
- then, for each clock over its spread budget, it swaps single clock cells
  between the threshold flavours R, L and SL while a swap lowers the worst
  spread against its budget (``flow/common/clock_trim.tcl``).

Before the run, the step was read on run clean_skew's final database with
its SPEF (each swap measured with the sign-off's latency measure, as the own
checks read the spread): one removal and 30 swaps took the clk spread from
150.6 to 110.3 ps at SS and from 118.5 to 82.3 ps at FF, and the trim
alone, 40 swaps, to 118.9 and 84.6 ps, which a new session reading the
swapped database gave again to 0.01 ps. That reading did not route.

Tile
----

The tile repeats run clean_skew exactly (the same DEF). Layout 67 min.
``signoff run signoff/eq_tile.toml``: **SIGNOFF PASS**, 28 checks (setup
+23.1 ps, hold +11.7 ps, 15.394 mW, record 16 of 16). ``make
own-checks-tile`` 23 of 23, ``make scan-sim-tile`` 2 of 2 chains, ``make
four-state`` pass.

Top
---

The top repeats run clean_skew up to its ECO: global route 14 min, the same
first detailed route (5,284, 761, 495, 18 and 0 violations; 61 min beside
CI against 53), and before the ECO setup +36.7 ps, hold -2.7 ps and 15
slew violations.

The ECO, from the route log (each figure the clk spread at SS and FF, as
the own checks take it, on the ECO's extraction with placement estimates
for the nets that it changed):

=============================================  ====================
step                                           clk spread SS / FF
=============================================  ====================
routed, before the ECO                         155.2 / 121.3 ps
eco_clk_0 at ``clkbuf_leaf_13_clk`` (as on     141.1 / 103.9 ps
clean_skew) and ``clkbal_1779854`` removed
in front of ``clkbuf_leaf_20_clk``
34 flavour swaps (12 to R, 22 to SL; the       105.0 / 85.0 ps
trim stopped when no swap helped)
=============================================  ====================

hclk stayed at 34.7 / 20.1 ps, inside its budget, with no swap. Hold before
the repair read -2.9 ps (clean_skew -2.7 ps); the repair put in 26 hold
buffers, 19 slew buffers and split 13 wires (158 changed cells). The
detailed router then started again in the same session and stopped with
``Signal 11`` in its pin access (``drt::FlexPA::genInstAccessPoints``,
``drt::FlexGCWorker::Impl::initDesign``) before its first pass, 1 h 18 min
into the route stage. No ECO database was written, so sign-off, the own
checks, scan shift and flat timing of the top had no layout to read.

Which change the router could not take is not known. The ECO's earlier
edits (a new buffer, resized cells, hold buffers) have routed on every run
since top_eco; new here are the removal of a clock buffer and the change of
masters with the same outline.

Trials on the tile, to tell the two apart (uncommitted hooks; the tile's
own flow is unchanged): the tile's route stage ran again from run
clean_trim's global route with an ECO step that swaps ten clock buffers
from L to R with ``dbInst swapMaster``, once as it stands and once with the
swapped cells held at their old masters while the router runs and given
the new ones after. All three attempts (one on 14 threads; then both
variants on 7 threads each, with the timing brought up to date after the
swaps, as the top's trim does after each swap) stopped before the router,
in the ECO's ``repair_design``, with ``EST-0104 inconsistent parasitics
state``: the estimator does not take a master swapped under it, which the
top's trim did not meet. So the trials decided nothing about the router's
failure.

What failed or went unchecked
-----------------------------

- The top's layout, and with it the top's sign-off, own checks, scan shift
  and flat timing of this run.
- The cause of the router's failure is not found; the tile trials stopped
  earlier, at ``EST-0104``.
- The spread budgets stay missed: the best figures from a routed layout are
  run clean_skew's (150.6 / 118.5 ps); the trim's 105.0 / 85.0 ps were read
  before a detailed route that did not complete. Even at those figures the
  budgets of 100 / 70 ps would be missed, since each tile's window from its
  early to its late arrival alone is up to 85.3 / 55.1 ps
  (``runs/clock_windows_skew.txt``, doc/plan.rst, Clock budgets).
