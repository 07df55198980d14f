# Modes, macros, port figures and scan of the top

[[mode]]
name = "func"
sdc = ["constraints/sinr_top.func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/sinr_top.scan_shift.sdc"]

# The kit's fakeram_256x128 model ORs a write into the old word and fakeram7_64x256 has none.
[[macro]]
name = "fakeram_256x128"
model = ["tests/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tests/models/fakeram7_64x256.sv"]

[[macro]]
name = "sinr_tile"
lef = "views/sinr_tile.lef"
gds = "build/sinr_tile/final.gds"
lib = { slow = "views/sinr_tile_SS.lib", typical = "views/sinr_tile_TT.lib", fast = "views/sinr_tile_FF.lib" }

[[rebuilt]]
committed = "views/sinr_tile*"
built = "build/sinr_tile/views/sinr_tile*"

# Scan ports: the ingest figure in func and a tenth of the shift period in scan_shift
[[timing.port]]
name = "scan_en"
input_ns = [0.0, 0.305]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 0.305]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 0.305]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "clk"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# The stream ports keep their functional budgets in scan_shift
[[timing.port]]
name = "ingest_*"
modes = ["scan_shift"]
input_ns = [0.0, 0.305]
output_ns = [0.0, 0.305]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "result_*"
modes = ["scan_shift"]
input_ns = [0.0, 0.240]
output_ns = [0.0, 0.240]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "rst_n"
modes = ["scan_shift"]
input_ns = [0.0, 0.305]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[inserted]]
hold = { scan_en = 0, "sinr_tile/scan_in" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after the floorplan and the sixteen chains are stitched after global placement; the stitch threads top flops into each tile's scan_in, which the tile reads only in shift mode"

# The state register only ever holds the named states, so no input reaches
# the decoder's default arm; it sends a corrupted state to DISCARD.
[[coverage.exclude]]
module = "packet_decoder"
text = ["default: begin"]
reason = "the state register holds only the named states, so the default arm is unreachable"

# The kit's SRAM views are typical-only placeholders, so each SRAM also
# carries the specification's 1.2 mW for power and drop.
[power]
macro_mw.fakeram_256x128 = 1.2
macro_mw.fakeram7_64x256 = 1.2
