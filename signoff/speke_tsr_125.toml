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
