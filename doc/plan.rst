Trieste-EQ implementation plan
==============================

Trieste-EQ is one subcarrier slice of a 2x2 adaptive polarization equalizer
for a 400G coherent DSP, which instantiates 16 of them. It takes 8 samples of
each polarization per 1.0 GHz cycle (two samples per symbol), filters them in
eight identical tiles, and hands 4 symbols of each polarization per cycle to
carrier recovery. We build it in ASAP7 with OpenROAD-flow-scripts and our own
Tcl hooks, as two hardened levels. The ports, registers and arithmetic are in
the Trieste-EQ interface specification. This note covers the structure, the
floorplan, the clocks and the budgets that follow from them.

Levels
------

=======  ==============  ===========================  ==========  =================
level    module          sign-off configuration       instances   planned cells
=======  ==============  ===========================  ==========  =================
top      ``trieste_eq``  ``signoff/trieste_eq.toml``  1           12,000 of its own
tile     ``eq_tile``     ``signoff/eq_tile.toml``     8           24,000 each
=======  ==============  ===========================  ==========  =================

The tile is hardened first. Its abstract LEF and its Liberty views for the
slow and fast corners feed the top, which places the eight copies in one
orientation.

Data flow
---------

- The west edge registers ``in_data`` and ``in_valid``. The top keeps the last
  ``TAPS-1`` samples of each polarization from the last valid cycle.
- A feeder for each lane builds the two ``12*TAPS``-bit windows and drives
  both tiles of the lane. The 576 tile window inputs are 288 feeder flops at
  ``TAPS`` = 3, each with a fanout of two tiles.
- Each tile filters, computes its error and updates its own taps. Its output
  is registered inside the tile and again in the top's output register next
  to the notch edges.
- Input to output takes 8 cycles: input register, feeder, tile window, three
  datapath stages, tile output, top output.
- The control block on ``clk`` owns the coefficient bus, the sequencer and the
  register file. The AHB-Lite slave on ``hclk`` reaches it through one
  request and acknowledge crossing.

Sizing
------

``TAPS`` is chosen from the first synthesis of the full tile at 1.0 GHz, with
scan flops and clock gates, to come nearest the planned 24,000 placed cells.
The cells of a tile are dominated by its ``2*TAPS`` tap slices (window delay
line, two complex products, gradient, accumulator and coefficient), about
2,860 synthesized cells each, beside about 4,800 cells of adder tree, error
and control.

========  ==================  ===============  ===================  ========
``TAPS``  synthesized cells   placed cells     cell area (um2)      source
========  ==================  ===============  ===================  ========
5         35,442              39,231           4,744 (synthesis)    run
4         about 29,700        about 33,000                          estimate
3         24,624              24,112           3,106 (synthesis)    run
========  ==================  ===============  ===================  ========

We set ``TAPS`` = 3. The estimate for 4 takes two tap slices off the run at
5. At 3 the tile's cell area matches the plan's 3,200 um2 and its outline at
58% utilization. Throughput does not depend on ``TAPS``. The shorter filter
spans 1.5 symbols, which is enough for polarization demultiplexing after
dispersion compensation. The model's cases at ``TAPS`` = 3 give these ring
dispersions (RMS distance of \|y\|^2 from the nearest radius, relative to
the largest, over the first and the last 500 symbols), as printed by
``model/gen_cases.py``:

================  =================  =================
case              X output           Y output
================  =================  =================
qpsk_startup      0.71 to 0.33       0.76 to 0.29
qam16_mma         0.23 to 0.12       0.23 to 0.11
workload          0.24 to 0.08       0.21 to 0.08
================  =================  =================

At ``TAPS`` = 5 the same channels reached 0.09 and 0.06 for QPSK and 16QAM.
The QPSK case's channel has more intersymbol interference than three taps
can remove, so its residual dispersion stays at 0.3. This is a property of
the test channel and is listed as a limitation of the shorter filter. From a
startup set of one real centre tap, CMA can leave an output on an equal
mixture of the two polarizations when the channel mixes them equally with a
nearly real phase (a rotation near 45 degrees), a stationary point of CMA.

Tile pipeline
-------------

The stage table of the interface specification fixes the loop delay at 12
cycles from the window register to the first M1 products that use the
updated taps. The requirement allows 15, so three stages remain for timing
fixes. The window is delayed 8 cycles inside the tile so that each gradient
pairs the error with the samples that made it.

Memories
--------

The three ``fakeram_256x64`` capture memories each take 64 bits of the input
bus. The two ``fakeram7_128x64`` coefficient memories hold 256 words: four
snapshots of eight tiles at ``WPT`` words each and the startup set. At
``TAPS`` = 3 that is 136 words, at 5 it is 204 and at 6 it is 238. ``TAPS`` = 7 would need
17,136 bits against 16,384, so the parameter is bounded to 3 to 6.

Clocks and resets
-----------------

========  =======  =======  ==================  ======================
clock     func     shift    uncertainty         source
========  =======  =======  ==================  ======================
``clk``   1.0 ns   10 ns    30 ps setup, 8 ps   south edge, middle
``hclk``  2.5 ns   10 ns    75 ps setup, 8 ps   south edge
========  =======  =======  ==================  ======================

The clocks are asynchronous. Crossing paths carry a maximum delay of one
compute period with the hold check cut, because the receiving side samples
held data only after a two-flop synchronizer has passed the request. Both
edges of ``rst_n`` are synchronized, so the compute domain enters reset on a
timed edge. ``hresetn`` is synchronous to ``hclk`` and timed with the AHB
input budget.

Every flop outside the synchronizers is a scan flop, and registers with an
enable sit behind ``eq_clock_gate`` (an ASAP7 integrated clock gate) whose
test enable is ``scan_en``. Chains stay in one clock domain: two per tile,
four on ``clk`` and one on ``hclk`` at the top.

Budgets
-------

The top's port budgets are the specification's: 350 ps on the samples, 400 ps
to carrier recovery, 1.25 ns on AHB-Lite, and 3 ns of the 10 ns shift period
on every port in shift mode. Every port is driven by a ``BUFx4_ASAP7_75t_L``
and loaded with 10 fF.

The tile's budgets follow from the top's register-to-register paths. Every
tile input comes from a top register in the channel next to the tile's south
edge (a feeder or a distribution register), so the top spends a clock-to-output
of about 80 ps and a short channel wire on it. We give the outside 200 ps and
keep 770 ps inside the tile after the 30 ps uncertainty, of which the input
register and the clock gate enables use little. Every tile output comes
straight from a register and goes to a top register that may sit up to 300 um
away at the notch edges. We give the outside 700 ps for that route, so the
tile has 270 ps from its clock pin to the output pin. Scan inputs and outputs
get 4 ns of the 10 ns shift period. These budgets stand in the tile's own
sign-off configuration.

IR drop is shared as 0.4% inside a tile and 2.6% on the top grid, since the
drops of the two levels add.

Outlines and freeze
-------------------

The outlines follow from the tile's synthesis at 58% utilization and from the
top's grid of eight tiles with 10 um channels.

==========  ========================  ======================  ===================
level       die (um)                  core (um)               note
==========  ========================  ======================  ===================
tile        88.778 x 67.124           86.6 x 64.8             58.6% at floorplan
top         431.136 x 259.470         L-shaped                notch 27.3% of die
==========  ========================  ======================  ===================

The RTL is frozen at commit ``cf3d14e``, and the top's layout scripts at
commit ``1c5245b``. The one change asked for since, the crossing reset
mend, is carried as an ECO on the frozen top (ECO, below).

Clock tree
----------

Each tile's registers see the tile pin's arrival plus the tile's own tree,
173 to 224 ps at the slow corner and 112 to 150 ps at the fast one in its
routed views. The top's tree has three parts. The stock tree builder buffers
the register tree of each clock, with no balancing of its own. It places
each level of a gated tree at the centre of the branch that it serves, and a
feeder's window registers lie in groups across the south strip, so leaf
buffers of the window-gate trees stood up to 114 um from their registers and
drove them over that distance. Each buffer that drives only registers and
stands more than 20 um from their centre is therefore moved there after the
tree, with a ``BUFx12f`` repeater for every 60 um of the wire that it leaves
behind, the first where it stood. Each leaf
driver whose registers arrive early is then delayed, up to the 90th
percentile of the drivers' mean arrivals. A driver that feeds only its
registers gets the delay buffers at its input, so it keeps driving its own
leaf. A driver that also feeds later branches gets them between itself and
its registers, at the registers' centre, with a ``BUFx12f`` driving the leaf. The tiles hang
on a branch of their own from the clock port (``clk_tile_root``, a buffer
beside each tile pin), whose root is delayed until the middle of the tiles'
own trees meets the registers' target. The tree builder drives the tiles'
buffers from two ``BUFx24`` cells over wires of 80 to 180 um, which left
the routed tile pins 310 to 383 ps apart on run top_fix where the placement
estimate had them within 24 ps; each such wire longer than 60 um gets a
``BUFx12f`` repeater for every 60 um, moved off any macro that it would
stand on, before the pins are lined up.

Two shapes still gave clock slew over the limit on the routed top. A leaf
whose registers spread more than 40 um along one side is cut in two along
that side, once before the balance and once after it, and a copy of its
driver on the same input net drives the second half, so both halves keep
the driver's arrival; a 67 um leaf had reached 61 ps at the typical corner.
Each SRAM clock pin gets, once the branches are lined up, a copy of the
nearest buffer that drives registers of its clock's ungated tree, on that
buffer's input and placed at the pin, so the SRAM is clocked with the
registers around it; hung on the leaf itself, the pin's 25 fF had taken
that leaf's registers to 73 ps. A copy of the leaf buffer itself, taken
where the balance had put delay buffers between that buffer and its
registers, clocked ``g_coef_mem[0]`` at 344 ps against the registers' 557
to 608 ps on run clean_signoff. Repeaters on every
clock wire longer than 60 um were tried as well and dropped: they made the
window-gate branches of the feeders the latest (up to 725 ps of mean arrival
against a target of 564 ps), which left -134 ps of hold before repair and
took 6,725 hold buffers.

Placement estimates read the top's branches apart from extraction by -29
to +25 ps, alike for every leaf behind one clock gate, so the registers
that lay within 493 to 546 ps at the tree came out at 466 to 568 ps once
routed (run top_fix), and the ``in_data`` registers, on a leaf delayed to
the target, stood 52.4 ps above the registers' mean against sign-off's
50 ps. Read with global-route estimates, the same database came out 34.6 ps
later than extraction on average over its 190 register drivers, with a
spread of 8.7 ps (one standard deviation) about that offset. So before the
stock global route, ``flow/trieste_eq/pre_grt.tcl`` routes the top
globally, and lines up the tiles' pins, the register drivers and the tiles'
branch root again as after the tree, routing globally again after each
round; the cells go in on placement estimates, so that no insertion starts
an incremental global route. The stock global route then routes the result, and its
repair mends the hold paths that the delays open.

A branch that comes out late can only be matched by delaying every other
one, so late branches are moved up the tree first. The clock gate of each
driver whose mean arrival lies more than 15 ps above the target, or the
driver itself on an ungated branch, takes its clock from the input of the
buffer that fed it, which drops that buffer and its wire from the branch.
The feeders' window-gate branches, whose leaf buffers were moved to their
registers with repeaters, had reached 625 ps of mean arrival against a
target of 519 ps at the slow corner; one move brought every driver within
504 to 532 ps.

The tile's tree is the stock builder's, with the same balance after it
(``flow/common/clock_balance.tcl``): leaf drivers delayed to the 90th
percentile of their mean arrivals within 15 ps, and late branches moved up.
The stock tree alone left the tile's leaf drivers 234 to 282 ps apart at
the slow corner and its registers 83 ps apart, over the 80 ps budget below;
balanced, the drivers lie within 262 to 291 ps and the registers 67 ps apart
(41 ps at the fast corner), for 144 buffers and 54 fewer hold buffers
(``runs/tile_balance.rst``).

Scan chains are stitched at placement in bands across the die, so most hops
joined two leaves of different latency and needed hold buffers in shift.
Once the tree stands, the chains of each level are stitched again leaf by
leaf: leaves in 20 um bands by their centre, the flops of a leaf nearest
first, and the run cut into equal chains. A hop then shares its clock path
down to its leaf, except the roughly 200 hops where a chain passes from one
leaf to the next (``flow/common/scan_restitch.tcl``). A chain's tail is
found by walking back from its scan output port through buffers, and the
walk stops at a buffer that drives anything but the path it came from:
placement's repair buffers a flop's output once for its logic and its scan
output, and reconnecting such a buffer moves that logic to another flop.

Clock budgets
-------------

The budgets hold the latest register or memory clock pin (insertion) and the
latest less the earliest one (spread) at each corner, with the tiles'
registers seen through their models. Clock gate pins sit above their
branches by design, so the worst pair of ``report_clock_skew``, which counts
them, is reported on its own without a limit. The gates' enables are timed
by the sign-off's clock gating checks.

======  ======  ==============  ===========  =====================================
level   clock   corner          insertion    spread
======  ======  ==============  ===========  =====================================
tile    clk     slow / fast     300 / 200    80 / 55
top     clk     slow / fast     600 / 420    100 / 70
top     hclk    slow / fast     200 / 140    40 / 30
======  ======  ==============  ===========  =====================================

- The top's spread is 10% of the compute period at the slow corner, the usual
  global skew for a block of this size, and scales with the fast corner's
  delays (about 0.7 of the slow ones).
- The top balances its registers to the middle of the tiles' own trees, so a
  tile's spread appears between tile and top registers on every interface
  path. The tile gets 80 of the top's 100 ps, and the tiles' pins are lined up
  within 10 ps of each other.
- A tile's insertion is part of the top's. The top's 600 ps is the tile's
  300 ps and 300 ps of trunk from the clock port in the middle of the south
  edge to the farthest tile pin, 300 um away.
- The 87 registers of ``hclk`` lie within about 100 um of each other in the
  south strip. Their budgets are a two-level tree's, and the AHB-Lite port
  budgets count from the mean arrival of these registers.

The own checks (``make own-checks-tile``, ``make own-checks-top``) fail a
stage above these figures. They read each corner in an STA session of its
own, as sign-off does. With both corners loaded in one session, the fast
corner's figures of run clean_pin's routed top read 469 ps of insertion and
181 ps of spread for clk, where the fast corner alone reads 418 and 121 ps,
and earlier runs' fast figures carry that error. They read the spread from ``report_clock_latency``,
which sets the earliest pin of the early analysis against the latest pin of
the late one, so the figure holds the constraints' 5% derates on both sides
as well: on run clean_pin about 65 ps of the top's 155 ps at the slow
corner, where the top's registers spread 90 ps within the late analysis
alone (``runs/clean_pin.rst``).

What the top's spread leaves for the tree. Each sink has a window from its
early to its late arrival; a tile's window adds its model's internal latency
(``min_clock_tree_path`` early, ``max_clock_tree_path`` late) to the tile
pin's window. On run clean_skew's routed top (``make clock-windows-top``,
``scripts/clock_windows.tcl``) the tiles' windows are 82.5 to 85.3 ps at SS
and 51.9 to 55.1 ps at FF (the pin's early and late arrival
about 39 and 24 ps apart, the model's 44.5 and 28.0 ps), and the top's
registers' and memories' windows 64.0 to 77.0 ps at SS and 42.4 to 51.5 ps
at FF. With every sink's middle at the same time, the spread would still be
85.3 and 55.1 ps,
so the budgets of 100 and 70 ps leave 15 ps at each corner for the
differences between the clock drivers' middles, which lay 81.0 ps apart at
SS and 70.8 ps at FF on that run. The budget gave the tile 80 ps and counted
neither the derates on the top's 300 ps path to the tile pin nor the same
derates on the top's own registers. The budgets are kept as derived; the
miss and this cause are listed.

Wire estimates and repair margins
---------------------------------

The platform's wire values come from other designs and read the top's M2 at
46 ohm/um against 30 ohm/um extracted, and its clock wires at 51 ohm/um.
Each level is estimated with values fitted to its own routed extraction
(``scripts/rc_fit.py``, written to ``flow/<level>/rc_fitted.tcl``): the
signal fit of each layer and via, which the global-route estimate uses for
every net, and the length-weighted means of the signal and clock fits, which
the placement estimate uses. The global-route estimate has one value per
layer for clock and signal wires alike, so clock wires on M5 are still read
at 0.153 fF/um against 0.110 fF/um extracted. On the worst endpoints of the
top the fit takes the mean error of the fast corner's setup estimate from
-24 ps to -4 ps and that of its hold estimate from +12 ps to +10 ps
(``runs/rc_estimate.txt``).

======================  =========  ============================================
repair                  hold       reason
======================  =========  ============================================
after the tree, tile    15 ps      a scan hop within one leaf reads about +17 ps
                                   at the fast corner, so a larger margin buys a
                                   buffer on every hop (1,426 of them at 20 ps);
                                   the top repairs no hold here (below)
after global routing    15 ps      the estimate reads hold about 10 ps high on
                                   average, up to 25 ps on paths out of a gated
                                   branch, which the ECO then repairs
ECO, on a miss only     13 ps      the tile's fast view reads its output arcs up
                                   to 8 ps later than its own cells and wires,
                                   so flat timing keeps about 5 ps
======================  =========  ============================================

The top repairs hold first after global routing. Its tree is balanced
again on global routes (``flow/trieste_eq/pre_grt.tcl``), which delays most
leaves by one to seven buffers, so hold buffers placed against the tree as
first built are often not needed once it is balanced: on run clean_skew,
which repaired hold after the tree (2,689 buffers) and again after global
routing (470), 1,176 of the 3,273 hold buffers of the routed top could go at
the fast corner with the ECO's 13 ps still left on their paths, taking each
chain's buffers smallest first (``make hold-slack-top``,
``scripts/hold_slack.tcl``; ``runs/hold_slack_skew.txt``). Repaired once,
after the balance, run clean_trim's placement took 2,747 hold buffers through
global routing against 3,159.

The global-route estimate still reads the top's long clock wires slow. On
run clean_trim's global route against the extraction of its detailed route,
the 187 clk drivers' mean arrivals at the slow corner read 29.6 ps late on
average, 8.3 to 71.6 ps by driver, and the drivers at the end of the
longest clock wires (the ``in_data`` leaves and the output slices) the most:
they came out 515 to 534 ps extracted, the earliest of all, where the
estimate had them at 582 to 602 ps (``make clock-estimate-top``,
``runs/clock_estimate_trim.txt``). Layer values fitted to the clock wires
alone take the mean error to 1.0 ps but leave its spread by driver (one
standard deviation 11.0 ps against 10.7 ps).
So the balance on global routes leaves those drivers early once routed, and
the hold repair after global routing gives the ``in_data`` inputs about
45 ps more hold than the fast corner needs once extracted.

Traced stage net by stage net on run clean_hold (``make
clock-coupling-top``, ``runs/clock_coupling_hold.rst``), the spread comes
from the coupling capacitance of four long trunk nets. Those in front of
the early drivers run with almost no neighbours and extract at about half
the estimate's capacitance per um, and those in front of the late ones each
run beside one long signal net. Wire capacitance carries 83% of the spread,
length and layers none of it. Which signal the detailed router lays beside
a trunk is not known at global routing, so no layer value can read it. A
double-spacing rule on the clock nets that drive no register, estimated
with ground-only clock values, would read the drivers within +4.1 ps on
average (sd 2.5 ps) on that run's extraction with the clock coupling taken
out. It has not been routed yet.

The tile's fast view builds every arc from the late analysis, and on run
top_fix flat timing still read -4.7 ps of FF hold on a path out of a tile
that the flow, timing it with the view, had left at +8.0 ps or more. From
the tree on, the flow's repairs therefore time the tiles' arcs 12% early
instead of the constraints' 5% (``flow/trieste_eq/tile_view.tcl``), about
12 ps on a tile's 170 ps from clock pin to output. Sign-off and the flow's
final report read the project's constraints alone.

Setup is repaired to zero margin before routing and to 5 ps in the ECO,
and slew to 20% under the limit before routing and 5% in the ECO. There a
net whose standard-cell input still reads over that after ``repair_design``
gets a ``BUFx6f`` halfway from its driver to the centre of the loads in the
far half of the net (a 130 um wire had left 327 ps at its far end on run
top_fix, from a driver at 134 ps), and a buffer that is still over it takes
the ``BUFx16f`` of its threshold voltage: the repair judges a net that it changes by the placement
estimate, which reads the long nets to the tiles' configuration pins faster
than extraction. The ECO and the extracted-timing stage read the project's
constraints again after extraction, so the ports count from the register
that sign-off takes as the mean arrival and the 5% derates apply; with the
constraints that the flow wrote at the tree stage, the routed top read
+13.5 ps of hold at an ``in_data`` input where sign-off read -1.5 ps
(``runs/clean_signoff.rst``).

Slow signal nets
----------------

Long nets between tiles came out slower once routed than either estimate
read them: a ``BUFx2`` on a 195 um wire read 251 ps of slew at placement,
275 ps after global routing and 345 ps extracted, against the 320 ps limit,
and the resizer left such drivers as they were. After the tree, every signal
driver over 200 ps at placement gets a ``BUFx4f`` halfway to the loads in the
far half of its net.

Tile input pins
---------------

The tile's Liberty gives each input a scalar setup and hold value, read at
one edge, and the top's own wires to the tile pins decide the edge that
arrives. Run clean_grt's views were read at an ideal edge and carried no pin
limit, so nothing held the top's nets into the tiles: its routed top brought
edges of 300 to 1,076 ps to about 580 of the 1,736 tile input pins, and flat
timing missed setup by 90.4 ps into a tile's scan input that the views had
passed. Each data input of the tile (all but ``clk``) now carries the
standard cells' limit of 320 ps as ``max_transition`` in all three views,
so that the top's repairs and its ECO hold the nets into the tiles to it
and sign-off checks it. The slow and typical views, which hold the setup
checks, are read at that 320 ps edge, the latest that the top may bring;
the fast view, which holds the hold checks, at an ideal edge, the earliest
(``flow/eq_tile/views.tcl``). At 320 ps the slow view's setup values are
30 to 60 ps larger than at an ideal edge, 58 ps on average over the 430 arcs.

Power grid
----------

The top's rows carry M1 and M2 rails, and M5 straps at a 5.4 um pitch run
over the top's own rows and the SRAMs. M8 and M9 straps, 1.6 um wide at an
8 um pitch for each rail, cover the die but the notch, and stacked vias drop
them to the M5 straps and to the tiles' M5 pins. Each stack is at most four
cuts tall (0.16 um pitch), which keeps its M6 pad at 0.53 um, inside the
deck's M6 width of 0.64 um; a stack as tall as the 1.6 um strap broke that
rule at every crossing. The SRAM grids keep a halo
of 0.5 um, inside the rows' halo of 1.08 um, and the rows stop four rows
short of the notch's south edge. In both places the last rail would otherwise
end beyond the M5 straps and be fed along M1 and M2 alone.

The mesh is fed at bump sites on a 25 um grid that starts over the capture
SRAM column. The rails alternate along both axes, so the sites of each rail
are 50 um apart along a row or a column and both rails reach the SRAMs. Each
site is modelled as the M9 strap area under a 16 um pad, with a source point
every 2 um along each strap there. Sites whose pad would reach into the notch
are left out. ``flow/trieste_eq/bumps.tcl`` writes the points to the sign-off
configuration.

ECO
---

Each level's last repair runs on the routed database in the detailed
route's own session (``flow/common/eco.tcl``, called by each level's hook
after the detailed route). The tile's was added after run clean_grt, whose
routed tile missed the slew limit on 31 pins of one 120-load net (353 ps
against 320 ps) that every estimate had read under 256 ps. The tile repairs
hold to 10 ps, since hold inside a block reads 4 to 6 ps worse in flat
timing than in the block alone. The router keeps its view of the design within a session
and, called again, reroutes only what changed, as it does after antenna
repair. A routed database read back in a new session is routed again from
the guides over its old wires: on run top_leaf such an ECO walked the whole
die, left 2,563 violations after two passes and stopped with DRT-1231.

The ECO extracts the routed database with the flow's extraction rules and
reads the result at both corners with the flow's constraints, in which the
scan controls are free and rst_n keeps the hold check of shift at its
synchronizer, so one pass covers both sign-off modes. Only when the routed
database misses a limit (negative setup or hold slack, or a slew or
capacitance violation) does it repair: slew to 5% under the limit and hold
to 13 ps, with the setup margin at zero. The resizer estimates the nets that
it changes from placement, and every other net keeps its extracted
parasitics. The new and resized cells are legalized with every other cell
locked, the changed nets go through the global router incrementally, and
the detailed router runs again. Otherwise the database passes through
unchanged.

The reroute can change nets that the ECO did not touch. On run clean_hold
the top's ECO placed 155 cells, and its reroute rebuilt the wire of a BUFx3
net to two tiles' data inputs with the same driver and loads (17 wire
elements before, 84 after); the far pin, ``g_tile[3].u_tile/win_y[16]``,
read 263.4 ps before the ECO and 333.9 ps after it against 320 ps, in the
flow's final report and in sign-off alike. From commit 7bf526d the ECO
therefore extracts the database again after each reroute and reads the same
limits; where one is missed it repairs again (slew, setup and hold, without
the level's own step) and reroutes, up to three rounds in all, and what is
still missed after the third is left to sign-off with a warning
(``FLW-1004``). The detailed router is called once more in the same session
for each round. Each extraction runs in an OpenROAD session of its own on a
copy of the database, because OpenRCX rewrites every net's wire as it
extracts and drops the router's patches: on run clean_eco, whose ECO still
extracted in the route session, the tile written after the last extraction
failed sign-off's routing, DRC and LVS checks (``runs/clean_eco.rst``). Read on run clean_hold's routed top in a new session with
the detailed router left out (``make eco-trial-top``,
``runs/eco_trial_hold.txt``), such a round finds the pin, inserts two
repair buffers and two splits and two hold buffers, and the next extraction
reads no slew violation, with the new nets not yet routed. Buffers that the
ECO upsizes go through the resizer (``replace_cell``) rather than an odb
master swap, which leaves the resizer's estimate stale (``EST-0104``).

The detailed route's session does not read the level's don't-use list, as
the flow's route script repairs nothing, so up to commit 7bf526d the ECO
repaired with every cell of the libraries: run clean_hold's top ECO placed
all of its 132 hold buffers as HB4xp67 cells, and the tile's ECO its one,
although ``*xp*_ASAP7*`` is on the list. The ECO now sets the list before
it repairs and stops (``FLW-1007``) where the list is missing. The trial
above reports the ECO's new cells and those on the list: 2 of 6 on the list
without the setting, none with it.

The top's ECO first reads each clock leaf's registers on the extraction
(``flow/trieste_eq/eco_route.tcl``). Sign-off holds every register on a port
path within 5% of the period of its clock's mean arrival at the registers,
at every corner, the arrival being midway between the early and late
analysis. On run clean_pin the four registers of one leaf
(``clkbuf_leaf_13_clk``, a BUFx24 with ``u_input/sample_data[51]``, ``[55]``,
``[56]`` and ``[60]``) came out of the detailed route 50.1 ps before the mean
at SS, 0.05 ps over the limit, after the tree's balance at global route had
left every leaf within its tolerance. A leaf whose registers stand more than
80% of the limit (40 ps for clk) before the mean at a corner gets a BUFx4 at
its input, as the tree's balance delays a leaf, and is read again, up to
three times, ahead of the ECO's hold repair, which then sees the later clock.
It counts every leaf, not only those of port registers. Up to run
clean_skew a leaf as far after the mean was reported (``FLW-0991``) and
left; from commit bc11233 it also loses the last of the balance's delay
buffers in front of it where that buffer drives nothing else
(``FLW-1001``), a step that is off since run clean_trim (below). Read on run
clean_pin's routed top with placement estimates for the new nets, the step
put one buffer at ``clkbuf_leaf_13_clk`` and moved its registers from -50.1
to -23.6 ps at SS, and reported ``clkbuf_leaf_20_clk`` (two sequencer
registers that are on no port path) at +44.9 ps at the fast corner. On run
clean_skew the step put that buffer in the detailed route's session, and
sign-off read the port registers within 38.1 ps of the mean at SS.

Clock trim (commit bc11233, ``flow/common/clock_trim.tcl``). After the leaf
step, each clock whose spread exceeds its budget (Clock budgets, above) at a
corner is trimmed by swapping single clock cells between the threshold
flavours R, L and SL. The flavours share outline and pins, so a swap needs
no new routing, and it moves a branch by 1 to 9 ps at SS, finer than the
balance's buffers (about 25 ps). The trim measures every register, memory
and tile clock pin on the extraction with the sign-off's own latency measure
(``::clock_arrival``), a tile's pin with its model's internal latency, and
takes the spread as the own checks do. At each round it tries every clock
cell on the path to each corner's earliest sink one flavour slower and every
cell on the path to its latest sink one flavour faster, and keeps the swap
that lowers the worst spread against its budget most, unless the swap
brings a load a slower edge than the slowest clock pin had before. It stops
when every corner is within budget, when no swap helps, or after 50 swaps.
Read on run clean_skew's final database with its SPEF, the leaf step and 30
swaps took the clk spread from 150.6 to 110.3 ps at SS and from 118.5 to
82.3 ps at FF; the trim alone, with 40 swaps, gave 118.9 and 84.6 ps, and a
new session that read that swapped database with the same SPEF gave the
same figures to 0.01 ps. A round costs about 25 s at the top.

On run clean_trim (``runs/clean_trim.rst``) the ECO removed one balance
buffer and made 34 swaps, reading the clk spread down from 155.2 to
105.0 ps at SS and from 121.3 to 85.0 ps at FF, and the detailed router
that followed in the same session stopped with a segmentation fault in its
pin access. Both steps are off from commit 16cc6dd (``eco_clock_trim`` in
``flow/trieste_eq/eco_route.tcl``); off, the ECO changes the design as at
commit 2396cc2 and reports each clock's spread (``FLW-1000``).

After the flow's final report, a stage of its own
(``flow/trieste_eq/final_timing.tcl``) reads the flow's SPEF at each corner,
since the final report reads it once, and reports the worst paths; a miss is
reported there, not repaired.

Crossing reset ECO
~~~~~~~~~~~~~~~~~~

The frozen top resets the crossing's copy of the compute reset state
(``u_crossing/u_compute_reset_sync``) with ``hresetn`` to "running", so a
transfer in the first cycle after ``hresetn`` rises is served while
``rst_n`` is still low. The mend holds that synchronizer's reset input high,
so it follows ``rst_n`` through either reset. It is an ECO on the frozen
top (``flow/eco.mk``, ``make top-eco``):

- ``eco/crossing_reset.patch`` holds the RTL change and the bench rounds that
  test it. Make applies it to a copy of ``rtl/`` and ``tb/``
  (``build/eco/source``) with a design description of its own, and
  synthesizes the copy with the frozen top's settings for the ECO's
  ``files.synth``.
- ``eco/crossing_reset.tcl`` works on the frozen top's routed database
  before fill. Each input of the synchronizer's cells that ``hresetn``
  reaches through buffers (two NAND2 inputs) is taken off ``hresetn`` and
  tied high by a tie cell of its own beside it, and the two tie cells are
  legalized with every other cell locked.
- A routed database read in a new session is routed again by the detailed
  router from its guides, every net's wire included. So the ECO detaches
  every other net's wire, stands its shapes in as obstructions, routes the
  three changed nets (the ``hresetn`` branch and the two tie nets) and
  attaches the wires again, each checked against a checksum of its boxes
  (``FLW-1020``). The router keeps the new wires at the LEF's spacing from
  the obstructions, so the ECO checks them against the wider spacing of
  held nets that have a non-default rule (``FLW-1024``). The flow then
  fills, extracts, reports and streams the result as its variant ``eco``.
- ``signoff/trieste_eq_eco.toml`` signs the ECO off with the top's name, so
  with the same limits, pending list and record. Its ``[frozen]`` table
  holds the ports, pins, outline, placement and clock tree to the frozen
  route.
