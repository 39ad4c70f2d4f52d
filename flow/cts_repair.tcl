# CONSTRAINTS ON THE TREE
set ::clock_tree_built 1
read_sdc $::env(CLOCK_TREE_SDC)
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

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

# SRAM CLOCK LEAD
# Each SRAM clock pin gets a buffer of its own, fed from the tree net whose
# arrival brings the pin closest to 0.3 ns ahead of the mean flop arrival.
# The early clock adds hold margin at the SRAM inputs and time on the read
# path, while the flops' own spread stays inside the 0.6 ns skew target.
set lead 0.3
set stage_delay 0.1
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
set buffer_master [[ord::get_db] findMaster sg13g2_buf_8]
set index 0
foreach inst $srams {
  set clock_pin [$inst findITerm A_CLK]
  set now [rise_arrival $clock_pin]
  set best ""
  set best_error [expr { abs($now - $target) }]
  foreach candidate [lrange [ancestors $clock_pin] 1 end] {
    lassign $candidate net arrival
    set error [expr { abs($arrival + $stage_delay - $target) }]
    if { $error < $best_error } {
      set best $net
      set best_error $error
    }
  }
  if { $best == "" } {
    puts [format "SRAM %s stays at %.3f ns" [$inst getName] $now]
    continue
  }
  set leaf_net [$clock_pin getNet]
  set leaf [[driver_of $leaf_net] getInst]
  set name sram_clock_$index
  set buffer [odb::dbInst_create $block $buffer_master $name]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm X] connect $net
  $clock_pin disconnect
  $clock_pin connect $net
  $buffer setLocation {*}[$leaf getLocation]
  $buffer setPlacementStatus PLACED
  # A leaf that drove the SRAM alone is left with no load.
  if { [llength [$leaf_net getITerms]] == 1 } {
    odb::dbInst_destroy $leaf
    odb::dbNet_destroy $leaf_net
  }

  # The new stage's own delay depends on the wire from its source, so the
  # source is chosen again with the delay as timed, up to three times.
  set source $best
  for { set pass 0 } { $pass < 3 } { incr pass } {
    estimate_parasitics -placement
    set actual [rise_arrival $clock_pin]
    set delay [expr { $actual - [rise_arrival [driver_of $source]] }]
    set choice $source
    set choice_error [expr { abs($actual - $target) }]
    foreach candidate [ancestors [$buffer findITerm A]] {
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
  incr index
}
global_connect
estimate_parasitics -placement
foreach inst $srams {
  puts [format "SRAM %s clock at %.3f ns" [$inst getName] [rise_arrival [$inst findITerm A_CLK]]]
}

# REPAIR
repair_timing_helper -setup
repair_timing_helper -hold
detailed_placement
check_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
