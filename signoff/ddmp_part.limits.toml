kind = "block"
kit = "ihp-sg13g2"
cells = 48000

[limits]
ir_drop_pct = 0.6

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

# OTHERS
[[timing.clock]]
name = "*"
period_ns = 50.0
uncertainty_ns = [0.05, 0.23]

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# DENSITY
# The GDS is handed over filled: the kit's density rules run with the DRC.
[decks]
density = true

# OUTLINE
# Cells at 62% of the core left after the SRAMs and their halos, 2:1
[[goal]]
figure = "die_area_um2"
max = 1761000
