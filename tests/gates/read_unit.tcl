set unit $::env(GATES_UNIT)
set rtl $::env(GATES_RTL)

foreach lib $::env(GATES_LIBS) {
    yosys read_liberty -lib $lib
}
yosys read_verilog -sv {*}[lsort [glob $rtl/*.v]]

set params {}
foreach setting $::env(GATES_PARAMS) {
    lassign [split $setting =] name value
    lappend params -chparam $name $value
}
yosys hierarchy -check -top $unit {*}$params

# Units proved on their own stay boxes here, compared at their pins
if { [info exists ::env(GATES_BOXES)] } {
    foreach box $::env(GATES_BOXES) {
        yosys blackbox "\$paramod*\\$box*" "$box"
    }
}

# Elaborate without optimizing
yosys proc
yosys flatten -noscopeinfo
yosys memory
yosys opt_clean
yosys check -assert
yosys write_json $::env(GATES_JSON)
