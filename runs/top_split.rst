Top: SRAM clock buffers, split leaves and buffered slow nets
============================================================

Run top_split rebuilt the top from its placement (run top_leaf's, whose
inputs had not changed) with the flow at commit 4b2b0b6, on the tile views
of run tile_route_1p35, with 12 threads. It answers the misses that the
whole sign-off of run top_leaf left before its ECO: hold at FF on one scan
input, 11 slew pins and clock slew on 5 register pins.

Fixes
-----

- Each SRAM clock pin gets a copy of the nearest leaf buffer of its clock's
  ungated register tree, on the same input net and placed at the pin
  (``clock_clone_driver``). On run top_leaf the capture SRAM's 25 fF pin
  hung on ``clkbuf_leaf_7_clk`` and took four of its registers to 73.2 ps.
- Every leaf that drives only registers spread over more than 40 um along
  one side is cut in two along that side, before the balance and again after
  it, with a copy of the driver on the same input for the second half
  (``clock_split_wide_leaves``). A 67 um leaf had read 60.9 ps.
- Every signal driver over 200 ps of slew at placement gets a BUFx4f
  halfway to the loads in the far half of its net
  (``repair_slow_drivers`` in ``flow/trieste_eq/post_cts.tcl``). The slew
  misses of run top_leaf were BUFx2 and INVx2 drivers on 190 to 250 um wires
  between tiles, which the resizer left alone: on its global-routed
  database ``repair_design -slew_margin 20`` found 72 violations and resized
  one cell. ``place5160`` read 251 ps at placement, 275 ps after global
  routing and 345 ps extracted.
- The hold repair after the tree aims at 20 ps instead of 15 ps.
- The ECO stage repairs only a routed database that misses a limit.

A first tree stage also put repeaters on every clock wire over 60 um
(68 repeaters on clk). It made the feeders' window-gate branches the latest:
clk driver means 549 to 725 ps against a target of 564 ps, hold -134 ps
before repair and 6,725 hold buffers, +12.2 ps setup and +4.0 ps hold after
the repair. Its three rounds of slow-driver buffers put 751 buffers on 256
nets, because within the session the drivers' slews read the same after
the buffers went in (a fresh session on the written database read 40 ps
where the log had 216 ps). The repeaters were dropped and the slow-driver
buffers are now put in once.

Results through global routing
------------------------------

==============================  ==================  ==================
stage                           top_leaf            top_split
==============================  ==================  ==================
leaves cut in two               --                  5 before, 6 after the balance
SRAM clock pins                 on leaves           on 5 copies of leaf buffers
slow-driver buffers             --                  255 on 256 drivers
after the tree and repair       +25.4 / +12.6 ps    +25.7 / +13.7 ps
hold buffers after the tree     4,502               5,469
clk driver means                508 to 625 ps       508 to 630 ps
global route                    no overflow,        no overflow, +6.6 / +15.1 ps,
                                +4.2 / +15.0 ps     23 slew buffers, 292 hold buffers
==============================  ==================  ==================

A reading of the globally routed database at the typical corner with
global-route parasitics (OpenSTA, every register clock pin) gives 46.7 ps
as the worst, on the second half of a cut window-gate leaf that still spans
70 um (``clkclone_1004_net``), and 44.5 ps on ``clknet_leaf_24_clk``, which
read 40.8 ps extracted on run top_leaf. ``clknet_leaf_7_clk`` is no longer
among the worst. This is not sign-off's reading, which comes below.

Detailed routing
----------------

The router ran alone on 12 threads and took 2 h 53 min (peak 21.7 GB),
against 2 h 04 min on run top_leaf; two violations held on through two
guide-tile passes and most of a stubborn-tile pass::

    [INFO DRT-0199]   Number of violations = 5751.
    [INFO DRT-0199]   Number of violations = 968.
    [INFO DRT-0199]   Number of violations = 712.
    [INFO DRT-0199]   Number of violations = 30.
    [INFO DRT-0199]   Number of violations = 3.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 0.

The flow's final report gives +89.9 ps of setup and one slew violation
(``u_sequencer/_2037_/A``, 321.2 ps); the design area is 52,757 um2 (48%).
The picture is ``runs/top_split_routed.png``.

ECO stage
---------

The ECO stage read the routed database at both corners with the flow's SPEF:
+82.8 ps setup, -9.9 ps hold (``u_sequencer/tile_coef_sel[3]`` SE, then
``u_input/sample_data[118]`` SI at -5.6 ps and three ``u_input`` data inputs
at -5 ps), one slew violation. It therefore repaired (1 buffer for slew, 168
hold buffers, 169 cells and 338 nets) and started its detailed route, which
walks the whole die as on run top_leaf. Its resizer again read wire-load
models (EST-0027). With no sign that this route converges (2,563 violations
after two passes and DRT-1231 on run top_leaf) and three hours for a full
one, it was stopped in track assignment. ``make top`` on this layout
therefore does not finish, and everything below is read on the base
variant, the routed database before the ECO.

Sign-off on the routed database
-------------------------------

``signoff run`` with [files] pointed at the base variant and ``--only
slack,clocks,electrical,ir`` (-j 12, 8 minutes; no sign-off by its own
terms):

=============================  ======================  ======================
check                          top_leaf, before ECO    top_split, before ECO
=============================  ======================  ======================
setup, worst of every corner   met                     met, +107.8 ps
hold, func and shift           -5.4 ps FF, 1 end       -5.6 ps FF, -0.4 ps TT, 1 end
slew pins over 320 ps          11 (worst 365 ps)       1 (321.2 ps)
register clock pins over 60    5 (73.2 ps)             0 (worst 45.8 ps)
clock port skew, clk           0.032 ns at TT          0.026 ns at TT (0.05)
IR drop VDD / VSS              1.86% / 1.64%           1.86% / 1.64%, pass
=============================  ======================  ======================

clocks failed only on its pending row, which the run no longer needs; the
row has been removed. The hold miss is the same endpoint as on run
top_leaf. The scan output of ``g_feeder[3].u_feeder/window_x[5]`` goes
straight into the scan input with no hold buffer, the launch clock arrives
at 307.5 ps and the capture clock at 364.3 ps at FF. On the capture side
``wire6397`` (BUFx16f) drives about 130 um of wire to the first balance
buffer in front of ``clkbuf_leaf_7_clk``, 79.6 ps for that stage against
15 ps for the next ones: one of the long clock wires that the dropped
repeaters were to split. After global routing the flow read this path with
its 15 ps margin, so the extracted wire is the difference. The slew pin is
an input on a net that none of the slow-driver buffers reached.

A second run, ``--only drc,lvs,routing`` (-j 11, 40 minutes), passed all
three: drc in the 229 sampled windows of 1,144 (114,965 markers in the 16
rules that stock blocks break too, not judged), lvs (metal and vias traced to
the cells' pins; the SRAMs as LEF black boxes, the tiles not checked inside)
and routing (5 of 5 items). levels, mutants, gatesim and the other checks were
not rerun on this layout.
