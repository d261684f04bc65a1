# Como-WBD top level
include = ["signoff/wbd.limits.toml", "signoff/wbd.common.toml"]

[files]
synth = "build/synth/wbd/wbd.v"
def = "build/wbd/results/6_final.def"
gds = "build/wbd/results/6_final.gds"
