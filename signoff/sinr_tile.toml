include = "signoff/sinr_tile.limits.toml"
design = "designs/sinr_tile.json"

[files]
synth = "build/sinr_tile/synth.v"
def = "build/sinr_tile/final.def"
gds = "build/sinr_tile/final.gds"

# Power and IR from the full issue rate: groups of eight layers back to
# back, random operands at full scale on every lane, no idle cycle
[power]
workload = "test=workload"

[[mode]]
name = "func"
sdc = ["constraints/sinr_tile.func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/sinr_tile.scan_shift.sdc"]

# Port budgets of the tile, from the feeder's launch registers at its pins and
# the top's capture registers in front of it
[[timing.port]]
name = "op_*"
input_ns = [0.028, 0.110]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "rst_n"
input_ns = [0.028, 0.150]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "scan_en"
input_ns = [0.028, 0.150]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "scan_in*"
input_ns = [0.028, 0.150]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "res_*"
output_ns = [0.0, 0.150]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 0.150]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "clk"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after the floorplan and the two chains are stitched after global placement"

# Views of the routed tile, committed for the top
[[rebuilt]]
committed = "views/sinr_tile.lef"
built = "build/sinr_tile/views/sinr_tile.lef"

[[rebuilt]]
committed = "views/sinr_tile_*.lib"
built = "build/sinr_tile/views/sinr_tile_*.lib"
