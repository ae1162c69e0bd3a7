# Correlator tile sign-off
include = "signoff/acq_tile.limits.toml"
design = "designs/acq_tile.json"

# Where the flow wrote the layout; a run can point it at a saved copy
[vars]
build = "build"

[files]
synth = "$build/acq_tile/1_synth.v"
odb = "$build/acq_tile/6_final.odb"
gds = "$build/acq_tile/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/acq_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/acq_tile.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"

# Scan ports in functional mode, where the chains hold their data
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Broadcast inputs from the row flops in the central channel
[[timing.port]]
name = ["feed_*", "tile_id*", "rst_core_n"]
modes = ["func"]
input_ns = [0.0, 0.3]

# Reports to the row stage flops
[[timing.port]]
name = ["rep_*"]
modes = ["func"]
output_ns = [0.0, 0.3]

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
