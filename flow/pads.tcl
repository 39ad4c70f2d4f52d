set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# PAD SUPPLIES
add_global_connection -net {VDD} -pin_pattern {^vdd$} -power
add_global_connection -net {VSS} -pin_pattern {^vss$} -ground
add_global_connection -net {IOVDD} -pin_pattern {^iovdd$} -power
add_global_connection -net {IOVSS} -pin_pattern {^iovss$} -ground

# IO ROWS
# Bond pads sit outside the pad cells, 70 um inside the seal ring.
set bondpad_size 70
set sealring_offset 70
set pad_length 180
set pad_width 80
set io_offset [expr { $bondpad_size + $sealring_offset }]
make_fake_io_site -name IOLibSite -width 1 -height $pad_length
make_fake_io_site -name IOLibCSite -width $pad_length -height $pad_length
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite \
  -corner_site IOLibCSite -offset $io_offset

# PAD TABLE
# Signal pads are found by the port on their pad pin, supply pads by name.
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
  utl::error FLW 901 "No pad cell found for $name."
}

set table [open [file join [file dirname [info script]] pads.csv]]
gets $table
set entries {}
while { [gets $table line] >= 0 } {
  lappend entries [split $line ,]
}
close $table

# EVEN SITES
# 22 sites a side between the corner cells, each pad centred on its site.
# West sites count from the top and north sites from the east, so that site
# order is package pin order.
set die [expr { [[$block getDieArea] xMax] / double($dbu) }]
set first [expr { $io_offset + $pad_length }]
set pitch [expr { ($die - 2 * $first) / 22.0 }]
set pad_names {}
foreach entry $entries {
  lassign $entry pin side site name cell
  set inst [pad_instance $block $name]
  if { [[$inst getMaster] getName] != $cell } {
    utl::error FLW 902 "Pad $name is [[$inst getMaster] getName], the table says $cell."
  }
  switch $side {
    west  { set centre [expr { $die - $first - ($site - 0.5) * $pitch }] }
    south { set centre [expr { $first + ($site - 0.5) * $pitch }] }
    east  { set centre [expr { $first + ($site - 0.5) * $pitch }] }
    north { set centre [expr { $die - $first - ($site - 0.5) * $pitch }] }
  }
  set location [expr { round($centre - $pad_width / 2.0) }]
  place_pad -row IO_[string toupper $side] -location $location [$inst getName]
  lappend pad_names [$inst getName]
}

# CORNERS AND FILL
place_corners sg13g2_Corner
set fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000
  sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$fillers
}
connect_by_abutment

# BOND PADS
place_bondpad -bond bondpad_70x70 $pad_names -offset "5.0 -$bondpad_size"
remove_io_rows
