# nefyn-lsr

nefyn-lsr reconstructs images for a MEMS endomicroscope that scans a Lissajous
figure. It takes a photodetector sample and the two mirror-position samples
from a three-channel 12-bit ADC at 42.5 MS/s, tracks each mirror's phase, maps
every sample to a 128 x 128 pixel frame and spreads it over four pixels with
bilinear weights. Two frame buffers alternate: while one fills, the other is
divided by its weights and streamed to the host as 10-bit pixels, and its
gradient energy dithers each axis's phase offset toward the sharper image. The
chip is one flat level, `nefyn_lsr`, in IHP SG13G2 at 85 MHz, with 30,985
standard cells in release 1.1 (buffers and ties aside), nine SRAM macros and
an 80-pad ring on a 3,656 um square die.

![Routed and finished layout, release 1.3](runs/layout.png)

**Release 1.3** is ECO 3 on release 1.2's routed database (*nefyn-lsr plan*,
section ECO 3; *ECO 3 and release 1.3*). It mends two faults of release 1.2:
a soft reset cleared the pixel bus at W + 1 even where `pix_clk` rose there,
and after a pause in the samples between frames that outlasted a readout the
dither update compared the wrong pair of energies. It also corrects two
constraints: `spi_mosi` and `spi_cs_n` are timed from the falling edge of
`spi_sck`, and `adc_dco` is timed with 0.5 ns of cycle-to-cycle jitter, the
interface now giving its 11.7 ns of variation as a slow drift. `ID` reads
0x4C535204. Its stage ran at commit `b53110a` in a build that holds the
release 1.2 run's databases, and again from a clean clone of `e44d349` on
copies of them with a byte-identical database (*ECO 3 and release 1.3*,
section The release 1.3 build); no release run from a clean checkout has been
made for it yet.

| sign-off | verdict | checks passed | open |
|---|---|---|---|
| release 1.3, `signoff/nefyn_lsr_eco3.toml` | SIGNOFF OPEN | 29: frozen 7 of 7, equiv 6 of 6, DRC with the kit's extra rules (0 markers), LVS 26 of 26, slack 42 of 42, electrical 19 of 19, goals 7 of 7 and the rest | `routing: top_layer`, a `tool:` row |

| ECO 3 target | bound | result | source |
|---|---|---|---|
| new bench tests | fail on release 1.2, pass on release 1.3 | `bus_reset` and `dither_pause` fail on release 1.2 as the faults predict, and the port assertion, now run in every cycle, fails `resets`, `reset_mix` and `readout_status`; all pass on the patched copy | bench of the patched copy |
| bench, coverage, mutants | as release 1.2 | 12 runs pass (the new tests share runs with `resets`, `reset_mix`, `swap` and `edges`); 100% of 764 lines and 313 branches; 29 of 30 and 19 of 20 mutants caught, the survivors those of release 1.2 | signoff bench, coverage, mutants |
| SPI and `adc_dco` constraints | SPI inputs from the falling edge of `spi_sck`; 0.5 ns jitter on `adc_dco` | timed by the sign-off of mode func at every corner; the hand-off SDC is written from the corrected files | signoff slack, sdc |
| cells added | at most 1,036, twice the patch's 518 synthesized cells | 553 | signoff frozen, goals |
| cells removed | only the 481 gates of the replaced cones | 481 | signoff frozen, goals |
| cells moved, resized | none | 0, 0 | signoff frozen, goals |
| nets rerouted | at most 1,365: the 1,348 whose pins the stage changes (867, and the 481 nets of the removed gates) and 17 held nets | 1,352 (1,348 and 4 held nets routed again) | signoff goals |
| ports, pins, pin order, outline, placement, clock tree | as release 1.2, apart from the three new flip-flops and the 481 removed gates | kept | signoff frozen |
| ECO netlist against the resynthesized patched netlist | proved | 6 of 6 items | signoff equiv |
| touched paths | slack >= 0 | the whole design at sign-off: setup +0.723 ns (slow), hold +0.050 ns and removal +0.048 ns (fast), mode func; the stage's own report, +3.061 ns and +0.030 ns, takes the first path of each register | signoff slack; ECO stage log |
| own checks on the ECO 3 database | pass, with their bad inputs | all 18 pass, the spare check with the revision code 0x04 | `make eco3-own-checks` |

**Release 1.2** is built from commit `3b4fcab`. It is release 1.1's routed
database with ECO 2 applied, which adds 32 islands of spare cells, so that a
later fix can be made in the metal and via masks alone, and the revision code
of `ID[7:0]` in eight revision cells, so that `ID` reads 0x4C535203
(*nefyn-lsr plan*, section ECO 2). Its release run, `make signoff` from a
clean checkout with an empty `build/`, rebuilt release 1.0, applied ECO 1 and
ECO 2 with the same results as the build of *ECO 2 and release 1.2*, section
The mended database, and twice lost its sign-off run to the out-of-memory
killer, so the sign-off and the checks after it were made as single steps in
the same build (section The release 1.2 run):

| sign-off | verdict | checks passed | open |
|---|---|---|---|
| release 1.2, `signoff/nefyn_lsr_eco2.toml` | SIGNOFF OPEN | 28: frozen 7 of 7, equiv 6 of 6, DRC with the kit's extra rules (0 markers), LVS 26 of 26, slack 42 of 42 and the rest | `routing: top_layer`, a `tool:` row; `goals: nets_rerouted` 597 against the bound of 596 |

| ECO 2 target | bound | result | source |
|---|---|---|---|
| islands and spare cells | 1% to 2% of the logic cells, each type within 300 um of every flip-flop | 32 islands, 512 spare cells (1.64% of 31,010 logic cells) and 64 ties; largest distance 292.2 um (XNOR2) | `make spare-check` |
| revision code | each `ID[7:0]` bit on its own revision cell, 0x4C535203 | 8 of 8 bits traced to their own cell, code 0x03 | `make spare-check`, bench `readout_status` |
| cells added | at most 930: the 512 spares and 64 ties and twice the patch's 177 cells | 761 | signoff frozen, goals |
| cells removed | only the 128 gates of the replaced cones | 128 | signoff frozen, goals |
| cells moved, resized | none | 0, 0 | signoff frozen, goals |
| nets rerouted | at most the 596 whose pins the stage changed | 597: one held net that the stage routed again came out with other wiring (pending row) | signoff goals |
| ports, pins, pin order, outline, placement, clock tree | as release 1.1, apart from the new cells and the removed gates | kept | signoff frozen |
| ECO netlist against the resynthesized patched netlist | proved | 6 of 6 items | signoff equiv |
| DRC with the kit's extra rules | no marker | 0 markers; 0 router violations | signoff drc, routing |
| own checks on the ECO 2 database | pass, with their bad inputs | all 18 pass | `make eco2-own-checks` |
| bench, coverage, mutants | as releases 1.0 and 1.1 | 12 runs pass, 100% of 748 lines and 305 branches, 29 of 30 and 19 of 20 | signoff bench, coverage, mutants |

The hand mutations of release 1.1's logic did not run in this release run;
they ran in the build of *ECO 2 and release 1.2* (16 of 16 caught).

**Release 1.1** is built from commit `805ffff`. It is release 1.0's routed
database with ECO 1 applied, which adds `STATUS.readout_done`,
`IRQ_ENABLE[2]` and the `ID` 0x4C535202 (*nefyn-lsr interface*, section
Registers): 93 cells added, the 85 gates of the replaced cones removed, none
resized or moved, and 235 nets routed again. Its release run, `make signoff`
from a clean checkout with an empty `build/` (*ECO 1 and release 1.1*,
section The release 1.1 run), rebuilt release 1.0 with its frozen scripts and
signed off both:

| sign-off | verdict | checks passed | open |
|---|---|---|---|
| release 1.0, `signoff/nefyn_lsr.toml` | SIGNOFF OPEN | 28 | `routing: top_layer`, a `tool:` row |
| ECO 1, `signoff/nefyn_lsr_eco1.toml` | SIGNOFF OPEN | 29, frozen and equiv among them | `routing: top_layer`, a `tool:` row |

Every own check passed on both databases. Neither is signed off in the sense
of SIGNOFF PASS, and no item but the `tool:` row is open. The release run was
one call of `make signoff NUM_CORES=8`, which ended with exit status 0 after
4 h 36 min. Commits after `805ffff` correct the interface text on the
`pix_clk` phase at frame done, add its proof and a bench that expects the one
phase, and add records. They leave the design and its flow scripts as they are.

**Release 1.0** is built from commit `768d4c5`, and its RTL freeze is at
commit `a816e28`. Its own release run gave SIGNOFF OPEN with 28 checks
passed and the same `tool:` row open, and every own check of that commit
passed. Its rtl/, tb/ and model/ are frozen, and `make signoff` still
rebuilds its database from them.

| ECO 1 target | bound | result | source |
|---|---|---|---|
| cells added | at most 182, twice the patch's 91 synthesized cells | 93 | signoff frozen, goals |
| cells removed | only the replaced cones' 85 gates | 85 | signoff frozen, goals |
| cells moved, resized | none | 0, 0 | signoff frozen, goals |
| ports, pins, pin order, outline, placement, clock tree | as release 1.0, apart from the two new flip-flops and the 85 gates | kept | signoff frozen |
| ECO netlist against the resynthesized patched netlist | proved | 6 of 6 items | signoff equiv |
| touched paths | slack >= 0 | setup +6.927 ns or more, hold +0.094 ns or more (flow constraints, slow and fast) | ECO stage log |
| DRC with the kit's extra rules | no marker | 0 markers in 863 rules and density. Release 1.0's GDS has 94,416 M2Fil.b markers in its Metal2 fill, which the ECO's fill avoids | signoff drc, `make eco1-drc-release1` |
| own checks on the ECO database | pass, with their bad inputs | all 16 pass | `make eco1-own-checks` |
| bench, coverage, mutants | as release 1.0 | 12 runs pass, 100% of 748 lines and 305 branches, 29 of 30 and 19 of 20 | signoff bench, coverage, mutants |

## Targets and results

Figures come from the sign-off of release 1.3 on the ECO 3 database (the
build of *ECO 3 and release 1.3*, section The release 1.3 build):
`signoff run --record` (`runs/signoff.csv`, the same in both runs of section
Sign-off of ECO 3) and the own checks named.

| target | specification | result | source |
|---|---|---|---|
| setup, mode func | slack >= 0 at every corner, 5% OCV, 0.35 ns uncertainty | slow +1.031 ns (pixel output), +0.723 ns (registers, the offset update from the held dither outcome); typical +1.199 / +5.136; fast +1.263 / +7.382 | signoff slack |
| hold, mode func | slack >= 0, 50 ps uncertainty | slow +0.252 ns, typical +0.137, fast +0.050; removal +0.048 ns (fast) from `spi_cs_n`, now timed from the falling edge of `spi_sck` | signoff slack |
| setup and hold, mode shift (20 MHz) | slack >= 0 at every corner | setup +5.346 ns (slow, output); hold +0.231 slow, +0.111 typical, +0.026 fast | signoff slack |
| insertion delay from the CLK pad | at most 3.5 ns | 3.251 ns slow, 2.073 typical, 1.420 fast | `make clock-tree` |
| clock skew over registers and SRAM pins | at most 0.6 ns | 0.388 ns slow, 0.221 typical, 0.154 fast | `make clock-tree` |
| skew among the 13 pixel output registers | one tap | 0.017 ns slow, 0.015 typical, 0.014 fast | `make clock-tree` |
| clock slew | at most 150 ps | 130.7 ps (typical) | signoff clocks |
| ADC input, pixel output, SPI budgets | 1 to 9 ns with 0.5 ns of `adc_dco` jitter; -2 to 10 ns; 40 ns from the falling edge of `spi_sck`, at the pins | constraints pass; every port path positive | signoff sdc, slack |
| slew, capacitance, fanout | Liberty limits | 0 pins over in both modes at every corner | signoff electrical |
| capture to last deposit written | at most 11 cycles | 10.929 cycles on the ECO 3 netlist (11 edges) | `make latency-netlist` |
| throughput | 2.0 clk cycles per sample | 2.0 | signoff goals, bench run `workload` |
| cells | about 31,000 | 30,882 logic cells; 32,454 in the synthesized netlist with buffers and ties; 512 spare cells and 64 ties | signoff size, `make spare-check` |
| power, workload | none set | 68.79 mW at 85 MHz, typical corner (macros 28.7, pads 18.3, clock 9.7) | signoff power |
| die | 3,656 um square (13,366,336 um2), 52% utilization counting macros | core 2,933 x 2,930 um; 53.12% routed | signoff goals, `make utilization-final` |
| signal layers | Metal1 to Metal5 | 2,771,168 um of signal wire on Metal2 to Metal5 and 272,499 vias, none on TopMetal1 or TopMetal2 | signoff routing, `make layers` |
| static IR drop | 3% per rail | 0.39% at worst (VDD; VSS 0.35%), fed from the supply pads | signoff ir |
| electromigration | within the DC limits | every segment within; worst 19.0% of the limit, Metal1 | `make current-density` |
| DRC, LVS, antenna | no marker, every pin on its net | 0 DRC markers (the kit's extra rules among them, and density), LVS 26 of 26 items, 0 antenna violations, 0 router violations | signoff drc, lvs, antenna, routing |
| antenna ratios with no diode credit | no marker | 0 markers in 31 rules of the kit's deck on the finished GDS of release 1.3 | `make antenna-strict` |
| scan | four chains within 5%, every bit shifts | 789, 789, 792, 789 flip-flops, 0 mismatches; the spare flip-flops are outside the chains | `make scan-shift` |
| coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 100% of 764 lines and 313 branches; 29 of 30 and 19 of 20 mutants, both survivors proved equivalent | signoff coverage, mutants; `make mutant-proofs` |

The fast-corner figures on paths that start or end at an SRAM macro rest on
the kit's fast Liberty of the macros, which is for -55 C, not the chip's
-40 C fast corner; they are estimates. The worst fast-corner hold slack,
+0.050 ns at `A_DIN[1]` of `u_core/u_sharpness/u_line_buffer/u_macro`, is
such a figure.

## Closed and open

Closed: the specification (`doc/`), the Murphi models (`make model`), the RTL,
the self-checking bench with coverage and mutants, the equivalence proofs of
the two surviving mutants, the latency simulation on RTL and netlist, the
four-state reset simulation, constraints by mode, the flow to the finished
GDS with the planned clock trunk, control trees and a repair stage on the
extracted routed layout, the scan shift simulation, the own checks of clock
tree, utilization, current density, floorplan, layers and antenna ratios
without the diode credit, the pad list and
bond diagram (`doc/pads.rst`), the bus plan (`doc/bus_plan.rst`) and the
hand-off views (`make handoff`, described in `doc/integration.rst`). For
ECO 1: the patches, the interface text of release 1.1, the bench run
`readout_status`, the proof that `pix_clk` rises at every frame-done edge
(`make eco1-phase-proof`), the ECO stage, its sign-off configuration with
`[frozen]` and goals, its own checks on the ECO database, 15 hand mutations
of the new logic, all caught by the bench of `a2119b2`, a 16th on the
`pix_clk` divider's reset, caught by the one-phase bench, and the release 1.1
run with its hand-off views, pad list, bus plan and layout picture
(`runs/eco1.rst`). The 16 hand mutations run by make against the current
bench (`make eco1-probes`, in `make signoff`), and a proof holds `pix_clk` low
while `rst_n` is low (`make eco1-reset-proof`, in CI). For ECO 2: the plan of
spare cells and revision code with its review, the patches and their function
checks, the cone step against release 1.1's database, the stage with its
routing of the changed nets beside held wiring, its sign-off configuration,
the spare check and every own check on its database, and the release 1.2 run
(`runs/eco2.rst`). For ECO 3: the patches and the bench tests that fail on
release 1.2, the corrected SPI and `adc_dco` constraints, the cone step, the
stage with its repair of the new paths and reset buffers, its sign-off
configuration, every own check on its database, and its hand-off views, pad
list, bus plan and layout picture (`runs/eco3.rst`). The interface also gives the minimum `clk` rate for SPI
traffic and the edges of the FIFO reset, the overrun, `STATUS.spi_late` and a
soft reset at a frame-done or readout-end edge.

### Open items

- `routing: top_layer` (pending row, reason `tool:`). The locked limit holds
  signal and clock nets to Metal5, and the command counts ports as nets'
  wires. The 60 chip ports are the bond pads in TopMetal2, and the command
  has no way to leave a padded chip's pads out. `make layers` stands in: it
  reads every signal and clock wire and via of the routed database and
  passes when none lies above Metal5 apart from the port pins on their bond
  pads (its bad input, a routed wire moved to TopMetal1 in a copy, fails in
  `make layers-fault-check`). It runs in `make signoff` on the routed
  database and, as `make layers-placed`, in CI. The item was run again
  after the release with the same signoff version and still counts the 60
  bond pads (*After release 1.0* in `runs/closure.rst`).
- Release 1.0's sign-off DRC ran the kit's main deck and density, not its
  extra rules. Run on its GDS afterwards (`make eco1-drc-release1`), the extra
  rules find 94,416 M2Fil.b markers, Metal2 fill boxes 0.40 um apart against
  0.42 um. Release 1.0's GDS stays as its frozen scripts make it; ECO 1's fill
  keeps 0.42 um and has none.
- Both DRC runs with the extra rules report 977 Pad.fR markers, a recommended
  exit length of 7 um for metal leaving a bond pad, where each bond pad meets
  its I/O cell, and count none, since both are the kit's cells. They were not
  changed, because the ECO keeps release 1.0's pins.
- `nefyn_lsr_eco2:goals:nets_rerouted`: the release 1.2 run counts 597
  rerouted nets against the bound of 596, the nets whose pins the stage
  changes. In its third routing round the stage routes two held nets again,
  and one of them, `control_net_853`, comes out with other wiring. The row
  stays in `signoff/pending` with its cause.
- Release 1.3 has no release run from a clean checkout. Its database was
  made at `b53110a` in a build that holds the release 1.2 run's databases,
  and made again, byte for byte, by `make eco3-gds` in a clean clone of
  `e44d349` on copies of those databases; release 1.0, ECO 1 and ECO 2 were
  not rebuilt for it. `make signoff` now makes the whole of it (*ECO 3 and
  release 1.3*, section The release 1.3 build).
- `nefyn_lsr_eco3:routing:top_layer` is the same `tool:` row as releases 1.0
  to 1.2, and `make layers` on the ECO 3 database stands in. Version 1.6d of
  the command, in ECO 3's second sign-off and in `signoff run --only routing`
  of release 1.2's configuration on its database, still counts the same 60
  pad ports.
- ECO 3's stage reports, for each touched register, the first path that the
  timer returns to its D pin, which can be a `set_max_delay` path and not the
  worst: it gave +3.061 ns for the touched paths, where sign-off finds
  +0.723 ns at `Y_OFFSET[14]`. ECO 1's and ECO 2's figures were made the same
  way. The sign-off figures stand; the report is not mended yet.
- ECO 3's cones still reach the `rst_n` and `test_mode` pad nets, because the
  cone step does not reuse the datapath reset net of `reset_control`; the
  paths meet timing after the stage's repair, at the cost of ten cells, two
  long nets and three antenna diodes.
- `tests/unit/readout/sharpness_tb.sv`, an early unit testbench that no make
  target or CI part runs, fails with 46 errors on release 1.0's RTL as on
  every later copy: it expects `X_OFFSET` to grow when E(0) is above E(1),
  the opposite of the plan's rule. `tests/unit/readout/readout_tb.sv` expects
  the bus to go idle one cycle after a soft reset, which release 1.3 changes.
  Both are left as they are and are not counted as checks.
- `nefyn_lsr_eco2:routing:top_layer` is the same `tool:` row as releases 1.0
  and 1.1, and `make layers` on the ECO 2 database stands in.
- No mutant that the command draws lies on the `readout_done` set or clear.
  The hand mutations in `tests/cases/eco1_probe` stand in, run by
  `make eco1-probes`.
- ECO 2's stage repeats the snapshot, sweep and extraction procedures of ECO
  1's (`eco/eco1/eco.tcl`), which stays as it is so that ECO 1's database does
  not change.
- The release 1.1 run's bench is that of `805ffff`, which accepted a first
  pixel 21 or 22 edges and `STATUS.readout_done` 33,808 or 33,809 edges after
  frame done. The bench that expects only 21 and 33,808, and the phase proof,
  came after the run and ran in CI (*ECO 1 and release 1.1*, section Pixel
  clock phase at frame done).
- Inside the kit's SRAM, I/O and filler cells neither DRC nor LVS looks; they
  are black boxes in both.

## Using the repository

The project needs these installed tools: the `signoff` command (the project's
sign-off, version 1.6d was used), OpenROAD with OpenROAD-flow-scripts in
`$FLOW_HOME`, Yosys with `read_slang`, ABC (`yosys-abc`), Verilator 5, Icarus
Verilog, KLayout with its Python module, the IHP SG13G2 kit in `$PDK_ROOT`, and
for `make model` the Debian package `rumur`.

| command | what it does |
|---|---|
| `.ci/run` | everything that CI runs (`make ci`): release 1.0's bench, the patch steps of ECO 1 and ECO 2 with their fault cases, the function checks of ECO 2 and ECO 3 with mutants and coverage, ECO 3's constraint patch step with its fault case, the phase and reset proofs with their fault cases, latency and reset simulations, mutant proofs and the sum bound, each with its fault case, the flow to placement, early sign-off, and the floorplan, utilization, layer and pad checks on the placed design |
| `make bench`, `make function` | `signoff run --only lock,design,bench`, and the same with mutants and coverage |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `eco`, `finish`, `gds` | flow stages under `build/flow`: `eco` repairs slew, load and hold on the extracted routed layout and routes again; `gds` adds seal ring and fill |
| `make signoff` | release 1.3 from a clean checkout: release 1.0 rebuilt to GDS, ECO 1, ECO 2 and ECO 3 applied, `signoff run` of ECO 3 in full with `--record`, every own check on its database, release 1.3's hand-off views, pad list, bus plan and layout picture, and the hand mutations after the sign-off run |
| `make signoff-1.2` | release 1.2 as its release run made it: ECO 2 signed off in full with every own check on its database and release 1.2's views |
| `make signoff-1.1` | releases 1.0 and 1.1 as their release run made them, each signed off in full with its own checks; the recorded figures of both come from that run |
| `make handoff` | GDS, LEF, Liberty for each corner, netlists, SPEF and resolved SDC under `build/handoff` |
| `make pads`, `make bus-plan` | pad list and bond diagram, and the bus plan's tables, from the routed database |
| `make scan-shift`, `latency-netlist`, `clock-tree`, `utilization`, `current-density`, `xcheck`, `check-floorplan`, `layers`, `mutant-proofs`, `antenna-strict` | the own checks; each `-fault-check` target must see its bad input fail |
| `make adopt-stamps` | stamp the stages of an existing build made from these sources, so that they are kept; a stage is redone when the content of its inputs changes |
| `make model` | Murphi models, outside CI (`model-fault` must fail) |
| `make eco1-sources`, `eco1-bench`, `eco1-function` | ECO 1's patches from `eco/eco1` applied to a copy under `build/eco1/src`, and its lock, design, bench, mutant and coverage checks |
| `make eco1-mutants`, `eco1-coverage` | ECO 1's mutants and coverage, each in a run of its own, as CI runs them beside the bench |
| `make eco1-phase-proof` | the proof on the patched sources that `pix_clk` equals the sample-slot phase and rises at every frame-done edge (`-fault-check` must see both properties broken) |
| `make eco1-synth`, `eco1-cones`, `eco1`, `eco1-gds` | the patched copy synthesized with the frozen settings, the changed registers and their cones, the ECO stage on release 1.0's routed database, and its GDS with seal ring and fill |
| `make eco1-signoff`, `eco1-own-checks`, `eco1-release` | `signoff run` of `signoff/nefyn_lsr_eco1.toml` with `--record`, every own check on the ECO database, and release 1.1's hand-off views, pad list, bus plan and layout picture |
| `make eco1-drc-release1` | the kit's extra DRC rules on release 1.0's GDS, recorded |
| `make eco1-probes`, `eco1-reset-proof` | the 16 hand mutations of release 1.1's logic against the current bench, and the proof that `pix_clk` is low while `rst_n` is low, each with its `-fault-check` |
| `make eco2-sources`, `eco2-bench`, `eco2-mutants`, `eco2-coverage`, `eco2-function` | ECO 2's patches applied after ECO 1's to a copy under `build/eco2/src`, and its function checks |
| `make eco2-synth`, `eco2-cones`, `eco2`, `eco2-gds` | the patched copy synthesized, the cones against a netlist of release 1.1's database, the ECO 2 stage on that database, and its GDS with seal ring and fill |
| `make eco2-signoff`, `eco2-own-checks`, `eco2-release` | `signoff run` of `signoff/nefyn_lsr_eco2.toml` with `--record`, every own check on the ECO 2 database, the spare check among them, and release 1.2's hand-off views, pad list, bus plan and layout picture |
| `make eco3-sources`, `eco3-constraints`, `eco3-bench`, `eco3-mutants`, `eco3-coverage`, `eco3-function` | ECO 3's patches applied after ECO 2's to a copy under `build/eco3/src`, its constraint patch applied to a copy of the flow scripts under `build/eco3/scripts`, and its function checks |
| `make eco3-synth`, `eco3-cones`, `eco3`, `eco3-gds`, `eco3-signoff`, `eco3-own-checks`, `eco3-release` | the patched copy synthesized, the cones against a netlist of release 1.2's database, the ECO 3 stage on that database with its repair, its GDS, `signoff run` of `signoff/nefyn_lsr_eco3.toml` with `--record`, every own check on its database, and release 1.3's hand-off views (constraints from ECO 3's patched copy), pad list, bus plan and layout picture |
| `make eco3-constraints-timing` | release 1.2's layout timed with ECO 3's constraints |
| `make spare-check` | the spare islands, their hook-up and reach, and each `ID[7:0]` bit traced to its revision cell (`spare-check-fault-check` must see three bad copies fail) |

`build/` is meant to be a link to a folder outside the checkout; every result
is rebuilt from the committed files.

## Documents

- `doc/plan.rst`: the specification with floorplan, clocking and budgets
- `doc/interface.rst`: ports, registers and reset behaviour
- `doc/integration.rst`: notes for chip integration and the hand-off views
- `doc/pads.rst`, `doc/bond_diagram.png`: the pad list and the bond diagram
- `doc/bus_plan.rst`: the bus plan
- `doc/design_review.rst`: the design review and the test or run that covers each finding
- `doc/gds_finishing.rst`: seal ring and fill
- `runs/index.rst`: the table of runs and their records
- `runs/eco1.rst`: ECO 1, its stage, sign-off and own checks
- `runs/eco2.rst`: ECO 2, its stage and trials, the spare cells as built, sign-off and own checks, and the release 1.2 run
- `runs/eco3.rst`: ECO 3, its patches, tests, constraints, cone step, stage and repair, sign-off and own checks
