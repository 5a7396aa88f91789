Top: scan swap dropped the crossing exceptions
==============================================

The first floorplan ran the shared scan swap as ``PRE_FLOORPLAN_TCL``, as the
tile does. The floorplan's SDC then came out broken::

    set_max_delay -ignore_clock_latency\
        -from  1000.0000
    set_max_delay -ignore_clock_latency\
        -from \
        -to [get_cells {u_crossing/u_acknowledge_sync/stage1$_SDFF_PN0_}] 1000.0000

Cause
-----

The swap destroys each flop and creates its scan twin under the same name.
The SDC was already read in that session, and OpenSTA removes a destroyed
instance from every exception that names it. The crossing exceptions name
the crossing registers, so they lost their ends. In the same session the
hclk to clk path from ``u_crossing/held_wdata[3]`` was timed as an ordinary
path between the clocks, with a hold check, instead of against its 1 ns
bound::

    before the swap  u_crossing/host_wdata[3]$_DFF_P_/D   983.71   65.18  918.53 (MET)   max_delay
    after the swap   u_crossing/host_wdata[3]$_DFF_P_/D  2941.46 2567.08  374.38 (MET)   group clk

Reading the SDC again after the swap restores the bounds, but the emptied
exceptions stay in the session and ``write_sdc`` writes them out as above,
which the next stage cannot read. ``swapMaster`` cannot replace the swap,
because the two masters have different pins (``ODB-0045 Failed(termSize)``).

Fix
---

The swap now runs on ``1_synth.odb`` in a session of its own, right after
synthesis and before any SDC is read (``flow/trieste_eq/scan_swap.tcl``,
called by ``flow/top.mk``). The recreated flops keep their names, so the
canonical SDC written by synthesis finds them.

===============================  ===========================  =====================
figure                           swap in the floorplan step   swap after synthesis
===============================  ===========================  =====================
exceptions in 2_1_floorplan.sdc  14, 10 of them emptied       14, all with both ends
scan flops                       2316                         2316
===============================  ===========================  =====================

The synthesized netlist ``1_2_yosys.v`` keeps the plain flops, so the early
sign-off on it sees the design without scan, as intended.
