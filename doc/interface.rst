Interface
=========

This is what ``ofdr_engine`` shows at its ports and in its registers. It is
complete enough to verify the block from the outside. Arithmetic and the
meaning of the bins are in the Specification.

Ports
-----

=================  ====  =====  =========  ==================================================
port               dir   width  clock      function
=================  ====  =====  =========  ==================================================
core_clk           in    1                 core clock, 85 MHz
core_rst_n         in    1      async      core reset, active low
smp_clk            in    1                 sample clock, 62.5 MHz
smp_rst_n          in    1      async      sample-side reset, active low
smp_valid          in    1      smp_clk    a sample is present
smp_start          in    1      smp_clk    this sample is the first of a sweep (with smp_valid)
smp_data           in    16     smp_clk    sample, signed
spec_valid         out   1      core_clk   a spectrum word is present
spec_ready         in    1      core_clk   the correlator takes the word
spec_last          out   1      core_clk   last (32nd) word of a gauge
spec_data          out   32     core_clk   ``{Yr, Yi}``, signed 16-bit each
ring_clk           in    1                 configuration ring clock, 20 MHz
ring_rst_n         in    1      async      ring reset, active low
ring_in_valid      in    1      ring_clk   a frame byte is present
ring_in_data       in    8      ring_clk   frame byte
ring_out_valid     out   1      ring_clk   a frame byte leaves
ring_out_data      out   8      ring_clk   frame byte
test_mode          in    1      static     test mode: reset synchronizers pass their port
scan_en            in    1      static     scan shift enable
scan_in            in    8      tester     scan chain inputs
scan_out           out   8      tester     scan chain outputs (tied low in the RTL)
=================  ====  =====  =========  ==================================================

``smp_`` has no ready: the resampler never waits. In functional use
``test_mode`` and ``scan_en`` are 0.

Samples
-------

A sample is taken at a rising edge of ``smp_clk`` with ``smp_valid`` high.
``smp_start`` counts only with ``smp_valid``. Samples may come in every cycle.

Spectrum stream
---------------

A word moves at a rising edge of ``core_clk`` with ``spec_valid`` and
``spec_ready`` both high. While ``spec_valid`` is high and ``spec_ready`` low,
``spec_data`` and ``spec_last`` hold. ``spec_valid`` never falls without a transfer,
and it never waits for ``spec_ready``: a sink may raise ``spec_ready`` only after
it sees ``spec_valid``.
Each gauge is 32 words ``Y[0]`` to ``Y[31]`` in natural order, and ``spec_last`` marks
``Y[31]``. Gauges of one bank leave in order of ``g``, and banks in the order of
their sweeps.

Configuration ring
------------------

The ring is byte-serial on ``ring_clk``. A frame is nine bytes, with
``ring_in_valid`` high over exactly those bytes and low for at least one cycle
between frames. The node finds a frame's start at the rising edge of
``ring_in_valid``.

====  ==================  ===================================================
byte  field               content
====  ==================  ===================================================
0     node                node id; this block is ``RING_NODE_ID`` = 0x2A
1     command             0x01 write, 0x02 read
2     address high        register address [15:8]
3     address low         register address [7:0]
4-7   data                data [31:24], [23:16], [15:8], [7:0]
8     status              sent as 0x00; written by the node that executes it
====  ==================  ===================================================

Every byte, executed or forwarded, leaves the node exactly 12 ``ring_clk`` cycles
after it entered: ``ring_out_valid`` and ``ring_out_data`` at cycle ``t + 12`` are
``ring_in_valid`` and ``ring_in_data`` at cycle ``t``, except for the bytes that the
node writes. A frame whose node byte is 0x2A is executed. A read is issued once
byte 7 has arrived and a write once byte 8 has arrived, each at the next
``ring_clk`` edge, so that a frame one byte short never writes. For a read, the
read data replaces bytes 4 to 7 as they leave, and the status replaces byte 8.
Frames for other nodes pass unchanged.

======  =========  ================================================================
status  name       meaning
======  =========  ================================================================
0x01    OK         the access was performed
0x02    REFUSED    not performed: the core is in reset or not yet linked, the
                   previous access has not finished, or a table access while the
                   engine is not disabled and idle
0x03    BAD        not performed: unknown command, unmapped address, or a write to a
                   read-only register
0x04    TIMEOUT    no answer in time, which only a core reset during the access can
                   cause at core clock periods up to 29.3 ns; the access may or may
                   not have been performed
======  =========  ================================================================

An unknown command answers BAD. Any other frame that finds the core in reset,
not linked or busy answers REFUSED, whatever its address. At 85 MHz, frames for
this node one idle cycle apart are never refused because the previous access
has not finished. With the core clock at 29.3 ns, leave three idle cycles.

For a read that does not end OK, bytes 4 to 7 leave as they came. A frame shorter
than nine bytes is forwarded as it came and, if addressed to the node, not
executed. A read issued for a frame cut short after byte 7 is not reported, but
counts as an access in flight. While ``ring_rst_n`` is asserted, and until the node's reset
synchronizer releases it two ``ring_clk`` edges later, the node forwards nothing
and holds ``ring_out_valid`` low. A frame whose first byte arrived before then is
dropped whole, neither executed nor forwarded.

Registers
---------

Addresses are 16-bit word addresses. Pending registers take effect only through
a write to ``COMMIT``; each sweep uses the committed set as it was at its start
sample.

=======  ==============  ====  ==================================================================
address  name            type  fields
=======  ==============  ====  ==================================================================
0x0000   CTRL            RW    [0] enable: accept sweeps
0x0001   COMMIT          W     any write copies the pending set into the committed set; reads 0
0x0002   STATUS          R     [0] enable, [1] capture running, [2] sweep buffer holds a record,
                               [3] job running (0 while a complete record waits for a bank),
                               [4] gauge unit busy: a bank has been handed over and not yet
                               released, [5] range bank 0 owned by the gauge unit, [6] range
                               bank 1 owned by the gauge unit (a bank stays owned until the
                               last word of its last gauge has moved), [7] sample link open
0x0003   DROPPED         R/C   [15:0] sweep starts dropped, saturating; a write clears it
0x0004   ABORTED         R/C   [15:0] captures aborted, saturating; a write clears it
0x0005   JOBS            R/C   [15:0] jobs completed (bank handed over), saturating; a write
                               clears it
0x0006   WINDOW_CYCLES   R     [31:0] core cycles of the last finished window, from the start
                               of its first pass to the end of its last pass (where the next
                               window's first pass starts); 0 after reset
0x0007   ID              R     [31:16] 0x0FD2, [15:8] 0x01, [7:0] LANES
0x0010   ZOOM_START      RW    [31:0] F, pending
0x0011   ZOOM_STEP       RW    [31:0] S, pending
0x0012   WINDOWS         RW    [1:0] window_count - 1, pending
0x0013   GAUGE           RW    [7:0] gauge_first, [11:8] gauge_count, [14:12] window_select,
                               [20:16] bin_shift, pending
0x0020   to 0x0023       R     the committed copies of 0x0010 to 0x0013
0x1000   to 0x10FF       RW    chirp table word 0 to 255 (a write goes to both copies)
0x1100   to 0x11FF       RW    window table word 0 to 255
=======  ==============  ====  ==================================================================

Unlisted bits read 0. Any other address answers BAD. A table access, read or
write, is performed only while ``CTRL.enable`` is 0 and the engine is idle: no
capture running, no record in the sweep buffer, no job running, and the gauge
unit idle with no bank waiting. Otherwise it is REFUSED. A core reset clears
every register to 0 and keeps the tables.

Where requests meet
-------------------

=================================================  ===============================================
case                                               outcome
=================================================  ===============================================
ring table write vs. engine use of a table         the write is REFUSED unless the engine is
                                                   disabled and idle, so the two never overlap
COMMIT and an accepted sweep start in one cycle    the snapshot takes the committed set from
                                                   before the commit
pending write during a job                         no effect on the job; used from the next
                                                   commit and the next start sample on
sweep start during capture                         capture restarts at this sample; ABORTED + 1
sweep start while the sweep buffer holds a record  dropped; DROPPED + 1
sweep start while CTRL.enable = 0                  ignored, not counted; during a capture, an
                                                   ordinary sample of that capture
record complete, both range banks owned by the     the job waits for a bank; the record stays in
gauge unit (stream held back)                      the sweep buffer and later starts are dropped
bank hand-over vs. spec_ready low                  the bank waits in order; back-pressure never
                                                   drops or reorders a word
counter write (clear) and an event in one cycle    the clear wins and the event is not counted
ring frame for this node while the previous        REFUSED
access is still in flight
=================================================  ===============================================

Resets
------

======================  ============================================================================
reset alone             effect
======================  ============================================================================
core_rst_n              clears every core register, the capture, the job, the bank ownership, the
                        gauge unit and the stream (``spec_valid`` low); the tables keep their
                        contents; the sample link closes and reopens by handshake. The ring
                        side sees a core reset two ring_clk cycles after it starts. An access
                        issued after the reset starts but before the ring side has seen it
                        answers TIMEOUT or, if the reset has already ended, is performed after
                        it and answers OK. Once the ring side has seen the reset, accesses are
                        REFUSED (or TIMEOUT if one was in flight) until it sees the core live
                        again
smp_rst_n               samples are discarded; a capture in progress is aborted and counted; the
                        rest of the engine runs on
ring_rst_n              the node forwards nothing and drops the frame in progress; an access
                        already issued to the core completes or not (the order is free) and is
                        never applied in part; the core runs on
======================  ============================================================================

Each reset must be asserted for at least four periods of its own clock, with the
clock running. After the later of ``smp_rst_n`` and ``core_rst_n`` ends, samples
are accepted again within 300 ns; a sample or start before then is discarded
and not counted. After ``ring_rst_n`` rises, a frame whose first byte is
sampled at the first, second or third rising edge of ``ring_clk`` is dropped;
from the fourth edge on, frames are handled. After ``core_rst_n`` ends, ring
accesses answer OK once the ring side has seen the core live, within six
``ring_clk`` cycles (300 ns) of the release. If an access was in flight across
the core reset, the ring side first waits for that frame's deadline, 14
``ring_clk`` cycles (read) or 16 (write) after the frame's byte 0 arrived,
answers TIMEOUT and withdraws the request, so the core comes live within six
cycles after that deadline instead.

In ``test_mode`` every reset synchronizer passes its reset port straight
through, so that scan shift is not disturbed; the tester holds the resets
inactive during shift.
