include = ["signoff/speke_tsr.limits.toml", "signoff/common.toml"]
design = "design.json"

# LAYOUT
# The 117.5 MHz part is the layout of the 125 MHz grade, built from the
# synthesis with the grade's constraints and timed here at 8.51 ns.
[files]
synth = "build/synth-125/speke_tsr.v"
def = "build/flow-125/results/ihp-sg13g2/speke_tsr/grade125/6_final.def"
gds = "build/flow-125/speke_tsr.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
