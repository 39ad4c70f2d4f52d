foreach name {ECO_START ECO_PATCH ECO_RESULT ECO_REPORTS ECO_THREADS} {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    puts "FAIL eco: $name is not given"
    exit 1
  }
}
set_thread_count $::env(ECO_THREADS)
read_db $::env(ECO_START)
set block [ord::get_db_block]

# GLOBAL ROUTE SETTINGS
# The same layers and capacities as the routed release, so that the new
# guides follow its rules.
set_global_routing_layer_adjustment Metal2 0.25
set_global_routing_layer_adjustment Metal3 0.25
set_global_routing_layer_adjustment Metal4 0.10
set_global_routing_layer_adjustment Metal5 0.10
set_routing_layers -signal Metal2-Metal5
global_route -start_incremental

# PATCH
# Each pin must be on the net that the list names before it moves. Spare
# cells and their tie nets are dont_touch, which is lifted for the move and
# set again after it.
set patch [open $::env(ECO_PATCH)]
gets $patch header
if { $header != "instance,pin,from_net,to_net,function" } {
  puts "FAIL eco: $::env(ECO_PATCH) does not start with the expected header"
  exit 1
}
set touched {}
set moved 0
while { [gets $patch line] >= 0 } {
  if { $line == "" } {
    continue
  }
  lassign [split $line ,] inst_name pin_name from_name to_name
  set inst [$block findInst $inst_name]
  if { $inst == "NULL" } {
    puts "FAIL eco: no instance $inst_name"
    exit 1
  }
  set iterm [$inst findITerm $pin_name]
  if { $iterm == "NULL" } {
    puts "FAIL eco: no pin $inst_name/$pin_name"
    exit 1
  }
  set net [$iterm getNet]
  set net_name [expr { $net == "NULL" ? "" : [string map {\\ ""} [$net getName]] }]
  if { $net_name != $from_name } {
    puts "FAIL eco: $inst_name/$pin_name is on '$net_name', the list says '$from_name'"
    exit 1
  }
  set target [$block findNet $to_name]
  if { $target == "NULL" } {
    set target [odb::dbNet_create $block $to_name]
    puts "eco: new net $to_name"
  }
  set inst_kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  foreach other [list $net $target] {
    if { $other != "NULL" } {
      set kept($other) [$other isDoNotTouch]
      $other setDoNotTouch 0
    }
  }
  if { $net != "NULL" } {
    $iterm disconnect
    lappend touched $net
  }
  $iterm connect $target
  lappend touched $target
  foreach other [list $net $target] {
    if { $other != "NULL" } {
      $other setDoNotTouch $kept($other)
    }
  }
  $inst setDoNotTouch $inst_kept
  puts "eco: $inst_name/$pin_name $from_name -> $to_name"
  incr moved
}
close $patch

# WIRES OF TOUCHED NETS
set rerouted {}
foreach net [lsort -unique $touched] {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
  lappend rerouted [$net getName]
}
puts "eco: $moved pins moved, [llength $rerouted] nets to route: [join $rerouted {, }]"

global_route -end_incremental -congestion_report_file $::env(ECO_REPORTS)/eco_congestion.rpt

# DETAILED ROUTE
detailed_route -output_drc $::env(ECO_REPORTS)/eco_route_drc.rpt \
  -bottom_routing_layer Metal2 -top_routing_layer Metal5 -verbose 1

# ANTENNAS
# A diode would be a new cell, so any violation stops the change.
set violations [check_antennas -report_file $::env(ECO_REPORTS)/eco_antenna.rpt]
if { $violations } {
  puts "FAIL eco: $violations antenna violations after routing"
  exit 1
}

write_db $::env(ECO_RESULT)
puts "eco: wrote $::env(ECO_RESULT)"
