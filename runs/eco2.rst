=====================
ECO 2 and release 1.2
=====================

ECO 2 adds spare cells and the revision code of ``ID[7:0]`` to release 1.1's
routed database, as given in *nefyn-lsr plan*, section ECO 2. This record
covers the patch, the stage and its trials, the spare cells as built, the
sign-off of ECO 2, the own checks on its database and the findings of the
review of release 1.1. Unless a section says otherwise, the figures come from
one build, in which release 1.0 and ECO 1 are the kept results of the release
1.1 run and ECO 2 was made by ``make eco2-gds`` at commit ``afb6497``. Section
The release 1.2 run gives the release run of commit ``3b4fcab`` from a clean
checkout.

The patch
=========

``eco/eco2/rtl.patch`` adds three files and changes the register file. The
wrapper ``revision_cell`` holds one ``sg13g2_buf_1`` whose input is the
tie-high or the tie-low net of ``revision_ties``, by its parameter.
``revision_code`` holds the tie pair and the eight cells, ``u_bit0`` to
``u_bit7``, and the register file reads ``ID`` as the part code 0x4C5352 and
the code of ``u_revision``, set to 0x03. ``eco/eco2/model.patch`` changes the
model's ``ID_VALUE`` to 0x4C535203. ``eco/eco2/bench.patch`` and
``eco/eco2/tests.patch`` were written from *nefyn-lsr interface*, section
Registers, by an author other than the RTL patch's. The run ``readout_status``
reads the part code and the revision code apart, twice in a row, and after
writes of 0, 0xFFFFFFFF, the complement of the value and the old value
0x4C535202. The four-state and latency benches expect 0x4C535203, and
``tb/run.sh`` gets stand-ins for the three new kit cells.

``make eco2-sources`` applies ECO 1's four patches and then ECO 2's four to a
copy under ``build/eco2/src``. ``make eco2-sources-fault-check`` sees a copy of
the RTL patch with its register file hunks moved three lines fail.

.. list-table::
   :header-rows: 1

   * - check on the patched copy
     - result
   * - ``make eco2-bench`` (lock, design, bench)
     - 12 of 12 runs pass, 19.2 s of simulation, ``bench_cycles_per_sample`` 2
   * - ``make eco2-mutants``
     - 29 of 30 and 19 of 20 caught. The survivors are release 1.1's two,
       ``readout.sv`` line 95 and ``frame_control.sv`` line 72, which ``make
       mutant-proofs`` proves. One drawn mutant lies in the change (bit 7's
       input inverted in ``revision_cell.sv``), and it is caught.
   * - ``make eco2-coverage``
     - 748 of 748 lines and 305 of 305 branches
   * - ``make xcheck`` on the copy
     - pass, 8 phases, no unknown value
   * - revision code set back to 0x02 in a scratch copy
     - ``readout_status`` fails: ``BENCH FAIL register 0x00 reads 0x4c535202,
       expected 0x4c535203``. ``resets``, ``reset_cycles``, ``spi``, the
       four-state check and the latency runs fail too.
   * - a revision code that a write to ``ID`` clears, in a scratch copy
     - ``readout_status`` fails: ``BENCH FAIL ID[7:0] reads revision code 0x00
       after an ID write of 0x00000000, expected 0x03``

The patched copy synthesizes with the frozen settings to 31,042 cells in the
unit table against ECO 1's 31,015. All the difference lies in the register
file, whose read multiplexer no longer folds the eight bits into constants.
The eight revision buffers and the two ties keep their names in the
synthesized netlist.

The cone step
=============

``make eco2-cones`` writes a netlist from release 1.1's database (fill, bond
pad and antenna cells left out) and flattens it and the patched netlist.
``eco/eco2/cones.py`` reuses ECO 1's simulator with these changes:

- Flip-flops and latches are found by their Liberty groups, so the hold delay
  cells are logic, and the revision cells are boundary cells
  (``--boundary 'u_core/u_regs/u_revision/*'``).
- Clock gates are logic with the function ``CLK & (GATE | SCE)``, because the
  clock tree cloned some of them (``u_core/u_bank0/u_capture_a_gate/u_cell_1``),
  and as boundaries their clones made every capture register's clock look
  changed.
- The scan flip-flops of the database are compared at ``D``, ``CLK`` and
  ``RESET_B`` with the synthesized ones. Nine registers that the flow removed
  because nothing reads them (``u_core/u_readout/done`` and the eight unused
  bits of ``word_even`` and ``word_odd``) are listed and left out.
- Only nets driven in the register file are reused
  (``--reuse-under u_core/u_regs/``). Without it, four cone inputs were taken
  from inverters in the trackers and the sharpness unit, a long way off.
- A boundary cell keeps the deepest module of the database that its name
  reaches, and the rest of its path is folded into its name
  (``u_core/u_regs/u_revision_u_bit0_u_cell``). With the patch's own levels,
  the timer did not find the cells when it read the parasitics.
- Every reused net's driver is written with its master, and the stage stops
  when the database has another master.

.. code-block:: text

    cones: changed register u_core/u_regs/read_data[0]$_DFFE_PN0P_
    ...
    cones: changed register u_core/u_regs/read_data[7]$_DFFE_PN0P_
    cones: 167 new cells for 8 changed registers and 10 boundary cells, 90 database nets reused
    eco2: 140 driver pins of reused nets match their masters

The eight changed registers are exactly those that read ``ID[7:0]``. A compare
by function without the boundary would have found only ``read_data[0]``.

The stage
=========

``make eco2`` copies release 1.1's ``6_final.odb`` and runs ``eco/eco2/eco.tcl``
in sessions of its own: ``start`` extracts and times the start database,
``apply`` makes the edit, ``route`` routes the changed nets from the edited
DEF with every other net held, ``final`` copies their wiring into the edited
database and checks it, and ``before`` and ``after`` time the touched paths.
From the stage's log:

.. code-block:: text

    eco2: 140 driver pins of reused nets match their masters
    eco2: 128 gates of the replaced cones removed
    eco2: Metal2 wiring mapped over 799 rows
    eco2: u_core/u_regs/_1044_ buffered, 6 of its loads moved to eco2_fanout_1
    ...
    eco2: u_core/u_regs/_1181_ buffered, 5 of its loads moved to eco2_fanout_8
    islands: 30 islands, every flip-flop within 269.8 um of a centre
    eco2: island 30 added at u_core/u_readout/u_divider/stage_data\[4\]\[27\]$_DFF_P_, which was 327.2 um from sg13g2_o21ai_1
    eco2: island 31 added at u_core/u_address/u_cosine_y/base4\[14\]$_DFF_PN0_, which was 301.1 um from sg13g2_sdfrbpq_1
    eco2: every flip-flop within 292.2 um of a spare of each type
    eco2: 32 islands with 512 spare cells and 64 ties
    eco2: 582 leaf nets of the clk tree
    eco2: 1177 fill cells removed under the new cells, 1358 placed in the sites left over
    eco2: 761 cells added, 128 removed, 0 resized, 0 moved, 468 nets to route
    eco2: routing round 1
    eco2: 39746 nets held as special wiring with 66129 patches, 468 nets to route
    eco2: 2 router violations on the edited layout, 1 held nets in them
    eco2: 0 antenna violations
    eco2: routing round 2
    eco2: 0 router violations on the edited layout, 0 held nets in them
    eco2: 1 antenna violations
    eco2: eco2_antenna_2_1 on clknet_4_13_0_u_core\/u_sharpness\/pipe_gated_clk beside clkload146/A
    eco2: routing round 3
    eco2: 39745 nets held as special wiring with 66129 patches, 469 nets to route
    eco2: 0 router violations on the edited layout, 0 held nets in them
    eco2: 0 antenna violations
    eco2: 1 held nets routed again beside the changed ones

The stage removes 128 gates, 73 of them ECO 1's cone cells and 55 gates of
release 1.0. It adds 177 cells of the patch (167 cone cells, eight revision
cells and their tie pair), eight fanout buffers, 512 spare cells, 64 tie cells
and one antenna diode, 762 in all. No start cell moves or changes size. Of
286,324 fill cells, the 1,178 under new cells are removed and 1,361 narrower
ones fill what the new cells leave of their sites. The whole stage, with its
GDS, took 22 minutes at 8 threads.

In round 1 the new route of ``u_core/u_regs/_0754_`` came within 0.1 um of the
held net ``u_core/u_regs/net11966`` on Metal2, so round 2 routed
``net11966`` again with the changed nets. In round 2 a branch of the clock
leaf ``clknet_4_13_0_u_core/u_sharpness/pipe_gated_clk``, which took a spare
flip-flop, gave the input of the clock load cell ``clkload146`` a Metal2
area ratio of 212 against 200, so that pin got a diode, and round 3 was
clean. ``net11966`` came out with the same wiring as before, so the command
counts no net beyond those whose pins changed (section Sign-off of ECO 2).

Timing of the touched paths, with the flow's constraints, setup at the slow
corner and hold at the fast one, in ns. The 172 touched registers are the
eight read data registers and the registers on the 36 clock leaves that took
the 64 spare flip-flops. Their worst setup slack went from +1.429 to +1.434 ns
and their worst hold slack from +0.117 to +0.113 ns. The whole chip's worst
hold slack in the flow's constraints went from +0.052 to +0.031 ns, and its
worst setup slack stays on the pixel outputs, which the flow times into the
full board load (-3.433 before, -3.442 after).

.. list-table::
   :header-rows: 1

   * - data pin of
     - setup before
     - setup after
     - hold before
     - hold after
   * - ``read_data[0]``
     - 7.269
     - 7.227
     - 0.328
     - 0.317
   * - ``read_data[1]``
     - 7.526
     - 7.279
     - 0.315
     - 0.298
   * - ``read_data[2]``
     - 7.134
     - 7.074
     - 0.324
     - 0.381
   * - ``read_data[3]``
     - 6.990
     - 7.253
     - 0.276
     - 0.327
   * - ``read_data[4]``
     - 8.029
     - 7.512
     - 0.262
     - 0.310
   * - ``read_data[5]``
     - 8.069
     - 7.299
     - 0.273
     - 0.327
   * - ``read_data[6]``
     - 8.019
     - 7.283
     - 0.261
     - 0.314
   * - ``read_data[7]``
     - 7.830
     - 7.292
     - 0.219
     - 0.303

Trials of the stage
-------------------

Six trials led to the stage as it stands. Each was stopped or read at the
routing round, at the timing step or in the sign-off run named.

.. list-table::
   :header-rows: 1

   * - trial
     - what was seen
     - cause and fix
   * - new cells in the free sites nearest their place
     - 1,658 router violations after the first pass, 553 Metal2 shorts still
       after three
     - Held Metal2 wires lay over the new cells' Metal1 pins, which left the
       router no access. A new cell now takes only sites with no Metal2 wire
       above them or within one track (0.48 um).
   * - sites clear of Metal2
     - the router ended at 21 violations, and the check of the edited layout
       found 60, 26 and 15 in three rounds, with 57, 23 and 14 held nets
     - The held wiring lacked the router's patches, 66,136 of them, which the
       path iterator leaves out, so the router put new wires too close to
       them. The patches are now held too, and the next trial routed 454 nets
       with no violation in one round.
   * - edited layout read back from the spliced DEF
     - worst hold slack -0.442 ns in the flow's constraints, at ``A_ADDR`` of
       bank 2's macros, and 2,000 warnings that the timer found no net of
       the parasitics
     - A database read from a DEF has no module hierarchy, so the timer did not
       map the hierarchical net names of the parasitics, and those nets were
       timed without wires. The routed wiring is now copied net by net into
       the edited database, which keeps its lineage. The held nets' wires were
       identical in both.
   * - revision cells named as in the netlist
     - 136 warnings that the timer found no ``u_core/u_regs/u_revision/...``
       cell of the parasitics
     - The levels of hierarchy that only the patch has are folded into the
       cells' names.
   * - a sign-off run on the stage without fanout buffers
     - ``fail fanout/func/slow_1p08V_125C: 8 pins over; worst
       u_core/u_regs/_1285_/Y 13 (at most 8), u_core/u_regs/_1315_/Y 11``,
       in both modes at every corner, while frozen, equiv, slack and clocks
       passed
     - The new cone inputs took reused nets of the register file over the
       fanout limit, as in ECO 1's first sign-off. The stage now buffers each
       such net as ECO 1's does, and the run was stopped.
   * - islands without the reach step
     - ``make spare-check`` failed: a flip-flop of the pixel divider 327.2 um
       from the nearest O21AI, and three more types over 300 um
     - The cells took sites up to 67.5 um from their island's centre. The
       stage now adds an island at the flip-flop farthest from a type until
       every one is within 300 um.

The spare cells as built
========================

The stage placed 32 islands, 13 in the west strip (the register file's seed
among them), 11 in the bank channels and 8 in the east strip:

.. list-table::
   :header-rows: 1

   * - islands
     - region
     - centres (um), placed by
   * - 0
     - register file and SPI target
     - (828.7, 2258.6), seed
   * - 1 to 4
     - bank channels 0 to 3
     - (1775.3, 2576.1), (2431.4, 2534.5), (1792.1, 1105.7), (2437.2, 1117.0), seeds
   * - 5, 7, 8, 9, 10, 12, 14, 16, 18, 23, 26
     - west strip: address generator, trackers, capture, scatter, frame control
     - cover of the flip-flops within 270 um
   * - 11, 13, 17, 19, 22, 24, 27
     - bank channels
     - cover
   * - 6, 15, 20, 21, 25, 28, 29
     - east strip: readout, sharpness, line buffer
     - cover
   * - 30, 31
     - east strip (pixel divider), west strip (address generator)
     - reach step

``make spare-check`` on the ECO 2 database:

.. code-block:: text

    spares: cells by type: sdfrbpq_1 64, nand2_1 64, nor2_1 64, inv_1 64, xnor2_1 32, o21ai_1 32, a21oi_1 32, nand3_1 32, nor3_1 32, a22oi_1 32, buf_4 64
    spares: pass share: 512 spare cells and 64 ties, 1.64% of 31234 logic cells, 1% to 2% planned
    spares: pass inputs: 1216 of 1216 spare inputs on a tie of their own island
    spares: pass clocks: 64 of 64 spare clock pins on a buffered net of the clk tree
    spares: pass outputs: 512 of 512 spare outputs open
    spares: pass scan: 64 of 64 spare flip-flops off the chains, SCD and SCE tied low and Q open
    spares: pass revision/bit0: u_core/u_regs/read_data\[0\]$_DFFE_PN0P_/D reaches u_core/u_regs/u_revision_u_bit0_u_cell alone through 103 cells, A on the tie-high net (1)
    spares: pass revision/code: the revision cells read 0x03, 0x03 expected
    SPARES PASS 32 islands, 512 spare cells (1.64% of the logic cells), revision code 0x03

The check counts its own logic cells (31,234, every standard cell but fill,
antenna, tie, buffer, delay and spare cells). Against the command's 30,985
logic cells the share is 1.65%.

Largest distance from a flip-flop of the design to the nearest spare of each
type, centre to centre, Manhattan:

.. list-table::
   :header-rows: 1

   * - type
     - distance (um)
     - at
   * - ``sdfrbpq_1``
     - 290.8
     - ``u_core/u_readout/pix_fv``
   * - ``nand2_1``
     - 275.5
     - ``u_core/u_bank3/capture_a[0]``
   * - ``nor2_1``
     - 270.2
     - ``u_core/u_bank1/capture_b[46]``
   * - ``inv_1``
     - 271.6
     - ``u_core/u_readout/pix_fv``
   * - ``xnor2_1``
     - 292.2
     - ``u_core/u_sharpness/energy_previous[28]``
   * - ``o21ai_1``
     - 282.9
     - ``u_core/u_bank0/capture_b[52]``
   * - ``a21oi_1``, ``nand3_1``, ``nor3_1``, ``a22oi_1``
     - 282.1, 282.8, 285.2, 289.7
     - ``u_core/u_address/u_sine_x/step4[1]``
   * - ``buf_4``
     - 271.9
     - ``u_core/u_readout/pix_fv``

Each spare flip-flop's clock is on the nearest leaf with a load to spare. The
median distance from a spare flip-flop to the nearest register of its leaf is
27.7 um. In the southeast corner every nearby leaf already has 8 loads, so the
four flip-flops of islands 25 and 28 hang on ``clknet_1_1__leaf_clk_tap_17_out``
167 to 469 um from its nearest register.

The fault check ``make spare-check-fault-check`` sees each bad copy fail with
its own line:

.. code-block:: text

    spares: FAIL islands: 31 islands, numbered 00 to 31 with 07 missing
    spares: FAIL inputs: spare_12_nor3_1_0/B is open
    spares: FAIL revision/bit5: no revision cell u_core/u_regs/u_revision_u_bit5_u_cell; D reaches no revision cell; its cone holds the undriven eco2_n17478
    checks: the spare check rejects the missing island, the open spare input and the missing revision cell

No copy puts a spare input on a rail or on another island's tie, or ties a
spare clock pin, so those branches of the check were not seen to fail.

Sign-off of ECO 2
=================

``signoff run signoff/nefyn_lsr_eco2.toml --record`` on the database of
``afb6497`` (``build/signoff/eco2``, 3,886 s at 8 threads, beside the own
checks) ended::

    FAIL  drc          3 of 5 items passed, 3886 s
            fail rule/NW.b: 1 of '5.1.NW.b : Min. NWell space or notch (same net). ... is 0.62 um' at (837.60, 2286.90) in nefyn_lsr
            fail rule/pSD.k: 1 of 'Min. pSD area (µm²) = 0.25' at (763.44, 2358.72) in nefyn_lsr
    OPEN  routing      5 of 6 items passed, 2290 s
    FAIL  goals        6 of 7 items passed, 0 s
            fail nets_rerouted: 596 (at most 588)
    SIGNOFF FAIL nefyn_lsr_eco2 (not signed off): 27 passed; failed: drc, goals; open: routing; not applicable: rebuilt, levels, faults, record

The 27 checks that passed include frozen (7 of 7), equiv (6 of 6), rtl,
gatesim (24 of 24), electrical (19 of 19), slack (42 of 42), clocks, sdc,
constrained, crossings, antenna, lvs (26 of 26), ir, power, bench, coverage
and mutants. ``routing`` is open on its ``top_layer`` item alone, the ``tool:``
row ``nefyn_lsr_eco2:routing:top_layer``, as in releases 1.0 and 1.1.

Both DRC markers lie where the stage removed a gate of the old cones. The
sweep destroyed each gate and left its sites empty, because only the fill
cells under new cells were replaced, so a NWell notch and a small pSD area
were left between the neighbours. A probe of the rows of the DEF that the
frozen check exported found 118 stretches of empty sites in ECO 2's database
and none in release 1.1's. ``eco/eco2/eco.tcl`` now fills the sites of every
removed gate with fill cells before it maps the free sites, so that a new cell
can still take them.

The goal on rerouted nets was 588 when it was written, before the stage got
its eight fanout buffers and with them eight more new nets. The frozen check's
exported DEFs give 249 new nets, 128 removed nets and 219 nets whose pins
changed, 596 in all, and no net whose wiring alone changed. The bound is now
596, the nets whose pins the stage changed as the command counts them.

Figures of that run, beside release 1.1's from its release run:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - ECO 2
   * - setup slack, func, slow / typical / fast (ns)
     - +1.153 / +1.265 / +1.302
     - +1.145 / +1.256 / +1.293
   * - hold slack, func, slow / typical / fast (ns)
     - +0.245 / +0.141 / +0.052
     - +0.252 / +0.141 / +0.052
   * - setup slack, shift, slow (ns)
     - +5.357
     - +5.360
   * - hold slack, shift, fast (ns)
     - +0.052
     - +0.031
   * - logic cells
     - 30,985
     - 31,010
   * - cell area (um2)
     - 593,713
     - 602,854
   * - wire length (um)
     - 2,700,012
     - 2,718,231
   * - power on the workload (mW)
     - 68.56
     - 68.73
   * - static IR drop, VDD
     - 0.389%
     - 0.390%
   * - clock slew at typical (ps)
     - 130.6
     - 130.6
   * - frozen: cells added, removed, resized, moved
     - 93, 85, 0, 0
     - 761, 128, 0, 0
   * - frozen: nets rerouted
     - 619
     - 596
   * - DRC markers, every rule of the kit
     - 0
     - 2 (NW.b, pSD.k)
   * - LVS
     - 26 of 26
     - 26 of 26

The command counts 761 cells added, the stage's 762 less the antenna diode.
The worst hold slack is in mode ``shift`` at the fast corner, +0.031 ns
against +0.052 in release 1.1, on a path that the spare flip-flops' clock
leaves touch or the reroute of a changed net lengthened; it was not traced.

``base_layers`` was tried in a run of the frozen check alone on an earlier
database of the same stage (``build/signoff/eco2_frozen_trial``), with the
new cells, the revision row, the cone cells and the new fill cells excepted.
It reported::

    fail base_layers: 1171 changes: FILLER_717_5683 (sg13g2_fill_2 gone from 3089.28 3073.14 MX), FILLER_717_5679 (sg13g2_fill_4 gone from 3087.36 3073.14 MX), ... and 1166 more

The 1,171 are the 1,170 fill cells that the new cells replaced, found as gone
in the two exported DEFs, and the stage's antenna diode, which no exception
named. That is what adding cells must change in the base layers, so
``base_layers`` is not in ECO 2's keep. The next fix, in metal alone, keeps
it.

Own checks on the ECO 2 database
================================

``make eco2-own-checks`` ran every own check on the database of ``afb6497``,
each with its bad input, the layout checks beside the sign-off run and the
clock tree and current density checks on its parasitics and drop analysis.
All 18 passed:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - spare cells and revision code
     - section The spare cells as built; its fault check rejects all three
       bad copies
   * - scan shift
     - 789, 789, 790 and 788 flip-flops, 0 mismatches, 64 spare flip-flops
       left out; both fault cases fail
   * - four-state reset simulation
     - 8 phases, no unknown value, on the patched sources
   * - latency on the ECO netlist
     - 10.929 cycles, 11 edges, as in release 1.1
   * - clock tree
     - insertion 3.251 / 2.073 / 1.417 ns, skew 0.388 / 0.221 / 0.152 ns
       (slow, typical, fast); pixel output registers 0.030 ns apart
   * - utilization
     - 53.11% routed, counting macros
   * - current density
     - worst 18.9% of the DC limit, Metal1 (VDD)
   * - floorplan
     - 62 rules passed, 64 spare flip-flops left out of the scan rules
   * - layers
     - 0 signal or clock wire above Metal5, 60 port nets only on their bond
       pads
   * - antenna ratios without the diode credit
     - 0 markers in 31 rules

The mended database
===================

``make eco2-gds`` at ``55ac7dc`` made the stage again with the removed gates'
sites filled. From its log:

.. code-block:: text

    eco2: the sites of 128 removed gates filled with 194 fill cells
    eco2: 1189 fill cells removed under the new cells, 1378 placed in the sites left over
    eco2: 761 cells added, 128 removed, 0 resized, 0 moved, 468 nets to route
    eco2: routing round 1
    eco2: 0 router violations on the edited layout, 0 held nets in them
    eco2: 1 antenna violations
    eco2: eco2_antenna_1_1 on clknet_4_13_0_u_core\/u_sharpness\/pipe_gated_clk beside clkload146/A
    eco2: routing round 2
    eco2: 5 router violations on the edited layout, 2 held nets in them
    eco2: routing round 3
    eco2: 39744 nets held as special wiring with 66128 patches, 471 nets to route
    eco2: 0 router violations on the edited layout, 0 held nets in them
    eco2: 0 antenna violations
    eco2: 2 held nets routed again beside the changed ones
    eco2: after  172 touched registers, worst setup 1.434 ns (slow), worst hold 0.116 ns (fast)

The whole chip's worst hold slack in the flow's constraints is +0.030 ns, as
on ``afb6497``'s database. The row probe finds no empty site on the mended
database (``2180 rows 330136 cells, empty gaps: 0``), against 118 stretches
before. ``make spare-check`` passes with the same islands, cells and
distances. The frozen and goals checks were run again on it alone
(``build/signoff/eco2_frozen_mended``)::

    PASS  frozen       7 of 7 items passed, 50 s
    FAIL  goals        4 of 7 items passed, 0 s
            fail nets_rerouted: 597 (at most 596)

The two goals that such a run measures no figure for (throughput and die
area) fail as unmeasured, and the full run gave them. Of the two held nets
that round 3 routed again, ``u_core/u_regs/_0754_`` came out with its old
wiring and ``control_net_853`` with new wiring, so the command counts 249 new,
128 removed and 219 changed nets and one net beyond them. That one net stands
in ``signoff/pending`` as ``nefyn_lsr_eco2:goals:nets_rerouted`` with its
cause. The full sign-off, DRC included, was not run again on the mended
database: it takes over an hour, and the release run of 1.2 makes it.



CI
==

CI now runs ECO 2's bench, mutants and coverage in three parts, the patch
steps of ECO 1 and ECO 2 with their fault cases, and the reset proof with its
fault case, in place of ECO 1's bench, mutants and coverage. On a clean clone
of commit ``afb6497`` with an empty ``HOME``, run beside the ECO 2 stage, all
27 parts passed in 801 s, the longest being ``eco2-mutants`` (801 s),
``eco2-coverage`` (668 s), ``place`` (621 s), ``eco2-bench`` (607 s) and
release 1.0's ``bench`` (342 s)::

    ci: wall time 801 s, load 8.93 10.68 9.65
    ci: 27 passed, 0 failed

A clean clone of ``ad1e36e``, beside an earlier stage run, had passed the same
27 parts in 844 s, and a clean clone of ``8bb1984``, the records' commit, with
nothing else on the machine, passed them in 713 s.

The release 1.2 run
===================

``make signoff NUM_CORES=8`` ran on a clean clone of commit ``3b4fcab`` with
an empty ``build/``, with the specification's locked limits beside the clone,
from 06:24:50 UTC. It rebuilt release 1.0 to its finished GDS by 08:33 and
applied ECO 1 and ECO 2 with their GDS by 09:40, while the bench builds of
the ECO 3 work shared the machine. The ECO 2 stage printed the lines of the
mended database in section The mended database, word for word: 761 cells
added, 128 removed, 468 nets to route, one antenna diode in round 1, two held
nets in round 2, and worst touched slacks of +1.434 ns setup and +0.116 ns
hold.

The run then failed in two calls of its own. In the first, the kernel's
out-of-memory killer stopped the sign-off run at 09:59, 19 minutes in, when it
held 9.5 GB while the hand mutations built their benches beside it, as the
target had them do, and an ECO 3 stage and ECO 3 bench builds also ran. The
target was stopped by hand at 10:00. A second ``make signoff`` in the same
build, from 10:00:15, kept every stage and the GDS and was killed the same way
at 10:22 (6.6 GB), with the same company. Neither call got as far as the own
checks on parasitics or the release steps. The rest was made as single steps
in the same build, with no other sign-off or hand-mutation run on the machine:

.. list-table::
   :header-rows: 1

   * - step
     - ran
   * - ``make eco2-signoff-run`` (``build/signoff/eco2``, --record)
     - 10:24:01 to 12:47:22 (8,584 s), most of it the kit's extra DRC rules
   * - ``make eco2-own-checks-layout``, beside the sign-off run
     - 10:24 to 12:27, all 14 passed
   * - ``make eco2-own-checks-parasitics``
     - 11:40 to 11:50, beside the sign-off run once its parasitics and drop analysis were written, all 4 passed
   * - ``make eco2-release``
     - 12:49 to 12:52, after the sign-off run, since the hand-off step reads its report; a first call beside the sign-off run wrote the pad list, bus plan and picture but stopped at the hand-off
   * - ``make eco1-probes`` and its fault check
     - not run (section What was not run)

``make signoff`` now runs the hand mutations after the sign-off run, beside
the checks on parasitics (commit ``e169580``).

The sign-off run ended::

    PASS  frozen       7 of 7 items passed, 400 s
    PASS  equiv        6 of 6 items passed, 1116 s
    OPEN  routing      5 of 6 items passed, 3869 s
            fail top_layer: 60 nets above Metal5: adc_clk on TopMetal2 at 105.000 721.000 um, ...
    PASS  lvs          26 of 26 items passed, 5459 s
    PASS  drc          3 of 3 items passed, 8584 s
            note: not counted: 977 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)
    OPEN  goals        6 of 7 items passed, 0 s
            fail nets_rerouted: 597 (at most 596) [open: ...]
    SIGNOFF OPEN nefyn_lsr_eco2 (not signed off): 28 passed; open: routing, goals; not applicable: rebuilt, levels, faults, record

Release 1.2 is therefore SIGNOFF OPEN with two pending rows: the ``tool:`` row
of ``routing: top_layer``, as in releases 1.0 and 1.1, and
``nefyn_lsr_eco2:goals:nets_rerouted``, 597 against 596, the held net of the
stage's third round (section The mended database). With the extra rules the
DRC finds no marker: the two markers of the run on ``afb6497``'s database are
gone with the filled sites. Setup slack is +1.145 ns, hold +0.030 ns (shift,
fast), power 68.73 mW, IR drop 0.390%, clock slew 130.6 ps, 31,010 logic
cells, 602,854 um2 of cells and 2,718,109 um of wire with 269,059 vias.
Against the run on ``afb6497``'s database, hold moved from +0.031 to +0.030 ns
and the wire by 122 um; the figures are in ``runs/signoff.csv``.

All 18 own checks passed on the release database: the spare check (32
islands, 512 spare cells, 1.64% of the logic cells, revision code 0x03), scan
shift (789, 789, 790 and 788 flip-flops), the four-state check, latency on
the netlist (10.929 cycles, 11 edges), utilization 53.11%, floorplan rules,
layers, antenna ratios without the diode credit (0 markers in 31 rules), clock
tree (insertion 3.251, 2.073 and 1.417 ns, skew 0.388, 0.221 and 0.152 ns) and
current density (18.9% of the limit at worst), each with its fault check.

The release steps wrote release 1.2's hand-off views under
``build/eco2/handoff``, the pad list and bond diagram, the bus plan's tables
and the layout picture, which are committed as they came. Against release
1.1's, the pad list changed in the line that names the run, and the bus plan
in its header and in a few slacks and one unit's cell count.

What was not run
================

- The hand mutations did not run in the release run of 1.2, since both calls
  that started them were stopped, and there was no time for them after the
  sign-off run. They ran with ECO 1's patched sources and the current bench,
  at 4 threads, once, beside other work (section Findings of the review of
  release 1.1).
- No edit of a revision cell was made, so the metal-only change of a bit, its
  DRC and its LVS were not tried.
- The procedures that ECO 2's stage shares with ECO 1's (snapshot, sweep,
  extraction, fanout buffers) were not moved to one file, because ECO 1's
  stage would then change and its database would have to be shown
  byte-identical, which was not run. The duplication stays.
- Other repeats that the duplicate finder lists and that were left: ECO 2's
  stage walks the wire shapes in two places (the Metal2 map and the held
  wiring), ``eco/eco2/cones.py``'s main repeats the index and gather loops of
  ECO 1's, ``mk/eco2.mk``'s function targets have the shape of
  ``mk/eco1.mk``'s, its extraction procedure repeats the release flow's repair
  stage (``flow/eco.tcl``, frozen), and the reset proof's harness lists the
  chip's ports as the benches do.
- The spare check's fault cases do not include a spare input on a rail or on
  another island's tie, or a tied spare clock pin.



Findings of the review of release 1.1
=====================================

Bus plan path
   ``scripts/bus_plan.py`` now writes every path relative to the repository
   and stops with ``bus_plan: FAIL ... is outside the repository`` for an
   input outside the checkout. ``scripts/pad_list.py`` does the same for the
   database that its working file names. ``doc/bus_plan.rst`` was written
   again from release 1.1's database. Only its header changed (the
   database's path, now ``build/eco1/flow/results/ihp-sg13g2/nefyn_lsr/eco/6_final.odb``,
   and the commit line). The tables, the SHA-256 prefix a14dda019e09615f and
   the slacks are as before.

Flow logs of the release steps
   The hand-off, pad list, bus plan and picture steps run the flow in a work
   folder of the release's own when ``RELEASE_WORK`` is set:
   ``build/eco1/release`` for release 1.1 and ``build/eco2/release`` for
   release 1.2. ``make eco1-release`` was run again. The 53 logs under
   ``build/flow/logs`` kept their checksums, and the release 1.1 logs went to
   ``build/eco1/release/logs``. The hand-off step no longer depends on release
   1.0's ``finish`` and ``gds`` stages when a later release runs it, since a
   kept stage touches its files. Release 1.0's own hand-off logs in
   ``build/flow/logs`` still hold the earlier release 1.1 run's until release
   1.0's hand-off runs again.

Hand mutations
   ``make eco1-probes`` applies each of the 16 probes of
   ``tests/cases/eco1_probe`` exactly to a copy of ECO 1's patched sources,
   builds the current bench there and runs it, ``readout_status`` first, until
   a run fails. A probe that does not apply, a build that fails or a run that
   fails without ``BENCH FAIL`` fails the target. At 4 threads it took
   2,296 s: ``probes: 16 of 16 caught``, every one by ``readout_status``.
   ``make eco1-probes-fault-check`` (660 s) must see the target fail on a
   probe that renames a local signal (``NOT CAUGHT, all 12 runs passed``) and
   on probe 1 moved 10 lines (``does not apply exactly``). The pair takes
   about 50 minutes, most of it one bench build for each probe, so it runs in
   ``make signoff`` beside the sign-off run and not in CI.

``pix_clk`` during ``rst_n``
   ``make eco1-reset-proof`` proves with ABC's PDR, on the whole ``lsr_core``
   of ECO 1's patched sources with every input free, ``test_mode`` included,
   and every register free at the start, that the core's ``pix_clk`` output
   is 0 in every cycle in which ``rst_n`` is low. The asynchronous resets are
   made synchronous by ``async2sync``, which also forces a register's output to
   its reset value while its reset is sampled low. The pad ring is outside the
   proof, and ``pix_clk`` reaches its pad by a plain wire. Its fault check
   sees both bad copies (the divider reset to 1, and no reset) give a
   counterexample in frame 0. Both run in CI in about a second.

ECO 1's rerouted nets
   ECO 1's frozen check counted 619 rerouted nets where the stage destroyed
   235. Read from the command's own exported DEFs of the two databases,
   with the names' escapes taken alike, 547 nets differ: the 235, and 312
   whose pins did not change. Of those, 61 within 80 um of the new cells were
   moved by the router while it routed the new nets. 104 more, 77 of them
   clock nets with a non-default rule and 27 signal nets beside them, changed
   across the die, and 147 clock nets changed only in their encoding. ECO 1's
   detailed route rewrote 228 of the 229 clock nets with a non-default rule
   and dropped their TAPER flags (2,257 TAPER elements before, 875 after), and
   signal wires that stood 0.22 to 0.36 um from a TAPER stub broke the rule's
   spacing once the flag was gone, which the router then mended. The
   command counts a net whose encoding alone changed. The last 72 of the 619
   match no difference in those files and are not explained. ECO 2 holds
   every other wire: its frozen check counts 596 rerouted nets, which are
   exactly its 249 new nets, 128 removed nets and 219 nets whose pins changed,
   no net changed in its wiring alone, and the TAPER count is 875 in both
   databases.
