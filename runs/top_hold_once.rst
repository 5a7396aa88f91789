Run top_hold_once: the top's tree and global route with hold repaired once
==========================================================================

A trial of the top's tree and global-route stages (ORFS ``do-cts`` and
``do-5_1_grt``, 14 threads) from run clean_trim's placement (``3_place.odb``
and the tile views of that run, which are run clean_skew's), with the tree's
script of commit e407a10: hold is no longer repaired right after the tree,
only by the stock repair after global routing, once the tree has been
balanced again on global routes. Everything else is the flow of run
clean_trim up to its global route. It decided the change that run
clean_hold carries (``runs/clean_hold.rst``); it did not route.

Why
---

On run clean_skew's routed top, ``make hold-slack-top``
(``scripts/hold_slack.tcl``, ``runs/hold_slack_skew.txt``) read the hold
slack through each of the 3,273 hold buffers at each corner on the
extraction. At the fast corner 2,446 of them sit on paths with 20 ps or more
of hold slack, and taking each chain's buffers smallest first, 1,176 could
go with the ECO's 13 ps still left; at the slow corner every path holds 80 ps
or more. The tree's repair had put 2,689 of them in against the tree as
first built. The balance on global routes (``flow/trieste_eq/pre_grt.tcl``)
then added 172 delay buffers in front of the clk leaves that read early
on global routes, so a path whose capture leaf stood late
after the tree often no longer needed its buffers.

Result
------

==========================================  ===============  ================
after global routing                        clean_trim       top_hold_once
==========================================  ===============  ================
hold buffers after the tree                 2,689            0
hold buffers after global routing (total)   3,159            **2,747**
... behind register outputs (SDFHx1/QN)     1,579            1,231
... on ``in_data`` inputs                   1,116            1,196
... on the 196 scan hops across leaves      279              248
endpoints failing hold before the repair    372              961
instances                                   21,629           21,201
worst setup / hold (flow, estimate)         +5.7 / +15.0     +13.5 / +14.6 ps
global-route stage time                     14 min 13 s      27 min 04 s
==========================================  ===============  ================

Counts by ``scripts/hold_buffers.tcl`` on each ``5_1_grt.odb``; stage times
from the ORFS logs. The repair after global routing routes each buffer it
inserts incrementally, so the stage took 13 minutes more.

The ``in_data`` inputs did not gain: the global-route estimate reads the
clock of their capture leaves about 25 ps later than the reference register
of their input delay, relative to extraction, so both repairs give them
about 45 ps more hold than the fast corner needs once routed
(doc/plan.rst, Wire estimates and repair margins; ``make clock-estimate-top``,
``runs/clock_estimate_trim.txt``).
