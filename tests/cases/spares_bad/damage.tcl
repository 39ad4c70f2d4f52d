# Damaged copy of a routed layout and its spare table: one spare removed, one
# wired to a logic net, one listed under another master, one left out, and
# one used spare of the change put back on its tie.
read_db $::env(DB_IN)
set block [ord::get_db_block]
foreach net [$block getNets] {
  if { [string match spare_* [$net getName]] } {
    $net setDoNotTouch 0
  }
}

set removed [$block findInst spare_03_inv_0]
$removed setDoNotTouch 0
odb::dbInst_destroy $removed

set used [$block findInst spare_10_nand2_0]
$used setDoNotTouch 0
set logic_net "NULL"
foreach inst [$block getInsts] {
  if { [string match sg13g2_sdfrbpq* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]] } {
    set logic_net [[$inst findITerm Q] getNet]
    break
  }
}
[$used findITerm A] disconnect
[$used findITerm A] connect $logic_net

set miswired [$block findInst spare_31_nor2_0]
$miswired setDoNotTouch 0
[$miswired findITerm B] disconnect
[$miswired findITerm B] connect [$block findNet spare_31_tie_0]
write_db $::env(DB_OUT)

set input [open $::env(TABLE_IN)]
set output [open $::env(TABLE_OUT) w]
while { [gets $input line] >= 0 } {
  if { [string match "*,spare_30_xor2_0,*" $line] } {
    continue
  }
  if { [string match "*,spare_20_buf_0,sg13g2_buf_2,*" $line] } {
    set line [string map {sg13g2_buf_2 sg13g2_buf_1} $line]
  }
  puts $output $line
}
close $input
close $output
puts "Damaged: spare_03_inv_0 removed, spare_10_nand2_0 A on [$logic_net getName], spare_20_buf_0 listed as sg13g2_buf_1, spare_30_xor2_0 left out of the table"
