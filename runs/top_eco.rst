Top: the ECO in the detailed route's session
============================================

Run top_eco routed the top again from run top_split's global route (the
same 5_1_grt.odb, whose inputs had not changed) with the flow at commit
919cf2b, on 12 threads, and ran the ECO in the detailed route's own
session (``flow/trieste_eq/eco_route.tcl``). It answers the misses that
sign-off left on run top_split: hold at FF and TT on one scan input and one
slew pin, which the separate ECO stage could not repair because its
detailed route did not converge.

Why the ECO moved
-----------------

The separate ECO stage read the routed database in a new session. There the
detailed router builds its view from the database and routes every net
again from the guides, over the wires that are already there: on run
top_leaf it walked the whole die, left 2,563 violations after two passes
and stopped with DRT-1231 on a pin that the ECO had not touched. Within one
session the router keeps its view of the design and, called again, reroutes
only what changed, as it does after antenna repair. Two trials on the
flow's small example design (not part of this project) showed the
difference: with the wires of two changed nets destroyed and the guides of
all other nets cleared, a new session's route went from 6 to 74 violations
over 20 minutes; in the route's own session, the same change routed clean
in two passes (26 s) and left the wires of 430 of the 431 other nets as
they were.

Why the flow's estimate missed the hold
---------------------------------------

The endpoint was ``u_input/sample_data[118]`` SI, fed straight from the
scan output of ``g_feeder[3].u_feeder/window_x[5]``. The same path read at
the fast corner on run top_split's global route (OpenROAD, global-route
parasitics, the flow's constraints) and with the flow's SPEF:

=============================  ==================  ==================
fast corner                    global route        extracted
=============================  ==================  ==================
launch clock at the register   346.5 ps            307.5 ps
data arrival                   394.1 ps            348.2 ps
capture clock at the register  385.1 ps            364.3 ps
hold slack                     +24.1 ps            -5.6 ps
=============================  ==================  ==================

The launch branch runs through a clock gate and its buffers, with more
clock wire and load than the capture branch's chain of small balance
buffers, and the estimate made it 39 ps later than extraction did. A fit of
the extracted wire capacitance and resistance to the routed length on each
layer (``scripts/rc_fit.py``, ``runs/top_split_rc_fit.txt``) shows why: the
flow estimates every layer of a routed clock net with the signal values,
and on M5, where the tree runs, extraction gives clock wires 0.110 fF/um
against the flow's 0.172 (signal wires 0.153). M2's resistance is also
29.7 ohm/um extracted against the flow's 46.2. The capture stage on the long
wire from ``wire6397`` read 71.3 ps at global route and 79.6 ps extracted,
so the capture side moved the other way. An estimate that splits clock from
signal wires is not in this run; the ECO reads the extraction instead.

Results
-------

The first detailed route repeated run top_split's exactly (5,751, 968, 712,
30, 3, 2, 2 and 0 violations, 385,392 um of wire; 2 h 48 min on 12 threads, against 2 h 53 min).
The ECO then read the routed database with extracted parasitics at both
corners::

    [INFO FLW-0960] Routed, before the ECO: setup 89.9 ps, hold -5.6 ps, 1 slew, 0 capacitance violations.
    [INFO RSZ-0034] Found 1 slew violations.
    [INFO RSZ-0038] Inserted 1 buffers in 1 nets.
    [INFO RSZ-0046] Found 14 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 14 hold buffers.
    [INFO FLW-0961] ECO: 15 new or changed cells.

The hold repair started from the extracted reading (-5.632 ps at
``u_input/sample_data[118]`` SI) and ended at +5.053 ps. Legalization moved
the 15 cells by 38.1 um in all (21.3 um at most). The second detailed route,
in the same session, went 105, 3, 6, 1, 1 and 0 violations in 56 min 44 s;
its first two passes still walk the whole die (29.6 and 24.9 min), the
others took under two minutes together. The wire grew by 20 um to
385,412 um. The ECO's whole step took 59 min, and the run from the global
route to GDS 3 h 53 min.

==============================  ======================  ======================
check                           top_split, before ECO   top_eco
==============================  ======================  ======================
flow report, setup / hold       +89.9 / -7.2 ps         +89.9 / +2.7 ps
extracted timing, both corners  +89.9 / -5.6 ps         +89.9 / +5.1 ps
slew and capacitance            1 slew pin              0 / 0
design area                     52,757 um2              52,759 um2
==============================  ======================  ======================

The extracted timing is the stage ``final_timing.tcl`` (the flow's SPEF read
at each corner); the flow's final report reads the SPEF once and gives the
lower hold figure.

Sign-off
--------

``signoff run signoff/trieste_eq.toml --record -j 13`` on this layout,
started at commit 919cf2b with the pending rows of hold, slew and the record
removed: SIGNOFF PASS, 30 checks passed, frozen, antenna, faults and record
not applicable (the record was written to ``runs/signoff.csv``), 26 minutes
in all (``runs/signoff_trieste_eq.txt``).

=============================  ======================  ======================
check                          top_split, before ECO   top_eco
=============================  ======================  ======================
setup, worst of every corner   +107.8 ps               +107.8 ps
hold, func and shift           -5.6 ps FF,             +5.1 ps FF, +9.8 ps TT,
                               -0.4 ps TT, 1 end       +18.6 ps SS
worst slew (limit 320 ps)      321.2 ps, 1 pin over    302 ps at SS
register clock pins (60 ps)    45.8 ps                 46.1 ps
clock port skew, clk (0.05)    0.026 ns at TT          0.031 ns at SS
IR drop VDD / VSS (2.6%)       1.86% / 1.64%           1.86% / 1.64%
drc, 229 of 1,144 windows      pass                    pass
lvs, routing                   pass                    pass
levels, mutants, gatesim       not rerun               pass
=============================  ======================  ======================

The worst hold at FF is now ``u_sequencer/tile_r_mma2[12]`` QN into
``u_regs/pending_r_cma[8]`` SI, at the ECO's 5 ps target: the margin is
the ECO's, not more.

Own checks and scan
-------------------

``make own-checks-top``: 23 of 23 pass (``runs/own_checks_top.txt``), with
16,432 standard cells, 7.93% SLVT and an IR sum of 2.005% (tile 0.143% and
top 1.862%, from the two sign-off runs). ``make scan-sim-top``: all 21
chains shift. ``make flat-timing``: both levels routed, SS and FF, func and
shift pass; FF func hold passes by 0.2 ps, on a path out of g_tile[1] into
``u_sequencer/read_q[53]`` (``runs/top_eco_checks.txt``). The same path read
+0.2 ps on run top_split; the ECO did not reach it, since sign-off times
the tiles by their views and reads it with more margin.

How this run was made
---------------------

The stages up to the global route are run top_split's (flow at commit
4b2b0b6), whose inputs are unchanged at commit 919cf2b apart from the new
route hook. The route, finish and GDS stages ran with the flow at commit
919cf2b (``make`` targets ``do-5_2_route do-5_3_fillcell do-5_route
do-5_route.sdc do-finish do-gds`` of the flow, 12 threads), then the
extracted timing stage. ``make top`` from a clean checkout, which would
rebuild the same stages from the start, was not run.

The picture is ``runs/top_eco_routed.png``.
