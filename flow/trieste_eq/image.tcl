# Layout picture for the run records: IMAGE_ODB in, IMAGE_PNG out, 800 px
# wide. Supply nets are hidden so that cells, macros, pins and the notch show.
read_db $::env(IMAGE_ODB)
save_image -width 800 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(IMAGE_PNG)
