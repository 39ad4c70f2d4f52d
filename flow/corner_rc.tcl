# WIRE VALUES BY CORNER
# Sign-off extracts the routed wires once with the platform's nominal rules
# and times each corner with that capacitance scaled (CORNER_CAP_SCALES, the
# hand-off's scales). The estimates before routing take the platform's
# values with the same scale in each corner, so that repair and the flow's
# reports see the capacitance that sign-off will time.
proc corner_wire_rc { scene corner } {
  set scale [dict get $::env(CORNER_CAP_SCALES) $corner]
  set values [open $::env(PLATFORM_DIR)/setRC.tcl]
  foreach line [split [read $values] "\n"] {
    if { ![regexp {^\s*(set_layer_rc|set_wire_rc)\s} $line] } {
      continue
    }
    set words [lrange $line 1 end]
    set index [lsearch -exact $words -capacitance]
    if { $index >= 0 } {
      incr index
      lset words $index [expr { [lindex $words $index] * $scale }]
    }
    [lindex $line 0] {*}$words -corner $scene
  }
  close $values
}

foreach corner $::env(CORNERS) {
  corner_wire_rc $corner $corner
}
