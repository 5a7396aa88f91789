# Layout picture for the run records: IMAGE_ODB in, IMAGE_PNG out. Supply
# nets are hidden so that macros, pins and the notch show. With
# IMAGE_RESOLUTION (um a pixel) the picture is drawn finer and without
# signal wires, for the placed cells to show.
read_db $::env(IMAGE_ODB)
set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false}]
if { [info exists ::env(IMAGE_RESOLUTION)] } {
  lappend options -resolution $::env(IMAGE_RESOLUTION) \
    -display_option {Nets/Signal false} -display_option {Nets/Clock false}
} else {
  lappend options -width 800
}
save_image {*}$options $::env(IMAGE_PNG)
