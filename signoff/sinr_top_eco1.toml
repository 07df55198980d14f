# Release 1.4: the channel flags, made in metal only on the spare top
include = ["signoff/sinr_top.limits.toml", "signoff/sinr_top.power.toml", "signoff/sinr_top.common.toml"]
design = "designs/sinr_top_eco1.json"

[files]
synth = "build/sinr_top_eco1/synth.v"
def = "build/sinr_top_eco1/final.def"
gds = "build/sinr_top_eco1/final.gds"

# Only wiring may differ from the spare top: every cell, filler and spare
# stays in its place with its size and name.
[frozen]
start = "build/sinr_top/final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0


[[goal]]
figure = "nets_rerouted"

[[goal]]
figure = "cells_resized"
max = 0

# Cases of the channel flags, with vectors from the patched model
[[extra_bench]]
top = "sinr_top_eco1_tb"
files = ["build/eco1/src/tb/sinr_top_eco1_tb.sv"]
plusargs = ["+test=unwritten_user", "+test=cut_channel", "+test=complete_after_cut", "+test=reset_in_channel", "+test=same_user_in_flight", "+test=back_to_back", "+test=reset_at_channel_end", "+test=short_bank"]
