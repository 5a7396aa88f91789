run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,commit_or_state,notes
top_scan_swap,floorplan,,,,,,,,tree before cf3d14e (TAPS=5) with top flow uncommitted,scan swap in the floorplan step emptied 10 of 14 crossing exceptions; swap moved to after synthesis
top_floorplan,floorplan,,,,,,,,dc66380 with top flow uncommitted,early tile abstract 88.778 x 67.124 um (TAPS=3); die 431.136 x 259.470 um; notch 27.3%; channels 10.15 um; 56 bump sites
top_place,place,0.0000 (worst slack +0.0418),0.0000,-0.0139,0,,52048,8932,dc66380 with top flow uncommitted,area is the design area with macros; func mode at SS with 5% derates and ideal clocks; hold before the tree; global route without tree 393585 um; SLVT 13.8%; signoff --early PARTIAL
top_place_feeders,place,0.0000 (worst slack +0.0418),0.0000,-0.0139,,,52189,9401,be13dc6 with top flow uncommitted,feeder flops moved under their tiles: worst slack into a tile pin +0.0905 against +0.1891 without; 448575 um; move dropped
top_cts,cts,,,-0.099968,,,,,ac2cf7d with top flow uncommitted,stopped with RSZ-0060 after 3516 hold buffers; clk skew 381.66 ps between the macro and register trees
