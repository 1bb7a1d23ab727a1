source [file join [file dirname [info script]] setup.tcl]

read_physical
read_def $::env(PNR_PICTURE_DEF)

# Cells, macros, pins and blockages without the supply grid. The view settings need the window,
# which runs the drawing and then ends the session.
gui::show {
  gui::fit
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -resolution 1.0 $::env(PNR_PICTURE)
  exit
} false
