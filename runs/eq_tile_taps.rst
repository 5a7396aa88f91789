Tile size and TAPS
==================

The first synthesis and placement of the full tile at 1.0 GHz, with scan flops
and clock gates, ran at ``TAPS`` = 5 and then at 3. Both used the same flow
settings (hierarchical synthesis, empty adder map, LVT, RVT and SLVT, 58%
utilization, SS corner with ideal clocks).

The flow's own lines at ``TAPS`` = 5::

   "detailedplace__design__instance__count": 39231,
   "detailedplace__design__instance__area": 4966.87,
   "detailedplace__design__instance__utilization": 0.579007,

and at ``TAPS`` = 3::

   "detailedplace__design__instance__count": 25465,
   "detailedplace__design__instance__area": 3251.43,
   worst slack max 73.25

=========  =========  ===========  ==============  ==========================
``TAPS``   cells      area (um2)   core (um)       worst slack at placement
=========  =========  ===========  ==============  ==========================
5          39,231     4,967        about 108 x 81  0 ps reported (repaired)
3          25,465     3,251        86.6 x 64.8     +73 ps
=========  =========  ===========  ==============  ==========================

Each tap slice costs about 2,860 synthesized cells, so ``TAPS`` = 4 would place
at about 32,000. We set ``TAPS`` = 3, nearest the planned 24,000 cells. The
outline then matches the plan's 86 x 65 um.

Not yet met: the placed tile has 35.7% SLVT cells (8,583 of 24,030 core
cells), against a limit of 28%. Clocks were ideal, so the slack does not
include the clock tree.

The next placement (run tile_ci_place) kept SLVT cells out of synthesis, so
that only the repair steps may take them where a path needs it. It placed
25,547 cells with no SLVT cell and +72 ps of worst slack, so the cap costs
no slack at this stage.
