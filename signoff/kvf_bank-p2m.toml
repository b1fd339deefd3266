# Ashford-KVF bank partition, p2m revision, in the base's outline and pins
include = ["signoff/kvf_bank.limits.toml", "signoff/kvf_bank.sources.toml", "signoff/kvf_bank.common.toml"]
name = "kvf_bank-$rev"
design = "designs/kvf_bank-p2m.json"

[vars]
rev = "p2m"

[files]
synth = "build/synth/kvf_bank-$rev/synth.v"
def = "build/kvf_bank-$rev/6_final.def"
gds = "build/kvf_bank-$rev/6_final.gds"

# The p2m bank is laid out again from the base's floorplan, and the top
# takes either revision in the same slot. The start is the DEF that the
# flow writes with the base's final database, which the sign-off's own
# tools cannot read.
[frozen]
start = "build/kvf_bank-base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "both revisions sign off in the same outline and pins (specification, section Revisions)"
