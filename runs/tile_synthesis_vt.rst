Tile: SLVT share at TAPS = 3
============================

With ``TAPS`` = 3 the tile synthesized to 24,623 cells and placed at 1.0 GHz
with slack to spare, but 35.7% of its cells were SLVT, against a limit of
28% at each level.

Cause
-----

Synthesis maps with ABC's delay script over all three flavours, and ABC
takes the fastest cell wherever it is offered. The SLVT share was already in
the synthesized netlist::

    SL 9884 0.401413
    L 3620 0.147017
    R 11119 0.45157

The floorplan and placement repair added none, so the share is set by the
mapping and not by the paths that need it.

Fix
---

Synthesis now runs with SLVT cells on its dont-use list (``TILE_SYNTH_DONT_USE``
in the tile's make fragment). The floorplan, placement and post-tree repair
steps keep SLVT available and swap to it where a path needs it. The flop and
clock buffer flavour is still LVT.

Results
-------

Placed tile, slow corner, 5% derates, ideal clocks (``make tile-report``):

=========================  ==================  ==================
figure                     all three flavours  LVT and RVT mapped
=========================  ==================  ==================
cells, synthesis           24,623              24,624
cell area, synthesis       3,106.1 um2         3,106.1 um2
cells, placed              24,030              24,112
cell area, placed          3,201.0 um2         3,210.5 um2
flops                      2,161               2,161
SLVT share, placed         35.7%               0.0%
worst slack, port path     +73.3 ps            +72.5 ps
worst slack, internal      --                  +109.2 ps
=========================  ==================  ==================

The flavours share one footprint, so area and outline are unchanged: core
86.6 x 64.8 um, die 88.8 x 67.1 um, 57.6% placed utilization. The worst
paths after the fix::

    path     72.5 ps  _1373_/QN -> coef_rdata[22]
    path     78.0 ps  _1378_/QN -> coef_rdata[37]
    path    109.2 ps  g_tap[0].u_tap/window_q[2]$_DFF_P_/QN -> g_tap[0].u_tap/product_qi_q[11]$_DFF_P_/D
    path    111.0 ps  cfg_r_mma1_q[0]$_SDFF_PN0_/QN -> u_error/distance_q[33]$_DFF_P_/D
    path    112.2 ps  u_error/product_carry_i_q[0]$_DFF_P_/QN -> g_tap[0].u_tap/error_i_q[2]$_DFF_P_/D

The port paths are the read register to ``coef_rdata`` against the output
budget of 700 ps. Inside the tile the M1 products and the E2 distance are
the longest stages. ``signoff run signoff/eq_tile.toml --early`` on this
placement ended in ``SIGNOFF PARTIAL`` with lock, placement, exceptions,
constrained and sdc passed, and the floorplan check passed.

The read registers have lost their names in synthesis (``_1373_`` and so on),
which makes their paths harder to follow in reports.
