Top: first L-shaped floorplan
=============================

The top's die, macro sites and pins come from ``flow/trieste_eq/plan.tcl``,
which reads the tile's LEF and the two SRAM LEFs. This run used an early
tile abstract written in our build folder from the tile flow's clock-tree
database at ``TAPS`` = 3 (88.778 x 67.124 um), because the tile's own views
did not exist yet. An earlier attempt on a stand-in LEF at the planned
86 x 65 um went through placement too, and was dropped once ``TAPS`` moved
from 5 to 3 and the tile's window ports shrank from 60 to 36 bits.

What the plan gave
------------------

The tool's own line::

    plan: die 431.136 x 259.470 um, tile 88.778 x 67.124 um, notch 230.688 107.19 431.136 259.47 (27.3% of the box)

=============================  =========================================
item                           placed
=============================  =========================================
tile grid                      4 columns x 3 rows, north-east 2x2 empty
channels                       10.15 um (check limit 12 um)
west strip                     35 um, capture SRAMs at x = 16.416 um, R0
south strip                    32 um, coefficient SRAMs at y = 5.13 um, R90
band under row 0               22.13 to 31.13 um, clear of the SRAMs
output strips                  7.99 um (west notch edge), 7.94 um (south)
notch                          27.3% of the bounding box
bump sites                     56 (28 VDD, 28 VSS), 1008 source points
=============================  =========================================

The capture SRAMs keep their LEF orientation, so their pins face the west
edge. Each ``in_data`` bit enters level with the ``wd_in`` pin of the SRAM
that stores it. The coefficient SRAMs are turned by R90 so that their pins
face the south edge, next to the AHB-Lite pins and the control.

Findings
--------

- ``rtl_macro_placer`` leaves macros that the floorplan hook has set FIRM
  (``MPL-0017 No unfixed macros``), so no placement of our own is lost.
- pdngen keeps its M8 and M9 mesh out of the notch because of the
  obstructions there. It reports 78 ``PDN-0110`` warnings (no M5 to M8 via)
  along y = 246.28 um, where an M8 strap overlaps the end of the tiles' M5
  straps in row 2 by 0.04 um only. The other crossings of those straps have
  their vias.
- After ``make tapcell`` the 931 rows were cut into 2995 around the 13 macros
  and stop at the notch's west edge.

``make top-check`` on this floorplan, once placed, printed::

    tiles 8, widest channel 10.150 um
    notch from (230.688, 107.190), 27.3% of the box, output strips 7.990 and 7.936 um
    g_coef_mem\[0\].u_coef_mem/u_ram fakeram7_128x64 R90 at (160.272, 5.130): pins face south, nearest edge south
    CHECK PASSED

On a copy with tile 7 moved into the notch, capture SRAM 0 mirrored and
``scan_out[20]`` cut, the same script ended with ``CHECK FAILED: 13
problems`` and exit status 1. Without a readable database it prints ``FAIL:
cannot read the database given by CHECK_ODB`` and exits with 1.

Not checked here: pin access on the turned coefficient SRAMs (no detailed
route yet), and the static IR drop with these bump sites.

The picture is ``runs/top_floorplan.png``.
