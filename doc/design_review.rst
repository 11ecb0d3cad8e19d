=======================
nefyn-lsr design review
=======================

Before design work the plan was reviewed independently against the
requirements by working concrete cases through it: area and pin counts against
the floorplan, timing budgets across boundaries and corners, the clock and power
plans, and the design's hazards. A second review of the revised plan added rows
18 and 19, and the change to the bank pipeline added row 20. Each row gives a
fault that a case shows, its fix as now stated in *nefyn-lsr plan* and
*nefyn-lsr interface*, and the test or run that covers it. A later change to
the architecture is reviewed the same way.

Bench runs are named after their plusargs (``workload``, ``resets`` and so on).
The project's scripts and the ``signoff`` checks are named as in *nefyn-lsr
plan*, section Verification and sign-off.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 32 26

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The FIFO takes up to 4 edges, not 3, and one standing entry delays all
       later samples. With addresses computed after the sample arrives, the last
       write falls at edge 11, or 12 with a late synchronizer.
     - serious
     - The tracker phase runs four samples ahead, so addresses, weights and
       bank words wait in A4 and only the weighted value waits for the sample
       (see also row 20). A second standing entry is an overrun (status bit,
       ``irq``, FIFO restart).
     - ``make latency`` (``adc_dco`` phase sweep, one standing entry, a
       synchronizer late by one cycle), ``dco_sweep``
   * - 2
     - A reset released by a ``spi_sck`` synchronizer lets go two edges late,
       so the first command loses two bits. If ``spi_cs_n`` resets the request
       toggle, a committed write toggles it 0 to 1, ``spi_cs_n`` rises, the
       toggle returns to 0 and the ``clk`` side writes a second time.
     - serious
     - Bit counter and shift register are reset while ``spi_cs_n`` is high or
       the core is in reset, and released by ``spi_cs_n`` falling. Toggles and
       holding registers are reset by ``rst_n`` alone, and the host keeps
       ``spi_cs_n`` high during ``rst_n``.
     - ``spi`` (a write in the first cycle after ``rst_n``, ``spi_cs_n``
       rising one ``clk`` cycle after the last ``spi_sck`` edge),
       ``reset_cycles``
   * - 3
     - A soft reset clears the read pointer while the writer runs on, so the
       read side sees 7 entries and reads words as they are overwritten.
       Capture disable resets the Gray write pointer from 111 to 000 at once,
       so the synchronizer can see any value.
     - serious
     - One FIFO reset from ``rst_n``, soft reset, start-up clear, capture
       disabled and overrun, asserted on both sides, released on the read side
       first and on the write side through its ``adc_dco`` synchronizer.
     - ``reset_mix`` (soft reset and capture disable at each pointer value,
       whole frames against the model), ``reset_cycles``
   * - 4
     - Only the readout clears a buffer, so the first two frames after
       ``rst_n``, soft reset or scan hold random sums. A stale weight of 1000
       drops every full-weight deposit, and X values spread through pixels,
       energy and offsets into the addresses.
     - serious
     - After ``rst_n`` and soft reset, frame control writes zero to all 2048
       words of all eight macros before capture leaves reset.
     - ``signoff`` gatesim (random and all-ones starts, first frame against
       the model), four-state reset simulation, ``resets`` (soft reset during
       readout)
   * - 5
     - The last deposit of a frame (buffer A) and the first of the next
       (buffer B) hit one pixel. A compare on word and half alone adds A's
       sum (900,000, 220) into B's empty pixel.
     - serious
     - The forwarding compare includes the buffer bit.
     - ``make model`` (bank pipeline and swap), ``swap``
   * - 6
     - Capture disable and soft reset come from register flops on the chains.
       A 0 shifted through ``capture_enable`` clears the FIFO's 144 data flops
       in mid-shift, and in capture the same flop resets its neighbours.
     - serious
     - In ``test_mode`` all resets come from ``rst_n`` alone. Soft reset,
       capture disable and ``spi_cs_n`` are gated off.
     - scan shift simulation, ``signoff`` crossings and structure
   * - 7
     - At 52% the core side is 2,977.9 um, but the macro stack with its
       channels needs 4 x 626.7 + 2 x 180 + 40 + 80 = 2,986.8 um.
     - serious
     - Channels derived from the core side and the LEF sizes: bank channels
       175 um, south channel 75 um, west strip 995 um (stack 2,971.8 um).
     - floorplan check, ``signoff`` placement and macros
   * - 8
     - 11.765 ns less 10 ns, 0.35 ns and 0.43 ns of pad derate leaves 0.99 ns
       for the pixel bus. A scan-out mux (0.31 ns) and 0.6 ns of register skew
       leave 0.07 ns, and a 4 mA pad cannot drive 10 pF in time.
     - serious
     - 16 mA or 30 mA pads on all outputs, ``pix_clk`` in the middle of its
       group, data and ``pix_clk`` registers on one leaf buffer, chains ending
       at the output registers.
     - ``signoff`` slack (output setup in ``func`` at both corners) and
       clocks, insertion and skew script
   * - 9
     - ADC data at 1.0 + 0.16 ns against a clock through pad, test mux, two
       buffers, a gate and a leaf (1.63 ns derated) gives -0.36 ns of hold
       slack.
     - serious
     - ``adc_dco`` insertion within 1.05 ns at the slow corner, pad and mux
       included, and about 0.5 ns of delay cells on the 36 inputs.
     - ``signoff`` slack (hold on ``adc_p*`` at slow and fast), insertion and
       skew script
   * - 10
     - The north end of the east strip is 5.96 mm from the ``CLK`` pad. The
       plan's rates give 3.38 ns of insertion, 3.55 ns with the 5% derate.
     - serious
     - 0.5 ns for pad and root, a ``sg13g2_buf_16`` trunk about every
       millimetre on double-width wire (1.2 ns), gates at the taps and at most
       three leaf levels (1.2 ns), about 2.9 ns in all.
     - insertion and skew script, ``signoff`` clocks
   * - 11
     - An SPI read cannot return data within half a period after the last
       address bit, because of the handshake.
     - minor
     - Eight turnaround bits in the read frame.
     - ``spi``
   * - 12
     - The pixel output registers are clocked in each ``clk`` cycle, so the
       timer checks a launch at ``pix_clk`` rising against the -2 ns minimum.
     - minor
     - The registers load only at the ``clk`` edge at which ``pix_clk``
       falls. The constraint that says so carries a testbench assertion.
     - assertion in all bench runs, ``signoff`` slack (output hold)
   * - 13
     - Dropping a whole deposit at saturation was not stated as what is stored.
     - minor
     - Stated in the plan, section Bank accumulator.
     - ``saturation``
   * - 14
     - ``FRAME_LENGTH`` written mid-frame below the current count runs to
       counter wrap with an equality compare.
     - minor
     - Latched at the swap and compared with >=.
     - ``frame_length``
   * - 15
     - In scan shift ``pix_clk`` carries scan data, so scan-out timed against
       ``pix_clk`` is wrong.
     - minor
     - The shift constraints time the scan ports against ``clk``.
     - ``signoff`` sdc and slack in mode ``shift``
   * - 16
     - The SRAM read margin is about 1.5 ns at real slews with scan-flop setup,
       not 1.8 ns.
     - minor
     - Restated in the plan, section Budgets.
     - ``signoff`` slack (setup on ``A_DOUT`` paths, slow corner)
   * - 17
     - SRAM input hold needs 1.0 to 1.38 ns at the slow corner on about 1,100
       pins.
     - minor
     - Macro clock pins up to 0.4 ns early, and about one delay cell per pin
       counted in the cell budget.
     - ``signoff`` slack (hold at slow and fast), size
   * - 18
     - A pixel that takes no sample has no defined value (0 / 0). Near the
       frame edges or with a sparse scan, differences against such pixels can
       dominate the sharpness energy, so the dither steers toward coverage
       instead of focus.
     - serious
     - A pixel with weight 0 is output as 0, and any difference that
       touches such a pixel is left out of the energy.
     - ``edges``, ``dither``, reference model
   * - 19
     - In ``test_mode`` the ``adc_dco`` and ``spi_sck`` domains run on ``clk``.
       Mode ``func`` has ``test_mode`` = 0, and a shift mode that holds
       ``scan_en`` = 1 times only shift paths, so scan capture between the
       merged domains, and its hold, is timed in neither mode.
     - serious
     - Mode ``shift`` sets ``test_mode`` = 1 and leaves ``scan_en`` free, with
       no exception between the merged domains, so capture paths are timed at
       20 MHz and their hold is repaired at both corners.
     - ``signoff`` slack in mode ``shift``, slow and fast
   * - 20
     - One standing entry makes each later sample load one slot late, so R0
       loads at edge 5 or 6, not 4 or 5. With the read at R2 and the write at
       R5, the last write falls at edge 11, and at edge 12 (over 11 cycles)
       with a late synchronizer.
     - serious
     - The bank read is issued straight from A4 one edge after the sample
       loads, over an early read bus to each bank, so the write moves to R4
       and the worst case to edge 11 (*nefyn-lsr plan*, section Latency).
     - ``make latency``, ``dco_sweep``, ``make model`` (bank pipeline),
       ``swap``
   * - 21
     - With the trial rule the dither grows an offset when the plus frame has
       the higher energy. An offset error splits each edge into the two sweep
       directions' copies, which raises the energy, so on the dither run's
       scene (true offsets X +1500, Y -1500) the rule stepped X to -512 and
       Y to +768, away from alignment.
     - serious
     - The dither steps toward the lower energy (*nefyn-lsr plan*, section
       Sharpness and dither).
     - ``dither`` run, which now fails unless both offsets end nearer the
       true ones

ECO 2
=====

The plan of ECO 2, the spare cells and the revision code of release 1.2
(*nefyn-lsr plan*, section ECO 2), was reviewed the same way before its stage
was written, by a reviewer who had no part in it and read only the
requirements and the plan. Rows 22 to 26 are that review's findings. Rows 27
to 31 are faults of the same plan that a reading against the release 1.1
records and scripts showed, and row 32 came from the stage's first routing
trial.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 32 26

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 22
     - The reach of 300 um was derived from the rising edge of a NAND2
       (4.3 kOhm). The weakest edges of the stocked gates are up to
       13.8 kOhm (NOR3 rising), and the launching flip-flop's extra delay, the
       longer setup at a slow slew and the 5% derate were left out. Two
       300 um wires and a NOR3 add 1.52 ns against the +1.305 ns of the worst
       register path.
     - high
     - A spare gate other than an inverter or a NAND2 drives a wire over
       100 um only through a spare ``sg13g2_buf_4``, and each island holds two
       of them. The worst case then keeps about +0.48 ns over 300 um.
     - ``make spare-check`` (cells by type, largest distances)
   * - 23
     - The stage removes the old cone gates and some fill cells, and
       ``[frozen]`` placement fails on any removed start cell that is not
       excepted.
     - medium
     - The removed gates are listed under ``[frozen]`` except with the new
       cells. Fill is judged by the ``base_layers`` item.
     - ``signoff`` frozen on ECO 2
   * - 24
     - An island's tie-low cell holds 36 inputs, over the fanout limit of 8.
     - low
     - Constant pins never switch, and the timer leaves them out of the
       fanout check, so one tie pair an island stays. The plan states it.
     - ``signoff`` electrical on ECO 2
   * - 25
     - The reach was measured to an island's centre, but its cells spread
       over about 72 um of row, so a flip-flop at 300 um from the centre can
       be 334 um from a spare.
     - low
     - Islands cover every flip-flop within 270 um of a centre. The stage then
       measures the distance to the placed cells of each type and adds an
       island at any flip-flop still beyond 300 um, and the spare check
       measures the same on the finished database. The first finished
       database, without that step, had a flip-flop 327.2 um from an O21AI.
     - ``make spare-check``
   * - 26
     - The plan said that a compare by function would copy the cones of bits
       0 and 1. Between 0x02 and 0x03 only bit 0 differs.
     - low
     - Corrected: only bit 0's cone would be copied, and bits 1 to 7 left
       folded.
     - plan text
   * - 27
     - The cone step of ECO 1 names reused nets by the frozen synthesized
       netlist. Release 1.1's database holds ECO 1's renamed cells, and ECO
       1's resynthesized netlist numbers the register file's gates otherwise,
       so a reused net can be missing or another gate.
     - high
     - The cones are compared with a netlist written from release 1.1's
       database, and the stage stops when the driver of a reused net has
       another master in the database than in that netlist.
     - the stage's master check, ``signoff`` equiv on ECO 2
   * - 28
     - ``ID[7:0]`` goes from 0x02 to 0x03, so a compare by function copies
       only bit 0's cone and leaves the other bits folded. Release 1.2 would
       pass every check, and the next revision would find no cell to edit.
     - high
     - The revision cells are boundary cells of the cone step, so every
       register that reads ``ID[7:0]`` is rebuilt on its own cell.
     - ``make spare-check`` (each bit traced to its own revision cell),
       ``spare-check-fault-check`` (one revision cell removed)
   * - 29
     - Spare flip-flops outside the chains make the floorplan check and the
       scan netlist step count too few flip-flops, and a tied clock pin fails
       the clock tree check and the command's constrained check.
     - medium
     - Each spare flip-flop's clock goes on the nearest ``clk`` leaf with a
       load to spare. The floorplan check and the scan netlist step leave the
       spare flip-flops out by name, and the spare check holds them.
     - ``make check-floorplan-routed``, ``scan-shift`` and ``spare-check``
       on the ECO 2 database, ``signoff`` constrained and clocks
   * - 30
     - Removing every fill cell and filling again shifts the fill cells along
       each row after a new cell, so the base layers change far from the new
       cells.
     - medium
     - Only the fill cells under the new cells are removed, and the rest of
       their sites is filled again.
     - ``signoff`` frozen on ECO 2 (``base_layers`` tried)
   * - 31
     - ECO 1 destroyed the wires of 235 nets, and the frozen check counted
       619 rerouted, because the router also moves neighbours and clock
       trunks.
     - medium
     - The changed nets are routed in a separate session with every other
       net held as special wiring, and their wiring is copied back. A goal
       bounds the rerouted nets.
     - ``signoff`` frozen and goals on ECO 2
   * - 32
     - New cells placed in free sites under held Metal2 wires have no access
       to their pins. The first trial left 553 Metal2 shorts after three
       passes of the router. Once that was mended, the edited layout still
       had 60 spacing violations that the router had not seen, because the
       held wiring lacked the router's patches.
     - medium
     - A new cell takes only sites with no Metal2 wire above them or within
       one track, and the held wiring carries every patch. A held net that
       stays in a violation with a changed one is routed again in a further
       round and recorded.
     - the stage's DRC check of the edited layout, ``signoff`` drc and
       routing on ECO 2

ECO 3
=====

Rows 33 to 36 are faults of release 1.2 that cases worked through the
interface, the plan and the constraints showed after its layout. Release 1.3
mends them (*nefyn-lsr plan*, section ECO 3).

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 32 26

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 33
     - A soft reset clears the pixel bus at W + 1 whatever the ``pix_clk``
       phase, because the port registers take the datapath reset as their
       asynchronous reset. Where ``pix_clk`` rises at W + 1, the host samples
       a bus that changes at its own sampling edge, and the hold exception of
       row 12 is untrue. The assertion behind it was skipped for 64 cycles
       after each soft reset.
     - high
     - Only ``rst_n`` resets the port registers asynchronously. During a soft
       reset they load 0 at the edges at which ``pix_clk`` falls. The
       assertion runs in every cycle but those with ``rst_n`` low.
     - ``bus_reset`` (both phases), the port assertion in all bench runs,
       ``signoff`` slack (output hold)
   * - 34
     - After a pause in the samples between frames f-1 and f that outlasts
       frame f-1's readout, the dither update at the swap into f compares
       E(f-2) with E(f-1), because the unit keeps only the last two energies
       read out.
     - high
     - The outcome of each pair is taken while the last frame read out has
       an odd number and held while it has an even one.
     - ``dither_pause`` (pauses shorter and longer than a readout, X and Y)
   * - 35
     - ``spi_mosi`` and ``spi_cs_n`` were constrained from the rising edge of
       ``spi_sck``, so the timer gave 60 ns of setup where the interface
       leaves 10 ns at 10 MHz, and checked hold, recovery and removal against
       an edge at which the host never changes them.
     - medium
     - The input delays are set against the falling edge.
     - ``signoff`` slack in mode ``func`` at every corner
   * - 36
     - The interface allowed 11.7 ns of peak-to-peak variation of
       ``adc_dco`` and claimed a 14.5 ns setup window, while the timer saw a
       clean clock. Two edges 11.83 ns apart leave 2.83 ns of setup at the
       pins.
     - medium
     - The 11.7 ns are a slow drift of the delay from ``adc_clk``, and the
       cycle-to-cycle jitter is at most 0.5 ns, which the constraints add to
       the setup uncertainty of ``adc_dco``. The window is 14.0 ns.
     - ``signoff`` slack on ``adc_p*`` in mode ``func``
