foreach name {LAYOUT SDC LIBS SPEF CORNER} {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    puts "FAIL inputs: $name is not given"
    exit 1
  }
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(LAYOUT)
read_spef $::env(SPEF)

# EDGE AT THE PAD
# The edge goes on before the constraints are read, because the forwarded
# clocks' latency is found once, when they are created. An empty FALL or RISE
# keeps the driving cell's own edge.
set pad [get_pins u_pad_core_clk/u_cell/pad]
set p2c [get_pins u_pad_core_clk/u_cell/p2c]
set fall [expr { [info exists ::env(FALL)] ? $::env(FALL) : "" }]
set rise [expr { [info exists ::env(RISE)] ? $::env(RISE) : "" }]
if { $fall != "" } {
  set_assigned_transition -fall $fall $pad
}
if { $rise != "" } {
  set_assigned_transition -rise $rise $pad
}
set ::clock_tree_built 1
read_sdc $::env(SDC)

# OUTPUT SLACK
set outputs [get_ports {outa_data[*] outa_valid outa_sync status_* outb_data[*] outb_valid outb_sync}]
set hold [get_property [lindex [find_timing_paths -path_delay min -to $outputs -sort_by_slack] 0] slack]
set setup [get_property [lindex [find_timing_paths -path_delay max -to $outputs -sort_by_slack] 0] slack]
set fall_delay [expr { [get_property $p2c arrival_max_fall] - [get_property $pad arrival_max_fall] }]
puts [format "edge %s %s hold %.4f setup %.4f fall_slew %.3f fall_delay %.4f" $::env(CORNER) \
  [expr { $fall == "" ? "own" : $fall }] $hold $setup [get_property $pad slew_max_fall] $fall_delay]
