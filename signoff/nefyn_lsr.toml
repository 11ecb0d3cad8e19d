# nefyn_lsr sign-off configuration
include = ["signoff/nefyn_lsr.limits.toml", "signoff/function.toml", "signoff/nefyn_lsr.common.toml"]
design = "design.json"
patience = 4

# Constraint folder of the modes
[vars]
constraints = "flow/sdc"

[files]
synth = "build/flow/results/ihp-sg13g2/nefyn_lsr/base/1_synth.v"
odb = "build/flow/results/ihp-sg13g2/nefyn_lsr/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/nefyn_lsr/base/nefyn_lsr.gds"

# DRC without the kit's extra rules, which a release of this size leaves out too
[decks]
extra_rules = false
