Run 26: the west tables' address pins turned to the logic
=========================================================

Run r24 left two SRAM address pins over the view's default limit of 0.5 ns
at ss_100C_1v60: chirp table 1 (``g_copy[1]``) ``addr0[4]`` at 0.725 ns and
``addr0[7]`` at 0.616 ns (runs/r24_limit_fixes.rst). Run r26 is the second
attempt at them.

Cause
-----

Read on run r24's final database (OpenROAD session on ``6_final.odb``,
pins and drivers of the chirp table's ``addr0`` nets). The window table and
both chirp tables stood in MX, flush against the core's west edge (x =
20.24 um). In MX a 1 kbyte SRAM keeps its port-0 address and control pins
(``addr0[1]`` to ``addr0[7]``, ``csb0``, ``web0``) on its west edge, so they
stood at x = 20.77 um and faced the 20 um core margin. Their nets ran from
drivers at about (215 to 272, 1080 to 1088) um below chirp table 1 round the
macro's corner and up the margin. No row lies within 129 um of those pins:
the macro covers y = 1101.3 to 1498.8 um beside them, and the margin has no
rows. The repair stage had buffered two of the nets, and the antenna repair
after its reroute placed their 33 and 46 diodes on the nearest free sites,
160 to 190 um beyond the pins at (21 to 39, 1511 to 1541) um.

The attempt that run r24's record named, a buffer beside each such pin,
cannot be made: the nearest site is as far from the pin as those diodes.

Fix
---

Commit 70bc7bf places the three west tables in R180. The position is
unchanged; R180 mirrors MX about the vertical axis, so the data pins stay on
the north edge and the port-0 address and control pins move to the east
edge, toward the logic (the window table's to the channel beside range
buffer 0). The port-1 tie-offs, whose nets are constant, now face the margin,
as sweep buffer 0's have since release 1.0. The floorplan check now holds the
port-0 address and control pins of every macro to open core as it holds the
read pins; on run r24's placed database it fails the three west tables
(``FAIL macro ... address pins face the logic: 9 of 10 on the west side, no
open core beyond them, which is the flush side``), and the bad floorplan of
``make check-floorplan-bad`` plants such a table.

Run
---

``make signoff NUM_CORES=8`` in a fresh clone of 70bc7bf beside the locked
files, with no build folder, from 05:09. CI (``.ci/run`` with an empty HOME,
4 jobs, fresh clone) passed at the same commit beside it: 8 of 8 steps.

- Floorplan check on the placed database: 62 passed, 0 failed; the three
  west tables' address pins face east with open core beyond.
- Clock-tree stage: six trunk nets split (run r24: two), for example
  ``clknet_4_15_0_core_clk_regs`` (28 stages, estimate 0.605 ns, 14 stages
  moved to ``clkbuf_split_1``); 173 trunk nets on met4 and met5.
- Global routing: no overflow, 14.78% of resources (r24: 14.66%); its repair
  resized 1,481 cells, inserted 131 buffers and 48 hold buffers, and found no
  setup violation.
- Detailed routing: trunk pass and main pass to 0 faults, two antenna rounds.
  Extracted at ss_100C_1v60 on ``5_2_route.odb`` (scripts/pin_slew.tcl with
  ``make sram-pin-slew``'s settings, run from the scratch area), the worst
  address pin was ``g_copy[1]`` ``addr0[4]`` at 0.444 ns, on a 456 um net
  from a buf_12 whose 66 diodes stand within 33 um of the pin.
- Repair stage: ``eco: 0 cells added, 0 nets to route again`` (worst slack
  +1.26 ns setup, +0.08 ns hold on its own extraction), so the final database
  is the routed one with fill.

The sign-off run inside ``make signoff`` (07:19 to 07:46):

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 459 s
   PASS  slack        45 of 45 items passed, 460 s
   PASS  clocks       22 of 22 items passed, 770 s
   PASS  lvs          11 of 11 items passed, 1418 s
   PASS  drc          3 of 3 items passed, 2497 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS ofdr_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

========================================  ===========  ===========
figure (sign-off)                         r24          r26
========================================  ===========  ===========
setup, ss_100C_1v60, func (ns)            +1.339       +1.255
setup, ss_100C_1v60, shift (ns)           +17.46       +17.56
hold, ff_n40C_1v95 (ns)                   +0.081       +0.075
hold, ss_100C_1v60 (ns)                   +0.322       +0.433
clock-pin slew, tt_025C_1v80 (ps)         109.8        107.0
clock skew, core_clk, slow (ns)           1.31         1.34
spec\_ port registers, ss, func (ns)      0.213        0.106
port registers, ss, shift (ns)            0.555        0.675
power, workload, tt_025C_1v80 (mW)        85.69        85.62
IR drop (%)                               0.20         0.20
placed cells                              71,983       71,979
========================================  ===========  ===========

The project's slew checks in ``make signoff``:

.. code-block:: text

   clock_slew: core_clk worst 0.432 ns at u_gauge_unit/u_store_gate/u_cell/CLK
   clock_slew: PASS ss_100C_1v60 func: none of 8570 clock-tree pins over 0.5 ns
   clock_slew: core_clk worst 0.261 ns at u_engine_core/u_sweep_buffer/g_bank\[3\].u_sram/u_macro/clk0
   clock_slew: PASS tt_025C_1v80 func: none of 8570 clock-tree pins over 0.5 ns
   clock_slew: core_clk worst 0.186 ns at u_engine_core/u_sweep_buffer/g_bank\[3\].u_sram/u_macro/clk0
   clock_slew: PASS ff_n40C_1v95 func: none of 8570 clock-tree pins over 0.5 ns
   sram_pin_slew: addr0    worst 0.444 ns at u_engine_core/u_chirp_table/g_copy\[1\].u_sram/u_macro/addr0[4]
   sram_pin_slew: addr1    worst 0.202 ns at u_engine_core/u_sweep_buffer/g_bank\[0\].u_sram/u_macro/addr1[0]
   sram_pin_slew: wmask0   worst 0.288 ns at u_engine_core/u_sweep_buffer/g_bank\[2\].u_sram/u_macro/wmask0[3]
   sram_pin_slew: PASS ss_100C_1v60 func: none of 188 SRAM address and mask pins over 0.5 ns
   sram_pin_slew: PASS ss_100C_1v60 shift: none of 188 SRAM address and mask pins over 0.5 ns
   sram_pin_slew: addr0    worst 0.271 ns at u_engine_core/u_chirp_table/g_copy\[1\].u_sram/u_macro/addr0[4]
   sram_pin_slew: PASS tt_025C_1v80 func: none of 188 SRAM address and mask pins over 0.5 ns
   sram_pin_slew: addr0    worst 0.188 ns at u_engine_core/u_chirp_table/g_copy\[1\].u_sram/u_macro/addr0[4]
   sram_pin_slew: PASS ff_n40C_1v95 func: none of 188 SRAM address and mask pins over 0.5 ns

Shift mode gives the same figures as func at each corner. The worst address
pin keeps 0.056 ns to the limit at ss_100C_1v60. The clock trunks keep the
strap rule (11,750 trunk shapes, none closer to a strap than the rule), and
utilization is 47.7% of the notched core.

``make signoff`` ran every project step after the sign-off run and ended at
08:48 with exit 0, all 29 steps passed, each with its planted failure where
it has one:

.. code-block:: text

   signoff            PASS
   clock-slew         PASS
   clock-slew-bad     PASS
   sram-pin-slew      PASS
   sram-pin-slew-bad  PASS
   handoff            PASS
   make signoff: every step passed

The other steps (four-state, scan shift, clock trunks, utilization, lane and
unit gating on the RTL and the final netlist, the mutant proof, the power
table) passed as in run r24.

``signoff run signoff/ofdr_engine.toml --release -j 6 --out
build/signoff_release`` in the same checkout, started once the sign-off run
of ``make signoff`` had written its record (07:47 to 08:30):

.. code-block:: text

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS ofdr_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults

``runs/signoff.csv`` is the record of this run's ``--record``.

The sign-off command still holds the SRAM address and mask pins to the
constraints' 1.0 ns only (``signoff help timing`` read again: a
``[[timing.macro_pin]]`` entry has a name and a reason), so their 0.5 ns is
the project's check, and the ``tool:`` row stays in ``signoff/pending``.
Hold at ff_n40C_1v95 fell by 6 ps to +0.075 ns and setup at ss_100C_1v60 by
84 ps to +1.255 ns; both pass, and neither was worked on.
