foreach name {DATABASE RC_RULES SPEF_DIR CORNERS} {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    puts "Error: $name is not given"
    exit 1
  }
}
read_db $::env(DATABASE)

# NOMINAL EXTRACTION
set spef_dir $::env(SPEF_DIR)
set nominal_spef $spef_dir/nominal.spef
extract_parasitics -ext_model_file $::env(RC_RULES)
write_spef $nominal_spef

# CORNER COPIES
# The platform has one set of rules, so each corner takes the nominal file
# with its capacitance unit scaled, as the hand-off views do.
foreach {corner scale} $::env(CORNERS) {
  set nominal [open $nominal_spef]
  set spef [open $spef_dir/$corner.spef.part w]
  set scaled 0
  while { [gets $nominal line] >= 0 } {
    if { [regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit] } {
      puts $spef "*C_UNIT [expr { $value * $scale }] $unit"
      set scaled 1
      break
    }
    puts $spef $line
  }
  fcopy $nominal $spef
  close $nominal
  close $spef
  if { !$scaled } {
    puts "Error: $nominal_spef has no C_UNIT line"
    exit 1
  }
  file rename -force $spef_dir/$corner.spef.part $spef_dir/$corner.spef
  puts "Wrote $spef_dir/$corner.spef with capacitance scaled by $scale"
}
file delete $nominal_spef
