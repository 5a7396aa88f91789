Top: hold buffers traced to their paths, scan stitched by leaf, late branches moved up
======================================================================================

Run top_split's tree database holds 4,990 hold buffers for 1,931 top
registers. We traced every buffer chain in its tree database (``4_cts.odb``) back to the
first cell that is not a buffer or inverter and forward to its endpoints:

===============================================  ========  ==========
source of the buffered path                      buffers   share
===============================================  ========  ==========
scan flop output (QN) to the next scan input     3,495     70%
``in_data`` input port                           1,275     26%
``hwdata`` and ``haddr`` input ports             174       3%
other                                            46        1%
===============================================  ========  ==========

Of the scan hops, 1,358 joined flops on two different clock leaves (2,775
buffers) and 568 joined flops on one leaf (527 buffers). The chains were
stitched at placement in 20 um bands across the die, so a hop's two flops
mostly hang on leaves of different latency. One such hop, from a feeder's
window register behind its window gate to ``u_input/sample_data[118]``
behind six balance buffers, read +19.2 ps after global routing and -5.6 ps
extracted, and was the hold miss that run top_eco's ECO repaired.

The hold misses at ``in_data`` come from the port budget. Its minimum input
delay is zero from the register pin nearest the mean clock arrival, and the
input delay's reference clock path gets no reconvergence credit against the
capture path. At FF, with the placement estimate, ``in_data[90]`` counts from
296 ps (the reference pin, early) and is captured at 350 ps (late), which
with 8 ps of uncertainty, 5 ps of hold time and the 15 ps margin takes seven
``BUFx2`` cells on each of the 192 bits.

Trials
------

Each trial ran the tree and global routing on run top_split's placement, in
an experiment folder, on 3 or 4 threads, with the fitted wire values of
``flow/trieste_eq/rc_fitted.tcl``.

Hold buffers are counted in the database after each step (cells named
``hold*``). The resizer's log reports more insertions (5,469 on top_split,
3,174 with every change), some of which later steps take out again.

==============================  ======  =========  ==========  ==========  ============  ==============
trial                           cells   tree hold  cross-leaf  driver      hold buffers  global route
                                after   buffers    scan hop    means (ps,  after global  setup / hold
                                tree               buffers     slow)       routing       (ps)
==============================  ======  =========  ==========  ==========  ============  ==============
top_split (as built)            16,102  4,990      2,775       508 - 630   5,137         +6.6 / +15.1
stitch by leaf, 20 ps margin    --      --         360         505 - 625   not run       --
stitch by leaf, 15 ps margin    13,662  2,008      286         505 - 625   2,100         +11.2 / +14.9
and late branches moved up      13,800  2,029      280         504 - 532   2,113         +26.1 / +14.9
and port registers 40 ps early  13,313  1,731      --          --          1,787         +16.9 / +14.9
==============================  ======  =========  ==========  ==========  ============  ==============

- Stitching by leaf left 200 hops that pass from one leaf to the next, and
  they take 280 of the buffers. The 1,726 hops within a leaf take 11.
- At a 20 ps margin the hops within a leaf still took 1,426 buffers: one such
  hop reads +17.5 ps at FF before repair, so the margin went back to the
  flow's 15 ps.
- Moving the gate of each late branch up the tree took one move on ``clk``
  (the driver means were 504.6 to 624.5 ps before it) and brought the
  setup slack after global routing from +11.2 to +26.1 ps.
- Holding the registers that take an input port 40 ps ahead of the mean
  saved 330 buffers at ``in_data``, but the sign-off bounds a port register's
  distance from the mean arrival at 50 ps, and it was not taken.

The flow keeps the stitch by leaf at both levels, the 15 ps margin and the
move of late branches (commit 9a25c97). After them the top's tree holds 2,029 hold
buffers, 1.05 per top register, 1,356 of them on ``in_data`` and 151 on the
AHB-Lite inputs, which is still not well under one per register. The in_data buffers follow from the zero minimum input delay and the 5%
derate on the 300 ps of clock path on either side; they were not reduced.

The tile's tree step, with the stitch by leaf, took 984 hold buffers instead
of 1,955 on run tile_route_1p35 (run tile_rcfit).

Scripts
-------

The sources and the scan hops come from ``scripts/hold_buffers.tcl``
(``HOLD_ODB=<database> openroad -no_init -exit scripts/hold_buffers.tcl``) on
the tree databases. The trial folders are not kept.
