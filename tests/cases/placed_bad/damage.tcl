source [file join [file dirname [info script]] .. .. .. scripts views.tcl]
read_def $::env(DEF_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] == "BLOCK" } {
    lappend macros $inst
  }
}
lassign $macros outside off_grid overlapping covered lost

# MACROS
# One leaves the core to the west, one moves off the grid by 1 nm, one is put
# on top of another, and a fifth loses its placement.
foreach inst [list $outside $off_grid $overlapping $lost] {
  $inst setPlacementStatus PLACED
}
$outside setLocation [expr { [$core xMin] - 50 * $dbu }] [[$outside getBBox] yMin]
$off_grid setLocation [expr { [[$off_grid getBBox] xMin] + 1 }] [[$off_grid getBBox] yMin]
$overlapping setLocation [[$covered getBBox] xMin] [[$covered getBBox] yMin]
$lost setPlacementStatus UNPLACED

# SUPPLY
# The first inverter loses its VDD pin and the first NAND gate has its VSS pin
# on VDD.
set vdd [$block findNet VDD]
set inverter ""
set nand ""
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { $inverter == "" && [string match sg13g2_inv_* $master] } {
    set inverter $inst
  }
  if { $nand == "" && [string match sg13g2_nand2_* $master] } {
    set nand $inst
  }
}
[$inverter findITerm VDD] disconnect
[$nand findITerm VSS] disconnect
[$nand findITerm VSS] connect $vdd
write_def $::env(DEF_OUT)

# CONSTRAINTS
# Output B loses its output delays, so its ports are unconstrained, and one
# exception names a register that does not exist.
set sdc_in [open $::env(SDC_IN)]
set text [regsub -all -line {^set_output_delay .*\$outputs_b$} [read $sdc_in] {}]
close $sdc_in
set sdc_out [open $::env(SDC_OUT) w]
puts $sdc_out $text
puts $sdc_out {set_false_path -to [get_pins u_core/u_outb/no_such_register/D]}
close $sdc_out
puts "Damaged: macros [$outside getName], [$off_grid getName], [$overlapping getName], [$lost getName];\
  supply of [$inverter getName] and [$nand getName]; output B delays; one unmatched pin"
