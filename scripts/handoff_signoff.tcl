package require json

lassign $argv report_path figures_path top
if { [llength $argv] != 3 } {
  puts stderr "usage: handoff_signoff.tcl REPORT FIGURES TOP"
  exit 2
}
set failures 0
proc fail { message } {
  puts "FAIL signoff: $message"
  incr ::failures
}

# REPORT
if { ![file exists $report_path] } {
  puts "FAIL signoff: no sign-off report at $report_path"
  puts "1 failures"
  exit 1
}
set file [open $report_path]
set text [read $file]
close $file
if { [catch { set report [json::json2dict $text] } message] } {
  puts "FAIL signoff: $report_path does not parse: $message"
  puts "1 failures"
  exit 1
}
if { ![dict exists $report figures] } {
  puts "FAIL signoff: $report_path has no figures"
  puts "1 failures"
  exit 1
}
set figures [dict get $report figures]
set lines {}

# DIE
foreach name {die_width_um die_height_um} {
  if { [dict exists $figures $name] } {
    lappend lines "$name [dict get $figures $name]"
  } else {
    fail "no figure $name in $report_path"
  }
}

# CLOCK PERIODS
# One figure a clock port, as the design description lists them.
set periods 0
foreach name [lsort [dict keys $figures]] {
  if { [regexp {^period_(\w+)_ns$} $name -> port] } {
    lappend lines "period $port [dict get $figures $name]"
    incr periods
  }
}
if { !$periods } {
  fail "no period_PORT_ns figure in $report_path"
}

# PORTS
# The report carries no port figure. Its LVS result counts the die's ports,
# supplies included, so a run that left LVS out cannot give the count.
set ports ""
if { [dict exists $report checks lvs items] } {
  foreach item [dict get $report checks lvs items] {
    if { [dict get $item name] eq "top/$top" } {
      regexp {and (\d+) ports$} [dict get $item text] -> ports
    }
  }
}
if { $ports eq "" } {
  fail "no port count in $report_path, whose run has no LVS result for $top"
} else {
  lappend lines "ports $ports"
}

set file [open $figures_path w]
puts $file [join $lines "\n"]
close $file
foreach line $lines {
  puts "ok   signoff: $line"
}

# VERDICT
# The views are held to the report's figures whatever its verdict, so the
# verdict and every item that failed or stands open are shown with them.
if { [dict exists $report verdict] } {
  set unmet [dict create]
  set items {}
  if { [dict exists $report checks] } {
    dict for {check result} [dict get $report checks] {
      if { ![dict exists $result status] || [dict get $result status] ni {fail error open} } {
        continue
      }
      dict lappend unmet [dict get $result status] $check
      if { [dict exists $result items] } {
        foreach item [dict get $result items] {
          if { [dict get $item status] in {fail error open} } {
            lappend items "$check [dict get $item name]: [dict get $item text]"
          }
        }
      }
    }
  }
  set verdict "note signoff: verdict [dict get $report verdict]"
  dict for {status checks} $unmet {
    append verdict "; $status: [join $checks {, }]"
  }
  puts $verdict
  foreach item $items {
    puts "note signoff: $item"
  }
}

puts "$failures failures"
exit [expr { $failures > 0 }]
