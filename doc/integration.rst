Trieste-EQ integration notes
============================

The slice is delivered as one hardened block, ``trieste_eq``, which the DSP
places 16 times. It holds eight hardened ``eq_tile`` copies, five SRAMs and the
top's own logic. It is L-shaped, with the north-east corner left to the
carrier-recovery block, which takes the equalized symbols on the two edges of
that notch. Samples enter on the west edge, and the clocks, resets,
AHB-Lite and scan ports sit on the south edge.

These notes give what the chip and the carrier-recovery block need from the
layout. Measured figures come from run eco_crossing (``make signoff``), from
its routed top and tile, from their sign-off and from the views made of
them. The top of that run is the frozen top of run
clean_eco2 with the crossing reset ECO. Two tie cells hold high the inputs of
``u_crossing/u_compute_reset_sync`` that came from ``hresetn``, and three nets
are routed again. Every other cell, wire and pin, and the clock tree, are
those of the frozen top. The tile and the top both sign off. The cycle
behaviour of the ports is in the Trieste-EQ interface specification, and the
reasoning behind the floorplan and the budgets is in the Trieste-EQ
implementation plan.

Outline
-------

Coordinates are in um from the south-west corner of the die, as read from the
routed database of run eco_crossing.

==========================  ===============================================
item                        value
==========================  ===============================================
bounding box                0 0 to 431.136 259.470 (111,866.9 um2)
core                        1.080 1.080 to 430.056 258.390
notch                       230.688 107.190 to 431.136 259.470
notch size                  200.448 x 152.280 um, 27.3% of the box
block area without notch    81,342.6 um2
==========================  ===============================================

The outline runs through (0, 0), (431.136, 0), (431.136, 107.190),
(230.688, 107.190), (230.688, 259.470) and (0, 259.470). The notch's west
edge lies 8 um east of tile column 1 and its south edge 8 um north of tile
row 0, snapped to the 0.432 um and 0.27 um macro grids. These 8 um strips
hold the top's output registers.

The database keeps the rectangular die and marks the notch with a placement
blockage and an obstruction on each layer from M1 to M9, so the top puts
no cell, wire or strap there. The carrier-recovery block owns the whole
notch.

The macros sit as follows (all unturned except one coefficient SRAM, which is
mirrored so that the two stand back to back):

.. list-table::
   :header-rows: 1
   :widths: 24 20 8 48

   * - instance
     - master
     - orient
     - box (um)
   * - ``g_tile[0]`` to ``g_tile[3]``
     - ``eq_tile``
     - R0
     - row 0, y 32.130 to 99.254, x from 34.992, 133.920, 232.416, 331.344
   * - ``g_tile[4]``, ``g_tile[5]``
     - ``eq_tile``
     - R0
     - row 1, y 109.080 to 176.204, x from 34.992, 133.920
   * - ``g_tile[6]``, ``g_tile[7]``
     - ``eq_tile``
     - R0
     - row 2, y 186.300 to 253.424, x from 34.992, 133.920
   * - ``g_capture_mem[0]`` to ``[2]``
     - ``fakeram_256x64``
     - R0
     - x 16.416 to 33.136, y from 191.280, 124.176, 57.120 (42.0 um tall)
   * - ``g_coef_mem[0]``
     - ``fakeram7_128x64``
     - R0
     - 170.208 3.264 to 186.928 24.864
   * - ``g_coef_mem[1]``
     - ``fakeram7_128x64``
     - MY
     - 188.784 3.264 to 205.504 24.864

Pins
----

Each pin is a rectangle 0.024 um wide and 0.288 um deep on the routing
track nearest its place, on M4 along a vertical edge and on M5 along a
horizontal one. Pins on the notch edges are drawn inside the top's area and
touch the notch edge. The north and east edges carry no pin. Positions are
pin centres along the edge, from the routed database of run eco_crossing.

Budgets are the external delay given to the neighbour in the functional mode
and in shift (the next section gives both sides of each).

.. list-table::
   :header-rows: 1
   :widths: 22 30 8 10 30

   * - port
     - position (um)
     - dir
     - clock
     - budget, func / shift
   * - **West edge, M4, x 0 to 0.288**
     -
     -
     -
     -
   * - ``in_data[191:128]``
     - y 76.236 to 94.380, bit 128 south, 0.288 pitch
     - in
     - clk
     - 350 ps / 3 ns
   * - ``in_data[127:64]``
     - y 143.292 to 161.436, bit 64 south
     - in
     - clk
     - 350 ps / 3 ns
   * - ``in_valid``
     - y 166.572
     - in
     - clk
     - 350 ps / 3 ns
   * - ``in_data[63:0]``
     - y 210.396 to 228.540, bit 0 south
     - in
     - clk
     - 350 ps / 3 ns
   * - **South edge, M5, y 0 to 0.288**
     -
     -
     -
     -
   * - ``hresetn``, ``hsel``
     - x 44.988, 46.332
     - in
     - hclk
     - 1.25 ns / 3 ns
   * - ``haddr[15:0]``
     - x 47.628 to 67.404, bit 0 west
     - in
     - hclk
     - 1.25 ns / 3 ns
   * - ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hready``
     - x 68.700 to 76.620, in that order
     - in
     - hclk
     - 1.25 ns / 3 ns
   * - ``hwdata[31:0]``, ``hrdata[31:0]``
     - x 77.916 to 162.252, interleaved (``hwdata[n]`` then ``hrdata[n]``),
       bit 0 west, 1.30 um steps
     - in, out
     - hclk
     - 1.25 ns / 3 ns
   * - ``hclk``
     - x 105.612, inside the data group
     - in
     -
     - clock
   * - ``hreadyout``, ``hresp``, ``irq``
     - x 163.596, 164.892, 166.188
     - out
     - hclk
     - 1.25 ns / 3 ns
   * - ``clk``
     - x 215.580
     - in
     -
     - clock
   * - ``rst_n``
     - x 217.548
     - in
     - clk
     - asynchronous / 3 ns
   * - ``scan_en``, ``test_mode``
     - x 235.548, 239.628
     - in
     - clk, hclk
     - held in both sign-off modes
   * - ``scan_in[20:0]``, ``scan_out[20:0]``
     - x 243.756 to 411.132, interleaved (``scan_in[n]`` then
       ``scan_out[n]``), chain 0 west, 4.08 um steps
     - in, out
     - clk, hclk for chain 20
     - 0.3 ns / 3 ns
   * - **Notch south edge, M5, y 106.902 to 107.190**
     -
     -
     -
     -
   * - ``out_valid``
     - x 231.708
     - out
     - clk
     - 400 ps / 3 ns
   * - ``out_data[15:0]`` (tile 0)
     - x 233.676 to 279.996, bit 0 west, about 3.1 um steps
     - out
     - clk
     - 400 ps / 3 ns
   * - ``out_data[79:64]`` (tile 1)
     - x 283.068 to 329.388
     - out
     - clk
     - 400 ps / 3 ns
   * - ``out_data[31:16]`` (tile 2)
     - x 332.460 to 378.732
     - out
     - clk
     - 400 ps / 3 ns
   * - ``out_data[95:80]`` (tile 3)
     - x 381.852 to 428.124
     - out
     - clk
     - 400 ps / 3 ns
   * - **Notch west edge, M4, x 230.400 to 230.688**
     -
     -
     -
     -
   * - ``out_data[47:32]`` (tile 4)
     - y 110.076 to 141.660, bit 32 south, about 2.1 um steps
     - out
     - clk
     - 400 ps / 3 ns
   * - ``out_data[111:96]`` (tile 5)
     - y 143.628 to 175.212
     - out
     - clk
     - 400 ps / 3 ns
   * - ``out_data[63:48]`` (tile 6)
     - y 187.308 to 218.844
     - out
     - clk
     - 400 ps / 3 ns
   * - ``out_data[127:112]`` (tile 7)
     - y 220.860 to 252.444
     - out
     - clk
     - 400 ps / 3 ns

Each capture SRAM stores the 64 input bits level with it, so the three
``in_data`` groups face the three SRAMs. Tile j drives
``out_data[64*(j%2)+16*(j/2) +: 16]``, so the notch's south edge carries
symbols 0 and 1 of both polarizations and its west edge symbols 2 and 3.
The bit fields of a symbol are in the Trieste-EQ interface specification,
section Sample and symbol formats. An output for input cycle c is driven in
cycle c+8.

Port budgets
------------

The SDC counts the port delays from the mean clock arrival at the top's
registers (next section), and the neighbour is assumed to clock its own
registers at that arrival. The budget in the SDC is the neighbour's share.
The top keeps the rest of the period after the setup uncertainty. Minimum
delays are zero on both sides. The SDC drives the inputs, the clock pins
included, with a ``BUFx4_ASAP7_75t_L`` and loads the outputs with 10 fF, so
the chip's drivers should be no weaker than that buffer and its loads no
larger than 10 fF.

Slacks are the worst of each group in the sign-off of run eco_crossing (setup
at SS, hold at FF, func mode unless shown).

.. list-table::
   :header-rows: 1
   :widths: 20 12 14 18 18 18

   * - ports
     - period
     - neighbour
     - top
     - setup slack, SS
     - hold slack, FF
   * - ``in_valid``, ``in_data``
     - 1.0 ns
     - 350 ps
     - 620 ps
     - +292.6 ps (``in_data[36]``)
     - +18.3 ps (``in_data[138]``)
   * - ``out_valid``, ``out_data``
     - 1.0 ns
     - 400 ps
     - 570 ps
     - +217.9 ps (``out_data[51]``)
     - +31.7 ps (``out_data[125]``)
   * - AHB-Lite inputs
     - 2.5 ns
     - 1,250 ps
     - 1,175 ps
     - +835.2 ps (``hresetn``)
     - +13.0 ps (``haddr[4]``)
   * - AHB-Lite outputs, ``irq``
     - 2.5 ns
     - 1,250 ps
     - 1,175 ps
     - +915.4 ps (``hresp``)
     - +49.2 ps (``hrdata[20]``)
   * - ``rst_n``
     - 1.0 ns
     - none
     - 1,000 ps to the synchronizer, no hold check
     - +236.9 ps
     -
   * - all ports, shift
     - 10 ns
     - 3,000 ps
     - 6,970 ps (clk), 6,925 ps (hclk)
     - +6,094.6 ps (``rst_n``)
     - +13.0 ps (``haddr[4]``)

For the carrier-recovery block this means 400 ps from the ``out_data`` pin to
the setup of its capture register, with its clock at the top's mean register
arrival. For setup, a capture clock earlier than that comes out of the
400 ps and a later one adds to it. In run eco_crossing the top's side used
352 ps of its 570 ps at SS. The remaining 218 ps is the top's margin and is
not part of the neighbour's budget. On hold, the top keeps ``out_data``
stable until at least 8 ps (the hold uncertainty) after the mean arrival,
and in run eco_crossing by 31.7 ps more at FF. Any hold time that the
capture register needs beyond that must come from the wire and buffers on
the carrier-recovery side.

Inside the slice the tile's ports are split the same way (the Trieste-EQ
implementation plan, section Budgets). The top gets 200 ps and the tile
770 ps on the tile's inputs, the top 700 ps and the tile 270 ps on its
outputs, and the top 4 ns of the 10 ns shift period on the tile's scan
ports.

Clocks
------

==========  ==========  ==========  ===================================
clock       func        shift       uncertainty
==========  ==========  ==========  ===================================
``clk``     1.0 ns      10 ns       30 ps setup, 8 ps hold
``hclk``    2.5 ns      10 ns       75 ps setup, 8 ps hold
==========  ==========  ==========  ===================================

The two clocks are asynchronous and the chip need not relate their phases.
The SDC sets no source latency and drives each clock pin with a
``BUFx4_ASAP7_75t_L``, like the other inputs, so time zero is the edge at
that buffer's input and its delay is the clock's arrival at the pin. A short
STA session on the routed database of run eco_crossing, with its SPEF read at
each corner, gives the arrival at the root buffer of each register tree:

==========  ==========================  ==================
corner      ``clk`` pin, early / late   ``hclk`` pin, late
==========  ==========================  ==================
SS          36.6 / 42.7 ps              6.7 ps
TT          30.4 / 35.5 ps              5.1 ps
FF          27.5 / 32.0 ps              4.1 ps
==========  ==========================  ==================

The same session finds the sign-off's worst port of each func group in the
port budget table, with a slack within 1 ps of the sign-off's (for example
+218.1 ps against +217.9 ps on ``out_data[51]`` at SS), because it reads the
routed SPEF that the views carry and the sign-off extracts the database
again. The register clock latencies below are from the sign-off of run
eco_crossing, taken midway between the early and the late arrival (5% OCV)
with the extracted parasitics of each corner. They are the same in func and
shift. The registers inside the tiles are left out, because the sign-off
times the tiles by their Liberty views.

.. list-table::
   :header-rows: 1
   :widths: 10 22 24 24 20

   * - corner
     - ``clk``, mean of 1,848 registers
     - ``clk``, input registers (193), min / mean / max
     - ``clk``, output registers (129), min / mean / max
     - ``hclk``, mean of 93 registers
   * - SS
     - 524.7 ps
     - 502.5 / 517.4 / 528.1 ps
     - 492.9 / 515.6 / 544.0 ps
     - 140.4 ps
   * - TT
     - 408.7 ps
     - 391.0 / 400.4 / 407.4 ps
     - 383.8 / 401.9 / 434.3 ps
     - 106.0 ps
   * - FF
     - 341.0 ps
     - 321.4 / 331.3 / 336.0 ps
     - 320.1 / 335.7 / 371.5 ps
     - 86.6 ps

The chip's clock driver takes the place of the modelled buffer, so a slower
edge at the ``clk`` pin moves all the latencies above.

The first column is the arrival that the port budgets count from. The chip
must clock the blocks on the far side of the sample and output ports at
that latency, counted from the same edge, or carry the difference in its own
budget. In run eco_crossing the registers behind the ports lie within
36.0 ps of the mean at SS on ``clk``, against a limit of 50 ps, so the top
passes this sign-off item. The latest of them,
``u_sequencer/g_seed_word[1].word_q[23]`` at 560.8 ps, sets that figure. On
``hclk`` they lie within 7.4 ps (limit 125 ps). The worst register clock
slew is 50.2 ps at TT (limit 60 ps).

Note that the SDC names the register nearest the mean as the reference of
each port delay, and that register differs by corner (in run eco_crossing
at SS ``u_regs/pending_mu[1]``, at TT ``g_feeder[0].u_feeder/window_y[7]``,
at FF ``u_regs/armed_apply[27]``).
A chip SDC that takes these constraints over must keep the reference or
replace it by the latencies above.

Resets
------

``rst_n`` resets the compute domain. Both of its edges pass a two-flop
synchronizer on ``clk``, so it can be asserted and released at any time.
``hresetn`` resets the fabric domain and is synchronous to ``hclk``, timed
with the AHB-Lite inputs. Both clocks must run during either reset.

=============  ==================================  ==============
reset          minimum low                         at func clocks
=============  ==================================  ==============
``rst_n``      16 ``clk`` and 8 ``hclk`` cycles    20 ns
``hresetn``    4 ``hclk`` and 8 ``clk`` cycles     10 ns
=============  ==================================  ==============

If F is the first ``clk`` edge that samples ``rst_n`` low, the compute
registers take their reset values at edge F+2, and the tiles follow two
cycles later. The memories keep their contents through either reset. The
ports behave as follows:

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - ports
     - during and after ``rst_n``
     - during ``hresetn``
   * - ``in_valid``, ``in_data``
     - ignored, and the sample history is cleared
     - no effect
   * - ``out_valid``, ``out_data``
     - zero from edge F+2 until the output of the new cycle 0 arrives in
       cycle 8
     - no effect
   * - ``hreadyout``, ``hresp``
     - a served access that needs the compute domain, or that is waiting
       when it enters reset, ends with ERROR
     - ``hreadyout`` high, ``hresp`` low
   * - ``hrdata``
     - unchanged
     - holds its last value (it has no reset)
   * - ``irq``
     - falls once the cleared status has passed its synchronizer
     - low

The host must not start a transfer while ``hresetn`` is low. The slave
accepts one in the first cycle after it rises. In test mode the
synchronizer is bypassed and ``rst_n`` becomes a synchronous reset that acts
at the edge that samples it, timed with the 3 ns shift budget. The full
rules are in the Trieste-EQ interface specification, section Resets.

Scan
----

``test_mode`` high selects test mode and ``scan_en`` high shifts. ``scan_en``
is also the test enable of every clock gate, so gated registers shift with
the others. ``test_mode`` bypasses the reset synchronizer and has no load
inside the tiles. Scan flops have a QN output, so some chains invert. The
ten synchronizer flops (two each for the reset, the request, the
acknowledge, the compute reset state and the interrupt) are not scanned.

The chains below were shifted through the routed netlist of run eco_crossing
(21 of 21 pass).

.. list-table::
   :header-rows: 1
   :widths: 26 30 10 18 16

   * - chains
     - ports
     - clock
     - flops
     - inverting
   * - 0 to 15 (chain b of tile j is 2j+b)
     - ``scan_in[15:0]`` to ``scan_out[15:0]``
     - clk
     - 1,081 (b = 0), 1,080 (b = 1)
     - yes (b = 0), no (b = 1)
   * - 16 to 19
     - ``scan_in[19:16]`` to ``scan_out[19:16]``
     - clk
     - 461 each
     - yes
   * - 20
     - ``scan_in[20]`` to ``scan_out[20]``
     - hclk
     - 87
     - yes

Both clocks shift at 10 ns, and the longest chain takes 1,081 shift cycles
to load. The sign-off holds ``scan_en`` and ``test_mode`` at 0 in func and at
1 in shift, so the switch of ``scan_en`` between shift and capture is not
timed at sign-off, and neither is a capture cycle (``test_mode`` high,
``scan_en`` low), which belongs to neither mode. The chip's test controller
must allow for both.

Power
-----

The supply is 0.7 V on VDD and VSS. The top's rows have M1 and M2 rails, M5
straps at a 5.4 um pitch run over the top's rows and the SRAMs, and the tiles
bring their M5 straps. Over these lies a mesh on M8 (horizontal) and M9
(vertical) that covers the die but the notch. Signals route on M2 to M7, so
M8 and M9 carry the mesh alone. In the routed database of run eco_crossing:

=========================  ================================================
item                       value
=========================  ================================================
strap width                1.6 um on both layers
pitch of each rail         8.0 um, VDD and VSS straps 4.0 um apart
VSS centres                3.08 + 8n um (y on M8, x on M9)
VDD centres                7.08 + 8n um (y on M8, x on M9)
straps                     M8 32 VDD and 32 VSS (and four 0.4 um VSS
                           pieces along the north edge), M9 53 VDD and
                           54 VSS
at the notch               straps stop 1.0 to 2.4 um short of its edges
=========================  ================================================

The routed top's VDD and VSS ports are its M9 straps (53 and 54 pins), and
the top's abstract carries them as its supply pins. The chip reaches the mesh
only there.

The mesh is fed at bump sites written by ``flow/trieste_eq/bumps.tcl``. They
lie on a 25 um grid that starts over the capture SRAM column, and the rails
alternate along both axes, so the sites of one rail are 50 um apart along a
row or a column.

=========================  ================================================
item                       value
=========================  ================================================
site centres               x = 24.776 + 25i (i = 0 to 15),
                           y = 17.235 + 25j (j = 0 to 9)
rail                       VDD where i + j is even, VSS where it is odd
dropped                    i from 8 and j from 4, whose pad would reach
                           the notch
count                      112 sites, 56 VDD and 56 VSS
modelled pad               16 um, fed through the M9 straps under it
sign-off source points     1,008 on VDD and 1,008 on VSS, 2 um apart
=========================  ================================================

The sign-off of run eco_crossing solved the grid with ideal supplies at those
points, so its drop holds only if the chip's bumps land on these sites.

.. list-table::
   :header-rows: 1
   :widths: 40 35 25

   * - figure
     - value
     - source
   * - power at TT on the bench's workload, clk 1 ns, hclk 2.5 ns
     - 164.5 mW
     - run eco_crossing, sign-off
   * - of which the eight tiles
     - 123.1 mW (15.39 mW each)
     - tile sign-off, run eco_crossing
   * - of which the five SRAMs (estimate)
     - 30.1 mW
     - run eco_crossing, sign-off
   * - of which the top's cells
     - 11.2 mW
     - run eco_crossing, sign-off
   * - mean supply current
     - 235 mA (164.5 mW at 0.7 V)
     - derived
   * - mean current of one site
     - 4.2 mA (235 mA over the 56 sites of a rail)
     - derived
   * - largest current in one grid segment
     - 2.06 mA on VDD, 1.55 mA on VSS
     - run eco_crossing, sign-off
   * - static drop, top grid (limit 2.6%)
     - 1.868% on VDD (13.1 mV), 1.649% on VSS (11.5 mV)
     - run eco_crossing, sign-off
   * - static drop, tile (limit 0.4%)
     - 0.106%
     - tile sign-off, run eco_crossing
   * - sum of both levels (limit 3%)
     - 1.974%
     - run eco_crossing, both sign-offs

In run eco_crossing the worst drop lies at the coefficient SRAMs, at
(197.1, 14.1) on VDD and (178.6, 13.7) on VSS. The current of each site, a
peak current and any dynamic drop are not available, because the sign-off
analysis is static.

The slice takes 3% of the supply (21 mV) between the bump sites and the
cells, split in ``signoff/trieste_eq.limits.toml`` and
``signoff/eq_tile.limits.toml`` as 2.6% for the top grid and 0.4% for a
tile. Whatever the chip loses ahead of the bump sites comes on top of that.
No chip-level total is set in this project, so the share left to the chip
cannot be given here. The measured sum leaves 1.026% of the slice's 3%
unused, but the chip should plan with the limits, because the SRAM power
under the measured drop is an estimate.

Hand-off
--------

``make views`` writes the views of both levels into ``build/views/eq_tile/``
and ``build/views/trieste_eq/``. The views of both levels come from the layouts
of run eco_crossing, the top's from the database with the ECO.

.. list-table::
   :header-rows: 1
   :widths: 16 26 26 32

   * - view
     - ``build/views/eq_tile/``
     - ``build/views/trieste_eq/``
     - made by ``make views``, from
   * - GDS
     - ``eq_tile.gds``
     - ``trieste_eq.gds`` (with the tile's GDS merged in)
     - the routed results of ``make tile`` and ``make top``
   * - Verilog netlist
     - ``eq_tile.v``
     - ``trieste_eq.v``
     - the routed results
   * - SPEF
     - ``eq_tile.spef``
     - ``trieste_eq.spef``
     - the routed results
   * - abstract LEF
     - ``eq_tile.lef``
     - ``trieste_eq.lef``
     - a session on the routed database
   * - Liberty
     - ``eq_tile_slow.lib``, ``eq_tile_typical.lib``, ``eq_tile_fast.lib``
     - ``trieste_eq_slow.lib``, ``trieste_eq_typical.lib``,
       ``trieste_eq_fast.lib``, each with its ``_min.lib``
     - one timing session per corner
   * - SDC
     - ``eq_tile_func.sdc``, ``eq_tile_shift.sdc``
     - ``trieste_eq_func.sdc``, ``trieste_eq_shift.sdc``
     - the timer, with the mode set

Two source sets go with the views:

- ``flow/eq_tile/datapath_place.tcl``, the tile's register slots (each tap
  slice a column, its window, coefficient and accumulator registers in
  bit-slice columns), which a rebuild of the tile needs. ``make tile-place``
  runs it.
- the reference model in ``model/``: ``trieste_eq_model.py`` (the bit-exact
  model), ``test_model.py`` (its tests, run by ``make model-test``) and
  ``gen_cases.py`` (the vector generator, run by ``make cases``, which writes
  ``tests/cases/``). How to run them is in the notes Reference model,
  section Running.

Some points about the views:

- The SPEF serves all three corners, because one set of RC rules serves the slow
  and the fast corner.
- Each corner's Liberty of the top is a min/max pair. ``trieste_eq_<corner>.lib``
  carries each clocked output's latest clock-to-output and serves max (setup)
  analysis, and ``trieste_eq_<corner>_min.lib`` carries the earliest and serves
  min (hold) analysis (OpenSTA: ``read_liberty -max`` and ``-min``). Both hold
  the same input checks. The clock-to-output arcs are timed at the port through
  the routed port wire, without derate, at each load of the table's axis. The
  axis is the output's total load, which includes the pin's own wire
  capacitance given as the pin's ``capacitance``. At the axis loads, which
  include the constraints' 10 fF, the pair equals flat timing. Between them
  the tables interpolate linearly.
- The SDC files are the mode's constraints (``constraints/eq_tile.sdc`` or
  ``constraints/trieste_eq.sdc`` with ``SIGNOFF_MODE`` set to ``func`` or
  ``shift``) as the timer writes them out, port drivers included.
- The top's GDS has no geometry for the SRAMs, whose layout must come with
  the chip's memories. ``fakeram_256x64`` and ``fakeram7_128x64`` are placed
  as black boxes and checked by their LEF pins.

The figures in these notes were read from the routed databases and the
sign-off records, not from the files under ``build/views/``. In run
eco_crossing, ``make views`` found the notch of the top's abstract free on
every layer with the 129 output pins on its edges.

In run eco_crossing, ``make check-top-liberty`` found the top's slow and fast
Liberty pairs equal to flat timing at every port, within 0.001 ps for setup
and hold at 10 fF. At 30 fF, between axis loads, the interpolated slow
tables came within 0.85 ps of flat timing on the optimistic side and
0.77 ps on the pessimistic side. A chip that loads the outputs with other
than an axis load should keep 1 ps of margin at the outputs or time them on
the netlist and SPEF.

Estimates and open checks
-------------------------

The SRAMs have typical Liberty views only. The SDC derates their cell delays
by 0.90 early and 1.10 late at all corners, so the paths that touch an SRAM
at SS and FF are estimates, and so are the arcs of the top's Liberty views
that rest on them. Their power is the Liberty figure plus the locked
``power.macro_mw`` values (4.0 mW for each ``fakeram_256x64``, 2.0 mW for
each ``fakeram7_128x64``), so the 30.1 mW above, the total power, the current
and the IR drop are estimates too.

Other figures carry these limits:

- The activity comes from a simulation without cell delays, so glitch power
  is left out.
- In run eco_crossing, DRC ran on 229 of the die's 1,144 windows. LVS
  traced the metal to the cells' pins, since the kit has no LVS deck, and
  did not look inside the tiles.
- Flat timing of both routed levels passes FF func hold by +7.8 ps in run
  eco_crossing, as the sign-off does with the tiles timed by their views. Its
  worst hold path across a tile's boundary, from
  ``g_feeder[3].u_feeder/window_x[31]`` into ``g_tile[6]``, has +17.0 ps.
- The top's Liberty views time the input arcs at an ideal input edge and set
  no ``max_transition`` on the inputs. A chip that drives these ports with a
  slow edge must allow for the input buffers' extra delay itself, or time
  the ports on the flat netlist.
