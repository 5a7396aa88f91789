Top: first floorplan and placement
==================================

The pictures top_floorplan.png and top_place.png come from the top flow's
floorplan and placement runs on an early tile abstract, recorded in
top_floorplan.rst and top_place.rst. They show the L-shaped outline with the
north-east notch blocked on every layer, the eight tiles in one orientation on
the 4 by 3 grid with the notch's 2 by 2 left empty, the three capture SRAMs in
the west strip and the two coefficient SRAMs in the south strip.

The early tile abstract was written in a scratch folder from a tile clock-tree
database, so these runs rebuild from the committed files only once the tile's
views are built by make tile-views.
