OFDR zoom-transform engine
==========================

``ofdr_engine`` turns one resampled OFDR sweep record into local spectra for the
strain correlator. It computes a zoom transform (a chirp-z transform evaluated as
a direct convolution) of a 4,096-sample record, 64 range bins at a time, windows
32-bin gauges of those bins, and sends the inverse transform of each gauge on a
valid/ready stream. The block is flat, built on sky130_fd_sc_hd with nine
sky130 SRAM macros, and is signed off at the long-life grade at 85 MHz at
ss_100C_1v60.

The ports, the register map, the ring frame and the stream are given in the
Interface description. This document gives the function, the arithmetic, the
clocking, the memories, the floorplan and the timing plan.

Function
--------

A sweep job runs as follows.

1. The resampler sends samples on ``smp_data`` with ``smp_valid``. A sample with
   ``smp_start`` set begins a sweep. The ingress crosses the samples into the
   core clock domain through an asynchronous FIFO.
2. If the engine is enabled and the sweep buffer is free, the start sample and
   the next 4,095 samples are written into the sweep buffer as record samples
   ``x[0]`` to ``x[4095]``. The committed configuration is copied at the start
   sample (the snapshot).
3. When the record is complete and a range-buffer bank is free, the engine
   computes ``window_count`` zoom windows of 64 bins each and writes them into
   that bank.
4. When all windows are written, the bank is handed to the gauge unit together
   with the snapshot's gauge settings, and the sweep buffer is released for the
   next record.
5. The gauge unit windows each 32-bin gauge, runs a 32-point inverse transform
   and sends 32 words a gauge on the spectrum stream.

Sweep starts that arrive while the sweep buffer holds a record (captured or
being processed) are dropped and counted in ``DROPPED``. A start during a
capture restarts the capture at the new start sample, counts one abort in
``ABORTED`` and takes a new snapshot. While ``CTRL.enable`` is 0 no new capture
starts; starts are then ignored and not counted, and a capture or job already
running completes.

Zoom transform
~~~~~~~~~~~~~~

Frequencies and phases are in turns. ``zoom_start`` (F) and ``zoom_step`` (S)
are unsigned 32-bit numbers in units of 2^-32 turns per sample. Window ``w``
(0 to ``window_count`` - 1) starts at ``Fw = (F + 64 * w * S) mod 2^32``, and its
bin ``k`` (0 to 63) is

.. code-block:: text

   X_w[k] = post(k) * sum over n = 0..4095 of ( x[n] * pre_w(n) ) * h(k - n)

   pre_w(n) = exp(-j 2 pi (Fw n + S n^2 / 2) / 2^32)
   h(m)     = exp(+j pi S m^2 / 2^32)
   post(k)  = exp(-j pi S k^2 / 2^32) = conj(h(k))

so that ``X_w[k]`` is the transform of the record at ``Fw + k S``.

Phases are carried as 33-bit unsigned numbers in units of 2^-33 turns, so that
every phase is exact:

.. code-block:: text

   P_w(n) = (2 Fw n + S n^2) mod 2^33        pre-chirp phase of sample n
   K(m)   = (S m^2) mod 2^33                 kernel phase of index m

The chirp generator computes both by second-order recursion (additions only).

Table lookup
~~~~~~~~~~~~

Each chirp table holds 256 words for a quarter wave. Word ``i`` holds
``c = round(2047 cos(2 pi i / 1024))`` in bits [27:16] and
``s = round(2047 sin(2 pi i / 1024))`` in bits [11:0], both signed 12-bit; the
other bits are written as 0 and ignored. The host loads the table over the
ring; the values must lie within -2047 to 2047.

A phase ``P`` (33 bits) is looked up with its top ten bits, truncated:
quadrant ``q = P[32:31]`` and index ``i = P[30:23]``. With ``(c, s)`` read at
``i``, the value ``(C, S) = cos + j sin`` of the phase is

======  =========  =========
q       C          S
======  =========  =========
0       c          s
1       -s         c
2       -c         -s
3       s          -c
======  =========  =========

Negation is two's complement in 12 bits.

Arithmetic
~~~~~~~~~~

All values are two's complement. ``rnd(v, r)`` is ``floor((v + 2^(r-1)) / 2^r)``
(round half up, an arithmetic shift after adding half), and ``sat16`` clips to
-32768 to 32767.

============================  ==================================================  =========
step                          operation                                           width
============================  ==================================================  =========
sample                        ``x[n]``                                            16
pre-chirp value               ``(pc, ps) = lookup(P_w(n))``                       12 + 12
pre-chirped sample            ``ai = rnd(x * pc, 15)``, ``aq = rnd(-(x * ps), 15)`` 12 + 12
kernel                        ``(hc, hs) = lookup(K(m))``                         12 + 12
lane product                  ``pr = ai hc - aq hs``, ``pi = ai hs + aq hc``      25 + 25
accumulator                   ``Ar = sum pr``, ``Ai = sum pi`` over n             36 + 36
post-chirp value              ``(hc, hs) = lookup(K(k))``, used as ``(hc, -hs)``  12 + 12
post-chirped bin              ``yr = Ar hc + Ai hs``, ``yi = Ai hc - Ar hs``      49 + 49
range bin                     ``br = sat16(rnd(yr, b))``, ``bi = sat16(rnd(yi, b))`` 16 + 16
============================  ==================================================  =========

``x * pc`` is at most 2^15 * 2047 in magnitude, so the pre-chirped sample
always fits 12 bits. The 36-bit accumulator holds 4,096 products of at most
2 * 2047^2 with room to spare. The bin shift is ``b = 16 + bin_shift`` (16 to
47), from the gauge settings of the snapshot. The range-buffer word is
``{br, bi}`` (I in bits [31:16]).

Lanes and passes
~~~~~~~~~~~~~~~~

``LANES`` (package ``ofdr_pkg``) complex multiply-accumulate lanes work on one
window at a time. A window takes ``PASSES = ceil(64 / LANES)`` passes. In pass
``p`` lane ``j`` accumulates bin ``k = p * LANES + j``; a lane whose ``k`` is 64 or
more (the last pass when ``LANES`` does not divide 64) has no bin, is clock-gated
and writes nothing.

Every pass reads the whole record from the sweep buffer, one sample a cycle, in
the order ``n = 0`` to 4095, and broadcasts the pre-chirped sample to every
lane in the same cycle. The kernel enters lane 0 and moves one lane a cycle:
lane ``j`` uses ``h(k - n)`` with sample ``n``. The generator therefore sends the
kernel indices ``m = p * LANES + LANES - 1`` down to ``p * LANES - 4095``; the first
``LANES - 1`` values preload lanes 1 to ``LANES - 1`` before sample 0 arrives. Each
lane latches the kernel value it holds at sample 0, ``h(k)``, as its post-chirp
value.

At the end of a pass each lane copies its two accumulators and its post-chirp
value into its drain register, and the next pass starts at once. The drain
registers form a chain, clocked by the ungated core clock, which shifts the
bins to the post-chirp unit at the head of the lane chain. Bin ``k`` of window
``w`` is written at range-buffer address ``64 * w + k``. A pass takes
``4096 + LANES - 1`` cycles plus at most a few cycles of restart, and the
window's figure ``window_cycles / PASSES`` is at most 4,112.

Gauges
~~~~~~

The gauge settings (``gauge_first``, ``gauge_count``, ``window_select``) travel with
the range-buffer bank. Gauge ``g`` covers bins ``b0 = gauge_first + 16 g`` to
``b0 + 31``. Gauges are sent for ``g = 0, 1, ...`` while ``g < gauge_count`` and
``b0 + 31 < 64 * window_count``; if ``gauge_first + 31`` already lies outside the
filled bins, the bank produces no output and is released.

For each gauge, bin ``i`` (0 to 31) with value ``(br, bi)`` is weighted by the
coefficient ``wt = window[32 * window_select + i][15:0]`` (unsigned, units of
2^-16):

.. code-block:: text

   ur = rnd(br * wt, 16)      ui = rnd(bi * wt, 16)       (16 bits each, no overflow)

The 32-point inverse transform is a radix-2 decimation-in-frequency transform
in five stages ``s = 0..4`` on a working store ``x[0..31]`` loaded with
``x[i] = (ur, ui)``. Stage ``s`` has span ``d = 16 >> s``; for every group base
``g`` (multiples of ``2d``) and ``i = 0..d-1``, with ``a = x[g + i]``,
``c = x[g + i + d]`` and ``t = i << s``:

.. code-block:: text

   x[g + i]     = (floor((ar + cr + 1) / 2), floor((ai + ci + 1) / 2))
   (er, ei)     = (ar - cr, ai - ci)                                  17 bits each
   x[g + i + d] = (sat16(rnd(er Wr[t] - ei Wi[t], 15)), sat16(rnd(er Wi[t] + ei Wr[t], 15)))

with ``Wr[t] = round(16384 cos(2 pi t / 32))`` and
``Wi[t] = round(16384 sin(2 pi t / 32))`` for ``t = 0..15`` (a constant table in
the RTL). The output word ``m`` (0 to 31, in natural order) is
``Y[m] = x[bitrev5(m)]``, sent as ``{Yr, Yi}`` with ``spec_last`` on ``m = 31``. The
stage scaling makes the result the inverse transform divided by 32.

Reference model
~~~~~~~~~~~~~~~

``model/ofdr_model.py`` implements every step above bit for bit and is the
reference for the testbench vectors. Its own test compares the zoom bins with a
direct DFT at the zoom frequencies.

Clocks and resets
-----------------

=========  ==========  ==================  =======================================
clock      frequency   period              domain
=========  ==========  ==================  =======================================
core_clk   85 MHz      11.764 ns           engine, buffers, gauge unit, stream
smp_clk    62.5 MHz    16.0 ns             sample input side of the ingress FIFO
ring_clk   20 MHz      50.0 ns             ring node and ring side of the handshake
=========  ==========  ==================  =======================================

The three clocks are mutually asynchronous. Each reset (``core_rst_n``,
``smp_rst_n``, ``ring_rst_n``) is active low, is asserted asynchronously in its
own domain and is released through a two-stage reset synchronizer in that
domain. A reset of one domain never clears a flip-flop of another domain. Each
crossing is instead brought back to a clean state by a handshake between its
two sides after either side has been reset.

Minimum reset length: each reset must stay asserted for at least four periods of
its own clock, with that clock running. Nothing more is needed, because the
crossings recover by handshake after the release.

Sample crossing
~~~~~~~~~~~~~~~

The ingress FIFO has 8 entries of 17 bits (``smp_start`` and ``smp_data``) with
Gray-coded pointers. Its two sides keep a link state, exchanged through
synchronizers:

================  ========================================================================
side, state       behaviour
================  ========================================================================
core CLOSED       entered by a core reset, or when the sample side stops running; the read
                  pointer is held at 0 and no entry is read; ``closed`` is exported as 1
core ARMED        entered from CLOSED once the sample side reports ``cleared``; ``closed``
                  is 0; goes back to CLOSED if the sample side reports neither
                  ``cleared`` nor ``run``
core OPEN         entered from ARMED once the sample side reports ``run``; entries are read
sample HOLD       entered by a sample reset, or from RUN when the core reports ``closed``;
                  no entry is written and the write pointer is held
sample CLEARED    entered from HOLD once the core reports ``closed``; the write pointer is
                  set to 0 on that transition; ``cleared`` is exported as 1
sample RUN        entered from CLEARED once the core reports ``closed`` = 0; samples are
                  written; ``run`` is exported as 1
================  ========================================================================

The write pointer is changed only while the core side reads nothing, so the
core never sees a pointer that jumps. Samples that arrive while the sample side
is not in RUN are discarded. When the core leaves OPEN during a capture, the
capture is aborted and counted. After both resets have ended, sample
acceptance resumes within 300 ns.

Ring handshake
~~~~~~~~~~~~~~

The ring side holds one access (write flag, address, write data) in registers
that no reset clears, and raises ``req``. The core side synchronizes ``req``,
performs the access in one core cycle (registers) or a few (tables), holds the
read data and status, and raises ``ack``. The ring side takes the result and
lowers ``req``; the core side then lowers ``ack``. The core side accepts a new
request only after it has seen ``req`` low since its own reset, so a request left
high across a core reset is never executed late. The ring side issues no
request while a synchronized ``core_live`` flag is 0 (the frame gets REFUSED),
and withdraws a request whose answer has not arrived by the frame's deadline
(TIMEOUT). A write is applied to the core's registers in a single core cycle
from the held data, so a ring reset cannot tear it.

Pipeline
--------

Core clock edges from the sweep-buffer read to the accumulator:

=======  ===============================================  =======================================
edge     sample path                                      kernel path
=======  ===============================================  =======================================
E0       sweep buffer latches the read address            chirp table 1 read issued earlier
E1       capture register beside the macro                capture register beside the table
E2       bank and half select, x[n] register              quadrant and sign fix
E3       pre-chirp partial products                       kernel aligned to lane 0 at E6
E4       pre-chirp sum, rounding to 12 bits
E5       broadcast register, one for each pair of lanes
E6       lane operand register                            lane kernel register
E7-E9    multiply in two stages, complex sum (25 bits)
E10      36-bit accumulate (the only loop)
=======  ===============================================  =======================================

From a sweep-buffer read to every lane's multiplier input takes six cycles.
The SRAM read data appears after the falling edge of the clock, so a read gets
half a cycle; no logic sits between a ``dout`` pin and its capture register.

Memories
--------

==================  ==================================  ===========================  ================
instance            macro                               use                          ports
==================  ==================================  ===========================  ================
sweep buffer 0-3    sky130_sram_2kbyte_1rw1r_32x512_8   record, two samples a word   port 0
chirp table 0, 1    sky130_sram_1kbyte_1rw1r_32x256_8   quarter wave, copies         port 0
range buffer 0, 1   sky130_sram_1kbyte_1rw1r_32x256_8   ping-pong bin banks          port 0
window table        sky130_sram_1kbyte_1rw1r_32x256_8   eight 32-point windows       port 0
==================  ==================================  ===========================  ================

Sample ``n`` lies in sweep buffer ``n[11:10]``, word ``n[9:1]``, half ``n[0]`` (half 0
in bits [15:0]). The ingress writes each sample into its half with the byte
write mask. Chirp table 0 serves the pre-chirp and chirp table 1 the kernel; a
ring write to the chirp table writes both copies, and a ring read returns copy
0. Port 1 of every macro is unused: its chip select is held inactive and its
clock and address are tied low. The macros have a typical-only timing model, so
every timing figure that rests on them is an estimate.
