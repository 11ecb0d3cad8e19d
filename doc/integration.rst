===========================
nefyn-lsr integration notes
===========================

nefyn-lsr sits in the probe base unit between a three-channel 12-bit ADC and
the host. It clocks the ADC, takes its samples, and sends reconstructed
128 x 128 frames to the host on a parallel pixel bus. The host sets it up and
reads its status over SPI. The chip comes in an 80-pin QFP whose pinout is kept
from the previous part. Ports, registers and port timing are specified in
*nefyn-lsr interface*.


Pads
====

The table below is the pad list of the hand-off and gives the bond order. There
are 20 pads on each side. Positions count from the south corner on the west and
east sides and from the west corner on the north and south sides. The pads are
spread evenly along each side with I/O fillers in every gap, at a 147 um pitch
on the 3,656 um die. Supply pads are numbered as in their instance names
(``VDD`` 0 is ``u_pad_vdd_0``). *nefyn-lsr pad list* gives the package pins,
centre positions and drive strengths, with the bond diagram.

=====  ========  ===============  =======================
Side   Position  Pad              Cell
=====  ========  ===============  =======================
West   1         ``clk``          ``sg13g2_IOPadIn``
West   2         ``adc_dco``      ``sg13g2_IOPadIn``
West   3         ``adc_clk``      ``sg13g2_IOPadOut16mA``
West   4         ``IOVDD`` 0      ``sg13g2_IOPadIOVdd``
West   5         ``IOVSS`` 0      ``sg13g2_IOPadIOVss``
West   6         ``adc_pd[0]``    ``sg13g2_IOPadIn``
West   7         ``adc_pd[1]``    ``sg13g2_IOPadIn``
West   8         ``adc_pd[2]``    ``sg13g2_IOPadIn``
West   9         ``adc_pd[3]``    ``sg13g2_IOPadIn``
West   10        ``adc_pd[4]``    ``sg13g2_IOPadIn``
West   11        ``adc_pd[5]``    ``sg13g2_IOPadIn``
West   12        ``adc_pd[6]``    ``sg13g2_IOPadIn``
West   13        ``adc_pd[7]``    ``sg13g2_IOPadIn``
West   14        ``adc_pd[8]``    ``sg13g2_IOPadIn``
West   15        ``adc_pd[9]``    ``sg13g2_IOPadIn``
West   16        ``adc_pd[10]``   ``sg13g2_IOPadIn``
West   17        ``adc_pd[11]``   ``sg13g2_IOPadIn``
West   18        ``adc_px[0]``    ``sg13g2_IOPadIn``
West   19        ``adc_px[1]``    ``sg13g2_IOPadIn``
West   20        ``adc_px[2]``    ``sg13g2_IOPadIn``
South  1         ``rst_n``        ``sg13g2_IOPadIn``
South  2         ``VDD`` 0        ``sg13g2_IOPadVdd``
South  3         ``VSS`` 0        ``sg13g2_IOPadVss``
South  4         ``adc_px[3]``    ``sg13g2_IOPadIn``
South  5         ``adc_px[4]``    ``sg13g2_IOPadIn``
South  6         ``adc_px[5]``    ``sg13g2_IOPadIn``
South  7         ``adc_px[6]``    ``sg13g2_IOPadIn``
South  8         ``adc_px[7]``    ``sg13g2_IOPadIn``
South  9         ``adc_px[8]``    ``sg13g2_IOPadIn``
South  10        ``adc_px[9]``    ``sg13g2_IOPadIn``
South  11        ``adc_px[10]``   ``sg13g2_IOPadIn``
South  12        ``adc_px[11]``   ``sg13g2_IOPadIn``
South  13        ``adc_py[0]``    ``sg13g2_IOPadIn``
South  14        ``adc_py[1]``    ``sg13g2_IOPadIn``
South  15        ``adc_py[2]``    ``sg13g2_IOPadIn``
South  16        ``adc_py[3]``    ``sg13g2_IOPadIn``
South  17        ``adc_py[4]``    ``sg13g2_IOPadIn``
South  18        ``adc_py[5]``    ``sg13g2_IOPadIn``
South  19        ``adc_py[6]``    ``sg13g2_IOPadIn``
South  20        ``adc_py[7]``    ``sg13g2_IOPadIn``
North  1         ``adc_py[8]``    ``sg13g2_IOPadIn``
North  2         ``adc_py[9]``    ``sg13g2_IOPadIn``
North  3         ``adc_py[10]``   ``sg13g2_IOPadIn``
North  4         ``adc_py[11]``   ``sg13g2_IOPadIn``
North  5         ``spi_sck``      ``sg13g2_IOPadIn``
North  6         ``spi_cs_n``     ``sg13g2_IOPadIn``
North  7         ``spi_mosi``     ``sg13g2_IOPadIn``
North  8         ``spi_miso``     ``sg13g2_IOPadOut16mA``
North  9         ``irq``          ``sg13g2_IOPadOut16mA``
North  10        ``scan_en``      ``sg13g2_IOPadIn``
North  11        ``test_mode``    ``sg13g2_IOPadIn``
North  12        ``VDD`` 1        ``sg13g2_IOPadVdd``
North  13        ``VSS`` 1        ``sg13g2_IOPadVss``
North  14        ``IOVDD`` 1      ``sg13g2_IOPadIOVdd``
North  15        ``VDD`` 2        ``sg13g2_IOPadVdd``
North  16        ``VSS`` 2        ``sg13g2_IOPadVss``
North  17        ``IOVSS`` 1      ``sg13g2_IOPadIOVss``
North  18        ``VDD`` 3        ``sg13g2_IOPadVdd``
North  19        ``VSS`` 3        ``sg13g2_IOPadVss``
North  20        ``IOVSS`` 2      ``sg13g2_IOPadIOVss``
East   1         ``IOVDD`` 2      ``sg13g2_IOPadIOVdd``
East   2         ``pix_data[0]``  ``sg13g2_IOPadOut30mA``
East   3         ``pix_data[1]``  ``sg13g2_IOPadOut30mA``
East   4         ``VDD`` 4        ``sg13g2_IOPadVdd``
East   5         ``pix_data[2]``  ``sg13g2_IOPadOut30mA``
East   6         ``pix_data[3]``  ``sg13g2_IOPadOut30mA``
East   7         ``VSS`` 4        ``sg13g2_IOPadVss``
East   8         ``pix_data[4]``  ``sg13g2_IOPadOut30mA``
East   9         ``pix_fv``       ``sg13g2_IOPadOut30mA``
East   10        ``pix_clk``      ``sg13g2_IOPadOut30mA``
East   11        ``pix_lv``       ``sg13g2_IOPadOut30mA``
East   12        ``pix_data[5]``  ``sg13g2_IOPadOut30mA``
East   13        ``IOVSS`` 3      ``sg13g2_IOPadIOVss``
East   14        ``pix_data[6]``  ``sg13g2_IOPadOut30mA``
East   15        ``pix_data[7]``  ``sg13g2_IOPadOut30mA``
East   16        ``VDD`` 5        ``sg13g2_IOPadVdd``
East   17        ``pix_data[8]``  ``sg13g2_IOPadOut30mA``
East   18        ``pix_data[9]``  ``sg13g2_IOPadOut30mA``
East   19        ``VSS`` 5        ``sg13g2_IOPadVss``
East   20        ``IOVDD`` 3      ``sg13g2_IOPadIOVdd``
=====  ========  ===============  =======================

All signal pads are 3.3 V CMOS. The inputs have no pull resistors, so each
input must be driven or tied on the board.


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

The west side has no core supply pad. The core ring, together with the supply
rails of the pad cells, carries its current from the south and north pads. The
static drop inside the chip is held to 3% of 1.2 V on each rail, so the
board's drop at the ``VDD`` and ``VSS`` pins comes on top of it.


Clock and reset
===============

``clk`` must run at 85 MHz at most (period 11.765 ns or longer) with a duty
cycle between 40% and 60%. Its jitter must stay well inside the 0.35 ns that
the timing keeps as setup uncertainty. While SPI frames are sent it must also
run at two thirds of the ``spi_sck`` rate or faster (6.7 MHz at a 10 MHz
``spi_sck``), and it may stop or slow down between frames once it has run four
edges after the last frame's request (*nefyn-lsr interface*, section SPI port).
Below that rate a read can return 0 with ``STATUS.spi_late`` set, and a write
can be lost. The other clocks of the chip are either derived from ``clk`` or
come from the ADC and the host.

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
``adc_dco`` with one rising edge per ``adc_clk`` cycle. Its delay from
``adc_clk`` may drift slowly within 11.7 ns peak to peak, and its
cycle-to-cycle jitter must stay within 0.5 ns. Its data must change between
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
loads on ``adc_clk``, ``spi_miso`` and ``irq`` are timed at the same 10 pF,
and they must stay at or below it.


Die and figures
===============

The pinout, the port timing and the register map are fixed. The die is fixed
at RTL freeze: 3,656 um square (13,366,336 um\ :sup:`2`), core 2,934 um, from
52% utilization counting macros at the placed cell area (*nefyn-lsr plan*,
section Floorplan). The power and the IR drop are those of the sign-off run's
workload, and the SRAM timing rests on the kit's Liberty views of the macros.


Hand-off views
==============

``make handoff`` writes the views below to ``build/handoff``. All of them come
from the routed database after the ECO stage, ``6_final.odb``, which is the
database that the full sign-off run read. The views of release 1.0 come from
the release run (*Closure of the routed chip*, section Release 1.0). The
views of release 1.1 are written the same way by ``make eco1-release`` to
``build/eco1/handoff``, from the ECO database and the parasitics of ECO 1's
sign-off run (*ECO 1 and release 1.1*, section The release 1.1 run). The
parasitics are taken from that sign-off run, so the target stops if the
sign-off record names another database.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - File
     - Content
   * - ``nefyn_lsr.gds``
     - Layout with the kit's seal ring and the density fill (*nefyn-lsr GDS
       finishing*), the GDS that the sign-off run's DRC and LVS read: no
       marker in the kit's main deck and density rules, whose extra rules the
       command leaves out at this size, and LVS 26 of 26 items.
   * - ``nefyn_lsr.lef``
     - Abstract of the 3,656 um square die. The signal pins are the bond pads
       on TopMetal2. The supply pins list their bond pads and also the core
       ring and grid on TopMetal1 and TopMetal2, and only the bond pads are for
       connection. Every layer is blocked from 70 um inside the die edge.
   * - ``nefyn_lsr.v``
     - Flat netlist without supply connections.
   * - ``nefyn_lsr_pg.v``
     - The same netlist with ``VDD``, ``VSS``, ``IOVDD`` and ``IOVSS``
       connected. Both netlists leave out filler, I/O filler and corner cells,
       which connect to no net, and keep the supply pads.
   * - ``nefyn_lsr_slow.spef``, ``nefyn_lsr_typ.spef``,
       ``nefyn_lsr_fast.spef``
     - Parasitics of the slow, typical and fast corners, copied from the
       sign-off run and not extracted again.
   * - ``nefyn_lsr_slow.lib``, ``nefyn_lsr_typ.lib``, ``nefyn_lsr_fast.lib``
     - Timing models of mode ``func`` at 1.08 V and 125 C, 1.20 V and 25 C,
       and 1.32 V and -40 C.
   * - ``nefyn_lsr_func.sdc``, ``nefyn_lsr_shift.sdc``
     - The sign-off constraints of modes ``func`` and ``shift``, resolved on
       the routed netlist with propagated clocks.

Each timing model is written in a session of its own, with only its corner's
cell, pad and SRAM Liberty and its corner's parasitics loaded. With several
corners loaded, the fast model would take the slow corner's delays and hide
hold misses at your level. The models are written from the ``func``
constraints with the board driver left off the clock ports ``clk``,
``adc_dco`` and ``spi_sck``, because the model generator adds a port's
driving cell to every arc from that port. Apply your own driver or input
transition on those ports. The two constraint files keep the ``sg13g2_buf_4``
driver on every input, as sign-off timed them.


What the views do not cover
===========================

The release run's verdict is SIGNOFF OPEN, and its one open item is the
routing check's count of the ports on their bond pads in TopMetal2 as wires
above Metal5; no signal or clock wire lies above Metal5. Slew, capacitance and
fanout are within their limits in both modes at every corner of that run.

The kit has no -40 C model of the SRAM macros. The fast corner reads their
1.32 V, -55 C Liberty against the chip's -40 C fast corner, so every
fast-corner figure on a macro path is an estimate. That covers hold at the
SRAM input pins and the clock-to-output of ``A_DOUT`` with the paths that it
starts. The chip's worst fast-corner hold slack in mode ``func``, +0.050 ns,
is at such a pin (``A_ADDR[8]`` of ``u_core/u_bank2/u_buffer_a/u_macro``,
release run). Any flat timing that you run at the fast corner with the
netlist and the parasitics rests on the same model. The worst register setup
slack at the slow corner, +1.305 ns from ``A_DOUT[63]`` of
``u_core/u_bank3/u_buffer_a/u_macro``, is also on a macro path, but the slow
model is for the chip's own corner (1.08 V, 125 C).

Every output was timed into 10 pF at its pin. The pixel bus load is the one
that *nefyn-lsr interface* specifies, and ``adc_clk``, ``irq`` and
``spi_miso`` were given the same load because no other is specified. The
output pads' own Liberty limits lie below it (2.1 pF for the 16 mA pad and
2.6 pF for the 30 mA pad at the slow corner), so sign-off held their outside
pins to the range of the pads' delay tables instead. Do not load any output
beyond 10 pF. The timing models' load tables reach 15 pF, but nothing above
10 pF was checked.

The models express ``adc_clk`` and ``pix_clk`` as generated clocks on their
own output ports, and the arcs of those ports and of ``pix_data`` refer to
those clocks' edges. Take the ADC and pixel bus timing at the pins from
*nefyn-lsr interface* rather than from the models.

The timing models cover mode ``func`` alone. Scan is timed in mode ``shift``
from ``nefyn_lsr_shift.sdc``: ``test_mode`` at 1, ``scan_en`` free so that
shift and capture are both timed, and ``clk`` at 20 MHz. The tester's inputs
change 5 ns to 15 ns after the ``clk`` edge at the pin and its outputs are
strobed 0 ns to 10 ns after it. Scan in is on ``adc_pd[3:0]`` and scan out
on ``pix_data[3:0]``, and the SRAM macros are not on the chains. Do not run
the chains faster than 20 MHz or change a tester input sooner than 5 ns after
the ``clk`` edge, because hold at the scan inputs rests on that delay.

The constraint files name the divider registers of the forwarded clocks, so
they hold only for ``nefyn_lsr.v`` of the same database.

The three parasitic files hold the sign-off run's single extraction, and they
differ only in the capacitance unit of the header (1.12 pF at the slow corner,
1 pF at the typical, 0.88 pF at the fast). Resistance is the same in all
three. Net names are flat and contain ``/``, with ``|`` as the divider. Read
as they are, they leave 279 drivers without parasitics: outputs of clock-tree
dummy loads that drive no net, the 60 nets between the ports and their pads,
and five unused outputs of the line buffer.

Neither netlist file has been compared with the GDS by LVS. Sign-off's LVS
compared the GDS with the routed database from which both are written.
