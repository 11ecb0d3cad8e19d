=======================
Capture-to-write latency
=======================

``make latency`` simulated the RTL at commit 0bc3631 (``SINE_ENTRIES`` = 64)
and again at commit 032baf7 (96), with the same figures, and followed 1,000 samples at each of 64
``adc_dco`` phases per condition, from the ``adc_dco`` edge that writes a
sample into the FIFO to the ``clk`` edge that writes its deposit into a
frame-buffer macro. All four banks gave the same figure in every run.

.. list-table::
   :header-rows: 1

   * - condition
     - worst (cycles)
     - edges
     - FIFO + pipeline edges
   * - steady
     - 7.984
     - 8
     - 4 + 4
   * - jitter, +/-500 ps on each edge
     - 8.058
     - 9
     - 5 + 4
   * - one standing entry
     - 9.984
     - 10
     - 6 + 4
   * - synchronizer one cycle late
     - 8.984
     - 9
     - 5 + 4
   * - standing entry and late synchronizer
     - 10.984
     - 11
     - 7 + 4

.. code-block:: text

   FIGURE latency_cycles 10.984
   FIGURE latency_edges 11
   LATENCY PASS

The first bank pipeline wrote at R5, five edges after the sample register
loaded. With a standing entry and a late synchronizer that gave 12 edges, over
the limit. The bank now reads straight from address stage A4 one edge after the
load and writes at E+4, so the worst case is 11 edges, 10.984 cycles. There is
no margin for another register on the path, such as a bus station.

``make latency-fault`` adds one cycle to every observed write and fails as it
must (11.984 cycles, ``LATENCY FAIL``). Not covered: a buffer swap during the
runs, jitter together with the standing entry, and the netlist.
