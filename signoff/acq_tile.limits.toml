# Kidwelly-ACQ correlator tile: the specification's limits

kind = "block"
kit = "asap7"

# Ceiling on synthesized cells: twice the 24,000-cell estimate
cells = 48000

# Functional mode
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# Scan shift mode at 100 MHz
[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[limits]
# Static drop: 3% per rail, shared as 2% for the top and 1% inside the tile
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Outline fixed at RTL freeze: 90.3 x 107.9 um (9,745.9 um2), sized at 52% utilization
[[goal]]
figure = "die_area_um2"
max = 9746
