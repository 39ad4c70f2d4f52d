# CONSTRAINTS ON THE TREE
set ::clock_tree_built 1
read_sdc $::env(CLOCK_TREE_SDC)
estimate_parasitics -placement

set block [ord::get_db_block]

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}
proc sta_pin { iterm } {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}
proc rise_arrival { iterm } {
  return [get_property [sta_pin $iterm] arrival_max_rise]
}

# Tree nets above a clock pin that carry its own polarity, nearest first, each
# with the arrival at its driver.
proc ancestors { iterm } {
  set found {}
  set inverted 0
  set net [$iterm getNet]
  while { $net != "NULL" } {
    set driver [driver_of $net]
    if { $driver == "NULL" } {
      break
    }
    set master [[[$driver getInst] getMaster] getName]
    if { [string match PAD* [[[$driver getInst] getMaster] getType]] } {
      break
    }
    if { !$inverted } {
      lappend found [list $net [rise_arrival $driver]]
    }
    if { [string match sg13g2_inv_* $master] } {
      set inverted [expr { !$inverted }]
    } elseif { ![string match sg13g2_buf_* $master] } {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $found
}

# Mean rise arrival over a list of clock pins.
proc mean_arrival { iterms } {
  set sum 0.0
  foreach iterm $iterms {
    set sum [expr { $sum + [rise_arrival $iterm] }]
  }
  return [expr { $sum / [llength $iterms] }]
}

# Feeds a new buffer from the tree net above it that brings the given pins
# nearest the target arrival. The new stages' delay depends on the wire from
# the source, so the source is chosen again with the delay as timed, up to
# three times.
proc feed_from_tree { buffer candidates pins target } {
  lassign [lindex $candidates 0] source
  [$buffer findITerm A] connect $source
  for { set pass 0 } { $pass < 3 } { incr pass } {
    estimate_parasitics -placement
    set actual [mean_arrival $pins]
    set delay [expr { $actual - [rise_arrival [driver_of $source]] }]
    set choice $source
    set choice_error [expr { abs($actual - $target) }]
    foreach candidate $candidates {
      lassign $candidate net arrival
      set error [expr { abs($arrival + $delay - $target) }]
      if { $error < $choice_error - 0.02 } {
        set choice $net
        set choice_error $error
      }
    }
    if { $choice == $source } {
      break
    }
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $choice
    set source $choice
  }
  return [mean_arrival $pins]
}

# The output net takes a name of its own, because a netlist reader refuses a
# cell and a wire of one name.
proc new_buffer { master name x y } {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_clock]
  $net setSigType CLOCK
  [$buffer findITerm X] connect $net
  $buffer setLocation [expr { int($x) }] [expr { int($y) }]
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc centre_of { insts } {
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $insts {
    set box [$inst getBBox]
    set sum_x [expr { $sum_x + ([$box xMin] + [$box xMax]) / 2.0 }]
    set sum_y [expr { $sum_y + ([$box yMin] + [$box yMax]) / 2.0 }]
  }
  return [list [expr { $sum_x / [llength $insts] }] [expr { $sum_y / [llength $insts] }]]
}

# Drops leaf buffers that the moves left without a load.
proc drop_idle_leaves { nets } {
  foreach net [lsort -unique $nets] {
    set driver [[lindex [$net getITerms] 0] getInst]
    if { [llength [$net getITerms]] == 1 && [regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]] } {
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
    }
  }
}

# OUTPUT PORT BRANCHES
# The pad registers and byte clock divider of each output port leave the
# tree's leaves for a branch of their own beside their pads: one buffer
# feeds a leaf buffer for every eight of them, and the branch hangs from the
# tree net that keeps their mean arrival where the tree put it. The divider
# joins through the inverter that gives it the falling edge.
array set port_pins {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != "sg13g2_IOPadOut16mA" } {
    continue
  }
  set port [[[$inst findITerm pad] getNet] getName]
  set group [expr { [string match outb_* $port] ? "outb" : "outa" }]
  set driver [[driver_of [[$inst findITerm c2p] getNet]] getInst]
  if { [$driver findITerm CLK] != "NULL" } {
    lappend port_pins($group) [$driver findITerm CLK]
    continue
  }
  foreach iterm [$driver getITerms] {
    if { ![$iterm isInputSignal] || [$iterm getNet] == "NULL" } {
      continue
    }
    set source [driver_of [$iterm getNet]]
    if { $source == "NULL" || [[$source getInst] findITerm CLK] == "NULL" } {
      continue
    }
    set clock_net [[[$source getInst] findITerm CLK] getNet]
    set inverter [[driver_of $clock_net] getInst]
    if { [string match sg13g2_inv_* [[$inverter getMaster] getName]] && [llength [$clock_net getITerms]] == 2 } {
      lappend port_pins($group) [$inverter findITerm A]
    } else {
      puts "Divider [[$source getInst] getName] stays on its leaf"
    }
  }
}

set old_nets {}
foreach group [lsort [array names port_pins]] {
  set pins $port_pins($group)
  set target [mean_arrival $pins]
  set candidates [lrange [ancestors [lindex $pins 0]] 1 end]
  foreach pin $pins {
    lappend old_nets [$pin getNet]
  }

  # Leaves of up to eight pins in order along the pads.
  set keyed {}
  foreach pin $pins {
    lassign [centre_of [list [$pin getInst]]] x y
    lappend keyed [list [expr { $group == "outa" ? $y : $x }] $pin]
  }
  set ordered [lmap item [lsort -real -index 0 $keyed] { lindex $item 1 }]
  set leaves {}
  for { set first 0 } { $first < [llength $ordered] } { incr first 8 } {
    set chunk [lrange $ordered $first [expr { $first + 7 }]]
    set leaf [new_buffer sg13g2_buf_8 ${group}_port_leaf_[llength $leaves] \
      {*}[centre_of [lmap pin $chunk { $pin getInst }]]]
    foreach pin $chunk {
      $pin disconnect
      $pin connect [[$leaf findITerm X] getNet]
    }
    lappend leaves $leaf
  }
  set branch [new_buffer sg13g2_buf_16 ${group}_port_branch {*}[centre_of $leaves]]
  foreach leaf $leaves {
    [$leaf findITerm A] connect [[$branch findITerm X] getNet]
  }
  set arrival [feed_from_tree $branch $candidates $pins $target]
  puts [format "Port %s: %d pins on %d leaves, mean arrival %.3f ns (tree %.3f ns)" \
    $group [llength $pins] [llength $leaves] $arrival $target]
}
drop_idle_leaves $old_nets

# SRAM CLOCK LEAD
# Each SRAM clock pin gets a buffer of its own, fed from the tree net whose
# arrival brings the pin closest to 0.3 ns ahead of the mean flop arrival.
# The early clock adds hold margin at the SRAM inputs and time on the read
# path, while the flops' own spread stays inside the 0.6 ns skew target.
set lead 0.3
set sum 0.0
set count 0
foreach pin [get_pins -hierarchical */CLK] {
  set cell [get_cells -of_objects $pin]
  if { ![string match sg13g2_*dfrbp* [get_property $cell ref_name]] } {
    continue
  }
  if { [lsearch [lmap clock [get_property $pin clocks] { get_name $clock }] core_clk] < 0 } {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  # The byte clock dividers take the falling edge.
  if { $arrival < 8.51 / 2 } {
    set sum [expr { $sum + $arrival }]
    incr count
  }
}
set flop_mean [expr { $sum / $count }]
set target [expr { $flop_mean - $lead }]
puts [format "Mean core_clk flop arrival %.3f ns over %d flops, SRAM target %.3f ns" $flop_mean $count $target]

set srams {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] == "BLOCK" } {
    lappend srams $inst
  }
}
set old_nets {}
foreach inst $srams {
  set clock_pin [$inst findITerm A_CLK]
  set candidates [lrange [ancestors $clock_pin] 1 end]
  lappend old_nets [$clock_pin getNet]
  set leaf [[driver_of [$clock_pin getNet]] getInst]
  set name sram_clock_[llength $old_nets]
  set buffer [new_buffer sg13g2_buf_8 $name {*}[centre_of [list $leaf]]]
  $clock_pin disconnect
  $clock_pin connect [[$buffer findITerm X] getNet]
  feed_from_tree $buffer $candidates [list $clock_pin] $target
}
drop_idle_leaves $old_nets
global_connect
estimate_parasitics -placement
foreach inst $srams {
  puts [format "SRAM %s clock at %.3f ns" [$inst getName] [rise_arrival [$inst findITerm A_CLK]]]
}

# SHIFT MODE
# Repair sees the shift constraints beside the functional ones, at both
# corners, because one scan clock on every tree gives hold checks between the
# trees and at the chain heads that functional mode does not have.
read_sdc -mode func $::env(CLOCK_TREE_SDC)
read_sdc -mode shift $::env(CLOCK_TREE_SHIFT_SDC)
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
set_mode func
estimate_parasitics -placement

# REPAIR
# The clock trees are held while timing is repaired. Left free, repair slowed
# the inverters behind one scheduler clock gate by 0.5 ns, which took the
# core_clk skew to 0.85 ns.
set held_tree {}
foreach net [$block getNets] {
  if { [$net getSigType] != "CLOCK" } {
    continue
  }
  set driver [driver_of $net]
  if { $driver != "NULL" && ![[$driver getInst] isDoNotTouch]
       && [string match CORE* [[[$driver getInst] getMaster] getType]] } {
    [$driver getInst] setDoNotTouch 1
    lappend held_tree [$driver getInst]
  }
}
puts "Held [llength $held_tree] clock tree cells"
repair_timing_helper -setup
repair_timing_helper -hold
foreach inst $held_tree {
  $inst setDoNotTouch 0
}
detailed_placement
check_placement
estimate_parasitics -placement
foreach scene {slow fast shift_slow shift_fast} {
  puts [format "Scene %s: worst setup slack %.3f ns, worst hold slack %.3f ns" $scene \
    [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
}
