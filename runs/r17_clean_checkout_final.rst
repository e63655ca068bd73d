Run 17: sign-off of the final commit from a clean checkout
==========================================================

Run 17 was ``make signoff NUM_CORES=8`` in a fresh clone of commit 1c77070
beside the project's locked files, with no build folder, as one command from
16:33 to 18:53 (exit 0). Nothing was resumed or changed during it. It
carries the changes of runs 15 and 16: capture registers beside their SRAM
pins, no global-route diodes on the clock trunks, and the diodes' names kept
without gaps.

Flow
----

=====================  ==========  ====================================================
stage                  time        result
=====================  ==========  ====================================================
synthesis              1 min       66,726 cells
global placement       15 min      280 capture registers moved
clock tree             1.5 min
global route           14 min      no overflow, 14.75% of resources; 1 diode removed
                                   from a trunk, 1 renamed
detailed route         31.5 min    139 trunk nets, no trunk diode, 0 trunk faults;
                                   antenna clean after 1 round
repair stage           13 min      1 SRAM output buffered, 27 nets routed again
final report           3 min
=====================  ==========  ====================================================

.. code-block:: text

   global_route_antenna: ANTENNA_1729 removed from trunk clknet_4_2_0_core_clk_regs
   global_route_antenna: 1 diodes removed from the clock trunks
   global_route_antenna: ANTENNA_2700 renamed ANTENNA_1729
   antenna: no violations after 1 rounds of repair

The block's bounding box of all shapes, read in OpenROAD, equals the die
(0, 0) to (3173.10, 2115.40) um.

Sign-off
--------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  antenna      1 of 1 items passed, 304 s
   PASS  electrical   19 of 19 items passed, 320 s
   PASS  slack        45 of 45 items passed, 322 s
   PASS  clocks       22 of 22 items passed, 595 s
   PASS  lvs          11 of 11 items passed, 1148 s
   PASS  drc          3 of 3 items passed, 1897 s
   SIGNOFF PASS ofdr_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The worst setup path is the ``spec_ready`` input into
``u_gauge_unit/spec_last`` at the slow corner, inside the port's budget; hold
at ff_n40C_1v95 is +0.070 ns, above the repair stage's margin of 0.05 ns.
``runs/signoff.csv`` is this run's ``--record``.

==========================  ===========  ===========  ===========
figure                      run 14       run 15       run 17
==========================  ===========  ===========  ===========
setup slack, ss (ns)        +0.40        +1.58        +1.57
hold slack, ff (ns)         +0.132       +0.070       +0.070
setup slack, shift (ns)     +18.89       +19.06       +19.06
clock slew, tt (ps)         106.0        100.3        100.3
clock skew (ns)             0.82         0.42         0.42
IR drop                     0.29%        0.29%        0.29%
power (mW)                  115.6        115.5        115.5
placed cells                74,764       74,330       74,307
==========================  ===========  ===========  ===========

Project checks
--------------

.. code-block:: text

   PASS trees: 139 trunk nets, 817 leaf nets
   PASS trunk rule: 0 faults on 139 trunk nets
   PASS strap spacing: 11031 trunk shapes on met4, met5, 0 closer to a strap than the rule
   clock_slew: core_clk worst 0.371 ns at clkbuf_leaf_103_core_clk_regs/A
   PASS utilization: 47.9% of the notched core (logic, taps and macros), at most 70%
   LANE-GATING PASS: +test=basic
   LANE-GATING PASS: +test=workload
   mutant_proof: PASS, setup_bit1 is equivalent as expected
   make signoff: every step passed

The clock slew is the worst over every corner and mode, at the slow corner.
The four-state simulations, the scan shift of all 8 chains and every planted
failure (four-state, scan shift, clock trunks, clock slew, utilization, lane
gating, mutant proof) passed as well, and so did the hand-off
views with their abstract check and read-back: 18 of 18 steps.

Not run at this commit: a release run (``--release``).
