# TILE VIEW AT HOLD
# The tile's fast view builds every arc from the late analysis, so a path
# out of a tile reads later with the view than flat timing of both levels
# does: on run top_fix the worst flat FF func hold path, out of g_tile[2]
# into u_output, read -4.7 ps flat where the flow's repair, timing it with
# the view, had left every endpoint at +8.0 ps or more, and the earlier
# study of such a path put 7.4 to 8.2 ps of the gap in the view's late
# arcs (runs/tile_model_hold_gap.txt). The flow's repairs therefore time
# the tiles' arcs 12% early instead of the constraints' 5%, about 12 ps on
# a tile's 170 ps from clock pin to output. Sign-off and the flow's final
# report read the project's constraints alone.
proc tile_view_hold_derate { } {
  set_timing_derate -early -cell_delay 0.88 [get_lib_cells */eq_tile]
}
