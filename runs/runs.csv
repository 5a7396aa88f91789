run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,slvt_pct,commit,notes
tile_taps5_place,eq_tile,3_place,0.000,0.000,,,,4966.87,39231,,cc95bc2,TAPS 5 trial; 58% utilization; ideal clock at SS
tile_taps3_place,eq_tile,3_place,0.000 (worst slack +0.073),0.000,+0.003,,,3251.43,25465,35.7,0b4c44a,TAPS 3; 86.6 x 64.8 um core; ideal clock at SS; SLVT over the 28% cap
tile_ci_place,eq_tile,3_place,0.000 (worst slack +0.072),0.000,+0.005,,,3261.01,25547,0.0,be13dc6,synthesis on LVT and RVT; repair may take SLVT; CI clean-clone run
tile_first_synthesis,eq_tile,synth,,,,,,4497.5,36781,,RTL before cc95bc2 (TAPS=5),2683 flops and 129 clock gates; all three flavours mapped
tile_first_synthesis,eq_tile,place,0.0206,0.00,,,,4650.8,36302,,RTL before cc95bc2 (TAPS=5),worst slack at the slow corner with ideal clocks; core 103.8 x 77.8 um; SLVT 27.5%
tile_synthesis_vt_all,eq_tile,place,0.0733,0.00,,,,3201.0,24030,,cf3d14e (TAPS=3) with flow uncommitted,SLVT 35.7% from synthesis; core 86.6 x 64.8 um
tile_synthesis_vt,eq_tile,synth,,,,,,3106.1,24624,,0b4c44a (TAPS=3),synthesis on LVT and RVT; 2161 flops and 80 clock gates
tile_synthesis_vt,eq_tile,place,0.0725,0.00,,,,3210.5,24112,,0b4c44a (TAPS=3),SLVT 0.0%; worst internal path +0.1092 ns; floorplan check and signoff --early passed
tile_synthesis_vt,eq_tile,cts,0.0627,0.00,0.0145,,,3531.3,26516,,0b4c44a (TAPS=3),after post-tree repair; 1885 hold buffers; SLVT 0.2%
tile_route_grid,eq_tile,grt,0.0286,0.00,,0,,,,,0b4c44a (TAPS=3),no overflow; 78 hold buffers at global route
tile_route_grid,eq_tile,final,0.0619,0.00,0.0069,0,0,3537.0,26594,,0b4c44a (TAPS=3),VDD drop 1.31% in the flow analysis against 0.4%; straps moved to a 2.7 um pitch
tile_route_grid_2p7,eq_tile,place,0.0737,0.00,,,,3211.0,24124,,0b4c44a with straps at a 2.7 um pitch,floorplan check and signoff --early passed
tile_route_grid_2p7,eq_tile,grt,0.0093,0.00,,0,,,,,0b4c44a with straps at a 2.7 um pitch,no overflow; 58 hold buffers at global route
tile_route_grid_2p7,eq_tile,final,0.0431,0.00,0.0102,0,0,3531.0,26516,,0b4c44a with straps at a 2.7 um pitch,VDD drop 0.51% and VSS 0.59% in the flow analysis against 0.4%; views written
tile_route_1p35,eq_tile,place,0.0586,0.00,,,,,,,765e403 (straps at 1.35 um),floorplan check passed
tile_route_1p35,eq_tile,grt,0.0106,0.00,,0,,,,,765e403 (straps at 1.35 um),no overflow; 87 hold buffers at global route
tile_route_1p35,eq_tile,final,0.0334,0.00,0.0104,0,0,3595.0,26681,0.2,765e403 (straps at 1.35 um),VDD drop 0.39% and VSS 0.36% in the flow analysis; detailed route 82 min on 8 threads; views written
top_scan_swap,trieste_eq,floorplan,,,,,,,,,tree before cf3d14e (TAPS=5) with top flow uncommitted,scan swap in the floorplan step emptied 10 of 14 crossing exceptions; swap moved to after synthesis
top_floorplan,trieste_eq,floorplan,,,,,,,,,dc66380 with top flow uncommitted,early tile abstract 88.778 x 67.124 um (TAPS=3); die 431.136 x 259.470 um; notch 27.3%; channels 10.15 um; 56 bump sites
top_place,trieste_eq,place,0.0000 (worst slack +0.0418),0.0000,-0.0139,0,,52048,8932,,dc66380 with top flow uncommitted,area is the design area with macros; func mode at SS with 5% derates and ideal clocks; hold before the tree; global route without tree 393585 um; SLVT 13.8%; signoff --early PARTIAL
top_place_feeders,trieste_eq,place,0.0000 (worst slack +0.0418),0.0000,-0.0139,,,52189,9401,,be13dc6 with top flow uncommitted,feeder flops moved under their tiles: worst slack into a tile pin +0.0905 against +0.1891 without; 448575 um; move dropped
top_cts,trieste_eq,cts,,,-0.099968,,,,,,ac2cf7d with top flow uncommitted,stopped with RSZ-0060 after 3516 hold buffers; clk skew 381.66 ps between the macro and register trees
top_cts_balanced,trieste_eq,place,0.0555,0.00,,,,,,,3317dbb,flow mode with the scan controls on the shift period; routed tile views; floorplan check passed; signoff --early
top_cts_balanced,trieste_eq,cts,0.0148,0.00,0.0136,,,,,,3317dbb,own branch balance: clk driver means 509 to 551 ps; tile registers 523.6 ps; 3988 hold buffers; global route stopped at DRT-0073 on a turned coefficient SRAM
top_sram_r0,trieste_eq,place,0.0567,0.00,,,,,,,82e9089,coefficient SRAMs R0 and MY; floorplan check passed
top_sram_r0,trieste_eq,cts,0.0059,0.00,0.0129,,,,,,82e9089,3898 hold buffers; clk driver means 509 to 604 ps
top_sram_r0,trieste_eq,route,,,,0,,,,,82e9089,global route without overflow; detailed route stopped with DRT-0255 at the capture SRAM pins (off the M4 tracks)
top_sram_tracks,trieste_eq,place,0.0575,0.00,,,,,,,0a94872,SRAM origins on the M4 track grid; floorplan check passed
top_sram_tracks,trieste_eq,cts,0.0211,0.00,0.0140,,,,,,0a94872,3900 hold buffers; clk driver means 508 to 586 ps; tile registers at 523.3 ps
top_sram_tracks,trieste_eq,grt,,,,0,,,,,0a94872,no overflow; 301 hold buffers at global route
top_sram_tracks,trieste_eq,final,0.0453,0.00,-0.0182,0,0,52580.8,14518,8.9,0a94872,flow report; worst hold scan_in[6] to g_tile[3]; 18 slew violations; area is the design area with macros
top_rails,trieste_eq,place,0.0573,0.00,,,,,,,aa6627c,rows short of the notch; SRAM grid halo 0.5 um; checkerboard bumps; rail check passes
top_rails,trieste_eq,cts,0.0170,0.00,0.0134,,,,,,aa6627c,4376 hold buffers; clk driver means 508 to 597 ps; 888 BUFx4 at driver inputs and 71 BUFx12f among registers
top_rails,trieste_eq,grt,0.0116,0.00,0.0147,0,,,,,aa6627c,no overflow; 378 hold buffers at global route
top_rails,trieste_eq,final,0.0496,0.00,-0.0126,0,0,,,,aa6627c,flow report before the ECO; IR 1.37%/1.17% at sign-off; 10 slew pins; clock slew 173 ps on 91 pins
top_leaf,trieste_eq,place,0.0553,0.00,,,,,8958,13.79,7b27aa3,four-cut M5 to M8 via stacks; floorplan check passes
top_leaf,trieste_eq,cts,0.0254,0.00,0.0126,,,,14857,8.75,06345ec,20 leaf drivers moved with 23 repeaters; 4502 hold buffers; clk driver means 508 to 625 ps
top_leaf,trieste_eq,grt,0.0042,0.00,0.0150,0,,,,,06345ec,no overflow; 534 hold buffers at global route
top_leaf,trieste_eq,final,0.0762,0.00,-0.0080,0,0,52670,15425,8.38,06345ec,flow report before the ECO; sign-off hold -5.4 ps FF on 1 endpoint; 11 slew pins; clock slew 73.2 ps on 5 pins; IR 1.86%/1.64%
top_split,trieste_eq,cts,0.0257,0.00,0.0137,,,,16102,8.09,4b2b0b6,SRAM clock pins on copies of leaf buffers; 11 leaves cut in two; 255 slow-driver buffers; 5469 hold buffers (20 ps margin); clk driver means 508 to 630 ps
top_split,trieste_eq,grt,0.0066,0.00,0.0151,0,,,,,4b2b0b6,no overflow; 23 slew buffers and 292 hold buffers at global route
top_split,trieste_eq,final,0.1078,0.00,-0.0056,0,0,52757,16417,7.94,4b2b0b6,routed in 2 h 53 min; sign-off (slack clocks electrical ir only) hold -5.6 ps FF on 1 endpoint; 1 slew pin 321 ps; clock slew 45.8 ps passes; IR 1.86%/1.64%; ECO stopped in its detailed route
top_eco,trieste_eq,final,0.1078,0.00,0.0051,0,0,52759,16432,7.93,919cf2b,route repeated top_split (2 h 48 min); ECO in the route session: 1 slew and 14 hold buffers rerouted to 0 violations in 57 min; SIGNOFF PASS (30 checks); IR 1.86%/1.64%; own checks 23 of 23
top_restitch,trieste_eq,grt,0.0261,0.00,0.0149,0,,,14058,,9a25c97,trial on top_split's placement: stitch by leaf 15 ps margin and late branches moved up; 2029 hold buffers after the tree (4990 on top_split)
tile_fit,eq_tile,final,0.0134,0.00,0.0114,0,0,3520.31,26232,0.19,9a25c97,empty build folder; 852 hold buffers after the tree (1845); detailed route 45 min 33 s on 14 threads; sign-off passes but the record (re-recorded); clock spread 87.8 ps at SS against 80 (own check miss)
clean_signoff,eq_tile,final,0.0134,0.00,0.0125,0,0,3520.31,26232,0.19,0180804,make signoff in a clean clone; tile-views 33 min 32 s; DRT 21 min 21 s on 14 threads; SIGNOFF PASS 28 checks; own checks 20 of 23 (clock spread 87.8 ps SS)
clean_signoff,trieste_eq,final,-0.0067,,0.0114,0,0,,13824,,0180804,make signoff in a clean clone; top 2 h 7 min (DRT 57 min + ECO 49 min on 14 threads); 1762 hold buffers after the tree; SIGNOFF FAIL: restitch moved read_q[29] logic (equiv rtl gatesim power ir); 3 slew pins; setup -17.9 ps scan_out[12]; hold -1.5 ps FF in_data; bump file stale
tile_balance,eq_tile,final,0.0223,0.00,,0,0,,26337,0.19,7abfbdc,clean_signoff placement; leaf drivers balanced to the 90th percentile; clock spread 72.8 ps SS and 46.2 ps FF routed; 144 balance buffers; no sign-off run
top_fix,trieste_eq,final,0.0191,,0.0080,0,0,,13898,9.27,465ffcb,top from the tree on with restitch/ECO/constraint fixes on clean_signoff's tile and placement; ECO 281 cells; sign-off 27 passed; fails 1 slew pin (327 ps) and clk port skew 52.4 ps; levels failed on a missing tile report (passes with it); own checks 23 of 31 (clock); flat FF func hold -4.7 ps
top_grt_balance,trieste_eq,5_1_grt,0.0112,0.00,0.0128,0,,,13977,,5242057,trial 2 of runs/top_grt_balance.rst on top_fix's tile and placement: tree balanced again on global routes (260 buffers; drivers 585 to 647 ps on global-route estimates); 256 hold buffers at global route; not routed
clean_grt,eq_tile,final,0.0217,0.00,0.0124,0,0,3507.5,26337,0.19,5242057,make signoff in a clean clone; tile-views 49 min beside CI; own checks 23 of 23 (clock spread 72.8 ps SS / 46.2 ps FF); SIGNOFF FAIL on electrical (31 slew pins of one 120-load net; up to 353 ps) and record (15.393 mW against 15.075)
clean_grt,trieste_eq,final,0.0690,,0.0091,0,0,,14312,,5242057,make signoff in a clean clone; top 2 h 56 min (first DRT 63 min + ECO session 88 min on 14 threads beside trials); tree balanced again on global routes (217 buffers); 82 hold buffers at global route; sign-off: port skew and signal slew fixed; electrical fails on 3 to 4 clock pins of one stock-tree branch (344 ps)
tile_eco,eq_tile,final,0.0231,0.00,0.0117,0,0,3509.0,,0.19,c8a437e,"clean_grt's tile from its global route with the tile ECO (6 threads); ECO split 2 nets and 4 repair buffers, 7 cells; sign-off 27 passed, only record fails (15.394 mW)"
top_far_split,trieste_eq,5_1_grt,0.0353,0.00,0.0147,0,,,,,3ed7bd5,"clean_grt's tile and placement; far clock loads split at the tree stage (8 nets); no clock pin over 200 ps on global routes (worst 167 ps; clean_grt 21 pins, worst 407 ps); 577 hold buffers at global route; not routed"
top_pin_grt,trieste_eq,5_1_grt,0.0040,0.00,0.0149,0,,,22002,,444224a,clean_grt's floorplan and tile with the tile views of 444224a (320 ps max_transition on tile data inputs; setup views at a 320 ps edge); 8 threads; no slew violation at global route; not routed
clean_pin,eq_tile,final,0.0231,0.00,0.0117,0,0,3509.0,26344,0.19,e34c20b,make signoff in a clean clone; tile-views 67 min beside CI; repeats trial tile_eco (7 ECO cells); own checks 23 of 23 (clock spread 71.4 ps SS / 45.2 ps FF); SIGNOFF PASS (28 checks)
clean_pin,trieste_eq,final,0.0359,,0.0090,0,0,,14139,9.21,e34c20b,"make signoff in a clean clone; top 2 h 23 min (first DRT 55 min + ECO reroute 57 min on 14 threads); 8 far clock loads split; ECO 147 cells (tile-pin slews); 1,873 hold buffers routed (1,116 on in_data); sign-off 29 passed, clocks fails on port skew 50.05 ps (1 of 329 registers); flat timing passes; own checks 24 of 31 (clk spread 155/181 ps, insertion 605/469 ps)"
clean_skew,eq_tile,final,0.0231,0.00,0.0117,0,0,3509.0,26344,0.19,2396cc2,make signoff in a clean clone; tile layout 71 min beside CI; the same DEF as clean_pin; own checks 23 of 23; SIGNOFF PASS (28 checks)
clean_skew,trieste_eq,final,0.0361,,0.0090,0,0,,14140,9.21,2396cc2,make signoff in a clean clone; top 2 h 04 min (first DRT 53 min + ECO reroute 43 min on 14 threads); ECO clock step delays clkbuf_leaf_13_clk (one BUFx4); ECO 148 cells; port-register skew 38.1 ps at SS; SIGNOFF PASS (31 checks; setup +65.4 ps hold +9.0 ps); flat timing passes; own checks 24 of 31 in the run and 26 of 31 with each corner alone (clk spread 151/118 ps; insertion 604 ps at SS)
clean_trim,eq_tile,final,0.0231,0.00,0.0117,0,0,3509.0,26344,0.19,bc11233,make signoff in a clean clone; tile layout 67 min beside CI; the same DEF as clean_skew; own checks 23 of 23; SIGNOFF PASS (28 checks)
clean_trim,trieste_eq,5_2_route,,,,,,,,,bc11233,make signoff in a clean clone; first DRT as clean_skew (5284/761/495/18/0; 61 min beside CI); ECO: leaf_13 buffer and one balance buffer removed and 34 clock flavour swaps (clk spread 155.2/121.3 -> 105.0/85.0 ps SS/FF on the ECO's extraction); the ECO's second detailed route stopped with a segmentation fault in pin access; no top layout; trim off from 16cc6dd
top_hold_once,trieste_eq,5_1_grt,,,0.0146,0,,,21201,,e407a10,tree and global route from clean_trim's placement with hold repaired only after the balance on global routes; 2747 hold buffers after global route against 3159 (clean_trim); in_data 1196 against 1116; setup +13.5 ps hold +14.6 ps on the estimate; global-route stage 27 min against 14
clean_hold,eq_tile,final,0.0231,0.00,0.0117,0,0,3509.0,26344,0.19,e407a10,make signoff in a clean clone; tile layout 75 min beside CI; the same DEF as clean_skew; own checks 23 of 23; SIGNOFF PASS (28 checks)
clean_hold,trieste_eq,final,0.0474,,0.0129,0,0,,,,e407a10,make signoff in a clean clone; hold repaired once after the balance on global routes: 0 / 2747 / 2879 hold buffers (tree / global route / routed); top layout 2 h 37 min (global route 25 min; first DRT 1 h 19 min 5200/788/463/20/2/2/0; ECO 155 cells; ECO reroute 36 min); clk spread 148.1/107.9 ps; sign-off FAIL electrical: g_tile[3].u_tile/win_y[16] slew 333.9 ps against 320 ps after the ECO (263.4 ps before it)
clean_eco,eq_tile,final,0.0215,,0.0121,0,,3509,,,d36ed33,make signoff in a clean clone; ECO with a second read after its reroute and the don't-use list; tile ECO 7 cells and round 1 met every limit; SIGNOFF FAIL on routing (Min_Area M2 8089 and others)/drc/lvs: the extraction after the last reroute rewrote the routed wires; run stopped in the top's global route
clean_eco2,eq_tile,final,0.0217,0.00,0.0123,0,0,3509,,,1c5245b,make signoff JOBS=8 in a clean clone; ECO reads its reroute again (round 1 met every limit) and sets the don't-use list; extraction in a session of its own; tile layout 73 min; own checks 23 of 23; SIGNOFF PASS (28 checks)
clean_eco2,trieste_eq,final,0.0730,,0.0078,0,0,,,,1c5245b,"make signoff JOBS=8 in a clean clone; top layout 3 h 17 min (global route 32 min; route stage 2 h 24 min with the ECO: first DRT about 90 min 5286/929/504/51/2/0; ECO 70 cells in one round; reroute from 1143 violations); 0 / 2828 / 2870 hold buffers; clk spread 143.4/98.4 ps; insertion 602.64 ps at SS; SIGNOFF PASS (31 checks)"
clean_reset,eq_tile,final,0.0217,0.00,0.0123,0,0,3509,,,3bc9034,"make signoff JOBS=8 in a clean clone of 3bc9034 (the crossing mend, top RTL only); tile layout 47 min; the figures of clean_eco2's tile; own checks 23 of 23; SIGNOFF PASS (28 checks)"
clean_reset,trieste_eq,final,0.0053,,0.0090,0,0,,14325,8.98,3bc9034,"make signoff JOBS=8 in a clean clone of 3bc9034, moved to 383bd61 (bench and documents) before the top's sign-off; top layout 2 h 48 min (global route 22 min; route stage 2 h 12 min: first DRT 5661/861/532/30/1/0; ECO 163 cells in one round, 17 wire splits; reroute from 1947 violations); 0 / 3102 / 3231 hold buffers; clk spread 158.3/94.2 ps; insertion 607.52 ps at SS; sign-off 30 of 31 (record: setup slack +5.3 ps against the recorded +66.0 ps)"
eco_crossing,eq_tile,final,0.0217,0.00,0.0123,0,0,3509,26344,0.19,7a35dfe,"the tile build of run clean_reset, whose stages make found up to date in make signoff JOBS=8 of 7a35dfe; own checks 23 of 23; SIGNOFF PASS (28 checks)"
eco_crossing,trieste_eq,final,0.0730,,0.0078,0,0,1875.21,13958,9.31,7a35dfe,"make top of d70ec10 (frozen top, 2 h 40 min on 14 threads; routed database identical to clean_eco2's), make top-eco of 70a2659 (crossing reset ECO: 2 tie cells, 3 nets, every other wire held; 5.5 min), make signoff JOBS=8 of 7a35dfe with both up to date; frozen top SIGNOFF PASS (31); top with the ECO SIGNOFF PASS (31 with [frozen]); clk spread 143.40/98.41 ps, insertion 602.64 ps, 2,870 hold buffers"
