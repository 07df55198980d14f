# Dessau-SINR tile partition: limits from the specification

kind = "block"
kit = "asap7"

# twice the specification's estimate of 37,000 cells a tile at K = 4
cells = 74000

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

# the tile keeps 0.5% of the 3% static drop; the top keeps 2.5%
[limits]
ir_drop_pct = 0.5

# M1-M6 for signals and supplies
[routing]
top_layer = "M6"
top_supply_layer = "M6"

# outline at RTL freeze: 71.064 x 48.060 um, sized for 70% starting utilization
[[goal]]
figure = "die_area_um2"
max = 3416.0
