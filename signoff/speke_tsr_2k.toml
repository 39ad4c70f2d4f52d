include = ["signoff/speke_tsr_2k.limits.toml", "signoff/common.toml"]
design = "design_2k.json"

# LAYOUT
# The 2K's own layout, built in its own folder and layout variant from the
# synthesis with the 117.5 MHz constraints.
[files]
synth = "build/synth-2k/speke_tsr_2k.v"
def = "build/flow-2k/results/ihp-sg13g2/speke_tsr_2k/part2k/6_final.def"
gds = "build/flow-2k/speke_tsr_2k.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
# The flow table and packet buffer take the 1024x64 and the descriptors the
# 256x48. The section memories are the base's 512x32.
[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
