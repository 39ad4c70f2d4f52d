# SPARE CELLS
# One set of spare clusters is spread over the standard-cell rows on a square
# grid after global placement, so that detailed placement legalizes them with
# the logic. The floorplan document gives the reasons for the pitch, the
# coverage radius and the mix (Floorplan, Spare cells).
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set ::spare_dbu $dbu

foreach name {SPARE_PITCH_UM SPARE_RADIUS_UM} {
  if { ![info exists ::env($name)] || ![string is double -strict $::env($name)] } {
    utl::error FLW 951 "$name is not set."
  }
}
set pitch [expr { round($::env(SPARE_PITCH_UM) * $dbu) }]
set radius [expr { $::env(SPARE_RADIUS_UM) * $dbu }]

# MIX
# Kind, master and count in each cluster. Gates take the netlist's most used
# master of each function; the flops are the scan twin of the netlist's flop.
set ::spare_mix {
  nand2 sg13g2_nand2_1   1
  nor2  sg13g2_nor2_1    1
  inv   sg13g2_inv_1     2
  buf   sg13g2_buf_2     1
  mux2  sg13g2_mux2_1    1
  aoi22 sg13g2_a22oi_1   1
  xor2  sg13g2_xor2_1    1
  flop  sg13g2_sdfrbpq_1 2
}
# The kit's tie cells have a fanout limit of eight.
set tie_fanout 8

# CLOCK
# Spare flops hang on the core_clk net at the pad, like every ungated flop,
# so that the tree builder places them in the tree.
set clock_net "NULL"
foreach iterm [[[$block findBTerm core_clk] getNet] getITerms] {
  set inst [$iterm getInst]
  if { [string match PAD* [[$inst getMaster] getType]] } {
    set clock_net [[$inst findITerm p2c] getNet]
  }
}
if { $clock_net == "NULL" } {
  utl::error FLW 952 "The core_clk pad drives no net."
}

# ROWS
# Hooks are sourced inside a procedure, so what the procedures below share
# is global.
set ::spare_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend ::spare_rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient]]
}
if { [llength $::spare_rows] == 0 } {
  utl::error FLW 953 "The core has no rows."
}

# The row point nearest to (x, y) at the middle of its row: x, y of the row's
# origin, distance and orientation.
proc nearest_row_point { x y } {
  set best ""
  foreach row $::spare_rows {
    lassign $row x1 y1 x2 y2 orient
    set px [expr { min(max($x, $x1), $x2 - 40000) }]
    if { $px < $x1 } {
      continue
    }
    set cy [expr { ($y1 + $y2) / 2 }]
    set distance [expr { hypot($px - $x, $cy - $y) }]
    if { $best == "" || $distance < [lindex $best 2] } {
      set best [list $px $y1 $distance $orient]
    }
  }
  return $best
}

# GRID
# Each grid point takes the nearest row point within a quarter pitch of it in
# x and y. Points over a macro or its halo get no cluster; the coverage step
# below adds clusters where rows beside a macro are left too far away.
set core [$block getCoreArea]
set ::spare_core_y [$core yMin]
set sites {}
for { set y [expr { [$core yMin] + $pitch / 2 }] } { $y < [$core yMax] } { incr y $pitch } {
  for { set x [expr { [$core xMin] + $pitch / 2 }] } { $x < [$core xMax] } { incr x $pitch } {
    set point [nearest_row_point $x $y]
    if { $point == "" } {
      continue
    }
    lassign $point px py
    if { abs($px - $x) <= $pitch / 4 && abs($py - $y) <= $pitch / 4 } {
      lappend sites [list $px $py [lindex $point 3]]
    }
  }
}

# COVERAGE
# Every fifth row (19 um apart) is sampled each 20 um and at its end. A
# sample farther than the radius from every cluster gets a cluster of its
# own, the farthest first, until none is left; a cluster at a row's end
# starts 40 um before it.
proc coverage { sites } {
  set worst 0.0
  set worst_point ""
  foreach row $::spare_rows {
    lassign $row x1 y1 x2 y2 orient
    set cy [expr { ($y1 + $y2) / 2 }]
    if { (($y1 - $::spare_core_y) / ($y2 - $y1)) % 5 != 0 } {
      continue
    }
    set samples {}
    for { set x $x1 } { $x < $x2 } { incr x [expr { 20 * $::spare_dbu }] } {
      lappend samples $x
    }
    lappend samples $x2
    foreach x $samples {
      set nearest ""
      foreach site $sites {
        set distance [expr { hypot([lindex $site 0] - $x, [lindex $site 1] + 1890 - $cy) }]
        if { $nearest == "" || $distance < $nearest } {
          set nearest $distance
        }
      }
      if { $nearest > $worst } {
        set worst $nearest
        set worst_point [list [expr { max($x1, min($x, $x2 - 40000)) }] $y1 $orient]
      }
    }
  }
  return [list $worst $worst_point]
}
set grid_sites [llength $sites]
lassign [coverage $sites] worst worst_point
while { $worst > $radius } {
  lappend sites $worst_point
  lassign [coverage $sites] worst worst_point
}

# CLUSTERS
# Cells of a cluster stand side by side from the cluster's point; detailed
# placement legalizes them. Every input is tied low through tie cells of at
# most eight loads each, outputs stay open, and the flops are held in reset.
# Gates and tie cells are dont_touch, so that repair neither uses nor removes
# them; the flops stay free for the tree builder.
set tielo [$db findMaster sg13g2_tielo]
set spare_cells 0
set tie_cells 0
set index 0
foreach site [lsort -integer -index 0 [lsort -integer -index 1 $sites]] {
  lassign $site x y orient
  set cluster [format "spare_%02d" $index]
  incr index
  set inputs {}
  set held {}
  set offset 0
  foreach {kind master_name count} $::spare_mix {
    set master [$db findMaster $master_name]
    if { $master == "NULL" } {
      utl::error FLW 954 "No master $master_name."
    }
    for { set n 0 } { $n < $count } { incr n } {
      set inst [odb::dbInst_create $block $master "${cluster}_${kind}_$n"]
      $inst setLocation [expr { $x + $offset }] $y
      $inst setOrient $orient
      $inst setPlacementStatus PLACED
      incr offset [$master getWidth]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if { [$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] != "INPUT" } {
          continue
        }
        if { [$mterm getName] == "CLK" } {
          $iterm connect $clock_net
        } else {
          lappend inputs $iterm
        }
      }
      if { $kind != "flop" } {
        lappend held $inst
      }
      incr spare_cells
    }
  }
  set tie 0
  for { set first 0 } { $first < [llength $inputs] } { incr first $tie_fanout } {
    set inst [odb::dbInst_create $block $tielo "${cluster}_tielo_$tie"]
    $inst setLocation [expr { $x + $offset }] $y
    $inst setOrient $orient
    $inst setPlacementStatus PLACED
    incr offset [$tielo getWidth]
    set net [odb::dbNet_create $block "${cluster}_tie_$tie"]
    [$inst findITerm L_LO] connect $net
    foreach iterm [lrange $inputs $first [expr { $first + $tie_fanout - 1 }]] {
      $iterm connect $net
    }
    lappend held $inst
    $net setDoNotTouch 1
    incr tie
    incr tie_cells
  }
  foreach inst $held {
    $inst setDoNotTouch 1
  }
}
global_connect
puts [format "Spare cells: %d clusters (%d on the %.0f um grid, %d added for coverage), %d spare cells, %d tie cells, farthest row point %.1f um from a cluster" \
  [llength $sites] $grid_sites [expr { $pitch / double($dbu) }] [expr { [llength $sites] - $grid_sites }] \
  $spare_cells $tie_cells [expr { $worst / $dbu }]]
