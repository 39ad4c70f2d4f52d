kind = "block"
kit = "ihp-sg13g2"
# Twice the 2K's own estimate of about 38,000 cells: release 2.1's 36,524
# logic cells and the wider slot and set fields with the 170-bit free map.
cells = 76000

[limits]
ir_drop_pct = 3

# Every port of the padded die is the TopMetal2 pin of its bond pad, and the
# routing check counts ports, so no top_layer bar can hold the signal wires to
# Metal5 here. The project's own layer check on the routed layout does that.

[decks]
density = true

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 8.51
uncertainty_ns = [0.05, 0.2553]

[[timing.clock]]
name = "outa_clk"
modes = ["func"]
period_ns = 17.02
uncertainty_ns = [0.05, 0.5106]

[[timing.clock]]
name = "outb_clk"
modes = ["func"]
period_ns = 17.02
uncertainty_ns = [0.05, 0.5106]

[[timing.clock]]
name = "outa_div"
modes = ["func"]
period_ns = 17.02
uncertainty_ns = [0.05, 0.5106]
optional = true

[[timing.clock]]
name = "outb_div"
modes = ["func"]
period_ns = 17.02
uncertainty_ns = [0.05, 0.5106]
optional = true

[[timing.clock]]
name = "ref_clk"
modes = ["func"]
period_ns = 37.037
uncertainty_ns = [0.05, 1.1112]

[[timing.clock]]
name = "in*_clk"
modes = ["func"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.375]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "sg13g2_buf_4"
load_ff = 10000

[[timing.port]]
name = "in*_data"
modes = ["func"]
input_ns = [1.0, 5.0]
against = "pin"

[[timing.port]]
name = "in*_valid"
modes = ["func"]
input_ns = [1.0, 5.0]
against = "pin"

[[timing.port]]
name = "in*_sync"
modes = ["func"]
input_ns = [1.0, 5.0]
against = "pin"

[[timing.port]]
name = "outa_data*"
modes = ["func"]
output_ns = [-1.0, 11.1]
against = "pin"

[[timing.port]]
name = "outa_valid"
modes = ["func"]
output_ns = [-1.0, 11.1]
against = "pin"

[[timing.port]]
name = "outa_sync"
modes = ["func"]
output_ns = [-1.0, 11.1]
against = "pin"

[[timing.port]]
name = "status_*"
modes = ["func"]
output_ns = [-1.0, 11.1]
against = "pin"

[[timing.port]]
name = "outb_data*"
modes = ["func"]
output_ns = [-1.0, 11.1]
against = "pin"

[[timing.port]]
name = "outb_valid"
modes = ["func"]
output_ns = [-1.0, 11.1]
against = "pin"

[[timing.port]]
name = "outb_sync"
modes = ["func"]
output_ns = [-1.0, 11.1]
against = "pin"

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [1.0, 16.0]
output_ns = [-1.0, 16.0]
against = "pin"

[[goal]]
figure = "bench_out_packet_cycles"
max = 376

[[goal]]
figure = "bench_dropped_packets"
max = 0

# CAPACITY
# The 2K holds 2,048 flows (2 ways x 1,024 sets) and 170 packet slots. The
# bench prints FIGURE flows, the most flows held at once in a run (written,
# not deleted, every set's fullness shown by a refused third write), and
# FIGURE slots, the most data packets held at once in a run (received whole
# at the pins, no byte yet sent) while every packet that the model forwards
# is forwarded.
[[goal]]
figure = "bench_max_flows"
min = 2048

[[goal]]
figure = "bench_max_slots"
min = 170

# The outline that 52% starting utilization gives on the 2K's frozen netlist,
# a square die of 3,110 um.
[[goal]]
figure = "die_area_um2"
max = 9672100
