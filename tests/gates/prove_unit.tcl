set unit $::env(GATES_UNIT)

foreach lib $::env(GATES_LIBS) {
    yosys read_liberty -lib $lib
}
yosys read_json $::env(GATES_GOLD)
yosys rename $unit gold
yosys read_json $::env(GATES_GATE)
yosys rename $unit gate

# Macros and kit cells are compared at their pins
yosys expose -evert t:RM_* t:sg13g2_*
if { [info exists ::env(GATES_BOXES)] } {
    foreach box $::env(GATES_BOXES) {
        yosys expose -evert "t:$box*" "t:\$paramod*\\$box*"
    }
}
yosys async2sync

# Signals paired by name
yosys equiv_make -blacklist $::env(GATES_UNPAIRED) gold gate equiv
yosys hierarchy -top equiv
yosys equiv_simple
yosys equiv_induct -seq 1
yosys equiv_status -assert
