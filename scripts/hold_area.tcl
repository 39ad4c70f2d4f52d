foreach name {LAYOUT REPORT} {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    puts "FAIL inputs: $name is not given"
    exit 1
  }
}
if { [file extension $::env(LAYOUT)] == ".def" } {
  source [file join [file dirname [info script]] views.tcl]
  read_def $::env(LAYOUT)
} else {
  read_db $::env(LAYOUT)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# AREAS
# Standard-cell area counts every core cell but fill, tap and decap cells.
# Hold repair names each cell it adds hold followed by a number.
set limit_pct 8.0
set cell_area 0.0
set hold_area 0.0
set hold_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![string match CORE* [$master getType]] || [$master getType] in {CORE_SPACER CORE_WELLTAP}
       || [regexp {^sg13g2_(fill|decap)} [$master getName]] } {
    continue
  }
  set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  set cell_area [expr { $cell_area + $area }]
  if { [regexp {^hold[0-9]+$} [$inst getName]] } {
    set hold_area [expr { $hold_area + $area }]
    incr hold_cells
  }
}

set report [open $::env(REPORT) w]
if { $cell_area == 0.0 } {
  set result "FAIL hold area: no standard cells in $::env(LAYOUT)"
} else {
  set share [expr { 100.0 * $hold_area / $cell_area }]
  set text [format "hold area: %d hold cells, %.0f um2 of %.0f um2 standard-cell area, %.2f%% (limit %.0f%%)" \
    $hold_cells $hold_area $cell_area $share $limit_pct]
  set result [expr { $share < $limit_pct ? "ok   $text" : "FAIL $text" }]
}
puts $report $result
close $report
puts $result
exit [string match FAIL* $result]
