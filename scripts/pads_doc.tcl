lassign $argv table_path doc_path
set table [open $table_path]
gets $table
set rows {}
while { [gets $table line] >= 0 } {
  lappend rows [split $line ,]
}
close $table

# Signal and direction of each pad. A supply pad carries its net, whose
# name the package pin takes.
proc pad_use { cell name } {
  switch $cell {
    sg13g2_IOPadIn      { return [list $name input] }
    sg13g2_IOPadOut16mA { return [list $name "output, 16 mA"] }
    sg13g2_IOPadVdd     { return {VDD power} }
    sg13g2_IOPadVss     { return {VSS ground} }
    sg13g2_IOPadIOVdd   { return {IOVDD power} }
    sg13g2_IOPadIOVss   { return {IOVSS ground} }
  }
  error "unknown pad cell $cell"
}

# SUPPLY PAIRS
# The two pads of a pair share the name after their net (u_pad_vdd_west0 and
# u_pad_vss_west0).
set pins [dict create]
foreach row $rows {
  lassign $row pin side site name cell
  dict set pins $name $pin
}
proc supply_pair { name } {
  if { ![regexp {^u_pad_(vdd|vss|iovdd|iovss)_(\w+)$} $name -> net place] } {
    return ""
  }
  set kind [expr { [string match io* $net] ? "I/O" : "core" }]
  set partner u_pad_[string map {vdd vss vss vdd} $net]_$place
  if { ![dict exists $::pins $partner] } {
    error "supply pad $name has no partner $partner"
  }
  set pair [lsort -integer [list [dict get $::pins $name] [dict get $::pins $partner]]]
  return "$kind, pins [join $pair { and }]"
}

set doc [open $doc_path w]
puts $doc ".. Generated from [file tail $table_path] by [file tail [info script]]; edit the table, not this file."
puts $doc ""
puts $doc "Pads and package pins"
puts $doc "====================="
puts $doc ""
puts $doc "The die carries 22 pad sites on each side, 62 signal pads and 13 supply"
puts $doc "pairs, in an 88-pin QFN. Pin 1 is the top pad of the west side and the pins"
puts $doc "count counter-clockwise, so a site number along a side is the pin order on"
puts $doc "that side: west from the top, south from the west, east from the bottom and"
puts $doc "north from the east. The pads sit on their sites at an even pitch between"
puts $doc "the corner cells, and the same table places them in the layout."
puts $doc ""
puts $doc "We keep an I/O supply pair after at most six switching outputs along the"
puts $doc "ring. Output B starts at the south-east corner and runs west, which puts"
puts $doc "core_clk at south site 7, the nearest site to the packet buffer's clock gap"
puts $doc "that this spacing leaves."
puts $doc ""
puts $doc "Each supply pad is one of a pair, seven core pairs (VDD and VSS) and six"
puts $doc "I/O pairs (IOVDD and IOVSS), and its package pin carries the supply net."
puts $doc "Every pin of a net must be connected on the board."
puts $doc ""
set header {Pin Side Site Signal Direction {Pad cell} {Supply pair}}
set lines {}
foreach row $rows {
  lassign $row pin side site name cell
  lassign [pad_use $cell $name] signal direction
  lappend lines [list $pin $side $site "``$signal``" $direction "``$cell``" [supply_pair $name]]
}
set widths {}
foreach column {0 1 2 3 4 5 6} {
  set width [string length [lindex $header $column]]
  foreach fields $lines {
    set width [expr { max($width, [string length [lindex $fields $column]]) }]
  }
  lappend widths $width
}
set rule [join [lmap width $widths { string repeat = $width }] " "]
puts $doc $rule
puts $doc [string trimright [join [lmap width $widths text $header { format "%-${width}s" $text }] " "]]
puts $doc $rule
foreach fields $lines {
  puts $doc [string trimright [join [lmap width $widths text $fields { format "%-${width}s" $text }] " "]]
}
puts $doc $rule
close $doc
