Run 12: first sign-off run from a clean checkout
================================================

Run 12 was ``make signoff NUM_CORES=8`` in a fresh clone of commit 00c0ce9
with an empty build folder: synthesis, floorplan and placement anew (runs 5
to 11 had reused run 4's placement), the clock tree with a diode beside every
trunk sink, routing, the repair stage, fill, GDS and the sign-off command.

The run did not go through as one command. At 08:46 a kill aimed at run 11's
stale trial processes also ended the shell of run 12's detailed-routing step,
so make reported the flow as failed and every later step as not run. The
router's own OpenROAD process was not killed and finished the step, writing
``5_2_route.odb`` at 09:09. ``make signoff`` was then started again in the
same clone and went on from the repair stage; no earlier result was redone.

Flow
----

.. code-block:: text

   cts: 5 registers moved from trunk nets to leaf buffers
   Total          2262679        331112           14.63%             0 /  0 /  0
   [INFO ANT-0002] Found 0 net violations.          (trunk pass, no repair)
   antenna: no violations after 2 rounds of repair   (main pass)
   detail_route: 134 trunk nets released
   [INFO ANT-0002] Found 0 net violations.          (trunks back)

Global routing took 14 minutes, detailed routing 31, with no overflow and no
router fault. The trunk pass routed to 0 faults and needed no diode of its
own, so the sink diodes cleared every trunk antenna fault of run 9.

Sign-off
--------

.. code-block:: text

   FAIL  design       13 of 14 items passed, 2 s
           fail bench/inside: 2 places where the bench reaches inside the design: tb/gate_monitor.sv:90 bind lane, tb/gate_monitor.sv:92 bind sky130_fd_sc_hd__sdlclkp_4
   FAIL  clocks       20 of 22 items passed, 508 s
           fail slew/func/tt_025C_1v80: 160.57 ps (at most 150), u_engine_core/u_lane_array/pair_i[0][17]$_DFF_P_/CLK; 8 of 5601 pins over
   PASS  antenna      1 of 1 items passed, 130 s
   PASS  lvs          11 of 11 items passed, 970 s
   PASS  drc          3 of 3 items passed, 1674 s
   SIGNOFF FAIL ofdr_engine (not signed off): 26 passed; failed: design, clocks; not applicable: lock, frozen, rebuilt, levels, faults, record

``lock`` is not applicable in a clone outside the project's workspace, where
the locked files are not found; it passes in the workspace.

Two faults, both fixed at commit 67230b4:

- The lane clock-gate monitor reaches inside the design by ``bind``, which the
  sign-off bench may not do. It moved to a bench build of its own
  (``make lane-gating``).
- ``pair_i[0][17]``, which the tree builder had left on a trunk net, was moved
  to the nearest leaf buffer of that net, 484 um away, and that leaf's slew
  reached 160.6 ps at the typical corner. Such a register now gets a leaf
  buffer of its own when every leaf is over 100 um away.

Setup slack fell from +1.38 ns (run 9) to +0.24 ns. The worst path is again a
half-cycle SRAM read: chirp table copy 0 (``dout0[28]``, falling edge) into
``u_chirp_table/capture[0][28]``, through 13 repeaters and one delay cell that
the repair steps put on it, 3.93 ns from the macro pin to the register. The
register stands where it stood in run 9; the macro's clock arrives 0.38 ns
after the capture register's. Run 9's worst path was the same kind of read on
sweep bank 3, through 11 repeaters. The margin was not recovered in this
session.

==========================  ===========  ===========
figure                      run 9        run 12
==========================  ===========  ===========
setup slack, ss (ns)        +1.38        +0.24
hold slack, ff (ns)         +0.136       +0.131
antenna                     6 trunk nets pass
clock slew, tt (ps)         86.8         160.6
clock skew (ns)             0.82         0.81
IR drop                     0.29%        0.29%
power (mW)                  115.1        115.6
placed cells                73,467       74,844
DRC, LVS                    clean        clean
==========================  ===========  ===========

Project checks
--------------

The resumed ``make signoff`` ran every project check of commit 00c0ce9 after
the sign-off command, and each passed, with its planted failure: four-state
(synthesized and final netlists), scan shift of all 8 chains, clock trunks
(with the new strap-spacing item), clock slew, utilization, the mutant proof,
and the hand-off views with their abstract check and read-back. The lane
gating build did not exist at that commit. Its summary counted 1 failed step
of 16, the sign-off command.
