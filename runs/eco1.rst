=====================
ECO 1 and release 1.1
=====================

ECO 1 adds ``STATUS.readout_done``, ``IRQ_ENABLE[2]`` and the ``ID`` value
0x4C535202 to the routed release 1.0 database, as given in *nefyn-lsr plan*,
section ECO 1. This record covers the patch, the ECO stage, its sign-off and
the own checks on the ECO database. The figures come from a build of commit
``01ab28b`` onwards in a kept ``build/`` at 8 threads, whose release 1.0
database was rebuilt from the frozen sources in the same session. The release
1.1 run from a clean checkout has not been made yet.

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
