# Kidwelly-ACQ top level: the specification's limits

kind = "block"
kit = "asap7"

# Ceiling on the top's own synthesized cells: twice the 18,000-cell estimate
cells = 36000

[timing]
# Longest bound on a crossing between clk_cfg and clk_core or an asynchronous reset input
max_delay_ns = 1.0

# Functional mode
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_cfg"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.120]

# Scan shift mode, both clocks at 100 MHz
[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_cfg"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.120]

# Equalizer tap, west edge
[[timing.port]]
name = ["tap_*"]
modes = ["func"]
input_ns = [0.0, 0.65]

# Result bus to carrier recovery, west edge
[[timing.port]]
name = ["res_*"]
modes = ["func"]
output_ns = [0.0, 0.65]

# Register port, south edge
[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]

# Every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Drivers and loads of every port
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[limits]
# Static drop: 3% per rail, shared as 2% for the top and 1% inside the tile
ir_drop_pct = 2.0

[power]
macro_mw.fakeram7_64x256 = 2.0
macro_mw.fakeram7_128x64 = 1.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Throughput: one search pass of 8 x SLOTS hypotheses in at most 528 cycles
[[goal]]
figure = "bench_pass_cycles"
max = 528

# Outline fixed at RTL freeze: 250.02 x 500.04 um, a 2:1 rectangle
[[goal]]
figure = "die_area_um2"
max = 125021
