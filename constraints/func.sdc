# CORE CLOCK
# The board holds the high time of core_clk between 45% and 55% of the
# period. The falling edge stands at 45%, where setup of the byte clocks'
# outputs is worst, and their hold uncertainty covers the rest of the range.
create_clock -name core_clk -period 8.51 -waveform {0 3.8295} [get_ports core_clk]
set_clock_uncertainty -setup 0.2553 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# REFERENCE CLOCK
create_clock -name ref_clk -period 37.037 [get_ports ref_clk]
set_clock_uncertainty -setup 1.1112 [get_clocks ref_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ref_clk]

# INPUT PORT CLOCKS
foreach k {0 1 2 3 4 5 6 7} {
    create_clock -name in${k}_clk -period 12.5 [get_ports in${k}_clk]
    set_clock_uncertainty -setup 0.375 [get_clocks in${k}_clk]
    set_clock_uncertainty -hold 0.05 [get_clocks in${k}_clk]
}

# BYTE CLOCKS
# The divider toggles on the falling edge of core_clk, so each byte clock
# takes core_clk edges 2, 4 and 6 (waveform 3.8295/12.3395). A plain
# divide-by-two would be timed from the rising edges and show a false hold
# miss on every output. The clocks sit on the mask gate after the divider
# register, where the clock tree builder accepts them.
foreach port {outa outb} {
    create_generated_clock -name ${port}_div -source [get_ports core_clk] -edges {2 4 6} \
        [get_pins u_core/u_${port}/u_byte_clock/u_cell/Y]
    set_clock_uncertainty -setup 0.5106 [get_clocks ${port}_div]
    set_clock_uncertainty -hold 0.05 [get_clocks ${port}_div]

    create_generated_clock -name ${port}_clk -source [get_pins u_core/u_${port}/u_byte_clock/u_cell/Y] \
        -master_clock ${port}_div -divide_by 1 [get_ports ${port}_clk]
    # The forwarded edge follows the falling edge of core_clk at its pad, and
    # its data the rising edge. Hold therefore adds the range of the high time
    # (10% of the period, 0.851 ns) and 0.45 ns for the pad's slower fall at
    # a 1.0 ns board edge, the most at any corner. Setup adds 0.08 ns for its
    # faster fall at the sharpest edge of the pad's tables (0.12 ns).
    set_clock_uncertainty -setup 0.5906 [get_clocks ${port}_clk]
    set_clock_uncertainty -hold 1.351 [get_clocks ${port}_clk]
}

# PROPAGATED CLOCKS
if { [info exists ::clock_tree_built] && $::clock_tree_built } {
    set_propagated_clock [all_clocks]
}

# ON-CHIP VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# TEST CONTROLS
# Functional mode holds the scan shift enable low.
set_case_analysis 0 [get_ports scan_en]
# Functional mode selects the synchronized resets and passes the byte clocks.
set_case_analysis 0 [get_ports test_mode]

# PORT ELECTRICAL
set_load 10.0 [all_outputs]
set input_ports [get_ports {in*_data in*_valid in*_sync rst_n scan_en test_mode}]
set clock_ports [get_ports {core_clk ref_clk in*_clk}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $input_ports
# The clock pins get a fixed edge rate at the driver's input, because the
# core_clk pad delays a falling edge more than a rising one, by an amount
# that follows the edge rate and moves the output change point. The driver
# gives the pad about 0.4 ns at the slow corner, and the byte clocks'
# uncertainty covers the board's range of edges.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X -input_transition_rise 0.2 -input_transition_fall 0.2 $clock_ports

# SERIAL INPUTS
# Each input is sampled against its own clock as it arrives at the pin.
foreach k {0 1 2 3 4 5 6 7} {
    set inputs [get_ports [list in${k}_data in${k}_valid in${k}_sync]]
    set_input_delay -clock in${k}_clk -max 5.0 $inputs
    set_input_delay -clock in${k}_clk -min 1.0 $inputs
}

# PARALLEL OUTPUTS
# The receiver samples against the forwarded byte clock at its pin.
set outputs_a [get_ports {outa_data[*] outa_valid outa_sync status_lock status_alarm status_cfg}]
set outputs_b [get_ports {outb_data[*] outb_valid outb_sync}]
set_output_delay -clock outa_clk -max 11.1 $outputs_a
set_output_delay -clock outa_clk -min -1.0 $outputs_a
set_output_delay -clock outb_clk -max 11.1 $outputs_b
set_output_delay -clock outb_clk -min -1.0 $outputs_b

# The pad registers load on the core_clk rising edge half a core cycle after
# the forwarded edge, in alternate cycles only, and the testbench asserts at
# the pins that data, valid, sync and status change only in that byte phase.
# Setup is therefore taken from the core edge one cycle before the default one.
set_multicycle_path 2 -setup -start -from [get_clocks core_clk] -to [get_clocks {outa_clk outb_clk}]
# Hold returns to the forwarded edge before the launch, as for a single cycle.
set_multicycle_path 1 -hold -start -from [get_clocks core_clk] -to [get_clocks {outa_clk outb_clk}]

# SCAN CHAIN HEADS
# Scan flops come in the layout flow, so synthesis sees no SCD pin.
set scan_inputs [get_pins -quiet -hierarchical */SCD]
if { [llength $scan_inputs] } {
    # In shift the in{k}_valid pads carry the scan inputs of the ref and core
    # chains into SCD pins of other clock domains. Functional mode holds
    # scan_en low, so no SCD is selected and these paths are false here. They
    # keep the bound of one input clock period, and shift times them against
    # scan_clk.
    # The bound starts at the pads' outputs, so the in{k}_valid ports keep
    # their own clocks' input budgets and stay synchronous inputs.
    set_max_delay 12.5 -ignore_clock_latency -through [get_pins u_pad_in*_valid/u_cell/p2c] -to $scan_inputs
    # The heads cross clocks, so no hold relation exists in functional mode.
    set_false_path -hold -through [get_pins u_pad_in*_valid/u_cell/p2c] -to $scan_inputs
}

# RESET
# rst_n is asynchronous and is released through a synchronizer in each
# domain, so it keeps only a bound on its wire delay.
set_max_delay 8.51 -ignore_clock_latency -from [get_ports rst_n]
# No hold relation exists to an asynchronous pin.
set_false_path -hold -from [get_ports rst_n]

# INPUT FIFO CROSSINGS
foreach k {0 1 2 3 4 5 6 7} {
    # The Gray write pointer, the FIFO words and the arrival, lock and
    # acknowledgement levels cross into core_clk through synchronizers, so the
    # paths keep a bound of one core period.
    set_max_delay 8.51 -ignore_clock_latency -from [get_clocks in${k}_clk] -to [get_clocks core_clk]
    # The clocks are asynchronous, so no hold relation exists.
    set_false_path -hold -from [get_clocks in${k}_clk] -to [get_clocks core_clk]
    # The Gray read pointer, the soft reset request and the ready level cross
    # back through synchronizers in the input clock.
    set_max_delay 8.51 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks in${k}_clk]
    # The clocks are asynchronous, so no hold relation exists.
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks in${k}_clk]
}

# TIMEBASE CROSSING
# The Gray-coded 27 MHz count is synchronized into core_clk, so the path keeps
# a bound of one core period.
set_max_delay 8.51 -ignore_clock_latency -from [get_clocks ref_clk] -to [get_clocks core_clk]
# The clocks are asynchronous, so no hold relation exists.
set_false_path -hold -from [get_clocks ref_clk] -to [get_clocks core_clk]
