=======================================
Trial placement on the designed floorplan
=======================================

Runs 1 to 7 took the complete RTL (``SINE_ENTRIES`` = 64) through ``make
place`` with 8 threads: synthesis, scan replacement, the pad ring, macro
placement by query, the power grid, global placement with location-ordered
scan stitching, and detailed placement. Run 8 repeated the flow with
``SINE_ENTRIES`` = 96. Timing is at placement with ideal clocks, scan
flip-flops, clock gates, 5% derates and 0.35 ns setup uncertainty, with wires
estimated from placement. The forwarded clocks get the delay of their divider,
buffers and pad as source latency, since there is no clock tree yet.

Run 2: cells thrown across the die
==================================

After an RTL change the slow-corner slack fell from +0.378 ns to -9.705 ns:

.. code-block:: text

   report: mode func, slow corner, WNS -9.705 ns, TNS -47.908 ns
   report: path   -9.705 ns  u_capture -> u_scatter  u_core/u_capture/sample[34]$_DFF_PN0_/Q -> u_core/u_scatter/deposit1[22]$_DFF_PN0_/D
   [INFO DPL-0005] Max displacement: +/- 4166 sites horizontally, +/- 66 rows vertically.
   max displacement          815.3 u

The path is a 12-by-7 multiply of ``scatter``, which should take about 4 ns.
Its cells lay between x = 1,342 um and x = 2,978 um, some inside the macro
columns, with nets of 0.27 to 0.31 pF on single gates. The global placer had
left cells in the 40 um gaps between macros, which had been blocked, and the
legalizer then moved them by up to 815 um. Keeping the placer's repair virtual
(run 3) made it worse (-15.35 ns). Run 4 gave the gaps their rows back and
kept 10 um hard blockages as halos only. The largest move fell to 323 um and
the slack to +0.580 ns.

Runs 5 to 7
===========

Runs 5 and 6 narrowed two paths of the flow's own SDC that exist only because
``test_mode`` is free there (``spi_miso`` and the ``spi_cs_n``/``spi_mosi``
inputs against ``clk``); sign-off does not read that file. Run 7 put the macro
origins on the manufacturing grid.

Run 8: SINE_ENTRIES = 96, every corner
=====================================

.. code-block:: text

   report: mode func, slow corner, WNS 0.215 ns, TNS 0.000 ns
   report: mode shift, slow corner, WNS 7.338 ns, TNS 0.000 ns
   report: mode func, typ corner, WNS 0.483 ns, TNS 0.000 ns
   report: mode shift, typ corner, WNS 10.022 ns, TNS 0.000 ns
   report: mode func, fast corner, WNS 0.723 ns, TNS 0.000 ns
   report: mode shift, fast corner, WNS 11.409 ns, TNS 0.000 ns
   report: unconstrained endpoints: 0
   report: illegal macros: 0 of 9
   report: unconnected supplies: 0
   report: constraints that match nothing: 0

Run 8's floorplan check passes all 62 items: utilization 50.3% counting
macros (496,075 um2 of cells and 3,961,196 um2 of macros), chains of 789, 789,
788 and 788 of the 3,154 scan flip-flops, each from ``adc_pd[k]`` to the
``pix_data[k]`` register with no logic between.

The worst paths are the pixel bus outputs (``pix_data[6]`` at +0.215 ns), whose
budget depends on the estimated forwarded-clock latency. The SRAM read paths to
the capture registers have about +1.5 ns, as the plan's read budget expects.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - func WNS / TNS (ns), slow
     - shift WNS (ns), slow
     - largest legalizer move (um)
   * - 1
     - first run
     - +0.378 / 0
     - +9.41
     - not recorded
   * - 2
     - RTL change
     - -9.705 / -47.9
     - +9.19
     - 815
   * - 3
     - placer repair virtual
     - -15.35 / -123.1
     - +8.70
     - 816
   * - 4
     - gaps keep their rows
     - +0.580 / 0
     - +10.55
     - 323
   * - 5
     - flow SDC, ``spi_miso``
     - +0.487 / 0
     - not run
     - 161
   * - 6
     - flow SDC, SPI inputs
     - +0.133 / 0
     - +8.33
     - 160
   * - 7
     - macros on the manufacturing grid
     - +0.637 / 0
     - +8.583
     - 189
   * - 8
     - ``SINE_ENTRIES`` = 96
     - +0.215 / 0
     - +7.338
     - not recorded

Run 7's floorplan: die 3,700 um square, core 2,977.44 x 2,974.86 um (the rows
snap it to their grid), utilization 50.3% counting macros, west strip 995 um, east strip
373 um, bank channels 175 um, gaps about 40 um. Chains of
786, 786, 785 and 785 flip-flops from ``adc_pd[k]`` to the ``pix_data[k]``
register. ``scripts/check_floorplan.tcl``: 62 items passed, none failed; on a
copy with ``u_bank1/u_buffer_a`` mirrored it fails on that macro's orientation.

Not run: hold (the clocks are ideal), the clock tree, routing and extraction.
The pixel bus slack rests on an estimate of the forwarded clocks. The picture
is ``runs/placement.png`` (placement density, run 8).
