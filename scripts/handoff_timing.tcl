foreach name {TOP CORNER LIBS DATABASE SDC NOMINAL_SPEF CAP_SCALE SPEF LIBERTY} {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    puts "Error: $name is not given"
    exit 1
  }
}
set top $::env(TOP)
set corner $::env(CORNER)

# CORNER PARASITICS
# Only the unit line changes, so every capacitance of the nominal file is
# scaled at once.
set nominal [open $::env(NOMINAL_SPEF)]
set spef [open $::env(SPEF) w]
set scaled 0
while { [gets $nominal line] >= 0 } {
  if { [regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit] } {
    puts $spef "*C_UNIT [expr { $value * $::env(CAP_SCALE) }] $unit"
    set scaled 1
    break
  }
  puts $spef $line
}
fcopy $nominal $spef
close $nominal
close $spef
if { !$scaled } {
  puts "Error: $::env(NOMINAL_SPEF) has no C_UNIT line"
  exit 1
}

# DESIGN
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(DATABASE)
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $::env(SPEF)

# SUMMARY
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# TIMING VIEW
write_timing_model -library_name ${top}_$corner -cell_name $top $::env(LIBERTY)
