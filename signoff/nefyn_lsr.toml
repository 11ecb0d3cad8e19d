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

# Pad cells by corner
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# Board loads of the outputs that the specification leaves open, taken as the
# pixel bus's 10 pF so that the pad drive is judged at the same load
[[timing.port]]
name = "adc_clk"
modes = ["func", "shift"]
load_ff = 10000
[[timing.port]]
name = "irq"
modes = ["func", "shift"]
load_ff = 10000
[[timing.port]]
name = "spi_miso"
modes = ["func", "shift"]
load_ff = 10000

# Tester budgets in scan shift at 20 MHz, against clk
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [1.0, 10.0]
output_ns = [0.0, 10.0]
