Run top_grt_balance: the top's tree balanced again on global routes
====================================================================

Why
---

Run top_fix missed the top's sign-off on the clk port-register skew (52.4 ps
against 50 ps) and on one slew pin, and its own checks on the clock spread.
Three readings of its database (``sta`` sessions of the flow's own
configuration, one thread each) traced the clock misses to the placement
estimate that the tree stage balances on.

Register clock arrivals, midway between early and late at the slow corner,
as sign-off takes them for the port budgets (tiles and SRAMs left out):

===================================  ==========  =========  ==========
reading of run top_fix               registers   mean       spread
===================================  ==========  =========  ==========
after the tree, placement estimate   493 to 546  508.4 ps   52 ps
global route, global-route estimate  500 to 590  534.0 ps   90 ps
routed, extracted                    466 to 568  499.5 ps   102 ps
===================================  ==========  =========  ==========

Per register driver (190 of them), extraction less estimate:

- placement estimate: the same for every leaf behind one clock gate, from
  -29 ps (``u_sequencer`` seed words and bus data) to +25 ps
  (``u_regs/staging_clk``), so the branches that the tree stage had lined
  up came apart by gate;
- global-route estimate: -34.6 ps on average, one standard deviation 8.7 ps
  about that offset.

The tiles' clock pins, lined up at the tree stage within 340 to 364 ps, came
out at 310 to 383 ps. Each tile buffer (``clk_tile_N``) hung on one of two
``BUFx24`` cells over 80 to 180 um of wire, which took 22 to 100 ps and left
the tile buffer 30 to 70 ps from its slow input edge. ``g_coef_mem[0]``'s
clock came at 351 ps against the registers' 466 to 568 ps: its copy of
``clkbuf_leaf_24_clk`` skipped the delay buffers that the balance had put
between that leaf buffer and its registers.

What changed (commit 5242057)
-----------------------------

- ``flow/trieste_eq/pre_grt.tcl``: before the stock global route, the top
  is routed globally, and the tiles' pins, the register drivers and the
  tiles' branch root are lined up again on that route, with a global route
  after each round; the constraints are then read again on the balanced
  tree.
- ``flow/trieste_eq/post_cts.tcl``: ``BUFx12f`` repeaters every 60 um on
  the tile buffers' clock wires (14 on this placement); each SRAM clock pin
  copies the nearest register driver of its clock's ungated tree.
- ``flow/trieste_eq/eco_route.tcl``: a ``BUFx6f`` halfway along a net whose
  standard-cell input still reads over 304 ps after ``repair_design``.
- ``flow/trieste_eq/tile_view.tcl``: the flow's repairs time the tiles'
  arcs 12% early.

Trials
------

Both trials took run top_fix's tile and placement (``3_place.odb`` of commit
465ffcb) and ran the tree and global-route stages (``do-cts do-5_1_grt``,
10 and 8 threads). Trial 1 had neither the SDC read after the balance nor
the tile derate; trial 2 is the committed flow. A first trial stopped at the
first insertion with a floating-point exception in
``dpl::Opendp::pointOffMacro``, since the detailed placer's grid was not yet
built in the global-route stage; the hook now runs ``detailed_placement``
first.

=====================================  ===============  ===============  ===============
figure                                 top_fix          trial 1          trial 2
=====================================  ===============  ===============  ===============
tile pins after the tree (placement)   340 to 364 ps    339 to 360 ps    --
tile pins on global routes, balanced   --               387 to 403 ps    381 to 404 ps
register drivers on global routes,     --               531 to 628 ps    555 to 621 ps
  before the second balance
register drivers, balanced             --               594 to 644 ps    585 to 647 ps
balance buffers on global routes       --               290              260
registers (sign-off's mid arrival),    500 to 590 ps    541 to 582 ps    --
  global-route estimate
SRAM clock pins after the tree         344 (coef 0),    556 to 578 ps    556 to 578 ps
                                       554 to 608 ps
second balance, its own time           --               577 s            568 s
hold buffers of the global-route       --               709              256
  repair
cells at global route (taps included)  21,249           --               21,601
global route setup / hold              +16.8 / +15.0    +19.6 / +15.0    +11.2 / +12.8
=====================================  ===============  ===============  ===============

Trial 2's hold repair at global route inserted 256 buffers against trial 1's
709: with the constraints read again on the balanced tree, the ``in_data``
ports count from a register of the balanced tree, as sign-off's do.

The ECO's split, tried on run top_fix's database before its ECO (extracted,
the project's constraints): ``repair_design`` left three slew violations;
the split put one buffer on ``u_sequencer/net4884`` (325 ps at the end of
130.6 um) and one on ``u_sequencer/net4817`` (308 ps, 104.9 um); the
upsizing took six ``BUFx5`` to ``BUFx16f``; the setup repair then ran with
no EST-0104, and the session read no slew violation.

Not known from these trials: the extracted clock arrivals and the sign-off.
Neither trial was routed; the next clean ``make signoff`` carries the change.
