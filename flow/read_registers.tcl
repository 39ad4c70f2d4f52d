set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# READ REGISTERS AT THE SRAM PINS
# A bare read register, the only load of an A_DOUT pin, is moved to just
# outside the halo in line with its pin before repair and legalization. The
# 1024x64 read leaves no room for a wire across a band, which the placer
# would otherwise give a flop that also feeds logic far away.
set halo [expr { 40 * $dbu }]
set row_height [expr { round(3.78 * $dbu) }]
set moved 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] != "BLOCK" } {
    continue
  }
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if { ![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] == "NULL" } {
      continue
    }
    set loads {}
    foreach load [[$iterm getNet] getITerms] {
      if { [$load isInputSignal] } {
        lappend loads $load
      }
    }
    if { [llength $loads] != 1 } {
      continue
    }
    set flop [[lindex $loads 0] getInst]
    if { ![string match sg13g2_*df* [[$flop getMaster] getName]] } {
      continue
    }
    set pin [$iterm getBBox]
    set x [expr { ([$pin xMin] + [$pin xMax]) / 2 }]
    if { [$pin yMin] - [$box yMin] < [$box yMax] - [$pin yMax] } {
      set y [expr { [$box yMin] - $halo - $row_height }]
    } else {
      set y [expr { [$box yMax] + $halo }]
    }
    $flop setLocation $x $y
    $flop setPlacementStatus PLACED
    incr moved
  }
}
puts "Moved $moved read registers to their SRAM pins"
