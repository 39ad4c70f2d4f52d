foreach name {LAYOUT REPORT} {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    puts "FAIL inputs: $name is not given"
    exit 1
  }
}
set report [open $::env(REPORT) w]
proc finish { lines } {
  foreach text $lines {
    puts $::report $text
    puts $text
  }
  close $::report
  exit [expr { [llength [lsearch -all -regexp $lines {^FAIL }]] > 0 }]
}

if { ![file readable $::env(LAYOUT)] } {
  finish [list "FAIL hold area: $::env(LAYOUT) is missing"]
}
if { [catch {
  if { [file extension $::env(LAYOUT)] == ".def" } {
    source [file join [file dirname [info script]] views.tcl]
    read_def $::env(LAYOUT)
  } else {
    read_db $::env(LAYOUT)
  }
} message] || [ord::get_db_block] == "NULL" } {
  finish [list "FAIL hold area: $::env(LAYOUT) cannot be read ($message)"]
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source [file join [file dirname [info script]] spare_cells.tcl]

# AREAS
# Standard-cell area counts every core cell but fill, tap and decap cells,
# and the unused spares with their tie cells, which belong to no logic and
# would only lower the share.
# Hold repair, after the tree and again after global routing, names every
# cell that it adds hold followed by a number, and adds only buffers and
# delay cells. A hold cell of any other master means the naming has changed.
# Delay cells under other names come from slew repair and are not counted.
set limit_pct 8.0
set cell_area 0.0
set spare_area 0.0
set spare_cells 0
set hold_area 0.0
set hold_cells 0
set unclassified {}
set other_delay_cells 0
array set hold_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if { ![string match CORE* [$master getType]] || [$master getType] in {CORE_SPACER CORE_WELLTAP}
       || [regexp {^sg13g2_(fill|decap)} $master_name] } {
    continue
  }
  set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  if { [spare_name $inst] && [spare_fault $inst] == "" } {
    set spare_area [expr { $spare_area + $area }]
    incr spare_cells
    continue
  }
  set cell_area [expr { $cell_area + $area }]
  set delay_master [regexp {^sg13g2_(buf|dlygate)} $master_name]
  if { [regexp {^hold[0-9]+$} [$inst getName]] } {
    if { !$delay_master } {
      lappend unclassified "[$inst getName] ($master_name)"
      continue
    }
    set hold_area [expr { $hold_area + $area }]
    incr hold_cells
    incr hold_masters($master_name)
  } elseif { [string match sg13g2_dlygate* $master_name] } {
    incr other_delay_cells
  }
}

# RESULT
if { $cell_area == 0.0 } {
  finish [list "FAIL hold area: no standard cells in $::env(LAYOUT)"]
}
if { $hold_cells == 0 } {
  finish [list "FAIL hold area: no cell of $::env(LAYOUT) is named as hold repair names its cells"]
}
set lines {}
if { [llength $unclassified] } {
  lappend lines "FAIL hold area: [llength $unclassified] cells named as hold cells are neither buffers nor delay cells, first: [lrange $unclassified 0 2]"
}
set share [expr { 100.0 * $hold_area / $cell_area }]
set text [format "hold area: %d hold cells, %.0f um2 of %.0f um2 standard-cell area, %.2f%% (limit %.0f%%)" \
  $hold_cells $hold_area $cell_area $share $limit_pct]
lappend lines [expr { $share < $limit_pct ? "ok   $text" : "FAIL $text" }]
foreach master_name [lsort [array names hold_masters]] {
  lappend lines [format "     %-24s %6d hold cells" $master_name $hold_masters($master_name)]
}
lappend lines [format "     %d delay cells under other names, not counted" $other_delay_cells]
lappend lines [format "     %d unused spare and tie cells, %.0f um2, not counted" $spare_cells $spare_area]
finish $lines
