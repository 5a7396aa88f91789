run,level,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,slvt_pct,notes
tile_taps5_place,eq_tile,cc95bc2,3_place,0.000,0.000,,,,4966.87,39231,,TAPS 5 trial; 58% utilization; ideal clock at SS
tile_taps3_place,eq_tile,0b4c44a,3_place,0.000 (worst slack +0.073),0.000,+0.003,,,3251.43,25465,35.7,TAPS 3; 86.6 x 64.8 um core; ideal clock at SS; SLVT over the 28% cap
tile_ci_place,eq_tile,be13dc6,3_place,0.000 (worst slack +0.072),0.000,+0.005,,,3261.01,25547,0.0,synthesis on LVT and RVT; repair may take SLVT; CI clean-clone run
