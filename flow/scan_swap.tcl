set db [ord::get_db]
set block [ord::get_db_block]

# SCAN ENABLE
# Every scan flop's SCE starts on the core side of the scan_en pad. The
# stitch step later rebuilds this net as a buffer tree.
set scan_port [$block findBTerm scan_en]
if { $scan_port == "NULL" } {
  utl::error FLW 921 "No scan_en port."
}
set scan_enable "NULL"
foreach iterm [[$scan_port getNet] getITerms] {
  set pad [$iterm getInst]
  if { [string match PAD* [[$pad getMaster] getType]] } {
    set scan_enable [[$pad findITerm p2c] getNet]
  }
}
if { $scan_enable == "NULL" } {
  utl::error FLW 922 "The scan_en pad drives no net."
}

# SWAP
# Each plain flop becomes the scan flop with the same drive and outputs.
# swapMaster needs equal pin lists, so the twin is a new instance that takes
# over the old one's name and connections.
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if { ![regexp {^sg13g2_dfrbp(q?)_([12])$} $name -> q drive] } {
    continue
  }
  set twin [$db findMaster sg13g2_sdfrbp${q}_$drive]
  set inst_name [$inst getName]
  set location [$inst getLocation]
  set connections {}
  set held {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND} } {
      lappend connections [[$iterm getMTerm] getName] $net
      # The output pad nets are held against repair, which also bars this swap.
      if { [$net isDoNotTouch] } {
        $net setDoNotTouch 0
        lappend held $net
      }
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $inst_name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  foreach net $held {
    $net setDoNotTouch 1
  }
  [$scan_flop findITerm SCE] connect $scan_enable
  incr swapped
}
global_connect
puts "Scan swap: $swapped flops"
