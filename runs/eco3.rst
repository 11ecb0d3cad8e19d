=====================
ECO 3 and release 1.3
=====================

ECO 3 mends two faults of release 1.2 and corrects two constraints, as given
in *nefyn-lsr plan*, section ECO 3, and in rows 33 to 36 of *nefyn-lsr design
review*. This record covers the patches and their tests, the constraint
patch, the cone step and the first runs of the stage on release 1.2's
database. The ECO has not been signed off yet, and release 1.3 has no release
run (section What was not run).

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
net a buffer for each group of up to eight loads. From the second run:

.. code-block:: text

    eco3: cones registers_added 3 registers_changed 44 resets_changed 12 boundary_reties 3 cone_cells 515 nets_reused 122
    eco3: 235 driver pins of reused nets match their masters
    eco3: 481 gates of the replaced cones removed
    eco3: the sites of 481 removed gates filled with 749 fill cells
    eco3: u_core/u_regs/u_revision_u_bit2_u_cell A on the tie-high net eco2_n17784
    eco3: u_core/u_readout/pix_data\[0\]$_DFFE_PN0P_ RESET_B from control_net_992 to net control_net_709 of u_core/u_readout/pix_clk$_DFF_PN0_, now 2 loads
    eco3: u_core/u_regs/_0274_ buffered, 8 of its loads moved to eco3_fanout_4
    eco3: 850 fill cells removed under the new cells, 851 placed in the sites left over
    eco3: 529 cells added, 481 removed, 0 resized, 0 moved, 846 nets to route

The pixel port registers went to the reset nets of ``pix_clk``'s register
(seven of them), of ``irq`` (three), and of two other registers on the core
reset. The three new flip-flops hang on three leaves of the ``clk`` tree in
``sharpness``, each on the reset and scan enable nets of its nearest peer, and
are stitched into the chains after ``swaps_seen[0]``, ``phase[1]`` and
``energy[8]``.

The changed nets were routed in rounds while every other net was held, as in
ECO 2. Each round's detailed route took about 20 minutes at 4 threads beside
the release 1.2 run, against a few minutes for ECO 2's 468 nets:

.. code-block:: text

    eco3: routing round 1
    eco3: 39416 nets held as special wiring with 66170 patches, 846 nets to route
    eco3: 1 router violations on the edited layout, 1 held nets in them
    eco3: 9 antenna violations
    eco3: routing round 2
    eco3: 39415 nets held as special wiring with 66170 patches, 847 nets to route
    eco3: 0 router violations on the edited layout, 0 held nets in them
    eco3: 2 antenna violations
    eco3: routing round 3
    eco3: 39415 nets held as special wiring with 66170 patches, 847 nets to route
    eco3: 6 router violations on the edited layout, 3 held nets in them
    eco3: 0 antenna violations
    eco3: routing round 4

    eco3: routing round 4
    eco3: 39412 nets held as special wiring with 66163 patches, 851 nets to route
    eco3: 0 router violations on the edited layout, 0 held nets in them
    eco3: 0 antenna violations
    eco3: 4 held nets routed again beside the changed ones
    eco3: before 61 touched registers, worst setup 4.038 ns (slow), worst hold 0.060 ns (fast)
    eco3: after  61 touched registers, worst setup -0.971 ns (slow), worst hold -0.003 ns (fast)

The touched paths miss timing in the flow's constraints, which leave
``test_mode`` and ``scan_en`` free:

.. code-block:: text

    eco3: after  slow  max  slack   -0.971 ns  u_core/u_readout/pix_data\[0\]$_DFFE_PN0P_/D
    eco3: after  slow  max  slack   -0.533 ns  u_core/u_readout/pix_data\[3\]$_DFFE_PN0P_/D
    eco3: after  slow  max  slack   -0.516 ns  u_core/u_readout/pix_data\[1\]$_DFFE_PN0P_/D
    eco3: after  slow  max  slack   -0.286 ns  u_core/u_readout/pix_data\[2\]$_DFFE_PN0P_/D
    eco3: after  fast  min  slack   -0.003 ns  u_core/u_regs/y_offset\[12\]$_DFFE_PN0P_/D

The paths were not read before this record was written. The four setup misses
end at the pixel port registers that end the scan chains, on the east side,
and the cone of ``datapath_stop`` now starts at the ``rst_n`` and
``test_mode`` pad nets in the southwest and northwest (below), which makes a
long path into them when ``test_mode`` is free. The stage's database is
therefore not a candidate for sign-off. The antenna
diodes of round 1 sit on long nets that the cones reach: ``rst_n_in`` and
``test_mode_in``, the nets from the pads, two ``pixel_value`` bits and three
reset nets of the pixel port. The cones reach the pad nets because the cone
of ``datapath_stop`` rebuilds the ``test_mode`` multiplexers of the core and
datapath resets in ``reset_control``, whose nets the step may not reuse: it
reuses only nets driven in ``readout``, ``sharpness`` and the register file.
Reusing the datapath reset net, the nearest copy of it, would leave ten
cells and two long nets out of the ECO, and is the next change to the step.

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

What was not run
================

- ECO 3's sign-off, its own checks, its hand-off views and release 1.3's
  release run. The frozen exceptions and goals of
  ``signoff/nefyn_lsr_eco3.toml`` are not written yet.
- The failing paths of the stage's database were not read, and the cone
  step's reuse of the datapath reset net is not made.
- The command's ``equiv`` check was not run on ECO 3. Synthesis of the patched
  copy keeps ``deposit1[32]`` to ``deposit1[36]`` of ``scatter`` where the
  database keeps ``deposit0[32]`` to ``deposit0[36]``; the cone step matches
  them by function, but whether the command matches them too is not known.
- ``latency`` and ``latency-netlist`` were not run on ECO 3's copy.
- The stage and cone step repeat large parts of ECO 2's and ECO 1's
  (``eco/eco2/eco.tcl``, ``eco/eco1/eco.tcl``, both ``cones.py``), which
  stay as they are because they make released databases.
- ``tests/unit/readout/readout_tb.sv`` and ``sharpness_tb.sv``, early unit
  testbenches that nothing runs, were not brought in line with the patch;
  ``sharpness_tb.sv`` already fails on release 1.0's RTL.
