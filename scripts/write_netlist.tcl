read_db $::env(ODB_FILE)

# Bond pads carry no logic and have no timing view, so the equivalence netlist
# leaves them out.
write_verilog -remove_cells {bondpad_70x70} $::env(NETLIST)
