# nefyn_lsr ECO 2 sign-off configuration
include = ["signoff/nefyn_lsr.limits.toml", "signoff/function.toml", "signoff/nefyn_lsr.common.toml"]
design = "eco/eco2/design.json"
patience = 4

[vars]
layout = "build/eco2/flow/results/ihp-sg13g2/nefyn_lsr/eco"
constraints = "flow/sdc"

[files]
synth = "build/eco2/flow/results/ihp-sg13g2/nefyn_lsr/base/1_synth.v"
odb = "$layout/6_final.odb"
gds = "$layout/nefyn_lsr.gds"

# Release 1.1's routed database as the start
# base_layers is left out: tried with the new cells and their fill excepted, it reported
# 1,171 changes, the 1,170 fill cells that the new cells replaced and the stage's one
# antenna diode, which a change of the base layers must make (ECO record, section
# Sign-off of ECO 2).
[frozen]
start = "build/eco1/flow/results/ihp-sg13g2/nefyn_lsr/eco/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
    "spare_*",
    "u_core.u_regs._2245_", "u_core.u_regs._2246_", "u_core.u_regs._2247_", "u_core.u_regs._2249_",
    "u_core.u_regs._2250_", "u_core.u_regs._2253_", "u_core.u_regs._2254_", "u_core.u_regs._2256_",
    "u_core.u_regs._2257_", "u_core.u_regs._2258_", "u_core.u_regs._2259_", "u_core.u_regs._2261_",
    "u_core.u_regs._2263_", "u_core.u_regs._2264_", "u_core.u_regs._2266_", "u_core.u_regs._2267_",
    "u_core.u_regs._2270_", "u_core.u_regs._2271_", "u_core.u_regs._2272_", "u_core.u_regs._2273_",
    "u_core.u_regs._2274_", "u_core.u_regs._2275_", "u_core.u_regs._2276_", "u_core.u_regs._2278_",
    "u_core.u_regs._2279_", "u_core.u_regs._2280_", "u_core.u_regs._2281_", "u_core.u_regs._2284_",
    "u_core.u_regs._2285_", "u_core.u_regs._2286_", "u_core.u_regs._2287_", "u_core.u_regs._2289_",
    "u_core.u_regs._2290_", "u_core.u_regs._2291_", "u_core.u_regs._2292_", "u_core.u_regs._2293_",
    "u_core.u_regs._2347_", "u_core.u_regs._2349_", "u_core.u_regs._2350_", "u_core.u_regs._2351_",
    "u_core.u_regs._2352_", "u_core.u_regs._2355_", "u_core.u_regs._2356_", "u_core.u_regs._2357_",
    "u_core.u_regs._2358_", "u_core.u_regs._2359_", "u_core.u_regs._2360_", "u_core.u_regs._2361_",
    "u_core.u_regs._2371_", "u_core.u_regs._2379_", "u_core.u_regs._2387_", "u_core.u_regs._2393_",
    "u_core.u_regs._2396_", "u_core.u_regs._2453_", "u_core.u_regs._2466_", "u_core.u_regs.eco1__1763_",
    "u_core.u_regs.eco1__1764_", "u_core.u_regs.eco1__1825_", "u_core.u_regs.eco1__2161_",
    "u_core.u_regs.eco1__2165_", "u_core.u_regs.eco1__2166_", "u_core.u_regs.eco1__2167_",
    "u_core.u_regs.eco1__2168_", "u_core.u_regs.eco1__2169_", "u_core.u_regs.eco1__2173_",
    "u_core.u_regs.eco1__2175_", "u_core.u_regs.eco1__2176_", "u_core.u_regs.eco1__2177_",
    "u_core.u_regs.eco1__2179_", "u_core.u_regs.eco1__2180_", "u_core.u_regs.eco1__2181_",
    "u_core.u_regs.eco1__2182_", "u_core.u_regs.eco1__2183_", "u_core.u_regs.eco1__2184_",
    "u_core.u_regs.eco1__2185_", "u_core.u_regs.eco1__2187_", "u_core.u_regs.eco1__2188_",
    "u_core.u_regs.eco1__2189_", "u_core.u_regs.eco1__2192_", "u_core.u_regs.eco1__2194_",
    "u_core.u_regs.eco1__2195_", "u_core.u_regs.eco1__2197_", "u_core.u_regs.eco1__2198_",
    "u_core.u_regs.eco1__2199_", "u_core.u_regs.eco1__2200_", "u_core.u_regs.eco1__2201_",
    "u_core.u_regs.eco1__2204_", "u_core.u_regs.eco1__2207_", "u_core.u_regs.eco1__2208_",
    "u_core.u_regs.eco1__2209_", "u_core.u_regs.eco1__2211_", "u_core.u_regs.eco1__2212_",
    "u_core.u_regs.eco1__2213_", "u_core.u_regs.eco1__2214_", "u_core.u_regs.eco1__2216_",
    "u_core.u_regs.eco1__2217_", "u_core.u_regs.eco1__2218_", "u_core.u_regs.eco1__2221_",
    "u_core.u_regs.eco1__2224_", "u_core.u_regs.eco1__2225_", "u_core.u_regs.eco1__2226_",
    "u_core.u_regs.eco1__2227_", "u_core.u_regs.eco1__2228_", "u_core.u_regs.eco1__2229_",
    "u_core.u_regs.eco1__2232_", "u_core.u_regs.eco1__2235_", "u_core.u_regs.eco1__2236_",
    "u_core.u_regs.eco1__2237_", "u_core.u_regs.eco1__2238_", "u_core.u_regs.eco1__2239_",
    "u_core.u_regs.eco1__2241_", "u_core.u_regs.eco1__2242_", "u_core.u_regs.eco1__2243_",
    "u_core.u_regs.eco1__2246_", "u_core.u_regs.eco1__2248_", "u_core.u_regs.eco1__2250_",
    "u_core.u_regs.eco1__2251_", "u_core.u_regs.eco1__2253_", "u_core.u_regs.eco1__2254_",
    "u_core.u_regs.eco1__2255_", "u_core.u_regs.eco1__2256_", "u_core.u_regs.eco1__2259_",
    "u_core.u_regs.eco1__2262_", "u_core.u_regs.eco1__2263_", "u_core.u_regs.eco1__2267_",
    "u_core.u_regs.eco1__2268_", "u_core.u_regs.eco1__2269_", "u_core.u_regs.eco1__2270_",
]
reason = "the 64 spare flip-flops are new sinks, each on an existing leaf of the clk tree, and the new cone cells of the read data registers take the place of the 128 gates of the old cones, which are removed, as the ECO stage lists them in eco2_removed.txt"

# Every rule of the kit's DRC deck
[decks]
extra_rules = true

# ECO 2's own targets, derived in the ECO record: 32 islands of 16 spare cells and a tie
# pair, at most twice the patch's 177 synthesized cells for the cones and the revision
# row, only the 128 gates of the replaced cones removed, and no more nets routed again
# than the 596 whose pins the stage changed (249 new, 128 removed, 219 with pins added or
# taken off)
[[goal]]
figure = "cells_added"
max = 930
[[goal]]
figure = "cells_removed"
max = 128
[[goal]]
figure = "cells_moved"
max = 0
[[goal]]
figure = "cells_resized"
max = 0
[[goal]]
figure = "nets_rerouted"
max = 596
