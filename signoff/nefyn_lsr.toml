# nefyn_lsr sign-off configuration
include = "signoff/nefyn_lsr.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/ihp-sg13g2/nefyn_lsr/base/1_synth.v"
odb = "build/flow/results/ihp-sg13g2/nefyn_lsr/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/nefyn_lsr/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_2048x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["flow/sdc/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/shift.sdc"]
