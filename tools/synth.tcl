lassign $argv out_dir sdc_file
set rtl_files [lrange $argv 2 end]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set top $::env(SYNTH_TOP)
set macros $::env(SYNTH_MACROS)
set_thread_count [expr {[info exists ::env(SYNTH_THREADS)] ? $::env(SYNTH_THREADS) : 4}]

# LIBRARIES
# The standard cells come first because the first library sets the units.
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach macro $macros {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# Without the technology LEF the wire load model of the library is used,
# which more than doubles the logic of a large IHP block.
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_io/lef/sg13g2_io.lef
foreach macro $macros {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
}

# CELLS
# Pads would otherwise serve as buffers. The clock gates stay only where
# the RTL instantiates them.
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# REGISTERS
# Registers keep their RTL names and polarity, and constant or equal ones
# stay, so that the sign-off register match and the equivalence check pair
# them one to one.
set_flatten_separator /
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# DESIGN
read_rtl -top $top $rtl_files
read_sdc -read_dir [file dirname $sdc_file] $sdc_file

# Synthesis times ideal clocks, so a forwarded byte clock would lose the
# delay of its own 16 mA output pad into 10 pF (4.3 ns at the slow corner),
# which its data keep. The latency stands for that pad here only.
set forwarded [get_clocks -quiet {outa_clk outb_clk}]
if {[llength $forwarded]} {
    set_clock_latency 4.3 $forwarded
}

# An always-enabled clock gate would be dissolved without this, and so
# would a pad whose core side nothing reads yet (scan_en before scan insertion).
set kept_cells [get_cells -hierarchical -filter "ref_name =~ sg13g2_slgcp_* || ref_name =~ sg13g2_IOPad*"]
if {[llength $kept_cells]} {
    set_dont_touch $kept_cells
}

synthesize -stages $out_dir/stages

# REPORTS
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_checks -path_count 20 -group_path_count 5 > $out_dir/paths.txt
report_design_area > $out_dir/area.txt
write_netlist $out_dir/$top.v

# CELL COUNT
# Logic cells leave out macros, pads, buffers and tie cells, as the sign-off
# size check counts them.
array set count {logic 0 flops 0 latches 0 clock_gates 0 buffers 0 ties 0 macros 0 pads 0}
array set area {all 0.0 flops 0.0 macros 0.0 pads 0.0}
set usage [open $out_dir/cells.txt]
foreach line [split [read $usage] \n] {
    if {![regexp {^\s*(\d+)\s+([\d.]+)\s+(\S+)$} $line -> number cell_area cell]} continue
    if {$cell eq "cells"} {
        set area(all) $cell_area
        continue
    }
    switch -regexp -- $cell {
        {^RM_IHPSG13}             { set kind macros }
        {^sg13g2_IOPad}           { set kind pads }
        {^sg13g2_s?df}            { set kind flops }
        {^sg13g2_dl}              { set kind latches }
        {^sg13g2_s?lgcp}          { set kind clock_gates }
        {^sg13g2_(buf|dlygate)}   { set kind buffers }
        {^sg13g2_tie}             { set kind ties }
        default                   { set kind logic }
    }
    incr count($kind) $number
    if {$kind in {flops latches clock_gates}} {
        incr count(logic) $number
    }
    if {[info exists area($kind)]} {
        set area($kind) [expr {$area($kind) + $cell_area}]
    }
}
close $usage
set summary [open $out_dir/summary.txt w]
puts $summary [format "%-22s %8d" "logic cells" [expr {$count(logic)}]]
foreach kind {flops latches clock_gates buffers ties macros pads} {
    puts $summary [format "%-22s %8d" [string map {_ " "} $kind] $count($kind)]
}
puts $summary [format "%-22s %12.1f um2" "standard cell area" \
    [expr {$area(all) - $area(macros) - $area(pads)}]]
puts $summary [format "%-22s %12.1f um2" "flop area" $area(flops)]
puts $summary [format "%-22s %12.1f um2" "macro area" $area(macros)]
close $summary
