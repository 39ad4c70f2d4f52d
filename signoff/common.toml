# Settings that both grades share: the layout, its corners, pads, macros,
# scan and crossings are the same for the 117.5 MHz part and the 125 MHz
# grade. Each grade's configuration includes this file beside its limits.

# PATIENCE
# About 47,600 cells with ten SRAMs: every tool's time-out gets ten times the
# command's default time. The mutants' equivalence proofs are the exception:
# the command stops each one at 20 s of CPU time whatever the patience.
patience = 10

# CORNERS
# The pads' timing views go beside the kit's standard cells at each corner.
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# PLATFORM
# The kit's lists with the pad cells and bond pads added.
[platform]
lef = [
    "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef",
    "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
    "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef",
    "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef",
]
gds = [
    "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds",
    "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds",
    "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds",
]
netlist = [
    "$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_stdcell.cdl",
    "$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_io.cdl",
]

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# PADS
[[timing.macro_pin]]
name = ["u_pad_out*/u_cell/pad", "u_pad_status_*/u_cell/pad"]
reason = "the 16 mA output pads drive the 10 pF board load, beyond their Liberty limits of 2.1 pF and 1.2 ns but inside their delay tables"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
stage = "layout"
reason = "scan flops and chains are inserted in the layout flow after synthesis, and the netlists compare in functional mode with scan_en low"

# LOCKUP LATCHES
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "the scan lockup latches hold the last bit of a chain that hops into another clock domain for half a cycle, and are transparent only while the launching clock is low"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_core/u_in*/write_gray*"]
reason = "Gray-coded FIFO write pointer of each input, synchronized into core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_core/u_in*/read_gray*"]
reason = "Gray-coded FIFO read pointer, synchronized back into each input clock"

[[crossing]]
scheme = "qualified"
from = ["u_core/u_in*/entry*"]
reason = "FIFO words are read only behind the synchronized write pointer, which shows a word after it is written"

[[crossing]]
scheme = "synchroniser"
from = ["u_core/u_in*/byte10_toggle", "u_core/u_in*/locked_in", "u_core/u_in*/ack_in"]
reason = "byte 10 arrival toggle, lock level and soft reset acknowledgement of each input, each one bit into core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_core/u_in*/reset_request", "u_core/core_ready*"]
reason = "soft reset request and the registered core ready level, each one bit into the input clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_core/u_in*/u_reset/stage2"]
reason = "the input domain's reset release, one bit into core_clk, which keeps the input's FIFO and flags unseen until that domain has left reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_core/u_timebase/count_gray*"]
reason = "Gray-coded 27 MHz count, synchronized into core_clk"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the rst_n pin asserts asynchronously and is released through a reset synchronizer in each domain"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in test mode the reset synchronizers are bypassed and rst_n is held inactive by the tester while the chains shift"
