=====================
ECO 3 and release 1.3
=====================

ECO 3 mends two faults of release 1.2 and corrects two constraints, as given
in *nefyn-lsr plan*, section ECO 3, and in rows 33 to 36 of *nefyn-lsr design
review*. This record covers the patches and their tests, the constraint
patch, the cone step, the runs of the stage on release 1.2's database, the
repair of the new paths, and the sign-off of the ECO 3 database with its own
checks and release steps. Release 1.3 has no release run from a clean
checkout yet (section What was not run).

The patches
===========

``eco/eco3/rtl.patch`` changes four files:

- The pixel port registers of ``readout`` take ``rst_n`` alone as their
  asynchronous reset. They still load only when ``pix_clk`` falls, and they
  load 0 while the new ``datapath_stop`` of ``reset_control`` is high. That
  signal is ``~datapath_rst_n | (soft_reset & ~test_mode)``, high from the
  cycle in which the soft reset pulse is taken to the end of the datapath
  reset, so the bus is idle from W + 1 when ``pix_clk`` falls there and from
  W + 2 otherwise. In ``test_mode`` only ``rst_n`` acts, as before.
- ``sharpness`` gets three flip-flops. ``readouts_odd`` toggles at each
  readout end. While it is 0, that is while the last frame read out has an
  odd number, ``pair_plus_sharper`` and ``pair_minus_sharper`` take the two
  comparisons of the last two energies, and while it is 1 they hold. The
  update at the swap reads them. The readout of frame f-2 ends before frame f
  starts, and frame f's readout after it, so at the swap into an odd frame f
  the last readout ended is that of f-2 or f-1. In the first case the
  flip-flops follow E(f-3) against E(f-2). In the second they took that
  comparison at f-1's readout end, the edge at which the energies moved on,
  and hold it. The datapath reset clears all three with the rest of the unit.
- The register file's revision code is 0x04.

``eco/eco3/model.patch`` sets the model's ``ID`` to 0x4C535204. The model
already indexes the energies by frame number, so its dither needs no change.
``eco/eco3/tests.patch`` sets the ID that the four-state and latency benches
expect and adds the three flip-flops to the four-state check's list.

``eco/eco3/bench.patch`` was written from the interface and the plan by an
author other than the RTL patch's, and shown to fail on release 1.2 before the
mend was applied:

- The port assertion of ``tb/bench_pixel.svh`` now runs in every cycle but
  those with ``rst_n`` low. It had skipped 64 cycles after each soft reset.
  The check that the bus is idle during a soft reset now starts at W + 1 or
  W + 2, by the ``pix_clk`` phase, instead of W + 40.
- ``bus_reset`` makes two soft resets during a readout, one with ``pix_clk``
  rising at W + 1 and one with it falling, one on a valid pixel and one in
  line blanking (``+rising`` swaps the two), checks the bus from W to W + 4,
  and compares a later frame with the model.
- ``dither_pause`` disables capture at the event edge of frame 2's last
  sample and enables it again after the readout (33,817 edges) or after
  16,000 edges, and checks ``X_OFFSET`` at the swap into frame 3 and
  ``Y_OFFSET`` at the swap into frame 5 against the model. ``+long_pause``
  puts the long pause before the X or the Y update.

The command takes at most 12 bench runs, so the new tests share runs with
earlier ones: a run given ``+then`` pulls ``rst_n`` low after its own test
and boots the chip again for the named one. ``resets`` and ``reset_mix`` are
followed by ``bus_reset``, ``swap`` and ``edges`` by ``dither_pause``.

On release 1.2 with the bench patch and without the mend, each new test failed
as the faults predict::

    BENCH FAIL pix_fv 1 to 0, pix_lv 1 to 0, pix_data 418 to 0 at clk edge 46835, where pix_clk rose
      (W + 1 of a soft reset taken at clk edge W = 46834), but the bus may change only where pix_clk falls
    BENCH FAIL X_OFFSET reads 0xff99 after the swap into frame 3, model 0x0067: E(0) 13644830 at X+
      against E(1) 64841506 at X- gives +103, and -103 comes from E(1) against E(2) 28876030
      (capture paused for 33817 clk edges, longer than a readout)
    BENCH FAIL Y_OFFSET reads 0xff99 after the swap into frame 5, model 0x0067: E(2) 28876030 at Y+
      against E(3) 51529855 at Y- gives +103, and -103 comes from E(3) against E(4) 16304440 (...)

The mended assertion also failed the runs ``resets``, ``reset_mix`` and
``readout_status`` of release 1.2 on the same drop at a rising W + 1, which
the old 64-cycle gap had hidden. With the mend, the four new tests, then
still in runs of their own, and the 12 earlier runs passed (16 runs, 68.6 s
at 4 threads). The RTL patch's author also ran the whole bench on the patched
copy, a Verilator lint that gave the same 58 warnings as release 1.2, and the
four-state check (8 phases, no unknown value).

The constraints
===============

``eco/eco3/sdc.patch`` changes ``flow/sdc/func.sdc`` in a copy of the flow
scripts under ``build/eco3/scripts`` (``make eco3-constraints``):

- ``spi_mosi`` and ``spi_cs_n`` take their input delays, 0 to 40 ns, from
  the falling edge of ``spi_sck`` (``-clock_fall``).
- ``adc_dco`` gets 0.85 ns of setup uncertainty, the 0.35 ns of every clock
  and 0.5 ns of cycle-to-cycle jitter. The interface now gives the 11.7 ns as
  a slow drift of ``adc_dco`` against ``adc_clk`` and the jitter as 0.5 ns,
  so the setup window at the pins is 14.0 ns.

``make eco3-constraints-timing`` timed release 1.2's routed database, in the
dev build's copy of the release 1.2 run, with these constraints
(``signoff run signoff/nefyn_lsr_eco2.toml -D constraints=build/eco3/scripts/sdc
--only timing``, 208 s at 4 threads). All eight timing checks passed (slack 42
of 42, sdc 22 of 22, constrained 19 of 19, clocks, electrical, exceptions,
corners, parasitics), with the figures of release 1.2: setup +1.145 ns and
hold +0.030 ns. The SPI inputs now give the worst removal slack of mode
``func``, from ``spi_cs_n`` to the ``spi_miso`` register, which ``spi_sck``
clocks on its falling edge: +0.417 ns slow, +0.167 ns typical and +0.050 ns
fast. The ``adc_p*`` paths are not among the worst of any corner. The layout
thus meets the corrected constraints before the ECO, and ECO 3's own sign-off
must show it again on the ECO database.

The sign-off configurations name their constraint folder in the variable
``constraints``, ``flow/sdc`` for releases 1.0 to 1.2 and
``build/eco3/scripts/sdc`` for ECO 3. ``make eco3-constraints-fault-check``
sees a copy of the patch with its first hunk moved three lines fail with
``does not apply exactly``.

The cone step
=============

``eco/eco3/cones.py`` builds on ECO 2's. Against the netlist written from
release 1.2's database it found:

.. code-block:: text

    cones: boundary cell u_core/u_regs/u_revision_u_bit0_u_cell A to the tie-low net
    cones: boundary cell u_core/u_regs/u_revision_u_bit1_u_cell A to the tie-low net
    cones: boundary cell u_core/u_regs/u_revision_u_bit2_u_cell A to the tie-high net
    cones: u_core/u_scatter/deposit1[32]$_DFF_PN0_ of the patched netlist is u_core/u_scatter/deposit0[32]$_DFF_PN0_ of the database
    ...
    cones: 515 new cells for 3 new and 44 changed registers, 12 registers on another reset,
      3 boundary pins to another tie, 122 database nets reused

Three things were new against ECO 2's step:

- Synthesis keeps one of two equal registers, and with the patch it kept
  ``deposit1[32]`` to ``deposit1[36]`` of ``scatter`` where the database has
  ``deposit0[32]`` to ``deposit0[36]``. The first run stopped on them as
  removed registers. The step now matches a register that only the database
  has with one that only the patched netlist has when clock, reset and data
  are equal, and renames the latter. Nine registers of ``readout`` that only
  the patched netlist has (``done`` and bits 10, 11, 42 and 43 of the two
  word registers) have no load in the database and are left out, as in ECO 2.
- ECO 2's spare flip-flops are in the database only, and are left out.
- New registers are those that the make file names, the three of
  ``sharpness``.

The 44 changed registers are the 12 pixel port registers and the 32 bits of
``X_OFFSET`` and ``Y_OFFSET``, whose update now reads the held outcome. The
two 36-bit comparisons are not found as nets in the database, where synthesis
had merged them into the update logic, so both are copied in. Of the 515 cone
cells, 333 are in ``sharpness``, 136 in the register file, 36 in ``readout``
and 10 in ``reset_control``.

The stage
=========

``eco/eco3/eco.tcl`` has ECO 2's steps without the islands and with ECO 1's
hookup of new registers. The first run stopped where a reused net took 11
new loads, more than one fanout buffer can take. The stage now gives such a
net a buffer for each group of up to eight loads.

The first database
------------------

The second run (commit ``fd1d95f``) placed 529 cells, removed 481 and routed
the 846 changed nets in four rounds with every other net held, but missed
timing on the touched paths in the flow's constraints:

.. code-block:: text

    eco3: after  slow  max  slack   -0.971 ns  u_core/u_readout/pix_data\[0\]$_DFFE_PN0P_/D
    eco3: after  slow  max  slack   -0.533 ns  u_core/u_readout/pix_data\[3\]$_DFFE_PN0P_/D
    eco3: after  slow  max  slack   -0.516 ns  u_core/u_readout/pix_data\[1\]$_DFFE_PN0P_/D
    eco3: after  slow  max  slack   -0.286 ns  u_core/u_readout/pix_data\[2\]$_DFFE_PN0P_/D
    eco3: after  fast  min  slack   -0.003 ns  u_core/u_regs/y_offset\[12\]$_DFFE_PN0P_/D

The worst path, read on that database with its extracted parasitics, runs
from ``rst_n`` (the ``set_max_delay`` of 11.765 ns) through new copies of the
``test_mode`` multiplexers of the reset unit into the cone of
``datapath_stop`` and on to ``pix_data[0]``. Its cells are synthesis's
smallest, and the long nets between the reset unit and the pixel port are
left to them: an ``o21ai_1`` drives 0.277 pF with a 4.11 ns slew and takes
3.55 ns, a ``nor2_1`` behind it 1.60 ns, and the ``o21ai_1`` at the register
1.64 ns. The hold miss is a two-gate path from ``request_data[12]`` of the
SPI unit to ``y_offset[12]``.

The repair
----------

The stage now repairs the new paths once the new cells are placed and before
routing, with ECO 1's margins: ``repair_design``, then ``repair_timing
-setup`` (0.2 ns) and ``-hold`` (0.05 ns), on placement estimates of all
nets. Every start net is held, and every start cell but the 50 loads of new
nets, since the timer will not buffer a net in front of a held cell. Buffer
removal is left out, since in a trial it tried to disconnect a pin of a held
net and stopped the step, and gate cloning and pin swaps, which rewire start
cells, with it. A start cell that the repair resizes is put
back to its master (a trial that also left every start cell on a supply net
free had 17 cells of ``capture`` resized and put back), and each cell that
the repair adds or resizes takes the free sites nearest its place. Reading
the start database's parasitics after the estimate took the new nets'
estimates away, so the repair runs on estimates alone.

The run with the repair (commit ``b0efcd7``) met the touched paths, setup
+3.013 ns and hold +0.028 ns, but its slew report showed the reset move at
fault: the step had hung each pixel port register on the reset net of its
nearest peer with a load to spare, and once the net of ``pix_clk``'s register
was full, ``pix_data[7]`` to ``[9]`` went to that of ``irq``, the core
reset's first net, which then ran 2 mm across the die from a ``nand2_2``
(0.63 pF, 3.19 ns slew against the limit of 2.51 ns). ``pix_fv`` went to a
net of the register file's leaves the same way. The stage now gives the
registers of each peer set a reset buffer (``sg13g2_buf_4``) for each group
of up to eight, placed at the group's centre and hung on the reset net of
the peer nearest the buffer that has a load to spare. Both buffers of the
pixel port take the net of ``pix_clk``'s register, which then has three
loads.

The signed-off database
-----------------------

The database that is signed off was made by ``make eco3-gds`` at commit
``b53110a`` in the dev build (section The release 1.3 build), from 15:58 to
17:21 UTC at 8 threads with the machine otherwise idle:

.. code-block:: text

    eco3: cones registers_added 3 registers_changed 44 resets_changed 12 boundary_reties 3 cone_cells 515 nets_reused 122
    eco3: 235 driver pins of reused nets match their masters
    eco3: 481 gates of the replaced cones removed
    eco3: eco3_reset_1 drives 6 registers from net control_net_709 of u_core/u_readout/pix_clk$_DFF_PN0_, now 2 loads
    eco3: eco3_reset_2 drives 6 registers from net control_net_709 of u_core/u_readout/pix_clk$_DFF_PN0_, now 3 loads
    eco3: placed 61 touched registers, worst setup -4.440 ns (slow), worst hold 0.015 ns (fast)
    eco3: sized  61 touched registers, worst setup -0.170 ns (slow), worst hold 0.015 ns (fast)
    eco3: setup  61 touched registers, worst setup 0.477 ns (slow), worst hold 0.015 ns (fast)
    eco3: 50 start cells on new nets left free in the repair, 0 put back
    eco3: repaired 61 touched registers, worst setup 0.487 ns (slow), worst hold 0.055 ns (fast)
    eco3: 553 cells added, 481 removed, 0 resized, 0 moved, 867 nets to route
    eco3: routing round 1
    eco3: 1 router violations on the edited layout, 1 held nets in them
    eco3: 9 antenna violations
    eco3: routing round 2
    eco3: 2 router violations on the edited layout, 2 held nets in them
    eco3: 2 antenna violations
    eco3: routing round 3
    eco3: 1 router violations on the edited layout, 1 held nets in them
    eco3: 1 antenna violations
    eco3: routing round 4
    eco3: 39415 nets held as special wiring with 66180 patches, 871 nets to route
    eco3: 0 router violations on the edited layout, 0 held nets in them
    eco3: 0 antenna violations
    eco3: 4 held nets routed again beside the changed ones
    eco3: before 61 touched registers, worst setup 4.038 ns (slow), worst hold 0.060 ns (fast)
    eco3: after  61 touched registers, worst setup 3.061 ns (slow), worst hold 0.030 ns (fast)

The placement estimate is pessimistic for long nets: the repair added 16
buffers (ten ``buf_8`` on long wires and six ``buf_1`` for fanout), sized one
inverter and added six hold delay cells, and the extracted touched paths came
out at +3.061 ns setup (``pix_data[0]``) and +0.030 ns hold (``y_offset[10]``,
fast, in the flow's constraints). The 13 antenna diodes sit on long nets that
the cones reach: ``rst_n_in`` and ``test_mode_in`` from the pads, two
``pixel_value`` bits, the net of ``pix_clk``'s register that now feeds the two
reset buffers (two diodes), and new nets of ``readout`` and ``reset_control``.
The flow's slew, capacitance and fanout report after routing lists no pin but
the pads, whose board loads sign-off takes from the pad list, and the clock
buffer ``clkbuf_4_13_0`` of ``sharpness``, which drives eight flip-flops and
ECO 2's antenna diode as in release 1.2.

The cones still reach the ``rst_n`` and ``test_mode`` pad nets, because the
cone of ``datapath_stop`` rebuilds the ``test_mode`` multiplexers of the core
and datapath resets in ``reset_control`` and the step reuses only nets driven
in ``readout``, ``sharpness`` and the register file. Reusing the datapath
reset net would leave ten cells, two long nets and three antenna diodes out of
the ECO; with the repair the paths meet timing without it, and it was not
made.

Function checks of the patched copy
===================================

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make eco3-bench`` (lock, design, bench)
     - 12 of 12 runs pass, with ``bus_reset`` and ``dither_pause`` run after
       ``resets``, ``reset_mix``, ``swap`` and ``edges`` (1,153 s at 2
       threads beside the release run)
   * - ``make eco3-coverage``
     - 764 of 764 lines and 313 of 313 branches
   * - ``make eco3-mutants``
     - 29 of 30 and 19 of 20 caught. The survivors are release 1.2's two,
       ``readout.sv`` line 96 (95 before the new port) and
       ``frame_control.sv`` line 72, which ``make mutant-proofs`` proves on
       the frozen sources.
   * - ``make xcheck`` on the copy
     - pass, 8 phases, no unknown value

CI
==

CI now also runs ECO 3's patch step, its constraint patch step with its fault
case, and its bench, mutants and coverage as three parts. On a clean clone of
commit ``fd1d95f`` with an empty ``HOME``, alone on the machine, all 33 parts
passed in 1,723 s, the longest being ``eco3-mutants`` (1,723 s), ``place``
(1,449 s), ``eco2-mutants`` (1,436 s), ``eco3-coverage`` (1,425 s) and
``eco3-bench`` (1,313 s)::

    ci: wall time 1723 s, load 2.03 5.95 8.37
    ci: 33 passed, 0 failed

The release 1.3 build
=====================

No release run from a clean checkout has been made for release 1.3. Its
database was made in a dev build whose release 1.0, ECO 1 and ECO 2 results
are copies of the release 1.2 run's build (a clean clone of ``3b4fcab``, made
by ``make signoff``, *ECO 2 and release 1.2*, section The release 1.2 run),
which the stage stamps of later commits keep, since the content of their
inputs is unchanged. In that build, at commit ``b53110a``, ``make eco3-gds``
ran ECO 3's patch steps, synthesis, cone step and stage from the committed
files and made the finished GDS (15:58 to 17:21 UTC). Then, at commit
``99f6f37``, ``make eco3-signoff-run NUM_CORES=12`` ran the sign-off with
``--record`` (17:21 to 19:22 UTC), ``make eco3-own-checks-layout`` ran
beside it at 2 threads. The pad list and layout picture were made from the
database while the sign-off ran, and the checks on its parasitics, the bus
plan and the hand-off views after it, each as its own make target with the
variables of ``make eco3-release``, which was not run as one call.

The stage was then run again from a clean clone of commit ``e44d349``, whose
stage scripts and inputs are those of ``b53110a``, with copies of the same
release 1.2 run's ``build/flow``, ``build/eco1``, ``build/eco2``,
``build/scan`` and ``build/latency_netlist`` in an empty build folder.
``make eco3-gds`` at 8 threads (20:17 to 21:58 UTC, 6,099 s at the lowest
priority beside the second sign-off run) kept release 1.0's stages, ECO 1's
and ECO 2's by their stamps and redid ECO 3's patch steps, synthesis, cone
step and stage. Its ``eco3_final.odb``, ``6_final.def``, ``6_final.v`` and
list of changed nets are byte for byte those of the signed-off database; its
GDS differs only in the dates of the library and structure records (320),
and its SPEF only in the ``*DATE`` line. This is not a release run: release
1.0, ECO 1 and ECO 2 were not rebuilt in it.

After the second sign-off run (section Sign-off of ECO 3), in the dev build
at commit ``e44d349``, ``make eco3-release`` ran as one call (22:40 to 22:43
UTC): the hand-off views, the pad list, the bus plan and the layout picture,
with the same tables and picture as before. ``make eco3-own-checks-parasitics``
then passed its four checks again (22:43 to 22:53 UTC). ``make eco1-probes
NUM_CORES=4``, the hand mutations that ``make signoff`` runs after the sign-off
run, ran beside the sign-off: ``probes: 16 of 16 caught in 3902 s``, each by
``readout_status``; ``make eco1-probes-fault-check`` then saw the target
fail on the renamed local signal (``NOT CAUGHT, all 12 runs passed``) and on
the shifted probe (``does not apply exactly``), 1,287 s.

Sign-off of ECO 3
=================

The first run, ``make eco3-signoff-run NUM_CORES=12`` at commit ``99f6f37``,
ran from 17:21 to 19:22 UTC (7,287 s, DRC last), with the own checks on the
layout beside it at 2 threads:

.. code-block:: text

    PASS  frozen       7 of 7 items passed, 413 s
            note: placement: frozen.except allows 481 changes
            note: clock_tree: frozen.except allows 3 changes
    PASS  placement    3 of 3 items passed, 988 s
    PASS  equiv        6 of 6 items passed, 1040 s
    PASS  slack        42 of 42 items passed, 110 s
    PASS  electrical   19 of 19 items passed, 105 s
    PASS  sdc          22 of 22 items passed, 1046 s
    PASS  exceptions   3 of 3 items passed, 1046 s
    PASS  bench        17 of 17 items passed, 1770 s
    FAIL  routing      5 of 6 items passed, 2562 s
    PASS  coverage     4 of 4 items passed, 2618 s
    PASS  gatesim      24 of 24 items passed, 2876 s
    PASS  rtl          6 of 6 items passed, 3225 s
    PASS  mutants      2 of 2 items passed, 3346 s
    PASS  lvs          26 of 26 items passed, 3831 s
    PASS  drc          3 of 3 items passed, 7287 s
    FAIL  goals        6 of 7 items passed, 0 s
            fail nets_rerouted: 1352 (at most 884)
    SIGNOFF FAIL nefyn_lsr_eco3 (not signed off): 28 passed; failed: routing, goals; not applicable: rebuilt, levels, faults, record

``routing`` fails only on ``top_layer``, the ``tool:`` row of releases 1.0
to 1.2, now also listed for ``nefyn_lsr_eco3`` in ``signoff/pending``;
``make layers`` on the ECO 3 database stands in and passes. ``equiv`` proves
the ECO netlist against the patched synthesis with the five ``scatter``
registers that synthesis kept under the other name, so the cone step's
matching by function holds for the command too.

The goal was wrong, not the layout. The bound of 884 counted the 867 nets
that the stage lists as changed, which are those that exist after the edit,
and 17 held nets. The command also counts the 481 output nets of the removed
gates, which the stage destroys, and ECO 2's bound counted its removed gates'
nets the same way. 1,352 is 867 + 481 + 4, the four held nets that the stage
routed again. The bound is now 1,365, the 1,348 nets whose pins the stage
changed and the same 17 held nets, in ``signoff/nefyn_lsr_eco3.toml``.
``signoff run --only frozen,goals`` with the corrected bound passed frozen
(7 of 7) and the five ECO goals, nets_rerouted among them; the two goals of
the specification's limits, cycles per sample and die area, cannot be judged
in such a run, which measures neither.

The second full run, ``make eco3-signoff-run NUM_CORES=12`` at commit
``e44d349`` on the same database, ran from 20:15 to 22:39 UTC (8,331 s, DRC
last, with the stage's reproduction and the hand mutations beside it) and
ended SIGNOFF OPEN:

.. code-block:: text

    PASS  frozen       7 of 7 items passed, 493 s
    PASS  equiv        6 of 6 items passed, 1385 s
    PASS  slack        42 of 42 items passed, 130 s
    OPEN  routing      5 of 6 items passed, 2995 s
            fail top_layer: 60 nets above Metal5: adc_clk on TopMetal2 at 105.000 721.000 um, ... [open: tool: ...]
    PASS  lvs          26 of 26 items passed, 4962 s
    PASS  drc          3 of 3 items passed, 8331 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF OPEN nefyn_lsr_eco3 (not signed off): 29 passed; open: routing; not applicable: rebuilt, levels, faults, record

Every other check passed as in the first run, with the same figures:
``runs/signoff.csv`` did not change, and nets_rerouted read 1,352 against
1,365. ``top_layer`` still fails in version 1.6d of the command, on the same
60 pad ports, and stays the ``tool:`` row.

The own checks, all 18 with their bad inputs, pass on the ECO 3 database. The
spare check first failed bits 0 to 2 and the code, since it expected
release 1.2's revision code 0x03; it now takes the code from a make variable,
0x04 for ECO 3, and passes with 32 islands, 512 spare cells (1.64% of the
logic cells) and every flip-flop within 300 um of a spare of each type
(largest 292.2 um, XNOR2), as in release 1.2.

The figures of the sign-off against those of release 1.2's release run:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 run
     - ECO 3
   * - setup, func, slow (registers / pixel outputs)
     - +1.304 / +1.145 ns
     - +0.723 / +1.031 ns
   * - hold, func, fast
     - +0.052 ns
     - +0.050 ns; removal +0.048 ns from ``spi_cs_n``
   * - hold, shift, fast
     - +0.030 ns
     - +0.026 ns
   * - power, typical
     - 68.73 mW
     - 68.79 mW
   * - static IR drop
     - 0.390%
     - 0.390%
   * - clock slew, insertion (slow), skew (slow)
     - 130.6 ps, 3.251 ns, 0.388 ns
     - 130.7 ps, 3.251 ns, 0.388 ns
   * - logic cells; synthesized cells
     - 31,010; 32,572
     - 30,882; 32,454
   * - cells added, removed, moved, resized
     - 761, 128, 0, 0 (ECO 2)
     - 553, 481, 0, 0
   * - signal wire, vias
     - 2,718,109 um, 269,059
     - 2,771,168 um, 272,499
   * - utilization, routed
     - 53.11%
     - 53.12%
   * - latency on the netlist
     - 10.929 cycles
     - 10.929 cycles
   * - scan chains
     - 789, 789, 790, 788
     - 789, 789, 792, 789
   * - current density, worst
     - 18.9%
     - 19.0%

The worst setup path of mode ``func`` at the slow corner is new: from the
held outcome ``pair_plus_sharper`` through the step adder of the offset
update into ``Y_OFFSET[14]``, 26 cells and 10.2 ns, one of them a hold delay
cell of the repair (0.73 ns) on the register's input, at +0.723 ns. Release
1.2's worst, the pixel outputs, are now at +1.031 ns (``pix_fv``); they were
at +1.145 ns, and the ECO moved the port registers' resets and rebuilt their
inputs.

The stage's report of touched paths takes, for each register, the first path
that the timer returns to its D pin. That is the path of the first path group
that reaches the pin, which need not be the worst: for ``Y_OFFSET[14]`` it
gave the ``set_max_delay`` path from the SPI unit (+6.976 ns) and not the
``clk`` path of +0.723 ns. The stage's "worst setup" of the touched paths
(+3.061 ns, and ECO 1's and ECO 2's figures made the same way) is therefore a
bound from above, and the sign-off's slack stands for the design. The same
holds for the repair's thresholds; on this database both repairs ran. The
report is not changed yet (section What was not run).

What was not run
================

- A release run of release 1.3 from a clean checkout (``make signoff``,
  which now builds release 1.3). The database was made in the dev build
  described in section The release 1.3 build.
- A CI trial of ``7af7efa`` on a clean clone ran beside the first
  sign-off's DRC and the own checks and lost ``eco2-mutants`` to the
  out-of-memory killer (``cc1plus`` killed) after 23 parts had passed; it was
  stopped there. CI on a clean clone of ``c8f5292``, the same code, passed in
  1,643 s, and a trial of ``e44d349`` on a clean clone with an empty
  ``HOME``, alone on the machine but for one bench run of the probes' fault
  check, passed all 33 parts in 1,894 s.
- The hand mutations run on ECO 1's patched sources, as ``make signoff``
  runs them; no hand mutation is written for ECO 3's patch, whose mutants
  the sign-off's ``mutants`` check makes.
- The stage's touched-path report takes the first path of each register
  (section Sign-off of ECO 3) and was not changed; doing so changes the
  stage's script and so its database's stamp, and calls for a new stage run.
- The cone step's reuse of the datapath reset net is not made (section The
  signed-off database).
- ``latency`` (on RTL) was not run on ECO 3's copy; ``latency-netlist`` ran
  on the ECO 3 netlist among the own checks.
- The stage and cone step repeat large parts of ECO 2's and ECO 1's
  (``eco/eco2/eco.tcl``, ``eco/eco1/eco.tcl``, both ``cones.py``), which
  stay as they are because they make released databases. Within ECO 3's
  stage, the group centre of the reset buffers repeats that of the fanout
  buffers, and the repair's hold on start cells and nets repeats ECO 1's; the
  ``signoff`` and ``signoff-1.2`` targets repeat each other's steps for their
  two releases. They were left so that the signed-off database's script does
  not change.
- ``tests/unit/readout/readout_tb.sv`` and ``sharpness_tb.sv``, early unit
  testbenches that nothing runs, were not brought in line with the patch;
  ``sharpness_tb.sv`` already fails on release 1.0's RTL.
