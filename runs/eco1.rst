=====================
ECO 1 and release 1.1
=====================

ECO 1 adds ``STATUS.readout_done``, ``IRQ_ENABLE[2]`` and the ``ID`` value
0x4C535202 to the routed release 1.0 database, as given in *nefyn-lsr plan*,
section ECO 1. This record covers the patch, the ECO stage, its sign-off, the
own checks on the ECO database and the release 1.1 run. Unless a section
says otherwise, the figures come from the release 1.1 run, ``make signoff``
on a clean clone of commit ``805ffff`` with ``build/`` empty (section The
release 1.1 run). Its figures are the same as those of the earlier calls on
the kept build and on commit ``6d334cc``.

The patch
=========

``eco/eco1/rtl.patch`` changes three files. The sharpness unit gives out
``energy_load``, high in the cycle that ends at the edge at which ``energy``
takes a finished readout's sum. The register file sets
``status_readout_done`` from it, clears it by a write of 1 to ``STATUS[3]``
with the hardware set winning, widens ``irq_enable`` to three bits, adds the
third term to ``irq`` and reads ``ID`` as 0x4C535202. ``lsr_core`` carries
the one new net. ``eco/eco1/model.patch`` changes the model's ``ID_VALUE``,
``eco/eco1/tests.patch`` the ``ID`` that the four-state and latency benches
expect, and ``eco/eco1/bench.patch`` adds the testbench's twelfth run,
``readout_status``, written from *nefyn-lsr interface*.

The patched copy synthesizes with the frozen settings to 30,985 logic cells.
``eco/eco1/cones.py`` compared every register of the two synthesized netlists
on 65,536 random patterns:

.. code-block:: text

    cones: new register u_core/u_regs/irq_enable[2]$_DFFE_PN0P_ (sg13g2_dfrbpq_1)
    cones: new register u_core/u_regs/status_readout_done$_DFF_PN0_ (sg13g2_dfrbpq_1)
    cones: changed register u_core/u_regs/irq$_DFF_PN0_
    cones: changed register u_core/u_regs/read_data[0]$_DFFE_PN0P_
    cones: changed register u_core/u_regs/read_data[1]$_DFFE_PN0P_
    cones: changed register u_core/u_regs/read_data[2]$_DFFE_PN0P_
    cones: changed register u_core/u_regs/read_data[3]$_DFFE_PN0P_
    cones: 89 new cells for 2 new and 5 changed registers, 72 frozen nets reused

These are the registers that the RTL change touches: ``ID`` bits 0 and 1,
``STATUS`` bit 3 and ``IRQ_ENABLE`` bit 2 in the read data, the interrupt,
and the two new flip-flops. A structural compare of the same netlists had
flagged 547 registers, because ABC maps the register file and the sharpness
unit differently once their logic changes, so the compare is made on
function. The patch's own synthesized cells are the 89 cone cells and the
two flip-flops, 91 in all.

The ECO stage
=============

``make eco1`` copies release 1.0's ``6_final.odb`` and runs
``eco/eco1/eco.tcl`` twice. The first session extracts the start database
and times the touched paths. The second applies the cones:

.. code-block:: text

    eco1: 85 gates of the replaced cones removed
    eco1: u_core/u_regs/irq_enable\[2\]$_DFFE_PN0P_ CLK on net clknet_4_14_0_clk_tap_15_out of u_core/u_regs/x_offset\[10\]$_DFFE_PN0P_, now 7 loads
    eco1: u_core/u_regs/irq_enable\[2\]$_DFFE_PN0P_ RESET_B on net control_net_695 of u_core/u_regs/read_data\[30\]$_DFFE_PN0P_, now 5 loads
    eco1: u_core/u_regs/status_readout_done$_DFF_PN0_ CLK on net clknet_4_14_0_clk_tap_15_out of u_core/u_regs/x_offset\[7\]$_DFFE_PN0P_, now 8 loads
    eco1: u_core/u_regs/status_readout_done$_DFF_PN0_ RESET_B on net control_net_695 of u_core/u_regs/read_data\[30\]$_DFFE_PN0P_, now 6 loads
    eco1: u_core/u_regs/irq_enable\[2\]$_DFFE_PN0P_ stitched between u_core/u_regs/irq_enable\[0\]$_DFFE_PN0P_ and u_core/u_regs/status_frame_done$_DFF_PN0_
    eco1: u_core/u_regs/status_readout_done$_DFF_PN0_ stitched between u_core/u_regs/status_overrun$_DFF_PN0_ and u_core/u_regs/irq_enable\[0\]$_DFFE_PN0P_
    eco1: u_core/u_regs/_0420_ buffered, 4 of its loads moved to eco1_fanout_1
    eco1: u_core/u_regs/_0486_ buffered, 2 of its loads moved to eco1_fanout_2
    eco1: 93 cells added, 85 removed, 0 resized, 0 moved, 235 nets to route

The 85 removed gates are all in ``u_core/u_regs``, and each is listed in the
stage's log. The 93 new cells lie between x = 699 and 1,000 um and y = 2,113
and 2,366 um, in the register file's region, and legalization with every start
cell locked moved them by 12.2 um at most. Both new flip-flops went into chain
2, which now has 790 flip-flops against 789, 789 and 788 in the others.
Repair found nothing to do: ``repair_design`` left every new net as it was,
and the touched paths kept more than the 0.2 ns setup and 0.05 ns hold margins
at which the script repairs timing.

The first sign-off of the ECO failed its electrical check on fanout, with 6
pins over the limit of 8 in both modes at every corner::

    fail fanout/func/slow_1p08V_125C: 6 pins over; worst u_core/u_regs/_1835_/Y 11 (at most 8), clkbuf_leaf_4_clk_tap_14_out/X 9 (at most 8)

The new flip-flops had taken the clock leaf, reset and scan enable nets of
their nearest peers, which already drove 8 loads, and two reused nets had
gone over the limit with their new loads. Repair could not buffer those nets,
because every start cell is held and it does not move a held cell's pin. The
stage now takes the nearest peer whose net on each pin has a load to spare,
and buffers each reused net that goes over the limit itself, moving the new
loads and the nearest old ones to the buffer. That added the two
``eco1_fanout`` buffers above.

The first attempt extracted the start database in the same session, as the
release flow's repair stage does before it routes every net again. The router
then stopped on wires that it read as diagonal at off-grid SRAM and pad pins
(DRT-1010). The second attempt also destroyed the wires of the 2,516 nets at
macro and pad pins, and the router ran but found about 273,000 markers in each
of its first three passes. Decoding one such net (``net15023``) before and
after ``extract_parasitics`` showed the cause: extraction rewrites the stored
wires in its own order and drops the router's patches. With the extraction in
a session of its own and only the 235 nets whose pins changed destroyed, the
router reached 0 markers in four passes, and the antenna check found 0
violations.

Timing of the touched paths, from the extracted start database and the
extracted ECO database, in ns. Setup is at the slow corner and hold at the fast one, with the flow's
constraints:

.. list-table::
   :header-rows: 1

   * - data pin of
     - setup before
     - setup after
     - hold before
     - hold after
   * - ``irq``
     - 9.988
     - 9.346
     - 0.328
     - 0.369
   * - ``read_data[0]``
     - 7.435
     - 7.269
     - 0.251
     - 0.328
   * - ``read_data[1]``
     - 8.059
     - 7.526
     - 0.264
     - 0.315
   * - ``read_data[2]``
     - 7.511
     - 7.134
     - 0.282
     - 0.324
   * - ``read_data[3]``
     - 7.422
     - 6.990
     - 0.255
     - 0.276
   * - ``irq_enable[2]`` (new)
     - none
     - 8.637
     - none
     - 0.094
   * - ``status_readout_done`` (new)
     - none
     - 6.927
     - none
     - 0.336

The whole chip's worst slacks in the flow's constraints are the same before and
after (setup -3.436 and -3.433 ns on the pixel outputs, which the flow times
into the full board load as in release 1.0; hold +0.050 and +0.052 ns).

Sign-off of ECO 1
=================

``signoff run signoff/nefyn_lsr_eco1.toml --record`` in the release 1.1 run
(``build/signoff/eco1``, 4,734 s at 8 threads) ended::

    OPEN  routing      5 of 6 items passed, 2734 s
            fail top_layer: 60 nets above Metal5: adc_clk on TopMetal2 at 105.000 721.000 um, ...
    SIGNOFF OPEN nefyn_lsr_eco1 (not signed off): 29 passed; open: routing; not applicable: rebuilt, levels, faults, record

The one open item is the ``top_layer`` item, which counts the 60 ports on
their bond pads in TopMetal2 as in release 1.0, and whose ``tool:`` row
``nefyn_lsr_eco1:routing:top_layer`` stands in ``signoff/pending``. ``make
layers`` stands in for it and passes on the ECO database with 0 wire
segments, vias, patches, cell pins or ports above Metal5 on signal and clock
nets, and all 60 port nets reaching above Metal5 only as pins on their bond
pads. The earlier kept build's sign-off had given SIGNOFF FAIL on the same
item alone, because its row was added while that run went on.

Other lines of the same run:

.. code-block:: text

    PASS  frozen       7 of 7 items passed
            note: placement: frozen.except allows 85 changes
            note: clock_tree: frozen.except allows 2 changes
    PASS  equiv        6 of 6 items passed
            note: compared only with scan_en = 0
    PASS  electrical   19 of 19 items passed
    PASS  slack        42 of 42 items passed
    PASS  drc          3 of 3 items passed
            note: not counted: 977 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)
    PASS  goals        6 of 6 items passed

The ECO's figures against release 1.0's, both from the release 1.1 run and
recorded in ``runs/signoff.csv``. Release 1.0's are the same as in its own
release run.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - ECO 1
   * - setup slack, func, slow / typical / fast (ns)
     - +1.153 / +1.265 / +1.301
     - +1.153 / +1.265 / +1.302
   * - hold slack, func, slow / typical / fast (ns)
     - +0.238 / +0.136 / +0.050
     - +0.245 / +0.141 / +0.052
   * - setup slack, shift, slow (ns)
     - +5.367
     - +5.357
   * - hold slack, shift, fast (ns)
     - +0.050
     - +0.052
   * - cell area (um2)
     - 593,512
     - 593,713
   * - wire length (um)
     - 2,693,934
     - 2,700,012
   * - power on the workload (mW)
     - 68.56
     - 68.56
   * - static IR drop, VDD
     - 0.389%
     - 0.389%
   * - DRC markers
     - 0 (main deck and density)
     - 0 (every rule of the kit)
   * - LVS
     - 26 of 26
     - 26 of 26

The frozen check's figures are 93 cells added, 85 removed, 0 resized, 0
moved and 619 nets rerouted, 384 more than the 235 whose wires the stage
destroyed. Which of the router's changes the other 384 come from was not
traced.

The ECO's goals are derived from the patch. Its own synthesized cells are 91,
the 89 cone cells and the two flip-flops, so at most 182 cells may be added
for buffers and repair. It may remove only the 85 gates of the replaced
cones, which the stage's log lists and ``[frozen]`` names, and it may move or
resize no start cell. All four hold.

Mutants and coverage on the patched design: 29 of 30 and 19 of 20 mutants
caught, 100% of lines and branches. The survivors are 30, the drain buffer
select in ``readout.sv`` line 95, and 105, ``done_buffer`` inverted in
``frame_control.sv`` line 72. They are the same mutations as release 1.0's
survivors 30 and 104, in files that the patch leaves as they are, and
``make mutant-proofs`` proves both. Thirteen of the 50 mutants fall in the
register file and the sharpness unit, which the patch changes, and all are
caught, two of them on changed lines (the ``IRQ_ENABLE`` write and the
overrun term of ``irq``). None lies on the ``readout_done`` set or clear
itself, so the draw does not measure the new run directly.

Hand mutations of the release 1.1 logic
=======================================

The command's drawn mutants put none on the ``readout_done`` set or clear, so
15 mutations of the new logic were written by hand
(``tests/cases/eco1_probe``) and each was applied to the patched copy, built
with the bench's Verilator command outside the command and run through all
12 bench runs. They swap the set and clear priority, take the set one cycle
late or from the wrong strobe, use the wrong enable bit or none, write only
two enable bits, clear from ``write_data[2]``, read the bit at ``STATUS[4]``,
leave the bit out of the reset, keep the old ``ID``, take the interrupt's
third term outside its flip-flop, drop the clear's address check, clear the
bit on a soft reset or on a read, and set it without the accumulate strobe.

With the bench of commit ``6d334cc``, 14 were caught, 13 of them by
``readout_status``. The clear without its address check survived, because no
run wrote a value with bit 3 set to another register while the bit was set.
The clear by a read was caught only because the SPI target keeps the last
write data through a read. Commit ``a2119b2`` adds to ``readout_status``
writes of 0xFFFFFFFF to ``ID`` and to the unused address 0x07 and of 0xD to
``IRQ_ENABLE`` while the bit is set, and ``STATUS`` reads that drive every
ignored ``spi_mosi`` bit to 1 after them, each with ``irq`` held at 1. With
it, all 15 are caught, and both weak cases fail in the new lines::

    BENCH FAIL irq is 0 after clk edge 77085, expected 1 from edge 77082 to 77088 through an ID write of 0xFFFFFFFF
    BENCH FAIL irq is 0 after clk edge 77162, expected 1 from edge 77156 to 77511 through the first STATUS read after an ID write of 0xFFFFFFFF

The 12 runs of the unmutated copy pass with the new bench in 9 s, two at a
time. The release 1.1 run used the bench of ``6d334cc``. The command's
bench, mutant and coverage checks with the new bench are CI's
``eco1-bench``, ``eco1-mutants`` and ``eco1-coverage`` parts.

The kit's extra DRC rules on release 1.0
========================================

``make eco1-drc-release1`` ran the same DRC on release 1.0's GDS
(``build/signoff/drc_extra_release1``). The release 1.1 run gave the same
markers as the earlier run on the kept build::

    FAIL  drc          3 of 4 items passed, 3181 s
            fail rule/M2Fil.b: 94416 of 'Min. Metal2:filler space = 0.42' at (1267.50, 1828.40) in nefyn_lsr, (3268.50, 1828.40) in nefyn_lsr, (577.50, 1828.40) in nefyn_lsr and 94413 more

Release 1.0's second Metal2 fill pass has 2 x 1 um boxes at a pitch of 1.4 um,
so they stand 0.40 um apart, under the filler space of 0.42 um that only the
extra rules check. The ECO's GDS is filled with ``--fill-space 0.42``, which
widens that pitch to 1.42 um, and has no M2Fil.b marker. Release 1.0's GDS
stays as its frozen scripts make it. Both runs also report the 977 Pad.fR
markers, a recommended exit length of 7 um for metal leaving a bond pad,
where the bond pad meets its I/O cell, and count none of them, because both
cells are the kit's black boxes. The ECO keeps release 1.0's pins, so the bond
pads stay where they are.

Own checks on the ECO database
==============================

``make eco1-own-checks`` ran every own check on the ECO database and the
patched sources in the release 1.1 run, each with its bad input. All passed,
with the same figures as on the earlier kept build:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift
     - 789, 789, 790 and 788 flip-flops, 0 mismatches; both fault cases fail
   * - four-state reset simulation
     - 8 phases, no unknown value; the fault case fails on the readout's running state
   * - latency on the ECO netlist
     - 10.929 cycles, 11 edges, as release 1.0
   * - clock tree
     - insertion 3.250 / 2.073 / 1.416 ns, skew 0.387 / 0.221 / 0.152 ns (slow, typical, fast); pixel output registers 0.039 ns apart at the slow corner
   * - utilization
     - 53.01% routed, counting macros
   * - current density
     - worst 18.9% of the DC limit, Metal1 (VDD)
   * - floorplan
     - 62 rules passed
   * - layers
     - 0 signal or clock wire above Metal5
   * - antenna ratios without the diode credit
     - 0 markers in 31 rules

The release 1.1 run
===================

``make signoff NUM_CORES=8`` ran on a clean clone of commit ``805ffff``
with an empty ``build/``, with the specification's locked limits beside the
clone, from 11:28:31 to 16:04:11 UTC. It ended with exit status 0 after
16,540 s (4 h 36 min), in one call. For most of that time other runs of at
most 4 threads shared the machine (the bench, mutant and coverage runs of
section Pixel clock phase at frame done and, from 14:57, a CI trial), so
several steps took longer than they would alone.

.. list-table::
   :header-rows: 1

   * - step
     - ran
   * - release 1.0's flow from synthesis to the finished GDS
     - 11:28 to 12:40
   * - ECO stage and its GDS, beside release 1.0's sign-off
     - 12:40 to 12:55
   * - release 1.0's sign-off (``build/signoff/full``, 3,230 s)
     - 12:40 to 13:34
   * - release 1.0's own checks and hand-off views, beside ECO 1's sign-off
     - 13:34 to 14:56
   * - ECO 1's sign-off (``build/signoff/eco1``, 4,734 s)
     - 13:34 to 14:53
   * - the kit's extra DRC rules on release 1.0's GDS (3,181 s), beside ECO 1's own checks
     - 14:56 to 15:49
   * - ECO 1's own checks
     - 14:56 to 16:02
   * - release 1.1's pad list, bus plan, hand-off views and layout picture
     - 16:02 to 16:04

Both sign-off runs gave the verdicts and figures of the earlier calls::

    OPEN  routing      5 of 6 items passed, 1928 s
            fail top_layer: 60 nets above Metal5: adc_clk on TopMetal2 at 105.000 721.000 um, ...
    PASS  drc          3 of 3 items passed, 3230 s
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
    SIGNOFF OPEN nefyn_lsr (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

    SIGNOFF OPEN nefyn_lsr_eco1 (not signed off): 29 passed; open: routing; not applicable: rebuilt, levels, faults, record

Release 1.0's setup slack is +1.153 ns, its hold slack +0.050 ns, its power
68.56 mW and its IR drop 0.389%. All 23 of release 1.0's own checks passed
with the figures of its own release run (insertion 3.251 / 2.077 / 1.417 ns
and skew 0.380 / 0.220 / 0.148 ns, latency 10.984 cycles on the RTL and
10.929 on the final netlist, current density 18.9% of the limit at worst, 62
floorplan rules, 0 strict antenna markers). ECO 1's sign-off gave SIGNOFF
OPEN with only the ``tool:`` row open (section Sign-off of ECO 1), and all
16 own checks on the ECO database passed (section Own checks on the ECO
database). The ECO stage printed the same lines as before (93 cells added,
85 removed, 0 resized, 0 moved, 235 nets to route, touched paths at +6.927
ns setup and +0.094 ns hold or more), and the bus plan names the ECO
database by the same SHA-256 prefix, a14dda019e09615f, as the earlier call.

The run wrote release 1.1's hand-off views under ``build/eco1/handoff``, the
pad list and bond diagram (``doc/pads.rst``, ``doc/bond_diagram.png``), the
bus plan's tables (``doc/bus_plan.rst``), the layout picture
(``runs/layout.png``) and the figures of both sign-off runs in
``runs/signoff.csv``. Against the committed files only the bus plan's header
changed, in the commit and the clone's path that it names, and it is
committed as the run wrote it.

An earlier release run
----------------------

Before ``805ffff``, the release run was made in three calls on one build,
5 h 17 min in all. The first ``make signoff``, on commit ``ed95abc``, rebuilt
release 1.0 to its GDS in 67 minutes and then stopped on two faults of the
make files:

- ECO 1's report and GDS steps ran as one call of the flow's make under
  ``make signoff``'s jobserver, so the GDS merge started before the report
  step had written ``6_final.def``.
- Release 1.0's sign-off run was killed by the kernel's out-of-memory killer
  while a second sign-off run, a CI trial and the extra DRC shared the 47 GB
  machine. A sign-off run holds about 17 GB and its DRC decks about 10 GB
  more.

Commit ``6d334cc`` runs the report and GDS steps in two ``-j1`` calls and
orders ``make signoff`` so that no two sign-off runs share the machine. The
second call, on ``6d334cc`` in the same ``build/``, kept the flow stages and
made the rest, but failed in release 1.1's hand-off views and layout picture
(``[ERROR ORD-0007] ... 6_final.odb does not exist``), because the relative
``ODB`` on make's command line overrode the recipes' absolute path.
``a67a784`` gives the absolute path, and ``make eco1-release`` then passed
alone. The run above repeats the whole in one call with both fixes.

CI
==

CI of the landed commit before this record took 1,266 s, over its aim of 20
minutes, with ECO 1's bench, mutants and coverage in one part. Commit
``6d334cc`` makes them three parts, so that their three bench builds run side
by side. On a clean clone of commit ``a2119b2`` with an empty ``HOME``, run
beside the last hour of the release 1.1 run, all 21 parts passed in 1,052 s::

    ci: bench                      passed   422
    ci: eco1-bench                 passed   771
    ci: eco1-mutants               passed   1052
    ci: eco1-coverage              passed   829
    ci: place                      passed   930
    ci: wall time 1052 s, load 10.51 12.36 10.04
    ci: 21 passed, 0 failed

CI on a clean clone of commit ``72305f0``, with nothing else on the machine,
passed all 21 parts in 1,041 s, with ``eco1-mutants`` at 1,041 s,
``eco1-coverage`` at 863 s, ``eco1-bench`` at 822 s, ``place`` at 776 s and
release 1.0's ``bench`` at 507 s. The four bench builds compete with each
other and with the flow, so the split saved less than the trial beside the
release run suggested.

With the new bench, the command's mutants are 29 of 30 and 19 of 20 again,
with the same two survivors, and coverage is 100% of 748 lines and 305
branches. ``eco1-mutants`` is the longest part, and most of it is the
mutated bench's build.

With the phase proof and its fault check as two more parts and the
one-phase bench, CI on a clean clone of commit ``fe5d7ff`` with an empty
``HOME``, run beside the last hour of the release 1.1 run, passed all 23
parts in 834 s::

    ci: bench                      passed   334
    ci: eco1-bench                 passed   615
    ci: eco1-mutants               passed   833
    ci: eco1-coverage              passed   702
    ci: eco1-phase-proof           passed   1
    ci: eco1-phase-proof-fault-check passed   86
    ci: place                      passed   683
    ci: wall time 834 s, load 7.84 8.62 7.73
    ci: 23 passed, 0 failed

After the phase proof moved onto the drain harness, CI on a clean clone of
commit ``ca83377`` with an empty ``HOME`` and nothing else on the machine
passed all 23 parts in 832 s (``eco1-mutants`` 832 s, ``eco1-coverage`` 651,
``eco1-bench`` 616, ``place`` 585, ``bench`` 351). Both trials are faster
than that of ``72305f0`` (1,041 s), and why was not traced. The CI that ran
on landing ``805ffff`` took 1,128 s.

Pixel clock phase at frame done
===============================

*nefyn-lsr interface* used to give two cases for the first pixel and for
``STATUS.readout_done``: 21 and 33,808 edges after frame done when
``pix_clk`` rises at the frame-done edge, and 22 and 33,809 when it falls.
The bench of the release 1.1 run accepted both and met only the first. To
reach the second, ``readout_status`` was given three levers at its end: a
soft reset taken at an edge after which ``adc_clk`` is 0, the same with
``adc_clk`` 1, and ``adc_dco`` one ``clk`` period later with capture
restarted by a write taken with ``adc_clk`` 1. That form of the run failed
on the design (``make eco1-bench``, 683 s at 4 threads), because every frame
still met the rising case::

    bench: frame done after a soft reset taken with adc_clk 0 met the rising arm
    bench: frame done after a soft reset taken with adc_clk 1 met the rising arm
    bench: frame done after adc_dco one clk period later and capture enabled with adc_clk 1 met the rising arm
    FAIL  bench        16 of 17 items passed, 683 s
            fail run/test=readout_status,seed=12: BENCH FAIL frame done came with pix_clk rising after every lever, at clk edges 349892 (rising) 387176 (rising) 422354 (rising), so the falling arm was not met

While it failed, ``make eco1-mutants`` and ``make eco1-coverage`` stopped
with an error and gave no figures, since both need every run to pass with no
mutant on.

The falling case cannot occur. ``slot_phase`` and ``adc_clk`` in
``reset_control`` and the ``pix_clk`` divider in ``readout`` are reset by
``core_rst_n`` alone and toggle at every ``clk`` edge, so ``pix_clk`` equals
``slot_phase`` after every edge. A sample loads only in a slot, and frame
done is set exactly 8 edges after the event edge of the frame's last sample.
A soft reset keeps both dividers, ``rst_n`` restarts them together, and
capture enable and the ``adc_dco`` timing move a sample only by whole slots.
The interface text was therefore wrong to offer two cases, and it now gives
one: the first pixel 21 edges and ``STATUS.readout_done`` 33,808 edges after
frame done, with ``pix_clk`` rising at every frame-done edge. The plan's
bound on the readout's end becomes 8 + 33,808 = 33,816 cycles after the last
sample's event edge. The design is the same in releases 1.0 and 1.1.

``make eco1-phase-proof`` proves this on the patched sources with the drain
harness of the mutant proofs (``reset_control``, ``frame_control`` and
``readout``), whose inputs
(``rst_n``, ``test_mode``, soft reset, capture enable, overrun, the FIFO's
load requests and the frame length) are free, with loads allowed only in
sample slots as ``adc_capture`` allows them. ABC's PDR proves that
``pix_clk`` equals ``slot_phase`` in every reachable state, and, after
signal correspondence merges the two registers, that ``pix_clk`` is low
whenever ``frame_done`` is high, which makes it rise at the edge that sets
``STATUS.frame_done``. ``make eco1-phase-proof-fault-check`` must see both
properties broken: loads between slots break the second (counterexample in
frame 17,415), and a ``pix_clk`` divider on the datapath reset breaks
the first (frame 3). Both targets run in CI.

``readout_status`` keeps the three levers and now expects one case. A frame
done with ``pix_clk`` falling or stopped fails the run, every first pixel
must come 21 edges and every ``STATUS.readout_done`` 33,808 edges after
frame done, and after every soft reset of the run ``pix_clk`` must toggle at
each edge from two edges before the write to 2,070 edges after it. From the
passing run (``make eco1-bench``, 669 s at 4 threads)::

    bench: lever 1, a soft reset taken with adc_clk 0 at clk edge 312987: passed, frame done at clk edge 349892 with pix_clk rising, first pixel 21 edges later
    bench: lever 2, a soft reset taken with adc_clk 1 at clk edge 350270: passed, frame done at clk edge 387176 with pix_clk rising, first pixel 21 edges later
    bench: STATUS.readout_done of the frame after a soft reset taken with adc_clk 1 set at clk edge 420984, 33808 edges after its frame done
    bench: lever 3, adc_dco one clk period later and capture enabled with adc_clk 1 at clk edge 388606: passed, frame done at clk edge 422354 with pix_clk rising, first pixel 21 edges later
    PASS  bench        17 of 17 items passed, 669 s

The run grows from 312,641 to 422,385 cycles. Mutants are 29 of 30 and 19 of
20 again with the same survivors (916 s), and coverage is 748 of 748 lines
and 305 of 305 branches (691 s), each at 4 threads beside the release run.

The new checks were seen to fail on bad inputs, built and run with the
bench's own script (``tb/run.sh test=readout_status``) on scratch copies of
the patched sources:

.. list-table::
   :header-rows: 1

   * - copy
     - ``readout_status``
   * - probe 16 (``tests/cases/eco1_probe``), the ``pix_clk`` divider reset with the datapath
     - fails at frame 0: ``frame done of frame 0 at clk edge 38329 came with pix_clk falling, but pix_clk must rise at every frame-done edge``
   * - probe 16, with a soft reset added before frame 0 in that copy's bench
     - fails: ``pix_clk stopped at 0 at clk edge W + (2) of a soft reset before frame 0``
   * - the expected ``STATUS.readout_done`` offset set to 33,809
     - fails at frame 0: ``set 33808 clk edges after its frame done, expected 33809``

With the two-case bench of commit ``9f66b3a``, all 12 runs passed with probe
16 applied, although the interface states that ``pix_clk`` runs through a
soft reset. The release 1.1
run used the bench of commit ``805ffff``, which accepted either case; the
one-case bench and the proof came after it and leave the design as it is.

What was not run
================

The release 1.1 run's bench is that of commit ``805ffff``, which accepted
either ``pix_clk`` phase at frame done. The one-phase bench, the phase proof
and the hand mutations ran after it, in CI or by hand, and the hand mutations
are applied and built by hand, not by make. The 15 hand mutations of the
``readout_done`` logic were run with the bench of ``a2119b2``, not again with
the one-phase bench. No run checks that ``pix_clk`` stops low while
``rst_n`` is low.
