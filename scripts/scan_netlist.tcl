read_db $::env(ODB_FILE)

# Cells without a signal pin (bond pads, pad ring fillers and corners, fill
# and decap cells) carry nothing that shifts, so the netlist leaves them out.
set removed {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if { [$mterm getSigType] ni {POWER GROUND} } {
        incr signal_pins
      }
    }
    if { $signal_pins == 0 || [string match bondpad* [$master getName]] } {
      lappend removed [$master getName]
    }
  }
}
write_verilog -remove_cells $removed $::env(NETLIST)
