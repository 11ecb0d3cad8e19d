==============
nefyn-lsr plan
==============

nefyn-lsr rebuilds images for a MEMS endomicroscope whose mirror scans a
Lissajous figure. A three-channel 12-bit ADC delivers a photodetector sample and
a position sample for each mirror axis at 42.5 MS/s. The chip tracks the phase
of each mirror, maps each sample to a point of a 128 x 128 pixel frame with a
3-bit fraction, and spreads the sample over the four nearest pixels with
bilinear weights. Two frame buffers alternate. While one fills, the other is
drained, each pixel's weighted sum is divided by its weight sum, and the frame
is streamed to the host as 10-bit pixels. The gradient energy of each finished
frame steers a small dither of each axis's phase offset toward the sharper
image. You configure and watch the chip over SPI.

The chip is one flat level, ``nefyn_lsr``, with 80 pad cells around the core
module ``lsr_core``. It is built in IHP SG13G2 with the kit's standard cells,
SRAM macros and I/O cells, runs at 85 MHz and takes one sample every two clock
cycles. Ports, registers, port timing and the behaviour of each reset are
specified in *nefyn-lsr interface*. This document gives the design, its
arithmetic, floorplan, clocking and budgets.


Units and pipeline
==================

Everything in the core runs on ``clk`` except the write side of the ADC FIFO,
which runs on ``adc_dco``, and the SPI shift logic, which runs on ``spi_sck``. A
free-running flop ``slot_phase`` toggles in each ``clk`` cycle and drives
``adc_clk``. A cycle with ``slot_phase`` = 0 is a sample slot.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Module
     - Instance in ``lsr_core``
     - Job
   * - ``adc_capture``
     - ``u_capture``
     - The ``adc_dco`` rising edge writes the 36 ADC inputs into a 4-entry FIFO.
       Gray pointers cross to ``clk`` through two-flop synchronizers. The read
       side loads one entry in each sample slot in which one is visible.
   * - ``axis_tracker``
     - ``u_tracker_x``, ``u_tracker_y``
     - Mixes the position sample with the cosine of the tracked phase, low-pass
       filters the product and steers a 32-bit phase accumulator through a PI
       loop. Its phase register runs four samples ahead of the sample register.
   * - ``sine_table``
     - four instances
     - Quarter-wave table of ``SINE_ENTRIES`` + 1 entries with linear
       interpolation. ``SINE_ENTRIES`` is 64 by default, 32 to 128 are legal, and
       ``lsr_core`` sets it to 96.
   * - ``address_generator``
     - ``u_address``
     - Adds each axis's applied offset to the phase, takes the sine and scales
       it to a 7.3 fixed-point coordinate. Four stages A1 to A4 work ahead of
       the sample.
   * - ``scatter``
     - ``u_scatter``
     - Forms the four bilinear weights, bank words and halves from the waiting
       coordinate, issues the bank reads from A4, and registers the four
       deposit buses once the sample arrives.
   * - ``bank_accumulator``
     - ``u_bank0`` to ``u_bank3``
     - Read-modify-write of one pixel per sample in the filling buffer, with
       saturation and forwarding. Serves drain reads and clearing writes on the
       other buffer's macro.
   * - ``frame_control``
     - ``u_frame``
     - Counts samples per frame, swaps buffers, raises frame done, and runs the
       start-up clear of all frame-buffer macros.
   * - ``readout``, ``pixel_divider``
     - ``u_readout``
     - Drains the finished buffer in raster order, clears each word after
       reading it, divides and streams the pixels.
   * - ``sharpness``
     - ``u_sharpness``
     - Sums each frame's squared pixel differences through the line buffer and
       dithers the axis offsets.
   * - ``spi_target``, ``register_file``
     - ``u_spi``, ``u_regs``
     - SPI mode 0 target on ``spi_sck`` and the register file on ``clk``, joined
       by a toggle handshake.
   * - ``reset_control``
     - ``u_reset``
     - Datapath reset, soft reset and the FIFO reset.
   * - wrappers
     - ``u_dco_mux``, ``u_sck_mux`` and others
     - ``sram_2048x64``, ``sram_256x16``, ``clock_gate``, ``clock_mux``,
       ``sync_2ff``, ``reset_sync``, ``pad_input``, ``pad_output_16ma``,
       ``pad_output_30ma`` and the supply pad wrappers. Kit cells that the RTL
       names sit behind one of them.

Samples and event edges
-----------------------

In a sample slot in which the FIFO shows the read side an entry, the sample
register R0 loads that entry at the next ``clk`` edge and the read pointer
advances. That edge is the event edge E\ :sub:`n` of sample n, where n counts
samples from the last datapath reset, starting at 0. A slot with no visible
entry is a bubble. The trackers, the address pipeline and the frame counter
advance only at event edges, so all their state is defined per sample and does
not depend on bubbles. Nothing stalls after the FIFO, and all latencies below
are fixed.

The tracker phase register runs four samples ahead. After E\ :sub:`m` it holds
phi[m+4], and the address stages A1, A2, A3 and A4 hold the results for samples
m+3, m+2, m+1 and m. A4 holds the weights, bank words and halves of sample m,
and the cosine reference that the tracker mixes with it. At E\ :sub:`m` the
sample register R0 and A4 therefore both take sample m. The bank read of
sample m is issued from A4 at the next edge, and only the weighted value has
to wait for the sample.

Latency
-------

Latency is counted in ``clk`` edges after the ``adc_dco`` edge that writes the
sample into the FIFO. The first edge falls up to one period after the
``adc_dco`` edge, so a count of k edges is k - 1 cycles and a fraction.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Edge
     - Register
     - Action
   * - 1, 2
     - synchronizer
     - The Gray write pointer passes two synchronizer stages.
   * - 3 or 4 (E\ :sub:`n`)
     - R0, A4
     - The first sample slot in which the entry is visible loads it, one or
       two edges after the entry becomes visible, depending on the
       ``adc_dco`` phase. A4 takes the bank words, halves and valid bit of
       sample n at the same edge.
   * - E\ :sub:`n` + 1
     - R1
     - The filling macro of each bank latches the read address, which comes
       straight from A4, with the buffer bit from the filling-buffer register
       of frame control. The scatter unit registers the deposit bus (valid,
       buffer, word, half, 19-bit value ``v = pd * w``, 7-bit weight).
   * - E\ :sub:`n` + 2
     - R2
     - The read data are captured in the capture register of the macro read,
       placed at the macro outputs. The deposit bus is registered again in
       the bank station beside the bank.
   * - E\ :sub:`n` + 3
     - R3
     - Saturating add into the result register, which is also the forwarding
       register.
   * - E\ :sub:`n` + 4
     - R4
     - SRAM write.

The FIFO takes up to 4 edges and the bank pipeline 4 more, so a sample's last
deposit is written at most 8 edges after its capture at a steady ``adc_dco``
phase. One late visibility, from ``adc_dco`` drift or jitter across a ``clk``
edge or a synchronizer that resolves late in silicon, leaves one entry standing
in the FIFO for good. Each later sample then loads one slot (2 edges) later,
and the write falls at the 10th edge at most, or the 11th when a synchronizer
also resolves late. The limit is 11 cycles. A second standing entry can only
come from a faulty ``adc_dco`` (an extra edge, or more than one ``clk`` period
of drift). It is an overrun and is handled as given in *nefyn-lsr interface*,
section ADC port. ``make latency`` measures these counts.


Sample arithmetic
=================

This section is bit-exact. The reference model implements it as written, and
the RTL must match it sample for sample.

``>>>`` is an arithmetic shift right (rounding toward minus infinity). Products
are exact and are then truncated to the stated width by two's complement wrap,
unless the text says saturate. A register value used "at E" is the value the
register holds in the cycle before edge E.

Samples
-------

``pd``, ``px`` and ``py`` are 12-bit unsigned ADC codes. The position value of
a code is ``s = code - 2048`` (-2048 to 2047).

Sine table
----------

``sine_table`` has the parameter ``SINE_ENTRIES`` = N, 64 by default, any
integer from 32 to 128. ``lsr_core`` sets N = 96, the value whose first
synthesis came nearest the planned 31,000 cells. Its table is::

    T[i] = round(32767 * sin(pi/2 * i / N))      i = 0 .. N,  T[N] = 32767

Each entry is the exact value rounded half up. Where 3i = N the exact value is
16383.5 and the entry is 16384, which a double-precision evaluation can miss.
The RTL computes T with an integer-only constant function. It must equal the
formula for all N from 32 to 128, which the reference model checks. For a
32-bit phase p::

    q = p[31:30]
    r = p[29:0], complemented (r = ~r, 30 bits) when q is 1 or 3
    t = r[29:14]                                  16 bits
    u = t * N                                     24 bits
    i = u >> 16                                   0 .. N-1
    f = u[15:8]                                   8 bits
    m = T[i] + (((T[i+1] - T[i]) * f) >> 8)       0 .. 32767
    sine(p)   = -m when q is 2 or 3, else m       signed 16 bits
    cosine(p) = sine(p + 2^30)

The difference ``T[i+1] - T[i]`` is not negative.

Axis tracker
------------

Each tracker uses ``inc`` (32 bits, ``X_INCREMENT`` or ``Y_INCREMENT``) and
``lp_shift`` (0 to 15), ``kp`` and ``ki`` (8 bits unsigned each, from
``X_GAINS`` or ``Y_GAINS``). Its state registers are ``PHASE`` (32 bits),
``MIX`` (13 bits signed), ``LP`` (20 bits signed), ``INTEG`` and ``CORR`` (32
bits signed each). All are 0 after a datapath reset and change only at event
edges. At E\ :sub:`m`, with all right-hand values taken before the edge::

    MIX   <= (s(R0) * REF) >>> 15
    LP    <= LP + (((MIX <<< 7) - LP) >>> lp_shift)          20-bit wrap
    INTEG <= INTEG + ((LP * ki) >>> 8)                       32-bit wrap
    CORR  <= INTEG + ((LP * ki) >>> 8) + ((LP * kp) >>> 4)   32-bit wrap
    PHASE <= PHASE + inc + CORR                              32-bit wrap

Here ``s(R0)`` is the position value of sample m-1 in R0, and ``REF`` is the
cosine reference that A4 holds for sample m-1, or 0 when A4 is not valid. R0 is
cleared by the datapath reset only, so a FIFO reset (capture disable or an
overrun restart) leaves the previous sample that the tracker mixes next.
``CORR`` is the new ``INTEG`` plus the proportional term. The same registers
give this recurrence over samples, with the same widths, which the reference
model implements::

    ref[k]    = cosine(phi[k]) for k >= 4,  0 for k < 4
    mix[k]    = (s[k] * ref[k]) >>> 15
    lp[0]     = 0
    lp[k+1]   = lp[k] + (((mix[k] <<< 7) - lp[k]) >>> lp_shift)
    integ[-1] = 0
    integ[k]  = integ[k-1] + ((lp[k] * ki) >>> 8)
    corr[k]   = integ[k] + ((lp[k] * kp) >>> 4),   corr[j] = 0 for j < 0
    phi[3]    = 0
    phi[n+1]  = phi[n] + inc + corr[n-6]

After E\ :sub:`m`, ``MIX`` = mix[m-1], ``LP`` = lp[m-1], ``INTEG`` =
integ[m-2], ``CORR`` = corr[m-2] and ``PHASE`` = phi[m+4]. The register values
therefore enter the recurrence at these edges:

.. list-table::
   :header-rows: 1

   * - Value
     - Computed at
     - Registers used
   * - lp[k+1]
     - E\ :sub:`k+2`
     - ``lp_shift``
   * - integ[k], corr[k]
     - E\ :sub:`k+2`
     - ``ki``, ``kp``
   * - phi[n+1]
     - E\ :sub:`n-3`
     - ``inc``
   * - coordinates of sample n
     - E\ :sub:`n-3`
     - applied offsets ``ox``, ``oy``

Address generator
-----------------

Stages A1 to A4 advance at event edges, and each carries a valid bit that is 0
after a datapath reset. A1 takes the pre-edge ``PHASE`` of both trackers, so
the phase of sample n enters A1 at E\ :sub:`n-3` and reaches A4 at
E\ :sub:`n`. The ``PHASE`` value in front of E\ :sub:`0` is the reset value and
not a tracked phase, so A1 takes valid = 0 at E\ :sub:`0` and valid = 1 at
all later event edges. The first four samples after a datapath reset (n = 0 to
3) therefore find A4 not valid. They make no deposit, are counted in no frame,
and give the trackers a reference of 0.

``ox`` and ``oy`` are the applied offsets (16 bits signed, see Sharpness and
dither) at E\ :sub:`n-3`. For sample n and each axis::

    p  = phi[n] + {ox, 16'b0}          32-bit wrap
    sv = sine(p)                       signed 16 bits
    u  = sv + 32768                    unsigned 16 bits, 1 .. 65535
    c  = (u * 1015) >> 16              10 bits, 0 .. 1014
    ci = c[9:3]                        integer part, 0 .. 126
    fc = c[2:0]                        fraction

The X axis gives ``xi`` and ``fx``, the Y axis ``yi`` and ``fy``. Since ``ci``
is at most 126, ``ci + 1`` stays inside the frame. A4 also holds each
tracker's reference ``cosine(phi[n])``. Four ``sine_table`` instances serve the
X address, the Y address, the X reference and the Y reference.

Scatter
-------

For bank b = 2 * by + bx (bx, by in 0, 1)::

    x_b = (xi[0] == bx) ? xi : xi + 1        wx = (xi[0] == bx) ? 8 - fx : fx
    y_b = (yi[0] == by) ? yi : yi + 1        wy = (yi[0] == by) ? 8 - fy : fy
    w_b    = wx * wy                         0 .. 64, 7 bits
    word_b = {y_b[6:1], x_b[6:2]}            11 bits
    half_b = x_b[1]
    v_b    = pd * w_b                        19 bits, formed at R1

The four pixels of a sample have distinct parities, so a sample gives
one deposit to each bank, also when ``w_b`` is 0. A zero-weight deposit
still reads and writes its pixel.

Bank accumulator
----------------

A deposit reads the word at R1, captures it at R2, adds at R3 and writes at R4.
The data written is the new 32-bit half on both halves of the word, and the
bit mask selects the deposit's half only. With ``old`` the pixel's half before
the deposit::

    if old.sum + v > 4194303 or old.weight + w > 1023:
        new = old                            the whole deposit is dropped
    else:
        new.sum = old.sum + v,  new.weight = old.weight + w

Dropping the whole deposit keeps the quotient equal to the mean of the deposits
that the pixel took.

The sum saturates as stated, but the weight rule keeps it from reaching that
bound. Because ``pd`` is at most 4,095, a deposit adds at most 4,095 times its
weight to the sum, so a pixel's sum never exceeds 4,095 times its weight sum.
The weight sum stays at or below 1,023, so the sum stays at or below 4,189,185,
short of 4,194,303 (2\ :sup:`22` - 1). The sum compare is therefore true only
for deposits that the weight compare drops as well, and it decides no deposit
on its own. The ``saturation`` run checks every pixel sum of the model against
4,189,185.

Deposits to one bank are at least two cycles apart, so deposit n+1 can read at
its R1 before deposit n writes at its R4. The result register holds valid,
buffer, word, half and new value of the bank's previous deposit and serves as
the forwarding register. When the deposit at R3 matches it in valid, buffer,
word and half, its value replaces the captured read data as ``old``. The buffer
bit is part of the compare because the last deposit of a frame and the first
of the next often hit the same pixel.

Frame control
-------------

``FRAME_LENGTH`` sets the frame length in samples. The effective length is
``Leff = max(FRAME_LENGTH, 17408)``. Frames are numbered f = 0, 1, 2 from the
datapath reset. Frame 0 starts with the first valid sample (sample 4), and its
effective length is latched then. When a frame has taken ``Leff`` samples
(compared with >=), the next sample is the first of the next frame and goes to
the other buffer. Its event edge is the swap edge. At the swap edge the buffer
bit flips for that sample, the new frame's effective length is latched, the
dither phase advances and the dither update is applied. The buffer bit travels
with each deposit.

Frame done comes at the 8th ``clk`` edge after the event edge E of a frame's
last sample, whose deposits are all written at E + 4. It sets
``STATUS.frame_done``, latches the frame's sample count into
``FRAME_SAMPLES``, increments ``FRAME_COUNT`` and starts the readout of the
finished buffer. Frame 0 fills buffer 0.

After ``rst_n`` and after a soft reset, the start-up clear writes zero with a
full mask to words 0 to 2047 of all eight frame-buffer macros, one word per
cycle in each macro, in 2048 cycles. ``STATUS.clear_busy`` is 1 meanwhile and
the FIFO stays in reset until the clear ends.

The minimum length of 17408 samples takes at least 34816 cycles. The readout
of a frame ends when ``ENERGY`` latches, 8 + 33,808 = 33,816 cycles
after the event edge of the frame's last sample (*nefyn-lsr interface*,
section Registers), which keeps it within the next frame.

Readout and pixels
------------------

The readout drains the finished buffer in raster order, y = 0 to 127 and
x = 0 to 127. Pixel (x, y) lies in bank {y[0], x[0]}, word {y[6:1], x[6:2]},
half x[1], so a word holds pixels x and x + 2 of one line and is read once. The
readout clears each word with a full-mask zero write after reading it. The
pixel value is::

    weight == 0:  pixel = 0, and the pixel is marked invalid
    otherwise:    pixel = min(1023, floor(sum / (4 * weight)))

The readout requests both words of a four-pixel group together, with one-cycle
read pulses on a word address shared by the two banks of the line. The clearing
write follows two cycles after the read on the same, held address. The drain
data are taken at the third edge after the read request (macro, bank capture
register, readout register). The divider is a pipelined restoring divider of
six stages, each doing two subtract steps, and takes one pixel every two
cycles. A start that comes while a frame is pending or draining is ignored,
which the minimum frame length keeps from happening in operation.

The pixel port registers load only at the ``clk`` edges at which ``pix_clk``
falls, and only ``rst_n`` resets them asynchronously. From release 1.3 they
load 0 while the datapath is in reset or a soft reset is being taken, so a soft
reset idles the bus at the first falling ``pix_clk`` edge from W + 1 and never
at an edge where the host samples. Releases 1.0 to 1.2 reset them with the
datapath, which clears the bus at W + 1 whatever the ``pix_clk`` phase.

Sharpness and dither
--------------------

The line buffer word is ``{5'b0, valid, pixel[9:0]}``. The current line is
written at address {y[0], x} and the previous line is read at {~y[0], x}.
Pixels reach the sharpness unit at least two cycles apart, so the line buffer
is read in one cycle and written in the next. The energy of a frame is::

    E = sum over x = 1..127, y = 0..127 of (p(x,y) - p(x-1,y))^2
      + sum over x = 0..127, y = 1..127 of (p(x,y) - p(x,y-1))^2

A difference counts only when both of its pixels are valid, so a pixel without
samples adds nothing. E has 36 bits and cannot overflow. It is final at the end
of the frame's readout, when ``ENERGY_LOW`` and ``ENERGY_HIGH`` latch it.

The dither phase of frame f is d(f) = f mod 4, with 0 for X+, 1 for X-, 2 for
Y+ and 3 for Y-. With ``DITHER.amplitude`` = A and ``CONTROL.dither_enable``
set, the applied offsets for frame f are formed combinationally (16-bit
wrap)::

    ox = X_OFFSET + (d == 0 ? A : d == 1 ? -A : 0)
    oy = Y_OFFSET + (d == 2 ? A : d == 3 ? -A : 0)

With dither disabled, ``ox = X_OFFSET`` and ``oy = Y_OFFSET``. At the swap edge
that starts frame f, for f >= 3 and with dither enabled, the sharpness unit
updates one offset by ``S = DITHER.step``:

* if d(f-2) = 1, it compares E(f-3), taken at X+, with E(f-2), taken at X-.
  ``X_OFFSET`` grows by S (16-bit wrap) when E(f-3) is smaller, shrinks by S
  (16-bit wrap) when E(f-2) is smaller, and stays when they are equal.
* if d(f-2) = 3, it does the same for ``Y_OFFSET`` with E(f-3) at Y+ and
  E(f-2) at Y-, so ``Y_OFFSET`` also grows or shrinks by S (16-bit wrap).

The sharper frame is the one with the lower energy. An offset error places
the samples of the two sweep directions apart, so every edge of the scene
appears twice and the energy rises. On the dither run's scene (true offsets
X +1500, Y -1500) the reference model gives E = 694,497 at the true offsets,
741,440 at X = 0, 785,791 at X = 4500, 803,131 at Y = 0 and 951,604 at
Y = -3500.

Both energies come from completed readouts, because the readout of frame f-2
ends before frame f starts. That holds for any pause between frames, since a
frame takes at least 34,816 cycles and a readout ends 33,816 cycles after its
frame's last sample. The unit keeps the energies of the last two readouts and
compares them in every cycle. It counts the readouts since the datapath reset,
so it knows the number of the last frame read out. While that number is odd,
the outcome of the comparison is taken into two flip-flops, and while it is even
they hold it. At the swap into frame f the flip-flops hold E(f-3) against
E(f-2) whether frame f-1's readout has ended or not, however long the samples
pause between frames (from release 1.3). Releases 1.0 to 1.2 compare the last
two energies at the swap, which are E(f-2) and E(f-1) after a pause between
frames f-1 and f that outlasts frame f-1's readout. A sample reads the offsets as its phase enters A1, at
the event edge three samples before its own. The offsets of a new frame
therefore apply from its sample index 4, and samples 0 to 3 of a frame still
use the previous frame's offsets. A host write to ``X_OFFSET`` or ``Y_OFFSET``
applies from the next sample whose phase enters A1. The datapath reset clears
``ENERGY`` and the dither history (phase, frame count, previous energy, readout
count and held outcome).


Memories
========

.. list-table::
   :header-rows: 1

   * - Macro
     - Size (um)
     - Count
     - Instances
     - Use
   * - ``RM_IHPSG13_1P_2048x64_c2_bm_bist``
     - 784.48 x 626.7
     - 8
     - ``u_buffer_a/u_macro`` and ``u_buffer_b/u_macro`` in ``u_bank0`` to
       ``u_bank3``
     - frame buffers 0 (A) and 1 (B), one macro per bank each
   * - ``RM_IHPSG13_1P_256x16_c2_bm_bist``
     - 236.8 x 118.78
     - 1
     - ``u_sharpness/u_line_buffer/u_macro``
     - gradient line buffer

A frame-buffer word holds two pixels of one line:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:42
     - sum of half 1 (22 bits)
   * - 41:32
     - weight of half 1 (10 bits)
   * - 31:10
     - sum of half 0
   * - 9:0
     - weight of half 0

Each macro has one port. In each bank the macro of the filling buffer serves
the deposits, which read on one ``clk`` parity and write three cycles later on
the other, so its port is not asked twice in one cycle. The macro of the
draining buffer serves the readout's drain reads and clearing writes, and the
start-up clear writes both. Each macro has its own write data and mask,
because a deposit write to the filling macro and a clearing write to the
draining macro can fall in one cycle. ``A_DLY`` is tied to 1 and the BIST
inputs are tied off (``A_BIST_EN`` = 0).


Clocks and modes
================

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Frequency
     - Drives
   * - ``clk``
     - pad
     - 85 MHz (11.765 ns)
     - the whole core but the two below
   * - ``adc_dco``
     - pad, asynchronous
     - 42.5 MHz
     - FIFO write side and its reset synchronizer
   * - ``spi_sck``
     - pad, asynchronous
     - 10 MHz at most
     - SPI bit counter, shift register and handshake toggles
   * - ``adc_clk``
     - ``clk`` register (``slot_phase``)
     - ``clk`` / 2
     - ADC, generated clock on its port
   * - ``pix_clk``
     - ``clk`` register toggling in each cycle
     - ``clk`` / 2
     - host, generated clock on its port

The pixel output registers load only in the cycle in which the ``pix_clk``
register is 1, so pixel data, ``pix_fv`` and ``pix_lv`` change at the ``clk``
edge at which ``pix_clk`` falls. The constraint that tells the timer so is
checked by a testbench assertion.

Clock gates (``clock_gate`` around ``sg13g2_slgcp_1``) cover the per-sample
event registers, the bank pipelines, the readout and the divider. Their enables
come from a register with little logic after it, so the gate's enable path is
short. ``scan_en`` drives the test input of all gates.

The design is timed in two modes.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - ``clk``
     - Clocks
   * - ``func``
     - 0
     - 0
     - 85 MHz
     - ``clk``, ``adc_dco``, ``spi_sck``, ``adc_clk``, ``pix_clk``
   * - ``shift``
     - 1
     - free
     - 20 MHz
     - ``clk`` alone

With ``test_mode`` = 1 the clock muxes ``u_dco_mux`` and ``u_sck_mux`` replace
``adc_dco`` and ``spi_sck`` by ``clk``. Mode ``shift`` leaves ``scan_en`` free,
so both scan shift and scan capture are timed at 20 MHz, and the paths between
the merged domains carry no exception. Their hold is repaired at the slow and
the fast corner.


Resets
======

``rst_n`` resets everything asynchronously and is released through
``reset_sync`` in the ``clk`` and the ``adc_dco`` domain. A soft reset resets
the ``clk`` datapath but not the register file, the SPI logic, ``slot_phase``
with ``adc_clk``, or the pixel clock divider, so you can go on using the SPI
port and the ADC keeps its clock. The ADC FIFO has one reset,
``fifo_reset``, formed in ``clk`` from the synchronized ``rst_n``, soft reset,
the start-up clear, capture disabled and the overrun restart. It is asserted
asynchronously on both sides, released on the read side first and on the write
side through an ``adc_dco`` synchronizer, so both pointers restart
together. The SPI bit counter and shift register are held in reset while
``spi_cs_n`` is high or the core is in ``rst_n`` reset. The handshake toggles
and holding registers are reset by the pad ``rst_n`` alone, without a
synchronizer. This is safe because ``spi_sck`` is idle while ``spi_cs_n`` is
high, so the host keeps ``spi_cs_n`` high and ``spi_sck`` low while ``rst_n``
is low and as it rises.

What each reset does alone, its minimum length and the clearing time after it
are given in *nefyn-lsr interface*, section Resets.


Test
====

All flip-flops are scanned. The flow swaps each flip-flop for its scan twin
after synthesis and stitches four chains after global placement, balanced
within 5%. Chain k (0 to 3) takes scan-in from the input net of the
``adc_pd[k]`` pad and ends at the output register that drives ``pix_data[k]``,
so no mux follows the chain end and the pixel bus keeps its timing. No chain
ends on the first stage of a synchronizer. The RTL has no scan muxes, and
``scan_en`` and ``test_mode`` are ports of ``lsr_core``.

The chains are stitched by location. The core is cut into four bands of equal
flip-flop count from south to north, one per chain, and each band is ordered in
50 um columns from west to east, up one column and down the next. The
falling-edge flip-flops of a band come first in its chain, because a
rising-edge flip-flop that feeds a falling-edge one would pass a bit through
both in one shift cycle. At the trial placement the chains hold 789, 789, 788
and 788 flip-flops (3,154 in all).

``test_mode`` = 1 switches ``adc_dco`` and ``spi_sck`` to ``clk``, bypasses the
reset synchronizers and blocks all resets but ``rst_n``. Soft reset, capture
disable and ``spi_cs_n`` are gated off, and the FIFO reset is ``rst_n`` alone,
so no scanned flop can reset another during shift or capture. ``scan_en`` opens
the clock gates. The SRAM macros are not on the chains. After a scan test you
apply ``rst_n``, and the start-up clear removes whatever the test left in the
frame buffers.

From release 1.2 the design also holds 64 spare flip-flops (section ECO 2).
They are the only flip-flops outside the chains, and they neither shift nor
capture. A fix that uses one stitches it into a chain in metal, as ECO 1 did
with its two new flip-flops: its ``SCD`` takes the net of the chain position
that it joins, its ``Q`` drives the next flip-flop's ``SCD``, and its ``SCE``
moves to the nearest scan enable net with a load to spare. The chain then
grows by one, which the 5% balance allows.


Floorplan
=========

The die is square and the core is sized for 52% utilization, macros included,
at the cell area that placement gives the frozen RTL. That area counts the scan
flip-flops and placement's repair buffers, but not the clock tree, hold repair
or antenna diodes, which come later. Placed on the trial outline with the
scatter and readout units moved (*Global routing over the macros*), the cells
take 513,893
um\ :sup:`2`. With eight frame-buffer macros of 491,634 um\ :sup:`2` and the
line buffer of 28,127 um\ :sup:`2`::

    core side = sqrt((513,893 + 8 x 491,634 + 28,127) / 0.52)
              = sqrt(4,475,089 / 0.52) = 2,933.6 um

The flow rounds this to 2,934 um. Each side of the die adds 361 um: 70 um of
seal ring offset, the 70 um bond pad, the 180 um pad cell and 41 um between
the pad cells and the core, which holds the core ring. The die is therefore
2,934 + 2 x 361 = 3,656 um on a side, 13,366,336 um\ :sup:`2`. The outline is
fixed from RTL freeze on. An earlier estimate of 0.65 mm\ :sup:`2` of cells
gave the trial outline of 2,978 um (die 3,700 um).

Data flows from west to east. The FIFO, trackers, address generator, scatter and SPI
logic fill a west strip. The eight frame-buffer macros stand in two columns and
two bank rows, and the readout, divider and sharpness unit fill an east strip,
with the line buffer at its north end.

::

                  N: 4 ADC, SPI, irq, scan_en, test_mode, 9 supply
         +-----------+------------------+------------------+---------+
         |           | A0  R0, pins down| A1  R0           | line buf|
         |           |  bank 0 channel  |  bank 1 channel  |         |
         |           | B0  MX, pins up  | B1  MX           |         |
   W:    | west      |........ gap between bank rows ......| east    |   E:
   clk,  | strip     | A2  R0           | A3  R0           | strip   |   pixel
   adc_  |           |  bank 2 channel  |  bank 3 channel  |         |   bus,
   dco,  |           | B2  MX           | B3  MX           | readout,|   7
   adc_  | FIFO (SW) +------------------+------------------+ divider,|   supply
   clk,  | trackers, |            south channel            | sharp-  |
   15    | address,  |                                     | ness    |
   ADC,  | scatter,  |                                     |         |
   2 sup | SPI (NW)  |                                     |         |
         +-----------+-------------------------------------+---------+
                  S: rst_n, VDD, VSS, 17 ADC

The macro rows are placed from the north edge down, so the south channel takes
what the stack leaves of the core height, and the east strip takes what the
west strip and the macro columns leave of the core width::

    south channel = core height - (4 x 626.7 + 2 x 175 + 40)   = core height - 2,896.8 um
    east strip    = core width  - (995 + 2 x 784.48 + 40)      = core width  - 2,604.0 um

Macro columns are snapped up to the placement sites and macro rows down to the
manufacturing grid, so no channel comes out narrower than planned. The core
edges snap to the placement grid, which leaves the core 2,933.28 x 2,929.50 um,
3.8 um shorter than wide because of the 3.78 um row height. At the frozen
outline the regions measure as follows.

.. list-table::
   :header-rows: 1
   :widths: 26 16 58

   * - Region
     - Size (um)
     - Holds
   * - west strip
     - 995 wide
     - FIFO (southwest), trackers, address generator, SPI (northwest), and the
       scatter unit in a 250 um band at its east edge between the channels
   * - bank channels
     - 175 high
     - each bank's station, capture registers (one per macro) and result
       register
   * - gap between bank rows, gap between columns
     - 40
     - buses and clock taps
   * - south channel
     - 32.7 high
     - wiring from the south ADC pads to the FIFO
   * - east strip
     - 329 wide
     - readout between the channels, divider, part of the sharpness unit,
       line buffer

Placed on the frozen outline, the cells take 505,730 um\ :sup:`2`, including
the scan flip-flops, so utilization at placement is 52.0% counting the
3,961,196 um\ :sup:`2` of macros.

Macro origins in core coordinates (lower left, um):

.. list-table::
   :header-rows: 1

   * - Bank
     - Macro A (buffer 0), R0
     - Macro B (buffer 1), MX
   * - 0
     - (995.04, 2302.80)
     - (995.04, 1501.10)
   * - 1
     - (1819.68, 2302.80)
     - (1819.68, 1501.10)
   * - 2
     - (995.04, 834.40)
     - (995.04, 32.70)
   * - 3
     - (1819.68, 834.40)
     - (1819.68, 32.70)

All macro pins lie on one long edge (the south edge in R0). Each bank's two
macros face each other across the bank channel, A above with pins down and B
below with pins up, so the bank's logic sits between its two pin rows. The
``A_DOUT`` pins spread over the macro's whole 784 um width, so the capture
registers are spread along the channel, each within about 150 um of its pin.
The macros of the two bank rows stand back to back across the gap. The line
buffer is placed R0, with its pins down, centred at the north end of the east
strip (origin (2650.08, 2810.72)).

Every macro has a 10 um halo, a hard placement blockage beyond each edge, and
the rows under it are cut. Apart from the halos, the gaps between macros are
not blocked and keep their rows. With the whole gaps blocked, the global placer
still left cells in them and the legalizer moved those cells by up to 815 um
(*Trial placement on the designed floorplan*).

Metal1 to Metal4 are blocked over the macros. The deposit buses (4 x 40 bits:
valid, buffer, 11-bit word, half, 19-bit value, 7-bit weight) run from the
scatter registers east along the bank channels on Metal3 and Metal5 to the
bank stations, single cycle with repeaters. Each bank also takes an early read
bus from A4 (its 11-bit word, with the shared valid and buffer bits), which
reaches the macro address pins in the cycle after the event edge. The readout
buses (4 x 64 bits) run from each bank's capture registers east along the same
channels to the readout and are registered at both ends. Banks 1 and 3 are the
farthest for deposits, and banks 0 and 2 for readout. The bus plan records each
bus's layers, repeaters, stations and worst stage slack from flat extracted
timing.

The scan enable, the reset with its test-mode bypass and the drain-read
selects reach across the die, so each is built as a tree before placement
repair. Every net of 32 loads or more (clock and macro nets excepted) and each
drain-read select is clustered by region, with leaf clusters of at most eight
loads within 200 um and one buffer at the centre of each, up to the driver.
Loads more than 300 um from their driver get a buffer beside it, and a select
of a few loads gets one buffer at each bank it reaches. Left to repair, the
scan enable became chains of the smallest buffer whose long hops broke the
slew limit once routed (*Closure of the routed chip*).

Pads
----

There are 20 pads on each side, spread evenly along it with I/O fillers in
every gap, so no two pads abut. Their order and cells are listed in
*nefyn-lsr integration notes*, section Pads. ``clk`` and ``rst_n`` sit at the
southwest corner, first on the west and on the south side, with ``adc_dco``
and ``adc_clk`` in the southern quarter of the west side. The ADC data fill the
rest of the west side, most of the south side and the west end of the north
side. The FIFO sits in the southwest, next to ``adc_dco`` and to the south
channel that brings in the south ADC pads. The host and test pads follow on
the north side. The pixel bus takes the east side, with ``pix_clk`` in the
middle of its 13 pads.

All outputs use 16 mA or 30 mA pads, because a 4 mA pad takes about
8.6 ns into 10 pF.


Clock tree
==========

The ``clk`` root buffer sits at the inner edge of the pad in the southwest. A
planned trunk of large buffers (about one ``sg13g2_buf_16`` per millimetre) on
double-width, double-spaced wires runs north through the west strip beside the
macro column on Metal4 and east along both bank channels on Metal5. The tree
builder balances the leaves from its taps.

The trunk nets carry a non-default rule of double width and spacing on Metal4
and Metal5, but the router does not hold them there. OpenROAD's global router
takes a layer range for signal nets and one for all clock nets together
(``set_routing_layers -clock``), and none for single nets. A Metal4 floor for
every clock net would lift every leaf net, whose pins are the flip-flops'
clock pins on Metal1, onto via stacks through Metal2 and Metal3 and crowd
Metal4 over the logic, so the clock nets keep the signal range of Metal2 to Metal5, and the router put most
of the trunk on Metal2 and Metal3 (wire by layer in the bus plan, section
*clk trunk and taps*). That is enough because the trunk's buffers, not its
wires, set the insertion: each ``sg13g2_buf_16`` drives at most about 1 mm, the
trunk's own wire delay stays small beside the buffer delays, and insertion and
skew meet their budgets at every corner in the release run (*Clock tree*, in
the table of targets of the README). Clock gates sit at the taps, and the
leaf tree has at most three levels. The farthest sink, at the north end of the
east strip, is about 6.0 mm of Manhattan distance from the pad.

.. list-table::
   :header-rows: 1

   * - Part
     - Slow corner with derates
   * - pad and root
     - 0.5 ns
   * - trunk
     - 1.2 ns
   * - gates and leaf tree
     - 1.2 ns
   * - total, against 3.5 ns
     - about 2.9 ns

Insertion is measured from the ``CLK`` pad to each sink, SRAM clock pins
included, and skew must stay within 0.6 ns. The SRAM clock pins are balanced up
to 0.4 ns ahead of their bank's registers, inside the skew budget. An early
macro clock helps both the read path and the input hold and costs only input
setup, which has over 9 ns to spare.

The ``adc_dco`` tree is small and local to the FIFO, and its insertion is held
to the ADC input budget (see Budgets). The ``spi_sck`` tree is local to the SPI
logic in the northwest.


Power grid
==========

TopMetal1 (vertical) and TopMetal2 (horizontal) carry the core ring and the
grid. The ring has one band per supply on each layer, 10 um wide and 3 um
apart, 4.5 um outside the core. It is tied to the supply rails of every pad
cell, which run around the die through the I/O fillers and join the ``VDD`` and
``VSS`` pads. Stripes 5 um wide at a 75.6 um pitch cross the core on both
layers. The standard-cell rails are on Metal1 and connect to TopMetal1 through
via stacks.

Over the SRAMs, pairs of 3 um Metal5 straps (horizontal, one per supply) every
50 um cross the macros' vertical Metal4 supply pins (``VDD!``, ``VDDARRAY!``,
``VSS!``) and tie them to TopMetal1. ``VDDARRAY!`` is fed from core ``VDD``.
Signals pass over a macro on Metal5 only between those straps.

The west side has no core supply pad. Between ``VDD`` pad 0 near the
southwest corner and ``VDD`` pad 1 on the north side, its current runs about
5 mm along the core ring and the pad-cell rails in parallel. The core ring
alone would drop about 33 mV there, so the pad-cell rails are part of the grid.

A first estimate of the static drop, against the budget of section Budgets, at
an assumed 100 mW (83 mA per rail), well above what 30,000 cells and four
active macros are expected to draw, is:

.. list-table::
   :header-rows: 1

   * - Part
     - Estimate
   * - grid mesh to the core centre
     - about 2 mV
   * - west side, 25 mA drawn along it, if the mesh carried none of it
     - about 10 mV
   * - Metal1 rails and via stacks
     - about 2 mV
   * - total
     - about 14 mV

The grid also stays within the DC current-density limits of the technology LEF.
TopMetal1 allows 15 mA per um of width, so neither the ring nor a stripe comes
near the limit. The sign-off measures the drop at the workload's power.


Budgets
=======

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Item
     - Budget
   * - SRAM read
     - 9.1 to 9.2 ns clock-to-output at the slow corner at real slews (kit
       Liberty), 9.6 ns with the 5% derate. With 0.35 ns uncertainty and
       0.33 ns scan-flop setup, about 1.5 ns is left for wire and clock skew, so
       the capture register must be within about 150 um of its pin.
   * - SRAM input hold
     - 1.0 to 1.16 ns at the slow corner (1.38 ns on ``A_ADDR``) and 0.43 to
       0.64 ns at the fast corner. The fast-corner figures are estimates,
       because the kit's fast Liberty of the macros is for -55 C and the
       chip's fast corner is -40 C. With the macro clocked 0.4 ns early, about
       one ``sg13g2_dlygate4sd3_1`` per pin on about 1,100 pins. One 32-bit
       value is written to both halves of a macro under the bit mask, which
       halves its distinct data nets.
   * - placed timing
     - within 5% of the period (-0.59 ns) at the slow corner after placement,
       with scan flops, clock gates, OCV and uncertainty, before the first full
       pass
   * - pixel output
     - 11.765 ns less 10 ns output delay, 0.35 ns uncertainty and 0.43 ns of
       derate on the two 4.3 ns pad delays leaves about 1 ns for skew between
       the data and ``pix_clk`` registers. The 13 registers hang on two leaf
       buffers under one tap of their own, and ``make clock-tree`` reports
       their skew at each corner.
   * - slew and load
     - The Liberty limits (2.507 ns and 300 fF at the slow corner, 64 fF on
       an SRAM ``A_DOUT`` pin). Placement and global-route repair aim 35%
       below them, because the worst nets of the second pass were 1.54 times
       slower and heavier extracted than estimated (1 - 1/1.54 = 0.35). The
       repair on the extracted routed layout keeps 10% for the nets that it
       adds, which are estimated.
   * - ADC input
     - 14.0 ns setup window (23.53 ns less 9 ns and 0.5 ns of cycle-to-cycle
       jitter, which the constraints add to the setup uncertainty of
       ``adc_dco``, from release 1.3). Hold needs the ``adc_dco``
       insertion within 1.05 ns at the slow corner, pad and test clock mux
       included, and about 0.5 ns of delay on each input, which the setup
       window absorbs.
   * - cells
     - 31,000 planned at first synthesis, with ``SINE_ENTRIES`` set to come
       nearest to it. Flow synthesis of the complete RTL (hierarchical, before
       scan, ABC's buffers counted apart) measured 30,501 cells at
       ``SINE_ENTRIES`` = 64 and 31,061 cells at 96 (3,197 flip-flops,
       409,187 um\ :sup:`2`), so 96 is used. Hold and tree repair add 1,000
       to 3,000 cells later.
   * - scan shift ports
     - In mode ``shift`` the tester drives every input 5 to 15 ns after
       the ``clk`` edge at the pin, later than the clock's insertion delay,
       and strobes every output 0 to 10 ns after it, at 20 MHz. Every port
       delay of both modes is set against its clock at the pin.
   * - output loads
     - 10 pF on the pixel bus, and the same on ``adc_clk``, ``irq`` and
       ``spi_miso``, whose board loads the requirements leave open.
   * - IR drop
     - 3% per rail (36 mV), all of it for this one level

At ``SINE_ENTRIES`` = 96 the cells split over the units as follows. Its run
record holds the reports.

.. list-table::
   :header-rows: 1

   * - Instance
     - Cells
   * - ``u_address``
     - 6,599
   * - ``u_tracker_x``, ``u_tracker_y``
     - 4,595 each
   * - ``u_sharpness``
     - 3,115
   * - ``u_scatter``
     - 2,269
   * - ``u_readout``
     - 1,670
   * - ``u_regs``
     - 1,397
   * - ``u_bank0`` to ``u_bank3``
     - 1,202 each
   * - ``u_frame``
     - 806
   * - ``u_capture``
     - 759
   * - ``u_spi``
     - 387
   * - ``u_reset``
     - 59
   * - ``u_dco_mux``, ``u_sck_mux``
     - 1 each

The total is 31,061. The SRAM figures come from the kit's slow-corner and fast-corner Liberty views.
The floorplan, the cell area and the IR-drop estimate are trial estimates until
RTL freeze and the first routed run.


Verification and sign-off
=========================

This document and the bit-accurate reference model come before the RTL. The
self-checking top-level testbench is written from this document and *nefyn-lsr
interface* by an author other than the RTL's. It compares whole frames,
energies and register reads with the reference model. Its runs are:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Run
     - Covers
   * - ``workload``
     - Sustained frames at full rate. Prints ``FIGURE cycles_per_sample``
       (``clk`` cycles between two frame-done interrupts divided by
       ``FRAME_SAMPLES``, at most 2.0) and gives the activity for power.
   * - ``resets``
     - Each reset alone in mid-traffic, and an access in the first cycle after
       each reset ends. A soft reset during readout.
   * - ``reset_mix``
     - Resets together and overlapping, at their minimum lengths, from a random
       start state. Soft reset and capture disable at each FIFO pointer value.
   * - ``reset_cycles``
     - Each reset at its minimum length in each cycle of a transfer between
       clocks (FIFO write and pointer crossing, SPI request and acknowledge).
   * - ``swap``
     - A frame boundary between two deposits to one pixel, deposits in flight
       at the swap, and the drain and clear of one buffer while the other fills.
   * - ``saturation``
     - Pixels driven past the 22-bit sum and the 10-bit weight.
   * - ``edges``
     - Frame edges and corners, coordinates 0 and 126.75, and pixels that take
       no sample.
   * - ``dco_sweep``
     - ``adc_dco`` phases across the ``clk`` period, jitter, a missing and an
       extra edge, overrun and restart.
   * - ``spi``
     - Reads and writes at 10 MHz, a write in the first cycle after ``rst_n``,
       ``spi_cs_n`` rising one ``clk`` cycle after the last ``spi_sck`` edge of
       a write, frames cut short, W1C against a hardware set, a late read.
   * - ``frame_length``
     - ``FRAME_LENGTH`` written mid-frame below the current count, below the
       minimum, and in the swap cycle.
   * - ``dither``
     - Several dither cycles with steps in both directions, equal energies, and
       a host offset write in the update cycle.
   * - ``bus_reset`` (from release 1.3)
     - Two soft resets during a readout, one with ``pix_clk`` rising at W + 1
       and one with it falling, on a valid pixel and in line blanking. The bus
       must keep its value until the first falling edge and then stay idle, and
       a later frame must match the model.
   * - ``dither_pause`` (from release 1.3)
     - Capture disabled at the last sample of a frame and enabled again after a
       pause shorter or longer than the readout, before the X update in one run
       and before the Y update in the other. Each update must match the model.

The project's scripts cover what the sign-off command does not measure.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Script
     - Checks
   * - latency simulation (``make latency``)
     - Capture-to-write latency over a sweep of ``adc_dco`` phases, with one
       standing entry and with a synchronizer delayed by one cycle. It may look
       inside the design, fails above the limit of section Latency, and reports
       the worst edge count, which is expected to be 11.
   * - Murphi models (``make model``)
     - The bank pipeline cycle by cycle (read, capture, add, write,
       forwarding, drain and clear) with the buffer swap, and the messages
       that hand a buffer between filling, frame done, draining and clean. They
       check ownership, data, order and deadlock at the smallest size at which
       requests collide, with sums reduced to small counters. Each
       counterexample becomes a bench case. They run outside CI.
   * - floorplan check
     - Utilization, macro positions, halos and orientations, pad sides and
       order, routing layers, the Metal5 straps over the macros and the scan
       chains of the placed design, in CI.
   * - scan shift simulation
     - Alternating patterns through each chain in ``test_mode``.
   * - four-state reset simulation
     - An Icarus run from unknown state, in which no control output and no
       macro control pin may be unknown after ``rst_n``.
   * - insertion and skew script
     - ``clk`` insertion and skew from the ``CLK`` pad to each sink, SRAM
       clock pins included, ``adc_dco`` insertion, and the skew of the pixel
       output registers, against the budgets of sections Clock tree and
       Budgets.
   * - layer check (``make layers``)
     - Every wire, via and cell pin of the signal and clock nets on Metal1 to
       Metal5, and each port above Metal5 only as its own bond pad. It stands
       in for the sign-off command's top-layer item, which counts the ports.
   * - current density and utilization
     - Each supply segment within the technology's DC current limits, and the
       placed and routed utilization against the outline.
   * - mutant proofs (``make mutant-proofs``)
     - An equivalence proof (signal correspondence and PDR in ABC) of each
       mutant that the bench does not catch, on a harness of the units that
       decide the mutated register, with two bad inputs that must give a
       counterexample.
   * - strict antenna check (``make antenna-strict``)
     - The kit's antenna deck on the finished GDS with the diode credit taken
       off: every net without a diode of more than 0.16 um2 is held to the
       ratios without a diode, whatever metal joins the diode. The sign-off
       command's antenna check reads the database, where the SRAM pins carry
       no antenna values, and the kit's deck credits a diode that only a
       higher metal reaches; this check sees both. Its bad input is the GDS
       with the antenna diode cell emptied.
   * - sum bound (``make sum-bound-fault-check``)
     - The ``saturation`` run's check of every pixel sum against
       1,023 x 4,095, seen to fail with the weight limit raised in a copy of
       the models.

``signoff`` runs one configuration, ``signoff/nefyn_lsr.toml``, with modes
``func`` and ``shift`` at the slow, typical and fast corners. Its checks (lock,
design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure,
crossings, placement, macros, grid, routing, antenna, power, ir, drc, lvs,
corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions,
goals and record) sign the design off together with the scripts above. The
targets are kept in ``signoff/nefyn_lsr.limits.toml``, and each timing
exception carries a written reason.

ECO 1
-----

Release 1.1 adds ``STATUS.readout_done``, ``IRQ_ENABLE[2]`` and the ``ID``
value 0x4C535202 (*nefyn-lsr interface*, section Registers) as a functional
ECO on the routed release 1.0 database. The sources of release 1.0 stay as
they are, so that ``make`` still rebuilds that database. The change is kept as
patches in ``eco/eco1``, for the RTL, the reference model, the testbench and
the own checks' benches, which ``make eco1-sources`` applies to a copy under
``build/eco1/src``. A patch that needs an offset or fuzz fails.

The ECO is built in four steps:

#. The patched copy is synthesized with the frozen synthesis settings.
#. ``eco/eco1/cones.py`` flattens both synthesized netlists and simulates
   each register's inputs on 65,536 random patterns at the registers, ports
   and macros. A register whose data input differs, or that only the patched
   netlist has, gets its fan-in cone copied. Cone nets whose patterns equal
   those of a net of the frozen netlist are taken from the database instead,
   unless the net is 1 or 0 in fewer than 64 patterns.
#. ``eco/eco1/eco.tcl`` runs on a copy of the routed release 1.0 database.
   It creates the cone cells, moves the changed registers' data pins onto
   them and removes the gates of the old cones that drive nothing. Each new
   cell is placed at the centre of the cells that it connects to and
   legalized with every start cell locked. A new flip-flop becomes a scan
   flip-flop. Its clock, reset and scan enable pins go to the nets of the
   nearest registers that share its clock and reset and whose nets have a
   load to spare under the fanout limit of 8, so it hangs on an existing leaf
   of the ``clk`` tree, and it is stitched into the chain after its nearest
   peer. A reused net that the new loads take over the limit gets a buffer
   for them. Repair then acts only on the new cells and nets. The nets whose
   pins changed or moved lose their wires and are routed again, antennas are
   repaired and the rows are filled. The start database is extracted and timed
   in a session of its own, because extraction rewrites the stored wires.
#. The flow's final report step writes the database, netlist and GDS, and the
   GDS gets its seal ring and fill as in release 1.0, with 0.42 um between fill
   boxes for the kit's filler rules.

The ECO has its own sign-off configuration, ``signoff/nefyn_lsr_eco1.toml``.
It shares release 1.0's settings through ``signoff/nefyn_lsr.common.toml``
and the locked limits, proves the ECO netlist against the resynthesized
patched netlist, holds ports, pins, pin order, outline, placement and clock
tree to the release 1.0 database apart from the two new flip-flops, and runs
every rule of the kit's DRC deck. Its targets are derived in the ECO record.

ECO 2
-----

Release 1.2 adds spare cells and a revision code to release 1.1, so that a
later fix of this function can be made in the metal and via masks alone. It is
built as ECO 2 on release 1.1's routed database, which is the output of ECO 1's
stage, by the rules of section ECO 1. The released sources and scripts stay as
they are, the change to the RTL, the model and the benches is a set of patches
in ``eco/eco2`` applied after ECO 1's, and the ECO has its own sign-off
configuration, ``signoff/nefyn_lsr_eco2.toml``.

Spare cells
~~~~~~~~~~~

The spare cells are grouped in islands. Every island holds the same 16 spare
cells and a tie pair of its own. The mix follows the cell types that the
synthesized netlist uses most (two-input NAND and NOR gates, inverters, XNOR
gates and the AOI and OAI gates), those that ECO 1's cones used most (NOR2,
NAND2, NAND3, NOR3 and AOI22), a flip-flop of the design's own scan type with
reset, and a buffer strong enough to take over a repaired net:

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Cell
     - Per island
     - Use in release 1.1
   * - ``sg13g2_nand2_1``
     - 2
     - 6,354 in the synthesized netlist, the most used type; 24 in ECO 1's cones
   * - ``sg13g2_nor2_1``
     - 2
     - 3,069; 26 in ECO 1's cones
   * - ``sg13g2_inv_1``
     - 2
     - 3,657
   * - ``sg13g2_xnor2_1``
     - 1
     - 2,456 (an XOR is an XNOR and an inverter)
   * - ``sg13g2_o21ai_1``, ``sg13g2_a21oi_1``
     - 1 each
     - 2,280 and 2,028
   * - ``sg13g2_nand3_1``, ``sg13g2_nor3_1``, ``sg13g2_a22oi_1``
     - 1 each
     - 1,380, 229 and 439; 10, 6 and 6 in ECO 1's cones, where they formed the
       read multiplexer
   * - ``sg13g2_sdfrbpq_1``
     - 2
     - the scan flip-flop with reset of 3,090 of the 3,156 flip-flops
   * - ``sg13g2_buf_4``
     - 2
     - drives a repaired net of up to 8 loads, or a long wire from a weak gate
   * - ``sg13g2_tiehi``, ``sg13g2_tielo``
     - 1 each
     - hold every spare input of the island

An island covers about 72 um of row. The spare cells are the only cells of
the design that drive nothing.

The size of an island's reach follows from the slack that a fix has to spend.
A fix that puts a spare gate into a path between two flip-flops adds two wires,
from the launching flip-flop to the island and from the island to the
capturing one, and one gate. A signal wire has about 0.17 fF and 2.1 Ohm per
um, so 300 um of Manhattan distance is about 52 fF. Read from the slow-corner
Liberty tables on the worst edge of each cell, with the launching flip-flop's
extra delay into that load, the longer setup at the slower slew and the 5%
derate, two such wires and the gate add 0.83 ns for an inverter, 1.02 ns for
a NAND2 and up to 1.52 ns for a NOR3, whose rising output drives about
13.8 kOhm. The worst register-to-register setup slack of release 1.1 is
+1.305 ns at the slow corner. A fix therefore drives a wire of more than
100 um from any spare gate but an inverter or a NAND2 through a spare
``sg13g2_buf_4``, which keeps the worst case (a NOR3 and the buffer) at about
+0.48 ns over 300 um. Every island holds two of these buffers.

Every flip-flop of the design must lie within 300 um, in Manhattan distance,
of a spare of each type. An island's cells spread over about 72 um of row and
take the free sites nearest its centre that no Metal2 wire covers (section The
stage), so the islands are placed to cover every flip-flop within 270 um of a
centre. The stage then measures the distance from every flip-flop to the
placed cells of each type and adds an island at the flip-flop farthest from a
type until every one is within 300 um. The spare check measures the same
distance on the finished database.

Islands are placed along the data flow. The stage takes the flip-flops of the
database and seeds one island at the flip-flop nearest the centre of the
register file's and the SPI target's flip-flops, and one at the flip-flop
nearest the centre of each bank's flip-flops, which puts it in the bank
channel beside the capture registers. It then adds islands, one at a time, at
the flip-flop that brings the most flip-flops still uncovered within 270 um,
until none is left. On release 1.1 that gives 30 islands, and the reach step
adds two more (*ECO 2 and release 1.2*, section The spare cells as built).
The 32 islands hold 512 spare cells, 1.65% of the 30,985 logic cells, and 64
tie cells.

Each spare input is held by a tie cell of its own island, never by a rail, and
each spare output is left open. A gate input and the flip-flop's ``D``,
``SCD`` and ``SCE`` pins go to the tie-low cell, the flip-flop's ``RESET_B`` to
the tie-high cell. The reset trees are left as they are, because the state of
an unused flip-flop is never read and the reset nets then keep their loads and
wires. An island's tie-low cell thus holds 36 inputs and its tie-high cell 2. The
fanout limit of 8 bounds the slew and delay of a switching net, and the timer
leaves constant pins out of it, so one tie pair an island is enough.
A flip-flop with a tied clock pin is unclocked, which the timing
checks and the clock tree check reject, so each spare flip-flop's ``CLK`` pin
goes on the nearest leaf net of the ``clk`` tree that has a load to spare under
the fanout limit of 8, behind a clock gate or not. A fix that uses a spare
flip-flop moves its ``RESET_B`` to the nearest reset net with a load to spare,
its ``D`` to its logic and its ``CLK`` to a leaf of the clock gate that its
logic needs, all in metal.

The spare flip-flops are the only flip-flops outside the scan chains (section
Test).

Revision code
~~~~~~~~~~~~~

``ID[7:0]`` is the revision code (*nefyn-lsr interface*, section Registers).
Each bit comes from a revision cell of its own, a ``sg13g2_buf_1`` behind the
wrapper ``revision_cell``, whose input sits on one of the two nets of a tie
pair (``revision_ties``). A bit is 1 when its cell's input is on the tie-high
net. The eight cells and the tie pair, the revision row, stand in the register
file's region next to the read data registers. Release 1.2 reads 0x03.

To change a bit, the input wire of its revision cell is cut from one tie net
and routed to the other. The edit changes wires and vias on Metal1 to Metal3
and Via1 and Via2, within a few micrometres of the row, and leaves every cell,
the base layers and Metal4 and above as they are. The DRC and LVS of the
release that makes the edit check it. LVS then sees the cell's input on the
other tie net.

The revision cells are boundary cells of the cone step, as flip-flops and
macros are. A compare by function would find only bit 0 changed between
0x4C535202 and 0x4C535203, copy the cone of bit 0 alone and leave bits 1 to 7
folded into constants, so the next revision would have no cell to edit for
them. With the revision cells as boundaries, every register that reads
``ID[7:0]`` is rebuilt on its own cell.

The stage
~~~~~~~~~

``eco/eco2/eco.tcl`` runs on a copy of release 1.1's routed database. Its
steps:

#. A netlist is written from release 1.1's database and
   ``eco/eco2/cones.py`` compares it by function with the patched netlist, as
   in ECO 1, with flip-flops, clock gates, macros, pads and the revision cells
   as boundaries. Only that netlist names the database's cells, because ECO
   1's cones are renamed in the database. The stage stops when the driver of a
   reused net has another master in the database than in that netlist.
#. The cones and the revision row are copied in, the read data registers are
   moved onto their new cones and the old gates are removed. Their sites are
   filled with fill cells, which a new cell can take as it takes any other
   free site, so that no row is left with empty sites. A reused net
   that the new loads take over the fanout limit of 8 gets a buffer that
   drives the new loads and the old ones nearest to them, as in ECO 1.
#. The islands are placed by query, as above. No start cell moves. A new cell
   takes the free sites nearest its place that have no Metal2 wire above them
   or within one track, since a held wire over a Metal1 pin leaves the router
   no access to it. Only the fill cells in those sites are removed and the
   rest of each removed fill cell's sites is filled again, so every other fill
   cell keeps its master and place.
#. The ties are connected and each spare flip-flop is hung on its clock leaf.
#. The nets whose pins changed lose their wires and are routed again while
   every other wire is held. In a separate session read from the DEF, every
   other net is made special, with its wires, vias and the router's patches
   as special wiring, the changed nets are routed, and their wiring is copied
   back into the database, which keeps its own lineage. A plain incremental
   route would also move neighbouring nets and clock trunks. The edited
   database is then checked for router violations and antennas. A held net
   that stays in a violation with a changed net is routed again with them in
   a further round, and recorded.
#. The database, netlist, constraints and the GDS with seal ring and fill
   (0.42 um filler space) are written to a folder of their own.

Each clock leaf that takes a spare flip-flop is routed again, so the stage
reports the slack of the paths into that leaf's registers before and after.
It fails on a router violation or an antenna violation left on a changed net,
since a repair would add cells beyond the plan.

ECO 2's sign-off holds ports, pins, pin order, outline, placement and clock
tree to release 1.1's database. The spare cells, their ties, the revision row,
the new cone cells and the removed gates of the old cones are excepted. Its
goals bound cells added, removed, moved and resized and nets rerouted, as
derived in the ECO record.

ECO 3
-----

Release 1.3 mends two faults of release 1.2 and corrects two constraints:

* A soft reset idles the pixel bus at a falling ``pix_clk`` edge (section
  Readout and pixels).
* The dither update compares E(f-3) with E(f-2) after any pause in the samples
  (section Sharpness and dither).
* ``spi_mosi`` and ``spi_cs_n`` are timed from the falling edge of ``spi_sck``,
  on which the host changes them (*nefyn-lsr interface*, section SPI port).
* The ``adc_dco`` capture is timed with 0.5 ns of cycle-to-cycle jitter as
  setup uncertainty (section Budgets).

``ID`` reads 0x4C535204. The change is built as ECO 3 on release 1.2's routed
database by the rules of section ECO 1. The patches in ``eco/eco3`` are applied
after those of ECO 1 and ECO 2, and the constraint patch ``eco/eco3/sdc.patch``
is applied to a copy of the flow scripts under ``build/eco3/scripts``, from
which the ECO's stage, sign-off and hand-off read the constraints. The ECO has
its own sign-off configuration, ``signoff/nefyn_lsr_eco3.toml``.

The patch adds three flip-flops and a few gates. It is made before the masks,
so it uses free sites on every layer as ECOs 1 and 2 did, and leaves the 512
spare cells of ECO 2 for a later fix in the metal and via masks alone. Its stage,
``eco/eco3/eco.tcl``, has the steps of ECO 2's stage without the islands, and
hangs each new flip-flop on the clock, reset and scan enable nets of its
nearest peer and stitches it into the chain after that peer, as ECO 1's stage
does. ``eco/eco3/cones.py`` compares the netlist written from release 1.2's
database with the patched netlist and lists, beside the changed cones:

* each register whose reset pin moves to another reset. It goes on the reset
  net of its nearest peer, a register on the same clock and reset in the
  patched netlist, that has a load to spare under the fanout limit of 8.
* each revision cell whose input moves to the other tie net of the revision row.
  Release 1.3 moves bits 0, 1 and 2.

The copied cones keep synthesis's smallest cells, which cannot drive the long
nets between the reset unit, the sharpness unit and the pixel port. Once the
new cells are placed, the stage repairs slew, capacitance and fanout and then
setup and hold on the new nets, with every start net held and every start
cell held but the loads of new nets, which the timer needs free to buffer in
front of them. A start cell that the repair resizes is put back to its master,
and each cell that the repair adds or resizes takes the free sites nearest its
place, so that no start cell moves.

ECO 3's sign-off holds ports, pins, pin order, outline, placement and clock
tree to release 1.2's database, with the new cells, the new flip-flops on their
clock leaves and the removed gates excepted, and bounds cells added, removed,
moved and resized and nets rerouted, as derived in the ECO record.
