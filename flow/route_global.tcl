set block [ord::get_db_block]

# ROUTING TRACKS
# The platform's tracks on Metal1 to Metal5 miss the cells' pin grid. They are
# laid again at the site width (0.48 um) in x and at a ninth of the row height
# (0.42 um) in y, from the die's origin.
foreach grid [$block getTrackGrids] {
  if { [regexp {^Metal[1-5]$} [[$grid getTechLayer] getName]] } {
    odb::dbTrackGrid_destroy $grid
  }
}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}

# LAYER CAPACITY
# Metal2 and Metal3 carry the pin escapes and keep a quarter of their tracks
# back. A flat 0.3 on all four layers left about 80 gcell edges over capacity
# east of the packet buffer.
set_global_routing_layer_adjustment Metal2 0.25
set_global_routing_layer_adjustment Metal3 0.25
set_global_routing_layer_adjustment Metal4 0.10
set_global_routing_layer_adjustment Metal5 0.10
set_routing_layers -signal Metal2-Metal5

# SHIFT MODE
# The repairs after global routing time the shift constraints beside the
# functional ones at both corners, as the repair after the tree does, so that
# their buffers and sizes keep the hold checks between the clock trees.
set ::clock_tree_built 1
read_sdc -mode func $::env(ROUTE_FUNC_SDC)
read_sdc -mode shift $::env(ROUTE_SHIFT_SDC)
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
corner_wire_rc shift_slow slow
corner_wire_rc shift_fast fast
set_mode func
