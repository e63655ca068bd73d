Integration notes
=================

``ofdr_engine`` is a hard block that takes resampled sweep records from the
resampler and sends local spectra to the correlator. It is configured over the
chip's configuration ring. Its outline is notched so that the resampler fits in the
north-east corner. The ports, registers and protocols are given in full in the
Interface description. These notes collect what you need to place, connect and
time the block in the chip.

Clocks
------

The three clocks are mutually asynchronous, and the block holds all the
synchronizers that it needs, so you need no phase relation between them.

==========  ==========  ===============================  ============================
clock       frequency   source                           pin
==========  ==========  ===============================  ============================
core_clk    85 MHz      the chip's core clock            centre of the south edge
smp_clk     62.5 MHz    the resampler                    the notch's inner corner
ring_clk    20 MHz      the configuration ring           west edge
==========  ==========  ===============================  ============================

In scan shift the tester drives all three clock ports at 20 MHz.

Resets
------

Each reset is active low. It is asserted asynchronously and released through a
two-stage synchronizer in its own domain, so you may release it at any time
relative to the clock. A reset clears only its domain. The crossings
recover by handshake, so the resets can come in any order and alone.

============  ============================  ==============================================================
reset         minimum length                recovery after release
============  ============================  ==============================================================
core_rst_n    4 core_clk periods (47.1 ns)  samples accepted within 300 ns of the later of core_rst_n and
                                            smp_rst_n, ring accesses OK within six ring_clk cycles
smp_rst_n     4 smp_clk periods (64 ns)     samples accepted within 300 ns of the later of the two resets
ring_rst_n    4 ring_clk periods (200 ns)   frames that start three or more ring_clk cycles later are
                                            handled
============  ============================  ==============================================================

The clock must run while its reset is asserted. A sample or sweep start that
arrives before the sample link has reopened is discarded and not counted. The
effect of each reset alone is tabled in the Interface description, section
Resets.

Configuration ring
------------------

The block is one node of the byte-serial ring on ``ring_clk``, with node id
0x2A (``RING_NODE_ID``). A frame is nine bytes with ``ring_in_valid`` high over
exactly those bytes, and the ring master must leave ``ring_in_valid`` low for at
least one cycle between frames.

Each byte leaves the node 12 ``ring_clk`` cycles (600 ns) after it entered,
whether the node executes the frame or forwards it. Count 12 cycles for this
node when you add up the ring's latency. The node answers a frame addressed to
it in the frame itself, with read data in bytes 4 to 7 and the status in byte 8.
Table writes are accepted only while the engine is disabled and idle, so load
the chirp and window tables before you set ``CTRL.enable``.

Samples
-------

The resampler may send one sample in every ``smp_clk`` cycle, and there is no
ready signal. A sweep is captured only when the engine is enabled and the sweep
buffer is free. At the full sample rate a 4,096-sample record takes 65.5 us. With
three lanes a window takes 90,156 core cycles (1.06 ms), so a job of four
windows keeps the sweep buffer for about 4.2 ms. Sweep starts in that time
are dropped and counted in ``DROPPED``.

Spectrum stream
---------------

The stream is a valid/ready interface on ``core_clk``. ``spec_data`` carries
the real part in bits [31:16] and the imaginary part in bits [15:0], and each
gauge is 32 words with ``spec_last`` on the last one. ``spec_valid`` never falls
without a transfer. You may hold ``spec_ready`` low for as long as you need,
and no word is lost or reordered. While both range-buffer banks wait for the
stream, however, no new job starts and later sweeps are dropped.

Test
----

``test_mode`` and ``scan_en`` must be tied to 0 in functional use. In test,
``test_mode`` makes each reset synchronizer pass its reset port straight
through, and the tester must hold the three resets inactive during shift.
``scan_en`` selects shift and also enables the lane clock gates. There are
eight chains on ``scan_in[7:0]`` and ``scan_out[7:0]``: chains 0 to 5 on
``core_clk``, chain 6 on ``smp_clk`` and chain 7 on ``ring_clk``. Each scan
port has 22.5 ns of the tester's 50 ns period outside the block.

Outline and pins
----------------

The die is a 1.5:1 rectangle with its north-east corner notched out, 40% of
the width by 35% of the height, and its size follows the synthesized cell area
(about 3.20 x 2.13 mm at the planned size). The notch is part of the outline in
the LEF. If the flow has to use a rectangular die, the LEF carries hard
blockages over the notch instead.

======================  ===============================================
interface               edge
======================  ===============================================
samples                 the notch's two inner edges
spectrum stream         south, between the range and sweep buffers
core clock and reset    south, ``core_clk`` at the centre
configuration ring      west, between the macro column and the north-west
                        sweep buffer
test                    west, beside the ring pins
======================  ===============================================

The block uses met1 to met4 for signals and met5 for its supply straps and
clock trunks, so the chip routes no signal over it.

Power
-----

The supply pins are ``VPWR`` and ``VGND``, as horizontal straps on met5,
1.6 um wide, at a pitch of 27.2 um. They are laid on the chip's met5 strap
pitch, so that the chip's straps run on across the block. If the chip uses
another pitch, the block's grid must be rebuilt to match it.

The block's static IR drop is analysed with the grid fed where the chip's met5
straps cross the block's edges, with 4 mW for each of the nine SRAMs. Its limit
is 3% per rail. That is the block's share, and the chip's drop up to those
edges adds to it.

Hand-off views
--------------

The Makefile will build these views from the final routed database. None of
them is kept in the repository.

====================  ========================================  =======================================================
view                  content                                   use
====================  ========================================  =======================================================
GDS                   the full layout                           merged into the chip's layout for DRC and LVS
LEF                   outline with notch, pins, obstructions    placement and routing of the chip
Liberty, per corner   timing at ss_100C_1v60, tt_025C_1v80      chip timing with the block as one cell
                      and ff_n40C_1v95
netlist               gate-level Verilog, with scan             chip LVS, gate-level simulation, flat timing
SPEF, per corner      extracted parasitics                      flat timing with the netlist
SDC, per mode         the block's constraints in func and       the block's budgets at the chip level
                      shift
grade scripts         the long-life grade and its generator     the same derates and limits in the chip's timing
====================  ========================================  =======================================================

Each Liberty view is written in a session with only its own corner loaded, so
that the fast view carries the fast clock-to-output. The Liberty views hold only
the paths through the block's ports. For paths inside the block, time the
netlist with its SPEF flat. Figures that rest on the SRAM models, which are
typical only, are estimates.
