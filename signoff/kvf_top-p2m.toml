# Ashford-KVF top level, p2m revision: the base's routed top with the p2m banks
include = ["signoff/kvf_top.limits.toml", "signoff/kvf_top.common.toml", "signoff/kvf_top.sources.toml"]
name = "kvf_top-$rev"
design = "designs/kvf_top-p2m.json"

[vars]
rev = "p2m"

[files]
synth = "build/synth/kvf_top-base/synth.v"
def = "build/kvf_top-$rev/6_final.def"
gds = "build/kvf_top-$rev/6_final.gds"

# An ECO on the base's routed top, which may only size and buffer
[frozen]
start = "build/kvf_top-base/6_final.def"
keep = ["ports", "logic", "placement", "pins", "pin_order", "outline"]
reason = "the p2m top differs from the base only in its banks' views, so its ports, logic, pins and outline are the base's (specification, section Revisions); the ECO sizes cells in place and adds buffers in free rows, so no other cell of the base moves, and where the p2m bank's clock insertion differs from the base's by more than 5 ps it adds delay buffers to the banks' clock chains, so the clock tree is not held"
