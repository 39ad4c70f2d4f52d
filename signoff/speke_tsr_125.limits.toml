kind = "block"
kit = "ihp-sg13g2"
cells = 62000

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

# CLOCKS
# The 125 MHz grade. Each setup uncertainty is 3% of its period, and the
# outputs keep 65% of the forwarded period.
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.24]

[[timing.clock]]
name = "outa_clk"
modes = ["func"]
period_ns = 16.0
uncertainty_ns = [0.05, 0.48]

[[timing.clock]]
name = "outb_clk"
modes = ["func"]
period_ns = 16.0
uncertainty_ns = [0.05, 0.48]

[[timing.clock]]
name = "outa_div"
modes = ["func"]
period_ns = 16.0
uncertainty_ns = [0.05, 0.48]
optional = true

[[timing.clock]]
name = "outb_div"
modes = ["func"]
period_ns = 16.0
uncertainty_ns = [0.05, 0.48]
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
output_ns = [-1.0, 10.4]
against = "pin"

[[timing.port]]
name = "outa_valid"
modes = ["func"]
output_ns = [-1.0, 10.4]
against = "pin"

[[timing.port]]
name = "outa_sync"
modes = ["func"]
output_ns = [-1.0, 10.4]
against = "pin"

[[timing.port]]
name = "status_*"
modes = ["func"]
output_ns = [-1.0, 10.4]
against = "pin"

[[timing.port]]
name = "outb_data*"
modes = ["func"]
output_ns = [-1.0, 10.4]
against = "pin"

[[timing.port]]
name = "outb_valid"
modes = ["func"]
output_ns = [-1.0, 10.4]
against = "pin"

[[timing.port]]
name = "outb_sync"
modes = ["func"]
output_ns = [-1.0, 10.4]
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

# The 125 MHz grade keeps the die, pad ring and package of the 117.5 MHz
# part: the square die of 2,834 um.
[[goal]]
figure = "die_area_um2"
max = 8031556
