Run 13: sign-off from a clean checkout
======================================

Run 13 was ``make signoff NUM_CORES=8`` in a fresh clone of commit 67230b4
with an empty build folder. It carries the fixes of runs 11 and 12: a diode
beside every trunk sink, clock buffers on the trunks, the clear-site search
over nearby rows, a leaf buffer of its own for a register far from every leaf,
the bounded antenna loop, the met5 band along the die's edges, and the lane
clock-gating check outside the sign-off bench.

The one command did not reach the end, and the run was resumed three times
from the repair stage, each time with ``make signoff`` in the same clone after
a fix that changes only that stage. Synthesis, placement, the clock tree and
routing ran once, at 67230b4, so the routed database is the clean run's.

1. At 67230b4 the repair stage stopped with ``DPL-0033``: a diode that the
   antenna repair after detailed routing had put down abutted a conb_1,
   inside the one-site padding that the flow keeps around tie cells.

   .. code-block:: text

      [WARNING DPL-0011] Padding check failed (1).
       u_engine_core/u_chirp_table/g_copy\[0\].u_sram/u_macro_238
      [ERROR DPL-0033] detailed placement checks failed.

2. At 63ffee1 the repair stage may move antenna diodes and routes the nets
   of moved cells again; it moved the diode by one site. The sign-off command
   then failed ``electrical`` (13 of 19 items): three SRAM outputs, loaded by
   the antenna diodes of their nets, stood over the macro's 27.56 fF
   (86.7 and 54.7 fF on chirp table 0's ``dout0[8]`` and ``dout0[28]``, and
   the window table's ``dout0[24]`` just over), and ``repair_design`` had
   inserted nothing. That run was stopped during its sign-off.
3. At edf2919 the repair stage buffers each macro output left over its
   limit; a misplaced bracket in the new code stopped it at once
   (``invalid bareword "isBlock"``).
4. At e292892 the repair stage put a buf_4 at each of the three outputs,
   routed 9 nets again with 0 faults and no antenna fault, and every later
   step ran to the end.

Flow
----

=====================  ==========  ====================================================
stage                  time        result
=====================  ==========  ====================================================
synthesis              1 min       66,726 cells
global placement       13 min
clock tree             1.5 min     979 sink diodes, 376 trunk cells clear of the straps,
                                   3 own leaf buffers, 1 buffer swapped
global route           14 min      no overflow, 14.66% of resources
detailed route         31 min      trunk pass 0 faults, 0 antenna faults, no repair;
                                   main pass 0 faults, antenna clean after 2 rounds
repair stage           6 min       1 diode moved, 3 SRAM outputs buffered, 9 nets
                                   routed again (last of three reruns)
final report           3 min
=====================  ==========  ====================================================

The block's bounding box of all shapes, read in OpenROAD, equals the die
(0, 0) to (3173.10, 2115.40) um; in run 10 it reached 0.22 um past the west
edge.

Sign-off
--------

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 151 s
   PASS  electrical   19 of 19 items passed, 269 s
   PASS  clocks       22 of 22 items passed, 461 s
   PASS  lvs          11 of 11 items passed, 1019 s
   PASS  drc          3 of 3 items passed, 1769 s
   SIGNOFF PASS ofdr_engine: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

``lock`` is not applicable in the clone, which has no locked files beside it.
The release run below, from the project's workspace on the same database,
compared them and passed.

==========================  ===========  ===========  ===========
figure                      run 9        run 12       run 13
==========================  ===========  ===========  ===========
setup slack, ss (ns)        +1.38        +0.24        +0.40
hold slack, ff (ns)         +0.136       +0.131       +0.132
antenna                     6 trunk nets pass         pass
clock slew, tt (ps)         86.8         160.6        106.0
clock skew (ns)             0.82         0.81         0.82
IR drop                     0.29%        0.29%        0.29%
power (mW)                  115.1        115.6        115.6
placed cells                73,467       74,844       74,764
DRC, LVS                    clean        clean        clean
verdict                     OPEN         FAIL         PASS
==========================  ===========  ===========  ===========

Project checks
--------------

Every step of ``make signoff`` after the sign-off command passed, each check
with its planted failure:

.. code-block:: text

   PASS trees: 134 trunk nets, 848 leaf nets
   PASS strap spacing: 11177 trunk shapes on met4, met5, 0 closer to a strap than the rule
   clock_slew: core_clk worst 0.451 ns at clkbuf_sram_4/A
   PASS utilization: 47.9% of the notched core (logic, taps and macros), at most 70%
   LANE-GATING PASS: +test=basic
   LANE-GATING PASS: +test=workload
   mutant_proof: PASS, setup_bit1 is equivalent as expected
   make signoff: every step passed

The four-state simulations, the scan shift of all 8 chains, the lane-gating
check's stuck enable, the mutant proof's planted mutation and the hand-off
views with their abstract check and read-back passed as well (18 of 18
steps). The clock slew is the worst over every corner and mode, at the slow
corner.

Release
-------

``signoff run signoff/ofdr_engine.toml --release -D flow=<run 13's flow
folder>`` ran from the project's workspace at commit 71c0aae, whose design
files equal e292892's:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  drc          3 of 3 items passed, 1638 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS ofdr_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults

A first release run, before run 13's figures were committed to
``runs/signoff.csv``, failed ``record`` on two figures recorded from run 9:

.. code-block:: text

   fail excepted_endpoints: 1754, recorded as 1824 (within 0.02)
   fail setup_slack_ns: 0.40464, recorded as 1.3848 (within 0.235)

Setup slack is +0.40 ns against run 9's +1.38 ns. The worst path is a
half-cycle SRAM read, sweep buffer bank 3's ``dout0[21]`` into
``u_sweep_buffer/capture[3][21]``, the same kind of path as run 9's worst. Run
12's worst, chirp table copy 0's ``dout0[28]`` at +0.24 ns, now starts with the
repair stage's buffer at the macro pin. The margin of run 9 was not
recovered.

Not run: a single uninterrupted ``make signoff`` of the final commit, and CI
on it.
