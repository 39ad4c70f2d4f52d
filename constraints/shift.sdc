# SCAN CLOCK
# The tester drives all ten clock pins with one waveform. Timing them as one
# clock gives every chain hop between clock trees a hold check.
create_clock -name scan_clk -period 40.0 [get_ports {core_clk ref_clk in*_clk}]
set_clock_uncertainty -setup 1.2 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# PROPAGATED CLOCKS
if { [info exists ::clock_tree_built] && $::clock_tree_built } {
    set_propagated_clock [all_clocks]
}

# ON-CHIP VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# TEST CONTROLS
# Shift mode bypasses the reset synchronizers and holds both byte clock pads
# low through their mask gates.
set_case_analysis 1 [get_ports test_mode]

# PORT ELECTRICAL
set_load 10.0 [all_outputs]
set input_ports [get_ports {in*_data in*_valid in*_sync rst_n scan_en test_mode}]
set clock_ports [get_ports {core_clk ref_clk in*_clk}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $input_ports
# The clock pins get a fixed edge rate at the driver's input, because the
# core_clk pad delays a falling edge more than a rising one, by an amount
# that follows the edge rate and moves the output change point.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X -input_transition_rise 0.2 -input_transition_fall 0.2 $clock_ports

# SCAN INPUTS
set inputs [get_ports {in*_data in*_valid in*_sync rst_n scan_en}]
set_input_delay -clock scan_clk -max 16.0 $inputs
set_input_delay -clock scan_clk -min 1.0 $inputs

# SCAN OUTPUTS
set outputs [get_ports {outa_data[*] outa_valid outa_sync status_lock status_alarm status_cfg outb_data[*] outb_valid outb_sync}]
set_output_delay -clock scan_clk -max 16.0 $outputs
set_output_delay -clock scan_clk -min -1.0 $outputs
