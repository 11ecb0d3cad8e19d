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
   * - global route 1 (run 8 placement, stock tree)
     - global route, stopped
     - not timed
     - not timed
     - not timed
     - 10,852 vertical units after 5 extra iterations
     - not run
     - run 8's
     - *Global routing over the macros*
   * - first pass (units moved, trunk, outline 2,934 um)
     - routed, GDS, signoff without decks
     - -1.370
     - -11.95
     - -0.129 (shift, slow)
     - 0
     - 0 router violations
     - 582,660 um2 of cells
     - *Sign-off of the first full pass*
   * - second pass (divider placed again, Metal4 clock estimate, pin-timed ports)
     - routed, finished GDS, full signoff
     - +0.851
     - 0
     - +0.039 (shift, fast)
     - 0
     - 0 router; 4 density rules, then 0 with denser fill
     - 52.0% at placement, 52.9% routed, counting macros
     - *Sign-off of the first full pass*
   * - ECO trial on the second pass (kept wires, then every wire routed again)
     - repair stage on the routed database
     - not timed
     - not timed
     - +0.05 (flow constraints)
     - 0
     - 259,000 router violations with kept wires; 0 when every wire was routed again
     - 65 cells added
     - *Closure of the routed chip*
   * - third pass (control trees, 35% repair margins, ECO), closure run
     - routed, ECO, finished GDS, full signoff without ``--record``
     - +1.159
     - 0
     - +0.051 (shift, fast)
     - 0
     - 19,583 minimum-area misses and 4 Metal2 markers from the ECO's write after extraction; 2 density windows at 24.96 to 24.99%
     - 593,220 um2 of cells, 53.0% routed, counting macros
     - *Closure of the routed chip*
   * - release 1.0 (``make signoff`` from a clean checkout of ``768d4c5``)
     - routed, ECO, finished GDS, full signoff with ``--record``, own checks, hand-off views
     - +1.153
     - 0
     - +0.050 (shift and func, fast)
     - 0
     - 0 router violations, 0 DRC markers, LVS 26 of 26
     - 593,512 um2 of cells, 53.0% routed, counting macros
     - *Closure of the routed chip*, section Release 1.0
   * - after release 1.0: ``--only routing`` again, strict antenna deck
     - finished GDS of the release database
     - not timed
     - not timed
     - not timed
     - not run
     - top_layer still counts the 60 bond pads; 0 antenna markers without the diode credit, 472 with the diodes emptied
     - unchanged
     - *Closure of the routed chip*, section After release 1.0
   * - release 1.1 run: release 1.0 rebuilt and ECO 1 applied (readout_done, ``IRQ_ENABLE[2]``, ``ID``), ``make signoff`` from a clean checkout
     - routed ECO, GDS, signoff in full for both releases, every own check
     - +1.153
     - 0
     - +0.052 (func and shift, fast)
     - not applicable
     - 0 with the kit's extra rules
     - 593,713 um2 of cells, 53.01% routed
     - *ECO 1 and release 1.1*, section The release 1.1 run
   * - ``readout_status`` with three levers against the ``pix_clk`` phase, then the phase proof
     - RTL simulation of the patched sources, PDR proof
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - not applicable
     - *ECO 1 and release 1.1*, section Pixel clock phase at frame done
   * - ECO 2 stage trials: sites under Metal2, held wiring without patches, layout read back from a DEF, fanout
     - routed ECO 2 database; one sign-off run stopped on fanout
     - not recorded
     - not recorded
     - -0.442 in the flow's constraints on the DEF read back, from unannotated nets
     - not applicable
     - 553 Metal2 shorts, then 60, 26 and 15 violations in three rounds
     - not recorded
     - *ECO 2 and release 1.2*, section Trials of the stage
   * - ECO 2 (spare islands, revision code), stage at ``afb6497`` on release 1.1's kept database, ``signoff run`` in full with ``--record``
     - routed ECO, GDS, signoff in full (SIGNOFF FAIL on drc and goals), every own check passed
     - +1.145
     - 0
     - +0.031 (shift, fast)
     - not applicable
     - 2 (NW.b, pSD.k at removed gates' empty sites), 0 router violations
     - 602,854 um2 of cells, 53.11% routed
     - *ECO 2 and release 1.2*, section Sign-off of ECO 2
   * - ECO 3 stage, first run on the release 1.2 run's database (pixel bus at a soft reset, dither pairing, ``ID`` 0x4C535204)
     - routed ECO 3 database, not finished or signed off
     - -0.971 on the touched paths, flow constraints
     - not recorded
     - -0.003 on the touched paths, flow constraints
     - not applicable
     - 0 router violations after 4 rounds
     - 529 cells added, 481 removed
     - *ECO 3 and release 1.3*, section The first database
   * - ECO 3 stage at ``b0efcd7``, with the repair of new cells and nets before routing
     - routed ECO 3 database, not finished or signed off
     - +3.013 on the touched paths, flow constraints
     - not recorded
     - +0.028 on the touched paths, flow constraints
     - not applicable
     - 0 router violations after 4 rounds; 9 reset pins over the slew limit (3.19 ns against 2.51) from the reset move
     - 551 cells added, 481 removed
     - *ECO 3 and release 1.3*, section The repair
   * - ECO 3 stage at ``b53110a``, reset buffers for the moved resets, ``make eco3-gds`` and ``signoff run`` in full with ``--record``
     - routed ECO 3 database, GDS, signoff in full with ``--record`` (SIGNOFF FAIL on goals, whose bound left out the removed gates' nets, and the ``tool:`` row), every own check
     - +0.723
     - 0
     - +0.026 (shift, fast)
     - not applicable
     - 0 with the kit's extra rules, LVS 26 of 26, 0 router violations
     - 603,693 um2 of cells, 53.12% routed; 553 cells added, 481 removed
     - *ECO 3 and release 1.3*, section Sign-off of ECO 3
   * - ECO 3's second sign-off at ``e44d349`` with the corrected nets_rerouted bound, ``signoff run`` in full with ``--record``, ``make eco3-release``, and ``make eco3-gds`` again in a clean clone on copies of the release 1.2 run's databases
     - signoff in full (SIGNOFF OPEN, the ``tool:`` row only); the clean clone's database byte-identical to the signed-off one
     - +0.723
     - 0
     - +0.026 (shift, fast)
     - not applicable
     - 0 with the kit's extra rules, LVS 26 of 26
     - 603,693 um2 of cells, 53.12% routed; 553 cells added, 481 removed
     - *ECO 3 and release 1.3*, sections The release 1.3 build and Sign-off of ECO 3
   * - release 1.2's database timed with ECO 3's constraints (SPI inputs from the falling edge, ``adc_dco`` jitter)
     - ``signoff run --only timing`` on the routed release 1.2 database
     - +1.145
     - 0
     - +0.030 (shift, fast)
     - not applicable
     - not run
     - unchanged
     - *ECO 3 and release 1.3*, section The constraints
   * - release 1.2 run: release 1.0 rebuilt, ECO 1 and ECO 2 applied, ``make signoff`` from a clean checkout of ``3b4fcab``, sign-off and release steps finished as single steps
     - routed ECO 2 database, GDS, signoff in full with ``--record`` (SIGNOFF OPEN), every own check
     - +1.145
     - 0
     - +0.030 (shift, fast)
     - not applicable
     - 0 with the kit's extra rules, LVS 26 of 26
     - 602,854 um2 of cells, 53.11% routed
     - *ECO 2 and release 1.2*, section The release 1.2 run
