Integration notes
=================

``ofdr_engine`` is a hard block that takes resampled sweep records from the
resampler and sends local spectra to the correlator. It is configured over the
chip's configuration ring. Its outline is notched so that the resampler fits in
the north-east corner. The ports, registers and protocols are given in full in
the Interface description. These notes collect what you need to place, connect,
power and time the block in the chip.

Figures marked r17 come from the final database of run r17 and the hand-off
views that ``make handoff`` wrote from it, and figures marked r23 from
release 1.2's database. The outline, the pins and the supply straps come
from the same outline and settings in runs r13, r14, r17 and r23. Two findings come from the
trial database of run r10 and say so.

Outline and pins
----------------

The outline is a 1.5:1 rectangle with its north-east corner notched out, 40% of
the width by 35% of the height. In r17 the bounding box is 3,173.10 x
2,115.40 um and the notch 1,269.24 x 740.39 um, so the notch's edges lie at
x = 1,903.86 um and y = 1,375.01 um.

The abstract (``ofdr_engine.lef``) gives the bounding box as its size, because
a LEF macro has no polygon outline. Its obstructions are cut to the L shape, so
the notch is open on every layer. Your floorplan must let the resampler
overlap the block's bounding box in the notch, for example by placing both by
hand with the overlap allowed.

Every signal pin is 2 um long and sits on the outline. Pins on horizontal edges
are on met2 (0.28 um wide, 0.92 um pitch), and pins on vertical edges are on
met3 (0.30 um wide, 1.36 um pitch).

======================  ================================================  =====  ========================
edge                    pins                                              layer  position in r17 (um)
======================  ================================================  =====  ========================
south                   ``spec_data[31:0]``, ``spec_valid``,              met2   x 1,636.77 to 1,670.17
                        ``spec_ready``, ``spec_last``, ``core_clk``,
                        ``core_rst_n``
notch, horizontal edge  ``smp_clk``, ``smp_rst_n``, ``smp_valid``,        met2   x 1,927.95 to 1,936.51
                        ``smp_start``, ``smp_data[5:0]``
notch, vertical edge    ``smp_data[15:6]``                                met3   y 1,398.95 to 1,411.49
west                    ``ring_clk``, ``ring_rst_n``, ``ring_in_*``,      met3   y 426.55 to 452.69
                        ``ring_out_*``
west                    ``test_mode``, ``scan_en``, ``scan_in[7:0]``,     met3   y 965.11 to 988.53
                        ``scan_out[7:0]``
======================  ================================================  =====  ========================

``core_clk`` lies between the two halves of ``spec_data``, and ``smp_clk`` is the
first pin on the notch's horizontal edge from its inner corner.
``scripts/check_lef.py`` checks every pin against these edges and the supply
straps against their pitch, and ``make handoff`` runs it on the abstract that
it writes.

Keep-outs
---------

The abstract obstructs nwell, pwell, li1 and met1 to met5 over the whole
L-shaped outline. The block routes signals on met1 to met4 and uses met5 for
its supply straps and clock trunks, so you can route no signal over it. The
block's core stands 20 um inside its outline, and that margin carries the
tie-offs of the SRAM ports that face the edges. The pins reach the outline, and
above the notch the met5 straps end 1.6 um from the notch's vertical edge, so
keep your cells and wires at least a spacing rule away from the outline. Leave
a routing channel outside each pin group on the pins' layer.

Every shape of the block lies inside its bounding box (run r17). The clock
trunks keep met5 3.5 um clear of the outline, because in an earlier run a met5
via pad of the ``ring_clk`` trunk stood 0.22 um past the west edge.

Power
-----

The supply pins are ``VPWR`` and ``VGND``. Both are horizontal met5 straps,
3.2 um wide, which alternate 27.2 um apart, so each supply repeats every
54.4 um. In r17 the ``VGND`` straps are centred at y = 48.96 + 54.4 k um and the
``VPWR`` straps at y = 76.16 + 54.4 k um, 38 of each. They start 20.24 um inside
the west edge. Below the notch they end 20.26 um inside the east edge, and above
it 1.6 um short of the notch's vertical edge.

The straps are laid on the chip's met5 strap pitch (``PDN_MET5_STRAPS`` in
``flow/config.mk``, width, pitch and offset "3.2 54.4 27.2"). Place the block
so that its straps line up with your met5 straps of the same supply, and join
each strap at both ends. If your grid uses another pitch, the block's grid must
be rebuilt to match it. Note that the abstract's met5 obstruction also covers
the straps, so join them at their ends rather than from above.

The block's static IR drop is analysed with the grid fed at both ends of every
strap on the pitch, where your straps meet the block's. These feed points are
listed in ``signoff/power_sources.toml``, which ``flow/scripts/power_sources.py``
writes from the routed database. Each of the nine SRAMs is taken as active at
4 mW, and the logic's power comes from the workload's activity. The
specification's limit of 3% per rail is the block's share of the chip's drop,
measured from those feed points. Your own drop up to the feed points adds to
it, so it must fit in what the chip's budget leaves after the block's 3%. Run
r23 measured 0.20% inside the block (release 1.1: 0.29%). If you feed fewer strap ends, that figure
no longer holds.

Clocks
------

The three clocks are mutually asynchronous, and the block holds all the
synchronizers that it needs, so you need no phase relation between them.

==========  ==========  ===============================  ===================================
clock       frequency   source                           pin
==========  ==========  ===============================  ===================================
core_clk    85 MHz      the chip's core clock            south edge, in the spectrum pins
smp_clk     62.5 MHz    the resampler                    the notch's horizontal edge, at its
                                                         inner corner
ring_clk    20 MHz      the configuration ring           west edge, with the ring pins
==========  ==========  ===============================  ===================================

In scan shift the tester drives all three clock ports at 20 MHz.

The insertion delay runs from the clock port to every register and SRAM clock
pin, in ``func`` with the extracted parasitics of each corner. The table gives
the earliest and latest arrival without derates, which is what you balance your
tree against, and the spread (skew) without and with the grade's derates.
``make handoff`` writes these reports per corner as ``clocks_<corner>.rpt``.

==========  ==============  =======================  ==============  ================
clock       corner          insertion delay (ns)     skew (ns)       skew, derated
==========  ==============  =======================  ==============  ================
core_clk    ss_100C_1v60    3.914 to 5.261           1.347           2.023
core_clk    tt_025C_1v80    2.184 to 2.915           0.731           1.106
core_clk    ff_n40C_1v95    1.472 to 1.955           0.484           0.735
smp_clk     ss_100C_1v60    1.078 to 1.126           0.048           0.203
smp_clk     tt_025C_1v80    0.613 to 0.643           0.030           0.118
smp_clk     ff_n40C_1v95    0.415 to 0.438           0.023           0.083
ring_clk    ss_100C_1v60    1.418 to 1.504           0.086           0.294
ring_clk    tt_025C_1v80    0.788 to 0.837           0.050           0.165
ring_clk    ff_n40C_1v95    0.531 to 0.567           0.035           0.113
==========  ==============  =======================  ==============  ================

These are run r23's figures, rising edges. The core clock's spread includes
the gated subtrees, which the tree builder balanced with delay buffers, and
the gated SRAMs' clock pins one gate below their leaf buffers (the latest pin
is a sweep-buffer SRAM's). Release 1.1 had 3.445 to 3.855 ns at the slow
corner. The derated skew takes the earliest arrival with the early derate
(0.95) and the latest with the late one (1.092).

Clock gates and power
---------------------

The block stops its core clock on the registers and SRAMs that hold their
data in most cycles (Specification, section Clock structure). Every gate is a
scan clock-gate cell of the kit with ``scan_en`` on its test enable. The
instance names below are those of the netlist and SPEF views, with ``j`` the
lane (0 to 2) and ``b`` the bank. The GDS holds the same cells, and the LEF
and Liberty views show none of them.

==========================  =====  ======================================================================
cell                        count  instances
==========================  =====  ======================================================================
sky130_fd_sc_hd__sdlclkp_4  3      ``u_engine_core/u_lane_array/g_lane[j].u_lane/u_gate/u_cell``
sky130_fd_sc_hd__sdlclkp_2  10     ``u_gauge_unit/u_store_gate/u_cell``,
                                   ``u_gauge_unit/u_control_gate/u_cell``,
                                   ``u_config_regs/u_start_gate/u_cell``,
                                   ``u_config_regs/u_step_gate/u_cell``,
                                   ``u_config_regs/u_gauge_gate/u_cell``,
                                   ``u_config_regs/u_commit_gate/u_cell``,
                                   ``u_engine_core/u_postchirp/u_gate/u_cell``,
                                   ``u_engine_core/u_lane_array/g_lane[j].u_lane/u_drain_gate/u_cell``
sky130_fd_sc_hd__sdlclkp_1  7      ``u_engine_core/u_sweep_buffer/g_bank[b].u_sram/u_clock_gate/g_gate.u_cell``
                                   (b = 0 to 3),
                                   ``u_engine_core/u_range_buffer/g_bank[b].u_sram/u_clock_gate/g_gate.u_cell``
                                   (b = 0, 1),
                                   ``u_gauge_unit/u_window_table/u_sram/u_clock_gate/g_gate.u_cell``
==========================  =====  ======================================================================

The flow keeps every sdlclkp cell from being resized or removed, and they must
not be resized or removed in the chip's flow either, for example by a flat
timing repair or an ECO that reads the block's netlist. The block's gating checks find the gates by cell
type and instance name, and its timing, scan and power are signed off with
these cells. The gates' enables are timed against their clocks by the setup
and hold arcs of the ``GATE`` and ``SCE`` pins in the kit's Liberty, where
the cells are integrated clock gates (``latch_posedge_precontrol``). Flat
timing of the netlist therefore covers the clock-gating checks with no
constraint of its own.

The registers of the ``spec_`` ports, and those that ``spec_ready`` reaches,
are clocked through ``u_gauge_unit/u_control_gate``. The clock tree balances
the gated subtrees against the free-running leaves, so these registers take
the clock near the tree's mean arrival, as the port budgets assume. Each scan
chain starts and ends on an ungated flip-flop.

The block's sign-off power analysis gives 85.3 mW at tt_025C_1v80 in
``func`` (run r23), with the activity of the testbench's ``workload`` run on
the final netlist and the specification's 4 mW for each SRAM (36 mW of it).
Release 1.1 gave 115.5 mW on the same run. The gated registers and SRAMs are
clocked only while they work, so the block's power follows its load. A lower
sweep rate or a stream that is held back longer changes the figure, and your
own analysis should use your own activity. The Liberty views carry no power.
Use the netlist with its SPEF instead.

Port budgets
------------

Every port delay counts from the clock's mean arrival at the block's registers,
not from the clock port. Clock the chip's registers that talk to the block so
that they see their clock at about the block's mean insertion delay, and keep
your part of each path inside the outside budget. The minimum port delay is 0
in both modes. An input may change no earlier than the clock's mean arrival,
and an output is held for no time beyond it, so any hold time on your side must
come from your own path.

=================================================  ====  ========  ============  ===========
ports                                              dir   clock     outside (ns)  inside (ns)
=================================================  ====  ========  ============  ===========
``smp_valid``, ``smp_start``, ``smp_data``         in    smp_clk   6.4           9.6
``spec_ready``                                     in    core_clk  5.9           5.864
``spec_valid``, ``spec_last``, ``spec_data``       out   core_clk  5.9           5.864
``ring_in_valid``, ``ring_in_data``                in    ring_clk  22.5          27.5
``ring_out_valid``, ``ring_out_data``              out   ring_clk  22.5          27.5
every port in ``shift``                            both  tester    22.5          27.5
=================================================  ====  ========  ============  ===========

In ``func``, ``smp_rst_n`` and ``ring_rst_n`` carry the budget of their interface,
and ``core_rst_n`` has no port delay. Each reset is also bounded from its port by
its own clock's period (11.764, 16.0 and 50.0 ns) with hold cut, since the reset
synchronizer handles the release. ``scan_en`` and ``test_mode`` are held at 0, and
``scan_in`` and ``scan_out`` are bounded by the core period only, because no
budget applies to them outside shift.

Resets
------

Each reset is active low. It is asserted asynchronously and released through a
two-stage synchronizer in its own domain, so you may release it at any time
relative to the clock. The clock must run while its reset is asserted. A reset
of one domain alone clears its own logic and both sides of every crossing that
it touches, and no port accepts a transfer while the logic behind it is in
reset. The resets can come in any order and alone.

============  ============================  ===============================================================
reset         minimum length                effect alone and recovery after release
============  ============================  ===============================================================
core_rst_n    4 core_clk periods (47.1 ns)  Clears the core, the job, the gauge unit and the stream
                                            (``spec_valid`` low). The tables keep their contents. Samples
                                            are accepted within 300 ns of the later of ``core_rst_n`` and
                                            ``smp_rst_n``. The ring side sees the reset two ``ring_clk``
                                            cycles after it starts; an access issued before then answers
                                            TIMEOUT or, if the reset has already ended, is performed and
                                            answers OK. From then on, ring accesses are REFUSED (or
                                            TIMEOUT) until the ring side sees the core live, within six
                                            ``ring_clk`` cycles (300 ns) of the release, or six after the
                                            deadline of an access that was in flight.
smp_rst_n     4 smp_clk periods (64 ns)     Samples are discarded, and a capture in progress is aborted and
                                            counted. The rest of the engine runs on. Samples are accepted
                                            within 300 ns of the later of the two resets.
ring_rst_n    4 ring_clk periods (200 ns)   The node forwards nothing and drops the frame in progress. An
                                            access already issued completes whole or not at all. Frames
                                            whose first byte arrives at the fourth rising edge of
                                            ``ring_clk`` after the release, or later, are handled.
============  ============================  ===============================================================

A sample or sweep start that arrives before the sample link has reopened is
discarded and not counted. The Interface description, section Resets, gives the
full behaviour.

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

``test_mode`` and ``scan_en`` must be tied to 0 in functional use. The block has
full scan in eight chains of mux-D flip-flops.

=======  ===================================  ========
chain    ports                                clock
=======  ===================================  ========
0 to 5   ``scan_in[5:0]``, ``scan_out[5:0]``  core_clk
6        ``scan_in[6]``, ``scan_out[6]``      smp_clk
7        ``scan_in[7]``, ``scan_out[7]``      ring_clk
=======  ===================================  ========

The chain lengths are in the Specification, section Scan. The tester shifts at
20 MHz (50 ns) on all three clock ports, with 22.5 ns of each period outside
the block for every scan port. It holds ``test_mode`` and ``scan_en`` at 1 over
the shift and the three resets inactive, because in ``test_mode`` each reset
synchronizer passes its reset port straight through. ``scan_en`` also holds
every clock gate open, so every chain is clocked during shift. With ``scan_en``
at 1 in functional use, the plain flip-flops behind the configuration and
drain gates would load on every edge.

Hand-off views
--------------

``make handoff`` builds the views from the final routed database into
``build/handoff``. None of them is kept in the repository.

====================  ========================================  =======================================================
view                  content                                   use
====================  ========================================  =======================================================
GDS                   the full layout, SRAMs included           merged into the chip's layout for DRC and LVS
LEF                   bounding box, pins with their antenna     placement and routing of the chip, antenna checks at
                      figures, obstructions cut to the notch    the block's pins
Liberty, per corner   port timing at ss_100C_1v60,              chip timing with the block as one cell
                      tt_025C_1v80 and ff_n40C_1v95
netlist               gate-level Verilog with scan, and a       flat timing and gate-level simulation; the second
                      second one with every cell and supply     for LVS
SPEF, per corner      extracted parasitics                      flat timing with the netlist
SDC, per mode and     the block's constraints in func and       flat timing of the block in each mode
corner                shift, resolved at each corner
grade scripts         the long-life grade and its generator     the same derates and limits in the chip's timing
====================  ========================================  =======================================================

Each Liberty view is written in a session with only its own corner loaded, so
that the fast view carries the fast clock-to-output, and from constraints
without driving cells, so that no arc includes a driver's delay. Before the
manifest is written, ``make handoff`` reads every view back into OpenROAD as you
would: the abstract on the kit's technology LEF with each Liberty view, whose
ports must match the abstract's, and the netlist with the kit's cell and SRAM
views, linked, with the SPEF of every corner and each mode's SDC. Any error or
unexpected warning stops it.

Antenna figures of the pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each signal pin of the abstract carries the LEF 5.8 antenna figures of its net
inside the block, so that your router can count the block's side of a net that
it joins at the pin:

- ``ANTENNAGATEAREA`` on every input: the gate area of every cell input on the
  pin's net, summed from the ``ANTENNAGATEAREA`` of each cell pin as the kit's
  cell LEF gives it in the database. An input mostly meets one input buffer
  (``spec_ready``: 0.159 um2, one buf_2, on run r18's database).
- ``ANTENNADIFFAREA`` on every output: the diffusion area of the cell that
  drives it, from the kit's cell LEF. On an input it is the diffusion of an
  antenna diode on the pin's net, where the block has one (``core_clk`` on
  run r18's database).
- ``ANTENNAPARTIALMETALAREA`` and ``ANTENNAPARTIALMETALSIDEAREA``, with
  ``LAYER``, for every layer on which the net has metal: the area and side-wall
  area of the block's own wires, via landings and pin shape on that net, merged
  on the layer. The side-wall area is the merged outline's perimeter times the
  layer's thickness in the technology LEF; sky130's metal antenna ratios are
  side-area ratios. li1 appears where the net's vias land on a cell pin.
- ``ANTENNAPARTIALCUTAREA``, with ``LAYER``, for every cut layer: the merged
  cut area of the net's vias.

``flow/scripts/handoff_design.py`` reads them off the final database when it
writes the abstract. It stops where a driver on a pin's net has no diffusion
area or a load has neither gate nor diffusion area in its LEF, so no pin gets a
figure that leaves a cell out. ``scripts/check_lef.py`` fails where a signal pin
lacks the metal, side-wall or cut area by layer, where an input has no gate
area or an output no diffusion area, and where any figure is zero; ``make
handoff`` shows it failing on a copy of the abstract with the figures of
``spec_ready`` removed. The read-back of the abstract into OpenROAD reports how
many pins it took a gate-area model from (44 of 95 on run r18's database).

What the figures leave out: each is the whole net inside the block, not the
part that a given layer joins during manufacture, so a checker that counts
layer by layer sees no less metal than there is. The abstract gives no
cumulative ratios (``ANTENNAMAXAREACAR`` and the like) and only sky130's one
oxide model. The antenna rule inside the block is the block's own and is signed
off on its GDS (signoff ``antenna``).

``make handoff`` also places the abstract in an empty top, joins a 2 mm met2
wire to ``spec_ready`` from outside the outline and runs OpenROAD's antenna
checker on that net (``scripts/antenna_top.py``). On run r18's database the
checker read the pin's gate area (area ratio 1,761 = 280 um2 of wire over
0.159 um2) and reported the side-area ratio violated (8,806 against 400). It
did not add the pin's partial metal areas to the wire's: the ratios are the
chip wire's alone. On the abstract without ``spec_ready``'s figures it found
nothing, and the step fails there. No other router or checker was tried.

Derates in the timing views
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The Liberty models carry none of the grade's derates. The timing model writer
leaves ``set_timing_derate`` out, so every arc is the corner's figure without the
cell, net and SRAM derates. Two models of r10 at ss_100C_1v60, one written with
the grade's derates set and one after they were removed, were identical apart
from the library name, while the path from ``core_clk`` to ``spec_valid`` in the
same session was 5.60 ns with the derates and 5.13 ns without.

There is one SDC for each mode and corner: ``ofdr_engine_func.sdc`` and
``ofdr_engine_shift.sdc`` at ss_100C_1v60, and ``ofdr_engine_<mode>_<corner>.sdc``
at tt_025C_1v80 and ff_n40C_1v95. Each was written from a session with only its
corner loaded, on that corner's parasitics, because two things in the project's
constraints depend on the corner: the port delays refer to the register at the
mean clock arrival of that corner (``-reference_pin``), and the grade gives the
SRAMs a derate for each corner. Time each corner with its own SDC, and source
nothing after it.

Each SDC carries the grade, with its derates and transition limits as resolved
at its corner. Each derate has its type as the grade sets it:
``-cell_delay`` and ``-net_delay``, 1.092 and 1.05 late and 0.95 early, and no
derate of timing checks. (``write_sdc`` merges the equal early derates of cells
and nets into one line without a type, which a reader also applies to timing
checks; ``flow/scripts/handoff_sdc.tcl`` puts the grade's own lines in its place
and stops on any other derate without a type.) The SRAMs carry 1.984 late and
0.90 early at the slow corner, 1.144 and 0.90 at the typical one, and 1.144 and
0.61 at the fast one.

``make handoff`` times each SDC against the project's own constraints and
grade on the final netlist, with its corner's SPEF, one session for each mode,
corner and constraint set. For every capture clock and for the paths that start
at each SRAM, the worst setup and hold slack must agree within 1 ps
(``sdc_timing/compare.log``). With one SDC per mode resolved at the slow corner
and the grade sourced after it, run r18 found func setup of ``core_clk`` at the
fast corner 11 ps worse under the hand-off SDC (+4.2416 against +4.2526 ns):
the register at the mean clock arrival is ``u_gauge_unit/u_fft/u_butterfly``'s
``term_imag[16]`` at the slow corner and a lane register at the fast one, so
the port budgets counted from another clock arrival. With one SDC per corner,
all 6 comparisons agreed on run r18's database with no difference at the
reports' 0.1 ps. The step fails on a copy of the func SDC at the slow corner
without its SRAM derates.

Where you time the block by its Liberty models, derate the block's instance
by 1.092 late and 0.95 early with ``set_timing_derate -cell_delay``. That covers
the clock-to-output arcs, which hold the clock tree and the data path as one
delay. The setup and hold arcs of the inputs can't take the grade as a factor,
because each is the difference of a data and a clock delay, and a check derate
would make a negative setup figure more optimistic. The block's sign-off times
its side of every port path with the grade applied, against the budgets above,
so meet the outside budgets and the inputs are covered.

Estimates
~~~~~~~~~

The SRAMs have a typical-only Liberty, so every timing figure that rests on
them is an estimate. That is the block's internal setup and hold slack on every
path that starts or ends at an SRAM (the reads into the capture registers, and
the address, control and write data), and with it the block's sign-off slack.
No port path reaches an SRAM pin and none leaves one (checked on r10 with
``report_checks`` from the inputs to the SRAM pins and from the SRAMs to the
outputs), so the Liberty models, the port budgets and the clock insertion
delays do not rest on the SRAM model. The 4 mW per SRAM in the IR analysis is an
assumption of the specification.

What the views leave out
~~~~~~~~~~~~~~~~~~~~~~~~

- The Liberty models hold only the paths through the ports, and no power. For
  paths inside the block, time the netlist flat with its SPEF.
- The models are written in ``func``, so ``scan_en`` and ``test_mode`` have no arcs
  and the shift timing of the scan ports is not in them. Time ``shift`` flat
  with ``ofdr_engine_shift.sdc``, or ``ofdr_engine_shift_<corner>.sdc`` at the other corners.
- ``VPWR`` and ``VGND`` appear in the models as plain inputs with no capacitance,
  not as supply pins.
- The SDC files time the block alone. Their port delays refer to the clock
  arrival at a register inside the block (``-reference_pin``), which a chip SDC
  can't name through the Liberty model, and they keep the block's own driving
  cells and output loads. Take the budgets from the table above for your own
  constraints. Each was resolved on its own corner's tree.
- ``ofdr_engine.v`` leaves out fill, tap and decap cells, and keeps the antenna
  diodes, whose pins the SPEF loads. ``ofdr_engine.pwr.v`` has every cell.
- The block's LVS (run r17) treated the SRAMs as black boxes.
