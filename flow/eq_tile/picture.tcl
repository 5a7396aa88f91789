# LAYOUT PICTURE
# The scripted datapath registers are highlighted over the placement.
read_db $::env(PICTURE_ODB)

proc draw_picture {} {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Misc/Highlight selected" visible true
  foreach inst [[ord::get_db_block] getInsts] {
    if {[odb::dbIntProperty_find $inst slot_x] ne "NULL"} {
      gui::highlight_inst [$inst getName] 1
    }
  }
  save_image -width 800 $::env(PICTURE_FILE)
}

gui::show draw_picture false
