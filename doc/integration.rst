===========================
nefyn-lsr integration notes
===========================

nefyn-lsr sits in the probe base unit between a three-channel 12-bit ADC and
the host. It clocks the ADC, takes its samples, and sends reconstructed
128 x 128 frames to the host on a parallel pixel bus. The host sets it up and
reads its status over SPI. The chip comes in an 80-pin QFP whose pinout is kept
from the previous part. Ports, registers and port timing are specified in
*nefyn-lsr interface*, and the pad order on each side in *nefyn-lsr plan*,
section Pads. The hand-off pad list and bond diagram give the pin of each bit.


Pads
====

.. list-table::
   :header-rows: 1
   :widths: 10 45 15 15 15

   * - Side
     - Signals
     - Signal pads
     - Supply pads
     - Total
   * - West
     - ``clk``, ``adc_dco``, ``adc_clk``, 15 ADC data
     - 18
     - ``IOVDD``, ``IOVSS``
     - 20
   * - South
     - ``rst_n``, 17 ADC data
     - 18
     - ``VDD``, ``VSS``
     - 20
   * - North
     - 4 ADC data, SPI (4), ``irq``, ``scan_en``, ``test_mode``
     - 11
     - 3 ``VDD``, 3 ``VSS``, 1 ``IOVDD``, 2 ``IOVSS``
     - 20
   * - East
     - ``pix_data[9:0]``, ``pix_fv``, ``pix_lv``, ``pix_clk``
     - 13
     - 2 ``VDD``, 2 ``VSS``, 2 ``IOVDD``, 1 ``IOVSS``
     - 20

All signal pads are 3.3 V CMOS. The inputs have no pull resistors, so each
input must be driven or tied on the board. ``adc_clk``, ``spi_miso`` and
``irq`` use 16 mA pads, and the pixel bus uses 30 mA pads.


Supplies
========

.. list-table::
   :header-rows: 1

   * - Supply
     - Voltage
     - Pads
   * - ``VDD`` / ``VSS``
     - 1.2 V core
     - 6 / 6
   * - ``IOVDD`` / ``IOVSS``
     - 3.3 V pads
     - 4 / 4

The west side has no core supply pad, and the core ring carries its current
from the south and north pads. The static drop inside the chip is held to 3% of
1.2 V on each rail, so the board's drop at the ``VDD`` and ``VSS`` pins
comes on top of it.


Clock and reset
===============

``clk`` must run at 85 MHz at most (period 11.765 ns or longer) with a duty
cycle between 40% and 60%. Its jitter must stay well inside the 0.35 ns that
the timing keeps as setup uncertainty. The other clocks of the chip are either
derived from ``clk`` or come from the ADC and the host.

Hold ``rst_n`` low until both supplies are stable and ``clk`` runs, and then for
at least 4 more ``clk`` cycles (47 ns). ``rst_n`` may rise at any time, since
the chip synchronizes its release. After ``rst_n`` rises the chip clears its
frame buffers for about 24 us (``STATUS.clear_busy`` = 1). You can program the
registers during the clear, and capture begins once it has ended and
``CONTROL.capture_enable`` is set.

Tie ``scan_en`` and ``test_mode`` low on the board. They are used only on the
tester.


ADC
===

The ADC must be clocked by ``adc_clk`` (``clk`` / 2, 42.5 MHz) and must return
``adc_dco`` with one rising edge per ``adc_clk`` cycle, at a fixed delay and
with less than 11.7 ns of peak-to-peak variation. Its data must change between
1 ns and 9 ns after each ``adc_dco`` rising edge at the chip's pins, board delay
included. ``adc_clk`` stops low during ``rst_n`` and keeps running through a
soft reset. The ADC's first samples after ``rst_n`` are taken like any others.


SPI host
========

The host must follow these rules:

* Use SPI mode 0 at 10 MHz or slower, MSB first. A write frame is 40 clocks and
  a read frame 48 clocks, with 8 turnaround clocks before the data.
* Keep ``spi_cs_n`` high and ``spi_sck`` low while ``rst_n`` is low and as it
  rises. A frame may start as soon as ``rst_n`` has risen, with the first
  ``spi_sck`` rising edge at least 50 ns after both ``spi_cs_n`` falling and
  ``rst_n`` rising.
* Keep ``spi_sck`` low when ``spi_cs_n`` falls.
* Keep ``spi_cs_n`` high for at least 100 ns between frames.
* Drive ``spi_mosi`` and ``spi_cs_n`` so that they arrive within 40 ns of the
  ``spi_sck`` falling edge, and leave the chip 10 ns of each half period for
  ``spi_miso``.
* ``spi_miso`` is driven 0 while ``spi_cs_n`` is high and has no tri-state, so
  it cannot share a line with another target without a buffer on the board.
* Check ``STATUS.spi_late`` if a read returns 0 unexpectedly.

``irq`` is an active-high level. It stays high until the host clears the status
bit that set it.


Pixel bus
=========

``pix_data[9:0]``, ``pix_fv``, ``pix_lv`` and ``pix_clk`` each drive at most
10 pF. The data change when ``pix_clk`` falls, and the host samples at its
rising edge. The chip meets the host's window when the host needs at most
10 ns of setup and 2 ns of hold at the chip's pins, so any skew between the
``pix_clk`` trace and the data traces on the board comes out of the host's
setup and hold. Route ``pix_clk`` with the data and with matched length. The
loads on ``adc_clk``, ``spi_miso`` and ``irq`` are not budgeted by the timing,
and they should stay at or below the same 10 pF.


Trial estimates
===============

The pinout, the port timing and the register map are fixed. These figures are
estimates, or still open, until RTL freeze or the first routed run:

* the die size, about 3.70 mm square with a 2.978 mm core, which is fixed at
  RTL freeze from the synthesized cell area,
* the cell count after scan, clock tree and hold repair, and the power, on
  which the IR-drop estimate rests,
* the SRAM timing budgets, which rest on the kit's Liberty views of the
  macros.
