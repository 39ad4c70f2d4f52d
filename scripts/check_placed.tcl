set failures 0
array set checked {}
proc fail { group message } {
  puts "FAIL $group: $message"
  incr ::failures
  set ::checked($group) 1
}
proc pass { group message } {
  puts "ok   $group: $message"
  set ::checked($group) 1
}

foreach name {PLACED_DEF SDC SLOW_LIBS} {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    puts "FAIL inputs: $name is not given"
    exit 1
  }
}
foreach file [concat $::env(PLACED_DEF) $::env(SDC) $::env(SLOW_LIBS)] {
  if { ![file readable $file] } {
    puts "FAIL inputs: $file is not readable"
    exit 1
  }
}

source [file join [file dirname [info script]] views.tcl]
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_def $::env(PLACED_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um { value } {
  return [format %.3f [expr { $value / double($::dbu) }]]
}

# CONSTRAINTS
# Every message of the SDC reader counts as a fault, so a name that matches
# nothing fails here even where the reader only warns.
sta::redirect_string_begin
set status [catch { read_sdc $::env(SDC) } error]
set messages [sta::redirect_string_end]
if { $status } {
  fail constraints "reading $::env(SDC) stopped: $error"
}
set sdc_faults 0
foreach line [split $messages \n] {
  if { [string trim $line] != "" } {
    fail constraints $line
    incr sdc_faults
  }
}
if { !$status && $sdc_faults == 0 } {
  pass constraints "$::env(SDC) read without a message"
}

# ENDPOINTS
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set report [sta::redirect_string_end]
set unconstrained {}
set count 0
foreach line [split $report \n] {
  if { [regexp {There (?:is|are) (\d+) unconstrained endpoints?} $line -> count] } {
    continue
  }
  set name [string trim $line]
  if { $name == "" } {
    continue
  }
  # A forwarded clock port is the source of its generated clock, and the data
  # ports are timed against it, so it has no requirement of its own.
  set port [get_ports -quiet $name]
  if { $port != "" && [sta::is_clock_src [sta::get_port_pin $port]] } {
    incr count -1
    continue
  }
  lappend unconstrained $name
}
if { $count > 0 || [llength $unconstrained] > 0 } {
  fail endpoints "[llength $unconstrained] unconstrained endpoints, first: [lrange $unconstrained 0 9]"
} else {
  pass endpoints "every endpoint is constrained"
}

# MACROS
# Each macro is placed, lies inside the core on the manufacturing grid, and
# overlaps no other macro.
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] == "BLOCK" } {
    lappend macros $inst
  }
}
set macro_faults 0
foreach inst $macros {
  set name [$inst getName]
  if { ![$inst isPlaced] } {
    fail macros "$name is not placed ([$inst getPlacementStatus])"
    incr macro_faults
    continue
  }
  set box [$inst getBBox]
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
       || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    fail macros "$name at ([um [$box xMin]], [um [$box yMin]]) leaves the core"
    incr macro_faults
  }
  foreach edge [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    if { $grid > 0 && $edge % $grid != 0 } {
      fail macros "$name has an edge at [um $edge] um, off the [um $grid] um grid"
      incr macro_faults
      break
    }
  }
}
for { set i 0 } { $i < [llength $macros] } { incr i } {
  set box [[lindex $macros $i] getBBox]
  for { set j [expr { $i + 1 }] } { $j < [llength $macros] } { incr j } {
    set other [[lindex $macros $j] getBBox]
    if { [$box xMin] < [$other xMax] && [$other xMin] < [$box xMax]
         && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax] } {
      fail macros "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
      incr macro_faults
    }
  }
}
if { [llength $macros] == 0 } {
  fail macros "no macro in the layout"
} elseif { $macro_faults == 0 } {
  pass macros "[llength $macros] macros placed in the core on the [um $grid] um grid, none overlapping"
}

# SUPPLY PINS
# Core cells and macros take VDD and VSS, and the pad cells' I/O pins take
# IOVDD and IOVSS.
set supply_faults 0
set supply_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type ni {POWER GROUND} } {
      continue
    }
    incr supply_pins
    set pin [[$iterm getMTerm] getName]
    if { [string match -nocase io* $pin] } {
      set want [expr { $type == "POWER" ? "IOVDD" : "IOVSS" }]
    } else {
      set want [expr { $type == "POWER" ? "VDD" : "VSS" }]
    }
    set net [$iterm getNet]
    if { $net == "NULL" } {
      if { $supply_faults < 20 } {
        fail supply "[$inst getName]/$pin is not connected, it belongs on $want"
      }
      incr supply_faults
    } elseif { [$net getName] != $want || [$net getSigType] != $type } {
      if { $supply_faults < 20 } {
        fail supply "[$inst getName]/$pin is on [$net getName], not $want"
      }
      incr supply_faults
    }
  }
}
if { $supply_faults > 20 } {
  fail supply "$supply_faults supply pins in all are off their nets"
}

# Each core grid is connected from its pads to every stripe and macro strap.
# Cells are not on their rows before detailed placement, so their rail
# contacts are left to the pin check above.
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if { $net == "NULL" } {
    fail supply "no $net_name net"
    incr supply_faults
    continue
  }
  sta::redirect_string_begin
  set status [catch { check_power_grid -net $net_name -floorplanning } result]
  set grid_report [sta::redirect_string_end]
  if { $status || $result != 1 } {
    fail supply "check_power_grid on $net_name: [string trim "$result $grid_report"]"
    incr supply_faults
  }
}
if { $supply_faults == 0 } {
  pass supply "$supply_pins supply pins on their nets, VDD and VSS grids connected"
}

foreach group {constraints endpoints macros supply} {
  if { ![info exists checked($group)] } {
    puts "FAIL $group: not checked"
    incr failures
  }
}
puts "$failures failures"
exit [expr { $failures > 0 }]
