# CORNER PARASITICS
# The final report reads its one nominal extraction into every corner. Each
# corner reads a copy at its own capacitance scale instead, so that the slow
# corner is timed with the 12% higher capacitance that sign-off uses.
rename read_spef read_nominal_spef
proc read_spef {spef} {
    set in [open $spef]
    set text [read $in]
    close $in
    foreach {corner scale} $::env(FINAL_CAP_SCALES) {
        set scaled $text
        if {![regsub -line {^\*C_UNIT 1 PF$} $scaled "*C_UNIT $scale PF" scaled]} {
            error "$spef has no nominal C_UNIT line"
        }
        set copy [file rootname $spef]_$corner.spef
        set out [open $copy w]
        puts -nonewline $out $scaled
        close $out
        read_nominal_spef -corner $corner $copy
    }
}
