Tile: fitted wire values, scan stitched by leaf, views without the output load
==============================================================================

Run tile_fit rebuilt the tile from an empty build folder with the tile flow of
commit 9a25c97 (``make tile-views``): synthesis to placement on 6 threads
beside other runs, the tree to the views on 14 threads. It carries three
changes against run tile_route_1p35:

- The placement and global-route estimates use wire values fitted to the
  tile's own extraction (``flow/eq_tile/rc_fitted.tcl``). The platform read M2
  at 46 ohm/um against 30 extracted.
- After the tree the two scan chains are stitched again leaf by leaf
  (``flow/common/scan_restitch.tcl``): 2,161 flops on 262 leaves.
- The views are written with the constraints' 10 fF output load cleared and
  the SPEF read again. Written with it, every output arc of the fast view
  carried the load's wire delay, 12.5 ps on ``coef_rdata[53]``
  (runs/tile_model_hold_gap.txt).

Results
-------

==============================  ==================  ==================
figure                          tile_route_1p35     tile_fit
==============================  ==================  ==================
cells placed / after the tree   24,714 / 27,186     24,696 / 26,193
hold buffers after the tree     1,845               852
cells routed                    27,273              26,232
first-pass violations           7,938               7,251
detailed route                  1 h 19 min, 8 thr   45 min 33 s, 14 thr
stubborn-tile pass              21 min 50 s         2 min 7 s
flow report, setup / hold       --                  +13.4 / +11.4 ps
sign-off setup / hold           +29.8 / +10.8 ps    +13.7 / +12.5 ps
clock spread, SS / FF           76.9 / 48.6 ps      87.8 / 56.9 ps
insertion, SS / FF              264.6 / 160.0 ps    276.6 / 170.1 ps
==============================  ==================  ==================

The router's passes ran 10:35, 13:21, 10:50 and 7:50 minutes down to 12
violations, then three short passes to none::

    [INFO DRT-0199]   Number of violations = 7251.
    [INFO DRT-0199]   Number of violations = 1194.
    [INFO DRT-0199]   Number of violations = 714.
    [INFO DRT-0199]   Number of violations = 12.
    [INFO DRT-0199]   Number of violations = 0.

The first whole sign-off of the new tile passed every check but the record,
whose figures had moved with the layout (cell area 3,495.7 against 3,570.4
um2, wire 104,340 against 109,120 um), and was run again with ``--record``: SIGNOFF PASS, 26 checks passed (runs/signoff_eq_tile.txt).

The own checks pass 20 of 23 items. The clock spread misses the budget of
the implementation plan at both corners of the routed tile (87.8 ps against
80 ps at SS, 56.9 ps against 55 ps at FF) and at SS after the tree (83.0 ps).
The tile's tree is the stock tree builder's, which the tile flow does not
rebalance, and it came out 11 ps wider than on run tile_route_1p35 with the
new estimate. These misses stand in the pending list.

Setup at sign-off fell from +29.8 to +13.7 ps. The fitted values read the
slow corner's setup about 4 ps more pessimistically than the platform's on
the worst endpoints (runs/rc_estimate.txt), so this is a different placement
and tree, not an estimate that the repair trusted too far; the cause was not
traced further.
