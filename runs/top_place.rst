Top: placement at 1.0 GHz
=========================

The top went through synthesis, the scan swap, the floorplan, the grid,
global and detailed placement and the scan stitch with ``make top-place``,
on the early tile abstract described in the floorplan record. Timing is from
``make top-report``: functional mode with ``scan_en`` and ``test_mode`` held
at 0, slow corner for setup and fast for hold, 5% derates, placement
parasitics and ideal clocks, the tiles by their Liberty.

Results
-------

=====================================  ==============================
figure                                 placed
=====================================  ==============================
setup WNS / TNS (all groups)           0.000 / 0.000 ns
worst setup slack, clk                 +0.0418 ns (``scan_out[12]``)
worst slack of a functional clk path   +0.1851 ns (into ``u_crossing/response_data[29]``)
worst setup slack, hclk                +0.8924 ns (``hresp``)
worst slack of a crossing bound        +0.5392 ns
hold WNS / TNS before the tree         -0.0139 / -0.7589 ns
standard cells, SLVT share             8,932, 13.8%
design area (macros included)          52,048 um2, 47% of the core
global route (no tree)                 0 overflow, 393,585 um
scan chains 16 to 20                   461, 461, 461, 461 and 87 flops
=====================================  ==============================

The worst clk path runs from tile 6's scan output at the north-west corner
to ``scan_out[12]`` on the south edge, 300 ps budget::

     1   13.1   86.2  177.4  177.4 ^ g_tile[6].u_tile/scan_out[0] (eq_tile)
     1   30.5   31.1  143.0  567.3 ^ wire4393/Y (BUFx16f_ASAP7_75t_R)
               187.7   60.9  628.2 ^ scan_out[12] (out)
                              41.8   slack (MET)

The hold misses are the capture SRAMs' write-data pins, which want 58 ps
(``g_capture_mem[1].u_capture_mem/u_ram/wd_in[36]``, -13.88 ps). They are
repaired after the tree.

``signoff run signoff/trieste_eq.toml --early`` on this database::

    PASS  exceptions   3 of 3 items passed, 27 s
    PASS  constrained  19 of 19 items passed, 27 s
    PASS  sdc          21 of 21 items passed, 27 s
    SIGNOFF PARTIAL trieste_eq (not signed off): 5 passed; ...

``make top-check`` passed on it.

Problems met on the way
-----------------------

- The detailed placement optimizer left cells 1 nm off the site grid in one
  row of the south strip (``DPL-0314 Found 238 site alignment problems``,
  then ``DPL-0033``). Legalization alone was clean, so ``ENABLE_DPO`` is 0.
- Fences for the feeders, as dbRegion and dbGroup, stopped global placement
  at once, INCLUSIVE and EXCLUSIVE alike::

      [WARNING GPL-0302] Target density 0.6000 is too low for the available free area.
      [ERROR GPL-0304] RePlAce diverged at initial iteration with steplength being nan.

- Global placement's own estimate reported 20% of its tiles overflowed
  (``GPL-0042``). Global routing of the same database found no overflow, so
  the estimate is not acted on.

Feeder placement
----------------

Without guidance, global placement put the feeders of lanes 0, 1 and 3 near
the input register rather than under their tiles (median x of lane 1 at
127 um, its tiles at 232 to 410 um). We moved each feeder flop after global
placement to the middle of the two tile pins it drives, in the band for row
0 and in the channel below rows 1 and 2, and compared:

===========================================  ================  ================
figure                                       placer alone      feeders moved
===========================================  ================  ================
worst slack into a tile pin                  +0.1891 ns        +0.0905 ns
worst feeder to tile path                    not in the worst  +0.0905 ns
                                             10 endpoints
global route wirelength                      393,585 um        448,575 um
global route, extra iterations               9                 17
===========================================  ================  ================

The move made things worse. A feeder flop drives ``win_x[i]`` of one tile
and ``win_y[i]`` of its neighbour, and the tile's own pin placement puts
those two pins up to 170 um apart, so the flop between them sits on two long
wires (three long-wire buffers and a 460 ps slew at ``g_tile[3]`` in the
worst path). The move was taken out of the flow. It becomes worth trying
again once the tile puts ``win_x`` on the east half of its south edge and
``win_y`` on the west half, so that the two pins of one feeder face each
other across the channel between the lane's tiles.

Not checked: slew and capacitance limits at this stage (the tile pins see
up to 376 ps), the static IR drop, and anything after the tree.

The picture is ``runs/top_place.png``.
