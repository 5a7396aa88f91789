Top: four-cut via stacks and clock leaf drivers at their registers
==================================================================

Run top_leaf rebuilt the top from its floorplan with the flow at commit
06345ec (synthesis of run top_rails kept, since its inputs had not changed),
on the tile views of run tile_route_1p35, with 12 threads. It answers two
misses of the whole sign-off of run top_rails: drc (1,860 markers of
M6.W.2) and clock slew (173 ps against 60 ps on 91 pins).

Fixes
-----

- The stacked vias from the M5 straps (of the top and of the tiles) up to
  the M8 straps are at most four cuts tall (``add_pdn_connect -max_rows 4``
  at a cut pitch of 0.16 um). A query of the via shapes after pdngen on the
  floorplan of run top_rails gave an M6 pad of 1.494 um with the old arrays,
  0.374 um with three rows and 0.534 um with four, against the deck's 0.64.
- After the tree, each buffer that drives only registers and stands more
  than 20 um from their centre is moved there, with a BUFx12f repeater for
  every 60 um of the wire that it leaves behind, the first where it stood
  (``clock_move_leaf_drivers`` in ``flow/trieste_eq/clock_balance.tcl``).
  The balance that follows lines the branches up again.

The first start of the tree stage stopped at once with EST-0104
(inconsistent parasitics state): the arrivals were read after the tile
branch root had been moved to the clock port and before the parasitics
were estimated again. Commit 06345ec estimates them first.

Results through global routing
------------------------------

==============================  ==================  ==================
stage                           top_rails           top_leaf
==============================  ==================  ==================
floorplan check                 passes              passes (0 rails over 6 um from a via up)
placement, setup (ideal)        +57.3 ps            +55.3 ps
leaf drivers moved              --                  20, with 23 repeaters
after the tree and repair       +17.0 / +13.4 ps    +25.4 / +12.6 ps
hold buffers after the tree     4,376               4,502
clk driver means                508 to 597 ps       508 to 625 ps
global route                    no overflow,        no overflow, +4.2 ps setup,
                                +11.6 / +14.7 ps    534 hold buffers, hold at its 15 ps margin
==============================  ==================  ==================

The tree step log lists each move, for example::

    [INFO FLW-0955] clkbuf_3_7_0_g_feeder[1].u_feeder/window_clk moved 106.0 um to its 13 registers, 2 repeaters.
    [INFO FLW-0956] Clock clk: 20 leaf drivers moved, 23 repeaters.

The latest clk driver now arrives at 625 ps, against the 523 ps target:
a window-gate leaf behind two repeaters. Balancing delays only the early
drivers, so it stays late; the setup and hold repair after the tree absorbs
it.

A clock slew reading of the globally routed database (slow corner,
placement parasitics, every clock pin over 50 ps) found seven pins. It is
not sign-off's measure (typical corner, extracted parasitics, 91 pins over
60 ps on run top_rails), and the routed figure comes from sign-off below.
Three causes remain that the move does not reach:

- ``u_output/g_slice[3].u_slice_gate/u_icg/CLK``, 113 ps: the clock gate
  is fed by a repair buffer (``wire6392``, BUFx16f) 148 um away, and
  ``g_slice[7]``'s gate, 82 ps, by one 120 um away. These are gate inputs
  on the tree, not leaves, so the move leaves them;
- ``clkbuf_leaf_19_clk`` drives two sequencer registers at 65 ps after a
  coefficient SRAM's clock pin joined it;
- one leaf of ``g_feeder[1]``'s window gate spans registers 67 um apart
  (63 ps at ``window_y[21]``).

The slow corner reads higher than sign-off's typical one, so these are upper
bounds. The fix for the first two, repeaters on every clock wire longer than
60 um ahead of the balance, has not been run.

Detailed routing
----------------

The router ran alone on 12 threads and took 2 h 04 min (peak 21.3 GB)::

    [INFO DRT-0199]   Number of violations = 5890.
    [INFO DRT-0199]   Number of violations = 839.
    [INFO DRT-0199]   Number of violations = 667.
    [INFO DRT-0199]   Number of violations = 26.
    [INFO DRT-0199]   Number of violations = 0.

Its second iteration alone took 54 minutes, most of it on one or two
threads while the last workers finished.

Routed result before the ECO
----------------------------

The flow's final report (flow mode, both corners in one session, its SPEF
read once) gave +76.2 ps of setup, -7.95 ps of hold (``g_feeder[3]``'s
``window_x[5]`` into the scan input of ``u_input/sample_data[118]``) and 11
slew violations, the worst 365 ps at ``g_feeder[1].u_feeder/_138_/Y``. The
design area is 52,670 um2 (48%); the own checks count 15,425 standard cells,
8.38% SLVT. The picture is ``runs/top_leaf_routed.png``.

Sign-off on this layout (``signoff run`` with [files] pointed at the base
variant, -j 3, 2 h 02 min, excerpt in runs/signoff_trieste_eq_top_leaf_base.txt)
ended SIGNOFF FAIL with 26 checks passed. drc failed only on its pending
row, which the run no longer needed: in the 229 sampled windows no marker
lies outside the 16 rules that stock blocks break too, and M6.W.2 is gone.
The row has been removed. levels passes. Open: slack, clocks, electrical
and record.

=============================  ======================  ======================
check                          top_rails, before ECO   top_leaf, before ECO
=============================  ======================  ======================
drc (229 sampled windows)      1,860 M6.W.2            pass
IR drop VDD / VSS              1.37% / 1.17%, pass     1.86% / 1.64%, pass
hold, func and shift           -12.6 ps SS, 8 ends     -5.4 ps FF, 1 end; SS and TT pass
slew pins over 320 ps          10 (worst 381 ps)       11 (worst 365 ps)
register clock pins over 60    91 (173 ps)             5 (73.2 ps)
=============================  ======================  ======================

The drop rose with four cuts in each M5 to M8 stack in place of ten, and stays
inside the top's 2.6%.

The five clock pins, read again at TT with OpenSTA on the same netlist and
SPEF: four u_input registers on ``clkbuf_leaf_7_clk`` (73.2, 73.2, 68.5 and
63.1 ps), a leaf that also drives the clock pin of capture SRAM 1 (67.5 ps
there), which post_cts.tcl hung on it, and ``g_feeder[1]``'s
``window_y[21]`` (60.9 ps), on a window-gate leaf whose registers lie 67 um
apart. The same reading finds clock-gate inputs that sign-off's register
count leaves out: ``u_output/g_slice[3].u_slice_gate/u_icg/CLK`` at 124.9
ps, fed over 148 um by the repair buffer ``wire6392``, and the gates of
slices 5 and 7 at 64.1 and 78.8 ps behind ``u_output/wire6396``. The next
run needs a clock buffer of its own for each SRAM clock pin, and repeaters
on every clock wire longer than about 60 um ahead of the balance. Neither
has been run.

ECO stage
---------

The ECO stage on this layout read the same misses (hold -5.4 ps, 11 slew),
changed 54 cells and marked 108 nets for rerouting. Its detailed route walks
the whole die again, and did not converge: 2,642 violations after its first
pass and 2,563 after its second (1,788 of them M1 spacing, 767 M2 spacing),
where the full route had gone from 5,890 to 839. Twelve minutes into the
third pass it stopped::

    [ERROR DRT-1231] Pin u_sequencer/tile_coef_wdata\[52\]$_DFF_P_/SE does not have access point
    Error: eco.tcl, 94 DRT-1231

``make top`` therefore fails at the ECO, and the ECO's database does not
exist. The pin belongs to a register whose nets the ECO did not touch. The
stage needs to destroy the wires of every net on the cells beside each
changed cell, not only on the changed cells, and its M1 spacing markers
need reading before another try, since nothing is routed on M1. Neither has
been done.
