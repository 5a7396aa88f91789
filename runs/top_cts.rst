Top: first clock tree, stopped in hold repair
=============================================

The first clock tree on the placed top (``make top``, through the
``pre_cts.tcl`` and ``post_cts.tcl`` hooks) stopped in the post-tree hold
repair::

    final |       0 |    3516 |            0 |    +0.5% | -99.968 | -11852.958 | g_feeder[1].u_feeder/window_valid$_SDFF_PN0_/SI
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 3516 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

Diagnosis
---------

The tree builder split ``clk`` into a macro tree and a register tree::

    [INFO CTS-0011]  Clock net "clk" for macros has 39 sinks.
    [INFO CTS-0011]  Clock net "clk_regs" for registers has 591 sinks.

The 39 sinks are the eight tiles and the 31 clock gates on ``clk``. To meet
the tiles' insertion delay from their Liberty (224 ps at the slow corner),
it put 66 delay buffers at the root of the register tree, but the gated
registers hang on the macro tree and did not get them. Latencies after the
tree, placement parasitics, slow corner::

    Clock clk
     256.34         network latency u_input/history_y[11]$_SDFF_PN0_/CLK
             638.00 network latency u_sequencer/tile_rst_n$_DFF_P_/CLK
             381.66 skew

The worst hold path is a scan path between the two: launched from a gated
feeder register at 276 ps and captured at an ungated one at 433 ps (fast
corner, slack -133.87 ps). Hold repair cannot mend a skew of this size with
buffers without breaking setup on the same paths.

Two experiments, each with the tiles taken off the tree as well, kept the
split between gated and ungated registers:

=====================================================  ==============
tree builder settings                                  clk skew (SS)
=====================================================  ==============
stock, tiles and SRAMs on the tree                     381.66 ps
stock, tiles and SRAMs off the tree                    304.00 ps
60 um buffer distance, 40 um clusters of 20, balanced  253.35 ps
the same, without insertion delay                      316.81 ps
=====================================================  ==============

The SRAM clock pins were hung on leaves of the macro tree in this run (up to
156 um from the SRAM), because the hook matched the leaf names of ``clk``
and not those of ``clk_regs``. ``post_cts.tcl`` now takes the leaves of the
register tree.

Open
----

The stock tree does not give the structure the plan asks for. The next step
is our own trunk: matched branches from the root to the eight tile clock
pins, and a register tree whose gated and ungated branches are balanced to
the tiles' insertion delay, built with ``clock_tree_synthesis -clk_nets`` on
the nets below our trunk. Routing and GDS were not reached.
