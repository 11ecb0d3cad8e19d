===================================================
First synthesis and the choice of SINE_ENTRIES
===================================================

The complete RTL was synthesized by ``make synth`` (hierarchical Yosys with
ABC's area script, buffers that ABC inserts counted apart, before scan) once
with the default ``SINE_ENTRIES`` = 64 and then once for each candidate value,
each in a build folder of its own. Only the four sine tables change with the
parameter, so the spread of the totals is mostly ABC's noise on the rest of the
design.

.. list-table::
   :header-rows: 1

   * - ``SINE_ENTRIES``
     - cells
     - flip-flops
     - area (um2)
     - distance from 31,000
   * - 64
     - 30,501
     - 3,185
     - 403,508
     - -499
   * - 68
     - 30,877
     - 3,197
     - 407,846
     - -123
   * - 72
     - 31,086
     - 3,197
     - 409,650
     - +86
   * - 80
     - 31,178
     - 3,197
     - 410,439
     - +178
   * - 88
     - 31,682
     - 3,197
     - 414,948
     - +682
   * - 96
     - 31,061
     - 3,197
     - 409,187
     - +61
   * - 112
     - 31,404
     - 3,189
     - 412,146
     - +404

``SINE_ENTRIES`` = 96 comes nearest the planned 31,000 cells and is set in
``lsr_core``. The cells by unit at 96, from ``synth_units.txt``:

.. code-block:: text

   unit                cells    flops     area_um2  buffers
   u_address            6599      503        79794      241
   u_tracker_x          4595      130        48967      204
   u_tracker_y          4595      130        48967      204
   u_sharpness          3115      258        37738      107
   u_scatter            2269      167        27907      179
   u_readout            1670      421        32964       63
   u_regs               1397      239        21317      104
   u_bank0              1202      221        18843       65
   u_bank1              1202      221        18843       65
   u_bank2              1202      221        18843       65
   u_bank3              1202      221        18843       65
   u_frame               806      131        12211       34
   u_capture             759      198        14279       56
   u_spi                 387      123         8600       23
   u_reset                59       13         1032        0
   u_dco_mux               1        0           20        0
   u_sck_mux               1        0           20        0
   total               31061     3197       409187     1475

The trackers and the address generator are half of the design, because of
their multipliers. Not checked here: the totals at the values not listed, and
how much of the difference between neighbouring values is noise.
