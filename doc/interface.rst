===================
nefyn-lsr interface
===================

nefyn-lsr connects to an ADC and to the host. The three-channel ADC is clocked
by ``adc_clk`` and returns its samples with a data clock, ``adc_dco``. The
host reads finished frames from the pixel bus, which carries 10-bit pixels with
a frame valid, a line valid and a forwarded pixel clock. The host also sets the
chip up, and reads its status, through an SPI target port with an interrupt.
This document specifies what you see at the ports and registers, fully enough
to verify the chip from it. The arithmetic of the pixel values is given in
*nefyn-lsr plan*, section Sample arithmetic.


Ports
=====

All signal pads are 3.3 V CMOS. The pad cells are the kit's, named here
without their ``sg13g2_`` prefix.

.. list-table::
   :header-rows: 1
   :widths: 14 6 7 18 8 47

   * - Port
     - Dir
     - Width
     - Pad cell
     - Side
     - Function
   * - ``clk``
     - in
     - 1
     - ``IOPadIn``
     - W
     - Core clock, 85 MHz.
   * - ``rst_n``
     - in
     - 1
     - ``IOPadIn``
     - S
     - Reset, active low, asynchronous.
   * - ``adc_pd``
     - in
     - 12
     - ``IOPadIn``
     - W
     - Photodetector sample, unsigned. In scan shift, bit i (0 to 3) is the
       scan-in of chain i.
   * - ``adc_px``, ``adc_py``
     - in
     - 12 each
     - ``IOPadIn``
     - W, S, N
     - X and Y mirror position samples, unsigned (offset binary).
   * - ``adc_dco``
     - in
     - 1
     - ``IOPadIn``
     - W
     - ADC data clock. Its rising edge captures the 36 ADC inputs.
   * - ``adc_clk``
     - out
     - 1
     - ``IOPadOut16mA``
     - W
     - ADC sample clock, ``clk`` / 2.
   * - ``pix_data``
     - out
     - 10
     - ``IOPadOut30mA``
     - E
     - Pixel value. In scan shift, bit i (0 to 3) is the scan-out of chain
       i.
   * - ``pix_fv``
     - out
     - 1
     - ``IOPadOut30mA``
     - E
     - Frame valid.
   * - ``pix_lv``
     - out
     - 1
     - ``IOPadOut30mA``
     - E
     - Line valid.
   * - ``pix_clk``
     - out
     - 1
     - ``IOPadOut30mA``
     - E
     - Forwarded pixel clock, ``clk`` / 2. The host samples at its rising edge.
   * - ``spi_sck``
     - in
     - 1
     - ``IOPadIn``
     - N
     - SPI clock, mode 0, 10 MHz at most.
   * - ``spi_cs_n``
     - in
     - 1
     - ``IOPadIn``
     - N
     - SPI chip select, active low.
   * - ``spi_mosi``
     - in
     - 1
     - ``IOPadIn``
     - N
     - SPI data to the chip.
   * - ``spi_miso``
     - out
     - 1
     - ``IOPadOut16mA``
     - N
     - SPI data to the host. Driven 0 while ``spi_cs_n`` is high.
   * - ``irq``
     - out
     - 1
     - ``IOPadOut16mA``
     - N
     - Interrupt, active high level.
   * - ``scan_en``
     - in
     - 1
     - ``IOPadIn``
     - N
     - Scan shift enable. Must be 0 in operation.
   * - ``test_mode``
     - in
     - 1
     - ``IOPadIn``
     - N
     - Test mode. Must be 0 in operation.

The 20 supply pads (6 ``VDD``, 6 ``VSS``, 4 ``IOVDD``, 4 ``IOVSS``) have no
ports.


ADC port
========

``adc_clk`` is ``clk`` / 2 (23.53 ns) with a 50% duty cycle, driven by the
register that also marks the sample slots. The ADC returns ``adc_dco`` and the
three samples. The chip captures ``adc_pd``, ``adc_px`` and ``adc_py`` together
at each rising edge of ``adc_dco`` into a 4-entry FIFO.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Requirement
   * - ``adc_dco``
     - One rising edge for each ``adc_clk`` cycle. Its delay from ``adc_clk``
       may drift slowly by less than one ``clk`` period (11.7 ns) peak to
       peak, and two successive rising edges are 23.53 ns apart within
       0.5 ns (cycle-to-cycle jitter). The phase to ``clk`` is free.
   * - data after the ``adc_dco`` rising edge at the pins
     - 1 ns at least, 9 ns at most. The next rising edge captures it, which
       leaves a 14.0 ns setup window after the jitter.

The read side loads one entry in each sample slot in which one is visible
(*nefyn-lsr plan*, section Latency). Under the rule for ``adc_dco`` above, at
most one entry stands in the FIFO, and a sample's last deposit is written
within 11 ``clk`` cycles of the ``adc_dco`` edge that captured it.

No sample is written while the FIFO is in reset. The FIFO reset is active
during ``rst_n``, a soft reset, the start-up clear, while
``CONTROL.capture_enable`` is 0, and for an overrun restart. A source asserts
the FIFO reset at the ``clk`` edge after the one at which it arises (T + 1 for
a ``CONTROL`` write taken at edge T), so a sample whose event edge is T + 1 is
still loaded. The reset is held for at least 4 ``clk`` cycles from the edge at
which it asserts. The read side is released 4 edges after the reset asserts, or
one edge after the last source ends if that is later. The write side accepts
samples from the third rising edge of ``adc_dco`` after the read side is
released, or the fourth when the release falls close to an ``adc_dco`` edge.

An overrun is detected in a sample slot in which the read side sees three or
more entries. No sample is loaded in that slot. ``STATUS.overrun`` is set, and
the FIFO reset restarts capture, which drops every entry then in the FIFO. With
k the ``clk`` edge that ends the overrun slot, ``STATUS.overrun`` is set and
the FIFO reset asserts at k + 1, and the read side is released at k + 5 unless
another source still holds it. A missing ``adc_dco`` edge only leaves a bubble.
Samples that the FIFO drops or does not take are absent. The frame goes on with
the next sample that arrives, because frames are counted in samples.


Pixel port
==========

``pix_clk`` is ``clk`` / 2 (23.53 ns) with a 50% duty cycle. ``pix_data``,
``pix_fv`` and ``pix_lv`` change only at the ``clk`` edge at which ``pix_clk``
falls, and the host samples them at the rising edge of ``pix_clk``.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - output delay budget to ``pix_clk`` rising at the pins
     - 10 ns maximum (host setup and board), -2 ns minimum (host hold of 2 ns)
   * - load on each pixel pin
     - 10 pF

Frames are sent in raster order, line y = 0 first and pixel x = 0 first in each
line. A frame is made of 128 lines of 132 pixel clocks each.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Part
     - ``pix_clk`` cycles
   * - active pixels of a line, ``pix_lv`` = 1
     - 128
   * - blanking after each line, ``pix_lv`` = 0
     - 4
   * - ``pix_fv`` = 1, from the first pixel of line 0 to the last pixel of
       line 127, blanking between lines included
     - 16,892
   * - one frame's readout (33,792 ``clk`` cycles)
     - 16,896
   * - ``pix_fv`` = 0 between frames, at the minimum frame length
     - 516 at least

``pix_data`` is 0 whenever ``pix_lv`` is 0. A pixel that took no sample reads
0. The first pixel of a frame reaches ``pix_data`` at the 21st ``clk`` edge
after the edge at which that frame's ``STATUS.frame_done`` is set.
``pix_clk`` and the sample slots come from one divider, so ``pix_clk`` rises
at every frame-done edge, and neither a soft reset, capture enable nor the
``adc_dco`` timing changes that. ``pix_clk`` runs whenever the chip is out
of ``rst_n`` reset, also between frames and during a soft reset.


SPI port
========

The port is an SPI mode 0 target. ``spi_sck`` idles low, and ``spi_cs_n`` falls
while ``spi_sck`` is low. The chip samples ``spi_mosi`` at rising edges and
changes ``spi_miso`` after falling edges. Bits are sent MSB first. The first
byte holds the direction in bit 7 (1 for a write, 0 for a read) and the
register address in bits 6:0. Registers are 32 bits wide.

In the tables, edge k is the k-th rising edge of ``spi_sck`` after
``spi_cs_n`` falls, counted from 1.

Write frame, 40 edges:

.. list-table::
   :header-rows: 1
   :widths: 18 26 10 46

   * - Edge
     - ``spi_mosi``
     - ``spi_miso``
     - Action
   * - 1
     - 1
     - 0
     -
   * - 2 to 8
     - address bits 6 to 0
     - 0
     -
   * - 9 to 40
     - data bits 31 to 0
     - 0
     - At edge 40 the holding registers load and the request toggles. The
       write is committed.
   * - 41 and later
     - ignored
     - 0
     -

Read frame, 48 edges:

.. list-table::
   :header-rows: 1
   :widths: 18 26 22 34

   * - Edge
     - ``spi_mosi``
     - ``spi_miso``
     - Action
   * - 1
     - 0
     - 0
     -
   * - 2 to 8
     - address bits 6 to 0
     - 0
     - At edge 8 the request toggles.
   * - 9 to 16
     - ignored (turnaround)
     - 0
     - The ``clk`` side takes the register value at the third ``clk`` edge
       after edge 8, or the fourth when edge 8 falls close to a ``clk`` edge,
       and toggles the acknowledge. At edge 16 the shift register loads the
       read data.
   * - 17 to 48
     - ignored
     - data bits 31 to 0, sampled by the host at these edges
     - The falling edge after edge 16 + k drives bit 31 - k.
   * - 49 and later
     - ignored
     - 0
     -

``spi_miso`` comes from a register clocked on the falling edge of ``spi_sck``.
It is 0 while ``spi_cs_n`` is high, during the command and the turnaround, and
after bit 0. The acknowledge reaches the ``spi_sck`` side through a two-flop
synchronizer clocked by ``spi_sck``. If it has not passed both flops before
edge 16, the shift register loads 0 and ``STATUS.spi_late`` is set at the third
``clk`` edge after edge 16, or the fourth when edge 16 falls close to a ``clk``
edge. At 10 MHz the ``clk`` side has about 600 ns from edge 8 to edge 14, at
which the first flop must take the acknowledge, far more than the three ``clk``
cycles it needs. A late read therefore means that ``clk`` was stopped or
``spi_sck`` ran too fast.

A write frame with fewer than 40 edges writes nothing. A read frame cut short
after edge 8 still reads the register, which has no effect because no register
changes when it is read. The register file takes a committed write at the third
``clk`` edge after edge 40, or the fourth when edge 40 falls close to a ``clk``
edge. Writes take effect in the order of their frames, and a read frame after a
write frame returns the written value, provided that ``clk`` runs at two thirds
of the ``spi_sck`` rate or faster while frames are sent (6.7 MHz at a 10 MHz
``spi_sck``). The ``clk`` side must take each request before the next frame's
edge 8, and for a read the acknowledge must reach the first synchronizer flop
by edge 14, so four ``clk`` edges must fit into six ``spi_sck`` periods.
``clk`` may stop or slow down between frames once it has run four edges after
the last frame's request. Below the limit a read can be late, returning 0 with
``STATUS.spi_late`` set, and a write can be lost without a flag.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Timing at the pins
     - Value
   * - ``spi_sck`` period
     - 100 ns at least
   * - ``spi_mosi`` and ``spi_cs_n`` after the ``spi_sck`` falling edge on
       which the host changes them
     - 0 ns to 40 ns
   * - ``spi_miso`` to the next rising edge, for the board and the host
     - 40 ns
   * - ``spi_cs_n`` falling, and ``rst_n`` rising, to the first rising edge
     - 50 ns at least

``spi_cs_n`` must stay high for 100 ns between frames (see Resets).


Registers
=========

Addresses are 7 bits and registers are 32 bits. Unused addresses read 0 and
ignore writes, as do read-only (RO) registers. Reserved bits read 0. No
register changes when it is read.

.. list-table::
   :header-rows: 1
   :widths: 8 17 13 47 15

   * - Addr
     - Name
     - Access
     - Fields
     - Reset
   * - 0x00
     - ``ID``
     - RO
     - [31:8] part code 0x4C5352, [7:0] revision code: 0x4C535204 from
       release 1.3, 0x4C535203 in release 1.2, 0x4C535202 in release 1.1,
       0x4C535201 in release 1.0
     - 0x4C535204
   * - 0x01
     - ``CONTROL``
     - RW
     - [0] capture_enable, [1] soft_reset (write 1 starts a soft reset, reads
       0), [2] dither_enable
     - 0
   * - 0x02
     - ``STATUS``
     - W1C, RO
     - [0] frame_done (W1C), [1] overrun (W1C), [2] spi_late (W1C),
       [3] readout_done (W1C, from release 1.1), [8] clear_busy (RO),
       [9] filling_buffer (RO)
     - 0
   * - 0x03
     - ``IRQ_ENABLE``
     - RW
     - [0] frame_done, [1] overrun, [2] readout_done (from release 1.1)
     - 0
   * - 0x04
     - ``FRAME_LENGTH``
     - RW
     - [23:0] frame length in samples
     - 786432
   * - 0x05
     - ``FRAME_SAMPLES``
     - RO
     - [23:0] samples in the last completed frame
     - 0
   * - 0x06
     - ``FRAME_COUNT``
     - RO
     - [15:0] frames completed since the datapath reset, wrapping
     - 0
   * - 0x08
     - ``X_INCREMENT``
     - RW
     - [31:0] X phase increment per sample
     - 0x00400000
   * - 0x09
     - ``Y_INCREMENT``
     - RW
     - [31:0] Y phase increment per sample
     - 0x003E0000
   * - 0x0A
     - ``X_GAINS``
     - RW
     - [3:0] lp_shift, [15:8] kp, [23:16] ki
     - 0x00010804
   * - 0x0B
     - ``Y_GAINS``
     - RW
     - as ``X_GAINS``
     - 0x00010804
   * - 0x0C
     - ``X_OFFSET``
     - RW, hardware updates
     - [15:0] X phase offset, signed
     - 0
   * - 0x0D
     - ``Y_OFFSET``
     - RW, hardware updates
     - [15:0] Y phase offset, signed
     - 0
   * - 0x0E
     - ``DITHER``
     - RW
     - [15:0] amplitude, [31:16] step
     - 0x00400100
   * - 0x10
     - ``ENERGY_LOW``
     - RO
     - [31:0] energy bits 31:0 of the last completed readout
     - 0
   * - 0x11
     - ``ENERGY_HIGH``
     - RO
     - [3:0] energy bits 35:32
     - 0

Notes on the fields:

* ``ID[7:0]`` is the revision code. From release 1.2 each of its bits is set
  by the wiring of a revision cell, so a later revision that changes only
  metal and via masks also changes this code. Release 1.2 reads 0x03,
  release 1.3 reads 0x04, and each later revision reads the next value. ``ID[31:8]`` stays 0x4C5352.
* ``CONTROL.capture_enable`` is 0 after ``rst_n``, so the chip takes no sample
  until you set it. Set ``FRAME_LENGTH``, the increments, gains and offsets
  first.
* ``STATUS.clear_busy`` is 1 from a reset until the start-up clear ends, the
  16 cycles of a soft reset included, so ``STATUS`` reads 0x00000100 right
  after ``rst_n`` and after a soft reset.
  ``STATUS.filling_buffer`` gives the buffer that the current frame fills. It
  flips at the swap edge.
* ``FRAME_LENGTH`` below 17408 acts as 17408. It is latched at the first sample
  of each frame, so a write takes effect with the next frame to start.
* The increments, gains and offsets take effect at the first event edge after
  the write. The sample that each value first reaches is given in *nefyn-lsr
  plan*, sections Axis tracker and Sharpness and dither.
* With ``CONTROL.dither_enable`` set, the chip adds the dither amplitude to the
  offsets for alternate frames and steps ``X_OFFSET`` and ``Y_OFFSET`` itself,
  as given in *nefyn-lsr plan*, section Sharpness and dither. The first update
  after you set ``dither_enable`` can compare two frames taken without dither.
* ``FRAME_SAMPLES`` and ``FRAME_COUNT`` are latched at frame done.
  ``ENERGY_LOW`` and ``ENERGY_HIGH`` are latched together at the end of each
  readout, 33,808 ``clk`` cycles after that frame's frame done. If
  you read both soon after the frame-done interrupt, they belong to the same
  frame.
* ``STATUS.readout_done`` (from release 1.1) is set at the ``clk`` edge at
  which ``ENERGY_LOW`` and ``ENERGY_HIGH`` take the energy of a finished
  readout, the same edge as above: 33,808 edges after the edge at which that
  frame's ``STATUS.frame_done`` is set. Once it is 1, both registers hold that
  frame's energy, unless a soft reset clears them, until the next readout ends,
  which is at least 34,816 cycles later. A readout that a soft reset or
  ``rst_n`` cuts short does not set it. Like the other W1C bits, a write of 1
  to bit 3 clears it, a write of 0 leaves it, and a set in the same cycle as
  the clearing write wins. Release 1.0 reads 0 in bit 3 of ``STATUS`` and of
  ``IRQ_ENABLE``, and ignores a write to them, so host firmware can tell the
  releases apart by ``ID``.
* ``FRAME_SAMPLES``, ``FRAME_COUNT``, ``ENERGY_LOW`` and ``ENERGY_HIGH``
  describe the datapath's frames and read 0 after a soft reset, which also
  clears the dither history. All other registers keep their values through a
  soft reset.
* A read takes the register's value at one ``clk`` edge (see SPI port). When a
  hardware update falls near that edge, the read returns the whole old value or
  the whole new one.

``irq`` is a registered output::

    irq = (STATUS.frame_done   & IRQ_ENABLE[0])
        | (STATUS.overrun      & IRQ_ENABLE[1])
        | (STATUS.readout_done & IRQ_ENABLE[2])      from release 1.1

It rises one ``clk`` cycle after a status bit is set with its enable on, or
after the enable is written 1 with the status bit set. It falls one cycle
after the last set bit that it follows is cleared or its enable is written 0,
and stays 1 while any other enabled bit is set. ``STATUS.spi_late`` does not
drive ``irq``.


Resets
======

Each reset is described alone below. Where several are active, each does its
part and the longest clearing time applies.

.. list-table::
   :header-rows: 1
   :widths: 13 29 22 13 23

   * - Reset
     - Resets
     - Keeps
     - Minimum length
     - After release
   * - ``rst_n`` low
     - All flip-flops, asynchronously: the ``clk`` datapath, the register file,
       the FIFO on both sides, the SPI target and handshake. ``adc_clk`` and
       ``pix_clk`` stop low.
     - SRAM contents, which the start-up clear then zeroes.
     - 4 ``clk`` cycles (47 ns), with ``clk`` running
     - Start-up clear, then capture, as in the first table below.
   * - soft reset (``CONTROL.soft_reset`` written 1)
     - The ``clk`` datapath: FIFO, sample register, trackers, address
       generator, scatter, bank pipelines, frame control, readout, and
       sharpness with the dither history.
     - The register file (except the four values named under Registers), the
       SPI target and handshake, ``slot_phase`` with ``adc_clk``, and the
       ``pix_clk`` divider.
     - 16 ``clk`` cycles, timed by the chip
     - Start-up clear, then capture, as in the second table below.
   * - capture disabled (``CONTROL.capture_enable`` = 0)
     - The FIFO on both sides. Its entries are dropped.
     - Everything else, the sample register included. The trackers, the
       address pipeline and the frame counter pause, since they advance per
       sample.
     - stretched by the chip, as given under ADC port
     - The FIFO restarts as given under ADC port.
   * - ``spi_cs_n`` high
     - The SPI bit counter and shift register, asynchronously. ``spi_miso``
       is 0.
     - The request and acknowledge toggles and the holding registers.
     - 100 ns between frames
     - Released by ``spi_cs_n`` falling, with no synchronizer.

After ``rst_n`` rises, with edge 1 the first ``clk`` edge after the rise, the
chip goes through these steps. Each comes one edge later when the reset
synchronizer resolves late.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - ``clk`` edge
     - Event
   * - 2
     - The reset synchronizer releases the register file, ``slot_phase``,
       ``adc_clk`` and ``pix_clk``. ``slot_phase``, ``adc_clk`` and
       ``pix_clk`` first rise at edge 3, and ``adc_clk`` is low in each
       sample slot.
   * - 3
     - The datapath leaves reset and requests the start-up clear.
   * - 5 to 2052
     - Frame control writes words 0 to 2047 of all eight frame-buffer macros.
   * - 2052
     - ``STATUS.clear_busy`` falls.
   * - 2053
     - The FIFO read side is released if ``CONTROL.capture_enable`` is 1. The
       write side follows two ``adc_dco`` edges later.

A soft reset follows the same steps from the ``clk`` edge W at which the
register file takes the ``CONTROL`` write:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - ``clk`` edge
     - Event
   * - W + 1
     - The datapath and the FIFO enter reset, and ``STATUS.clear_busy``
       rises. The pixel bus is idle from this edge if ``pix_clk`` falls at
       it.
   * - W + 2
     - Otherwise the pixel bus is idle from this edge (from release 1.3).
   * - W + 17
     - The datapath leaves reset after 16 cycles and requests the start-up
       clear.
   * - W + 19 to W + 2066
     - Frame control writes words 0 to 2047 of all eight frame-buffer macros.
   * - W + 2066
     - ``STATUS.clear_busy`` falls.
   * - W + 2067
     - The FIFO read side is released if ``CONTROL.capture_enable`` is 1.

A second soft reset written while one or its start-up clear is running restarts
the 16 cycles and the clear. The overrun restart resets the FIFO like capture
disabled. In ``test_mode`` only ``rst_n`` acts. Soft reset, capture disable and
``spi_cs_n`` are gated off, and the reset synchronizers are bypassed.

No port accepts a transfer while the logic behind it is in reset:

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Port
     - In reset
     - First transfer after
   * - ADC
     - Samples are dropped while the FIFO reset is active.
     - As given under ADC port.
   * - SPI
     - The host keeps ``spi_cs_n`` high and ``spi_sck`` low while ``rst_n`` is
       low and as it rises, because the handshake toggles and holding
       registers take the pad ``rst_n`` without a synchronizer. A soft reset
       does not touch the port.
     - ``spi_cs_n`` may fall as soon as ``rst_n`` has risen. A write committed
       in that frame takes effect.
   * - pixel bus
     - Idle during ``rst_n`` and a soft reset, with ``pix_fv``, ``pix_lv``
       and ``pix_data`` at 0. A frame being sent stops at once: ``rst_n``
       clears the bus asynchronously, and a soft reset at the first ``clk``
       edge from W + 1 at which ``pix_clk`` falls, W + 1 or W + 2 (from
       release 1.3; releases 1.0 to 1.2 clear it at W + 1).
     - The readout of the first frame completed after the reset.
   * - ``irq``
     - 0 during ``rst_n``, with every ``STATUS`` W1C bit and ``IRQ_ENABLE``.
       A soft reset leaves ``STATUS`` and ``irq`` as they are,
       ``STATUS.readout_done`` included.
     - Follows ``STATUS`` and ``IRQ_ENABLE``.


Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - A deposit at R3 and the forwarding register of its bank
     - When valid, buffer, word and half match the previous deposit of the
       bank, the forwarded value is the old value and both deposits count.
       When bubbles put the two deposits further apart, the forwarding
       register still equals the written half, so the outcome is the same.
   * - Two deposits to one word, same half
     - They come from different samples, because a sample gives each bank one
       deposit. The second adds to the first's result, by forwarding or by
       reading after the first's write.
   * - Two deposits to one word, other half
     - Each writes only its half under the bit mask, so both count. The
       stale other half that the second deposit reads is not written back.
   * - A deposit to a saturated pixel
     - The deposit is dropped, and a later deposit sees the unchanged pixel.
   * - A drain read and its clearing write
     - The read returns the frame's value, and the clearing write follows it
       two cycles later on the same word. No deposit can reach that macro
       until the buffer fills again, after the drain has ended.
   * - A deposit write and a clearing write in the same cycle
     - They go to the two different macros of a bank, each with its own write
       data and mask, so both act.
   * - The buffer swap with deposits in flight
     - Each deposit carries its buffer bit and is written to that buffer's macro.
       The last deposits of the old frame are written by E\ :sub:`n` + 4 of its
       last sample, and the drain starts at frame done, E\ :sub:`n` + 8. The
       forwarding compare includes the buffer bit, so the new frame's first
       deposit to the same pixel reads the cleared word of its buffer.
   * - A deposit and the readout on one macro
     - They cannot meet. The filling and draining macros are distinct, and the
       drain of a buffer ends before it fills again.
   * - Line buffer read and write
     - They fall in different cycles (*nefyn-lsr plan*, section Sharpness and
       dither).
   * - SPI write to a W1C bit and its hardware set in the same cycle
     - The set wins and the bit stays 1, so no event is lost. This holds for
       ``STATUS.readout_done`` as for the other W1C bits: a clearing write
       taken at the edge at which ``ENERGY_LOW`` and ``ENERGY_HIGH`` are
       latched leaves the bit 1, and ``irq`` with it when enabled.
   * - A soft reset during a readout (from release 1.1)
     - The readout stops at once and ``ENERGY_LOW`` and ``ENERGY_HIGH`` read
       0 from the edge W + 1, but ``STATUS.readout_done`` is not set, since
       no readout finished. A ``STATUS.readout_done`` already set stays 1,
       and ``irq`` stays as it is, as for the other ``STATUS`` bits. The bit
       is next set at the end of the readout of the first frame completed
       after the reset. Where W + 1 is a frame-done edge,
       ``STATUS.frame_done`` is set, ``FRAME_SAMPLES`` and ``FRAME_COUNT``
       read 0, and that frame is not read out. Where W + 1 is the edge at
       which a readout ends, ``STATUS.readout_done`` is set and
       ``ENERGY_LOW`` and ``ENERGY_HIGH`` read 0.
   * - ``rst_n`` during a readout (from release 1.1)
     - The readout stops and ``STATUS.readout_done`` and ``IRQ_ENABLE`` are
       0 while ``rst_n`` is low and after it. The bit is next set at the end
       of the readout of the first frame completed after the reset.
   * - An SPI access in the first cycle after a reset ends
     - After ``rst_n``, the register file leaves reset at edge 2 (see
       Resets). No transfer starts before ``rst_n`` rises, so the first
       request reaches the register file no earlier than the third ``clk``
       edge after ``spi_sck`` edge 8 of the first frame, some 70 edges after
       the rise at 10 MHz. It acts as any later one: a read of ``STATUS``
       returns ``readout_done`` = 0 and ``clear_busy`` = 1 during the
       start-up clear, and a write to ``STATUS`` or ``IRQ_ENABLE`` takes
       effect at the edge that takes the request. A soft reset leaves the
       register file running. The next request comes from a new frame, so at
       10 MHz it is taken no earlier than about W + 77, during the start-up
       clear, and it acts as at any other time. A read returns
       ``STATUS.readout_done`` as it was before the reset, and a clearing
       write clears it, since no readout can end until the first frame
       completed after the reset has been read out.
   * - SPI write to ``X_OFFSET`` or ``Y_OFFSET`` and the dither update in the
       same cycle
     - The host write wins and the update is lost. In different cycles the
       later one acts on the result of the earlier.
   * - SPI write to ``FRAME_LENGTH`` at any time, also in the swap cycle
     - Acts from the next frame's first sample. The value latched at a swap is
       the one held in the cycle before the swap edge.
   * - SPI read and a hardware update of the same register
     - The order is free. The read returns the whole old or the whole new
       value.
   * - The start-up clear and the first sample
     - The FIFO is held in reset until the clear ends, so the first sample is
       written later. Samples 0 to 3 after a datapath reset make no deposit in
       any case.
   * - The start-up clear and the readout
     - The readout is idle during the clear. A soft reset during a readout
       ends that frame on the pixel bus at the first falling ``pix_clk`` edge
       from W + 1 (see Resets).
   * - An overrun and the sample slot that detects it
     - No sample is loaded in that slot, and the FIFO restarts empty.
   * - Capture disabled with deposits in flight
     - Deposits already loaded finish. The frame pauses and goes on with the
       next sample after capture is enabled again.


Test mode
=========

In operation ``test_mode`` and ``scan_en`` must be 0. With ``test_mode`` = 1,
``clk`` replaces ``adc_dco`` and ``spi_sck``, the reset synchronizers are
bypassed and only ``rst_n`` resets. ``scan_en`` = 1 shifts the four chains and
opens the clock gates. Scan shift runs at 20 MHz on ``clk``. Chain i shifts in
from ``adc_pd[i]`` and out on ``pix_data[i]``. The chain lengths are those of
the scanned netlist. After a scan test, apply ``rst_n`` before operation.
