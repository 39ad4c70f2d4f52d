# DECOUPLING CAPACITANCE
# Decap cells go into the rows before detailed routing, so that the router
# keeps its Metal1 clear of them (rule M1.b). The target is more than the rows
# can hold, so every gap of four sites or more gets decap, led by the IR drop
# map, and the flow's fill step then closes the narrower gaps with plain fill.
# Each cell's capacitance, in pF, is the kit's typical model at 1.2 V
# (scripts/decap_capacitance.sh); the floorplan document gives the count and
# its ratio to the capacitance switched in a cycle (Floorplan, Decoupling
# capacitance).
foreach name {DECAP_TARGET_PF DECAP_CELLS} {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    utl::error FLW 961 "$name is not set."
  }
}
analyze_power_grid -net VDD
insert_decap -target_cap $::env(DECAP_TARGET_PF) -cells $::env(DECAP_CELLS)
global_connect
set counts {}
foreach {master capacitance} $::env(DECAP_CELLS) {
  dict set counts $master 0
}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if { [dict exists $counts $master] } {
    dict incr counts $master
  }
}
set total 0.0
foreach {master capacitance} $::env(DECAP_CELLS) {
  set total [expr { $total + [dict get $counts $master] * $capacitance }]
}
puts [format "Decap: %s, %.1f pF" [join [lmap {m c} $counts { list $m $c }] ", "] $total]
