set block [ord::get_db_block]

# PADS STAY
# Supply pads drive nothing, so dead-logic removal would take them out.
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] in {PAD PAD_INPUT PAD_OUTPUT PAD_INOUT PAD_POWER PAD_SPACER} } {
    $inst setDoNotTouch 1
  }
}

# PAD REGISTER NETS
# Each output pad register drives its pad directly, so that the port's launch
# point is the register and its scan chain can end there. Repair would buffer
# these nets while the byte clocks are still ideal, so they are held as they are.
set held 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "sg13g2_IOPadOut16mA" } {
    set net [[$inst findITerm c2p] getNet]
    if { $net != "NULL" } {
      $net setDoNotTouch 1
      incr held
    }
  }
}
puts "Held $held output pad nets"

# OUTLINE FROM THE NETLIST
# Flops are counted at the area of their scan twins, because the swap comes
# right after this step and the 52% target is for the scanned design.
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  if { $type == "BLOCK" } {
    set macro_area [expr { $macro_area + $area }]
  } elseif { [string match CORE* $type] } {
    set twin [$db findMaster [regsub {^sg13g2_df} [$master getName] sg13g2_sdf]]
    if { [string match sg13g2_df* [$master getName]] && $twin != "NULL" } {
      set area [expr { double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu }]
    }
    set cell_area [expr { $cell_area + $area }]
  }
}

# Each tie load gets a tie cell of its own in this step.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getName] ni {sg13g2_tiehi sg13g2_tielo} } {
    continue
  }
  set loads -1
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
      foreach load [[$iterm getNet] getITerms] {
        if { [$load isInputSignal] } {
          incr loads
        }
      }
    }
  }
  set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  set cell_area [expr { $cell_area + max($loads, 0) * $area }]
}

set utilization 0.52
set site_width 0.48
set row_height 3.78
# FLOORPLAN_OUTLINE ("core width, core height, die" in um) holds an outline
# that an earlier release fixed, and the netlist's share of it is reported
# against the 52% target instead of setting it.
if { [info exists ::env(FLOORPLAN_OUTLINE)] && $::env(FLOORPLAN_OUTLINE) != "" } {
  lassign $::env(FLOORPLAN_OUTLINE) core_width core_height held_die
  puts [format "Outline held: starting utilization %.1f%% against the 52%% target" \
    [expr { 100.0 * ($cell_area + $macro_area) / ($core_width * $core_height) }]]
} else {
  set side [expr { sqrt(($cell_area + $macro_area) / $utilization) }]
  set core_width [expr { round($side / $site_width) * $site_width }]
  set core_height [expr { round($side / $row_height) * $row_height }]
}

# The die is the core plus the pad ring, seal ring and core ring (360 um a
# side), and never smaller than 22 pads of 80 um between two 180 um corners.
set ring_margin 360
set die_min 2400
set die [expr { max(ceil(max($core_width, $core_height) + 2 * $ring_margin), $die_min) }]
if { [info exists held_die] && $die != $held_die } {
  error "the held outline's core gives a die of $die um, not $held_die um"
}
set core_x [expr { round(($die - $core_width) / 2.0 / $site_width) * $site_width }]
set core_y [expr { round(($die - $core_height) / 2.0 / $row_height) * $row_height }]

set ::env(DIE_AREA) "0 0 $die $die"
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $core_x $core_y \
  [expr { $core_x + $core_width }] [expr { $core_y + $core_height }]]
puts [format "Outline: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, die %.0f um" \
  $cell_area $macro_area $core_width $core_height $die]
