source [file join [file dirname [info script]] views.tcl]
read_def $::env(PLACED_DEF)

# Cells and macros only: the grid and fill would hide the floorplan.
save_image -width 600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} -display_option {Misc/Instances/Names false} \
  $::env(PICTURE)
