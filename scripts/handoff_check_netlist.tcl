set failures 0
proc port_names {} {
  set names {}
  foreach port [get_ports *] {
    lappend names [get_name $port]
  }
  return [lsort $names]
}
proc fail { group message } {
  puts "FAIL $group: $message"
  incr ::failures
}
proc pass { group message } {
  puts "ok   $group: $message"
}

foreach name {TOP OUT WORK LEFS LIBS CORNERS FIGURES} {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    puts "FAIL inputs: $name is not given"
    exit 1
  }
}
set out $::env(OUT)
set top $::env(TOP)

# SIGN-OFF FIGURES
set port_count ""
set periods [dict create]
if { [catch { set list [open $::env(FIGURES)] } message] } {
  fail signoff "no sign-off figures: $message"
} else {
  while { [gets $list line] >= 0 } {
    if { [regexp {^period (\S+) ([\d.]+)$} $line -> port period] } {
      dict set periods $port $period
    }
    regexp {^ports (\d+)$} $line -> port_count
  }
  close $list
}

foreach lef $::env(LEFS) {
  read_lef $lef
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}

# NETLIST WITH SUPPLIES
if { [catch { read_verilog $out/$top.pg.v; link_design $top } message] } {
  fail netlist "$top.pg.v does not link: $message"
  set supplied_ports {}
} else {
  set supplied_ports [port_names]
  if { $port_count == "" } {
    fail netlist "$top.pg.v has [llength $supplied_ports] ports, but no sign-off port count to compare"
  } elseif { [llength $supplied_ports] != $port_count } {
    fail netlist "$top.pg.v has [llength $supplied_ports] ports, sign-off counts $port_count"
  } else {
    pass netlist "$top.pg.v links with [llength [get_cells *]] cells and [llength $supplied_ports] ports as signed off"
  }
}

# SCAN NETLIST
if { [catch { read_verilog $out/${top}_scan.v; link_design $top } message] } {
  fail scan "${top}_scan.v does not link: $message"
} else {
  set scan_flops [llength [get_cells -quiet -filter "ref_name =~ sg13g2_sdf*" *]]
  if { !$scan_flops } {
    fail scan "${top}_scan.v has no scan flops"
  } else {
    pass scan "${top}_scan.v links with [llength [get_cells *]] cells, $scan_flops scan flops"
  }
}

# NETLIST
if { [catch { read_verilog $out/$top.v; link_design $top } message] } {
  fail netlist "$top.v does not link: $message"
  exit 1
}
set ports [port_names]
pass netlist "$top.v links with [llength [get_cells *]] cells and [llength $ports] ports"
set supplies {}
foreach port $supplied_ports {
  if { [lsearch -exact $ports $port] < 0 } {
    lappend supplies $port
  }
}
if { [llength $supplied_ports] != [llength $ports] + [llength $supplies] || ![llength $supplies] } {
  fail netlist "the supply netlist's ports are not the signal ports plus supplies"
} else {
  pass netlist "the supply netlist adds the supplies $supplies"
}
set list [open $::env(WORK)/ports.txt w]
puts $list [join $ports "\n"]
close $list

# CONSTRAINTS
set ::clock_tree_built 1
foreach mode {func shift} {
  if { [catch { read_sdc $out/${top}_$mode.sdc } message] } {
    fail sdc "${top}_$mode.sdc does not read: $message"
  } else {
    pass sdc "${top}_$mode.sdc reads with [llength [all_clocks]] clocks"
  }

  # The signed-off periods are those of the functional mode.
  if { $mode == "func" } {
    if { ![dict size $periods] } {
      fail sdc "no sign-off clock periods to compare"
    }
    set period_faults 0
    dict for {port period} $periods {
      set clock [get_clocks -quiet $port]
      if { $clock == "" } {
        fail sdc "${top}_func.sdc has no clock $port"
        incr period_faults
      } elseif { abs([get_property $clock period] - $period) > 0.0005 } {
        fail sdc "${top}_func.sdc sets $port to [get_property $clock period] ns, sign-off has $period ns"
        incr period_faults
      }
    }
    if { !$period_faults && [dict size $periods] } {
      pass sdc "${top}_func.sdc has the [dict size $periods] signed-off clock periods"
    }
  }
}

# PARASITICS
# A driver may stay unannotated only where its net has no load, as on a
# clock buffer that the tree left without sinks.
foreach corner $::env(CORNERS) {
  set spef $out/${top}_$corner.spef
  if { [catch { read_spef $spef } message] } {
    fail spef "[file tail $spef] does not read: $message"
    continue
  }
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set report [sta::redirect_string_end]
  set missing 0
  set unloaded 0
  foreach line [split $report "\n"] {
    set pin [string trim $line]
    if { [llength $pin] != 1 } {
      continue
    }
    if { [get_pins -quiet $pin] != "" } {
      set net [get_nets -quiet -of_objects [get_pins $pin]]
      set connected [expr { $net == "" ? 0 : [llength [get_pins -quiet -of_objects $net]] - 1 }]
    } elseif { [get_ports -quiet $pin] != "" } {
      set net [get_nets -quiet -of_objects [get_ports $pin]]
      set connected [expr { $net == "" ? 0 : [llength [get_pins -quiet -of_objects $net]] }]
    } else {
      continue
    }
    if { $connected > 0 } {
      incr missing
    } else {
      incr unloaded
    }
  }
  if { $missing } {
    fail spef "[file tail $spef] leaves $missing loaded drivers unannotated"
  } else {
    pass spef "[file tail $spef] annotates every loaded driver ($unloaded drivers without load)"
  }
}

puts "$failures failures"
exit [expr { $failures > 0 }]
