# Ashford-KVF top level, as implemented
include = ["signoff/kvf_top.limits.toml", "signoff/kvf_top.common.toml", "signoff/kvf_top.sources.toml"]
name = "kvf_top-$rev"
design = "designs/kvf_top.json"

[vars]
rev = "base"

[files]
synth = "build/synth/kvf_top-$rev/synth.v"
def = "build/kvf_top-$rev/6_final.def"
gds = "build/kvf_top-$rev/6_final.gds"
