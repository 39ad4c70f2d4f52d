# Inputs: LAYOUT, SDC, LIBS (one corner), REPORT; optional CORNER (slow or
# fast, default slow), DELAY (max for setup, min for hold), SPEF (else
# estimates from ESTIMATE, placement or global_routing), CLOCK_TREE_BUILT,
# SIGNOFF (the sign-off command's endpoint list of the same mode and corner),
# RUN, LIMIT and SLACK_MAX (ns).
foreach name {LAYOUT SDC LIBS REPORT} {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    puts "FAIL inputs: $name is not given"
    exit 1
  }
}
proc setting { name default } {
  if { [info exists ::env($name)] && $::env($name) != "" } {
    return $::env($name)
  }
  return $default
}
set run [setting RUN unnamed]
set limit [setting LIMIT 20000]
set slack_max [setting SLACK_MAX 0.0]
set corner [setting CORNER slow]
set delay [setting DELAY max]
set estimate [setting ESTIMATE placement]
set signoff [setting SIGNOFF ""]
if { $delay ni {max min} || $estimate ni {placement global_routing} } {
  puts "FAIL inputs: DELAY $delay or ESTIMATE $estimate is not known"
  exit 1
}
if { $signoff != "" && ![file readable $signoff] } {
  puts "FAIL inputs: no sign-off endpoint list at $signoff"
  exit 1
}

define_corners $corner
foreach lib $::env(LIBS) {
  read_liberty -corner $corner $lib
}
read_db $::env(LAYOUT)
set tree_built [expr { [info exists ::env(CLOCK_TREE_BUILT)] && $::env(CLOCK_TREE_BUILT) }]
set ::clock_tree_built $tree_built
read_sdc $::env(SDC)
if { $tree_built } {
  set_propagated_clock [all_clocks]
}

# WIRES
# Estimates take the flow's corner wire values, and a routed layout the
# extraction of that corner.
set ::env(CORNERS) $corner
source [file join [file dirname [info script]] .. flow corner_rc.tcl]
if { [info exists ::env(SPEF)] && $::env(SPEF) != "" } {
  read_spef $::env(SPEF)
  set wires "routed parasitics $::env(SPEF)"
} else {
  estimate_parasitics -$estimate
  set wires "$estimate estimates at the $corner corner's scale"
}

# CLASSES
# Each endpoint's worst path takes the first class whose rule matches
# "START -> END". A path that no rule names is counted under its end unit, so
# that no endpoint is left out. The 1024x64 reads are found by master.
set wide {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match RM_IHPSG13_1P_1024x64_* [[$inst getMaster] getName]] } {
    lappend wide [regsub -all {\W} [string map {\\ {}} [$inst getName]] {\\&}]
  }
}
set classes {}
if { [llength $wide] } {
  lappend classes [list "1024x64 read (A_DOUT to read register)" "^([join $wide |])/A_(CLK|DOUT\\S*) -> "]
}
lappend classes \
  {"SRAM read (clock to A_DOUT)"          {^\S+/u_macro/A_(CLK|DOUT\S*) -> }} \
  {"SRAM address, data and enable"        { -> \S+/u_macro/A_\S+$}} \
  {"scan enable (scan_en to SCE)"         {^scan_en -> \S+/SCE$}} \
  {"clock gate enable"                    { -> \S+_gate/u_cell/GATE$}} \
  {"output pad flops to forwarded clock"  { -> (outa|outb|status)_\S+$}} \
  {"crossings and rst_n bounds"           {^(rst_n|u_core/u_in\d/\S*(write_gray|entry|byte10_toggle|locked_in|ack_in)|u_core/u_timebase/count_gray)}} \
  {"ingest arbiter (s0 to s1)"            {^u_core/u_ingest/s0_\S+ -> u_core/u_ingest/s1_}} \
  {"ingest free map and lowest free slot" {-> u_core/u_ingest/(allocate|allocate_slot|free_map)[\[$]}} \
  {"ingest, other"                        {-> u_core/u_ingest/}} \
  {"scheduler deadline search"            {-> u_core/u_sched/\S*(best|deadline)}} \
  {"scheduler queue and slot fields"      {-> u_core/u_sched/\S*(head|tail|count|op_next|op_slot|desc_addr)[\[$]}} \
  {"CRC"                                  {-> \S*crc\S*$}}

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

# Tallies one endpoint under its class, in the flow's or sign-off's column.
proc tally { side start end slack } {
  set class [class_of "$start -> $end"]
  set key [list $side $class]
  lappend ::names $class
  if { ![info exists ::count($key)] } {
    set ::count($key) 0
    set ::worst($key) $slack
    set ::example($key) "$start -> $end"
  }
  if { $slack < $::slack_max } {
    incr ::count($key)
  }
  if { $slack < $::worst($key) } {
    set ::worst($key) $slack
    set ::example($key) "$start -> $end"
  }
}

# FLOW
set names {}
set total 0
foreach path_end [find_timing_paths -path_delay $delay -group_path_count $limit -endpoint_path_count 1 \
    -slack_max $slack_max -sort_by_slack] {
  set start [get_full_name [get_property $path_end startpoint]]
  set end [get_full_name [get_property $path_end endpoint]]
  tally flow $start $end [get_property $path_end slack]
  incr total
}

# SIGN-OFF
# The endpoint list holds one line for each checked endpoint: slack, the
# check's side, its kind, the endpoint and its startpoint. Its worst of each
# class is kept whatever the bar, and only its endpoints below the bar are
# counted.
set signoff_total 0
if { $signoff != "" } {
  set file [open $signoff]
  while { [gets $file line] >= 0 } {
    set fields [split $line "\t"]
    if { [lindex $fields 0] != "slack" || [lindex $fields 1] != $delay } {
      continue
    }
    lassign [lrange $fields 4 6] slack end start
    tally signoff $start $end $slack
    if { $slack < $slack_max } {
      incr signoff_total
    }
  }
  close $file
}

# REPORT
proc cell { side class } {
  set key [list $side $class]
  if { ![info exists ::worst($key)] } {
    return [format "%8s %10s" 0 "above bar"]
  }
  return [format "%8d %10.3f" $::count($key) $::worst($key)]
}
set check [expr { $delay == "max" ? "setup" : "hold" }]
set report [open $::env(REPORT) w]
puts $report "run $run"
puts $report "layout $::env(LAYOUT)"
puts $report "sdc $::env(SDC)"
puts $report "$check at the $corner corner, wires $wires, clock tree built $tree_built"
puts $report "flow: $total endpoints below $slack_max ns (read at most $limit)"
if { $signoff != "" } {
  puts $report "sign-off: $signoff_total endpoints below $slack_max ns in $signoff"
}
puts $report ""
set order {}
foreach class [lsort -unique $names] {
  set key [list flow $class]
  if { ![info exists worst($key)] } {
    set key [list signoff $class]
  }
  lappend order [list $class $worst($key)]
}
set header [format "%-42s %8s %10s" class endpoints "worst ns"]
if { $signoff != "" } {
  append header [format " %8s %10s" endpoints "sign-off"]
}
puts $report "$header  worst path"
foreach item [lsort -real -index 1 $order] {
  set class [lindex $item 0]
  set line [format "%-42s %s" $class [cell flow $class]]
  if { $signoff != "" } {
    append line " [cell signoff $class]"
  }
  set key [list flow $class]
  if { ![info exists example($key)] } {
    set key [list signoff $class]
  }
  puts $report "$line  $example($key)"
}
close $report
puts "path classes: $total endpoints below $slack_max ns, table in $::env(REPORT)"
if { $total >= $limit } {
  puts "FAIL limit: $limit endpoints read, more may fail"
  exit 1
}
