Run clean_hold: make signoff from a clean checkout with hold repaired once at the top
=====================================================================================

``make signoff`` started in a fresh clone of commit e407a10 with ``build/`` a
link to an empty folder, on 14 layout threads and 4 sign-off jobs, at 18:45.
It carries over run clean_skew's flow one change: the top repairs hold once,
after the balance on global routes, and not also after the tree
(``runs/top_hold_once.rst``; doc/plan.rst, Wire estimates and repair
margins). The clock trim and the late-leaf step stay off.

Its result is not recorded here yet; until it is, the release figures stay
those of run clean_skew.
