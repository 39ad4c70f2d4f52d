set failures 0
proc fail { group message } {
  puts "FAIL $group: $message"
  incr ::failures
}
proc pass { group message } {
  puts "ok   $group: $message"
}

foreach name {TOP OUT WORK TECH_LEF CORNERS FILES FIGURES} {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    puts "FAIL inputs: $name is not given"
    exit 1
  }
}
set out $::env(OUT)
set top $::env(TOP)

# SIGN-OFF FIGURES
# Die size, port count and clock periods, as the sign-off report gives them.
set signoff [dict create]
set periods [dict create]
if { [catch { set list [open $::env(FIGURES)] } message] } {
  fail signoff "no sign-off figures: $message"
} else {
  while { [gets $list line] >= 0 } {
    if { [regexp {^period (\S+) ([\d.]+)$} $line -> port period] } {
      dict set periods $port $period
    } elseif { [regexp {^(\w+) ([\d.]+)$} $line -> name value] } {
      dict set signoff $name $value
    } elseif { [string trim $line] != "" } {
      fail signoff "unparsed line in $::env(FIGURES): $line"
    }
  }
  close $list
}
# A figure that the report lacks is failed by its reader, and here by each
# view that needs it.
proc signoff_figure { name } {
  if { ![dict exists $::signoff $name] } {
    return ""
  }
  return [dict get $::signoff $name]
}
set die_width [signoff_figure die_width_um]
set die_height [signoff_figure die_height_um]
set port_count [signoff_figure ports]
if { ![dict size $periods] } {
  fail signoff "no sign-off clock periods"
}

# FILES
foreach name $::env(FILES) {
  set file $out/$name
  if { ![file exists $file] } {
    fail files "$name is missing"
  } elseif { [file size $file] == 0 } {
    fail files "$name is empty"
  } else {
    pass files "$name, [file size $file] bytes"
  }
}

# The port list comes from the netlist check, which links the netlist.
if { [catch { set list [open $::env(WORK)/ports.txt] } message] } {
  fail ports "no port list from the netlist check: $message"
  set ports {}
} else {
  set ports [lsort [split [string trim [read $list]] "\n"]]
  close $list
}

# ABSTRACT
read_lef $::env(TECH_LEF)
if { [catch { read_lef $out/$top.lef } message] } {
  fail lef "$top.lef does not read: $message"
} else {
  set master [[ord::get_db] findMaster $top]
  if { $master == "NULL" || $master == "" } {
    fail lef "$top.lef has no macro $top"
  } else {
    set signals {}
    set supplies {}
    foreach term [$master getMTerms] {
      if { [$term getSigType] in {POWER GROUND} } {
        lappend supplies [$term getName]
      } else {
        lappend signals [$term getName]
      }
    }
    set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
    set width [expr { [$master getWidth] / double($dbu) }]
    set height [expr { [$master getHeight] / double($dbu) }]
    set size "$width x $height um"
    set pin_count [expr { [llength $signals] + [llength $supplies] }]
    if { [$master getType] != "BLOCK" || [$master getWidth] <= 0 || [$master getHeight] <= 0 } {
      fail lef "macro $top is [$master getType] of $size"
    } elseif { [lsort $signals] != $ports } {
      fail lef "signal pins differ from the netlist's [llength $ports] ports"
    } elseif { ![llength $supplies] } {
      fail lef "no supply pins"
    } elseif { $die_width == "" || $die_height == "" } {
      fail lef "block of $size, but no sign-off die size to compare"
    } elseif { abs($width - $die_width) > 0.001 || abs($height - $die_height) > 0.001 } {
      fail lef "block of $size, sign-off has $die_width x $die_height um"
    } elseif { $port_count == "" } {
      fail lef "$pin_count pins, but no sign-off port count to compare"
    } elseif { $pin_count != $port_count } {
      fail lef "$pin_count pins, sign-off counts $port_count ports"
    } else {
      pass lef "block of $size and $pin_count pins as signed off, signal pins as in the netlist, supplies [lsort $supplies]"
    }
  }
}

# TIMING VIEWS
# The corner's voltage is in its name (1p08V is 1.08 V), and each view must
# carry it, which shows that its session loaded that corner alone.
foreach corner $::env(CORNERS) {
  set name ${top}_$corner.lib
  if { [catch { read_liberty $out/$name } message] } {
    fail liberty "$name does not read: $message"
    continue
  }
  set cell [get_lib_cells -quiet ${top}_$corner/$top]
  if { $cell == "" } {
    fail liberty "$name has no cell $top in library ${top}_$corner"
    continue
  }
  set pins {}
  foreach pin [get_lib_pins -of_objects $cell] {
    lappend pins [get_name $pin]
  }
  set timed {}
  foreach arc_set [$cell timing_arc_sets] {
    lappend timed [[$arc_set to] name] [[$arc_set from] name]
  }
  set untimed {}
  foreach pin $pins {
    if { [lsearch -exact $timed $pin] < 0 } {
      lappend untimed $pin
    }
  }
  set file [open $out/$name]
  set text [read $file]
  close $file
  regexp {_(\d+)p(\d+)V_} $corner -> volts decimals
  set voltage $volts.$decimals
  set supplies [regexp -all {pg_pin\s*\(\s*"?\w+"?\s*\)} $text]
  if { [lsort $pins] != $ports } {
    fail liberty "$name: pins differ from the netlist's [llength $ports] ports"
  } elseif { ![llength [$cell timing_arc_sets]] } {
    fail liberty "$name has no timing arcs"
  } elseif { ![regexp {nom_voltage\s*:\s*([\d.]+)} $text -> nominal] || $nominal != $voltage } {
    fail liberty "$name is not at $voltage V"
  } elseif { $port_count == "" } {
    fail liberty "$name: [llength $pins] pins and $supplies supplies, but no sign-off port count to compare"
  } elseif { [llength $pins] + $supplies != $port_count } {
    fail liberty "$name: [llength $pins] pins and $supplies supplies, sign-off counts $port_count ports"
  } else {
    pass liberty "$name: [llength $pins] pins and $supplies supplies as signed off, [llength [$cell timing_arc_sets]] arc sets at $voltage V"
    puts "note liberty: $name: no arc at [join $untimed {, }]"
  }

  # Each signed-off clock must be a clock pin of the model whose minimum
  # period fits in the sign-off period. The pin groups of this writer are
  # flat, so a group runs up to the next pin group.
  set starts [regexp -all -inline -indices {pin\s*\("([^"]+)"\)\s*\{} $text]
  set groups [dict create]
  for { set index 0 } { $index < [llength $starts] } { incr index 2 } {
    set first [lindex $starts $index 0]
    set next [lindex $starts [expr { $index + 2 }] 0]
    set last [expr { $next == "" ? [string length $text] : $next - 1 }]
    dict set groups [string range $text {*}[lindex $starts [expr { $index + 1 }]]] \
      [string range $text $first $last]
  }
  set period_faults 0
  dict for {port period} $periods {
    if { ![dict exists $groups $port] || ![regexp {clock\s*:\s*true} [dict get $groups $port]] } {
      fail liberty "$name: $port is not a clock pin"
      incr period_faults
    } elseif { ![regexp {timing_type\s*:\s*minimum_period\s*;[^\}]*\{\s*values\s*\(\s*"([\d.]+)"} \
                  [dict get $groups $port] -> minimum] } {
      fail liberty "$name: $port has no minimum period"
      incr period_faults
    } elseif { $minimum > $period } {
      fail liberty "$name: $port needs a period of $minimum ns, sign-off has $period ns"
      incr period_faults
    }
  }
  if { !$period_faults && [dict size $periods] } {
    pass liberty "$name: [dict size $periods] clock pins, each within its signed-off period"
  }
}

puts "$failures failures"
exit [expr { $failures > 0 }]
