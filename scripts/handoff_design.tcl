foreach name {DATABASE RC_RULES OUT WORK TOP} {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    puts "Error: $name is not given"
    exit 1
  }
}
set out $::env(OUT)
set top $::env(TOP)
read_db $::env(DATABASE)

# NETLISTS
write_verilog $out/$top.v
write_verilog -include_pwr_gnd $out/$top.pg.v

# ABSTRACT
# Every routing layer is blocked over the whole die, so that only the pad pins
# are open to the package.
write_abstract_lef -bloat_occupied_layers $out/$top.lef

# PARASITICS
# The platform has one set of extraction rules, so each corner's SPEF is this
# nominal extraction with its capacitance scaled.
extract_parasitics -ext_model_file $::env(RC_RULES)
write_spef $::env(WORK)/nominal.spef
