set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# FIRST PLACEMENT
# With the pad ring every port is placed, so the flow skips this placement.
# Stitching by location needs one.
set unplaced 0
foreach inst [$block getInsts] {
  if { ![$inst isPlaced] } {
    incr unplaced
  }
}
if { $unplaced > 0 } {
  global_placement -skip_io -density [place_density_with_lb_addon] \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
    -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
}

# HELD NETS
# The output pad nets are held against repair, which also bars new loads on
# them, so the hold is lifted while the chains are stitched.
set held {}
foreach net [$block getNets] {
  if { [$net isDoNotTouch] } {
    $net setDoNotTouch 0
    lappend held $net
  }
}

# NETS AT THE PADS
proc pad_of_port { block port } {
  set bterm [$block findBTerm $port]
  if { $bterm == "NULL" } {
    utl::error FLW 931 "No port $port."
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if { [string match PAD* [[[$iterm getInst] getMaster] getType]] } {
      return [$iterm getInst]
    }
  }
  utl::error FLW 932 "Port $port has no pad cell."
}

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

# CLOCK DOMAINS
# A register's domain is the clock port that its clock pin traces back to,
# through buffers, inverters and clock gates, with the edge that it takes.
proc clock_domain { block iterm } {
  set inverted 0
  set net [$iterm getNet]
  for { set depth 0 } { $depth < 64 } { incr depth } {
    if { $net == "NULL" } {
      return ""
    }
    set driver [driver_of $net]
    if { $driver == "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [string match PAD* [[$inst getMaster] getType]] } {
      set port [[[$inst findITerm pad] getNet] getName]
      return [list $port [expr { $inverted ? "fall" : "rise" }]]
    }
    if { [string match sg13g2_inv_* $master] } {
      set inverted [expr { !$inverted }]
      set net [[$inst findITerm A] getNet]
    } elseif { [string match sg13g2_buf_* $master] } {
      set net [[$inst findITerm A] getNet]
    } elseif { [string match sg13g2_*lgcp_* $master] } {
      set net [[$inst findITerm CLK] getNet]
    } else {
      utl::error FLW 933 "Clock of [[$iterm getInst] getName] passes $master [$inst getName]."
    }
  }
  utl::error FLW 934 "Clock of [[$iterm getInst] getName] is not traced."
}

proc centre { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc distance { a b } {
  lassign $a ax ay
  lassign $b bx by
  return [expr { abs($ax - $bx) + abs($ay - $by) }]
}

# SCAN FLOPS BY DOMAIN
set flops {}
foreach inst [$block getInsts] {
  if { [string match sg13g2_sdfrbp* [[$inst getMaster] getName]] } {
    lappend flops $inst
  }
}

# Output data pad registers end the chains.
set tails {}
foreach output {outa outb} {
  for { set bit 0 } { $bit < 8 } { incr bit } {
    set pad [pad_of_port $block "${output}_data\[$bit\]"]
    set driver [driver_of [[$pad findITerm c2p] getNet]]
    if { $driver == "NULL" || ![string match sg13g2_sdfrbp* [[[$driver getInst] getMaster] getName]] } {
      utl::error FLW 935 "${output}_data\[$bit\] is not driven by a scan flop."
    }
    lappend tails [$driver getInst]
  }
}

# The byte clock dividers, found from the clock ports, lead a chain.
set dividers {}
foreach output {outa outb} {
  set pad [pad_of_port $block ${output}_clk]
  set mask [[driver_of [[$pad findITerm c2p] getNet]] getInst]
  foreach iterm [$mask getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
      set driver [driver_of [$iterm getNet]]
      if { $driver != "NULL" && [string match sg13g2_sdfrbp* [[[$driver getInst] getMaster] getName]] } {
        lappend dividers [$driver getInst]
      }
    }
  }
}
if { [llength $dividers] != 2 } {
  utl::error FLW 936 "Found [llength $dividers] byte clock dividers, not 2."
}

# A synchronizer's first stage is always followed by its own second stage,
# so that its output never feeds a scan path elsewhere.
proc base_name { inst } {
  return [regsub {\$.*$} [string map {\\ {}} [$inst getName]] {}]
}
foreach inst $flops {
  set by_name([base_name $inst]) $inst
}
set second_stage {}
foreach inst $flops {
  set name [base_name $inst]
  if { [regexp {^(.*[./])stage1(\[\d+\])?$} $name -> prefix bit] } {
    if { ![info exists by_name(${prefix}stage2$bit)] } {
      utl::error FLW 937 "Synchronizer stage $name has no second stage."
    }
    set partner($inst) $by_name(${prefix}stage2$bit)
    lappend second_stage $by_name(${prefix}stage2$bit)
  }
}

array set domain_flops {}
foreach inst $flops {
  if { $inst in $tails || $inst in $dividers || $inst in $second_stage } {
    continue
  }
  set domain [clock_domain $block [$inst findITerm CLK]]
  if { $domain == "" } {
    utl::error FLW 938 "[$inst getName] has no clock."
  }
  lassign $domain port edge
  if { $edge != "rise" } {
    utl::error FLW 939 "[$inst getName] takes the falling edge of $port."
  }
  lappend domain_flops($port) $inst
}
foreach inst $dividers {
  lassign [clock_domain $block [$inst findITerm CLK]] port edge
  if { $port != "core_clk" || $edge != "fall" } {
    utl::error FLW 940 "Divider [$inst getName] is clocked by $edge $port."
  }
}

# ORDER BY LOCATION
# A serpentine over 40 um bands, north to south, keeps each hop short.
proc serpentine { insts } {
  set band [expr { 40 * [[ord::get_db_block] getDbUnitsPerMicron] }]
  set keyed {}
  foreach inst $insts {
    lassign [centre $inst] x y
    set row [expr { -($y / $band) }]
    set key [expr { ($row % 2) ? -$x : $x }]
    lappend keyed [list $row $key $inst]
  }
  set order {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend order [lindex $item 2]
  }
  return $order
}

proc with_partners { order } {
  upvar partner partner
  set result {}
  foreach inst $order {
    lappend result $inst
    if { [info exists partner($inst)] } {
      lappend result $partner($inst)
    }
  }
  return $result
}

# CHAINS
# Input and ref chains hold their own domain. The core domain is cut into
# seven chains of equal length along its serpentine.
set chains {}
for { set k 0 } { $k < 8 } { incr k } {
  if { ![info exists domain_flops(in${k}_clk)] } {
    utl::error FLW 941 "No registers on in${k}_clk."
  }
  lappend chains [list in${k}_clk in${k}_data [with_partners [serpentine $domain_flops(in${k}_clk)]]]
}
if { ![info exists domain_flops(ref_clk)] } {
  utl::error FLW 942 "No registers on ref_clk."
}
set ref_chain [with_partners [serpentine $domain_flops(ref_clk)]]

set core_order [serpentine $domain_flops(core_clk)]
set core_chains 7
set per_chain [expr { int(ceil([llength $core_order] / double($core_chains))) }]
set core_segments {}
for { set c 0 } { $c < $core_chains } { incr c } {
  lappend core_segments [with_partners [lrange $core_order [expr { $c * $per_chain }] \
    [expr { ($c + 1) * $per_chain - 1 }]]]
}
foreach port [array names domain_flops] {
  if { $port ni {core_clk ref_clk} && ![regexp {^in[0-7]_clk$} $port] } {
    utl::error FLW 943 "Registers on $port belong to no chain."
  }
}

# Heads: ref and core chains take the in{k}_valid pads nearest their first
# register, and both dividers go ahead of the core chain that starts nearest
# to them.
set free_heads {}
for { set k 0 } { $k < 8 } { incr k } {
  lappend free_heads in${k}_valid
}
proc take_nearest { names_var point locate } {
  upvar $names_var names
  set best ""
  foreach name $names {
    set d [distance $point [$locate $name]]
    if { $best == "" || $d < $best_distance } {
      set best $name
      set best_distance $d
    }
  }
  set names [lsearch -all -inline -not -exact $names $best]
  return $best
}
proc port_location { name } {
  return [centre [pad_of_port [ord::get_db_block] $name]]
}
lappend chains [list ref_clk [take_nearest free_heads [centre [lindex $ref_chain 0]] port_location] $ref_chain]

set divider_point [centre [lindex $dividers 0]]
set lead ""
for { set c 0 } { $c < $core_chains } { incr c } {
  set d [distance $divider_point [centre [lindex [lindex $core_segments $c] 0]]]
  if { $lead == "" || $d < $lead_distance } {
    set lead $c
    set lead_distance $d
  }
}
for { set c 0 } { $c < $core_chains } { incr c } {
  set segment [lindex $core_segments $c]
  if { $c == $lead } {
    set segment [concat $dividers $segment]
  }
  lappend chains [list core_clk [take_nearest free_heads [centre [lindex $segment 0]] port_location] $segment]
}

# Tails: each chain ends on the free data pad register nearest its last one.
proc tail_location { inst } {
  return [centre $inst]
}
set free_tails $tails
set stitched {}
foreach chain $chains {
  lassign $chain clock head members
  set tail [take_nearest free_tails [centre [lindex $members end]] tail_location]
  lappend stitched [list $clock $head $members $tail]
}

# STITCH
set tie_master [$db findMaster sg13g2_tiehi]
set latch_master [$db findMaster sg13g2_dllrq_1]
proc output_net { block inst pin } {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block scan_out_[incr ::scan_nets]]
    $iterm connect $net
  }
  return $net
}

set ::scan_nets 0
set hops 0
file mkdir [file dirname $::env(SCAN_CHAINS_FILE)]
# The chain list names cells as the netlist writes them, without the
# database's escapes.
proc plain_name { inst } {
  return [string map {\\ {}} [$inst getName]]
}
set record [open $::env(SCAN_CHAINS_FILE) w]
set index 0
set latches 0
foreach chain $stitched {
  lassign $chain clock head members tail
  set scan_in [[[pad_of_port $block $head] findITerm p2c] getNet]
  set net $scan_in
  foreach inst $members {
    [$inst findITerm SCD] connect $net
    set net [output_net $block $inst Q]

    # A divider's output is the source of its byte clock, a net that repair
    # does not buffer, so the hop to the next divider missed hold by 0.03 ps
    # at the fast corner in run N7. The hop leaves that net through a buffer
    # of its own, whose output hold repair can pad.
    if { $inst in $dividers } {
      set hop [odb::dbInst_create $block [$db findMaster sg13g2_buf_1] scan_divider_hop_$hops]
      [$hop findITerm A] connect $net
      set net [odb::dbNet_create $block scan_divider_hop_${hops}_out]
      [$hop findITerm X] connect $net
      lassign [centre $inst] x y
      $hop setLocation $x $y
      $hop setPlacementStatus PLACED
      incr hops
    }
  }

  # Lockup latch on the hop into the core's pad register, open while the
  # launching clock is low.
  set latch ""
  if { $clock != "core_clk" } {
    set last [lindex $members end]
    set latch [odb::dbInst_create $block $latch_master scan_lockup_$index]
    set tie [odb::dbInst_create $block $tie_master scan_lockup_tie_$index]
    set tie_net [odb::dbNet_create $block scan_lockup_tie_${index}_high]
    [$tie findITerm L_HI] connect $tie_net
    [$latch findITerm RESET_B] connect $tie_net
    [$latch findITerm D] connect $net
    [$latch findITerm GATE_N] connect [[$last findITerm CLK] getNet]
    lassign [centre $last] x y
    $latch setLocation $x $y
    $latch setPlacementStatus PLACED
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    set net [output_net $block $latch Q]
    incr latches
  }
  [$tail findITerm SCD] connect $net

  set tail_port ""
  foreach iterm [[[$tail findITerm Q] getNet] getITerms] {
    if { [string match PAD* [[[$iterm getInst] getMaster] getType]] } {
      set tail_port [[[[$iterm getInst] findITerm pad] getNet] getName]
    }
  }
  puts $record "chain $index $clock $head $tail_port [expr { [llength $members] + 1 }]"
  foreach inst $members {
    puts $record "  flop [plain_name $inst]"
  }
  if { $latch != "" } {
    puts $record "  latch [plain_name $latch]"
  }
  puts $record "  flop [plain_name $tail]"
  puts $record "end"
  incr index
}
close $record
puts "Scan stitch: $index chains, $latches lockup latches, [llength $flops] flops"

# SCAN ENABLE TREE
# Loads are split by location into groups of at most eight, the cell's
# fan-out limit, and each group gets a buffer at its centre.
set scan_enable [[[pad_of_port $block scan_en] findITerm p2c] getNet]

# Timing repair ahead of the stitch buffers the enable's fan-out, with
# buffers and inverter pairs. Those cells are taken out and their loads moved
# back onto the pad's net, so that the tree below is built in one piece. A
# load behind an odd number of inverters would change its polarity, so it
# stops the flow.
proc enable_loads { net parity } {
  set leaves {}
  set cells {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [string match sg13g2_buf_* $master] } {
      set output [$inst findITerm X]
      set step 0
    } elseif { [string match sg13g2_inv_* $master] } {
      set output [$inst findITerm Y]
      set step 1
    } else {
      lappend leaves [list $iterm $parity]
      continue
    }
    lappend cells $inst
    set output_net [$output getNet]
    if { $output_net != "NULL" } {
      lassign [enable_loads $output_net [expr { $parity ^ $step }]] below_leaves below_cells
      lappend leaves {*}$below_leaves
      lappend cells {*}$below_cells
    }
  }
  return [list $leaves $cells]
}

lassign [enable_loads $scan_enable 0] enable_leaves repair_cells
foreach leaf $enable_leaves {
  lassign $leaf iterm parity
  if { $parity } {
    utl::error FLW 945 "[[$iterm getInst] getName] takes scan_en through an odd number of inverters."
  }
}
foreach leaf $enable_leaves {
  set iterm [lindex $leaf 0]
  if { [$iterm getNet] != $scan_enable } {
    $iterm disconnect
    $iterm connect $scan_enable
  }
}
foreach inst $repair_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && [$iterm isOutputSignal] } {
      $iterm disconnect
      odb::dbNet_destroy $net
    } elseif { $net != "NULL" } {
      $iterm disconnect
    }
  }
  odb::dbInst_destroy $inst
}
puts "Scan enable: [llength $repair_cells] cells of earlier repair taken out"

set loads {}
set divider_loads {}
set other_loads 0
foreach iterm [$scan_enable getITerms] {
  if { ![$iterm isInputSignal] } {
    continue
  }
  if { [$iterm getInst] in $dividers } {
    lappend divider_loads $iterm
  } elseif { [[$iterm getMTerm] getName] == "SCE" } {
    lappend loads $iterm
  } else {
    incr other_loads
  }
}

# The dividers take the falling edge, so in shift their enable has half a
# period less than the others. They get a buffer of their own straight from
# the pad's net, and the tree leaves a place for it there.
set divider_buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_8] scan_enable_dividers]
set divider_net [odb::dbNet_create $block scan_enable_dividers_out]
[$divider_buffer findITerm X] connect $divider_net
foreach iterm $divider_loads {
  $iterm disconnect
  $iterm connect $divider_net
}
lassign [centre [lindex $dividers 0]] x y
$divider_buffer setLocation $x $y
$divider_buffer setPlacementStatus PLACED
[$divider_buffer findITerm A] connect $scan_enable
set room [expr { 8 - $other_loads - 1 }]
if { $room < 1 } {
  utl::error FLW 944 "The scan_en pad already drives $other_loads other loads."
}

proc split_groups { items size } {
  if { [llength $items] <= $size } {
    return [list $items]
  }
  set xs {}
  set ys {}
  foreach item $items {
    lassign [centre [$item getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  set dx [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set dy [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  set axis [expr { $dx >= $dy ? 0 : 1 }]
  set keyed {}
  foreach item $items {
    lappend keyed [list [lindex [centre [$item getInst]] $axis] $item]
  }
  set sorted {}
  foreach pair [lsort -integer -index 0 $keyed] {
    lappend sorted [lindex $pair 1]
  }
  set groups [expr { ([llength $sorted] + $size - 1) / $size }]
  set half [expr { $size * ($groups / 2) }]
  return [concat [split_groups [lrange $sorted 0 [expr { $half - 1 }]] $size] \
    [split_groups [lrange $sorted $half end] $size]]
}

# A buffer at the centre of the given loads drives them, and its input waits
# on the source net.
proc enable_buffer { name loads source } {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] $name]
  set net [odb::dbNet_create $block ${name}_out]
  [$buffer findITerm X] connect $net
  set sum_x 0
  set sum_y 0
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
    lassign [centre [$iterm getInst]] x y
    incr sum_x $x
    incr sum_y $y
  }
  $buffer setLocation [expr { $sum_x / [llength $loads] }] [expr { $sum_y / [llength $loads] }]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $source
  return [$buffer findITerm A]
}

# DOMAIN BRANCHES
# Each clock domain's scan enables hang from a branch of their own, which
# ends in one head buffer named after the domain's clock port. The tree stage
# puts delay cells ahead of a head where the domain's clock reaches its
# registers after the enable.
array set domain_loads {}
foreach iterm $loads {
  lassign [clock_domain $block [[$iterm getInst] findITerm CLK]] port edge
  lappend domain_loads($port) $iterm
}
set buffers 1
set heads {}
foreach port [lsort [array names domain_loads]] {
  set branch $domain_loads($port)
  set level 0
  while { [llength $branch] > 8 } {
    set inputs {}
    set group_index 0
    foreach group [split_groups $branch 8] {
      lappend inputs [enable_buffer scan_enable_${port}_${level}_$group_index $group $scan_enable]
      incr group_index
      incr buffers
    }
    set branch $inputs
    incr level
  }
  lappend heads [enable_buffer scan_enable_$port $branch $scan_enable]
  incr buffers
  puts "Scan enable: branch $port with [llength $domain_loads($port)] loads in [expr { $level + 1 }] levels"
}

# TRUNK
set loads $heads
set level 0
while { [llength $loads] > $room } {
  set inputs {}
  set group_index 0
  foreach group [split_groups $loads 8] {
    lappend inputs [enable_buffer scan_enable_${level}_$group_index $group $scan_enable]
    incr group_index
    incr buffers
  }
  set loads $inputs
  incr level
}

# ROOT BUFFER
# The pad drives one strong buffer at the nearest core edge, and that buffer
# drives the tree, because the pad's own output cannot drive the top of the
# tree across the die within its slew limit.
set pad_inst [pad_of_port $block scan_en]
set root_buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_16] scan_enable_root]
set root_net [odb::dbNet_create $block scan_enable_root_out]
[$root_buffer findITerm X] connect $root_net
foreach iterm [$scan_enable getITerms] {
  if { [$iterm getInst] == $pad_inst } {
    continue
  }
  $iterm disconnect
  $iterm connect $root_net
}
[$root_buffer findITerm A] connect $scan_enable
set core [$block getCoreArea]
lassign [centre $pad_inst] pad_x pad_y
set root_x [expr { min(max($pad_x, [$core xMin]), [$core xMax] - 20 * $dbu) }]
set root_y [expr { min(max($pad_y, [$core yMin]), [$core yMax] - 20 * $dbu) }]
$root_buffer setLocation $root_x $root_y
$root_buffer setPlacementStatus PLACED
incr buffers

global_connect
puts "Scan enable: $buffers buffers, [llength $heads] domain branches, $level trunk levels"

# Timing repair sees scan_en as a constant in functional mode and would take
# the tree apart, so its nets and buffers are held.
$scan_enable setDoNotTouch 1
foreach inst [$block getInsts] {
  if { [string match scan_enable_* [$inst getName]] } {
    $inst setDoNotTouch 1
    [[$inst findITerm X] getNet] setDoNotTouch 1
  }
}

foreach net $held {
  $net setDoNotTouch 1
}
