Runs 18 and 19: release 1.1
===========================

Release 1.1 is run r17's design with three hand-off gaps closed: antenna
figures on the abstract's pins, typed derates in the hand-off SDCs with a
timing check of each SDC, and the lane clock-gating monitor on the final
netlist. Run r18 built the database from a clean checkout of commit 5174056;
its hand-off SDC check failed at the fast corner, and commit a046329 fixed the
hand-off writer. Run r19 ran ``make signoff`` of a046329 on r18's database.
No flow input changed between 1c77070, 5174056 and a046329 (``git diff`` on
design.json, rtl, flow/config.mk, flow/stages.mk, flow/floorplan, flow/hooks,
flow/constraints and flow/grade is empty), and the flow found every stage up
to date in run r19.

Run 18
------

``make signoff NUM_CORES=8`` in a fresh clone of 5174056 beside the project's
locked files, with no build folder, as one command from 22:48 to 01:47. An
earlier start of the same run was lost when its machine was replaced, and was
started again from an empty clone. The command exited with an error: 19 of
20 steps passed and ``handoff`` failed.

=====================  ==========  ====================================================
stage                  time        result
=====================  ==========  ====================================================
synthesis              1 min       66,726 cells
global placement       15.5 min
clock tree             1.5 min
global route           15 min      no overflow, 14.75% of resources; 1 diode removed
                                   from a trunk, 1 renamed
detailed route         33.5 min    0 diodes of the trunk pass; antenna clean after
                                   1 round
repair stage           13.5 min    antenna clean after 1 round
final report           3.5 min
=====================  ==========  ====================================================

.. code-block:: text

   global_route_antenna: ANTENNA_1729 removed from trunk clknet_4_2_0_core_clk_regs
   global_route_antenna: 1 diodes removed from the clock trunks
   global_route_antenna: ANTENNA_2700 renamed ANTENNA_1729
   detail_route: 0 diodes of the trunk pass placed

The sign-off run inside it (``--record``) left ``runs/signoff.csv``
unchanged:

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 283 s
   PASS  slack        45 of 45 items passed, 474 s
   PASS  clocks       22 of 22 items passed, 653 s
   PASS  lvs          11 of 11 items passed, 1292 s
   PASS  drc          3 of 3 items passed, 2265 s
   SIGNOFF PASS ofdr_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its figures are run r17's to the digit: setup +1.5737 ns at ss_100C_1v60
(func), +19.064 ns in shift, hold +0.0697 ns at ff_n40C_1v95, clock skew
0.42 ns, clock slew 100.3 ps at tt_025C_1v80, IR drop 0.29%, power 115.5 mW,
74,307 placed cells.

The new steps on the netlist:

.. code-block:: text

   lane clock gate: \u_engine_core/u_lane_array/g_lane[0].u_lane/u_gate/u_cell (sky130_fd_sc_hd__sdlclkp_4)
   built in 341 s
   LANE-GATING PASS: +test=basic
   LANE-GATING PASS: +test=workload
   === make signoff: lane-gating-netlist PASS
   LANE-GATING FAIL: +test=basic (exit 0, log build/lane_gating_netlist_bad/basic.log)
   === make signoff: lane-gating-netlist-bad PASS

The enabled-cycle counts per lane and job (90,159 and 86,061 in basic;
180,315 and 172,122 in workload) equal the RTL run's.

In ``make handoff`` the abstract check, the antenna checker at ``spec_ready``
and the read-back passed with their planted failures; the SDC timing check
failed:

.. code-block:: text

   check_lef: PASS build/handoff/ofdr_engine.lef (0 faults)
   antenna_top: PASS the checker counted spec_ready's gate area of 0.159 um2 (area ratio 1761.07) and reported the violation
   readback: ofdr_engine.lef: 44 pins with an antenna gate-area model
   sdc timing: PASS func at ss_100C_1v60: 24 figures within 1 ps
   sdc timing: FAIL func at ff_n40C_1v95: setup clock core_clk: +4.2416 ns under the hand-off SDC, +4.2526 under the project's
   sdc timing: PASS shift at ss_100C_1v60: 24 figures within 1 ps
   sdc timing: PASS shift at ff_n40C_1v95: 24 figures within 1 ps

Cause: the hand-off SDC of each mode was resolved at the slow corner and, at
the fast corner, timed with the grade sourced after it. The project's
constraints refer the port budgets to the register at the mean clock arrival
of the corner in use: ``u_gauge_unit/u_fft/u_butterfly`` ``term_imag[16]`` at
ss_100C_1v60, a lane register at ff_n40C_1v95. The hand-off SDC kept the slow
corner's register, so at the fast corner the ``spec_ready`` budget counted
from another clock arrival, 11 ps off. On run r13's database the same
comparison had agreed within 0.4 ps; why ``core_clk`` agreed there was not
looked into, as that database is gone. Commit a046329 writes one SDC for each mode and
corner, each resolved on its corner's parasitics with the grade at that
corner, and compares the typical corner too. ``make handoff`` of a046329 on
r18's database (02:00 to 02:15, 4 threads) passed all 6 comparisons with no
difference at the reports' 0.1 ps, and failed the func SDC without its SRAM
derates.

``signoff run signoff/ofdr_engine.toml --release`` on r18's database, from the
same checkout at 5174056 (01:50 to 02:29, 7 jobs):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  drc          3 of 3 items passed, 2262 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS ofdr_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults

Run 19
------

``make signoff NUM_CORES=8`` of a046329, as one command from 02:48 to
04:11 (exit 0) in r18's checkout, pulled to a046329, on r18's build folder. The flow
found every stage up to date and only streamed the GDS again from the
unchanged final DEF (20 s); the sign-off run and every project step ran
afresh. Before it, a ``make -n signoff`` started the sign-off command by
mistake, since the recipe runs ``scripts/signoff_all.sh``; it was stopped
after 30 minutes, in its DRC, before it wrote any record, and run r19 began
with an empty sign-off folder.

.. code-block:: text

   PASS  slack        45 of 45 items passed, 359 s
   PASS  drc          3 of 3 items passed, 2256 s
   SIGNOFF PASS ofdr_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its ``--record`` left ``runs/signoff.csv`` unchanged.

All 20 project steps passed, each with its planted failure
(``build/signoff_steps/summary.txt``: ``make signoff: every step passed``).
Verilator found the lane-gating benches of run r18 up to date (the same
netlist), so their build took 0 s. The hand-off step with a046329's writer:

.. code-block:: text

   check_lef: PASS build/handoff/ofdr_engine.lef (0 faults)
   antenna_top: PASS the checker counted spec_ready's gate area of 0.159 um2 (area ratio 1761.07) and reported the violation
   readback: ofdr_engine.lef: 44 pins with an antenna gate-area model
   sdc timing: PASS func at ss_100C_1v60: 24 figures within 1 ps
   sdc timing: PASS func at tt_025C_1v80: 25 figures within 1 ps
   sdc timing: PASS func at ff_n40C_1v95: 25 figures within 1 ps
   sdc timing: PASS shift at ss_100C_1v60: 24 figures within 1 ps
   sdc timing: PASS shift at tt_025C_1v80: 24 figures within 1 ps
   sdc timing: PASS shift at ff_n40C_1v95: 24 figures within 1 ps
   SDC timing check failed the func SDC without its SRAM derates, as it must
   make signoff: every step passed

``signoff run signoff/ofdr_engine.toml --release`` on the same database, from
the checkout at a046329 (02:48 to 03:27, 7 jobs, beside the sign-off run
above):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  drc          3 of 3 items passed, 2419 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS ofdr_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults

Not run
-------

- No clean rebuild of the database from a checkout of a046329 itself: the
  release database is r18's, from 5174056, whose flow inputs equal
  a046329's.
- The SDC timing check of 5174056's writer was not run at the typical corner;
  a046329's runs at all three.
- No layout picture was drawn from these runs; the README's picture is run
  r17's, whose layout r18 rebuilt with the same figures.
