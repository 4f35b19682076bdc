kind = "block"
kit = "ihp-sg13g2"
cells = 44000

[limits]
ir_drop_pct = 1.0

# CORE CLOCK
[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 7.883
uncertainty_ns = [0.05, 0.23]

[[timing.clock]]
name = "clk"
modes = ["capture", "shift"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.23]

# RING CLOCK
[[timing.clock]]
name = "ring_clk"
modes = ["func", "bist"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.23]

# STAGGER GROUP CLOCKS AND OTHERS
[[timing.clock]]
name = "*"
period_ns = 50.0
uncertainty_ns = [0.05, 0.23]

# SAMPLE PORT
[[timing.port]]
name = "smp_*"
modes = ["func", "bist"]
input_ns = [0.0, 3.5]

# READOUT PORT
[[timing.port]]
name = "rdo_*"
modes = ["func", "bist"]
input_ns = [0.0, 5.1]
output_ns = [0.0, 5.1]

# RING PORT
[[timing.port]]
name = ["ring_sel", "ring_ce", "ring_se", "ring_ue", "ring_si", "ring_so"]
modes = ["func", "bist", "capture", "shift"]
input_pct = [0, 50]
output_pct = [0, 50]

# TEST PORTS
[[timing.port]]
name = ["scan_*", "test_*"]
modes = ["func", "bist", "capture", "shift"]
input_pct = [0, 50]
output_pct = [0, 50]

# EVERY PORT
[[timing.port]]
name = "*"
input_pct = [0, 50]
output_pct = [0, 50]
driver = "sg13g2_buf_4"
load_ff = 10

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

# DENSITY
# The GDS is handed over filled: the kit's density rules run with the DRC.
[decks]
density = true

# THROUGHPUT
[[goal]]
figure = "bench_reflections"
min = 3

# OUTLINE
# Partitions at 62%, four along the south edge, whole outline 1.6:1
[[goal]]
figure = "die_area_um2"
max = 9430000
