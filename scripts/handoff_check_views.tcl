set failures 0
proc fail { group message } {
  puts "FAIL $group: $message"
  incr ::failures
}
proc pass { group message } {
  puts "ok   $group: $message"
}

foreach name {OUT WORK TECH_LEF CORNERS FILES} {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    puts "FAIL inputs: $name is not given"
    exit 1
  }
}
set out $::env(OUT)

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
if { [catch { read_lef $out/speke_tsr.lef } message] } {
  fail lef "speke_tsr.lef does not read: $message"
} else {
  set master [[ord::get_db] findMaster speke_tsr]
  if { $master == "NULL" || $master == "" } {
    fail lef "speke_tsr.lef has no macro speke_tsr"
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
    set size "[expr { [$master getWidth] / $dbu }] x [expr { [$master getHeight] / $dbu }] um"
    if { [$master getType] != "BLOCK" || [$master getWidth] <= 0 || [$master getHeight] <= 0 } {
      fail lef "macro speke_tsr is [$master getType] of $size"
    } elseif { [lsort $signals] != $ports } {
      fail lef "signal pins differ from the netlist's [llength $ports] ports"
    } elseif { ![llength $supplies] } {
      fail lef "no supply pins"
    } else {
      pass lef "block of $size, [llength $signals] signal pins as in the netlist, supplies [lsort $supplies]"
    }
  }
}

# TIMING VIEWS
# The corner's voltage is in its name (1p08V is 1.08 V), and each view must
# carry it, which shows that its session loaded that corner alone.
foreach corner $::env(CORNERS) {
  set name speke_tsr_$corner.lib
  if { [catch { read_liberty $out/$name } message] } {
    fail liberty "$name does not read: $message"
    continue
  }
  set cell [get_lib_cells -quiet speke_tsr_$corner/speke_tsr]
  if { $cell == "" } {
    fail liberty "$name has no cell speke_tsr in library speke_tsr_$corner"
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
  set header [read $file 4000]
  close $file
  regexp {_(\d+)p(\d+)V_} $corner -> volts decimals
  set voltage $volts.$decimals
  if { [lsort $pins] != $ports } {
    fail liberty "$name: pins differ from the netlist's [llength $ports] ports"
  } elseif { ![llength [$cell timing_arc_sets]] } {
    fail liberty "$name has no timing arcs"
  } elseif { ![regexp {nom_voltage\s*:\s*([\d.]+)} $header -> nominal] || $nominal != $voltage } {
    fail liberty "$name is not at $voltage V"
  } else {
    pass liberty "$name: [llength $pins] pins, [llength [$cell timing_arc_sets]] arc sets at $voltage V"
    puts "note liberty: $name: no arc at [join $untimed {, }]"
  }
}

puts "$failures failures"
exit [expr { $failures > 0 }]
