# CONSTRAINTS ON THE TREE
set ::clock_tree_built 1
read_sdc $::env(CLOCK_TREE_SDC)
estimate_parasitics -placement

# Arrivals past half the core period belong to the falling edge.
set ::half_period [expr { [get_property [get_clocks core_clk] period] / 2.0 }]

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

# Mean rise arrival over a list of clock pins.
proc mean_arrival { iterms } {
  set sum 0.0
  foreach iterm $iterms {
    set sum [expr { $sum + [rise_arrival $iterm] }]
  }
  return [expr { $sum / [llength $iterms] }]
}

# Only a net of the tree's strong cells (x8 and x16) may take a new branch.
# The tree builder balances with weak cells as well, and the wire of a new
# branch on one of those slows its whole subtree: in run S2 an SRAM's lead
# buffer hung on a sg13g2_buf_1, which took that SRAM and 164 flops of the
# configuration unit 0.5 ns late and the core_clk skew to 0.89 ns.
proc strong_driver { net { stub 0 } } {
  set driver [driver_of $net]
  set sizes [expr { $stub ? {_(4|8|16)$} : {_(8|16)$} }]
  return [expr { $driver != "NULL" && [regexp $sizes [[[$driver getInst] getMaster] getName]] }]
}

# The cell that a clock net hangs from through buffers and inverters alone
# (the clock pad, a clock gate or the byte clock mask), with the parity of
# the inverters on the way. A new branch must hang from the same cell, with
# the same parity, as the pins had: a net behind another gate carries
# core_clk too, but gated. In run S3 an output port branch fed from a clock
# gate's subtree clocked that port's pad registers and divider with the
# gate's enable, which the sign-off equivalence check and the gate-level
# workload run failed.
proc clock_root { net } {
  set inverted 0
  for { set depth 0 } { $depth < 64 && $net != "NULL" } { incr depth } {
    set driver [driver_of $net]
    if { $driver == "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [string match sg13g2_inv_* $master] } {
      set inverted [expr { !$inverted }]
    } elseif { ![string match sg13g2_buf_* $master] } {
      return [list [$inst getName] $inverted]
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# A new branch may delay the loads that its source net already drives by
# this much at most.
set ::branch_load_limit 0.05

# The input pins on a net other than the given buffer's.
proc other_loads { net buffer } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [$iterm getInst] != $buffer } {
      lappend loads $iterm
    }
  }
  return $loads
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

# Feeds a new clock buffer from the strong tree net of the clock's own
# polarity near it, and with the buffer size, that bring the given pins'
# mean arrival nearest the target. The ancestors of the pins' old leaf alone
# lie 0.1 to 0.2 ns apart, too coarse, and a far source brings a long wire
# whose estimate strays most from the routed delay. Each choice is timed; one
# whose wire delays the source net's own loads by more than branch_load_limit
# is not taken. With beside set, the buffer stands beside each source as it
# is timed and drives the wire to the pins itself. A source then takes only a
# stub and the buffer's input, so nets of x4 cells may serve as well.
proc feed_near { buffer pins target radius masters root { beside 0 } } {
  if { $root == "" } {
    error "the pins of [$buffer getName] hang from no clock cell"
  }
  set block [ord::get_db_block]
  lassign [centre_of [list $buffer]] x y
  estimate_parasitics -placement
  set candidates {}
  foreach net [$block getNets] {
    if { [$net getSigType] != "CLOCK" || ![strong_driver $net $beside] || $net == [[$buffer findITerm X] getNet] } {
      continue
    }
    # The kit's fanout limit of 8 holds on clock nets too.
    if { [llength [other_loads $net $buffer]] >= 8 } {
      continue
    }
    if { [clock_root $net] != $root } {
      continue
    }
    set driver [driver_of $net]
    set arrival [rise_arrival $driver]
    # A net of the opposite polarity reaches its rising edge half a period on.
    if { ![string is double -strict $arrival] || $arrival > $::half_period } {
      continue
    }
    lassign [centre_of [list [$driver getInst]]] dx dy
    set distance [expr { (abs($dx - $x) + abs($dy - $y)) / 1000.0 }]
    if { $distance > $radius } {
      continue
    }
    set loads [other_loads $net $buffer]
    lappend candidates [list $net $arrival \
      [expr { [llength $loads] ? [mean_arrival $loads] : 0.0 }] $distance]
  }
  if { ![llength $candidates] } {
    error "no strong core_clk tree net within $radius um of [$buffer getName]"
  }
  # The stages from the buffer's input to the pins, timed once from the
  # nearest source, and about 0.3 ps an um of wire to the source, rank the
  # sources before each of the best is timed.
  set nearest [lindex [lsort -real -index 3 $candidates] 0 0]
  [$buffer findITerm A] connect $nearest
  estimate_parasitics -placement
  set stages [expr { [mean_arrival $pins] - [rise_arrival [$buffer findITerm A]] }]
  [$buffer findITerm A] disconnect
  set ranked {}
  foreach candidate $candidates {
    lassign $candidate net arrival baseline distance
    set guess [expr { $arrival + 0.0003 * $distance + $stages }]
    lappend ranked [list $net [expr { abs($guess - $target) }] $baseline $distance]
  }
  set candidates $ranked
  set best ""
  foreach candidate [lrange [lsort -real -index 1 $candidates] 0 7] {
    lassign $candidate net guess baseline distance
    [$buffer findITerm A] connect $net
    if { $beside } {
      lassign [centre_of [list [[driver_of $net] getInst]]] dx dy
      $buffer setLocation [expr { int($dx) }] [expr { int($dy) }]
    }
    foreach master $masters {
      $buffer swapMaster [[ord::get_db] findMaster $master]
      estimate_parasitics -placement
      # Of two sources that serve alike, the nearer.
      set error [expr { abs([mean_arrival $pins] - $target) + 0.0001 * $distance }]
      set loads [other_loads $net $buffer]
      set shift [expr { [llength $loads] ? [mean_arrival $loads] - $baseline : 0.0 }]
      if { $shift <= $::branch_load_limit && ($best == "" || $error < [lindex $best 2]) } {
        set best [list $net $master $error [$buffer getLocation]]
      }
    }
    [$buffer findITerm A] disconnect
  }
  if { $best == "" } {
    error "every strong core_clk tree net near [$buffer getName] slows its own loads"
  }
  lassign $best net master error location
  [$buffer findITerm A] connect $net
  $buffer swapMaster [[ord::get_db] findMaster $master]
  $buffer setLocation {*}$location
  estimate_parasitics -placement
  return [mean_arrival $pins]
}

# Mean rise arrival of the core_clk flops, whose rising edge they take.
proc flop_mean_arrival { } {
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
    if { $arrival < $::half_period } {
      set sum [expr { $sum + $arrival }]
      incr count
    }
  }
  return [list [expr { $sum / $count }] $count]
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
      set port_divider($group) [$inverter findITerm A]
    } else {
      puts "Divider [[$source getInst] getName] stays on its leaf"
    }
  }
}

lassign [flop_mean_arrival] flop_mean flop_count
set old_nets {}
foreach group [lsort [array names port_pins]] {
  set pins $port_pins($group)
  set tree_mean [mean_arrival $pins]
  set root [clock_root [[lindex $pins 0] getNet]]
  foreach pin $pins {
    if { [clock_root [$pin getNet]] != $root } {
      error "the pad registers of $group hang from different clock cells"
    }
  }
  foreach pin $pins {
    lappend old_nets [$pin getNet]
  }

  # Leaves of up to eight pad registers in order along the pads.
  set divider [expr { [info exists port_divider($group)] ? $port_divider($group) : "" }]
  set keyed {}
  foreach pin $pins {
    if { $pin == $divider } {
      continue
    }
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

  # The divider hangs from the branch itself, a leaf stage ahead of the pad
  # registers, so that the forwarded edge leaves about 0.15 ns earlier than
  # from a leaf. Output hold at the longest high time of core_clk takes that
  # from output setup, which had 0.84 ns in run B5.
  if { $divider != "" } {
    $divider disconnect
    $divider connect [[$branch findITerm X] getNet]
  }
  set arrival [feed_near $branch $pins $flop_mean 1000 {sg13g2_buf_8 sg13g2_buf_16} $root]
  puts [format "Port %s: %d pins on %d leaves, mean arrival %.3f ns (tree %.3f ns, flops %.3f ns)" \
    $group [llength $pins] [llength $leaves] $arrival $tree_mean $flop_mean]
}
drop_idle_leaves $old_nets

# SRAM CLOCK LEAD
# Each SRAM clock pin gets a buffer of its own, fed from the strong tree net
# within 400 um, and with the buffer size, that bring the pin closest to
# SRAM_CLOCK_LEAD ahead of the mean flop arrival. The early clock adds hold
# margin at the SRAM inputs and time on the read path. The lead is what the
# 0.6 ns skew target leaves once the routed flops' spread above their mean
# and the SRAMs' own spread are counted (the specification's floorplan
# section derives it); SRAM input hold beyond it is met by hold cells.
set lead $::env(SRAM_CLOCK_LEAD)
lassign [flop_mean_arrival] flop_mean count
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
  set root [clock_root [$clock_pin getNet]]
  lappend old_nets [$clock_pin getNet]
  set leaf [[driver_of [$clock_pin getNet]] getInst]
  set name sram_clock_[llength $old_nets]
  set buffer [new_buffer sg13g2_buf_8 $name {*}[centre_of [list $leaf]]]
  $clock_pin disconnect
  $clock_pin connect [[$buffer findITerm X] getNet]
  set arrival [feed_near $buffer [list $clock_pin] $target 400 {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} $root]

  # In the channel between the packet buffer's western banks every strong net
  # within 400 um is a late leaf net, and runs N5 and N7 left both banks 0.08
  # to 0.17 ns short of their lead. A pin more than 0.05 ns off its target is
  # fed again from within 1,000 um by a buffer beside its source.
  if { abs($arrival - $target) > 0.05 } {
    [$buffer findITerm A] disconnect
    set arrival [feed_near $buffer [list $clock_pin] $target 1000 {sg13g2_buf_8 sg13g2_buf_16} $root 1]
  }
  puts [format "SRAM %s lead buffer %s on %s" [$inst getName] [[$buffer getMaster] getName] \
    [[[$buffer findITerm A] getNet] getName]]
}
drop_idle_leaves $old_nets
global_connect
estimate_parasitics -placement
set sram_arrivals {}
foreach inst $srams {
  set arrival [rise_arrival [$inst findITerm A_CLK]]
  lappend sram_arrivals $arrival
  puts [format "SRAM %s clock at %.3f ns" [$inst getName] $arrival]
}

# EARLY DOMAINS IN SHIFT
# In shift one scan clock drives every clock pin, and every register must lie
# within 3% of its 40 ns period (1.2 ns) of the mean arrival over all of them.
# The trees of ref_clk and of the input clocks are shallow beside core_clk's,
# whose gated branches sit one gate and a subtree deeper. Delay cells at the
# root of each such tree bring its mean to within 0.5 ns of the core flops'.
# Each domain keeps its own skew, and functional timing of its ports follows
# the later clock.
set domain_gap 0.5
proc pin_mean_arrival { pins } {
  set sum 0.0
  foreach pin $pins {
    set sum [expr { $sum + [get_property $pin arrival_max_rise] }]
  }
  return [expr { $sum / [llength $pins] }]
}
set delay_master sg13g2_dlygate4sd3_1
lassign [flop_mean_arrival] flop_mean count
foreach port {ref_clk in0_clk in1_clk in2_clk in3_clk in4_clk in5_clk in6_clk in7_clk} {
  set pad [$block findInst u_pad_${port}/u_cell]
  set root [[$pad findITerm p2c] getNet]
  set pins {}
  foreach pin [get_pins -hierarchical */CLK] {
    if { [lsearch [lmap clock [get_property $pin clocks] { get_name $clock }] $port] >= 0 } {
      lappend pins $pin
    }
  }
  set domain_mean [pin_mean_arrival $pins]
  set added 0
  while { $flop_mean - $domain_mean > $domain_gap && $added < 8 } {
    lassign [centre_of [list [[lindex [other_loads $root NULL] 0] getInst]]] x y
    set name ${port}_shift_delay_$added
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $delay_master] $name]
    set net [odb::dbNet_create $block ${name}_clock]
    $net setSigType CLOCK
    foreach iterm [$root getITerms] {
      if { [$iterm isInputSignal] } {
        $iterm disconnect
        $iterm connect $net
      }
    }
    [$cell findITerm X] connect $net
    [$cell findITerm A] connect $root
    $cell setLocation [expr { int($x) }] [expr { int($y) }]
    $cell setPlacementStatus PLACED
    global_connect
    estimate_parasitics -placement
    incr added
    set domain_mean [pin_mean_arrival $pins]
  }
  puts [format "Domain %s: %d registers at a mean of %.3f ns after %d delay cells, core flops %.3f ns" \
    $port [llength $pins] $domain_mean $added $flop_mean]
}

# The spread that the tree leaves, from placement estimates, as the skew
# target counts it: flops and SRAMs together.
set flop_arrivals {}
foreach pin [get_pins -hierarchical */CLK] {
  set cell [get_cells -of_objects $pin]
  if { ![string match sg13g2_*dfrbp* [get_property $cell ref_name]] } {
    continue
  }
  if { [lsearch [lmap clock [get_property $pin clocks] { get_name $clock }] core_clk] < 0 } {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if { $arrival < $::half_period } {
    lappend flop_arrivals $arrival
  }
}
set all_arrivals [concat $flop_arrivals $sram_arrivals]
puts [format "core_clk tree: flops %.3f to %.3f ns, SRAMs %.3f to %.3f ns, spread %.3f ns" \
  [tcl::mathfunc::min {*}$flop_arrivals] [tcl::mathfunc::max {*}$flop_arrivals] \
  [tcl::mathfunc::min {*}$sram_arrivals] [tcl::mathfunc::max {*}$sram_arrivals] \
  [expr { [tcl::mathfunc::max {*}$all_arrivals] - [tcl::mathfunc::min {*}$all_arrivals] }]]

# SHIFT MODE
# Repair sees the shift constraints beside the functional ones, at both
# corners, because one scan clock on every tree gives hold checks between the
# trees and at the chain heads that functional mode does not have.
read_sdc -mode func $::env(CLOCK_TREE_SDC)
read_sdc -mode shift $::env(CLOCK_TREE_SHIFT_SDC)
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
corner_wire_rc shift_slow slow
corner_wire_rc shift_fast fast
set_mode func
estimate_parasitics -placement

# SCAN ENABLE BRANCHES
# The tester changes scan_en 1 ns after a shift edge at the pins, so every
# scan enable must see the change after its own register's clock, less the
# flop's hold time. The core tree and the delayed input roots reach their
# registers after the enable tree does, so each domain's branch head gets
# delay cells until the worst hold slack at its scan enables reaches the hold
# margin at both shift corners. The enable tree's long nets route on Metal4
# and Metal5, and the platform's signal wire value put the enable 0.49 ns
# late on run N3, so the branches are timed with those two layers' values.
proc enable_sinks { net } {
  set sinks {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [string match scan_enable_* [$inst getName]] } {
      lappend sinks {*}[enable_sinks [[$inst findITerm X] getNet]]
    } elseif { [[$iterm getMTerm] getName] == "SCE" } {
      lappend sinks [sta_pin $iterm]
    }
  }
  return $sinks
}
proc worst_hold { pins scenes } {
  set worst ""
  foreach scene $scenes {
    foreach path_end [find_timing_paths -path_delay min -to $pins -scene $scene -group_path_count 1] {
      set slack [get_property $path_end slack]
      if { $worst == "" || $slack < $worst } {
        set worst $slack
      }
    }
  }
  return $worst
}
proc hold_net { net held } {
  $net setDoNotTouch $held
  foreach iterm [$net getITerms] {
    [$iterm getInst] setDoNotTouch $held
  }
}
set enable_scenes {shift_slow shift_fast}
set_mode shift
foreach scene $enable_scenes {
  set_wire_rc -signal -layers {Metal4 Metal5} -corner $scene
}
estimate_parasitics -placement
set heads {}
foreach inst [$block getInsts] {
  if { [regexp {^scan_enable_\w+_clk$} [$inst getName]] } {
    lappend heads [$inst getName]
  }
}
foreach head_name [lsort $heads] {
  set head [$block findInst $head_name]
  set pins [enable_sinks [[$head findITerm X] getNet]]
  set before [worst_hold $pins $enable_scenes]
  set slack $before
  set added 0
  while { $slack < $::env(HOLD_SLACK_MARGIN) && $added < 8 } {
    set input [$head findITerm A]
    set source [$input getNet]
    set cell_name ${head_name}_delay_$added
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $delay_master] $cell_name]
    set net [odb::dbNet_create $block ${cell_name}_out]
    hold_net $source 0
    $head setDoNotTouch 0
    $input disconnect
    $input connect $net
    [$cell findITerm X] connect $net
    [$cell findITerm A] connect $source
    hold_net $source 1
    hold_net $net 1
    lassign [centre_of [list $head]] x y
    $cell setLocation [expr { int($x) }] [expr { int($y) }]
    $cell setPlacementStatus PLACED
    global_connect
    estimate_parasitics -placement
    incr added
    set slack [worst_hold $pins $enable_scenes]
  }
  puts [format "Scan enable %s: %d pins, worst shift hold %.3f ns, %.3f ns after %d delay cells" \
    $head_name [llength $pins] $before $slack $added]
}
corner_wire_rc shift_slow slow
corner_wire_rc shift_fast fast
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
repair_design_helper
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
