foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(DB_IN)
set block [ord::get_db_block]

# CLOCK PINS
# A string of twelve small buffers goes ahead of one packet buffer SRAM's clock
# pin and ahead of one register of input 3, which puts that SRAM past the core
# skew limit and input 3 past its own. The new nets have no wires, so the
# routed layout's parasitics no longer cover its clock paths.
proc delay_pin { pin_name tag } {
  for { set i 0 } { $i < 12 } { incr i } {
    insert_buffer -buffer_cell sg13g2_buf_1 -load_pins [get_pins $pin_name] \
      -buffer_name damage_${tag}_$i -net_name damage_${tag}_$i
  }
}
# The bank sits in the generate block that chooses its wrapper by size.
delay_pin [get_full_name [lindex [get_pins -hierarchical u_core/u_pbuf/*u_bank0/u_macro/A_CLK] 0]] sram
set flop [lindex [get_cells -hierarchical -filter "ref_name =~ sg13g2_sdfrbp*" u_core/u_in3/*] 0]
delay_pin [get_full_name $flop]/CLK input

# SCAN ENABLE
# One scan flop takes its enable from a tie cell instead of the scan_en tree.
set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] damage_enable_tie]
set tie_net [odb::dbNet_create $block damage_enable_tie]
[$tie findITerm L_LO] connect $tie_net
set flop_inst [sta::sta_to_db_inst $flop]
set enable [$flop_inst findITerm SCE]
[$enable getNet] setDoNotTouch 0
$enable disconnect
$enable connect $tie_net
$tie setLocation {*}[$flop_inst getLocation]
$tie setPlacementStatus PLACED

# HOLD CELLS
# Delay cells named as hold repair names its own, with 10% of the
# standard-cell area, and one inverter under such a name.
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] == "CORE" } {
    set cell_area [expr { $cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  }
}
set delay_cell [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set delay_area [expr { double([$delay_cell getWidth]) * [$delay_cell getHeight] / $dbu / $dbu }]
set count [expr { int(ceil(0.10 * $cell_area / $delay_area)) }]
set core [$block getCoreArea]
for { set i 0 } { $i < $count } { incr i } {
  set inst [odb::dbInst_create $block $delay_cell hold[expr { 900000 + $i }]]
  $inst setLocation [$core xMin] [$core yMin]
  $inst setPlacementStatus PLACED
}
set inverter [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_inv_1] hold999999]
$inverter setLocation [$core xMin] [$core yMin]
$inverter setPlacementStatus PLACED
write_db $::env(DB_OUT)
puts "Damaged: twelve buffers ahead of u_bank0 and [get_full_name $flop], its scan enable tied low,\
  $count hold cells and one hold-named inverter added"
