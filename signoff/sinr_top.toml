include = ["signoff/sinr_top.limits.toml", "signoff/sinr_top.power.toml", "signoff/sinr_top.common.toml"]
design = "designs/sinr_top.json"

[files]
synth = "build/sinr_top/synth.v"
def = "build/sinr_top/final.def"
gds = "build/sinr_top/final.gds"

# Channel flag cases, beside the main bench's runs
[[extra_bench]]
top = "sinr_top_flags_tb"
files = ["tb/sinr_top_flags_tb.sv"]
plusargs = ["+test=unwritten_user", "+test=cut_channel", "+test=complete_after_cut", "+test=reset_in_channel", "+test=same_user_in_flight", "+test=back_to_back", "+test=reset_at_channel_end", "+test=short_bank"]
