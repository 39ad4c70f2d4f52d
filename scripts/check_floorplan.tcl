set failures 0
array set checked {}
# CHECK_GROUPS names the groups to judge, all six by default. The routed
# layout is judged without the scan group, since its hold and repair buffers
# stand between the flops of a chain; the scan shift simulation covers the
# chains there.
set all_groups {utilization keepouts pads orientation scan layers}
set groups $all_groups
if { [info exists ::env(CHECK_GROUPS)] && $::env(CHECK_GROUPS) != "" } {
  set groups $::env(CHECK_GROUPS)
  foreach group $groups {
    if { [lsearch -exact $all_groups $group] < 0 } {
      puts "FAIL inputs: no group $group"
      exit 1
    }
  }
}
proc fail { group message } {
  if { [lsearch -exact $::groups $group] < 0 } {
    return
  }
  puts "FAIL $group: $message"
  incr ::failures
  set ::checked($group) 1
}
proc pass { group message } {
  if { [lsearch -exact $::groups $group] < 0 } {
    return
  }
  puts "ok   $group: $message"
  set ::checked($group) 1
}

foreach name {PLACED_DEF FLOORPLAN_DEF SCAN_CHAINS FLOW_CONFIG PAD_TABLE} {
  if { ![info exists ::env($name)] || ![file readable $::env($name)] } {
    puts "FAIL inputs: $name is not given or not readable"
    exit 1
  }
}

source [file join [file dirname [info script]] views.tcl]
source [file join [file dirname [info script]] spare_cells.tcl]
read_def $::env(PLACED_DEF)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um { value } {
  return [expr { $value / double($::dbu) }]
}
proc area_of { master } {
  return [expr { [um [$master getWidth]] * [um [$master getHeight]] }]
}

# UTILIZATION
# The starting utilization counts the cells of the floorplan (after the scan
# swap, before any placement buffer) against the core. Tolerance: one point.
set target 52.0
set tolerance 1.0
set core [$block getCoreArea]
set core_area [expr { [um [$core dx]] * [um [$core dy]] }]
set floorplan [open $::env(FLOORPLAN_DEF)]
set in_components 0
set start_area 0.0
set start_cells 0
while { [gets $floorplan line] >= 0 } {
  if { [regexp {^COMPONENTS } $line] } {
    set in_components 1
  } elseif { [regexp {^END COMPONENTS} $line] } {
    break
  } elseif { $in_components && [regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name master_name] } {
    set master [$db findMaster $master_name]
    if { $master == "NULL" } {
      fail utilization "floorplan cell $name has unknown master $master_name"
      continue
    }
    if { [$master getType] == "BLOCK" || [string match CORE* [$master getType]] } {
      set start_area [expr { $start_area + [area_of $master] }]
      incr start_cells
    }
  }
}
close $floorplan
set start [expr { 100.0 * $start_area / $core_area }]
# The layout's own figure counts macros and logic, and gives spares and decap
# apart; fill cells are not counted.
array set placed_area {logic 0.0 spare 0.0 decap 0.0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if { [string match sg13g2_decap* [$master getName]] } {
    set kind decap
  } elseif { [spare_name $inst] } {
    set kind spare
  } elseif { $type == "BLOCK" || $type == "CORE" } {
    set kind logic
  } else {
    continue
  }
  set placed_area($kind) [expr { $placed_area($kind) + [area_of $master] }]
}
foreach kind {logic spare decap} {
  set placed($kind) [expr { 100.0 * $placed_area($kind) / $core_area }]
}
# With an outline held from an earlier release (FLOORPLAN_OUTLINE: core
# width, core height and die in um), the core and die must be that outline,
# and the starting utilization is reported against the target, not held to it.
set held_outline [expr { [info exists ::env(FLOORPLAN_OUTLINE)] && $::env(FLOORPLAN_OUTLINE) != "" }]
set outline_held 1
if { $held_outline } {
  lassign $::env(FLOORPLAN_OUTLINE) held_width held_height held_die
  set die [$block getDieArea]
  if { abs([um [$core dx]] - $held_width) > 0.001 || abs([um [$core dy]] - $held_height) > 0.001
       || abs([um [$die dx]] - $held_die) > 0.001 || abs([um [$die dy]] - $held_die) > 0.001 } {
    fail utilization [format "core %.2f x %.2f um and die %.0f x %.0f um, not the held outline %s" \
      [um [$core dx]] [um [$core dy]] [um [$die dx]] [um [$die dy]] $::env(FLOORPLAN_OUTLINE)]
    set outline_held 0
  }
}
if { $start_cells == 0 } {
  fail utilization "no cells in the floorplan DEF"
} elseif { $held_outline && $outline_held } {
  pass utilization [format "held outline %.2f x %.2f um core, %.0f um die; starting %.1f%% against the %.0f%% target (%s), in this layout %.1f%% logic and macros, %.2f%% spares, %.1f%% decap" \
    [um [$core dx]] [um [$core dy]] $held_die $start $target \
    [expr { abs($start - $target) > $tolerance ? "outside +/- [format %.0f $tolerance]" : "within +/- [format %.0f $tolerance]" }] \
    $placed(logic) $placed(spare) $placed(decap)]
} elseif { $held_outline } {
  # The outline's failure above is the group's result.
} elseif { abs($start - $target) > $tolerance } {
  fail utilization [format "starting %.1f%%, not %.0f%% +/- %.0f" $start $target $tolerance]
} else {
  pass utilization [format "starting %.1f%% of a %.0f x %.0f um core, in this layout %.1f%% logic and macros, %.2f%% spares, %.1f%% decap" \
    $start [um [$core dx]] [um [$core dy]] $placed(logic) $placed(spare) $placed(decap)]
}

# KEEP-OUTS
# Halos are 40 um. No row may enter a halo and no row may be shorter than
# 14 um, and no standard cell may sit in a halo.
set halo [expr { 40 * $dbu }]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] == "BLOCK" } {
    lappend macros $inst
  }
}
set keepout_faults 0
foreach inst $macros {
  set box [$inst getBBox]
  set keepout($inst) [list [expr { [$box xMin] - $halo }] [expr { [$box yMin] - $halo }] \
    [expr { [$box xMax] + $halo }] [expr { [$box yMax] + $halo }]]
}
proc inside { x1 y1 x2 y2 box } {
  lassign $box bx1 by1 bx2 by2
  return [expr { $x1 < $bx2 && $bx1 < $x2 && $y1 < $by2 && $by1 < $y2 }]
}
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box dx] < 14 * $dbu } {
    fail keepouts "row [$row getName] is [um [$box dx]] um long"
    incr keepout_faults
  }
  foreach inst $macros {
    if { [inside [$box xMin] [$box yMin] [$box xMax] [$box yMax] $keepout($inst)] } {
      fail keepouts "row [$row getName] enters the halo of [$inst getName]"
      incr keepout_faults
    }
  }
}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] != "CORE" } {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    if { [inside [$box xMin] [$box yMin] [$box xMax] [$box yMax] $keepout($macro)] } {
      fail keepouts "[$inst getName] sits in the halo of [$macro getName]"
      incr keepout_faults
    }
  }
}
if { [llength $macros] != 10 } {
  fail keepouts "[llength $macros] macros, not 10"
} elseif { $keepout_faults == 0 } {
  pass keepouts "10 macros with 40 um halos, no row under 14 um"
}

# PADS
# The table gives side and site; the plan's side of each signal group, the
# switching-output rule and the core_clk site are checked on their own.
proc pad_instance { block name } {
  set bterm [$block findBTerm $name]
  if { $bterm != "NULL" } {
    foreach iterm [[$bterm getNet] getITerms] {
      if { [string match PAD* [[[$iterm getInst] getMaster] getType]] } {
        return [$iterm getInst]
      }
    }
  }
  foreach inst [$block getInsts] {
    if { [string map {\\ {} . /} [$inst getName]] == $name } {
      return $inst
    }
  }
  return "NULL"
}
set die [$block getDieArea]
set ring_depth [expr { 320 * $dbu }]
proc pad_side { inst } {
  set box [$inst getBBox]
  set die [[ord::get_db_block] getDieArea]
  set depth $::ring_depth
  if { [$box xMax] <= [$die xMin] + $depth } { return west }
  if { [$box xMin] >= [$die xMax] - $depth } { return east }
  if { [$box yMax] <= [$die yMin] + $depth } { return south }
  if { [$box yMin] >= [$die yMax] - $depth } { return north }
  return inside
}
# Position along the ring in package pin order: down the west side, east
# along the south, up the east side, west along the north.
proc ring_position { inst side } {
  set box [$inst getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  switch $side {
    west  { return [expr { -$y }] }
    south { return $x }
    east  { return $y }
    north { return [expr { -$x }] }
  }
}

set table [open $::env(PAD_TABLE)]
gets $table
set pad_faults 0
set entries {}
while { [gets $table line] >= 0 } {
  lassign [split $line ,] pin side site name cell
  set inst [pad_instance $block $name]
  if { $inst == "NULL" } {
    fail pads "no pad for $name"
    incr pad_faults
    continue
  }
  if { [[$inst getMaster] getName] != $cell } {
    fail pads "$name is [[$inst getMaster] getName], not $cell"
    incr pad_faults
  }
  set found [pad_side $inst]
  if { $found != $side } {
    fail pads "$name is on the $found side, not $side"
    incr pad_faults
    continue
  }
  lappend placed_pads($side) [list [ring_position $inst $side] $site $name]
  lappend entries [list $pin $side $site $name $cell]
}
close $table
if { [llength $entries] != 88 } {
  fail pads "[llength $entries] pads placed as listed, not 88"
  incr pad_faults
}
foreach side {west south east north} {
  if { ![info exists placed_pads($side)] || [llength $placed_pads($side)] != 22 } {
    fail pads "the $side side does not hold 22 pads"
    incr pad_faults
    continue
  }
  set expected 1
  foreach item [lsort -integer -index 0 $placed_pads($side)] {
    lassign $item position site name
    if { $site != $expected } {
      fail pads "$name stands at $side site $expected, the table says $site"
      incr pad_faults
    }
    incr expected
  }
}

set plan_side {}
foreach entry $entries {
  lassign $entry pin side site name cell
  if { [regexp {^in([0-7])_} $name -> k] } {
    set want [expr { $k < 4 ? "west" : "north" }]
  } elseif { [regexp {^(outa_|status_)} $name] } {
    set want east
  } elseif { [regexp {^(outb_|core_clk|ref_clk|rst_n|scan_en|test_mode)} $name] } {
    set want south
  } else {
    continue
  }
  if { $side != $want } {
    fail pads "$name belongs on the $want side"
    incr pad_faults
  }
  if { $name == "core_clk" && ($site < 7 || $site > 9) } {
    fail pads "core_clk at south site $site, not 7 to 9"
    incr pad_faults
  }
  if { $name == "outb_clk" && $site != 22 } {
    fail pads "output B does not start at the south-east corner"
    incr pad_faults
  }
}

# Between two I/O supply pairs along the ring there are at most six
# switching outputs.
set run 0
set worst 0
set ring [lsort -integer -index 0 $entries]
foreach entry [concat $ring $ring] {
  lassign $entry pin side site name cell
  if { $cell == "sg13g2_IOPadIOVdd" } {
    set worst [expr { max($worst, $run) }]
    set run 0
  } elseif { $cell == "sg13g2_IOPadOut16mA" } {
    incr run
  }
}
if { $worst > 6 } {
  fail pads "$worst switching outputs between two I/O supply pairs"
  incr pad_faults
}
if { $pad_faults == 0 } {
  pass pads "88 pads on their sides in table order, core_clk at south site [lindex [lsearch -index 3 -inline $entries core_clk] 2], at most $worst outputs per I/O pair"
}

# MACRO ORIENTATION
# Every SRAM has its pins on one edge, which must face the side the plan
# gives and the registers that its outputs load.
array set facing {
  u_core/u_flow/u_way0/u_macro south     u_core/u_flow/u_way1/u_macro south
  u_core/u_psi_rx/u_ram0/u_macro north   u_core/u_psi_rx/u_ram1/u_macro north
  u_core/u_psi_build/u_ram/u_macro south u_core/u_sched/u_desc/u_macro south
  u_core/u_pbuf/u_bank0/u_macro north    u_core/u_pbuf/u_bank1/u_macro north
  u_core/u_pbuf/u_bank2/u_macro south    u_core/u_pbuf/u_bank3/u_macro south
}
set orientation_faults 0
foreach inst $macros {
  # Generate block names around a wrapper (ways.u_way0) are dropped.
  set path [regsub -all {(^|/)[A-Za-z_][A-Za-z0-9_]*\.} [string map {\\ {}} [$inst getName]] {\1}]
  set path [string map {. /} $path]
  if { ![info exists facing($path)] } {
    fail orientation "macro $path is not in the plan"
    incr orientation_faults
    continue
  }
  set box [$inst getBBox]
  set sum_y 0
  set count 0
  set load_y 0
  set loads 0
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] != "SIGNAL" || [$iterm getNet] == "NULL" } {
      continue
    }
    set pin_box [$iterm getBBox]
    incr sum_y [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]
    incr count
    if { [$iterm isOutputSignal] } {
      foreach load [[$iterm getNet] getITerms] {
        if { [$load isInputSignal] } {
          set load_box [[$load getInst] getBBox]
          incr load_y [expr { ([$load_box yMin] + [$load_box yMax]) / 2 }]
          incr loads
        }
      }
    }
  }
  set middle [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set pins [expr { $count && $sum_y / $count < $middle ? "south" : "north" }]
  if { $pins != $facing($path) } {
    fail orientation "$path ([$inst getOrient]) has its pins to the $pins, the plan says $facing($path)"
    incr orientation_faults
  }
  if { $loads > 0 } {
    set mean [expr { $load_y / $loads }]
    if { ($pins == "south" && $mean > [$box yMin]) || ($pins == "north" && $mean < [$box yMax]) } {
      fail orientation "the read registers of $path lie behind its pin edge"
      incr orientation_faults
    }
  }
}
if { $orientation_faults == 0 } {
  pass orientation "10 macros face the plan's side and their read registers"
}

# SCAN CHAINS
proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}
proc clock_of { inst } {
  set net [[$inst findITerm [expr { [$inst findITerm CLK] != "NULL" ? "CLK" : "GATE_N" }]] getNet]
  set inverted 0
  while { $net != "NULL" } {
    set driver [driver_of $net]
    if { $driver == "NULL" } {
      return ""
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if { [string match PAD* [[$cell getMaster] getType]] } {
      return [[[$cell findITerm pad] getNet] getName]
    } elseif { [regexp {^sg13g2_(inv|buf)_} $master] } {
      set net [[$cell findITerm A] getNet]
    } elseif { [string match sg13g2_*lgcp_* $master] } {
      set net [[$cell findITerm CLK] getNet]
    } else {
      return ""
    }
  }
  return ""
}
# Placement repair may buffer a scan hop, so a hop may pass buffers.
proc reaches { net iterm } {
  set nets [list $net]
  for { set i 0 } { $i < [llength $nets] && $i < 64 } { incr i } {
    set current [lindex $nets $i]
    if { [$iterm getNet] == $current } {
      return 1
    }
    foreach load [$current getITerms] {
      set cell [$load getInst]
      if { [$load isInputSignal] && [regexp {^sg13g2_buf_} [[$cell getMaster] getName]] } {
        set out [$cell findITerm X]
        if { [$out getNet] != "NULL" } {
          lappend nets [$out getNet]
        }
      }
    }
  }
  return 0
}
proc pad_net { block port pin } {
  set pad [pad_instance $block $port]
  if { $pad == "NULL" } {
    return "NULL"
  }
  return [[$pad findITerm $pin] getNet]
}

set chains {}
set chain_file [open $::env(SCAN_CHAINS)]
while { [gets $chain_file line] >= 0 } {
  if { [regexp {^chain (\d+) (\S+) (\S+) (\S+) (\d+)$} $line -> index clock head tail length] } {
    set members {}
  } elseif { [regexp {^\s+(flop|latch) (\S+)$} $line -> kind name] } {
    lappend members [list $kind $name]
  } elseif { $line == "end" } {
    lappend chains [list $index $clock $head $tail $members]
  } elseif { [string trim $line] != "" } {
    fail scan "unread line in the chain file: $line"
  }
}
close $chain_file

set scan_faults 0
set in_chain {}
foreach inst [$block getInsts] {
  set by_plain_name([string map {\\ {}} [$inst getName]]) $inst
}
if { [llength $chains] == 0 || [llength $chains] > 16 } {
  fail scan "[llength $chains] chains, not 1 to 16"
  incr scan_faults
}
set dividers {}
foreach output {outa outb} {
  set mask [driver_of [pad_net $block ${output}_clk c2p]]
  if { $mask != "NULL" } {
    foreach iterm [[$mask getInst] getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
        set driver [driver_of [$iterm getNet]]
        if { $driver != "NULL" && [string match sg13g2_sdf* [[[$driver getInst] getMaster] getName]] } {
          lappend dividers [[$driver getInst] getName]
        }
      }
    }
  }
}
set divider_heads 0
foreach chain $chains {
  lassign $chain index clock head tail members
  set label "chain $index"
  if { [regexp {^in([0-7])_clk$} $clock -> k] } {
    set want_head in${k}_data
    if { $head != $want_head } {
      fail scan "$label in $clock starts at $head, not $want_head"
      incr scan_faults
    }
  } elseif { ![regexp {^in[0-7]_valid$} $head] } {
    fail scan "$label in $clock starts at $head, not an in{k}_valid pad"
    incr scan_faults
  }
  if { ![regexp {^out[ab]_data\[[0-7]\]$} $tail] } {
    fail scan "$label ends at $tail, not an output data pad"
    incr scan_faults
  }
  set net [pad_net $block $head p2c]
  set previous ""
  set previous_clock ""
  set position 0
  unset -nocomplain first_divider
  foreach member $members {
    lassign $member kind name
    if { ![info exists by_plain_name($name)] } {
      fail scan "$label names $name, which the layout lacks"
      incr scan_faults
      break
    }
    set inst $by_plain_name($name)
    set chained($inst) 1
    set input [$inst findITerm [expr { $kind == "latch" ? "D" : "SCD" }]]
    if { $input == "NULL" || $net == "NULL" || ![reaches $net $input] } {
      fail scan "$label is broken at $name"
      incr scan_faults
      break
    }
    set this_clock [clock_of $inst]
    if { $kind == "latch" } {
      set reset [driver_of [[$inst findITerm RESET_B] getNet]]
      if { [[$inst getMaster] getName] != "sg13g2_dllrq_1"
           || $reset == "NULL" || [[[$reset getInst] getMaster] getName] != "sg13g2_tiehi"
           || [[$inst findITerm GATE_N] getNet] != [[$previous findITerm CLK] getNet] } {
        fail scan "$label: latch $name is not a lockup latch on the launching clock"
        incr scan_faults
      }
    } elseif { $previous != "" && [$previous findITerm CLK] != "NULL" && $this_clock != $previous_clock } {
      fail scan "$label hops from $previous_clock to $this_clock at $name without a lockup latch"
      incr scan_faults
    }
    if { $position == 0 && [$inst getName] in $dividers } {
      incr divider_heads
      set first_divider 1
    }
    if { $position == 1 && [$inst getName] in $dividers && [info exists first_divider] } {
      incr divider_heads
    }
    if { $previous != "" && [regexp {stage1(\\?\[\d+\\?\])?(\$.*)?$} [$previous getName]]
         && ![regexp {stage2} $name] } {
      fail scan "$label: synchronizer first stage [$previous getName] is followed by $name"
      incr scan_faults
    }
    set previous $inst
    set previous_clock $this_clock
    set net [[$inst findITerm Q] getNet]
    incr position
  }
  if { $previous != "" && [$previous getName] != "" } {
    set drives_tail 0
    set tail_pad [pad_instance $block $tail]
    if { $net != "NULL" && $tail_pad != "NULL" && [reaches $net [$tail_pad findITerm c2p]] } {
      set drives_tail 1
    }
    if { !$drives_tail } {
      fail scan "$label does not end on the $tail pad register"
      incr scan_faults
    }
  }
}
if { $divider_heads != 2 } {
  fail scan "the byte clock dividers do not stand at the head of a chain"
  incr scan_faults
}
set scan_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
  if { [string match sg13g2_sdfrbp* [[$inst getMaster] getName]] } {
    if { [spare_name $inst] } {
      set fault [spare_fault $inst]
      if { $fault != "" } {
        fail scan "spare flop [$inst getName] is in use ($fault) but in no chain"
        incr scan_faults
      }
      incr spare_flops
      continue
    }
    incr scan_flops
    if { ![info exists chained($inst)] } {
      fail scan "[$inst getName] is in no chain"
      incr scan_faults
    }
    set driver [driver_of [[$inst findITerm SCE] getNet]]
    set depth 0
    while { $driver != "NULL" && [regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]] && $depth < 16 } {
      set driver [driver_of [[[$driver getInst] findITerm A] getNet]]
      incr depth
    }
    if { $driver == "NULL" || [[$driver getInst] getName] != [[pad_instance $block scan_en] getName] || $depth == 0 } {
      fail scan "scan enable of [$inst getName] does not come from scan_en through buffers"
      incr scan_faults
    }
  }
}
if { $scan_faults == 0 } {
  pass scan "[llength $chains] chains over $scan_flops flops, lockup latches on every domain change, $spare_flops unused spare flops outside them"
}

# ROUTING LAYERS
# A level's settings may include others from the project's flow folder, which
# are read where the include stands, so that the last setting wins as in make.
set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
proc read_settings { path settings } {
  set config [open $path]
  while { [gets $config line] >= 0 } {
    if { [regexp {^\s*export\s+(MIN_ROUTING_LAYER|MAX_ROUTING_LAYER)\s*\??=\s*(\S+)} $line -> key value] } {
      dict set settings $key $value
    } elseif { [regexp {^\s*include\s+\$\(FLOW_DIR\)/(\S+)$} $line -> name] } {
      set settings [read_settings [file join $::flow_dir $name] $settings]
    }
  }
  close $config
  return $settings
}
set settings [read_settings $::env(FLOW_CONFIG) {}]
set layer_faults 0
if { [dict exists $settings MIN_ROUTING_LAYER] == 0 || [dict get $settings MIN_ROUTING_LAYER] != "Metal2"
     || [dict exists $settings MAX_ROUTING_LAYER] == 0 || [dict get $settings MAX_ROUTING_LAYER] != "Metal5" } {
  fail layers "flow settings route signals on [dict get [dict merge {MIN_ROUTING_LAYER ? MAX_ROUTING_LAYER ?} $settings] MIN_ROUTING_LAYER]..[dict get [dict merge {MIN_ROUTING_LAYER ? MAX_ROUTING_LAYER ?} $settings] MAX_ROUTING_LAYER], not Metal2..Metal5"
  incr layer_faults
}
set allowed {Metal2 Metal3 Metal4 Metal5 Via1 Via2 Via3 Via4}
# Wires before routing are the pre-routes alone; the routed layout's wires
# are judged by the signal layer check, so this group is not asked of it.
foreach net [expr { [lsearch -exact $groups layers] >= 0 ? [$block getNets] : {} }] {
  if { [$net isSpecial] || [$net getWire] == "NULL" } {
    continue
  }
  foreach shape [[$net getWire] getShapes] {
    set layer [[$shape getTechLayer] getName]
    if { $layer ni $allowed && !([$shape isVia]) } {
      fail layers "net [$net getName] has wire on $layer"
      incr layer_faults
      break
    }
  }
}
if { $layer_faults == 0 } {
  pass layers "signals on Metal2..Metal5"
}

foreach group $groups {
  if { ![info exists checked($group)] } {
    puts "FAIL $group: not checked"
    incr failures
  }
}
puts "$failures failures"
exit [expr { $failures > 0 }]
