lassign $argv chain_list netlist table probes
if { [llength $argv] != 4 } {
  puts stderr "usage: scan_table.tcl CHAIN_LIST NETLIST TABLE PROBES"
  exit 2
}

# NETLIST INSTANCES
set instances [dict create]
set file [open $netlist r]
while { [gets $file line] >= 0 } {
  if { [regexp {^\s*(sg13g2_\w+)\s+\\?(\S+)\s+\(} $line -> master name] } {
    dict set instances $name $master
  }
}
close $file

# CHAIN LIST
# Each chain gives its head and tail pins and the number of flops, followed
# by its cells in shift order.
set file [open $chain_list r]
set rows {}
set errors 0
set chain ""
set chain_cells {}
while { [gets $file line] >= 0 } {
  set line [string trim $line]
  if { $line eq "" } {
    continue
  }
  if { [regexp {^chain (\d+) (\S+) (\S+) (\S+) (\d+)$} $line -> index clock head tail length] } {
    if { $chain ne "" } {
      puts stderr "chain $chain has no end line"
      incr errors
    }
    set chain $index
    set flops 0
    set latches 0
    set cells {}
  } elseif { $chain ne "" && [regexp {^(flop|latch) (\S+)$} $line -> kind name] } {
    if { ![dict exists $instances $name] } {
      puts stderr "chain $chain: $kind $name is not in the netlist"
      incr errors
    } elseif { $kind eq "flop" && ![string match sg13g2_sdf* [dict get $instances $name]] } {
      puts stderr "chain $chain: $name is a [dict get $instances $name], not a scan flop"
      incr errors
    } elseif { $kind eq "latch" && ![string match sg13g2_dll* [dict get $instances $name]] } {
      puts stderr "chain $chain: $name is a [dict get $instances $name], not a lockup latch"
      incr errors
    }
    lappend cells $name
    if { $kind eq "flop" } {
      incr flops
    } else {
      incr latches
    }
  } elseif { $chain ne "" && $line eq "end" } {
    if { $flops != $length } {
      puts stderr "chain $chain: $flops flops listed against a length of $length"
      incr errors
    }
    if { ![regexp {^in[0-7]_(data|valid)$} $head] || ![regexp {^out[ab]_data\[[0-7]\]$} $tail] } {
      puts stderr "chain $chain: head $head or tail $tail is not a scan pin"
      incr errors
    }
    lappend rows [list $chain $clock $head $tail $length $latches]
    lappend chain_cells $cells
    set chain ""
  } else {
    puts stderr "unparsed line in $chain_list: $line"
    incr errors
  }
}
close $file
if { $chain ne "" } {
  puts stderr "chain $chain has no end line"
  incr errors
}
if { [llength $rows] == 0 } {
  puts stderr "no chains in $chain_list"
  incr errors
}
if { $errors > 0 } {
  puts stderr "$errors errors between $chain_list and $netlist"
  exit 1
}

# TABLE
# One line a chain: index, clock, head pin, tail pin, flops, lockup latches.
set file [open $table w]
foreach row $rows {
  puts $file [join $row " "]
}
close $file

# PROBES
# The testbench reads every chain cell's output by its name in the netlist, in
# shift order, the lockup latch included.
set longest 0
foreach cells $chain_cells {
  set longest [expr { max($longest, [llength $cells]) }]
}
set file [open $probes w]
puts $file "localparam int PROBE_DEPTH = $longest;"
puts $file "wire   probe \[CHAINS\]\[PROBE_DEPTH\];"
puts $file "bit    probe_latch \[CHAINS\]\[PROBE_DEPTH\];"
puts $file "string probe_name \[CHAINS\]\[PROBE_DEPTH\];"
set index 0
foreach cells $chain_cells {
  set position 0
  foreach name $cells {
    puts $file "assign probe\[$index\]\[$position\] = dut.\\$name .Q;"
    incr position
  }
  incr index
}
puts $file "initial begin"
set index 0
foreach cells $chain_cells {
  set position 0
  foreach name $cells {
    puts $file "  probe_name\[$index\]\[$position\] = \"$name\";"
    if { [string match sg13g2_dll* [dict get $instances $name]] } {
      puts $file "  probe_latch\[$index\]\[$position\] = 1;"
    }
    incr position
  }
  incr index
}
puts $file "end"
close $file

puts "scan table: [llength $rows] chains, [dict size $instances] netlist cells"
