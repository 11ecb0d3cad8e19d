# nefyn_lsr ECO 1 sign-off configuration
include = ["signoff/nefyn_lsr.limits.toml", "signoff/function.toml", "signoff/nefyn_lsr.common.toml"]
design = "eco/eco1/design.json"
patience = 4

# The layout's folder, which -D layout=... points at release 1.0's for its DRC alone
[vars]
layout = "build/eco1/flow/results/ihp-sg13g2/nefyn_lsr/eco"

[files]
synth = "build/eco1/flow/results/ihp-sg13g2/nefyn_lsr/base/1_synth.v"
odb = "$layout/6_final.odb"
gds = "$layout/nefyn_lsr.gds"

# Release 1.0's routed database as the start
[frozen]
start = "build/flow/results/ihp-sg13g2/nefyn_lsr/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_core/u_regs/irq_enable[2]$_DFFE_PN0P_", "u_core/u_regs/status_readout_done$_DFF_PN0_"]
reason = "the two flip-flops of STATUS.readout_done and IRQ_ENABLE[2] are new, each on an existing leaf of the clk tree"

# Every rule of the kit's DRC deck
[decks]
extra_rules = true
