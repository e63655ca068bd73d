OFDR zoom-transform engine
==========================

``ofdr_engine`` turns one resampled OFDR sweep record into local spectra for the
strain correlator. It computes a zoom transform (a chirp-z transform evaluated as
a direct convolution) of a 4,096-sample record, 64 range bins at a time, windows
32-bin gauges of those bins, and sends the inverse transform of each gauge on a
valid/ready stream. The block is flat, built on sky130_fd_sc_hd with nine
sky130 SRAM macros, and is built to sign off at the long-life grade at 85 MHz
at ss_100C_1v60.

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
   that bank. The first job after a core reset fills range bank 0, and jobs
   then alternate between the banks.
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
running completes. A start while ``CTRL.enable`` is 0 is an ordinary sample of a
capture already running. A capture waits for all 4,096 samples. A sample or
core reset ends one that the resampler leaves unfinished.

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

==================  ======================================================  =======
step                operation                                               width
==================  ======================================================  =======
sample              ``x[n]``                                                16
pre-chirp value     ``(pc, ps) = lookup(P_w(n))``                           12 + 12
pre-chirped sample  ``ai = rnd(x * pc, 15)``, ``aq = rnd(-(x * ps), 15)``   12 + 12
kernel              ``(hc, hs) = lookup(K(m))``                             12 + 12
lane product        ``pr = ai hc - aq hs``, ``pi = ai hs + aq hc``          25 + 25
accumulator         ``Ar = sum pr``, ``Ai = sum pi`` over n                 36 + 36
post-chirp value    ``(hc, hs) = lookup(K(k))``, used as ``(hc, -hs)``      12 + 12
post-chirped bin    ``yr = Ar hc + Ai hs``, ``yi = Ai hc - Ar hs``          49 + 49
range bin           ``br = sat16(rnd(yr, b))``, ``bi = sat16(rnd(yi, b))``  16 + 16
==================  ======================================================  =======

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
registers form a chain, which shifts the bins to the post-chirp unit at the
head of the lane chain. Each drain register has a clock gate of its own, apart
from the lane's gate, and a gated lane never stops a bin that is still draining
(see Clock structure). Bin ``k`` of window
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
and withdraws a request whose answer has not arrived by the frame's deadline,
14 ``ring_clk`` cycles (read) or 16 (write) after the frame's byte 0 arrived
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

The sweep buffers, the range buffers and the window table take their port-0
clock through a clock gate that is open only while the macro is selected. The
two chirp tables are read in nearly every cycle of a pass and run on the free
clock. The gates are described in Clock structure.

Floorplan
---------

The outline is a 1.5:1 rectangle with its north-east corner cut out for the
resampler. The notch is 40% of the die width by 35% of the die height. The die
and the core are both this notched polygon, and the core stands 20 um inside
the die on all edges, the notch's edges included. The inset leaves a routed
margin for the tie-offs of the SRAM pins that face the boundary. If a step of
the flow cannot take a polygon, the die is made rectangular with hard placement
and routing blockages over the notch, and the LEF states the notch.

The floorplan is generated by a Python script that finds macros and pins by
query. The outline was sized from the cell area as derived below, and it is now
held at the released die of 3,173.10 x 2,115.40 um, because the chip has placed
the block. The script takes the die height from ``FLOORPLAN_DIE_HEIGHT`` in
``flow/config.mk`` and checks the margins given below before it places
anything. The utilization at this outline is reported as measured. The
floorplan check fails on any other outline and holds the utilization within 5
points of the 45% at which the outline was sized.

Outline size
~~~~~~~~~~~~

You size the core at the starting utilization of 45%, counted over standard
cells and macros together:

.. code-block:: text

   A_core = (A_cells + A_macros) / 0.45

The nine macros cover 2,091,717 um2 (four of 683.10 x 416.54 um and five of
479.78 x 397.50 um). A die of height H and width 1.5 H covers 1.29 H^2 once it
is notched. The 20 um inset along its perimeter of 5 H takes 100 H - 1,600 um2
of that, where the constant corrects the six corners. H is therefore the
positive root of

.. code-block:: text

   1.29 H^2 - 100 H + 1,600 = A_core

With the planned cell area (see Sizes):

==========  ===================
item        planned value
==========  ===================
cell area   0.45 mm2 (estimate)
macro area  2.092 mm2
core area   5.648 mm2
die box     3,197 x 2,131 um
core box    3,157 x 2,091 um
notch       1,279 x 746 um
==========  ===================

Macro placement
~~~~~~~~~~~~~~~

Orientations are given in OpenROAD's names. In R0 a macro has its port-0 data
pins (``din0``, ``dout0``, ``wmask0``) on its south edge, its port-0 address and
control pins on its west edge, and its port-1 pins on the north and east edges.
Port 1 is only tied off, so its pins may face the boundary or a channel, while
the data pins face the logic. Where two macros form a pair, their address pins
meet in the channel between them.

================  =========================================  ===========  =====================================================
macro             place                                      orientation  reason
================  =========================================  ===========  =====================================================
sweep buffer 0    north edge, north-west corner              MY           data pins south to the logic, address pins east
sweep buffer 1    north edge, 60 um east of sweep buffer 0   R0           the ingress at the notch's inner corner writes both
sweep buffer 2    south edge, 60 um west of sweep buffer 3   R180         data pins north, address pins east
sweep buffer 3    south edge, south-east corner              MX           the read mux sits between the two pairs
range buffer 0    south edge, 60 um east of the west column  R180         data pins north to the post-chirp and gauge unit
range buffer 1    south edge, 60 um east of range buffer 0   MX           address pins west, toward range buffer 0
window table      west edge, south-west corner               R180         data pins north to the gauge unit, address pins east
chirp table 0     west edge, above the window table          R180         data pins north, address pins east to the chirp generator
chirp table 1     west edge, above chirp table 0             R180         the lane chain's head stands beside it
================  =========================================  ===========  =====================================================

No macro stands on the east edge under the notch, where the ingress and the
pre-chirp are placed. The ring node stands at the west edge and loads all three
tables.

The three tables of the west edge stand upright. Turned, they would put their
met4 pins on a side edge, where the router left hundreds of met4 spacing faults
at the pin ends. Upright in R180, their port-0 address and control pins face
east to the logic (the window table's face the channel beside range buffer 0),
and their port-1 tie-offs face the core margin. In MX the address pins would
face the margin, where no buffer or antenna diode can stand within 130 um of
them. The floorplan check holds the read pins and the address pins of every
macro to open core.

Spacing and rows
~~~~~~~~~~~~~~~~

Macros stand at least 60 um apart. Every channel between macros carries a soft
placement blockage, because the placer otherwise fills the channel mouths with
logic and global routing overflows there. A macro stands at its core edge,
leaving no room for standard-cell rows, because a row narrower than 14 um
beside it would get no tap cell.

Each macro's top edge lies 0.8 um above a multiple of 6.9 um in die
coordinates, an offset that routes cleanly along that edge. Offsets of 2.5 and
3.6 um are known to overflow in global routing there. To meet this grid a
macro moves away from its core edge by less than 6.9 um, and the strip left
between the macro and the edge gets a hard placement blockage.

Strip lengths
~~~~~~~~~~~~~

Each strip must hold its macros with 60 um between neighbours. At the planned
box, before the moves onto the edge grid:

==========================  ===================================================  ====================  =====================
strip                       needs (um)                                           available (um)        margin (um)
==========================  ===================================================  ====================  =====================
north, west of the notch    2 x 683.10 + 60 = 1,426.2                            0.6 W - 40 = 1,878.2  452, beside the notch
west, below sweep buffer 0  3 x 397.50 + 2 x 60 = 1,312.5                        H - 516.54 = 1,614.8  302.3
south                       479.78 + 2 x 479.78 + 2 x 683.10 + 3 x 60 = 2,985.5  W - 40 = 3,157.0      171.5, the spectrum gap
==========================  ===================================================  ====================  =====================

The west strip runs from the core's south edge to 60 um below sweep buffer 0,
and its upright tables are 397.50 um tall. The south strip starts beside the
west column, which is 479.78 um wide.

The south strip has the least margin. The west strip must also absorb the
grid moves of its three tables and of sweep buffer 0, up to 27.6 um together.
Should it no longer hold three tables after the moves, which the floorplan
script decides from the gaps, the window table moves
to the east edge, flush under the notch, in MXR90 (data pins west to the logic,
address pins south), about 420 um above sweep buffer 3. Its reads reach the
gauge unit through extra pipeline registers.

At the released outline the north, west and south strips have 437.7, 286.4
and 147.6 um of margin (0.6 W - 40 = 1,863.9 um, H - 516.54 = 1,598.9 um and
W - 40 = 3,133.1 um). The west strip's margin still covers the 27.6 um of grid
moves, and the window table stays in the west column.

Pins and logic
~~~~~~~~~~~~~~

======================  ========================================  ====  ===============================================
interface               ports                                     pins  edge and position
======================  ========================================  ====  ===============================================
samples                 ``smp_*``                                 20    the notch's two inner edges, ``smp_clk`` at
                                                                        the inner corner
spectrum stream         ``spec_*``                                35    south, in the gap between range buffer 1 and
                                                                        sweep buffer 2
core clock and reset    ``core_clk``, ``core_rst_n``              2     south, in the same gap, ``core_clk`` between
                                                                        the two halves of ``spec_data``
configuration ring      ``ring_*``                                20    west, in the channel between the window table
                                                                        and chirp table 0
test                    ``test_mode``, ``scan_en``, ``scan_in``,  18    west, in the channel between the two chirp
                        ``scan_out``                                    tables
======================  ========================================  ====  ===============================================

The west edge has three openings between its macros, 141 to 177 um
wide (run r12). The ring pins use the lowest and the test pins the middle one. The
channel between chirp table 1 and sweep buffer 0 carries the part of sweep
buffer 0's data pins that lies above chirp table 1. In run r12 ``core_clk``
stands 66 um east of the south edge's centre.

The logic fills the L-shaped interior. The ingress stands at the notch's inner
corner with the pre-chirp beside it. The lane chain runs across the middle of
the south band from its head in the west, beside the chirp tables, eastwards.
The drain and the post-chirp stand at the head end, and the gauge unit above
the range buffers near the spectrum pins. Synthesis keeps the hierarchy, so
broadcast registers are not merged across lanes and the floorplan can guide
each unit by its module.

Timing plan
-----------

Setup and hold are timed at ss_100C_1v60 and at ff_n40C_1v95, and
tt_025C_1v80 is the typical corner. The slow corner bounds setup and the fast
corner bounds hold. There are two modes. In ``func`` the three clocks run at
their periods and are mutually asynchronous. In ``shift`` the tester drives
all three clock ports at 50 ns. No chain mixes clocks, so the clocks stay apart in
``shift`` as well.

==========  ===========  ============  ==========================
clock       func (ns)    shift (ns)    setup / hold uncertainty
==========  ===========  ============  ==========================
core_clk    11.764       50.0          0.35 / 0.05 ns
smp_clk     16.0         50.0          0.35 / 0.05 ns
ring_clk    50.0         50.0          0.35 / 0.05 ns
==========  ===========  ============  ==========================

Port budgets
~~~~~~~~~~~~

Port delays count from the mean clock arrival at the registers
(``at_mean_arrival``). The SDC is sourced again once the tree is built, so the
budgets follow the real arrival. Minimum port delays are 0.

============================================  ====  ========  ============  ===========
ports                                         dir   clock     outside (ns)  inside (ns)
============================================  ====  ========  ============  ===========
``smp_valid``, ``smp_start``, ``smp_data``    in    smp_clk   6.4           9.6
``spec_ready``                                in    core_clk  5.9           5.864
``spec_valid``, ``spec_last``, ``spec_data``  out   core_clk  5.9           5.864
``ring_in_valid``, ``ring_in_data``           in    ring_clk  22.5          27.5
``ring_out_valid``, ``ring_out_data``         out   ring_clk  22.5          27.5
every port in ``shift``                       both  tester    22.5          27.5
============================================  ====  ========  ============  ===========

In ``func`` the scan ports have no budget of their own. ``scan_in`` and
``scan_out`` are timed with a port delay of 0 from their chain's clock, so the
chain ends still get hold repair, and ``scan_en`` and ``test_mode`` are held at
0 by case analysis. In ``shift`` both are held at 1.

Long-life grade
~~~~~~~~~~~~~~~

The grade is written by a script that reads the installed kit. It writes the
derates, the transition limits and the clock trunk rule into a generated Tcl
file, committed with its generator, which the SDC and the flow source. The
grade only tightens, so where the kit's own limit is lower, the kit's stands.

===========  =======  =======  ======
instances    corner   late     early
===========  =======  =======  ======
cells        all      1.092    0.95
nets         all      1.05     0.95
SRAM macros  slow     1.092 r  0.90
SRAM macros  typical  1.144    0.90
SRAM macros  fast     1.144    0.95 f
===========  =======  =======  ======

The cells' late derate is the 5% OCV times the 4% end-of-life derate. The SRAM
models are characterized at the typical corner only, so at the typical corner
they get 10% for the model times the 4% (1.144 and 0.90). At the slow and fast
corners their derate must also cover the step from the typical model to the
corner. The grade script measures that step on the kit's standard cells, as
the median ratio r of their delays at ss_100C_1v60 to those at tt_025C_1v80
and the median ratio f at ff_n40C_1v95, prints both, and never derates an SRAM
less than at the typical corner. Timing figures that rest on an SRAM model
remain estimates.

Maximum transition is 1.0 ns on data nets and 0.5 ns on clock paths
(``set_max_transition -clock_path``). The SRAM models limit the address inputs
of both ports and the write-mask inputs (``addr0``, ``wmask0``, ``addr1``) to
0.04 ns, which no driver meets through a wire, and every other input to the
model's default of 0.5 ns. The address and mask inputs are held to that
0.5 ns instead, at every corner and in both modes. The flow reads a run-time
copy of the models that gives these pins the model's default 0.5 ns in place
of the 0.04 ns, so placement and every repair work to 0.5 ns there, and
``make sram-pin-slew`` reads the slew at each of these pins on the final
database and fails above 0.5 ns. They are listed, with this
reason, in the sign-off configuration, because the sign-off command holds a
listed macro pin to the constraints' 1.0 ns data limit and takes no other
limit for it.

SRAM read
~~~~~~~~~

A macro drives ``dout`` after the falling edge of its clock, and the capture
register takes it at the next rising edge. The read therefore has half a
period:

.. code-block:: text

   11.764 / 2 - 0.35 (setup uncertainty) - 0.5 (setup of the scan capture flop) = 5.0 ns

The scan flop's setup is that of sky130_fd_sc_hd__sdfxtp at ss_100C_1v60 for a
fast data edge. The 5.0 ns must hold the derated clock-to-``dout`` arc, the
wire to the capture register and the clock skew between the macro's clock pin
and that register. The model's arc is 0.34 to 0.53 ns, so at r = 2 the derated
arc is 1.16 ns and the read keeps almost 4 ns for wire and skew. For a gated
macro the skew includes the gate's delay, because its clock pin sits one gate
below its leaf buffer while its capture register hangs on a leaf buffer at the
same depth (see Clock gates). The paths into the macro's address, data and
control pins gain that delay for setup and lose it for hold. No logic
stands between a ``dout`` pin and its capture register, and the register is
placed at the pins: after global placement the flow moves each register that
is the one load of a ``dout`` pin beside that pin (``capture_place.tcl``).
Runs 12 to 14, before that step, left sweep buffer bank 3's registers up to
570 um from their pins, and the read had +0.40 ns.

Crossings and resets
~~~~~~~~~~~~~~~~~~~~

Every crossing between clocks is bounded with
``set_max_delay -ignore_clock_latency`` at the period of the faster of its two
clocks, which is 11.764 ns for both crossings, and each reset input at the
period of its clock. Their hold checks are cut with
``set_false_path -hold``. There are no clock groups, so the bounds stay in
force. The bound keeps the bits of a Gray pointer within one core period of
each other, and makes the ring handshake's held data arrive before the
synchronized request that qualifies it.

Clock structure
---------------

``core_clk`` enters at the centre of the south edge. The tree above the leaf
buffers, meaning every clock net that drives a clock buffer or a clock gate,
runs on met4 and met5 only, at twice the minimum width and spacing (0.6 um on
met4, 3.2 um on met5). Leaf nets, which drive registers and macro clock pins,
route on met1 to met4. On met5 the trunks run between the supply straps.

Clock gates stop the core clock on the registers and macros that hold their
data in most cycles: each lane's arithmetic, the gauge unit, the configuration
sets, the post-chirp, the drain registers and seven of the nine SRAMs. The
gates are listed under Clock gates below. They are built into the tree, and
the SRAM leaf buffers are balanced against the capture registers of their
macros.

``smp_clk`` enters at the notch's inner corner and ``ring_clk`` at the west
edge. Both get small trees under the same rule. The tree is built to meet the
0.5 ns clock transition limit at the slow corner.

The flow's tree builder makes the tree with clkbuf_8 leaf buffers. The SRAM
clock pins are held off the tree while it is built, because the builder would
give the macros a tree of their own. Each SRAM then gets a leaf buffer beside
it, fed from the net that feeds the leaf buffer of most of its capture
registers. Only capture registers on an ungated leaf count, and the stage
stops where a macro has none. For a gated macro the gate's clock pin is held
off instead, and the new leaf buffer drives the gate, which drives the macro.
Every clock port drives its tree from a clkbuf_16 at the pin. The builder
sizes the trunks with placement parasitics, which read low on long trunk
nets, so a trunk net with more than 12 stages whose estimate at the slow
corner reaches 0.35 ns is split after the tree is built: a second buffer of
the driver's cell, fed from the same net, takes the half of the stages
farther from the driver, and each of the two buffers stands at the centre of
its half, so both halves keep the net's depth in the tree.
Trunk nets get the non-default rule ``clock_trunk``. Global routing keeps
every net on met1 to met4, because with met5 open to the clocks it also took
met5 for signal nets over the SRAMs. The trunks' guides are then lifted to
met4 (upright) and met5 (across). The detailed router takes one layer range
for all nets, so the trunks are routed first in a pass of their own on met4
and met5 and then held as obstructions while the other nets are routed.
A trunk reaches its pins by via stacks only, so every cell with a trunk pin
is placed with that pin 1.0 um clear of the met4 straps and held there. The
nearest clear site is searched over 12 rows and 120 sites each way. Buffers
that the long-wire repair puts on a trunk are swapped for clock buffers,
because the pins of a buf_16 span 9.95 um and the straps leave 9.97 um clear.

No repair after the trunk pass reaches the trunks, and a trunk's long met4
and met5 runs end at small clock-buffer gates. Every trunk sink therefore gets
an antenna diode (sky130_fd_sc_hd__diode_2) on the nearest clear site to its
left before global routing, so that the diode is routed with its trunk. The
trunk pass repairs any antenna fault left, with diodes kept clear of the
straps, and keeps met5 off a 3.5 um band along the die's edges, so that no via
pad stands outside the outline. After the main pass, antennas are repaired
with a 30% margin for at most three rounds, and a fault left on any net stops
the flow.

After detailed routing, a repair stage extracts both corners and repairs
slew, capacitance and hold against the extraction, with unchanged cells
locked and the trunks held as in the main pass.

Two project scripts check the result on the final layout. One lists every trunk
net with its layers and width and fails on any net outside the rule or any
trunk shape closer to a supply strap than the rule's spacing. The other
reads the slew at each pin of the clock tree (buffers, gates and clock pins) at
each corner and mode and fails where one is above 0.5 ns.

Clock gates
~~~~~~~~~~~

Every gate is a scan clock-gate cell of the kit behind a wrapper, with
``scan_en`` on its test enable. In shift every gate is therefore held open,
and every register and macro takes each clock edge. The gates' latches are on
no scan chain. The lanes' gates (``clock_gate``) are sky130_fd_sc_hd__sdlclkp_4
cells, the unit gates (``unit_clock_gate``) sdlclkp_2 and the SRAM gates
(``sram_clock_gate``) sdlclkp_1. The lane and unit gates differ in cell
because each of their monitors binds to one cell type and counts the cells
that it finds (see Verification). The flow keeps every sdlclkp cell at its
drive strength (``flow/hooks/scan_replace.tcl``).

The gates over registers are listed below. Paths are from the top, and the two
gates of lane ``j`` lie under ``u_engine_core/u_lane_array``. The flip-flop
counts are the RTL's register bits, arrays included.

=====================================  =========  ===========================  ===================================  ==========  ================================
gate                                   cell       enable                       registers                            flip-flops  first opens after reset
=====================================  =========  ===========================  ===================================  ==========  ================================
``g_lane[j].u_lane/u_gate``            sdlclkp_4  lane enable, from the first  operand, kernel, post-chirp value,   434         the first kernel preload of the
                                                  kernel preload to the last   multiplier, sum and accumulator                  first job
                                                  complex sum                  registers of lane ``j``
``g_lane[j].u_lane/u_drain_gate``      sdlclkp_2  ``drain_load |               drain register of lane ``j``         96          the drain load at the end of the
                                                  drain_shift``                (plain)                                          first pass
``u_engine_core/u_postchirp/u_gate``   sdlclkp_2  ``busy | start |             every post-chirp register            301         the first accepted sweep start
                                                  job_start | sweep_accept``                                                    (``sweep_accept``)
``u_gauge_unit/u_control_gate``        sdlclkp_2  ``bank_hand_valid | busy |   bank queue, sequencer, read          235         the first bank hand-over
                                                  bank_release_valid``         pipeline, store addresses, output
                                                                               and skid registers
``u_gauge_unit/u_store_gate``          sdlclkp_2  ``busy``                     FFT working store (1,024), store     1,619       the cycle after the first bank
                                                                               read registers (79), butterfly and               hand-over
                                                                               weighting pipeline (516)
``u_config_regs/u_start_gate``         sdlclkp_2  write of ``ZOOM_START``      pending ``ZOOM_START`` (plain)       32          the first ``ZOOM_START`` write
``u_config_regs/u_step_gate``          sdlclkp_2  write of ``ZOOM_STEP``       pending ``ZOOM_STEP`` (plain)        32          the first ``ZOOM_STEP`` write
``u_config_regs/u_gauge_gate``         sdlclkp_2  write of ``GAUGE``           pending ``GAUGE`` fields (plain)     20          the first ``GAUGE`` write
``u_config_regs/u_commit_gate``        sdlclkp_2  write of ``COMMIT``          committed set (plain)                86          the first ``COMMIT`` write
=====================================  =========  ===========================  ===================================  ==========  ================================

The ten unit gates clock 2,613 flip-flops and the three lane gates 1,302.
Every enable is 0 from the first edge after a core reset, because each of its
terms comes from a flip-flop that the reset clears. Each gate stays closed
until the event in the last column. The reset is asynchronous and clears the
gated registers that have one without a clock edge.

Registers behind a gate keep their own load conditions, and with them their
hold multiplexers, unless the gate's enable is exactly their load condition.
Only the configuration sets and the drain registers are plain flip-flops,
marked (plain) above. Each configuration gate opens on the write of its own
register, and a drain gate on the drain's load or shift. Behind a wider
enable such as ``busy``, plain flip-flops would take the write data into every
row of the FFT store on every open edge.

The gauge control gate opens on the bank hand-over as well as on ``busy``,
because the bank queue and its count ``held`` load in the hand-over cycle,
while ``busy`` is still low. It also opens on the release pulse, so that the
edge that ends the pulse comes. The post-chirp's job start, pass start and
sweep accept load registers while the unit is idle and open its gate too.
In the configuration registers only the pending ``ZOOM_START``, ``ZOOM_STEP``
and ``GAUGE`` registers and the committed set are gated. ``CTRL``, the pending
window count, the counters ``DROPPED``, ``ABORTED`` and ``JOBS`` and the read
stage stay on the free clock, because the counters load on engine events and
the read stage in every cycle.

The SRAM gates clock a macro only in the cycles that select it, because a
macro draws nearly all its power at its clock pin on every edge, selected or
not. Each gate is ``u_clock_gate`` in the macro's wrapper, its enable is the
port-0 chip select asserted (``csb0`` low), and it clocks the macro alone.
The window table's own registers and the capture register of every SRAM stay
on the free clock. The window table's ring port must answer while the gauge
unit is idle, and the clock-tree repair stage places each macro's leaf buffer
by its ungated capture registers.

================  ==================================================  ===============================================
macros            chip select asserted for                            first opens after reset
================  ==================================================  ===============================================
sweep buffer b    a record write or a pass read of samples            the first record write of sample ``1024 b``
                  ``1024 b`` to ``1024 b + 1023``
range buffer b    a bin write by the engine or a read by the gauge    the first bin write into bank ``b``
                  unit
window table      a ring access to the table or a coefficient read    the first ring access to the table or the first
                                                                      coefficient read, whichever comes first
chirp table 0, 1  not gated
================  ==================================================  ===============================================

A gated macro's clock pin sits one gate below its leaf buffer, so the macro
is clocked later than its capture register by the gate's delay (see SRAM
read). The net from that leaf buffer to the gate drives a clock gate and is
therefore a trunk net under the rule above.

Power
-----

The supplies are ``VPWR`` and ``VGND``, which also feed the macros' ``vccd1``
and ``vssd1``. The grid has the following layers.

=======  ==========  ==========  ==========  ======================================
layer    direction   width (um)  pitch (um)  use
=======  ==========  ==========  ==========  ======================================
met1     horizontal  0.48        row         rails along the standard-cell rows
met4     vertical    1.6         13.57       straps over the logic
met5     horizontal  3.2         27.2        straps, the block's supply pins
=======  ==========  ==========  ==========  ======================================

The met5 straps cross each SRAM and reach its met4 supply pins through a macro
grid. They are laid on the chip's met5 strap pitch, so that the chip's straps
continue across the block as its grid.

Static IR drop is analysed at the typical corner with the grid fed where the
chip's met5 straps cross the block's edges (the west edge, the east edge under
the notch and the notch's inner west-facing edge). Each of the nine SRAMs is
taken as active at 4 mW, and the logic's power comes from the workload's
activity. The limit is 3% per rail. It is the block's share only, because the
chip's drop up to the feed points adds to it.

The block's power is measured by the sign-off power analysis at tt_025C_1v80
in ``func``, with the activity of the ``workload`` run on the final netlist.
The analysis adds 4 mW for each of the nine SRAMs to the power of the cells and
macros, and the limit is 98.0 mW. The SRAM clock gates lower only the macros'
own power from their Liberty views, not the 4 mW each. ``make power-table``
splits the analysis's power of every instance by class of cell and by unit,
and fails on a line that it cannot parse or an instance that belongs to no
unit (``make power-table-bad`` plants both).

Scan
----

The block has full scan with mux-D flip-flops in eight chains, stitched by
location after global placement. Each chain starts and ends on a flip-flop with an ungated
clock, so that no scan port's path passes a clock gate.

======  ===================================  ========  ===================
chain   ports                                clock     length (flip-flops)
======  ===================================  ========  ===================
0 to 2  ``scan_in[2:0]``, ``scan_out[2:0]``  core_clk  864 each
3 to 5  ``scan_in[5:3]``, ``scan_out[5:3]``  core_clk  863 each
6       ``scan_in[6]``, ``scan_out[6]``      smp_clk   163
7       ``scan_in[7]``, ``scan_out[7]``      ring_clk  223
======  ===================================  ========  ===================

The lengths are those of the placed run with three lanes, which has 5,567
flip-flops: 5,181 on core_clk, 163 on smp_clk and 223 on ring_clk. No chain
mixes clocks, and no chain ends on the first stage of a synchronizer. The six
core chains are balanced in length. The SRAMs are not scanned.

In ``test_mode`` every reset synchronizer passes its reset port straight
through, so shifting a 0 through a synchronizer cannot reset its domain, and
the tester holds the resets inactive during shift. ``scan_en`` also holds
every clock gate open in shift, and every chain takes each edge of its clock.
Case analysis holds ``scan_en`` and ``test_mode`` at 0 in ``func`` and at 1 in
``shift``. The reset
crossing's entry in the sign-off configuration applies to ``func``, and
``shift`` has an entry of its own, because in test mode the bypass joins each
reset port straight to its domain's flip-flops.

A project script (``make scan-sim``) shifts a random pattern through every
chain of a placed or later netlist and checks that each ``scan_out`` shows it
after exactly the chain's length.

Sizes
-----

The plan estimated about 30,000 logic cells at four lanes, with 2,600 cells a
lane. The trial synthesis (run 1 in ``runs/``) measured the units with the
flow's own settings, which map every adder as a Kogge-Stone tree so that the
slow corner meets 85 MHz:

==========================================  ===========  ============
unit                                        plan         measured
==========================================  ===========  ============
one lane                                    2,600        10,250
gauge unit (store, butterfly, control)      8,000        16,163
post-chirp and drain                        2,800        4,513
chirp generator and tables                  2,200        5,727
pre-chirp                                   1,200        4,833
ring node, handshake and registers          2,200        2,430
ingress                                     1,400        623
control, sweep and range buffer logic       1,500        1,564
==========================================  ===========  ============

The whole design then has about 88,600 cells at five lanes, 78,400 at four and
66,700 at three. ``LANES`` is set within 3 to 5 to the value nearest the
requirement's 40,000, which is 3. The planned size of the block is therefore
corrected to about 66,700 logic cells at three lanes. No logic is added or cut
to reach a size.

The specification's cell limit is 80,000, twice the requirement's 40,000, and
sign-off accepts up to 1.5 times that many synthesized cells. This ceiling only
stops a runaway, because synthesis settings alone move the count by half. The
README compares the logic cells with 40,000. The macro area is held to at
least 2,091,000 um2, so all nine macros must be placed.

Verification
------------

The reference model (``model/ofdr_model.py``) comes before the RTL and gives the
testbench its expected values. The self-checking top-level testbench is written
from this specification and the Interface description by an author other than
the RTL's. It has at most twelve runs, which take under 40 seconds together,
because gate-level simulation and mutants repeat them.

The runs include ``workload``, ``ring``, ``reset_core``, ``reset_smp``,
``reset_ring`` and ``reset_all``, and runs for stream back-pressure, dropped and
aborted sweeps, configuration changes in mid-job and table loads over the ring.
The reset runs apply each reset alone in mid-traffic and in each cycle of a
transfer between clocks, and all resets together, at the minimum length and
from a random start state, with an access in the first cycle after each reset
ends.

The workload run is a sustained sequence of back-to-back sweeps and jobs. It
checks all bins and spectrum words against the model, gives the activity
for the power analysis, and prints these figures (as ``FIGURE name value``):

==================  =========================================================  ======================================
figure              meaning                                                    bound
==================  =========================================================  ======================================
``window_cycles``   core cycles from the start of a window's first pass to     ``window_cycles / passes`` <= 4,112
                    the start of the next window's first pass
``passes``          ``PASSES`` from the package                                ``passes x lanes`` from 64 to 66
``lanes``           ``LANES`` from the package                                 3 to 5
==================  =========================================================  ======================================

With three lanes a window takes 22 passes of 4,098 cycles, 90,156 core cycles.

One run, ``slow_core``, runs the core clock at 29.3 ns. The ring answers in
time at core clock periods up to 29.3 ns. At this ratio an acknowledge raised
before its answer is held shows at the ring port, which the synchronizer hides
at 85 MHz.

Each lane's clock enable is checked at the ``GATE`` pin of its gate cell by a
monitor (``tb/gate_monitor.sv``) that ``make lane-gating`` binds into its own
build of the testbench. The sign-off bench leaves it out, because that bench
may not reach inside the design, and its runs print that the enables were not
checked. In the ``basic`` and ``workload`` runs every lane must be gated from
start-up or a bank hand-over until the next record is complete, and within
each job it must be enabled for between 4,096 and 4,112 cycles for every pass
in which it has a bin. A run fails if it finds other than one gate cell per
lane. ``make lane-gating-bad`` plants every lane's enable stuck at 1 in a copy
of the RTL and passes only when the check fails. ``make lane-gating-netlist``
runs the same bench build and monitor on the final netlist at zero delay, with
the kit's functional cell models: the monitor binds to the sdlclkp_4 cells and
takes each one's lane from its instance name, and the run first requires one
such cell named after each lane in the netlist. ``make
lane-gating-netlist-bad`` ties the ``GATE`` pin of every lane's clock-gate cell
to 1 in a copy of the netlist and passes only when the check fails. The mutant check of the
sign-off command cannot see the enables, so a lane clock gate's enable stuck
at 1 stays a survivor there.

The other survivor is the sequencer's ``state == SETUP`` compare
(``gen_setup``) with ``state[1]`` taken as 0. It differs from the RTL only in
``FLUSH`` with the setup counter at 7, and that counter is 0 outside ``SETUP``.
``make mutant-proof`` proves by k-induction (sby, smtbmc with z3) that a copy
with this mutation matches ``engine_ctrl`` at every output in every cycle from
reset. ``make mutant-proof-bad`` plants ``state[0]`` taken as 0 instead and
passes only when that proof fails. The mutant check still lists the mutant as a
survivor, because its own proof over the whole block did not decide it.

The unit gates are checked like the lanes' gates. ``make unit-gating`` binds
a monitor (``tests/gating/unit_gate_monitor.sv``) to every sdlclkp_2 cell in
its own build of the testbench and runs ``basic`` and ``workload``. Outside shift the
monitor counts each gate's clock edges and the edges on which its enable is 1.
A run fails if it finds other than the ten planned gates, if a gate sees no
edge, if an enable is unknown once it has been known, or if a gate is open on
more than 10% of its edges. An enable stuck at 1 opens its gate on every
edge. ``make unit-gating-bad`` ties every unit gate's enable to 1 in a copy of
the RTL and passes only when the check fails. ``make unit-gating-netlist``
runs the same build on the final netlist at zero delay, with the kit's
functional cell models, after it has found exactly the planned sdlclkp_2 cells
under their RTL names. ``make unit-gating-netlist-bad`` ties the ``GATE`` pin
of every sdlclkp_2 cell to 1 in a copy of the netlist and passes only when the
check fails. An enable of the gauge or post-chirp gates stuck at 1 changes no
output that the bench checks, because their registers keep their own load
conditions. Only the monitor finds it. Behind the configuration and drain
gates the flip-flops are plain, and an enable stuck at 1 loads wrong data.

The SRAM clock monitor (``tests/gating/sram_clock_monitor.sv``) binds to both
macro types and fails where a gated macro takes a rising clock edge while it
is deselected, or where it finds other than seven gated macros. The chirp
tables' macros count as free. It is built and run with the unit gate monitor,
and both bad targets also tie every SRAM gate's enable to 1.

Both monitors also fail a gated clock edge that comes while the testbench's
core clock is low, which is what a gate fed the inverted clock gives. The
sign-off mutant run let such a mutant through at the post-chirp gate, because
the post-chirp then works half a cycle early and every result still comes out
right. ``make unit-gating-phase-bad`` feeds the post-chirp gate and the SRAM
gates the inverted clock in a copy of the RTL and passes only when both
monitors fail.

Project scripts cover what the testbench does not: the scan shift simulation, a
short four-state simulation in which no control output is unknown after reset,
and the clock trunk and clock slew checks.
