# Dessau-SINR top level: limits from the specification

kind = "block"
kit = "asap7"

# twice the specification's estimate of 32,000 cells in the top's own logic
cells = 64000

# functional clock: 1474.56 MHz, twelve times the 122.88 MHz sample rate
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.678168
uncertainty_ns = [0.008, 0.020]

# scan shift on the same port at 100 MHz
[[timing.clock]]
name = "clk"
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

# ingest stream: the source's share of the cycle is 305 ps, both directions
[[timing.port]]
name = "ingest_*"
modes = ["func"]
input_ns = [0.0, 0.305]
output_ns = [0.0, 0.305]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# result stream: the scheduler abuts the south edge and takes 240 ps, both directions
[[timing.port]]
name = "result_*"
modes = ["func"]
input_ns = [0.0, 0.240]
output_ns = [0.0, 0.240]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# synchronous reset from the south edge, held to the ingest figure
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.305]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# the top keeps 2.5% of the 3% static drop; each tile keeps 0.5%
[limits]
ir_drop_pct = 2.5

# signals up to M7, supplies on M8-M9
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# 1.2 mW for each SRAM instance
[power]
macro_mw.fakeram_256x128 = 1.2
macro_mw.fakeram7_64x256 = 1.2

# steady-state cycles for one group, per lane chunk of an inner product: 144 at any K
[[goal]]
figure = "group_cycles_per_chunk"
value = "bench_group_cycles / bench_group_chunks"
max = 144.0

# outline at RTL freeze: 522.936 x 261.360 um, 2:1, set by the tile array, the SRAM bands and the channel SRAM ends
[[goal]]
figure = "die_area_um2"
max = 136675.0
