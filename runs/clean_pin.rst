Run clean_pin: make signoff from a clean checkout with the tile's input pins limited
====================================================================================

``make signoff`` ran in a fresh clone of commit e34c20b with ``build/`` a link
to an empty folder, on 14 layout threads and 4 sign-off jobs, from 00:50 of
one session. CI of the same commit ran beside it for its first 33 minutes
(10 of 10 passed), and a tile view session beside the top's layout.

What the run carries over run clean_grt (runs/clean_grt.rst):

- the tile's ECO in its detailed route's session (commit c8a437e);
- far clock loads split at the top's tree stage (commit 3ed7bd5);
- the tile's views with the standard cells' 320 ps limit on each data input
  as ``max_transition``, the slow and typical views read at a 320 ps edge
  and the fast view at an ideal edge, and tile pins counted by the ECO's
  wire split (commit 444224a, doc/plan.rst, Tile input pins);
- the tile's record renewed from trial tile_eco, and a pending list that
  holds only the top's record (commit e34c20b).

Trial top_pin_grt, before the run
---------------------------------

Run clean_grt's floorplan of the top, with the tile views of the new script
written from run clean_grt's tile, was taken through placement, the tree
and global routing on 8 threads. The flow's global-route report read setup
+4.0 ps, hold +14.9 ps and no slew violation (run clean_grt: +51.0 ps,
+12.7 ps, 3 slew violations), with 22,002 standard cells against 21,840.
Read again on a fresh global route, its worst setup path was a clock-gate
enable (``u_input/u_history_gate/u_icg/ENA``, -0.03 ps) and the worst into a
tile ``g_tile[6].u_tile/scan_in[0]`` at +48.4 ps. On run clean_grt's routed
top, 1,736 tile input pins had read 0 to 1,076 ps of slew at the slow
corner, about 580 of them over 320 ps.

Tile
----

The tile repeats trial tile_eco exactly: 49 slew violations before the ECO
(setup +21.5 ps, hold +9.5 ps), two wires split (``net3407``, 51 of 90
loads; ``net3408``, 3 of 3), 7 new or changed cells. Its layout took 67 min
(the detailed route with the ECO 50 min), beside CI.

``signoff run signoff/eq_tile.toml``: **SIGNOFF PASS**, 28 checks passed
(``runs/signoff_eq_tile_pin.txt``): setup +23.1 ps, hold +11.7 ps, power
15.394 mW, 3,509 um2 of cells, electrical 13 of 13, record 16 of 16.
``make own-checks-tile`` 23 of 23 (clock spread 71.4 / 45.2 ps routed against
80 / 55, insertion 288.4 / 173.7 ps against 300 / 200), ``make
scan-sim-tile`` 2 of 2 chains, ``make four-state`` pass. ``make views-tile``
wrote the tile's hand-off views from the routed tile, each Liberty with 216
limited inputs.

Top
---

The top's layout started at 01:57.
