# ECO 1's bench checks with the locked run test=framing left out. That run
# fails on the ECO by the change itself (its vectors expect release 1.1's
# value for a cut CHANNEL), and a failing run stops the coverage, mutant and
# gate-level checks. This configuration measures them on the other runs; it
# is no sign-off of the ECO, which stays sinr_top_eco1.
include = ["signoff/sinr_top.limits.toml", "signoff/sinr_top.power.toml", "signoff/sinr_top.common.toml"]
design = "build/eco1/sinr_top_eco1_without_framing.json"

[files]
synth = "build/sinr_top_eco1/synth.v"
def = "build/sinr_top_eco1/final.def"
gds = "build/sinr_top_eco1/final.gds"

# Cases of the channel flags
[[extra_bench]]
top = "sinr_top_eco1_tb"
files = ["build/eco1/src/tb/sinr_top_eco1_tb.sv"]
plusargs = ["+test=unwritten_user", "+test=cut_channel", "+test=complete_after_cut", "+test=reset_in_channel", "+test=same_user_in_flight", "+test=back_to_back", "+test=reset_at_channel_end", "+test=short_bank"]
