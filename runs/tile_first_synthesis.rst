Tile: first synthesis and placement at TAPS = 5
===============================================

The first compiling tile RTL (``TAPS`` = 5, ten tap slices) was synthesized
with scan-capable flops and clock gates and taken through detailed placement
at 1.0 GHz, to size the outline and to see where timing stands.

Synthesis (Yosys, hierarchy kept, empty adder map, ``-noabc``, LVT, RVT and
SLVT)::

    36781  4.5E+03 eq_tile
       Chip area for top module '\eq_tile': 4497.492600
         of which used for sequential elements: 782.362800 (17.40%)

The netlist had 2,683 flops (all ``DFFHQNx1``) and 129 ``ICGx2`` gates. The
scan swap and the floorplan then gave::

    [INFO FLW-0902] Scan swap: 2683 flops swapped, 0 synchronizer flops kept.
    [INFO IFP-0100] Die BBox:  (  0.000  0.000 ) ( 106.028 80.061 ) um
    [INFO IFP-0101] Core BBox: (  1.080  1.080 ) ( 104.922 78.840 ) um
    [INFO IFP-0104] Effective utilization:                0.581

After detailed placement (ideal clocks, slow corner, 5% derates)::

    detailed place report_tns
    tns max 0.00
    detailed place report_worst_slack
    worst slack max 20.64

The worst path ran from ``u_sum/y_q[2]`` to ``u_error/power_q[15]`` (stage E1,
the sum of squares), then ``cfg_r_mma1_q`` to ``u_error/distance_q`` (E2).

Result
------

==================  ==============  =========================
figure              planned         TAPS = 5
==================  ==============  =========================
cells, synthesis    24,000          36,781
cells, placed       24,000          36,302
flops               --              2,683
cell area, scan     3,200 um2       4,693 um2
core at 58%         86 x 65 um      103.8 x 77.8 um
worst setup slack   --              +20.6 ps (placed, ideal)
SLVT share          at most 28%     27.5% (placed)
==================  ==============  =========================

At ``TAPS`` = 5 the tile is half as large again as planned, so the outline of
86 x 65 um holds only at ``TAPS`` = 3. The SLVT share sat at the limit
before clock tree and repair, which the next run takes up.

Not checked here: the clock tree, routing and hold.
