==========================
Closure of the routed chip
==========================

This record follows the misses of the second pass (*Sign-off of the first full
pass*) to the third pass and the release run, by class: slew and load, the
router's rules after the repair stage, metal density, and the mutant
survivors with the sum bound. The release run closes it.

Slew and load
=============

The full sign-off run of the second pass failed its electrical check at the
slow corner and on a few nets at every corner. The flow had repaired slew and load on estimated wires only, with no
margin, and had left the scan enable, the reset of the test mode and the
drain-read selects to one chain of repair buffers each. The third pass plans
those nets as trees, repairs with margins derived from the second pass, and
adds a repair stage on the extracted routed layout.

Second pass
-----------

``signoff run`` (``build/signoff/full``, second pass) reported::

    FAIL  electrical  slew/func/slow_1p08V_125C: 99 pins over; worst
                      u_core/u_readout/_563_/A0 3.547 ns (at most 2.507)
                      capacitance/func/slow_1p08V_125C: 13 pins over; worst
                      u_core/u_readout/drain_read[2]$_DFF_PN0_/Q 378 fF (at most 300)
                      capacitance/func/fast_1p32V_m40C: 1 pins over; worst
                      u_core/u_bank1/u_buffer_a/u_macro/A_DOUT[62] 74.11 fF (at most 64)
                      capacitance/shift/slow_1p08V_125C: 15 pins over; worst
                      fanout15741/X 486.3 fF (at most 300)

The pins fall in four classes:

- Readout buses. The bank output muxes (``u_bank1/_1654_`` and the like)
  drive the 1 mm hop into the readout unit with small cells and an antenna
  diode at the far end. Placement repair saw 2.2 to 2.5 ns, just under the
  limit.
- Scan enable. ``repair_design`` built the 3,160-load net from the
  ``scan_en`` pad as chains of ``sg13g2_buf_1`` (eight deep to
  ``fanout15741``), whose long hops detoured once routed.
- Drain-read selects. ``drain_read[1]`` and ``drain_read[2]`` drive both
  banks of their half, 1.0 to 1.3 mm west, straight from the register.
- ``A_DOUT[62]`` of ``u_bank1/u_buffer_a``, whose capture register stands
  farther from the pin than the rest.

The estimate was compared with the extraction on the failing nets of the
second pass (placement wire model of the platform against the sign-off SPEF,
slow corner):

.. list-table::
   :header-rows: 1

   * - net
     - estimated
     - extracted
     - ratio
   * - ``_1654_`` to ``_563_/A0`` (readout bus), slew
     - 2.303 ns
     - 3.544 ns
     - 1.54
   * - ``u_sharpness/_4241_``, slew
     - 2.229 ns
     - 3.381 ns
     - 1.52
   * - ``drain_read[2]``, load
     - 266 fF
     - 378 fF
     - 1.42
   * - ``drain_address[8]``, load
     - 255 fF
     - 357 fF
     - 1.40
   * - ``fanout15741/X`` (scan enable), load
     - 402 fF
     - 486 fF
     - 1.21
   * - ``u_core/net13011`` (scan enable chain), load
     - 179 fF
     - 414 fF
     - 2.31

The sign-off extraction scales capacitance by 1.12 at the slow corner and sets
20 ohm per via, where the platform's estimate uses 2 ohm; both count in the
ratio. The outlier at 2.31 is a scan-enable hop that was routed around a macro.

Fixes
-----

- Control nets as planned trees (``flow/control_trees.tcl``, before placement
  repair). Every net of 32 loads or more that no clock or macro pin shares, and
  each drain-read select, is clustered by region: leaves within 200 um, eight
  loads to a buffer, up to the driver, and loads more than 300 um from the
  driver get a buffer beside it. A select of a few loads gets one buffer at
  each bank that it reaches. In the third pass that made 1,243 buffers on 7
  nets (scan enable 654, test-mode reset 510).
- Repair margins. ``SLEW_MARGIN`` and ``CAP_MARGIN`` of 35% (1 - 1/1.54) at
  placement and after global routing, where the second pass repaired at the
  limit. Placement repair then found 492 slew and 261 load violations and
  added 1,169 buffers (+0.4% of area).
- ECO stage (``flow/eco.tcl``, ``make eco``). The routed database is
  extracted with the kit's rules and via resistances, each corner is annotated
  with the sign-off's capacitance scale, and ``repair_design`` (10% margin, for
  the estimated new nets) and hold repair run on it. Only new and resized cells
  are legalized. The result is saved as ``5_4_eco.odb`` and takes the place of
  the routed database for finishing.

The first ECO, on the second pass's database, kept the router's wires and
routed only the changed nets. The router could not read back its own diagonal
patches at the off-grid SRAM and pad pins (DRT-1010); with those nets routed
again too, it stalled at 259,000 violations. Every signal wire is now routed
again from the global routes, which took about as long as the first detailed
route and ended with 0 violations and 0 antenna violations. On that database
the ECO added 65 cells and left no pin over the slew or load limit apart from
the pads' board-side pins, which sign-off holds to their delay tables, and 11
SRAM ``A_DIN`` pins at 0.60 to 0.63 ns against the macro's own 0.60 ns.

Third pass
----------

The third pass was placed, built and routed again from the same netlist with
the trees and margins. Global-route repair found 176 slew and 52 load
violations and added 274 buffers; routing ended with 0 violations. On the
extracted routed layout, before the ECO, no net broke the 2.507 ns slew or the
300 fF load limit. What was left was four fanout misses (one of 32 loads), one
load miss and eight ``A_DIN`` pins. The first ECO on it fixed the fanout
misses with buffers sized for no wire (the resizer had no estimate for the
nets that it made), which left 5.17 ns of slew at the eight tree buffers behind
each. New nets are now estimated from placement first, and the SPEF is read
over that estimate.

The run ``signoff run`` on that database (``build/signoff/closure``, without
``--record``) reported::

    FAIL  electrical  slew/func/slow_1p08V_125C: 4 pins over; worst
                      u_core/u_bank3/u_buffer_a/u_macro/A_DIN[49] 0.6534 ns (at most 0.5952)
                      pending/capacitance/...: nothing fails under the pending row (6 rows)
    FAIL  routing     rules/Min_Area/Metal2: 16619, Metal3: 2197, Metal4: 767
    FAIL  drc         rule/M2.a: 2, rule/M2.b: 2, rule/M2Fil.h: 1, rule/M3Fil.h: 1

Capacitance and fanout passed at every corner and in both modes, so the six
capacitance rows left the pending list. The four ``A_DIN`` pins hang on two
``sg13g2_buf_2``, each driving one bit into both halves of a macro, whose two
pins stand about 430 um apart. ``repair_design`` left both nets as they were,
so the ECO now sizes up every buffer whose SRAM input reads over 0.54 ns on the
extracted layout (19 buffers on this database).

Router rules after the repair stage
===================================

The 19,583 minimum-area misses came from the ECO, not from the router. The ECO
wrote its database after the last extraction, for its report, and
``extract_parasitics`` reorders the wires of every net and drops the router's
patches. Written as DEF, the routed database of the third pass shrank from
76.0 MB to 56.8 MB after one extraction. The ECO now writes its database before
that extraction. The two Metal2 width and space markers lie on routed Metal2 at
the bank 0/1 pin row and beside it, where patches were lost, and are expected to
go with them.

Metal density
=============

With the fill 0.6 um from drawn metal, the 800 um window at (400, 1600), over
the west strip, came to 24.990% on Metal2 and 24.955% on Metal3 against 25%
(short by 65 and 286 um2). The fill now keeps 0.5 um from drawn metal on
Metal2 to Metal4, against the rule's 0.42 um.

Mutant survivors and the sum bound
==================================

The closure run's mutants check caught 29 of the 30 mutants of the whole
design and 19 of the 20 of the control logic, above the specification's
26 and 14. The survivors were mutant 30 (the next-state input of the
readout's ``drain_buffer`` register inverted) and mutant 104 (the output of
frame control's ``done_buffer`` register inverted).

Both registers say which of a bank's two macros the readout drains. Reading
the RTL suggested why the change is not seen: the readout loads
``drain_buffer`` at a frame's start and drains and clears the banks only in
cycles of one parity relative to that load, since the FIFO loads samples only
in sample slots (every second ``clk`` cycle). An inverted next-state input
then makes the register toggle between loads and hold the right value in
exactly those cycles. That reasoning is not the proof; the proof follows.

``make mutant-proofs`` settles both by proof. ``tests/mutants/prove_drain.sh``
builds a harness (``tests/mutants/drain_harness.sv``) of the frozen
``reset_control``, ``frame_control`` and ``readout`` with every other input
free, a miter of the harness against a copy with the mutation that Yosys's
``mutate`` makes, and runs ABC's signal correspondence and PDR from reset.
The compared outputs are the read and clear enables of both macros of every
bank, the capture select, the frame and reset outputs and ``pix_clk``. Both
mutants prove in under a second. The harness holds two modelling choices that
come from reading the RTL and are not proved: the FIFO's load is a sample slot
and a free request (``adc_capture`` loads only when ``slot_phase`` is low), and
the data select of the bank's capture registers is taken as active in the
cycles of the drain clear.

``make mutant-proofs-fault-check`` runs the same proof on two bad inputs, and
both give a counterexample: loads allowed between slots (frame 17,420) and
``done_buffer`` held at 1 (frame 34,826).

The sum's saturation compare cannot fire: a deposit that would carry the
weight sum past 1,023 is dropped whole, so a sum never exceeds
1,023 x 4,095 = 4,189,185, below 2\ :sup:`22` - 1. The specification keeps the
saturation and states the bound (*nefyn-lsr plan*, section Bank accumulator). The
``saturation`` bench run now checks every pixel sum of the reference model
against 4,189,185 before each frame's last push; its largest sum was 4,188,180
(``make bench``, commit 094eaca). ``make sum-bound-fault-check`` raises the
weight limit to 2,047 in a copy of both models and expects the run to fail on
that bound. A mutant that lay in the sum's saturation compare would be
equivalent by this bound; none survived in the closure run.


Release 1.0
===========

``make signoff NUM_CORES=8`` ran once on a clean clone of commit ``768d4c5``
with an empty ``build/``: the flow to the finished GDS, the ECO stage, the
full ``signoff run signoff/nefyn_lsr.toml --record``, every own check, the
hand-off views, the pad list, the bus plan and the layout picture. It started
at 07:56 UTC; the GDS was finished at 08:48, the sign-off run ended at 09:34,
the own checks ran from 09:34 to about 12:05, and the hand-off views, pad list,
bus plan and layout picture were written by 12:08: ``make signoff`` exited 0
after 15,140 s (4 h 12 min). Of the own checks, the sum bound's fault check
took about two hours, because commit ``768d4c5`` still built its bench at
-O1, where the bench's 300,000-line test sequence compiles very slowly;
commit ``883038f`` builds it at -O0, and the same check then took 5.4 minutes
alone and 8.4 minutes in CI. The ECO sized up 19 SRAM input buffers and added 17 cells
(71 nets changed); its report after the repair shows no slew or load miss
apart from the pads' board-side pins.

The sign-off run reported::

    OPEN  routing      5 of 6 items passed
            fail top_layer: 60 nets above Metal5: adc_clk on TopMetal2 at 105.000 721.000 um, ...
                [open: tool: 60 nets above Metal5, each a port on its own bond pad ...]
    PASS  drc          3 of 3 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        42 of 42 items passed
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN nefyn_lsr (not signed off): 28 passed; open: routing;
        not applicable: frozen, rebuilt, levels, faults, record

Before and after, by class:

.. list-table::
   :header-rows: 1

   * - class
     - second pass
     - third pass, closure run
     - release run
   * - slew, slow corner
     - 99 pins over (3.547 ns against 2.507)
     - 4 ``A_DIN`` pins over (0.653 ns against 0.595)
     - 0 pins over, both modes, every corner
   * - capacitance
     - 13 pins (slow), 1 (fast), 15 (shift)
     - 0
     - 0
   * - fanout
     - 0
     - 0
     - 0
   * - router rules
     - 0
     - 19,583 minimum-area misses
     - 0
   * - DRC
     - 4 density rules
     - 2 M2.a, 2 M2.b, 2 density windows
     - 0 markers
   * - setup, func, slow (registers / pixel output)
     - +0.851 / +1.202 ns
     - +1.284 / +1.159 ns
     - +1.305 / +1.153 ns
   * - hold, worst (mode shift, fast)
     - +0.039 ns
     - +0.051 ns
     - +0.050 ns
   * - clock insertion and skew, slow
     - 3.276 and 0.413 ns
     - not measured
     - 3.251 and 0.380 ns
   * - mutants (all, control)
     - 29 of 30, 18 of 20
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20; both survivors proved equivalent

The figures of the release run are those of an earlier build of the same
sources in a kept ``build/`` at the same thread count (``signoff run`` without
``--record``, ``build/signoff/main_full``): every recorded figure was equal,
apart from the RTL simulation time. The flow repeats exactly at a fixed thread
count.

Own checks on the release database (``build/own_*.log``):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``scan-shift``
     - PASS: chains of 789, 789, 788 and 788 flip-flops, 0 mismatches
   * - ``xcheck``
     - PASS: no unknown control value after ``rst_n``
   * - ``latency``, ``latency-netlist``
     - PASS: 10.984 cycles on the RTL, 10.929 on the final netlist, 11 edges
   * - ``clock-tree``
     - PASS: insertion 3.251, 2.077 and 1.417 ns, skew 0.380, 0.220 and
       0.148 ns (slow, typical, fast); the 13 pixel output registers within
       0.039, 0.030 and 0.023 ns
   * - ``utilization``
     - PASS: 52.11% at placement, core sides within 3.78 um
   * - ``current-density``
     - PASS: worst 18.9% of the DC limit, Metal1 of ``VDD``
   * - ``check-floorplan-routed``
     - PASS
   * - ``layers``
     - PASS: 2,693,934 um of signal and clock wire and 265,596 vias on
       Metal2 to Metal5, none above; the 60 port nets above Metal5 only as
       pins on their bond pads
   * - ``mutant-proofs``
     - PASS: mutants 30 and 104 proved
   * - fault checks
     - each rejected its bad input: scan shift on a broken chain, the
       unknown-state check on a register without reset, latency one cycle
       late, clock tree, utilization, current density, the mirrored macro,
       the lifted wire, the two mutant proof inputs, and the raised weight
       limit (sum 4,194,277 with weight 1,058)

After release 1.0: the top-layer row again, and antennas without the diode credit
==============================================================================

Both runs read the database of the release: the main build's ``6_final.odb``
has the same SHA-256 as the release's, and its finished GDS differs from the
release's only in the time stamps of its library and structure headers
(1,280 bytes, every one in a BGNLIB or BGNSTR record).

**Routing, top layer.** ``signoff run signoff/nefyn_lsr.toml --only routing``
(signoff 1.6d) was run again on that database to see whether the command now
leaves the bond pads out. It does not: the item still reports::

    fail top_layer: 60 nets above Metal5: adc_clk on TopMetal2 at 105.000 721.000 um,
        adc_dco on TopMetal2 at 105.000 574.000 um, ... and 55 more

and the other five items (inside, opens, rules, shorts) pass, with
2,693,934 um of signal wire. The ``tool:`` row stands, with ``make layers`` in
its place.

**Antennas across the macro edges.** The sign-off command's antenna check
reads the database, where the SRAM macros' pins carry no antenna values, and
the kit's antenna deck credits a net with a diode whenever one joins it, even
if only a higher metal reaches the diode. Either can let a long wire into a
macro pin, or a gate that a macro drives, pass while its ratio is over the
limit. ``make antenna-strict`` (``scripts/antenna_strict.sh``) builds a copy of
the kit's deck at run time in which a net with a diode of more than 0.16 um2
has no ratio and every other net is held to the limits without a diode, and
runs it on the finished GDS at 8 threads:

.. list-table::
   :header-rows: 1

   * - input
     - result
   * - finished GDS of the release database
     - ANTENNA_STRICT PASS: 0 markers in 31 rules, in 16 to 17 minutes
   * - the same GDS with the 3,064 ``sg13g2_antennanp`` diodes emptied
       (``make antenna-strict-fault-check``)
     - FAIL with 472 markers: Ant.b on Metal2 (2), Metal3 (30), Metal4,
       Metal5, TopMetal1 and TopMetal2 (110 each); so 110 nets need the
       diodes that the flow placed at the macro pins and by antenna repair
   * - a file that is not a GDS
     - FAIL: klayout ends with status 1

Both are now among the own checks of ``make signoff``, where they add about
35 minutes at 8 threads; they were not part of the release run, and CI,
which builds no GDS, does not run them.
