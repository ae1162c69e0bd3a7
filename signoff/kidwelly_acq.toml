# Top-level sign-off
include = "signoff/kidwelly_acq.limits.toml"
design = "design.json"
patience = 4

# Where the flow wrote the layout; a run can point it at a saved copy
[vars]
build = "build"

[files]
synth = "$build/kidwelly_acq/1_synth.v"
odb = "$build/kidwelly_acq/6_final.odb"
gds = "$build/kidwelly_acq/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/kidwelly_acq.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kidwelly_acq.sdc"]

# Scan ports in functional mode, where the chains hold their data
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/fakeram7_128x64.sv"]

[[macro]]
name = "acq_tile"
lef = "$build/acq_tile/acq_tile.lef"
gds = "$build/acq_tile/6_final.gds"
lib = { slow = "$build/acq_tile/acq_tile_ss.lib", typical = "$build/acq_tile/acq_tile_tt.lib", fast = "$build/acq_tile/acq_tile_ff.lib" }

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_cfg_n"]
modes = ["func"]
reason = "both resets are asynchronous inputs, each synchronized in the domains that use it"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"
