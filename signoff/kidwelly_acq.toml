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

# The top is placed and routed with the tile's routing abstract, which leaves
# M6 open, and obstructs M6 and the M7 edge bands over each tile by its own
# obstructions (pdn_top.tcl); the hand-off abstract acq_tile.lef obstructs M6.
# Sign-off compares the tile's master in the layout with this LEF (r19: "the
# obstructions on M6" with acq_tile.lef).
[[macro]]
name = "acq_tile"
lef = "$build/acq_tile/acq_tile_route.lef"
gds = "$build/acq_tile/6_final.gds"
lib = { slow = "$build/acq_tile/acq_tile_ss.lib", typical = "$build/acq_tile/acq_tile_tt.lib", fast = "$build/acq_tile/acq_tile_ff.lib" }

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_cfg_n"]
reason = "both resets are asynchronous inputs, each synchronized in the domains that use it"

# Register port handshake between clk_cfg and clk_core
[[crossing]]
scheme = "synchroniser"
from = ["u_register_file.acknowledge_level", "u_register_port.request_level"]
reason = "four-phase request and acknowledge levels, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.held_address", "u_register_port.held_write", "u_register_port.held_write_data"]
reason = "the request is held from before the request level rises until the acknowledge level returns, and the core reads it only once the synchronized request level is seen"

[[crossing]]
scheme = "qualified"
from = ["u_register_file.read_data"]
to = ["u_register_port.reg_rdata"]
reason = "the read data is held from before the acknowledge level rises until the request level falls, and the clk_cfg side takes it only once the synchronized acknowledge level is seen"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"

# Reserved result bits
[[allow]]
what = "constant_output"
names = ["res_data[51]", "res_data[52]", "res_data[53]", "res_data[54]", "res_data[55]", "res_data[56]", "res_data[57]", "res_data[58]", "res_data[59]", "res_data[60]", "res_data[61]", "res_data[62]", "res_data[63]"]
reason = "res_data[63:51] are reserved and always 0 in the result word (interface specification, section Result)"
