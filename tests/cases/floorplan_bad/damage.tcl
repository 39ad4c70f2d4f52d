source [file join [file dirname [info script]] .. .. .. scripts views.tcl]
read_def $::env(DEF_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# PADS
# in0_clk and in0_data trade places.
proc pad_of { block port } {
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    if { [string match PAD* [[[$iterm getInst] getMaster] getType]] } {
      return [$iterm getInst]
    }
  }
}
set clock_pad [pad_of $block in0_clk]
set data_pad [pad_of $block in0_data]
set clock_location [$clock_pad getLocation]
set data_location [$data_pad getLocation]
$clock_pad setPlacementStatus PLACED
$data_pad setPlacementStatus PLACED
$clock_pad setLocation {*}$data_location
$data_pad setLocation {*}$clock_location

# MACRO
# One packet buffer bank turns its pins away from the channel.
foreach inst [$block getInsts] {
  if { [string match *u_pbuf*u_bank0*u_macro [$inst getName]] } {
    set bank $inst
  }
}
set box [$bank getBBox]
set corner [list [$box xMin] [$box yMin]]
$bank setPlacementStatus PLACED
$bank setOrient [expr { [$bank getOrient] == "MX" ? "R0" : "MX" }]
$bank setLocation {*}$corner

# HALO
# A standard cell moves to 10 um below the flow table's first way.
foreach inst [$block getInsts] {
  if { [string match *u_flow*u_way0*u_macro [$inst getName]] } {
    set way $inst
  }
}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] == "CORE" && [string match sg13g2_inv_* [[$inst getMaster] getName]] } {
    $inst setLocation [expr { [[$way getBBox] xMin] + 100 * $dbu }] [expr { [[$way getBBox] yMin] - 10 * $dbu }]
    break
  }
}

# SCAN
# The first lockup latch is bypassed and left out of the chain list.
set chains_in [open $::env(CHAINS_IN)]
set chains_out [open $::env(CHAINS_OUT) w]
set bypassed ""
while { [gets $chains_in line] >= 0 } {
  if { $bypassed == "" && [regexp {^\s+latch (\S+)$} $line -> name] } {
    set bypassed $name
    set latch [$block findInst $name]
    set tail_input ""
    foreach iterm [[[$latch findITerm Q] getNet] getITerms] {
      if { [$iterm isInputSignal] } {
        set tail_input $iterm
      }
    }
    set source [[$latch findITerm D] getNet]
    $tail_input disconnect
    $tail_input connect $source
    continue
  }
  puts $chains_out $line
}
close $chains_in
close $chains_out
write_def $::env(DEF_OUT)

# UTILIZATION
# The floorplan loses two of its macros.
set floorplan_in [open $::env(FLOORPLAN_IN)]
set floorplan_out [open $::env(FLOORPLAN_OUT) w]
set dropped 0
while { [gets $floorplan_in line] >= 0 } {
  if { $dropped < 2 && [regexp {^\s*-\s+\S+\s+RM_IHPSG13_1P_512x64} $line] } {
    incr dropped
    while { ![regexp {;\s*$} $line] && [gets $floorplan_in line] >= 0 } {}
    continue
  }
  puts $floorplan_out $line
}
close $floorplan_in
close $floorplan_out
puts "Damaged: pads in0_clk/in0_data, [$bank getName], [$way getName] halo, latch $bypassed, $dropped floorplan macros"

# LAYERS
# The flow settings let signals up to TopMetal1.
set config_in [open $::env(CONFIG_IN)]
set config_out [open $::env(CONFIG_OUT) w]
puts -nonewline $config_out [regsub -line {^export MAX_ROUTING_LAYER = Metal5$} [read $config_in] \
  {export MAX_ROUTING_LAYER = TopMetal1}]
close $config_in
close $config_out
