Top: first floorplan and placement
==================================

The pictures top_floorplan.png and top_place.png come from a trial run of the
top flow (run top_trial_place) on the tile's early views. They show the
L-shaped outline with the north-east notch blocked on every layer, the eight
tiles in one orientation on the 4 by 3 grid with the notch's 2 by 2 left
empty, the three capture SRAMs in the west strip and the two coefficient
SRAMs in the south strip.

The run used top flow scripts that were still being changed and are not all
in this commit, so it does not rebuild from the committed files. No timing,
congestion or utilization figure of it is reported. The top's placement is
open.
