# nefyn_lsr ECO 1 sign-off configuration
include = ["signoff/nefyn_lsr.limits.toml", "signoff/function.toml", "signoff/nefyn_lsr.common.toml"]
design = "eco/eco1/design.json"
patience = 4

[files]
synth = "build/eco1/flow/results/ihp-sg13g2/nefyn_lsr/base/1_synth.v"
odb = "build/eco1/results/6_final.odb"
gds = "build/eco1/results/nefyn_lsr.gds"

# Every rule of the kit's DRC deck
[decks]
extra_rules = true
