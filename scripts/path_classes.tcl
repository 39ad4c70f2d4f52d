# Inputs: LAYOUT, SDC, LIBS (one corner), REPORT; optional SPEF (else
# placement estimates), CLOCK_TREE_BUILT, RUN, LIMIT and SLACK_MAX (ns).
foreach name {LAYOUT SDC LIBS REPORT} {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    puts "FAIL inputs: $name is not given"
    exit 1
  }
}
set run [expr { [info exists ::env(RUN)] ? $::env(RUN) : "unnamed" }]
set limit [expr { [info exists ::env(LIMIT)] ? $::env(LIMIT) : 20000 }]
set slack_max [expr { [info exists ::env(SLACK_MAX)] ? $::env(SLACK_MAX) : 0.0 }]

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(LAYOUT)
set tree_built [expr { [info exists ::env(CLOCK_TREE_BUILT)] && $::env(CLOCK_TREE_BUILT) }]
set ::clock_tree_built $tree_built
read_sdc $::env(SDC)
if { $tree_built } {
  set_propagated_clock [all_clocks]
}
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
if { [info exists ::env(SPEF)] && $::env(SPEF) != "" } {
  read_spef $::env(SPEF)
  set wires "routed parasitics $::env(SPEF)"
} else {
  estimate_parasitics -placement
  set wires "placement estimates"
}

# CLASSES
# Each endpoint's worst path takes the first class whose rule matches
# "START -> END". A path that no rule names is counted under its end unit, so
# that no endpoint is left out.
set classes {
  {"SRAM read (clock to A_DOUT)"          {^\S+/u_macro/A_(CLK|DOUT\S*) -> }}
  {"SRAM address, data and enable setup"  { -> \S+/u_macro/A_\S+$}}
  {"clock gate enable"                    { -> \S+_gate/u_cell/GATE$}}
  {"output pad flops to forwarded clock"  { -> (outa|outb|status)_\S+$}}
  {"crossings and rst_n bounds"           {^(rst_n|u_core/u_in\d/\S*(write_gray|entry|byte10_toggle|locked_in|ack_in)|u_core/u_timebase/count_gray)}}
  {"ingest arbiter (s0 to s1)"            {^u_core/u_ingest/s0_\S+ -> u_core/u_ingest/s1_}}
  {"ingest free map and lowest free slot" {-> u_core/u_ingest/(allocate|allocate_slot|free_map)[\[$]}}
  {"ingest, other"                        {-> u_core/u_ingest/}}
  {"scheduler deadline search"            {-> u_core/u_sched/\S*(best|deadline)}}
  {"scheduler queue and slot fields"      {-> u_core/u_sched/\S*(head|tail|count|op_next|op_slot|desc_addr)[\[$]}}
  {"CRC"                                  {-> \S*crc\S*$}}
}

proc class_of { path } {
  foreach class $::classes {
    lassign $class name rule
    if { [regexp -- $rule $path] } {
      return $name
    }
  }
  if { [regexp { -> u_core/(u_[a-z_]+[0-9]*)/} $path -> unit] } {
    return "other, ending in $unit"
  }
  return "other"
}

set ends [find_timing_paths -path_delay max -group_path_count $limit -endpoint_path_count 1 \
  -slack_max $slack_max -sort_by_slack]
array set count {}
array set worst {}
array set example {}
set total 0
foreach path_end $ends {
  set start [get_full_name [get_property $path_end startpoint]]
  set end [get_full_name [get_property $path_end endpoint]]
  set slack [get_property $path_end slack]
  set class [class_of "$start -> $end"]
  if { ![info exists count($class)] } {
    set count($class) 0
    set worst($class) $slack
    set example($class) "$start -> $end"
  }
  incr count($class)
  if { $slack < $worst($class) } {
    set worst($class) $slack
    set example($class) "$start -> $end"
  }
  incr total
}

set report [open $::env(REPORT) w]
puts $report "run $run"
puts $report "layout $::env(LAYOUT)"
puts $report "sdc $::env(SDC)"
puts $report "wires $wires, clock tree built $tree_built"
puts $report "setup endpoints below $slack_max ns: $total (read at most $limit)"
puts $report ""
puts $report [format "%-42s %8s %10s  %s" class endpoints "worst ns" "worst path"]
foreach class [lsort -command { apply {{a b} { expr { $::worst($a) < $::worst($b) ? -1 : 1 } }} } [array names count]] {
  puts $report [format "%-42s %8d %10.3f  %s" $class $count($class) $worst($class) $example($class)]
}
close $report
puts "path classes: $total endpoints below $slack_max ns, table in $::env(REPORT)"
if { $total >= $limit } {
  puts "FAIL limit: $limit endpoints read, more may fail"
  exit 1
}
