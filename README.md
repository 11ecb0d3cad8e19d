# nefyn-lsr

nefyn-lsr reconstructs images for a MEMS endomicroscope that scans a Lissajous
figure. It takes a photodetector sample and the two mirror-position samples
from a three-channel 12-bit ADC at 42.5 MS/s, tracks each mirror's phase, maps
every sample to a 128 x 128 pixel frame and spreads it over four pixels with
bilinear weights. Two frame buffers alternate: while one fills, the other is
divided by its weights and streamed to the host as 10-bit pixels, and its
gradient energy dithers each axis's phase offset toward the sharper image. The
chip is one flat level, `nefyn_lsr`, in IHP SG13G2 at 85 MHz, with about
31,000 standard cells, nine SRAM macros and an 80-pad ring.

![Placed design, run 8](runs/placement.png)

The design is at the trial-netlist stage: complete RTL, placed on the designed
floorplan. It is **not signed off**. Clock tree, routing, GDS and the full
sign-off run have not been done.

## Targets and results

Figures come from the runs named, at commit `d01d729` unless noted.

| target | specification | result | run |
|---|---|---|---|
| setup, slow corner, mode func | slack >= 0 after routing; within 5% of the period (-0.59 ns) at placement | +0.215 ns WNS, 0 TNS at placement | placement 8 (`runs/placement-trial.rst`) |
| setup, typical and fast corners, func | slack >= 0 | +0.483 ns and +0.723 ns at placement | placement 8 |
| setup, mode shift (20 MHz) | slack >= 0 | +7.338 ns at placement, slow corner | placement 8 |
| hold, slow and fast corners | slack >= 0, 50 ps uncertainty | not run (no clock tree) | |
| insertion delay from the CLK pad | at most 3.5 ns | not run | |
| clock skew | at most 0.6 ns | not run | |
| ADC input, pixel output, SPI budgets | 1 to 9 ns; -2 to 10 ns; 40 ns | constraints pass `signoff --early`; slack at placement positive | placement 8, `make early` |
| capture to last deposit written | at most 11 cycles | 10.984 cycles (11 edges), worst of standing entry and late synchronizer | `runs/latency.rst` (commits 0bc3631 and 032baf7) |
| throughput | 2.0 clk cycles per sample | 2.0 | bench run `workload` |
| cells at first synthesis | about 31,000 | 31,061 at `SINE_ENTRIES` = 96 | `runs/synth-sine-entries.rst` |
| die | square, 52% utilization counting macros, fixed at RTL freeze | 3,700 um square trial die, 50.3% at placement | placement 8 |
| signal layers | Metal1 to Metal5 | Metal2 to Metal5 set in the flow; not routed | |
| static IR drop, electromigration | 3% per rail, within DC limits | not run | |

## What is closed and what is open

Closed at this stage: the specification (`doc/`), the Murphi models of the
bank pipeline and buffer hand-off (`make model`), the RTL of every unit, the
latency simulation, constraints by mode, and the flow through placement with
its floorplan and scan check. `signoff run --early` on the placed database
passes its constraint checks in both modes.

Open:

- Bench runs that do not pass yet are listed in `signoff/pending` with their
  first mismatch.
- Mutants and coverage have not been run.
- Clock tree, hold repair, routing, GDS, DRC, LVS, power and IR drop.
- The core outline is a trial estimate; it is fixed at RTL freeze.
- The locked `cells` limit reads as a planned size to `signoff`, not as the
  ceiling that its comment names (row in `signoff/pending`).

## Using the repository

The project needs these installed tools: the `signoff` command (the project's
sign-off), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with
`read_slang`, Verilator 5, Icarus Verilog, KLayout, the IHP SG13G2 kit in
`$PDK_ROOT`, and for `make model` the Debian package `rumur`.

| command | what it does |
|---|---|
| `.ci/run` | the test command: everything that CI runs (`make ci`: bench, latency and its fault case, flow to placement, early sign-off, floorplan check and its bad input) |
| `make bench` | `signoff run signoff/nefyn_lsr.toml --only lock,design,bench` |
| `make synth`, `make floorplan`, `make place` | flow stages, databases under `build/flow` |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | floorplan and scan rules on the placed design (`check-floorplan-bad` must fail) |
| `make latency` | capture-to-write latency simulation (`latency-fault` must fail) |
| `make model` | Murphi models, outside CI (`model-fault` must fail) |

`build/` is meant to be a link to a folder outside the checkout; every result
is rebuilt from the committed files.

## Documents

- `doc/plan.rst`: the specification with floorplan, clocking and budgets
- `doc/interface.rst`: ports, registers and reset behaviour
- `doc/design_review.rst`: the design review and the test or run that covers each finding
- `doc/integration.rst`: notes for chip integration
- `runs/index.rst`: the table of runs and their records
