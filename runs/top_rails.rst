Top: power rails, clock leaves and the ECO stage
================================================

Run top_rails rebuilt the top from synthesis with the commits efdcd83 and
aa6627c, on the tile views of run tile_route_1p35. It answers four misses of
the partial sign-off of run top_sram_tracks: IR drop, clock slew, data slew
and hold.

Cause of the IR misses
----------------------

Sign-off's worst VDD point (54.8 mV, 7.83%) sat at ``wire4381``, a buffer in
the top row of the output strip under the notch. pdngen had cut that row's
top rail at the notch's west edge, because half of the rail lay in the
notch's obstruction, so the cells east of it were joined only through their
own abutting supply pins, 100 um and more from the rail's end. The worst VSS
point (23.9 mV, 3.41%) sat on rails beside a capture SRAM. The SRAM grids'
2 um halo reached past the rows' halo of 1.08 um, and pdngen places no via up
to M5 inside a macro grid's halo, so those rails were fed along M1 and M2
from 20 um away. The same held for the rails under the coefficient SRAMs.

Fixes
-----

- Rows stop four rows short of the notch's south edge, east of its west
  edge, and the SRAM grids' halo is 0.5 um.
- The floorplan check now fails a row edge without an M1 rail, and an M2
  rail with a point more than 6 um from a via up to M5. It fails the
  previous layout (11 problems) and passes this one (runs/top_rails_check.txt).
- Bump sites moved to a 25 um grid with the rails alternating along both
  axes, so both rails reach the capture SRAM column. Tried alone on the
  previous layout, this took VSS from 3.41% to 2.58%.
- Clock balance buffers go at a driver's input where the driver feeds only
  its registers (888 BUFx4 here), and otherwise between it and its
  registers at their centre, as a BUFx12f (71). Before, BUFx4 cells placed
  on the driver drove whole leaves, one of them 105 um long, and 124 clock
  pins missed the 60 ps slew limit.
- Repair aims 20% under the slew limit (SLEW_MARGIN), and the flow's
  constraints keep rst_n's hold check of shift at its synchronizer.
- A scripted ECO stage on the routed database (``flow/trieste_eq/eco.tcl``).

Results through detailed routing
--------------------------------

===========================  ==================  =============================
stage                        top_sram_tracks     top_rails
===========================  ==================  =============================
placement, setup (ideal)     +57.5 ps            +57.3 ps
after the tree and repair    +21.1 / +14.0 ps    +17.0 / +13.4 ps
hold buffers after the tree  3,900               4,376
clk driver means             508 to 586 ps       508 to 597 ps
global route                 no overflow         no overflow, +11.6 / +14.7 ps
===========================  ==================  =============================

Detailed routing took far longer than before. Its first 40 minutes shared
the machine with a second top run, whose router and this one's together ran
out of memory: the kernel ended this run's router after an hour, in its
second iteration. It was started again from the global route alone::

    [INFO DRT-0199]   Number of violations = 5917.
    [INFO DRT-0199]   Number of violations = 1059.
    [INFO DRT-0199]   Number of violations = 763.
    [INFO DRT-0199]   Number of violations = 52.
    [INFO DRT-0199]   Number of violations = 6.
    [INFO DRT-0199]   Number of violations = 6.

The six that stayed are spacing and one short on M2 and M3 in the south
strip, between x = 109 and 169 um, beside the coefficient SRAMs.

::

    [INFO DRT-0199]   Number of violations = 0.

Its sixth iteration, on stubborn tiles, cleared them. The restarted router
took about 3 h 25 min on 8 threads, most of it beside other runs.

Routed result before the ECO
----------------------------

The flow's final report (flow mode, its SPEF read once) gave +49.6 ps of
setup, -12.6 ps of hold and 10 slew violations. Sign-off on this layout
(runs/signoff_trieste_eq_top_rails_base.txt):

=========================  ======================  =======================
check                      top_sram_tracks         top_rails, before ECO
=========================  ======================  =======================
IR drop VDD / VSS          7.83% / 3.41%           1.37% / 1.17%
hold, shift, SS            -79.9 ps (rst_n)        -12.6 ps (scan input)
hold, func, FF             -6.0 ps                 -5.5 ps
slew pins over 320 ps      18 (worst 373 ps)       10 (worst 381 ps)
clock pins over 60 ps, TT  124 (171 ps)            91 (173 ps)
=========================  ======================  =======================

The reset path now passes in shift, and the drop is well inside its share.
The clock slew moved little. Its worst pins, in ``g_feeder[1]``, hang on a
leaf whose BUFx24 the tree builder legalized at (80.6, 100.7) um, in the
channel above tile row 0, while its 15 registers sit at (125 to 130, 30 to
36) um; every buffer above it stands in the same channel. The balance
buffers were a second cause, not the first. The fix, moving each leaf
driver to its registers' centre after the tree, has not been run.

The ECO stage on this layout found 17 slew and 36 hold endpoints inside its
margins and changed 39 cells (14 hold buffers, 5 resized), then rerouted 78
nets. That routing was still in progress when this record was written.

Whole sign-off before the ECO
-----------------------------

The run ended SIGNOFF FAIL with 24 checks passed. levels and ir failed only
on pending rows that the run still held. drc sampled 229 of the die's 1,144
windows and found one rule broken 1,860 times::

    fail rule/M6.W.2: 1860 of 'Max. vertical width of M6 : 640nm' at (147.37, 23.08)

The markers lie on the stacked vias from the M5 straps up to the 1.6 um M8
straps (the first at a VSS M8 strap, 22.0 to 23.6 um), whose M6 pads take
the M8 strap's full height. The grid must limit those arrays to 0.64 um on
M6, or narrow M8 where it crosses M5, and the top must be run again from
its floorplan. No run has tried that yet.
