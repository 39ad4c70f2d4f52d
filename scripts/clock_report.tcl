foreach name {LAYOUT SDC LIBS SPEF CORNER ARRIVALS} {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    puts "FAIL inputs: $name is not given"
    exit 1
  }
}
set corner $::env(CORNER)
set judged [expr { [info exists ::env(REPORT)] && $::env(REPORT) != "" }]

# LIMITS
# Insertion and skew of core_clk cover its flops and SRAM clock pins together.
set max_insertion 3.5
set max_core_skew 0.6
set max_input_skew 0.5
set sram_lead 0.15

# REPORT LINES
set failures 0
set report ""
if { $judged } {
  set report [open $::env(REPORT) w]
}
proc line { text } {
  if { $::report != "" } {
    puts $::report $text
  }
  puts $text
}
proc fail { message } {
  line "FAIL $message"
  incr ::failures
}
proc finish {} {
  line "$::failures failures"
  if { $::report != "" } {
    close $::report
  }
  exit [expr { $::failures > 0 }]
}

# DESIGN
foreach path [concat $::env(LIBS) [list $::env(LAYOUT) $::env(SDC) $::env(SPEF)]] {
  if { ![file readable $path] } {
    fail "inputs: $path is missing at $corner"
    finish
  }
}
source [file join [file dirname [info script]] spare_cells.tcl]
foreach lib $::env(LIBS) {
  read_liberty $lib
}
if { [catch {
  if { [file extension $::env(LAYOUT)] == ".def" } {
    source [file join [file dirname [info script]] views.tcl]
    read_def $::env(LAYOUT)
  } else {
    read_db $::env(LAYOUT)
  }
} message] || [ord::get_db_block] == "NULL" } {
  fail "inputs: $::env(LAYOUT) cannot be read ($message)"
  finish
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
if { [catch { read_spef $::env(SPEF) } message] } {
  fail "inputs: $::env(SPEF) cannot be read ($message)"
  finish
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
    set ::tree_driver([string map {\\ {}} [$inst getName]]/[[$driver getMTerm] getName]) 1
    if { [string match PAD* [[$inst getMaster] getType]] } {
      return [list [[[$inst findITerm pad] getNet] getName] $inverted]
    } elseif { [string match sg13g2_inv_* $master] } {
      set inverted [expr { !$inverted }]
      set net [[$inst findITerm A] getNet]
    } elseif { [string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master] } {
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

# Registers that drive a net, through buffers, delay cells and the byte clock
# mask gate.
proc registers_behind { net depth } {
  set driver [driver_of $net]
  if { $driver == "NULL" } {
    return {}
  }
  set inst [$driver getInst]
  if { [$inst findITerm CLK] != "NULL" } {
    return [list $inst]
  }
  if { $depth == 0 || ![string match CORE* [[$inst getMaster] getType]] } {
    return {}
  }
  set found {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
      lappend found {*}[registers_behind [$iterm getNet] [expr { $depth - 1 }]]
    }
  }
  return $found
}

# The pad registers and the byte clock divider of each output port form
# groups of their own.
array set port_group {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != "sg13g2_IOPadOut16mA" } {
    continue
  }
  set port [[[$inst findITerm pad] getNet] getName]
  if { ![regexp {^(outa|outb|status)_(.*)$} $port -> group pin] } {
    continue
  }
  set kind [expr { $pin == "clk" ? "byte clock divider" : "pad registers" }]
  set registers [registers_behind [[$inst findITerm c2p] getNet] 8]
  if { [llength $registers] == 0 } {
    fail "inputs: no register drives pad $port"
  }
  foreach register $registers {
    set port_group($register) "$group $kind"
  }
}

set sinks {}
set unclocked {}
set unknown {}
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
    if { [$inst findITerm CLK] != "NULL" && ![string match sg13g2_*lgcp_* [$master getName]] } {
      lappend unknown [$master getName]
    }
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
  } elseif { [spare_name $inst] } {
    set group "spare flops"
  } elseif { [lindex $parts 0] == "u_core" && [llength $parts] > 2 } {
    set group "[lindex $parts 1] flops"
  } else {
    set group "top flops"
  }
  lappend sinks [list $name $clock_name $kind $group $arrival]
}
if { [llength $unclocked] } {
  fail "clock pins: [llength $unclocked] have no single propagated clock at $corner, first: [lrange $unclocked 0 4]"
}
if { [llength $unknown] } {
  fail "clock pins: [llength $unknown] clocked cells of no known kind, first: [lrange [lsort -unique $unknown] 0 4]"
}
if { [llength $sinks] == 0 } {
  fail "clock pins: no clock sinks found"
  finish
}

# PARASITICS
# Every driver on the traced clock paths must have its wires from the file.
# A buffer that the tree builder left without loads has no wires, but it is
# on no traced path.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if { ![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers\.\n(.*)$} \
       $annotation -> none_count none_pins part_count part_pins]
     || [llength $none_pins] != $none_count || [llength $part_pins] != $part_count } {
  fail "parasitics: unparsed annotation report at $corner: [string range $annotation 0 80]"
} else {
  set bare {}
  foreach pin [concat $none_pins $part_pins] {
    if { [info exists tree_driver([string map {\\ {}} $pin])] } {
      lappend bare $pin
    }
  }
  set result [format "parasitics at %s: %d of %d clock path drivers without wires, %d drivers in all" \
    $corner [llength $bare] [array size tree_driver] [expr { $none_count + $part_count }]]
  if { [array size tree_driver] == 0 || [llength $bare] } {
    fail "$result, first: [lrange $bare 0 2]"
  } else {
    line "ok   $result"
  }
}

# ARRIVALS
# Each corner writes its sinks. The judged corner reads the others back and
# must find the same sinks in the same groups.
set arrivals [open $::env(ARRIVALS) w]
puts $arrivals [list corner $corner]
foreach sink $sinks {
  puts $arrivals [list sink {*}$sink]
}
puts $arrivals [list end [llength $sinks]]
close $arrivals
if { !$judged } {
  finish
}

set corners [list $corner]
foreach sink $sinks {
  lassign $sink name clock kind group arrival
  set where($name) [list $clock $kind $group]
  set value($corner,$name) $arrival
}
foreach path $::env(BESIDE) {
  if { ![file readable $path] } {
    fail "inputs: no arrivals at $path"
    continue
  }
  set file [open $path]
  set other ""
  set count 0
  set ended 0
  while { [gets $file text] >= 0 } {
    if { [catch { llength $text } size] } {
      set size 0
    }
    set head [expr { $size ? [lindex $text 0] : "" }]
    if { $head == "corner" && $size == 2 && $other == "" && [lindex $text 1] ni $corners } {
      set other [lindex $text 1]
    } elseif { $head == "sink" && $size == 6 && $other != "" && [string is double -strict [lindex $text 5]] } {
      lassign $text - name clock kind group arrival
      if { ![info exists where($name)] || $where($name) != [list $clock $kind $group]
           || [info exists value($other,$name)] } {
        fail "inputs: $name is grouped otherwise or twice at $other"
        break
      }
      set value($other,$name) $arrival
      incr count
    } elseif { $head == "end" && $size == 2 && [lindex $text 1] == $count } {
      set ended 1
    } else {
      fail "inputs: unparsed line in $path: [string range $text 0 80]"
      break
    }
  }
  close $file
  if { $other == "" || !$ended || $count != [llength $sinks] } {
    fail "inputs: $path holds $count of [llength $sinks] sinks or ends early"
    continue
  }
  lappend corners $other
}

# GROUPS
proc stats { corner names } {
  set values [lmap name $names { set ::value($corner,$name) }]
  set sum 0.0
  foreach number $values {
    set sum [expr { $sum + $number }]
  }
  return [list [llength $values] [tcl::mathfunc::min {*}$values] \
    [expr { $sum / [llength $values] }] [tcl::mathfunc::max {*}$values]]
}
array set members {}
foreach sink $sinks {
  lassign $sink name clock kind group
  lappend members([list $clock $group]) $name
  lappend domain($clock) $name
  lappend domain_kind($clock,$kind) $name
}
line [format "%-10s %-30s %6s  %s" "" "" "" [join [lmap c $corners { format "%-19s" $c }] " "]]
line [format "%-10s %-30s %6s  %s" clock group sinks [join [lmap c $corners { format "%9s %9s" insertion spread }] " "]]
foreach key [lsort [array names members]] {
  lassign $key clock group
  set columns {}
  foreach c $corners {
    lassign [stats $c $members($key)] count low mean high
    lappend columns [format "%9.3f %9.3f" $high [expr { $high - $low }]]
  }
  line [format "%-10s %-30s %6d  %s" $clock $group $count [join $columns " "]]
}
line ""

# CORE CLOCK
# Only the first corner, the judged one, is held to the limits.
if { ![info exists domain_kind(core_clk,flop)] || ![info exists domain_kind(core_clk,sram)] } {
  fail "core_clk reaches no flop or no SRAM"
} else {
  foreach c $corners {
    lassign [stats $c $domain(core_clk)] count low mean high
    set skew [expr { $high - $low }]
    lassign [stats $c $domain_kind(core_clk,flop)] flops flop_low flop_mean($c) flop_high
    lassign [stats $c $domain_kind(core_clk,sram)] srams sram_low sram_mean sram_high
    set result [format "core_clk at %s: insertion %.3f ns (limit %.1f), skew %.3f ns over %d flops and %d SRAMs (limit %.1f)" \
      $c $high $max_insertion $skew $flops $srams $max_core_skew]
    if { $c != $corner } {
      line "     $result"
    } elseif { $high > $max_insertion || $skew > $max_core_skew } {
      fail $result
    } else {
      line "ok   $result"
    }
    line [format "     SRAMs at %s: %.3f to %.3f ns, earliest %.3f ns and latest %.3f ns ahead of the mean flop arrival of %.3f ns (aim %.2f)" \
      $c $sram_low $sram_high [expr { $flop_mean($c) - $sram_low }] [expr { $flop_mean($c) - $sram_high }] \
      $flop_mean($c) $sram_lead]
  }
}

# OUTPUT PORTS
# Each port's registers are compared with the mean flop arrival, as the port
# budgets count from it.
foreach port {outa outb} {
  foreach kind {"pad registers" "byte clock divider"} {
    set key [list core_clk "$port $kind"]
    if { ![info exists members($key)] } {
      fail "$port has no $kind on core_clk"
      continue
    }
    foreach c $corners {
      if { ![info exists flop_mean($c)] } {
        continue
      }
      lassign [stats $c $members($key)] count low mean high
      line [format "     %s %s at %s: %d from %.3f to %.3f ns, %+.3f to %+.3f ns from the mean flop arrival" \
        $port $kind $c $count $low $high [expr { $low - $flop_mean($c) }] [expr { $high - $flop_mean($c) }]]
    }
  }
}

# INPUT AND REFERENCE CLOCKS
foreach clock {in0_clk in1_clk in2_clk in3_clk in4_clk in5_clk in6_clk in7_clk ref_clk} {
  if { ![info exists domain($clock)] } {
    fail "$clock reaches no flop"
    continue
  }
  foreach c $corners {
    lassign [stats $c $domain($clock)] count low mean high
    set skew [expr { $high - $low }]
    if { $clock == "ref_clk" } {
      set result [format "%s at %s: skew %.3f ns over %d flops, insertion %.3f ns" $clock $c $skew $count $high]
      line "     $result"
      continue
    }
    set result [format "%s at %s: skew %.3f ns over %d flops (limit %.1f), insertion %.3f ns" \
      $clock $c $skew $count $max_input_skew $high]
    if { $c != $corner } {
      line "     $result"
    } elseif { $skew > $max_input_skew } {
      fail $result
    } else {
      line "ok   $result"
    }
  }
}

# SCAN ENABLE
# Every scan enable pin, of flops and clock gates alike, reaches the scan_en
# pad through buffers or pairs of inverters, with at most eight loads a net.
# Hold repair in shift mode may put delay cells on the tree, and these count
# as buffers.
set enable_pins 0
set enable_faults {}
set spare_enables 0
set widest 0
foreach inst [$block getInsts] {
  set iterm [$inst findITerm SCE]
  if { $iterm == "NULL" } {
    continue
  }
  # An unused spare flop has its scan enable tied low until a change uses it.
  if { [spare_name $inst] && [spare_fault $inst] == "" } {
    incr spare_enables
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
    } elseif { ![string match sg13g2_buf_* $master] && ![string match sg13g2_dlygate* $master] } {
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
  line "ok   $result, all on a buffer tree from scan_en ($spare_enables unused spare flops tied low)"
}
finish
