include = ["signoff/sinr_top.limits.toml", "signoff/sinr_top.power.toml", "signoff/sinr_top.common.toml"]
design = "designs/sinr_top.json"

[files]
synth = "build/sinr_top/synth.v"
def = "build/sinr_top/final.def"
gds = "build/sinr_top/final.gds"
