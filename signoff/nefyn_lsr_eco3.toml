# nefyn_lsr ECO 3 sign-off configuration
include = ["signoff/nefyn_lsr.limits.toml", "signoff/function.toml", "signoff/nefyn_lsr.common.toml"]
design = "eco/eco3/design.json"
patience = 4

[vars]
layout = "build/eco3/flow/results/ihp-sg13g2/nefyn_lsr/eco"
constraints = "build/eco3/scripts/sdc"

[files]
synth = "build/eco3/flow/results/ihp-sg13g2/nefyn_lsr/base/1_synth.v"
odb = "$layout/6_final.odb"
gds = "$layout/nefyn_lsr.gds"

# Every rule of the kit's DRC deck
[decks]
extra_rules = true
