Run 14: one uninterrupted sign-off of run 13's design
=====================================================

Run 14 was ``make signoff NUM_CORES=8`` in a fresh clone of commit 49d7473
(the design of e292892, run 13's last fix) beside the project's locked
files, with no build folder. It ran as one command from 12:49 to 14:51
(2 h 2 min) and exited 0. Nothing was resumed or changed during it.

Flow
----

=====================  ==========  ====================================================
stage                  time        result
=====================  ==========  ====================================================
synthesis              1 min       66,726 cells
global placement       15.5 min
clock tree             1.5 min
global route           14.5 min    no overflow
detailed route         30.5 min    134 trunk nets in the trunk pass, no trunk diode
repair stage           6.5 min     3 SRAM outputs buffered, 9 nets routed again
final report           2.5 min
=====================  ==========  ====================================================

Sign-off
--------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  antenna      1 of 1 items passed, 259 s
   PASS  clocks       22 of 22 items passed, 415 s
   PASS  lvs          11 of 11 items passed, 922 s
   PASS  drc          3 of 3 items passed, 1624 s
   SIGNOFF PASS ofdr_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``lock`` ran here, since the clone stood beside the locked files, and passed.
``record`` is not applicable in a run with ``--record``.

Every figure equals run 13's: setup +0.40464 ns at ss_100C_1v60, hold
+0.13157 ns at ff_n40C_1v95, clock slew 106.0 ps at tt, IR drop 0.29%, power
115.6 mW, 1,754 excepted endpoints. The flow at a fixed thread count gave
the same database as run 13's resumed run, as that record expected.

Project checks
--------------

.. code-block:: text

   PASS trees: 134 trunk nets, 848 leaf nets
   PASS strap spacing: 11177 trunk shapes on met4, met5, 0 closer to a strap than the rule
   clock_slew: core_clk worst 0.451 ns at clkbuf_sram_4/A
   PASS utilization: 47.9% of the notched core (logic, taps and macros), at most 70%
   LANE-GATING PASS: +test=basic
   LANE-GATING PASS: +test=workload
   mutant_proof: PASS, setup_bit1 is equivalent as expected
   make signoff: every step passed

All 18 steps passed, each check with its planted failure
(``build/signoff_steps/summary.txt``).

This run closes what run 13 left open: one uninterrupted ``make signoff``
from a clean checkout. Its design was then changed by runs 15 and 16, so it
is not the record of the final commit.
