foreach name {LAYOUT SDC SLOW_LIBS REPORT} {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    puts "FAIL inputs: $name is not given"
    exit 1
  }
}

# CORNERS
set corners slow
if { [info exists ::env(FAST_LIBS)] && $::env(FAST_LIBS) != "" } {
  set corners {slow fast}
}
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env([string toupper $corner]_LIBS) {
    read_liberty -corner $corner $lib
  }
}

# LAYOUT
if { [file extension $::env(LAYOUT)] == ".def" } {
  source [file join [file dirname [info script]] views.tcl]
  read_def $::env(LAYOUT)
} else {
  read_db $::env(LAYOUT)
}
set tree_built [expr { [info exists ::env(CLOCK_TREE_BUILT)] && $::env(CLOCK_TREE_BUILT) }]
set ::clock_tree_built $tree_built
read_sdc $::env(SDC)
if { $tree_built } {
  set_propagated_clock [all_clocks]
}
set ::env(CORNERS) $corners
source [file join [file dirname [info script]] .. flow corner_rc.tcl]
estimate_parasitics -placement

# PLACEMENT REPAIR
# On request the placed layout gets the setup repair that the flow runs after
# the clock tree, on placement estimates and ideal clocks, to show whether the
# logic depth leaves repair a reachable target.
if { [info exists ::env(REPAIR_SETUP)] && $::env(REPAIR_SETUP) } {
  repair_timing -setup -setup_margin 0
  estimate_parasitics -placement
}

# PATH GROUPS
# Paths into scan data inputs count only in shift, since functional mode holds
# scan_en low. They get a group of their own so that the functional figures
# leave them out.
set scan_inputs [get_pins -quiet -hierarchical */SCD]
if { [llength $scan_inputs] } {
  group_path -name scan_shift -to $scan_inputs
}
# The SRAMs count as registers of core_clk.
set core_registers [concat [all_registers -clock core_clk] \
  [get_cells -quiet -hierarchical -filter "ref_name =~ RM_IHPSG13_*"]]
group_path -name core_reg2reg -from $core_registers -to $core_registers

# REPORT
set report [open $::env(REPORT) w]
puts $report "layout $::env(LAYOUT)"
puts $report "sdc $::env(SDC)"
puts $report "clock tree built $tree_built"
close $report
foreach corner $corners {
  foreach delay {max min} {
    sta::redirect_file_append_begin $::env(REPORT)
    puts "\n#### $delay $corner"
    report_checks -path_delay $delay -corner $corner -group_path_count 3 -endpoint_path_count 1 \
      -fields {slew cap input_pins fanout} -digits 3
    sta::redirect_file_end
  }
}

# SUMMARY
# Worst slack of each group at each corner, read back from the paths above.
set paths [open $::env(REPORT)]
set section ""
array set worst {}
while { [gets $paths line] >= 0 } {
  if { [regexp {^#### (max|min) (\S+)} $line -> delay corner] } {
    set section "$delay $corner"
  } elseif { [regexp {^Path Group: (.+)$} $line -> group] } {
    set current $group
  } elseif { [regexp {^\s*(-?[\d.]+)\s+slack} $line -> slack] && [info exists current] } {
    set key [list {*}$section $current]
    if { ![info exists worst($key)] || $slack < $worst($key) } {
      set worst($key) $slack
    }
    unset current
  }
}
close $paths
set summary [open $::env(REPORT).summary w]
puts $summary [format "%-6s %-6s %-28s %10s" check corner group slack_ns]
foreach key [lsort [array names worst]] {
  lassign $key delay corner group
  puts $summary [format "%-6s %-6s %-28s %10.3f" [expr { $delay == "max" ? "setup" : "hold" }] \
    $corner $group $worst($key)]
}
foreach corner $corners {
  puts $summary [format "setup  %-6s %-28s %10.3f" $corner "all groups, TNS" [total_negative_slack -corner $corner -max]]
}
close $summary
puts [exec cat $::env(REPORT).summary]
