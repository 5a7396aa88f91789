run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,commit_or_state,notes
tile_first_synthesis,synth,,,,,,4497.5,36781,RTL before cc95bc2 (TAPS=5),2683 flops and 129 clock gates; all three flavours mapped
tile_first_synthesis,place,0.0206,0.00,,,,4650.8,36302,RTL before cc95bc2 (TAPS=5),worst slack at the slow corner with ideal clocks; core 103.8 x 77.8 um; SLVT 27.5%
tile_synthesis_vt_all,place,0.0733,0.00,,,,3201.0,24030,cf3d14e (TAPS=3) with flow uncommitted,SLVT 35.7% from synthesis; core 86.6 x 64.8 um
tile_synthesis_vt,synth,,,,,,3106.1,24624,0b4c44a (TAPS=3),synthesis on LVT and RVT; 2161 flops and 80 clock gates
tile_synthesis_vt,place,0.0725,0.00,,,,3210.5,24112,0b4c44a (TAPS=3),SLVT 0.0%; worst internal path +0.1092 ns; floorplan check and signoff --early passed
tile_synthesis_vt,cts,0.0627,0.00,0.0145,,,3531.3,26516,0b4c44a (TAPS=3),after post-tree repair; 1885 hold buffers; SLVT 0.2%
tile_route_grid,grt,0.0286,0.00,,0,,,,0b4c44a (TAPS=3),no overflow; 78 hold buffers at global route
tile_route_grid,final,0.0619,0.00,0.0069,0,0,3537.0,26594,0b4c44a (TAPS=3),VDD drop 1.31% in the flow analysis against 0.4%; straps moved to a 2.7 um pitch
tile_route_grid_2p7,place,0.0737,0.00,,,,3211.0,24124,0b4c44a with straps at a 2.7 um pitch,floorplan check and signoff --early passed
tile_route_grid_2p7,grt,0.0093,0.00,,0,,,,0b4c44a with straps at a 2.7 um pitch,no overflow; 58 hold buffers at global route
tile_route_grid_2p7,final,0.0431,0.00,0.0102,0,0,3531.0,26516,0b4c44a with straps at a 2.7 um pitch,VDD drop 0.51% and VSS 0.59% in the flow analysis against 0.4%; views written
