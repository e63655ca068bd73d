Runs 24 and 25: SRAM address and mask pins, and the clock slew at ss_100C_1v60
===============================================================================

Release 1.2 (commit 55fdd36, run r23) left two transition limits unmet or
unchecked. The project's clock-slew check failed at ss_100C_1v60 on two
level-4 trunk nets of core_clk (0.556 ns against 0.5 ns). The SRAMs' address
and write-mask inputs (``addr0``, ``wmask0``, ``addr1``), which the kit's
views limit to 0.04 ns, were held by sign-off to the constraints' 1.0 ns data
limit, and no record gave their slew. Run r25 measured release 1.2's database;
run r24 is the new build.

Run 25: release 1.2's database, measured
----------------------------------------

``make final NUM_CORES=8`` at commit 5baf622, whose flow inputs are those of
55fdd36, in the project's working folder with an empty build folder
(21:33 to 23:25). Its clock-slew figures equal run r23's to the pin (0.556 ns
on 78 pins at ss_100C_1v60, 0.342 ns at tt_025C_1v80), and the repair stage
started from r23's slacks (+1.31 ns setup, +0.09 ns hold). ``make
sram-pin-slew`` (new in 49729f2) on its final database, extracted at each
corner:

.. code-block:: text

   sram_pin_slew: 188 address and mask pins on 9 SRAM instances
   sram_pin_slew: addr0    worst 0.688 ns at u_engine_core/u_chirp_table/g_copy\[0\].u_sram/u_macro/addr0[1]
   sram_pin_slew: addr1    worst 0.199 ns at u_engine_core/u_sweep_buffer/g_bank\[0\].u_sram/u_macro/addr1[0]
   sram_pin_slew: wmask0   worst 0.474 ns at u_engine_core/u_sweep_buffer/g_bank\[0\].u_sram/u_macro/wmask0[1]
   sram_pin_slew: over 0.688 u_engine_core/u_chirp_table/g_copy\[0\].u_sram/u_macro/addr0[1]
   sram_pin_slew: over 0.543 u_engine_core/u_chirp_table/g_copy\[0\].u_sram/u_macro/addr0[4]
   sram_pin_slew: over 0.528 u_engine_core/u_chirp_table/g_copy\[0\].u_sram/u_macro/addr0[3]
   sram_pin_slew: over 0.525 u_engine_core/u_chirp_table/g_copy\[1\].u_sram/u_macro/addr0[3]
   sram_pin_slew: over 0.503 u_engine_core/u_chirp_table/g_copy\[0\].u_sram/u_macro/addr0[6]
   sram_pin_slew: FAIL ss_100C_1v60 func: 5 SRAM address and mask pins over 0.5 ns
   sram_pin_slew: FAIL ss_100C_1v60 shift: 5 SRAM address and mask pins over 0.5 ns
   sram_pin_slew: PASS tt_025C_1v80 func: none of 188 SRAM address and mask pins over 0.5 ns
   sram_pin_slew: PASS tt_025C_1v80 shift: none of 188 SRAM address and mask pins over 0.5 ns
   sram_pin_slew: PASS ff_n40C_1v95 func: none of 188 SRAM address and mask pins over 0.5 ns
   sram_pin_slew: PASS ff_n40C_1v95 shift: none of 188 SRAM address and mask pins over 0.5 ns

The five pins are chirp-table addresses, each at the end of a net of about
500 to 620 um from a long-wire buffer (buf_8 to buf_16) that carries up to 56
antenna diodes. The flow had not worked to 0.5 ns there. Its run-time copy of
the SRAM views dropped the 0.04 ns lines in the expectation that the pins fall
back to the view's ``default_max_transition`` of 0.5 ns, but the timer applies
a view's default limit to output pins only, so the pins took the constraints'
1.0 ns data limit, with margins of 50% at global routing and 10% at the repair
stage. With a copy that writes 0.5 ns on those pins (commit b1b7fef),
``report_check_types -max_slew`` on the same database and parasitics lists
exactly these five pins against a limit of 0.50.

``make sram-pin-slew-bad`` on this database, under a limit of 0.05 ns:

.. code-block:: text

   sram_pin_slew: FAIL ss_100C_1v60 func: 96 SRAM address and mask pins over 0.05 ns
   sram_pin_slew: the check failed the slow corner under a 0.05 ns limit

The clock-slew failure, read per trunk net on the same database against the
placement estimate at the end of the clock-tree stage (ss_100C_1v60, worst
stage input of each net, ns):

===============================  ======  ===========  =========  =========
net                              stages  span (um)    estimate   extracted
===============================  ======  ===========  =========  =========
clknet_4_14_0_core_clk_regs      21      783          0.500      0.556
clknet_4_13_0_core_clk_regs      17      650          0.529      0.505
clknet_4_0_0_core_clk_regs       18      749          0.424      0.472
clknet_4_15_0_core_clk_regs      19      401          0.457      0.439
clknet_4_5_0_core_clk_regs       9       880          0.400      0.334
===============================  ======  ===========  =========  =========

The span is the half-perimeter of the net's pins. Nets that drive many
stages read low in the estimate, and long nets with few stages read high. A
trial of the split from the placed database of this run (trial worktree,
commit cbe9471's hook with its threshold varied, not committed as a run) put
the threshold at 0.35 ns at the point of the split: there the estimates of
the nets with more than 12 stages were 0.459, 0.439, 0.419 and 0.356 ns for
the four nets above, and 0.311 ns or less for every other net.

Run 24
------

Three commits change the flow. b1b7fef makes the flow's copies of the SRAM
views give ``addr0``, ``wmask0`` and ``addr1`` the view's default 0.5 ns in
place of 0.04 ns. cbe9471 splits in the clock-tree stage each trunk net with
more than 12 stages whose placement estimate at the slow corner reaches
0.35 ns: a second buffer of its cell, fed from the same net, takes the half
of its stages farther from the driver. 73bbd99 fixes the strap clearance of
the same stage, which registered each moved cell's site one offset off.

A first ``make signoff NUM_CORES=8`` in a fresh clone of cbe9471 was stopped
during placement once run r25 had shown that the views left the SRAM pins
at 1.0 ns. Run r24 then started in a fresh clone of b1b7fef beside the
locked files, with no build folder, at 23:28. The clock-tree stage stopped
before 23:56 on ``DPL-0033``: ``delaybuf_6_core_clk`` had been moved clear of the
straps onto the site of a leaf buffer moved clear before it, because the
cell's box, read as a live object after the move and shifted again, put the
blocked span one offset away. Commit 73bbd99 reads the box after the move.
The run was resumed in the same checkout at 73bbd99 at 00:16, with ``make
signoff NUM_CORES=8``; synthesis, floorplan and placement were up to date.

The clock-tree stage split two nets:

.. code-block:: text

   cts: clknet_2_3__leaf_u_engine_core\/u_postchirp\/gated_clk (15 stages over 186.8 x 299.2 um, estimate 0.359 ns) split, 7 stages on clkbuf_split_0
   cts: clknet_4_15_0_core_clk_regs (22 stages over 334.0 x 185.0 um, estimate 0.488 ns) split, 11 stages on clkbuf_split_1
   cts: clock_trunk rule and met4-met5 on 177 trunk nets, 790 leaf nets on the signal layers

Global routing had no overflow (14.66% of resources); its repair resized
1,418 cells and inserted 145 buffers against the new SRAM pin limits (r23:
1,440 and 107). The main routing pass reached 0 faults, and two antenna
rounds followed. At the repair stage, extraction read one SRAM pin over
0.5 ns (``g_copy[1]`` ``addr0[7]``, 0.52 ns), and ``repair_design`` buffered
three nets; the antenna repair after the reroute then hung 33 and 46 diodes
on the two new chirp-table address nets, 160 to 190 um beyond the macro pin
at the die's west edge. The final database was written at 02:04.

The sign-off run inside ``make signoff``:

.. code-block:: text

   PASS  slack        45 of 45 items passed, 467 s
   PASS  clocks       22 of 22 items passed, 890 s
   PASS  power        5 of 5 items passed, 883 s
   PASS  lvs          11 of 11 items passed, 1938 s
   PASS  drc          3 of 3 items passed, 3177 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS ofdr_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

========================================  ===========  ===========
figure (sign-off)                         r23          r24
========================================  ===========  ===========
setup, ss_100C_1v60, func (ns)            +1.312       +1.339
setup, ss_100C_1v60, shift (ns)           +17.23       +17.46
hold, ff_n40C_1v95 (ns)                   +0.089       +0.081
hold, ss_100C_1v60 (ns)                   +0.385       +0.322
clock-pin slew, tt_025C_1v80 (ps)         109.6        109.8
clock skew, core_clk, slow (ns)           1.06         1.31
power, workload, tt_025C_1v80 (mW)        85.35        85.69
IR drop (%)                               0.20         0.20
placed cells                              72,056       71,983
========================================  ===========  ===========

The project's slew checks on the final database, extracted at each corner
(``scripts/pin_slew.tcl``, run from the checkout while the sign-off run went
on, with the same settings as ``make clock-slew`` and ``make
sram-pin-slew``):

.. code-block:: text

   clock_slew: core_clk worst 0.483 ns at clkbuf_sram_8/A
   clock_slew: PASS ss_100C_1v60 func: none of 8509 clock-tree pins over 0.5 ns
   clock_slew: PASS ss_100C_1v60 shift: none of 8509 clock-tree pins over 0.5 ns
   clock_slew: core_clk worst 0.297 ns at clkbuf_sram_8/A
   clock_slew: PASS tt_025C_1v80 func: none of 8509 clock-tree pins over 0.5 ns
   sram_pin_slew: addr0    worst 0.725 ns at u_engine_core/u_chirp_table/g_copy\[1\].u_sram/u_macro/addr0[4]
   sram_pin_slew: addr1    worst 0.200 ns at u_engine_core/u_sweep_buffer/g_bank\[0\].u_sram/u_macro/addr1[0]
   sram_pin_slew: wmask0   worst 0.269 ns at u_engine_core/u_sweep_buffer/g_bank\[0\].u_sram/u_macro/wmask0[1]
   sram_pin_slew: FAIL ss_100C_1v60 func: 2 SRAM address and mask pins over 0.5 ns
   sram_pin_slew: FAIL ss_100C_1v60 shift: 2 SRAM address and mask pins over 0.5 ns
   sram_pin_slew: addr0    worst 0.430 ns at u_engine_core/u_chirp_table/g_copy\[1\].u_sram/u_macro/addr0[4]
   sram_pin_slew: PASS tt_025C_1v80 func: none of 188 SRAM address and mask pins over 0.5 ns

The two pins over are ``g_copy[1]`` ``addr0[4]`` (0.725 ns) and ``addr0[7]``
(0.616 ns). The address and mask pins are open: one attempt has been made,
and a buffer beside each chirp-table address pin, which would leave the
macro pin a short net that needs no diode, has not been tried.

``make signoff`` ran every project step after the sign-off run and exited 2
at 04:28, with 28 of its 29 steps passed:

.. code-block:: text

   clock-slew         PASS
   clock-slew-bad     PASS
   sram-pin-slew      FAIL (see build/signoff_steps/sram-pin-slew.log)
   sram-pin-slew-bad  PASS
   utilization        PASS
   handoff            PASS
   make signoff: 1 of 29 steps did not pass; the design is not signed off

Every other step (four-state, scan shift, clock trunks with 0 of 11,739
trunk shapes closer to a strap than the rule, lane and unit gating on the RTL
and the final netlist, the mutant proof, the power table) passed with its
planted failure. Utilization is 47.7% of the notched core.

Not run: ``signoff run --release`` on this database, for lack of time in the
session; ``runs/signoff.csv`` is the record of this run's ``--record``.
