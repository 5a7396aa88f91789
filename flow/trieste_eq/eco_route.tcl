# ECO OF THE TOP
# The common ECO (flow/common/eco.tcl) after the top's detailed route. The
# flow's final report extracts the result again, and the extracted timing
# stage (final_timing.tcl) reads that extraction at both corners.
source [file dirname [info script]]/../common/eco.tcl
set eco_spef $::env(RESULTS_DIR)/5_2_route_eco.spef

# The resizer estimates the nets that it changes from placement; every other
# net keeps its extracted parasitics.
estimate_parasitics -placement
eco_extract $eco_spef

# The project's constraints are read again on the extracted tree, so that
# the ports count from the register that sign-off takes as the mean arrival
# and the 5% derates apply. With the constraints that the flow wrote, run
# clean_signoff read +13.5 ps of hold on in_data[149] at the fast corner,
# where sign-off read -1.5 ps, and -6.7 ps of setup where sign-off read
# -17.9 ps.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
source [file dirname [info script]]/tile_view.tcl
tile_view_hold_derate
set_propagated_clock [all_clocks]

# Hold is repaired to 13 ps: the tile's Liberty view reads its output arcs
# up to 8 ps later than the tile's own cells and wires do in flat timing.
eco_run 13
file delete -force $eco_spef
