set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr { [$core xMin] / double($dbu) }]
set core_y [expr { [$core yMin] / double($dbu) }]
set core_width [expr { [$core dx] / double($dbu) }]
set core_height [expr { [$core dy] / double($dbu) }]

# MACROS BY INSTANCE PATH
# The names of generate blocks around a wrapper (ways.u_way0) are dropped.
proc find_macro { block path } {
  foreach inst [$block getInsts] {
    set name [regsub -all {(^|/)[A-Za-z_][A-Za-z0-9_]*\.} [string map {\\ {}} [$inst getName]] {\1}]
    if { [[$inst getMaster] getType] == "BLOCK" && [string map {. /} $name] == $path } {
      return $inst
    }
  }
  utl::error FLW 911 "Macro $path not found."
}

set macro(flow0)    [find_macro $block u_core/u_flow/u_way0/u_macro]
set macro(flow1)    [find_macro $block u_core/u_flow/u_way1/u_macro]
set macro(section0) [find_macro $block u_core/u_psi_rx/u_ram0/u_macro]
set macro(section1) [find_macro $block u_core/u_psi_rx/u_ram1/u_macro]
set macro(output)   [find_macro $block u_core/u_psi_build/u_ram/u_macro]
set macro(desc)     [find_macro $block u_core/u_sched/u_desc/u_macro]
foreach bank {0 1 2 3} {
  set macro(bank$bank) [find_macro $block u_core/u_pbuf/u_bank$bank/u_macro]
}

proc macro_size { inst } {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr { [$master getWidth] / double($dbu) }] \
    [expr { [$master getHeight] / double($dbu) }]]
}
lassign [macro_size $macro(bank0)] wide_width wide_height
lassign [macro_size $macro(section0)] narrow_width narrow_height
lassign [macro_size $macro(desc)] desc_width desc_height

# BANDS
# From the south: clock root and output B, packet buffer with its channel,
# scheduler, section row, ingest and flow lookup, flow table, input
# front-ends 4-7. The bands between the four macro rows share what is left.
set halo 40
set channel 180
set block_gap 120
set west_strip 140
set free [expr { $core_height - 3 * $wide_height - $narrow_height - $channel }]
set south_band [expr { 0.15 * $free }]
set scheduler_band [expr { 0.34 * $free }]
set logic_band [expr { 0.29 * $free }]

set bank_low_y $south_band
set bank_high_y [expr { $bank_low_y + $wide_height + $channel }]
set section_y [expr { $bank_high_y + $wide_height + $scheduler_band }]
set flow_y [expr { $section_y + $narrow_height + $logic_band }]

# PLACEMENT
# Pins are on the bottom edge of every SRAM: R0 faces them south, MX north.
proc place_at { inst x y orient } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set site_width 0.48
  set row_height 3.78
  set x [expr { [$core xMin] + round($x / $site_width) * round($site_width * $dbu) }]
  set y [expr { [$core yMin] + round($y / $row_height) * round($row_height * $dbu) }]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  puts [format "Macro %s at (%.2f, %.2f) %s" [$inst getName] \
    [expr { $x / double($dbu) }] [expr { $y / double($dbu) }] $orient]
}

# Packet buffer: flush with the west edge, so that its central gap comes as
# close as the bank width allows to the core_clk pad.
set bank_east_x [expr { $wide_width + $block_gap }]
place_at $macro(bank0) 0 $bank_low_y MX
place_at $macro(bank1) $bank_east_x $bank_low_y MX
place_at $macro(bank2) 0 $bank_high_y R0
place_at $macro(bank3) $bank_east_x $bank_high_y R0

# Section row: reassembly pins north to the ingest band, output sections
# south to the scheduler.
set pitch [expr { $narrow_width + 2 * $halo }]
place_at $macro(section0) $west_strip $section_y MX
place_at $macro(section1) [expr { $west_strip + $pitch }] $section_y MX
place_at $macro(output) [expr { $west_strip + 2 * $pitch }] $section_y R0

# Descriptors: east end of the scheduler band, two halos under the section
# row, pins south to the queue logic.
set desc_y [expr { $section_y - 2 * $halo - $desc_height }]
place_at $macro(desc) [expr { $core_width - $desc_width }] $desc_y R0

# Flow table: centred, pins south to the lookup.
set flow_x [expr { ($core_width - 2 * $wide_width - 2 * $halo) / 2.0 }]
place_at $macro(flow0) $flow_x $flow_y R0
place_at $macro(flow1) [expr { $flow_x + $wide_width + 2 * $halo }] $flow_y R0

# FIT
# A macro outside the core or over another one stops the flow here.
set placed [array names macro]
foreach name $placed {
  set box [$macro($name) getBBox]
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
       || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    utl::error FLW 912 "Macro $name leaves the core."
  }
  foreach other $placed {
    if { $other <= $name } {
      continue
    }
    set box2 [$macro($other) getBBox]
    if { [$box xMin] < [$box2 xMax] && [$box2 xMin] < [$box xMax]
         && [$box yMin] < [$box2 yMax] && [$box2 yMin] < [$box yMax] } {
      utl::error FLW 913 "Macros $name and $other overlap."
    }
  }
}
