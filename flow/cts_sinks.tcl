set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# OUTPUT PORT CELLS AT THEIR PADS
# Each output port's pad registers, byte clock divider and clock mask gate are
# moved into the rows beside their own pads before the tree is built, so that
# the tree gives them one short leaf branch and the forwarded clock and its
# data leave from the same place. Detailed placement after the tree makes
# them legal.
proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

set depth [expr { 12 * $dbu }]
set moved 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != "sg13g2_IOPadOut16mA" } {
    continue
  }
  set driver [driver_of [[$inst findITerm c2p] getNet]]
  if { $driver == "NULL" } {
    continue
  }
  set cells [list [$driver getInst]]

  # The clock pad is driven by the mask gate, whose inputs come from the
  # divider register. The buffer that takes the divider's scan hop off the
  # byte clock net goes with it, or that net would reach back to where the
  # placer had the divider.
  set first [$driver getInst]
  if { ![string match sg13g2_*df* [[$first getMaster] getName]] } {
    foreach iterm [$first getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
        set source [driver_of [$iterm getNet]]
        if { $source != "NULL" && [string match sg13g2_*df* [[[$source getInst] getMaster] getName]] } {
          lappend cells [$source getInst]
          foreach load [[$source getNet] getITerms] {
            if { [string match scan_divider_hop_* [[$load getInst] getName]] } {
              lappend cells [$load getInst]
            }
          }
        }
      }
    }
  }

  # The target lies inside the core, in line with the pad's core-side pin.
  set pin [[$inst findITerm c2p] getBBox]
  set x [expr { ([$pin xMin] + [$pin xMax]) / 2 }]
  set y [expr { ([$pin yMin] + [$pin yMax]) / 2 }]
  set x [expr { min(max($x, [$core xMin] + $depth), [$core xMax] - $depth) }]
  set y [expr { min(max($y, [$core yMin] + $depth), [$core yMax] - $depth) }]
  foreach cell $cells {
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    incr moved
  }
}
puts "Moved $moved output port cells to their pads"

# OUTPUT PAD EDGES
# Each pad register drives its pad alone, and a buffer beside it takes its
# scan hop and core loads. The byte clock masks take the double strength.
# The rising delay of a 16 mA pad grows by about 0.5 ns for each ns of its
# input edge, and both the forwarded clock and the latest data rise there.
# In run B4 the long net of outb_valid cost that output 0.5 ns of its window,
# and the single strength masks put the forwarded edges 0.33 ns late, so
# output hold missed by 0.163 ns at the longest high time of core_clk.
set db [ord::get_db]
set tapped 0
set masks 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != "sg13g2_IOPadOut16mA" } {
    continue
  }
  set net [[$inst findITerm c2p] getNet]
  set driver [driver_of $net]
  if { $driver == "NULL" } {
    continue
  }
  set source [$driver getInst]
  if { [string match sg13g2_nor2b_* [[$source getMaster] getName]] } {
    $source swapMaster [$db findMaster sg13g2_nor2b_2]
    incr masks
    continue
  }
  set others {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [$iterm getInst] != $inst } {
      lappend others $iterm
    }
  }
  if { ![llength $others] } {
    continue
  }

  # The pad nets are held against repair, and a held net takes no new load.
  set port [string map {[ _ ] {}} [[[$inst findITerm pad] getNet] getName]]
  set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_4] ${port}_core_tap]
  set core_net [odb::dbNet_create $block ${port}_core_tap_out]
  $net setDoNotTouch 0
  foreach iterm $others {
    $iterm disconnect
    $iterm connect $core_net
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $core_net
  $net setDoNotTouch 1
  $buffer setLocation {*}[$source getLocation]
  $buffer setPlacementStatus PLACED
  incr tapped
}
global_connect
puts "Pad registers with a core tap: $tapped, byte clock masks at double strength: $masks"
detailed_placement
