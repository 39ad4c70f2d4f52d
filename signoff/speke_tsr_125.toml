include = ["signoff/speke_tsr_125.limits.toml", "signoff/common.toml"]
design = "design_125.json"

# LAYOUT
# The 125 MHz grade's layout, built in its own folder and layout variant from
# the synthesis with the grade's constraints.
[files]
synth = "build/synth-125/speke_tsr.v"
def = "build/flow-125/results/ihp-sg13g2/speke_tsr/grade125/6_final.def"
gds = "build/flow-125/speke_tsr.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func_125.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# POWER
# Release 2.1 takes the core's share of the typical-corner power on the
# workload to 0.85 of release 2.0's 69.34 mW (run E0), and keeps the workload
# the same length, so both figures cover the same traffic.
[[goal]]
figure = "core_power_mw"
value = "power_mw - pad_power_mw"
max = 58.935

[[goal]]
figure = "workload_ns"
min = 515054.01
max = 515054.01

[[goal]]
figure = "workload_energy_nj"
