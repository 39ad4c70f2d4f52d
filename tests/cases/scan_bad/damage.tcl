read_db $::env(ODB_IN)
set block [ord::get_db_block]

# CHAIN
set chain $::env(CHAIN)
set file [open $::env(CHAINS) r]
set cells {}
set current ""
while { [gets $file line] >= 0 } {
  if { [regexp {^chain (\d+) \S+ \S+ (\S+) (\d+)$} $line -> index tail length] } {
    set current $index
  } elseif { $current == $chain && [regexp {^\s+flop (\S+)$} $line -> name] } {
    lappend cells $name
  }
}
close $file
if { [llength $cells] < 8 } {
  utl::error FLW 951 "Chain $chain has [llength $cells] flops."
}

# SKIP
# The flop in the middle of the chain takes its scan input from the net that
# feeds the flop ahead of it, so the chain loses one stage and still shifts.
set middle [expr { [llength $cells] / 2 }]
# The chain list names cells without the database's escapes.
foreach inst [$block getInsts] {
  set by_name([string map {\\ {}} [$inst getName]]) $inst
}
set skipped_name [lindex $cells [expr { $middle - 1 }]]
set broken_name [lindex $cells $middle]
if { ![info exists by_name($skipped_name)] || ![info exists by_name($broken_name)] } {
  utl::error FLW 952 "Chain $chain names cells that are not in the database."
}
set skipped $by_name($skipped_name)
set broken $by_name($broken_name)
set net [[$skipped findITerm SCD] getNet]
[$broken findITerm SCD] disconnect
[$broken findITerm SCD] connect $net
puts "Broke chain $chain: $broken_name now shifts from the scan input of $skipped_name"

write_db $::env(ODB_OUT)
set expect [open $::env(EXPECT) w]
puts $expect "$chain [expr { [llength $cells] - 1 }]"
close $expect
