==================
nefyn-lsr bus plan
==================

Data in nefyn-lsr flow from west to east past eight frame-buffer macros that
fill the core. The scatter unit in the west strip sends one deposit per sample
to each of the four banks, each bank captures its macros' read data beside the
macro pins, the readout in the east strip drains the banks, the ADC samples
come in from pads on the west, south and north edges, and the pixel bus leaves
on the east edge. This plan gives, for each of these long buses and for the
``clk`` trunk, where its ends are placed, its length, the layers and repeaters
that carry it, the registers at its ends and on the way, and its worst stage
slack from flat extracted timing. Units, pipeline and floorplan are specified in
*nefyn-lsr plan*.

The tables at the end come from the ECO 3 database of release 1.3 and the
parasitics and effective constraints of ECO 3's sign-off run (*ECO 3 and
release 1.3*, section The release 1.3 build), written by ``make bus-plan``
after that run.


Buses
=====

.. list-table::
   :header-rows: 1
   :widths: 16 22 24 24 14

   * - Bus
     - Bits
     - Launch
     - Capture
     - Stations
   * - deposit 0 to 3
     - 40 (valid, buffer, word, half, value, weight)
     - scatter deposit registers, R1
     - bank station, R2
     - the bank station
   * - read request 0 to 3 (stage of the deposit bus)
     - 11-bit word, read valid
     - scatter address stage A4
     - macro address and enables, at R1
     - none
   * - SRAM read 0A to 3B (A and B are the macros of buffers 0 and 1)
     - 64
     - macro ``A_DOUT``
     - capture register of the macro, R2
     - none
   * - readout 0 to 3
     - 64, of which 60 are used
     - capture registers through the bank's drain mux
     - readout word registers
     - none
   * - drain request
     - word address, read and clear pulses, buffer select
     - readout registers
     - macro address and enables in all banks
     - none
   * - ADC west, south, north
     - 15, 17 and 4 pad inputs
     - ``adc_pd``, ``adc_px``, ``adc_py`` pads
     - FIFO entries on ``adc_dco``
     - none
   * - pixel
     - ``pix_data[9:0]``, ``pix_fv``, ``pix_lv``, ``pix_clk``
     - pixel output registers in the readout
     - east pads
     - none

Every bus is a single register-to-register stage. The only station on the way
is the bank station of each deposit bus, which is the pipeline's R2 register
placed in the bank channel. The readout buses carry 60 bits. The divider uses
bits 21 to 2 of each sum, and synthesis removed the two low sum bits of each
half.


Running it
==========

You generate the tables with::

    make bus-plan

``ODB`` selects the routed database (``build/flow/results/ihp-sg13g2/nefyn_lsr/base/6_final.odb``
by default) and ``SPEF_DIR`` the parasitics of a sign-off run
(``build/signoff/full/parasitics``). The effective constraints and the report of
the same run are taken from beside ``SPEF_DIR``, and ``BUS_PLAN_SDC_DIR`` and
``BUS_PLAN_REPORT`` override them. The tables are written to
``build/bus_plan/bus_plan_tables.rst``, with the CSV files that they are made
from. The run takes about a minute with ``BUS_PLAN_THREADS`` = 4.

``scripts/bus_plan.tcl`` runs once per corner, setup at the slow corner and
hold at the fast corner, because a session with several corners loaded mixes
their values. It loads the design as the sign-off timing does: the Liberty files
of the corner, the database, the effective SDC of mode ``func`` in the units it
was written in, on-chip variation with recovery, removal and clock-gating
checks, and the corner's SPEF. ``scripts/bus_plan.py`` joins the two sessions.
It fails when the sign-off report does not list the database as its input, or
when the whole design's worst setup or hold slack differs from the report's, so
the tables cannot mix a database with another run's parasitics. Both scripts
fail on a missing input, a bus without connections, a stage without a timed path
and an empty table.

How the tables are measured:

* A bus is every connection from an output of a source unit's cell, through
  buffers, inverters and delay cells only, to an input of a destination unit's
  cell. Scan and clock inputs are left out. The units are found by instance
  name prefix (``u_core/u_scatter``, ``u_core/u_bank0`` and so on), the ADC
  pads by their side of the die.
* Unit boxes cover the unit's logic and registers, without buffers and delay
  cells. Positions are in core coordinates, from the core's lower left corner.
* The Manhattan length runs from the driver pin to the sink pin. The routed
  length of a bit is the wire of every net on its way, side branches included,
  and the median over the bits is given. Nets that serve several banks, such
  as the deposit valid and buffer bits and the drain address, count in each
  bus.
* Wire by layer is taken from the routed wires of the bus nets. A wire counts as
  over a macro when it lies inside a macro's outline.
* A stage is timed from the registers of the source unit through a driver and a
  sink of the bus to the capture registers of the destination unit. A path that
  crosses the bus from a register of another unit is timed as a stage of its own
  ("launched in").


Plan
====

Deposit buses and the latency budget
------------------------------------

A sample's deposit must be written at most 11 cycles after the ``adc_dco`` edge
that captures it. The FIFO takes up to 4 edges, and a standing entry with a late
synchronizer adds 3 more. The bank pipeline then takes 4 edges: R1 issues the
read from A4 and loads the deposit bus, R2 captures the read data and loads the
bank station, R3 adds and R4 writes. The worst case is therefore 11 edges.

.. list-table::
   :header-rows: 1

   * - Measurement
     - Worst latency
   * - ``make latency`` on the RTL (*Capture-to-write latency*)
     - 10.984 cycles, 11 edges
   * - ``make latency-netlist`` on the netlist of the release run's routed
       database
     - 10.929 cycles, 11 edges
   * - ``make latency-fault``, one cycle added to every write
     - 11.984 cycles, fails

Another register anywhere between A4 and the write would add one edge and take
the worst case past 11 cycles, as the fault case shows. The deposit bus and the
read request must therefore each cross the chip in one cycle. The bank station
costs no latency, because the add that loads R3 also needs the read data, which
are captured only at R2. The bus gets the whole R1 cycle to cross, and the
station holds the deposit beside the bank while the macro reads.

The tables show that one cycle is ample. The four deposit buses have 5.6 to
6.0 ns of setup slack at the slow corner. The read requests have 4.6 to 6.9 ns,
the least at bank 1, which is the farthest for deposits. The repeaters are 8 to 12
``sg13g2_buf_8`` per deposit bus. The smallest margins are in hold at the fast
corner, down to 0.12 ns on a read request into a macro address pin. Each bank's
deposit registers are placed near the west end of its channel. The valid and
buffer bits have one register each for all four banks and take the longest
wires (up to 2.3 mm Manhattan).

Synthesis merged scatter registers that hold the same value for several banks
(banks 0 and 2 share the half bit and the column bits of the word, for
example). A bus therefore launches partly from registers named after another
bank's bus.

SRAM read buses
---------------

Each macro's 64 outputs go straight to its capture register in the bank
channel, with no repeater. This is the stage with the least margin among the
buses, 1.29 to 1.56 ns of setup slack at the slow corner, because the macro's
clock-to-output takes most of the period. The plan asked for the capture
registers within about 150 um of their pins. The median is 58 to 110 um, and
the longest is 397 um on bank 3's macro B, which also has the worst slack.
The few um of wire inside a macro outline on these buses are the pin access at
the macro edge.

Readout buses and drain requests
--------------------------------

The readout samples the drain data at the third edge after the drain read
(macro, capture register, readout register), a count fixed in the RTL, so each
readout bus is one stage from the capture registers through the bank's drain
mux to the readout's word registers. From the capture registers it has 6.2 to
6.7 ns of setup slack, with bank 2, the farthest for readout, about 2.4 mm long.
The worst path across these buses is the drain buffer select, which is launched
in the readout, goes out to the drain muxes of all four banks and comes back in
the same cycle (1.54 ns at bank 3). The drain requests from the readout to the
macros have 3.6 to 6.8 ns. No station is needed on either, and none could be
added without changing the frozen RTL.

ADC inputs and the pixel bus
----------------------------

The ADC inputs are registered only in the FIFO, on ``adc_dco``, in the
southwest. The south pads spread along the whole south edge, and their inputs
are the longest (up to 3.3 mm) and carry most of the buffers. All three groups
have close to 13 ns of setup slack in the 14.5 ns window and 0.69 to 0.77 ns of
hold slack at the fast corner. The hold delay that the plan gave to delay cells
comes from the long pad wires and their buffers, and one delay cell was added
in all.

The pixel output registers sit in the readout at the east edge, under 0.51 mm
from their pads, and the data have 1.20 ns of setup slack against ``pix_clk``.
``pix_clk`` is a generated clock on its port, so its own wire has no check.

Routing across the macro rows
-----------------------------

Metal1 to Metal4 are blocked over the macros, and the plan allows signals over
a macro on Metal5 between the grid straps. The routed buses do not use that
option. No bus has wire over a macro, apart from the pin access of the SRAM
read buses. The deposit and readout buses run in the bank channels, the gaps
between the macros and the strips. Metal4 and Metal5 carry most of their wire
(for example 55 of 71 mm on the station stage of deposit bus 1), and Metal2 and
Metal3 the local connections. No bus uses the Metal5 tracks between the straps
over the macros, which stay as spare room for the final database.

clk trunk and taps
------------------

Nine ``sg13g2_buf_16`` form the trunk. The first stands at the inner edge of the
``CLK`` pad in the southwest, the second 960 um east, three more run north along
the west edge of the macro columns, and two run east along each bank channel,
the last about 5 mm from the pad. The taps hang on the trunk buffers, each
register or SRAM tap behind the 4 to 8 delay cells that balance it. The trunk
nets were routed mostly on Metal2 and Metal3 (4,360 and 6,163 um, against
116 um on Metal4 and 48 on Metal5) rather than the planned Metal4 and Metal5,
because the router takes a layer range only for all clock nets together, not
for single nets (*nefyn-lsr plan*, section Clock tree). Insertion still meets
its budget at 3.251 ns at the slow corner (release run, ``make clock-tree``).


What is not covered
===================

* Hold at the slow corner, setup at the fast corner, the typical corner and
  mode ``shift`` are not in the tables. The sign-off run times all of them.
* The tables give the worst path of each stage, not of each bit.
* Buses that stay inside one strip or that are not data buses of the plan are
  not listed: the line buffer and sharpness connections, the register file's
  outputs, the filling-buffer bit that frame control sends to every bank's read
  request, and the start-up clear of the macros.
* The text above was checked against the tables of release 1.0 for the clk
  trunk only, and not again against those of releases 1.1 to 1.3; the other figures
  in the text are from the plan.


Tables of release 1.3
=====================

.. Begin of the tables generated by make bus-plan. Replace this part with
   build/bus_plan/bus_plan_tables.rst when the tables are generated again.

.. Generated by make bus-plan (scripts/bus_plan.tcl and scripts/bus_plan.py).

Generated at commit e44d349 from the routed database
``build/eco3/flow/results/ihp-sg13g2/nefyn_lsr/eco/6_final.odb`` (SHA-256
48829bc0ce9c514d), the parasitics ``slow_1p08V_125C.spef`` and
``fast_1p32V_m40C.spef`` in ``build/signoff/eco3/parasitics`` and the effective
constraints of mode ``func`` in ``build/signoff/eco3/timing/func``. The sign-off
report ``build/signoff/eco3/report.json`` lists this database as its input, and
its worst slacks are those found here. The whole design's worst setup slack at
the slow corner is 0.723 ns, and its worst hold slack at the fast corner 0.048
ns.

.. list-table:: Unit placement (logic and registers, core coordinates in um)
   :header-rows: 1

   * - Unit
     - Cells
     - x
     - y
   * - ``u_capture``
     - 705
     - 284 to 914
     - 1006 to 1504
   * - ``u_tracker_x``
     - 4,052
     - 9 to 341
     - 1145 to 2056
   * - ``u_tracker_y``
     - 4,051
     - 145 to 608
     - 1070 to 1773
   * - ``u_address``
     - 5,781
     - 84 to 851
     - 1142 to 1799
   * - ``u_scatter``
     - 2,027
     - 735 to 982
     - 646 to 2234
   * - ``u_frame``
     - 703
     - 288 to 1758
     - 1414 to 2211
   * - ``u_bank0``
     - 1,030
     - 1116 to 1733
     - 2147 to 2287
   * - ``u_bank1``
     - 1,028
     - 1724 to 2402
     - 2140 to 2298
   * - ``u_bank2``
     - 1,029
     - 1126 to 1756
     - 677 to 820
   * - ``u_bank3``
     - 1,027
     - 1713 to 2371
     - 684 to 816
   * - ``u_readout``
     - 1,485
     - 2621 to 2928
     - 658 to 2124
   * - ``u_sharpness``
     - 2,661
     - 314 to 2795
     - 1716 to 2793
   * - ``u_regs``
     - 1,278
     - 260 to 815
     - 1584 to 2034
   * - ``u_spi``
     - 374
     - 509 to 669
     - 1780 to 2654
   * - ``u_reset``
     - 54
     - 58 to 1671
     - 1799 to 2835

.. list-table:: Macro placement (core coordinates in um)
   :header-rows: 1

   * - Macro
     - Orientation
     - x
     - y
   * - ``u_bank0/u_buffer_a``
     - R0
     - 995.0 to 1779.5
     - 2302.8 to 2929.5
   * - ``u_bank0/u_buffer_b``
     - MX
     - 995.0 to 1779.5
     - 1501.1 to 2127.8
   * - ``u_bank1/u_buffer_a``
     - R0
     - 1819.7 to 2604.2
     - 2302.8 to 2929.5
   * - ``u_bank1/u_buffer_b``
     - MX
     - 1819.7 to 2604.2
     - 1501.1 to 2127.8
   * - ``u_bank2/u_buffer_a``
     - R0
     - 995.0 to 1779.5
     - 834.4 to 1461.1
   * - ``u_bank2/u_buffer_b``
     - MX
     - 995.0 to 1779.5
     - 32.7 to 659.4
   * - ``u_bank3/u_buffer_a``
     - R0
     - 1819.7 to 2604.2
     - 834.4 to 1461.1
   * - ``u_bank3/u_buffer_b``
     - MX
     - 1819.7 to 2604.2
     - 32.7 to 659.4
   * - ``u_sharpness/u_line_buffer``
     - R0
     - 2650.1 to 2886.9
     - 2810.7 to 2929.5

.. list-table:: Bus length (um)
   :header-rows: 1

   * - Bus
     - Stage
     - From
     - To
     - Drivers
     - Sinks
     - Manhattan, median
     - Manhattan, longest
     - Routed per bit, median
     - Routed, total
   * - deposit 0
     - all
     - ``u_scatter``
     - ``u_bank0``
     - 52
     - 66
     - 1346
     - 2080
     - 1671
     - 81,954
   * - deposit 0
     - read request
     - ``u_scatter``
     - ``u_bank0``
     - 12
     - 24
     - 1517
     - 2017
     - 2544
     - 29,769
   * - deposit 0
     - station
     - ``u_scatter``
     - ``u_bank0``
     - 40
     - 42
     - 661
     - 2080
     - 863
     - 52,185
   * - deposit 1
     - all
     - ``u_scatter``
     - ``u_bank1``
     - 52
     - 65
     - 1766
     - 2416
     - 2108
     - 102,961
   * - deposit 1
     - read request
     - ``u_scatter``
     - ``u_bank1``
     - 12
     - 24
     - 1835
     - 2416
     - 2459
     - 34,814
   * - deposit 1
     - station
     - ``u_scatter``
     - ``u_bank1``
     - 40
     - 41
     - 956
     - 2354
     - 995
     - 68,147
   * - deposit 2
     - all
     - ``u_scatter``
     - ``u_bank2``
     - 52
     - 66
     - 705
     - 1943
     - 1179
     - 64,847
   * - deposit 2
     - read request
     - ``u_scatter``
     - ``u_bank2``
     - 12
     - 24
     - 1217
     - 1286
     - 1281
     - 16,341
   * - deposit 2
     - station
     - ``u_scatter``
     - ``u_bank2``
     - 40
     - 42
     - 705
     - 1943
     - 957
     - 48,506
   * - deposit 3
     - all
     - ``u_scatter``
     - ``u_bank3``
     - 52
     - 65
     - 1007
     - 1844
     - 1099
     - 75,515
   * - deposit 3
     - read request
     - ``u_scatter``
     - ``u_bank3``
     - 12
     - 24
     - 1631
     - 1844
     - 2426
     - 24,690
   * - deposit 3
     - station
     - ``u_scatter``
     - ``u_bank3``
     - 40
     - 41
     - 968
     - 1810
     - 1001
     - 50,825
   * - SRAM read 0A
     - capture
     - ``u_bank0/u_buffer_a/u_macro``
     - ``u_bank0``
     - 64
     - 64
     - 89
     - 226
     - 91
     - 6,525
   * - SRAM read 0B
     - capture
     - ``u_bank0/u_buffer_b/u_macro``
     - ``u_bank0``
     - 64
     - 64
     - 76
     - 213
     - 78
     - 5,605
   * - SRAM read 1A
     - capture
     - ``u_bank1/u_buffer_a/u_macro``
     - ``u_bank1``
     - 64
     - 64
     - 63
     - 358
     - 66
     - 6,465
   * - SRAM read 1B
     - capture
     - ``u_bank1/u_buffer_b/u_macro``
     - ``u_bank1``
     - 64
     - 64
     - 72
     - 317
     - 76
     - 6,601
   * - SRAM read 2A
     - capture
     - ``u_bank2/u_buffer_a/u_macro``
     - ``u_bank2``
     - 64
     - 64
     - 75
     - 191
     - 79
     - 5,469
   * - SRAM read 2B
     - capture
     - ``u_bank2/u_buffer_b/u_macro``
     - ``u_bank2``
     - 64
     - 64
     - 110
     - 240
     - 108
     - 7,875
   * - SRAM read 3A
     - capture
     - ``u_bank3/u_buffer_a/u_macro``
     - ``u_bank3``
     - 64
     - 64
     - 60
     - 295
     - 61
     - 7,033
   * - SRAM read 3B
     - capture
     - ``u_bank3/u_buffer_b/u_macro``
     - ``u_bank3``
     - 64
     - 64
     - 101
     - 393
     - 104
     - 9,390
   * - readout 0
     - readout
     - ``u_bank0``
     - ``u_readout``
     - 60
     - 60
     - 1665
     - 1870
     - 1980
     - 183,845
   * - readout 1
     - readout
     - ``u_bank1``
     - ``u_readout``
     - 60
     - 60
     - 1006
     - 1302
     - 1077
     - 66,385
   * - readout 2
     - readout
     - ``u_bank2``
     - ``u_readout``
     - 60
     - 60
     - 2418
     - 2612
     - 2531
     - 153,712
   * - readout 3
     - readout
     - ``u_bank3``
     - ``u_readout``
     - 60
     - 60
     - 1708
     - 1990
     - 1914
     - 113,041
   * - drain request
     - all
     - ``u_readout``
     - ``u_bank0`` to ``u_bank3``
     - 16
     - 556
     - 1651
     - 2640
     - 3147
     - 62,565
   * - drain request
     - bank 0
     - ``u_readout``
     - ``u_bank0`` to ``u_bank3``
     - 14
     - 139
     - 1679
     - 1910
     - 2364
     - 23,285
   * - drain request
     - bank 1
     - ``u_readout``
     - ``u_bank0`` to ``u_bank3``
     - 14
     - 139
     - 939
     - 1393
     - 3019
     - 23,419
   * - drain request
     - bank 2
     - ``u_readout``
     - ``u_bank0`` to ``u_bank3``
     - 14
     - 139
     - 2370
     - 2640
     - 4393
     - 54,420
   * - drain request
     - bank 3
     - ``u_readout``
     - ``u_bank0`` to ``u_bank3``
     - 14
     - 139
     - 1625
     - 2187
     - 4984
     - 55,204
   * - ADC west
     - FIFO
     - ADC pads, west edge
     - ``u_capture``
     - 15
     - 60
     - 1180
     - 1961
     - 1411
     - 20,054
   * - ADC south
     - FIFO
     - ADC pads, south edge
     - ``u_capture``
     - 17
     - 68
     - 2286
     - 3271
     - 2276
     - 38,493
   * - ADC north
     - FIFO
     - ADC pads, north edge
     - ``u_capture``
     - 4
     - 16
     - 1747
     - 1893
     - 1762
     - 6,810
   * - pixel
     - all
     - ``u_readout``
     - pixel pads, east edge
     - 13
     - 13
     - 328
     - 734
     - 453
     - 6,155
   * - pixel
     - data
     - ``u_readout``
     - pixel pads, east edge
     - 12
     - 12
     - 328
     - 510
     - 453
     - 5,009
   * - pixel
     - pix_clk
     - ``u_readout``
     - pixel pads, east edge
     - 1
     - 1
     - 734
     - 734
     - 1146
     - 1,146
   * - clk trunk
     - all
     - ``clk`` pad
     - trunk buffers
     - 1
     - 9
     -
     - 5546
     -
     - 10,687

.. list-table:: Routed wire by layer (um)
   :header-rows: 1

   * - Bus
     - Stage
     - Metal2
     - Metal3
     - Metal4
     - Metal5
     - Over a macro
   * - deposit 0
     - all
     - 8,212
     - 18,773
     - 25,865
     - 29,104
     - 0
   * - deposit 0
     - read request
     - 2,771
     - 5,969
     - 13,671
     - 7,358
     - 0
   * - deposit 0
     - station
     - 5,441
     - 12,804
     - 12,194
     - 21,746
     - 0
   * - deposit 1
     - all
     - 12,117
     - 23,945
     - 23,450
     - 43,449
     - 0
   * - deposit 1
     - read request
     - 5,458
     - 11,940
     - 11,072
     - 6,344
     - 0
   * - deposit 1
     - station
     - 6,659
     - 12,005
     - 12,378
     - 37,105
     - 0
   * - deposit 2
     - all
     - 3,408
     - 13,251
     - 15,900
     - 32,288
     - 0
   * - deposit 2
     - read request
     - 669
     - 5,928
     - 3,995
     - 5,749
     - 0
   * - deposit 2
     - station
     - 2,739
     - 7,323
     - 11,905
     - 26,539
     - 0
   * - deposit 3
     - all
     - 4,088
     - 22,530
     - 12,002
     - 36,895
     - 0
   * - deposit 3
     - read request
     - 1,638
     - 9,315
     - 4,746
     - 8,991
     - 0
   * - deposit 3
     - station
     - 2,450
     - 13,214
     - 7,257
     - 27,904
     - 0
   * - SRAM read 0A
     - capture
     - 2,881
     - 3,495
     - 81
     - 69
     - 10
   * - SRAM read 0B
     - capture
     - 2,372
     - 2,436
     - 595
     - 203
     - 9
   * - SRAM read 1A
     - capture
     - 2,110
     - 3,836
     - 142
     - 378
     - 10
   * - SRAM read 1B
     - capture
     - 2,928
     - 2,898
     - 336
     - 439
     - 9
   * - SRAM read 2A
     - capture
     - 2,315
     - 2,890
     - 264
     - 0
     - 8
   * - SRAM read 2B
     - capture
     - 4,060
     - 3,377
     - 438
     - 0
     - 8
   * - SRAM read 3A
     - capture
     - 1,976
     - 3,699
     - 337
     - 1,021
     - 8
   * - SRAM read 3B
     - capture
     - 3,333
     - 5,968
     - 89
     - 0
     - 8
   * - readout 0
     - readout
     - 16,281
     - 45,307
     - 49,780
     - 72,478
     - 748
   * - readout 1
     - readout
     - 5,705
     - 20,278
     - 16,643
     - 23,759
     - 0
   * - readout 2
     - readout
     - 12,422
     - 29,773
     - 60,391
     - 51,126
     - 0
   * - readout 3
     - readout
     - 14,904
     - 22,390
     - 51,718
     - 24,028
     - 0
   * - drain request
     - all
     - 6,932
     - 13,953
     - 17,279
     - 24,401
     - 0
   * - drain request
     - bank 0
     - 1,230
     - 5,267
     - 4,705
     - 12,083
     - 0
   * - drain request
     - bank 1
     - 1,236
     - 5,548
     - 4,707
     - 11,927
     - 0
   * - drain request
     - bank 2
     - 5,859
     - 10,547
     - 16,554
     - 21,459
     - 0
   * - drain request
     - bank 3
     - 5,684
     - 11,193
     - 16,547
     - 21,780
     - 0
   * - ADC west
     - FIFO
     - 5,399
     - 7,730
     - 5,738
     - 1,188
     - 0
   * - ADC south
     - FIFO
     - 15,245
     - 15,313
     - 4,650
     - 3,285
     - 0
   * - ADC north
     - FIFO
     - 2,645
     - 740
     - 3,425
     - 0
     - 0
   * - pixel
     - all
     - 4,639
     - 1,154
     - 114
     - 248
     - 0
   * - pixel
     - data
     - 4,046
     - 964
     - 0
     - 0
     - 0
   * - pixel
     - pix_clk
     - 594
     - 190
     - 114
     - 248
     - 0
   * - clk trunk
     - all
     - 4,360
     - 6,163
     - 116
     - 48
     - 0

.. list-table:: Repeaters and delay cells
   :header-rows: 1
   :widths: 15 15 45 25

   * - Bus
     - Stage
     - Buffers and inverters
     - Delay cells
   * - deposit 0
     - all
     - 23 ``buf_8``, 11 ``inv_1``, 2 ``buf_2``, 1 ``inv_2``
     - 12 ``dlygate4sd3_1``
   * - deposit 0
     - read request
     - 11 ``inv_1``, 10 ``buf_8``, 1 ``buf_2``, 1 ``inv_2``
     - 2 ``dlygate4sd3_1``
   * - deposit 0
     - station
     - 13 ``buf_8``, 1 ``buf_2``
     - 10 ``dlygate4sd3_1``
   * - deposit 1
     - all
     - 30 ``buf_8``, 11 ``inv_1``, 5 ``buf_2``, 2 ``buf_1``, 1 ``inv_2``
     - 2 ``dlygate4sd3_1``
   * - deposit 1
     - read request
     - 13 ``buf_8``, 11 ``inv_1``, 4 ``buf_2``, 2 ``buf_1``, 1 ``inv_2``
     - 2 ``dlygate4sd3_1``
   * - deposit 1
     - station
     - 17 ``buf_8``, 1 ``buf_2``
     - none
   * - deposit 2
     - all
     - 17 ``buf_8``, 11 ``inv_1``, 1 ``buf_1``, 1 ``buf_2``, 1 ``inv_2``
     - 2 ``dlygate4sd3_1``
   * - deposit 2
     - read request
     - 11 ``inv_1``, 7 ``buf_8``, 1 ``buf_1``, 1 ``inv_2``
     - 2 ``dlygate4sd3_1``
   * - deposit 2
     - station
     - 10 ``buf_8``, 1 ``buf_2``
     - none
   * - deposit 3
     - all
     - 23 ``buf_8``, 11 ``inv_1``, 1 ``buf_1``, 1 ``buf_2``, 1 ``inv_2``
     - 2 ``dlygate4sd3_1``
   * - deposit 3
     - read request
     - 16 ``buf_8``, 11 ``inv_1``, 1 ``buf_1``, 1 ``inv_2``
     - 2 ``dlygate4sd3_1``
   * - deposit 3
     - station
     - 7 ``buf_8``, 1 ``buf_2``
     - none
   * - SRAM read 0A
     - capture
     - 1 ``buf_2``, 1 ``buf_4``
     - none
   * - SRAM read 0B
     - capture
     - 1 ``buf_2``
     - none
   * - SRAM read 1A
     - capture
     - 9 ``buf_4``
     - none
   * - SRAM read 1B
     - capture
     - 6 ``buf_4``, 2 ``buf_2``
     - none
   * - SRAM read 2A
     - capture
     - none
     - none
   * - SRAM read 2B
     - capture
     - 5 ``buf_4``
     - none
   * - SRAM read 3A
     - capture
     - 11 ``buf_4``
     - none
   * - SRAM read 3B
     - capture
     - 20 ``buf_4``
     - none
   * - readout 0
     - readout
     - 241 ``buf_4``, 16 ``buf_8``
     - none
   * - readout 1
     - readout
     - 132 ``buf_4``
     - none
   * - readout 2
     - readout
     - 229 ``buf_4``, 60 ``buf_2``
     - none
   * - readout 3
     - readout
     - 138 ``buf_4``, 60 ``buf_2``
     - none
   * - drain request
     - all
     - 85 ``buf_1``, 21 ``buf_8``, 15 ``buf_2``, 8 ``inv_1``, 1 ``buf_4``
     - none
   * - drain request
     - bank 0
     - 20 ``buf_1``, 11 ``buf_8``, 2 ``inv_1``, 1 ``buf_2``
     - none
   * - drain request
     - bank 1
     - 22 ``buf_1``, 11 ``buf_8``, 2 ``inv_1``, 1 ``buf_2``
     - none
   * - drain request
     - bank 2
     - 25 ``buf_1``, 20 ``buf_8``, 12 ``buf_2``, 2 ``inv_1``, 1 ``buf_4``
     - none
   * - drain request
     - bank 3
     - 22 ``buf_1``, 20 ``buf_8``, 12 ``buf_2``, 2 ``inv_1``, 1 ``buf_4``
     - none
   * - ADC west
     - FIFO
     - 15 ``inv_1``, 4 ``buf_8``, 1 ``buf_16``, 1 ``buf_4``
     - none
   * - ADC south
     - FIFO
     - 24 ``buf_16``, 6 ``inv_1``, 4 ``buf_8``, 4 ``inv_16``, 4 ``inv_8``, 3 ``inv_2``, 1 ``buf_2``
     - none
   * - ADC north
     - FIFO
     - 3 ``inv_1``, 2 ``buf_4``, 2 ``buf_8``, 1 ``inv_2``
     - none
   * - pixel
     - all
     - 10 ``buf_8``, 4 ``buf_16``, 1 ``buf_2``
     - none
   * - pixel
     - data
     - 9 ``buf_8``, 4 ``buf_16``
     - none
   * - pixel
     - pix_clk
     - 1 ``buf_2``, 1 ``buf_8``
     - none
   * - clk trunk
     - all
     - 9 ``buf_16``
     - none

.. list-table:: Launch and capture registers (count, mean position in core um)
   :header-rows: 1
   :widths: 12 18 35 35

   * - Bus
     - Stage
     - Launch
     - Capture
   * - deposit 0
     - read request
     - * ``u_scatter/read_word1``, 5 at (839, 903)
       * ``u_scatter/read_word2``, 5 at (768, 1440)
       * ``u_scatter/load_delayed``, 1 at (764, 1325)
       * ``u_scatter/read_word0``, 1 at (871, 773)
       * ``u_scatter/sample_valid``, 1 at (764, 1299)
     - * ``u_bank0/u_buffer_a/u_macro``, 13 at (1388, 2303)
       * ``u_bank0/u_buffer_b/u_macro``, 13 at (1388, 2128)
       * ``u_bank0/read_a_pending``, 1 at (1368, 2266)
       * ``u_bank0/read_b_pending``, 1 at (1391, 2191)
   * - deposit 0
     - station
     - * ``u_scatter/deposit0``, 33 at (885, 2011)
       * ``u_scatter/deposit3``, 4 at (867, 1283)
       * ``u_scatter/deposit2``, 1 at (774, 1415)
       * ``u_scatter/deposit_buffer``, 1 at (961, 762)
       * ``u_scatter/deposit_valid``, 1 at (946, 777)
     - * ``u_bank0/station_value``, 19 at (1514, 2192)
       * ``u_bank0/station_word``, 11 at (1437, 2248)
       * ``u_bank0/station_weight``, 7 at (1286, 2201)
       * ``u_bank0/station_buffer``, 1 at (1606, 2202)
       * ``u_bank0/station_half``, 1 at (1355, 2213)
       * ``u_bank0/station_valid``, 1 at (1428, 2217)
       * ``u_bank0/u_station_gate/u_cell``, 1 at (1518, 2206)
       * ``u_bank0/u_station_gate/u_cell_1``, 1 at (1333, 2221)
   * - deposit 1
     - read request
     - * ``u_scatter/read_word1``, 5 at (839, 903)
       * ``u_scatter/read_word3``, 5 at (768, 1439)
       * ``u_scatter/load_delayed``, 1 at (764, 1325)
       * ``u_scatter/read_word0``, 1 at (871, 773)
       * ``u_scatter/sample_valid``, 1 at (764, 1299)
     - * ``u_bank1/u_buffer_a/u_macro``, 13 at (2212, 2303)
       * ``u_bank1/u_buffer_b/u_macro``, 13 at (2212, 2128)
       * ``u_bank1/read_a_pending``, 1 at (2206, 2270)
       * ``u_bank1/read_b_pending``, 1 at (2158, 2186)
   * - deposit 1
     - station
     - * ``u_scatter/deposit1``, 27 at (948, 1906)
       * ``u_scatter/deposit0``, 6 at (908, 2224)
       * ``u_scatter/deposit3``, 3 at (882, 1230)
       * ``u_scatter/deposit2``, 2 at (911, 1270)
       * ``u_scatter/deposit_buffer``, 1 at (961, 762)
       * ``u_scatter/deposit_valid``, 1 at (946, 777)
     - * ``u_bank1/station_value``, 19 at (1867, 2216)
       * ``u_bank1/station_word``, 11 at (1767, 2210)
       * ``u_bank1/station_weight``, 7 at (1780, 2208)
       * ``u_bank1/station_buffer``, 1 at (1770, 2202)
       * ``u_bank1/station_half``, 1 at (1801, 2176)
       * ``u_bank1/station_valid``, 1 at (1807, 2213)
       * ``u_bank1/u_station_gate/u_cell``, 1 at (1880, 2202)
   * - deposit 2
     - read request
     - * ``u_scatter/read_word2``, 6 at (785, 1327)
       * ``u_scatter/read_word3``, 5 at (854, 759)
       * ``u_scatter/load_delayed``, 1 at (764, 1325)
       * ``u_scatter/sample_valid``, 1 at (764, 1299)
     - * ``u_bank2/u_buffer_a/u_macro``, 13 at (1388, 834)
       * ``u_bank2/u_buffer_b/u_macro``, 13 at (1388, 659)
       * ``u_bank2/read_a_pending``, 1 at (1448, 811)
       * ``u_bank2/read_b_pending``, 1 at (1442, 709)
   * - deposit 2
     - station
     - * ``u_scatter/deposit2``, 26 at (889, 777)
       * ``u_scatter/deposit3``, 7 at (920, 852)
       * ``u_scatter/deposit0``, 5 at (868, 2188)
       * ``u_scatter/deposit_buffer``, 1 at (961, 762)
       * ``u_scatter/deposit_valid``, 1 at (946, 777)
     - * ``u_bank2/station_value``, 19 at (1548, 738)
       * ``u_bank2/station_word``, 11 at (1500, 763)
       * ``u_bank2/station_weight``, 7 at (1415, 717)
       * ``u_bank2/station_buffer``, 1 at (1593, 777)
       * ``u_bank2/station_half``, 1 at (1398, 747)
       * ``u_bank2/station_valid``, 1 at (1608, 785)
       * ``u_bank2/u_station_gate/u_cell``, 1 at (1522, 750)
       * ``u_bank2/u_station_gate/u_cell_1``, 1 at (1372, 739)
   * - deposit 3
     - read request
     - * ``u_scatter/read_word3``, 10 at (811, 1099)
       * ``u_scatter/load_delayed``, 1 at (764, 1325)
       * ``u_scatter/read_word2``, 1 at (871, 765)
       * ``u_scatter/sample_valid``, 1 at (764, 1299)
     - * ``u_bank3/u_buffer_a/u_macro``, 13 at (2212, 834)
       * ``u_bank3/u_buffer_b/u_macro``, 13 at (2212, 659)
       * ``u_bank3/read_a_pending``, 1 at (2117, 803)
       * ``u_bank3/read_b_pending``, 1 at (2061, 796)
   * - deposit 3
     - station
     - * ``u_scatter/deposit3``, 30 at (926, 806)
       * ``u_scatter/deposit1``, 5 at (955, 781)
       * ``u_scatter/deposit0``, 2 at (939, 945)
       * ``u_scatter/deposit2``, 1 at (920, 727)
       * ``u_scatter/deposit_buffer``, 1 at (961, 762)
       * ``u_scatter/deposit_valid``, 1 at (946, 777)
     - * ``u_bank3/station_value``, 19 at (1888, 730)
       * ``u_bank3/station_word``, 11 at (1858, 770)
       * ``u_bank3/station_weight``, 7 at (1886, 746)
       * ``u_bank3/station_buffer``, 1 at (1886, 780)
       * ``u_bank3/station_half``, 1 at (1861, 777)
       * ``u_bank3/station_valid``, 1 at (1835, 780)
       * ``u_bank3/u_station_gate/u_cell``, 1 at (1886, 743)
   * - SRAM read 0A
     - capture
     - * ``u_bank0/u_buffer_a/u_macro``, 1 at (1382, 2303)
     - * ``u_bank0/capture_a``, 64 at (1379, 2258)
   * - SRAM read 0B
     - capture
     - * ``u_bank0/u_buffer_b/u_macro``, 1 at (1382, 2128)
     - * ``u_bank0/capture_b``, 64 at (1384, 2173)
   * - SRAM read 1A
     - capture
     - * ``u_bank1/u_buffer_a/u_macro``, 1 at (2206, 2303)
     - * ``u_bank1/capture_a``, 64 at (2160, 2270)
   * - SRAM read 1B
     - capture
     - * ``u_bank1/u_buffer_b/u_macro``, 1 at (2206, 2128)
     - * ``u_bank1/capture_b``, 64 at (2170, 2176)
   * - SRAM read 2A
     - capture
     - * ``u_bank2/u_buffer_a/u_macro``, 1 at (1382, 834)
     - * ``u_bank2/capture_a``, 64 at (1388, 796)
   * - SRAM read 2B
     - capture
     - * ``u_bank2/u_buffer_b/u_macro``, 1 at (1382, 659)
     - * ``u_bank2/capture_b``, 64 at (1383, 728)
   * - SRAM read 3A
     - capture
     - * ``u_bank3/u_buffer_a/u_macro``, 1 at (2206, 834)
     - * ``u_bank3/capture_a``, 64 at (2150, 803)
   * - SRAM read 3B
     - capture
     - * ``u_bank3/u_buffer_b/u_macro``, 1 at (2206, 659)
     - * ``u_bank3/capture_b``, 64 at (2130, 711)
   * - readout 0
     - readout
     - * ``u_bank0/capture_a``, 60 at (1392, 2258)
       * ``u_bank0/capture_b``, 60 at (1398, 2171)
     - * ``u_readout/word_even``, 60 at (2756, 1850)
   * - readout 0
     - readout, launched in u_readout
     - * ``u_readout/drain_buffer``, 1 at (2724, 1835)
     - as above
   * - readout 1
     - readout
     - * ``u_bank1/capture_a``, 60 at (2171, 2270)
       * ``u_bank1/capture_b``, 60 at (2182, 2175)
     - * ``u_readout/word_odd``, 60 at (2823, 1851)
   * - readout 1
     - readout, launched in u_readout
     - * ``u_readout/drain_buffer``, 1 at (2724, 1835)
     - as above
   * - readout 2
     - readout
     - * ``u_bank2/capture_a``, 60 at (1401, 796)
       * ``u_bank2/capture_b``, 60 at (1396, 729)
     - * ``u_readout/word_even``, 60 at (2756, 1850)
   * - readout 2
     - readout, launched in u_readout
     - * ``u_readout/drain_buffer``, 1 at (2724, 1835)
     - as above
   * - readout 3
     - readout
     - * ``u_bank3/capture_a``, 60 at (2162, 804)
       * ``u_bank3/capture_b``, 60 at (2140, 711)
     - * ``u_readout/word_odd``, 60 at (2823, 1851)
   * - readout 3
     - readout, launched in u_readout
     - * ``u_readout/drain_buffer``, 1 at (2724, 1835)
     - as above
   * - drain request
     - bank 0
     - * ``u_readout/drain_address``, 11 at (2783, 1908)
       * ``u_readout/drain_buffer``, 1 at (2724, 1835)
       * ``u_readout/drain_clear``, 1 at (2805, 1884)
       * ``u_readout/drain_read``, 1 at (2799, 1899)
     - * ``u_bank0/u_buffer_a/u_macro``, 14 at (1387, 2303)
       * ``u_bank0/u_buffer_b/u_macro``, 14 at (1387, 2128)
       * ``u_bank0/read_a_pending``, 1 at (1368, 2266)
       * ``u_bank0/read_b_pending``, 1 at (1391, 2191)
   * - drain request
     - bank 1
     - * ``u_readout/drain_address``, 11 at (2783, 1908)
       * ``u_readout/drain_buffer``, 1 at (2724, 1835)
       * ``u_readout/drain_clear``, 1 at (2805, 1884)
       * ``u_readout/drain_read``, 1 at (2799, 1899)
     - * ``u_bank1/u_buffer_a/u_macro``, 14 at (2212, 2303)
       * ``u_bank1/u_buffer_b/u_macro``, 14 at (2212, 2128)
       * ``u_bank1/read_a_pending``, 1 at (2206, 2270)
       * ``u_bank1/read_b_pending``, 1 at (2158, 2186)
   * - drain request
     - bank 2
     - * ``u_readout/drain_address``, 11 at (2783, 1908)
       * ``u_readout/drain_buffer``, 1 at (2724, 1835)
       * ``u_readout/drain_clear``, 1 at (2780, 1004)
       * ``u_readout/drain_read``, 1 at (2769, 1000)
     - * ``u_bank2/u_buffer_a/u_macro``, 14 at (1387, 834)
       * ``u_bank2/u_buffer_b/u_macro``, 14 at (1387, 659)
       * ``u_bank2/read_a_pending``, 1 at (1448, 811)
       * ``u_bank2/read_b_pending``, 1 at (1442, 709)
   * - drain request
     - bank 3
     - * ``u_readout/drain_address``, 11 at (2783, 1908)
       * ``u_readout/drain_buffer``, 1 at (2724, 1835)
       * ``u_readout/drain_clear``, 1 at (2780, 1004)
       * ``u_readout/drain_read``, 1 at (2769, 1000)
     - * ``u_bank3/u_buffer_a/u_macro``, 14 at (2212, 834)
       * ``u_bank3/u_buffer_b/u_macro``, 14 at (2212, 659)
       * ``u_bank3/read_a_pending``, 1 at (2117, 803)
       * ``u_bank3/read_b_pending``, 1 at (2061, 796)
   * - ADC west
     - FIFO
     - * ``adc_pd``, 12 at (-256, 1608)
       * ``adc_px``, 3 at (-256, 2710)
     - * ``u_capture/entry``, 60 at (536, 1396)
   * - ADC south
     - FIFO
     - * ``adc_px``, 9 at (1095, -258)
       * ``adc_py``, 8 at (2344, -258)
     - * ``u_capture/entry``, 68 at (628, 1106)
   * - ADC north
     - FIFO
     - * ``adc_py``, 4 at (286, 3188)
     - * ``u_capture/entry``, 16 at (451, 1466)
   * - pixel
     - data
     - * ``u_readout/pix_data``, 10 at (2914, 1395)
       * ``u_readout/pix_fv``, 1 at (2913, 1299)
       * ``u_readout/pix_lv``, 1 at (2905, 1491)
     - * ``pix_data``, 10 at (3190, 1387)
       * ``pix_fv``, 1 at (3190, 1240)
       * ``pix_lv``, 1 at (3190, 1534)
   * - pixel
     - pix_clk
     - * ``u_readout/pix_clk``, 1 at (2766, 1911)
     - * ``pix_clk``, 1 at (3190, 1387)

.. list-table:: Worst stage slack, mode func (ns)
   :header-rows: 1
   :widths: 10 14 8 30 8 30

   * - Bus
     - Stage
     - Setup, slow
     - Worst setup path
     - Hold, fast
     - Worst hold path
   * - deposit 0
     - read request
     - 6.032
     - ``u_scatter/load_delayed/Q`` to ``u_bank0/u_buffer_b/u_macro/A_MEN``
     - 0.196
     - ``u_scatter/read_word1[9]/Q`` to ``u_bank0/u_buffer_a/u_macro/A_ADDR[9]``
   * - deposit 0
     - station
     - 8.280
     - ``u_scatter/deposit_valid/Q`` to ``u_bank0/u_station_gate/u_cell_1/GATE``
     - 0.214
     - ``u_scatter/deposit0[11]/Q`` to ``u_bank0/station_value[4]/D``
   * - deposit 1
     - read request
     - 5.391
     - ``u_scatter/load_delayed/Q`` to ``u_bank1/u_buffer_a/u_macro/A_ADDR[8]``
     - 0.274
     - ``u_scatter/read_word1[6]/Q`` to ``u_bank1/u_buffer_a/u_macro/A_ADDR[6]``
   * - deposit 1
     - station
     - 8.216
     - ``u_scatter/deposit_valid/Q`` to ``u_bank1/u_station_gate/u_cell/GATE``
     - 0.219
     - ``u_scatter/deposit1[23]/Q`` to ``u_bank1/station_value[16]/D``
   * - deposit 2
     - read request
     - 7.636
     - ``u_scatter/load_delayed/Q`` to ``u_bank2/u_buffer_b/u_macro/A_MEN``
     - 0.052
     - ``u_scatter/read_word3[8]/Q`` to ``u_bank2/u_buffer_a/u_macro/A_ADDR[8]``
   * - deposit 2
     - station
     - 9.296
     - ``u_scatter/deposit2[1]/Q`` to ``u_bank2/station_weight[1]/D``
     - 0.182
     - ``u_scatter/deposit2[6]/Q`` to ``u_bank2/station_weight[6]/D``
   * - deposit 3
     - read request
     - 6.858
     - ``u_scatter/load_delayed/Q`` to ``u_bank3/u_buffer_a/u_macro/A_ADDR[6]``
     - 0.136
     - ``u_scatter/read_word3[8]/Q`` to ``u_bank3/u_buffer_b/u_macro/A_ADDR[8]``
   * - deposit 3
     - station
     - 9.068
     - ``u_scatter/deposit3[18]/Q`` to ``u_bank3/station_value[11]/D``
     - 0.248
     - ``u_scatter/deposit1[27]/Q`` to ``u_bank3/station_word[0]/D``
   * - SRAM read 0A
     - capture
     - 1.465
     - ``u_bank0/u_buffer_a/u_macro/A_DOUT[63]`` to ``u_bank0/capture_a[63]/D``
     - 3.036
     - ``u_bank0/u_buffer_a/u_macro/A_DOUT[39]`` to ``u_bank0/capture_a[39]/D``
   * - SRAM read 0B
     - capture
     - 1.407
     - ``u_bank0/u_buffer_b/u_macro/A_DOUT[62]`` to ``u_bank0/capture_b[62]/D``
     - 3.046
     - ``u_bank0/u_buffer_b/u_macro/A_DOUT[44]`` to ``u_bank0/capture_b[44]/D``
   * - SRAM read 1A
     - capture
     - 1.312
     - ``u_bank1/u_buffer_a/u_macro/A_DOUT[62]`` to ``u_bank1/capture_a[62]/D``
     - 3.030
     - ``u_bank1/u_buffer_a/u_macro/A_DOUT[6]`` to ``u_bank1/capture_a[6]/D``
   * - SRAM read 1B
     - capture
     - 1.338
     - ``u_bank1/u_buffer_b/u_macro/A_DOUT[58]`` to ``u_bank1/capture_b[58]/D``
     - 3.031
     - ``u_bank1/u_buffer_b/u_macro/A_DOUT[29]`` to ``u_bank1/capture_b[29]/D``
   * - SRAM read 2A
     - capture
     - 1.434
     - ``u_bank2/u_buffer_a/u_macro/A_DOUT[2]`` to ``u_bank2/capture_a[2]/D``
     - 3.038
     - ``u_bank2/u_buffer_a/u_macro/A_DOUT[32]`` to ``u_bank2/capture_a[32]/D``
   * - SRAM read 2B
     - capture
     - 1.318
     - ``u_bank2/u_buffer_b/u_macro/A_DOUT[63]`` to ``u_bank2/capture_b[63]/D``
     - 3.031
     - ``u_bank2/u_buffer_b/u_macro/A_DOUT[51]`` to ``u_bank2/capture_b[51]/D``
   * - SRAM read 3A
     - capture
     - 1.304
     - ``u_bank3/u_buffer_a/u_macro/A_DOUT[63]`` to ``u_bank3/capture_a[63]/D``
     - 3.042
     - ``u_bank3/u_buffer_a/u_macro/A_DOUT[35]`` to ``u_bank3/capture_a[35]/D``
   * - SRAM read 3B
     - capture
     - 1.409
     - ``u_bank3/u_buffer_b/u_macro/A_DOUT[59]`` to ``u_bank3/capture_b[59]/D``
     - 3.027
     - ``u_bank3/u_buffer_b/u_macro/A_DOUT[31]`` to ``u_bank3/capture_b[31]/D``
   * - readout 0
     - readout
     - 5.555
     - ``u_bank0/capture_a[6]/Q`` to ``u_readout/word_even[6]/D``
     - 0.641
     - ``u_bank0/capture_b[53]/Q`` to ``u_readout/word_even[53]/D``
   * - readout 0
     - readout, launched in u_readout
     - 3.079
     - ``u_readout/drain_buffer/Q`` to ``u_readout/word_even[6]/D``
     - 1.378
     - ``u_readout/drain_buffer/Q`` to ``u_readout/word_even[20]/D``
   * - readout 1
     - readout
     - 8.023
     - ``u_bank1/capture_a[18]/Q`` to ``u_readout/word_odd[18]/D``
     - 0.535
     - ``u_bank1/capture_b[47]/Q`` to ``u_readout/word_odd[47]/D``
   * - readout 1
     - readout, launched in u_readout
     - 3.589
     - ``u_readout/drain_buffer/Q`` to ``u_readout/word_odd[62]/D``
     - 1.464
     - ``u_readout/drain_buffer/Q`` to ``u_readout/word_odd[3]/D``
   * - readout 2
     - readout
     - 6.964
     - ``u_bank2/capture_a[0]/Q`` to ``u_readout/word_even[0]/D``
     - 0.720
     - ``u_bank2/capture_a[63]/Q`` to ``u_readout/word_even[63]/D``
   * - readout 2
     - readout, launched in u_readout
     - 3.083
     - ``u_readout/drain_buffer/Q`` to ``u_readout/word_even[9]/D``
     - 1.755
     - ``u_readout/drain_buffer/Q`` to ``u_readout/word_even[63]/D``
   * - readout 3
     - readout
     - 7.300
     - ``u_bank3/capture_a[8]/Q`` to ``u_readout/word_odd[8]/D``
     - 0.598
     - ``u_bank3/capture_b[52]/Q`` to ``u_readout/word_odd[52]/D``
   * - readout 3
     - readout, launched in u_readout
     - 2.588
     - ``u_readout/drain_buffer/Q`` to ``u_readout/word_odd[19]/D``
     - 1.865
     - ``u_readout/drain_buffer/Q`` to ``u_readout/word_odd[22]/D``
   * - drain request
     - bank 0
     - 6.795
     - ``u_readout/drain_buffer/Q`` to ``u_bank0/u_buffer_a/u_macro/A_WEN``
     - 0.434
     - ``u_readout/drain_address[5]/Q`` to ``u_bank0/u_buffer_a/u_macro/A_ADDR[5]``
   * - drain request
     - bank 1
     - 5.954
     - ``u_readout/drain_buffer/Q`` to ``u_bank1/u_buffer_b/u_macro/A_MEN``
     - 0.425
     - ``u_readout/drain_address[6]/Q`` to ``u_bank1/u_buffer_a/u_macro/A_ADDR[6]``
   * - drain request
     - bank 2
     - 5.050
     - ``u_readout/drain_buffer/Q`` to ``u_bank2/u_buffer_a/u_macro/A_WEN``
     - 0.341
     - ``u_readout/drain_read[2]/Q`` to ``u_bank2/u_buffer_a/u_macro/A_REN``
   * - drain request
     - bank 3
     - 3.325
     - ``u_readout/drain_buffer/Q`` to ``u_bank3/u_buffer_b/u_macro/A_MEN``
     - 0.517
     - ``u_readout/drain_clear[2]/Q`` to ``u_bank3/u_buffer_b/u_macro/A_MEN``
   * - ADC west
     - FIFO
     - 12.771
     - ``adc_px[2]`` to ``u_capture/entry[3][14]/D``
     - 0.694
     - ``adc_pd[4]`` to ``u_capture/entry[1][28]/D``
   * - ADC south
     - FIFO
     - 12.592
     - ``adc_py[2]`` to ``u_capture/entry[3][2]/D``
     - 0.726
     - ``adc_px[3]`` to ``u_capture/entry[2][15]/D``
   * - ADC north
     - FIFO
     - 12.760
     - ``adc_py[11]`` to ``u_capture/entry[3][11]/D``
     - 0.783
     - ``adc_py[8]`` to ``u_capture/entry[2][8]/D``
   * - pixel
     - data
     - 1.031
     - ``u_readout/pix_fv/Q`` to ``pix_fv``
     - 8.981
     - ``u_readout/pix_data[4]/Q`` to ``pix_data[4]``
   * - pixel
     - pix_clk
     - no check
     - generated clock on its port
     - no check
     -

.. list-table:: clk trunk buffers and taps (position in core um, arrival at the input in ns)
   :header-rows: 1

   * - Buffer
     - Role
     - Cell
     - Position
     - From the pad (um)
     - Fed by
     - Delay cells before
     - Sinks
     - Sinks by unit
     - Arrival, slow
     - Arrival, fast
   * - ``clk_trunk_0``
     - trunk
     - ``buf_16``
     - (15, 62)
     - 69
     - ``u_pad_clk/u_cell``
     -
     -
     -
     - 0.432
     - 0.142
   * - ``clk_trunk_1``
     - trunk
     - ``buf_16``
     - (975, 62)
     - 1029
     - ``clk_trunk_0``
     -
     -
     -
     - 0.604
     - 0.211
   * - ``clk_trunk_2``
     - trunk
     - ``buf_16``
     - (975, 743)
     - 1706
     - ``clk_trunk_1``
     -
     -
     -
     - 0.770
     - 0.281
   * - ``clk_srams_22``
     - tap
     - ``buf_8``
     - (1382, 746)
     - 2117
     - ``clk_trunk_2``
     - 7
     - 2
     - u_bank2 2
     - 2.881
     - 1.098
   * - ``clk_tap_16``
     - tap
     - ``buf_16``
     - (970, 746)
     - 1705
     - ``clk_trunk_2``
     - 9
     - 1
     - u_scatter 1
     - 3.100
     - 1.175
   * - ``clk_gates_8``
     - tap
     - ``buf_8``
     - (1128, 762)
     - 1878
     - ``clk_trunk_2``
     - 0
     - 148
     - u_bank2 73; u_scatter 70; 5
     - 0.964
     - 0.358
   * - ``clk_trunk_3``
     - trunk
     - ``buf_16``
     - (975, 1480)
     - 2443
     - ``clk_trunk_2``
     -
     -
     -
     - 0.997
     - 0.381
   * - ``clk_tap_15``
     - tap
     - ``buf_16``
     - (420, 1586)
     - 1994
     - ``clk_trunk_3``
     - 6
     - 100
     - u_regs 85; u_capture 10; u_reset 2
     - 2.545
     - 0.993
   * - ``clk_gates_12``
     - tap
     - ``buf_8``
     - (471, 1703)
     - 2162
     - ``clk_trunk_3``
     - 0
     - 284
     - u_tracker_y 129; u_address 109; u_tracker_x 40
     - 1.290
     - 0.508
   * - ``clk_gates_11``
     - tap
     - ``buf_8``
     - (544, 1397)
     - 1929
     - ``clk_trunk_3``
     - 0
     - 244
     - u_address 196; u_scatter 44; 4
     - 1.277
     - 0.498
   * - ``clk_gates_10``
     - tap
     - ``buf_8``
     - (456, 1257)
     - 1702
     - ``clk_trunk_3``
     - 0
     - 231
     - u_address 187; u_capture 36; 8
     - 1.285
     - 0.503
   * - ``clk_trunk_4``
     - trunk
     - ``buf_16``
     - (975, 2217)
     - 3180
     - ``clk_trunk_3``
     -
     -
     -
     - 1.261
     - 0.486
   * - ``clk_srams_24``
     - tap
     - ``buf_8``
     - (1382, 2217)
     - 3587
     - ``clk_trunk_4``
     - 7
     - 2
     - u_bank0 2
     - 2.807
     - 1.084
   * - ``clk_tap_14``
     - tap
     - ``buf_16``
     - (827, 2058)
     - 2874
     - ``clk_trunk_4``
     - 6
     - 406
     - u_regs 156; u_frame 119; u_sharpness 116
     - 2.270
     - 0.856
   * - ``clk_gates_4``
     - tap
     - ``buf_8``
     - (1305, 2243)
     - 3537
     - ``clk_trunk_4``
     - 0
     - 54
     - u_bank0 52; 2
     - 1.494
     - 0.575
   * - ``clk_gates_3``
     - tap
     - ``buf_8``
     - (927, 2138)
     - 3053
     - ``clk_trunk_4``
     - 0
     - 216
     - u_tracker_x 89; u_scatter 49; u_bank0 45
     - 1.468
     - 0.557
   * - ``clk_trunk_5``
     - trunk
     - ``buf_16``
     - (1803, 2217)
     - 4008
     - ``clk_trunk_4``
     -
     -
     -
     - 1.520
     - 0.595
   * - ``clk_srams_23``
     - tap
     - ``buf_8``
     - (2206, 2217)
     - 4412
     - ``clk_trunk_5``
     - 7
     - 2
     - u_bank1 2
     - 2.774
     - 1.076
   * - ``clk_tap_18``
     - tap
     - ``buf_16``
     - (1810, 2217)
     - 4016
     - ``clk_trunk_5``
     - 6
     - 19
     - u_frame 12; u_bank1 4; u_bank0 3
     - 2.661
     - 1.020
   * - ``clk_gates_2``
     - tap
     - ``buf_8``
     - (1823, 2270)
     - 4081
     - ``clk_trunk_5``
     - 0
     - 67
     - u_bank1 40; u_bank0 27
     - 1.731
     - 0.680
   * - ``clk_gates_1``
     - tap
     - ``buf_8``
     - (1745, 2202)
     - 3935
     - ``clk_trunk_5``
     - 0
     - 218
     - u_bank1 121; u_bank0 89; 8
     - 1.723
     - 0.675
   * - ``clk_trunk_6``
     - trunk
     - ``buf_16``
     - (2774, 2217)
     - 4979
     - ``clk_trunk_5``
     -
     -
     -
     - 1.766
     - 0.705
   * - ``clk_srams_20``
     - tap
     - ``buf_8``
     - (2763, 2795)
     - 5546
     - ``clk_trunk_6``
     - 6
     - 1
     - u_sharpness 1
     - 2.755
     - 1.090
   * - ``clk_tap_13``
     - tap
     - ``buf_16``
     - (2702, 2304)
     - 4994
     - ``clk_trunk_6``
     - 4
     - 73
     - u_readout 44; u_sharpness 29
     - 2.421
     - 0.964
   * - ``clk_gates_5``
     - tap
     - ``buf_8``
     - (2586, 2141)
     - 4716
     - ``clk_trunk_6``
     - 0
     - 496
     - u_readout 350; u_sharpness 84; u_bank1 52
     - 1.954
     - 0.782
   * - ``clk_trunk_7``
     - trunk
     - ``buf_16``
     - (1805, 747)
     - 2540
     - ``clk_trunk_2``
     -
     -
     -
     - 1.002
     - 0.386
   * - ``clk_srams_21``
     - tap
     - ``buf_8``
     - (2206, 746)
     - 2941
     - ``clk_trunk_7``
     - 7
     - 2
     - u_bank3 2
     - 2.778
     - 1.086
   * - ``clk_tap_19``
     - tap
     - ``buf_16``
     - (1794, 762)
     - 2545
     - ``clk_trunk_7``
     - 8
     - 8
     - u_bank3 4; u_bank2 4
     - 2.815
     - 1.080
   * - ``clk_gates_7``
     - tap
     - ``buf_8``
     - (1828, 803)
     - 2619
     - ``clk_trunk_7``
     - 0
     - 79
     - u_bank3 45; u_bank2 32; 2
     - 1.217
     - 0.475
   * - ``clk_gates_6``
     - tap
     - ``buf_8``
     - (1776, 735)
     - 2499
     - ``clk_trunk_7``
     - 0
     - 262
     - u_bank3 149; u_bank2 108; 5
     - 1.205
     - 0.466
   * - ``clk_trunk_8``
     - trunk
     - ``buf_16``
     - (2774, 747)
     - 3509
     - ``clk_trunk_7``
     -
     -
     -
     - 1.266
     - 0.510
   * - ``clk_tap_17``
     - tap
     - ``buf_16``
     - (2777, 1007)
     - 3773
     - ``clk_trunk_8``
     - 6
     - 9
     - 6; u_readout 3
     - 2.784
     - 1.099
   * - ``clk_pixel``
     - tap
     - ``buf_16``
     - (2850, 1393)
     - 4231
     - ``clk_trunk_8``
     - 5
     - 15
     - u_readout 13; 2
     - 2.598
     - 1.033
   * - ``clk_gates_9``
     - tap
     - ``buf_8``
     - (2329, 796)
     - 3113
     - ``clk_trunk_8``
     - 0
     - 19
     - u_bank3 19
     - 1.484
     - 0.601

.. End of the generated tables.
