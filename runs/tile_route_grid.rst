Tile: first route to GDS and the supply grid
============================================

The tile of the LVT and RVT synthesis (``TAPS`` = 3) was taken through the
clock tree, routing and GDS with ``make tile``. Timing closed with margin and
the router ended clean, but the flow's own static drop analysis read 1.31%
on VDD, against the tile's share of 0.4%.

Timing and routing
------------------

After the post-tree repair (constraints read again with the tree built)::

    [INFO RSZ-0046] Found 1290 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1885 hold buffers.
    worst slack max 62.71
    worst slack min 14.52

Global routing ended with no overflow (M2 at 45.62%, M3 38.34%, M4 17.78%,
M5 5.94%), and detailed routing converged::

    [INFO DRT-0199]   Number of violations = 6534.
    [INFO DRT-0199]   Number of violations = 840.
    [INFO DRT-0199]   Number of violations = 618.
    [INFO DRT-0199]   Number of violations = 19.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.

Final report with extracted parasitics::

    finish report_tns
    tns max 0.00
    finish report_worst_slack
    worst slack max 61.92
     153.32 setup skew

The worst hold path at the fast corner is ``coef_addr[0]`` to
``bus_addr_q[0]`` at +6.85 ps, against an input budget with a minimum of 0 ps.
Detailed routing took 2,887 s of the 56 minutes from the placed tile to GDS
on 4 threads.

Supply drop
-----------

::

    Net              : VDD
    Corner           : slow
    Total power      : 3.32e-02 W
    Worstcase IR drop: 8.28e-03 V
    Percentage drop  : 1.31 %

The grid was fed over its M5 strap pins, and the analysis gave the same
figure with every source type. The worst pins lay at x = 87.1 to 87.6 um, on
the east edge of the core. The straps started 0.3 um from the west edge at a
5.4 um pitch, so the last pair stood at 82.4 um and the rails of the last 5 um
hung past it. Inside the core the drop was lower but still passed 0.4% in
places halfway between pairs.

Fix
---

The grid was rebuilt on the placed tile to compare pitches (same session,
placement parasitics, slow corner):

==============================  ============  ==============
M5 straps                       power         worst drop
==============================  ============  ==============
5.4 um pitch, 0.3 um offset     30.1 mW       1.23%
5.4 um pitch, 2.9 um offset     26.4 mW       0.52%
2.7 um pitch, 1.2 um offset     26.4 mW       0.28%
==============================  ============  ==============

The power read lower after the grid was rebuilt in the session, so the last
row scales to about 0.32% at 30.1 mW. The tile's grid now has a 2.7 um pitch
with the pairs centred on the core (``flow/eq_tile/pdn.tcl``). The straps take
12% of M5, where signals used 6%.

Run with the new grid
---------------------

The whole flow was run again with the 2.7 um pitch (``make tile-views``, 70
minutes on 4 threads, 58 of them in detailed routing). Placement was
unchanged in substance (+73.7 ps worst slack, 24,124 cells). The denser
straps cost some slack at global route (+9.28 ps against +28.61 ps), which
the extracted final recovers::

    [INFO DRT-0199]   Number of violations = 7359.
    ...
    [INFO DRT-0199]   Number of violations = 0.
    finish report_tns
    tns max 0.00
    finish report_worst_slack
    worst slack max 43.06

    Net              : VDD
    Worstcase IR drop: 3.21e-03 V
    Percentage drop  : 0.51 %
    Net              : VSS
    Worstcase IR drop: 3.70e-03 V
    Percentage drop  : 0.59 %

The drop fell to less than half but is still over 0.4% in the flow's
analysis. The worst pins are no longer at an edge. They sit in the middle of
the core (VDD near x = 68.8 um, y = 56.4 um, VSS near x = 82.1 um,
y = 51.3 um), between strap pairs that have their full via stacks, so the
rest is on the M1 and M2 rails. The trial on the placed tile had predicted
0.28% with less power and placement parasitics, which was optimistic.

==================  ==============  ==============  ================
figure              placed          routed, 5.4 um  routed, 2.7 um
==================  ==============  ==============  ================
worst setup slack   +73.7 ps        +61.92 ps       +43.06 ps
TNS                 0               0.00            0.00
worst hold slack    --              +6.85 ps        +10.18 ps
setup skew          --              153.32 ps       154.55 ps
cells               24,124          26,594          26,516
cell area           3,211.0 um2     3,537.0 um2     3,531.0 um2
SLVT share          0.0%            --              0.2%
router violations   --              0               0
VDD / VSS drop      --              1.31% / 1.31%   0.51% / 0.59%
==================  ==============  ==============  ================

Every scripted register was still on its slot in the routed tile, and both
chains traced through their 1,080 and 1,081 flops (``scripts/check_floorplan.tcl``
on ``6_final.odb``). The views (LEF and Liberty at the slow, typical and
fast corners) were written from this run.

Not checked here: sign-off's own drop, which uses the bench's activity and
the typical corner. The figures above are the flow's analysis with its
default activity at the slow corner. The drop is the open item of this tile.
