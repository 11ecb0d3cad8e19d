# nefyn_lsr ECO 1 sign-off configuration
include = ["signoff/nefyn_lsr.limits.toml", "signoff/function.toml", "signoff/nefyn_lsr.common.toml"]
design = "eco/eco1/design.json"
patience = 4

# The layout's folder, which -D layout=... points at release 1.0's for its DRC alone
[vars]
layout = "build/eco1/flow/results/ihp-sg13g2/nefyn_lsr/eco"
constraints = "flow/sdc"

[files]
synth = "build/eco1/flow/results/ihp-sg13g2/nefyn_lsr/base/1_synth.v"
odb = "$layout/6_final.odb"
gds = "$layout/nefyn_lsr.gds"

# Release 1.0's routed database as the start
[frozen]
start = "build/flow/results/ihp-sg13g2/nefyn_lsr/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
    "u_core/u_regs/irq_enable[2]$_DFFE_PN0P_", "u_core/u_regs/status_readout_done$_DFF_PN0_",
    "u_core.u_regs._1311_", "u_core.u_regs._2363_", "u_core.u_regs._2364_", "u_core.u_regs._2365_", "u_core.u_regs._2366_",
    "u_core.u_regs._2368_", "u_core.u_regs._2369_", "u_core.u_regs._2372_", "u_core.u_regs._2373_", "u_core.u_regs._2374_",
    "u_core.u_regs._2377_", "u_core.u_regs._2378_", "u_core.u_regs._2380_", "u_core.u_regs._2381_", "u_core.u_regs._2382_",
    "u_core.u_regs._2383_", "u_core.u_regs._2384_", "u_core.u_regs._2388_", "u_core.u_regs._2389_", "u_core.u_regs._2390_",
    "u_core.u_regs._2391_", "u_core.u_regs._2392_", "u_core.u_regs._2394_", "u_core.u_regs._2395_", "u_core.u_regs._2397_",
    "u_core.u_regs._2398_", "u_core.u_regs._2399_", "u_core.u_regs._2400_", "u_core.u_regs._2401_", "u_core.u_regs._2403_",
    "u_core.u_regs._2404_", "u_core.u_regs._2405_", "u_core.u_regs._2406_", "u_core.u_regs._2407_", "u_core.u_regs._2408_",
    "u_core.u_regs._2411_", "u_core.u_regs._2412_", "u_core.u_regs._2413_", "u_core.u_regs._2414_", "u_core.u_regs._2415_",
    "u_core.u_regs._2419_", "u_core.u_regs._2421_", "u_core.u_regs._2422_", "u_core.u_regs._2423_", "u_core.u_regs._2424_",
    "u_core.u_regs._2425_", "u_core.u_regs._2426_", "u_core.u_regs._2427_", "u_core.u_regs._2428_", "u_core.u_regs._2429_",
    "u_core.u_regs._2430_", "u_core.u_regs._2431_", "u_core.u_regs._2433_", "u_core.u_regs._2434_", "u_core.u_regs._2435_",
    "u_core.u_regs._2437_", "u_core.u_regs._2438_", "u_core.u_regs._2440_", "u_core.u_regs._2441_", "u_core.u_regs._2442_",
    "u_core.u_regs._2443_", "u_core.u_regs._2444_", "u_core.u_regs._2446_", "u_core.u_regs._2448_", "u_core.u_regs._2449_",
    "u_core.u_regs._2451_", "u_core.u_regs._2452_", "u_core.u_regs._2454_", "u_core.u_regs._2456_", "u_core.u_regs._2457_",
    "u_core.u_regs._2458_", "u_core.u_regs._2459_", "u_core.u_regs._2460_", "u_core.u_regs._2461_", "u_core.u_regs._2462_",
    "u_core.u_regs._2463_", "u_core.u_regs._2464_", "u_core.u_regs._2465_", "u_core.u_regs._2468_", "u_core.u_regs._2469_",
    "u_core.u_regs._2471_", "u_core.u_regs._2472_", "u_core.u_regs._2473_", "u_core.u_regs._2474_", "u_core.u_regs._2475_",
]
reason = "the two flip-flops of STATUS.readout_done and IRQ_ENABLE[2] are new, each on an existing leaf of the clk tree, and the 85 gates of the read data and irq cones that the new cones replace are removed, as the ECO stage's log lists them"

# Every rule of the kit's DRC deck
[decks]
extra_rules = true

# ECO 1's own targets, derived in the ECO record: the patch synthesizes to 89 cone
# cells and 2 flip-flops, the stage may add up to twice that for buffers and repair,
# and it removes only the 85 gates of the replaced cones
[[goal]]
figure = "cells_added"
max = 182
[[goal]]
figure = "cells_removed"
max = 85
[[goal]]
figure = "cells_moved"
max = 0
[[goal]]
figure = "cells_resized"
max = 0
