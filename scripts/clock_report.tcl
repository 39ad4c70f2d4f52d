foreach name {LAYOUT SDC SLOW_LIBS REPORT} {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    puts "FAIL inputs: $name is not given"
    exit 1
  }
}

# LIMITS
# Insertion and skew of core_clk cover its flops and SRAM clock pins together.
set max_insertion 3.5
set max_core_skew 0.6
set max_input_skew 0.5
set sram_lead 0.3

foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
if { [file extension $::env(LAYOUT)] == ".def" } {
  source [file join [file dirname [info script]] views.tcl]
  read_def $::env(LAYOUT)
} else {
  read_db $::env(LAYOUT)
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
if { [info exists ::env(SPEF)] && $::env(SPEF) != "" } {
  read_spef $::env(SPEF)
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
}

# SINKS
# Every register and latch clock pin and every SRAM clock pin, with the clock
# port that it traces back to. A pin behind an odd number of inverters takes
# the falling edge of its clock.
set block [ord::get_db_block]
proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}
proc trace_clock { iterm } {
  set inverted 0
  set net [$iterm getNet]
  for { set depth 0 } { $depth < 200 && $net != "NULL" } { incr depth } {
    set driver [driver_of $net]
    if { $driver == "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [string match PAD* [[$inst getMaster] getType]] } {
      return [list [[[$inst findITerm pad] getNet] getName] $inverted]
    } elseif { [string match sg13g2_inv_* $master] } {
      set inverted [expr { !$inverted }]
      set net [[$inst findITerm A] getNet]
    } elseif { [string match sg13g2_buf_* $master] } {
      set net [[$inst findITerm A] getNet]
    } elseif { [string match sg13g2_*lgcp_* $master] } {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc pad_output { port } {
  set block [ord::get_db_block]
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    set inst [$iterm getInst]
    if { [string match PAD* [[$inst getMaster] getType]] } {
      return [get_pins "[$inst getName]/p2c"]
    }
  }
  return ""
}

# The pad registers and byte clock divider of each output port form a group
# of their own.
array set port_group {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != "sg13g2_IOPadOut16mA" } {
    continue
  }
  set port [[[$inst findITerm pad] getNet] getName]
  set group [expr { [string match outb_* $port] ? "outb" : "outa" }]
  set driver [[driver_of [[$inst findITerm c2p] getNet]] getInst]
  if { [$driver findITerm CLK] == "NULL" } {
    foreach iterm [$driver getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
        set source [driver_of [$iterm getNet]]
        if { $source != "NULL" && [[$source getInst] findITerm CLK] != "NULL" } {
          set port_group([$source getInst]) "$group port"
        }
      }
    }
  } else {
    set port_group($driver) "$group port"
  }
}

set sinks {}
set unclocked {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] == "BLOCK" } {
    set kind sram
    set pin_name A_CLK
  } elseif { [regexp {^sg13g2_s?dfrbp} [$master getName]] } {
    set kind flop
    set pin_name CLK
  } elseif { [regexp {^sg13g2_dllrq} [$master getName]] } {
    set kind flop
    set pin_name GATE_N
  } else {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  set iterm [$inst findITerm $pin_name]
  set traced [expr { $iterm == "NULL" ? "" : [trace_clock $iterm] }]
  set clock [get_clocks -quiet [lindex $traced 0]]
  if { $traced == "" || $clock == "" } {
    lappend unclocked $name
    continue
  }
  lassign $traced clock_name inverted
  # Insertion counts from the core side of the clock pad, on the edge that
  # the pin takes.
  set arrival [get_property [get_pins "[$inst getName]/$pin_name"] arrival_max_rise]
  set pad_pin [pad_output $clock_name]
  set pad_arrival [get_property $pad_pin [expr { $inverted ? "arrival_max_fall" : "arrival_max_rise" }]]
  if { ![string is double -strict $arrival] || ![string is double -strict $pad_arrival] } {
    lappend unclocked $name
    continue
  }
  set arrival [expr { $arrival - $pad_arrival }]
  # Flops are grouped by their unit under the core, SRAMs stand alone.
  set parts [split $name /]
  if { [info exists port_group($inst)] } {
    set group $port_group($inst)
  } elseif { $kind == "sram" } {
    set group [join [lrange $parts 0 end-1] /]
  } elseif { [lindex $parts 0] == "u_core" && [llength $parts] > 2 } {
    set group "[lindex $parts 1] flops"
  } else {
    set group "other flops"
  }
  lappend sinks [list $clock_name $kind $group $arrival]
}

set failures 0
set report [open $::env(REPORT) w]
proc line { text } {
  puts $::report $text
  puts $text
}
proc fail { message } {
  line "FAIL $message"
  incr ::failures
}
if { [llength $unclocked] } {
  fail "[llength $unclocked] clock pins have no single propagated clock, first: [lrange $unclocked 0 4]"
}

# GROUPS
proc stats { values } {
  set sum 0.0
  foreach value $values {
    set sum [expr { $sum + $value }]
  }
  return [list [llength $values] [tcl::mathfunc::min {*}$values] \
    [expr { $sum / [llength $values] }] [tcl::mathfunc::max {*}$values]]
}
array set members {}
foreach sink $sinks {
  lassign $sink clock kind group arrival
  lappend members([list $clock $group]) $arrival
  lappend domain($clock) $arrival
  lappend domain_kind($clock,$kind) $arrival
}
line [format "%-10s %-28s %6s %8s %8s %8s" clock group sinks min_ns mean_ns max_ns]
foreach key [lsort [array names members]] {
  lassign $key clock group
  lassign [stats $members($key)] count low mean high
  line [format "%-10s %-28s %6d %8.3f %8.3f %8.3f" $clock $group $count $low $mean $high]
}
line ""

# CORE CLOCK
if { ![info exists domain(core_clk)] || ![info exists domain_kind(core_clk,sram)] } {
  fail "core_clk reaches no flop or no SRAM"
} else {
  lassign [stats $domain(core_clk)] count low mean high
  set skew [expr { $high - $low }]
  lassign [stats $domain_kind(core_clk,flop)] flops flop_low flop_mean flop_high
  lassign [stats $domain_kind(core_clk,sram)] srams sram_low sram_mean sram_high
  set result [format "core_clk insertion %.3f ns (limit %.1f), skew %.3f ns over %d flops and %d SRAMs (limit %.1f)" \
    $high $max_insertion $skew $flops $srams $max_core_skew]
  if { $high > $max_insertion || $skew > $max_core_skew } {
    fail $result
  } else {
    line "ok   $result"
  }
  line [format "     SRAMs %.3f to %.3f ns, %.3f to %.3f ns ahead of the mean flop arrival of %.3f ns (aim %.1f)" \
    $sram_low $sram_high [expr { $flop_mean - $sram_high }] [expr { $flop_mean - $sram_low }] $flop_mean $sram_lead]
}

# OUTPUT PORTS
# Each port's registers are judged against the mean flop arrival, as the
# port budgets count from it.
foreach port {outa outb} {
  if { ![info exists members([list core_clk "$port port"])] } {
    fail "$port has no pad registers on core_clk"
    continue
  }
  lassign [stats $members([list core_clk "$port port"])] count low mean high
  line [format "     %s port: %d registers from %.3f to %.3f ns, %.3f ns from the mean flop arrival at most" \
    $port $count $low $high [expr { max($high - $flop_mean, $flop_mean - $low) }]]
}

# INPUT CLOCKS
for { set k 0 } { $k < 8 } { incr k } {
  set clock in${k}_clk
  if { ![info exists domain($clock)] } {
    fail "$clock reaches no flop"
    continue
  }
  lassign [stats $domain($clock)] count low mean high
  set result [format "%s skew %.3f ns over %d flops (limit %.1f), insertion %.3f ns" \
    $clock [expr { $high - $low }] $count $max_input_skew $high]
  if { $high - $low > $max_input_skew } {
    fail $result
  } else {
    line "ok   $result"
  }
}
# SCAN ENABLE
# Every scan enable pin, of flops and clock gates alike, reaches the scan_en
# pad through buffers or pairs of inverters, with at most eight loads a net.
set enable_pins 0
set enable_faults {}
set widest 0
foreach inst [$block getInsts] {
  set iterm [$inst findITerm SCE]
  if { $iterm == "NULL" } {
    continue
  }
  incr enable_pins
  set net [$iterm getNet]
  set inverted 0
  set reached ""
  for { set depth 0 } { $depth < 64 && $net != "NULL" } { incr depth } {
    set widest [expr { max($widest, [llength [$net getITerms]] - 1) }]
    set driver [driver_of $net]
    if { $driver == "NULL" } {
      break
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if { [string match PAD* [[$cell getMaster] getType]] } {
      set reached [[[$cell findITerm pad] getNet] getName]
      break
    } elseif { [string match sg13g2_inv_* $master] } {
      set inverted [expr { !$inverted }]
    } elseif { ![string match sg13g2_buf_* $master] } {
      break
    }
    set net [[$cell findITerm A] getNet]
  }
  if { $reached != "scan_en" || $inverted } {
    lappend enable_faults [string map {\\ {}} [$inst getName]]
  }
}
set result [format "scan enable: %d pins, widest net %d loads" $enable_pins $widest]
if { $enable_pins == 0 || [llength $enable_faults] || $widest > 8 } {
  fail "$result, [llength $enable_faults] not on a buffer tree from scan_en, first: [lrange $enable_faults 0 2]"
} else {
  line "ok   $result, all on a buffer tree from scan_en"
}
line "$failures failures"
close $report
exit [expr { $failures > 0 }]
