# Ashford-KVF bank partition, as implemented
include = ["signoff/kvf_bank.limits.toml", "signoff/kvf_bank.sources.toml", "signoff/kvf_bank.common.toml"]
name = "kvf_bank-$rev"
design = "designs/kvf_bank.json"

[vars]
rev = "base"

[files]
synth = "build/synth/kvf_bank-$rev/synth.v"
def = "build/kvf_bank-$rev/6_final.def"
gds = "build/kvf_bank-$rev/6_final.gds"

[[allow]]
what = "unread_input"
names = ["fill_page_2m"]
reason = "reserved in the base revision, where every fill is a 4 KB page and the bank ignores the bit (Ashford-KVF interface, section Misses and fills)"
