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
