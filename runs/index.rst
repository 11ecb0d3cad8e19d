====
Runs
====

One row for each run that decided something. Timing is at the slow corner
(1.08 V, 125 C) with 5% derates and 0.35 ns setup uncertainty, from the stage
reached; hold, overflow and DRC have no figure before the clock tree and
routing.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold
     - overflow
     - DRC
     - area
     - record
   * - synthesis, ``SINE_ENTRIES`` 64 to 112
     - synthesis
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - 403,508 to 414,948 um2 of cells
     - *First synthesis and the choice of SINE_ENTRIES*
   * - placement 2
     - detailed placement
     - -9.705
     - -47.9
     - not run
     - not run
     - not run
     - not recorded
     - *Trial placement on the designed floorplan*
   * - placement 7
     - detailed placement
     - +0.637
     - 0
     - not run
     - not run
     - not run
     - 50.3% utilization with macros
     - *Trial placement on the designed floorplan*
   * - placement 8 (``SINE_ENTRIES`` 96)
     - detailed placement
     - +0.215
     - 0
     - not run
     - not run
     - not run
     - 496,075 um2 of cells, 50.3% with macros, die 3,700 um square
     - *Trial placement on the designed floorplan*
   * - latency simulation
     - RTL simulation
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - not applicable
     - *Capture-to-write latency*
