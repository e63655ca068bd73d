Design review
=============

The plan of ``ofdr_engine`` was reviewed against the requirements before any
design work, and again after it had been fixed. The review worked concrete
cases through the plan and kept only the faults that it could show. Each row
below gives the failing case, its severity, the fix as it now stands in the
Specification or the Interface description (or the reason for none), and the
test or run that covers it. Rows R11 to R13 come from the second review.
The plan of the power recovery of release 1.2 (clock gating) was reviewed in
the same way, and rows P1 to P5 come from that review. The gates of the
post-chirp, the lane drains and the SRAMs joined the plan after it and were
not reviewed.

The status column gives what the runs show at the commit of this file; rows P1 to P5 give run r23, the clean-checkout run of release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 20 7

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - status
   * - R1
     - Sweep buffers 2 and 3, turned with their pins west, need 1,426 um under
       the notch, where the east edge has 1,352 um.
     - high
     - Both stand at the east end of the south edge, data pins north. No macro
       stands under the notch unless the box is small.
     - floorplan script's margin check, placed run with no illegal macro and no
       channel overflow
     - placed in r02 with no illegal macro; global route of r03 without overflow
   * - R2
     - The post-chirp read chirp table 0 through port 1, whose pins face the
       block edge 1.5 to 2 mm from the post-chirp.
     - high
     - Each lane latches h(k) at sample 0 and drains it as post(k), its
       conjugate. All macros use port 0 only.
     - model against a direct DFT, all bins of the ``workload`` run
     - all bins and words of every bench run match the model
   * - R3
     - A lane's clock gate stopped its drain register with bins inside, so the
       bank never filled and all later sweeps were dropped.
     - high
     - The drain registers have clock gates of their own, open on every load
       and shift, apart from the lanes' gates. Up to release 1.1 they ran on
       the ungated clock.
     - ``workload`` with back-to-back jobs, all 64 bins of every window
     - passed in ``workload`` and ``backpressure`` (release 1.1)
   * - R4
     - A reset of one domain left the other side of a crossing stale (FIFO
       read pointer, Gray pointer jump, torn ring write).
     - high
     - Each crossing recovers by handshake after either side's reset, as
       revised by R11.
     - ``reset_core``, ``reset_smp``, ``reset_ring``, ``reset_all``
     - the four reset runs pass
   * - R5
     - Ring frames had no delimiter. A node reset in mid-frame parsed out of
       phase, and data equal to the node id became a write.
     - high
     - ``ring_in_valid`` is high over exactly one frame, with an idle cycle
       between frames. A frame whose start was missed is dropped.
     - ``ring``, ``reset_ring``
     - ``ring`` and ``reset_ring`` pass
   * - R6
     - A sweep start between two ring writes mixed old and new settings, and a
       new snapshot replaced the gauge settings of a bank still being sent.
     - medium
     - Pending registers take effect through ``COMMIT``. Gauge settings travel
       with the bank. Table writes need the gauge unit idle too.
     - run with settings rewritten in mid-job under back-pressure
     - ``basic`` (commit during a capture) and ``backpressure`` pass
   * - R7
     - Scan shift through the reset synchronizers reset the domain and the
       chains with it.
     - medium
     - Reset synchronizers pass their port in ``test_mode``, and the resets are
       held inactive during shift.
     - scan shift simulation of each chain on the final netlist
     - all 8 chains shift on the final netlist (``make scan-sim``, r09, r13)
   * - R8
     - A fixed window bound of 65,792 cycles ruled out three lanes, which need
       at least 90,112.
     - medium
     - The goals bound ``window_cycles / passes`` to 4,112, ``passes x lanes``
       to 64..66 and ``lanes`` to 3..5.
     - goals check on the ``workload`` figures
     - the goals hold on the workload figures (4,098 cycles a pass, 66 lane slots)
   * - R9
     - With one read per two samples, odd samples reached their lane at E7.
     - low
     - The sweep buffer is read once per sample, so each sample takes six
       cycles.
     - pass-cycle goal, latency check in the testbench
     - ``window_cycles / passes`` is 4,098
   * - R10
     - A cell limit of 80,000 lets synthesis keep up to 120,000 cells.
     - low
     - None. The 40,000 is an estimate and synthesis settings move the count by
       half. The lane rule holds the size.
     - trial synthesis report per unit
     - recorded in run r01; the planned size is corrected
   * - R11
     - One domain's reset cleared flip-flops of another domain while they ran.
       A ring reset clearing the core-side write strobe mid-edge tore a commit.
     - high
     - No reset clears another domain's flip-flop. The sample link states, the
       4-phase ring handshake with held data and a request accepted only after
       ``req`` was seen low since the core reset recover each crossing.
     - ``reset_ring``, ``reset_smp``, ``reset_core``, ``reset_all``
     - the four reset runs pass, after a ring-node fix that the bench found
   * - R12
     - A late SRAM derate of 1.144 left under 5% for the step from the typical
       model to the slow corner.
     - medium
     - The SRAM late derate is the kit's measured ss/tt cell ratio times 1.092,
       and the half-cycle read is checked with it.
     - ratio printed by the grade script, placed-timing run
     - ratio 1.816, SRAM late derate 1.984; the read has +2.72 ns at placement (an estimate)
   * - R13
     - An executed frame could collide on ``ring_out`` with the next forwarded
       frame, because only forwarded frames had a fixed latency.
     - high
     - Every byte leaves 12 ring cycles after it entered. A read is issued
       after byte 7 and answered before byte 4 leaves; a write is issued
       after byte 8.
     - ``ring``
     - ``ring`` passes, with own and other frames one idle cycle apart
   * - P1
     - The FFT store writes one addressed row a cycle. Built from plain
       flip-flops behind a gate open on ``busy``, every row would take the
       write data on every edge, and every gauge would come out wrong.
     - high
     - Plain flip-flops only where a gate's enable is exactly their load
       condition (the configuration sets and the lane drains). The store, the
       butterfly, the gauge control and the post-chirp keep their own load
       enables behind wider gates.
     - every bench run's gauge words against the model, on the RTL and on the
       final netlist (signoff ``gatesim``)
     - signoff ``bench`` and ``gatesim`` pass on the RTL and both netlists (run r23)
   * - P2
     - The bank queue and ``held`` load in the hand-over cycle, while
       ``busy`` is still low. Gated on ``busy`` alone, the hand-over is lost,
       the bank is never released and the engine stops once both banks are
       owned. A gated window table would also time out ring table loads and
       take away the ungated capture register that the clock-tree repair
       stage looks for.
     - high
     - The gauge control gate opens on ``bank_hand_valid | busy |
       bank_release_valid``. The window table's registers and every SRAM
       capture register stay on the free clock, and the window-table macro's
       own gate opens on its chip select, which a ring access asserts.
     - ``workload`` and ``backpressure`` (back-to-back jobs, both banks),
       ``ring`` (table loads while idle), and the clock-tree repair stage's
       search for each SRAM's ungated capture registers, which stops the flow
       where it finds none
     - ``workload``, ``backpressure`` and ``ring`` pass, and the clock-tree stage found each SRAM's ungated capture registers (run r23)
   * - P3
     - The configuration registers include the ``DROPPED``, ``ABORTED`` and
       ``JOBS`` counters and the read stage, which load on engine events and
       in every cycle. Gated on ring writes alone, ``JOBS`` never counts and
       reads return old values.
     - medium
     - Only the pending ``ZOOM_START``, ``ZOOM_STEP`` and ``GAUGE`` registers
       and the committed set are gated, each on its own write. The counters
       and the read stage stay on the free clock.
     - register read-backs of ``workload``, ``ring`` and ``abort``
     - the read-backs of ``workload``, ``ring`` and ``abort`` pass (run r23)
   * - P4
     - The lane monitor binds to every sky130_fd_sc_hd__sdlclkp_4 cell and
       expects exactly one per lane, so another gate of that cell fails the
       lane gating checks.
     - high
     - The unit gates are sdlclkp_2 cells and the SRAM gates sdlclkp_1, each
       kind behind a wrapper of its own and kept from resizing by the flow.
       The unit gates have a monitor of their own, bound to sdlclkp_2.
     - ``make lane-gating``, ``make lane-gating-netlist``,
       ``make unit-gating`` and ``make unit-gating-netlist``, with the planted
       failures ``make unit-gating-bad`` and ``make unit-gating-netlist-bad``
     - the lane and unit gating checks and their planted failures pass on the RTL and the final netlist (run r23)
   * - P5
     - Sign-off's ``clocks`` check holds the slew at clock pins to 150 ps at
       tt_025C_1v80. A tree sized to the 0.5 ns limit at the slow corner gives
       about 0.33 ns at the typical one, and its slower edges add skew
       against the hold margin at the fast corner.
     - high
     - The tree keeps its clkbuf_8 leaf buffers and is held to the 150 ps
       limit, which binds first (about 0.23 ns at the slow corner).
     - signoff ``clocks`` and ``make clock-slew`` on the final database
     - signoff ``clocks`` passes (109.8 ps at tt_025C_1v80, run r24); ``make clock-slew`` passes at every corner and mode, worst 0.483 ns at ss_100C_1v60 (run r24), after the tree stage splits long trunk nets; run r23 had 0.556 ns on two level-4 trunk nets

The review also checked and found sound the transform's signs and kernel
indexing, the word widths, the reads per cycle against the macro ports, the
one-cycle 36-bit accumulate at the slow corner, the sample broadcast over about
1.9 mm, the port budgets and the pin counts per edge.

Findings of the layout runs
---------------------------

The runs found the following faults after the review. Each row gives the
run that showed it, the fix and the run that shows the fix.

.. list-table::
   :header-rows: 1
   :widths: 5 32 35 20 8

   * - id
     - failing case
     - fix
     - shown by
     - status
   * - L1
     - Six clock trunk nets broke the met4 side-area ratio (worst 717 against
       400), because the trunks are routed in a pass of their own that no
       diode repair reaches (r09).
     - An antenna diode beside every trunk sink, placed clear of the straps
       before global routing, and a repair inside the trunk pass for any
       fault left.
     - signoff ``antenna``
     - closed in r13
   * - L2
     - Diodes added after the trunk pass were joined through met5 and left
       the met4 piece at two leaf buffers unprotected (r11).
     - The sink diodes of L1, routed with their trunks.
     - trunk pass of r11 and r13
     - closed
   * - L3
     - The flow's own antenna loop after detailed routing put 11 diodes a
       round on one SRAM data net for four rounds (r10).
     - Repair with a 30% margin, at most three rounds, and an error if a
       fault is left.
     - route log of r13
     - closed
   * - L4
     - Three clkbuf_16 cells found no site clear of the met4 straps, and a
       trunk wire lay 0.51 um from a strap against the rule's 0.6 um (r09).
     - Clock buffers on the trunks and a clear-site search over nearby rows.
     - ``make clock-trunks``, which now measures the spacing to the straps
     - closed in r13
   * - L5
     - A diode from the global-route repair on a trunk net stood 0.2 um from
       a strap and left the trunk pass a 0.51 um spacing fault (r11).
     - Diodes that the global-route repair adds to a trunk net are removed;
       the trunk pass repairs the trunks' antennas itself, clear of the
       straps. Met again in r15 (``ANTENNA_1729``, 0.510 um).
     - ``make clock-trunks``
     - closed in r17
   * - L6
     - A register that the tree builder left on a trunk net was moved to a
       leaf 484 um away, whose slew reached 160.6 ps at the typical corner
       against 150 ps (r12).
     - A leaf buffer of its own for a register over 100 um from every leaf.
     - signoff ``clocks``
     - closed in r13
   * - L7
     - A met5 via pad of the ``ring_clk`` trunk stood 0.22 um outside the west
       edge (r10, found by the hand-off checks).
     - The trunk pass keeps met5 off a 3.5 um band along the die's edges.
     - GDS of r13
     - closed in r13
   * - L8
     - A lane clock gate's enable stuck at 1 survived every run, because it
       changes no output (r09).
     - A monitor of the gate cells in a bench build of its own
       (``make lane-gating``), on the RTL and on the final netlist
       (``make lane-gating-netlist``).
     - ``make lane-gating-bad``, ``make lane-gating-netlist-bad``
     - closed; the sign-off mutant check still lists it
   * - L9
     - A diode from the antenna repair after detailed routing abutted a
       conb_1 inside its one-site padding, and the repair stage's placement
       check stopped the run (r13).
     - The repair stage may move antenna diodes and routes their nets again.
     - repair stage of r13
     - closed in r13
   * - L10
     - Antenna diodes loaded three SRAM outputs past the macro's 27.56 fF
       (86.7 and 54.7 fF, and one just over), and ``repair_design``
       inserted nothing, having no driver to size (r13).
     - The repair stage buffers each macro output left over its limit.
     - signoff ``electrical``
     - closed in r13
   * - L11
     - Global placement pulled sweep buffer bank 3's capture registers up to
       570 um from the SRAM pins, so a half-cycle read crossed 16 repeaters
       and setup fell to +0.40 ns from run 9's +1.38 ns (r12 to r14).
     - Each register that is the one load of an SRAM output is moved beside
       the output's pin after global placement.
     - signoff ``slack``: +1.58 ns (r15)
     - closed in r15
   * - L12
     - The abstract had no antenna figures on its pins, so a chip router could
       not count the block's side of a net joined at a pin (hand-off of r17).
     - Gate, diffusion, metal, side-wall and cut areas of each pin's net,
       read off the final database into the abstract.
     - ``make handoff`` (``scripts/check_lef.py`` and its planted failure)
     - closed; passes on run r18's database
   * - L13
     - ``write_sdc`` merged the grade's equal cell and net early derates into
       one derate without a type, which a reader also applies to timing
       checks (hand-off of r17).
     - The hand-off SDC writer puts the grade's typed derates in its place;
       each mode's SDC is timed against the project's constraints.
     - ``make handoff`` (SDC timing check and its planted failure)
     - closed; passes on run r18's database
   * - L14
     - Each mode's hand-off SDC was resolved at the slow corner, while the
       project's constraints pick the port budgets' reference register at
       the mean clock arrival of the corner in use: at ff_n40C_1v95 the
       hand-off SDC gave func setup of core_clk 11 ps worse than the
       project's (r18, the SDC timing check).
     - One hand-off SDC for each mode and corner, each resolved on its
       corner's parasitics with the grade at that corner; the typical
       corner is compared too.
     - ``make handoff`` (SDC timing check, 6 comparisons)
     - closed; passes on run r18's database
