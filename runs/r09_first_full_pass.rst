Run 9: first full pass with the trunk rule
==========================================

Run 9 took run 4's placed scan design through the clock tree with the trunk
rule, global and detailed routing, the repair stage, fill and GDS, and then
through the full sign-off command in both modes. The flow is that of commit
6c63402, plus the final report's supply names of 0b6ae4a (the first final
report stopped on ``PSM-0028 Cannot find net VDD``). Routing ran with 10
threads, the rest with 8. The database is ``build/flow`` (built as a copy
in the cache).

Clock tree
----------

The tree stage buffered ``scan_in[7]``, moved 361 cells clear of the met4
straps and held them there, and left three clkbuf_16 cells without a clear
site (``wire8117``, ``wire8116``, ``clkbuf_6_16_0_core_clk_regs``). There are
131 trunk nets and 847 leaf nets.

Global routing
--------------

Every net was routed on met1 to met4 and the trunks' guides lifted to met4
and met5 afterwards. The flow's repair at 50% margins found 4,040 slew and
157 capacitance violations, resized 3,810 cells and added 632 buffers; hold
repair added 5 buffers. There was no overflow:

.. code-block:: text

   met1            596436        136849           22.94%             0 /  0 /  0
   met4            412319         15963            3.87%             0 /  0 /  0
   Total          2263054        331328           14.64%             0 /  0 /  0

With global-route parasitics and propagated clocks, setup was +0.81 ns at
ss_100C_1v60 and hold +0.16 ns at ff_n40C_1v95; the core clock's latency
spread (skew) was 0.61 ns at the slow corner.

Detailed routing
----------------

The first attempt stopped at once in the trunk pass, ``DRT-0218 Guide is not
connected to design`` on every trunk: lifting had left nothing between the
pin layer's guides and met4. With guide stacks added over each trunk pin
(1,099 pins), the trunk pass routed with one fault, a met4 wire of the
clkbuf_16 that found no clear site lying 0.51 um from a strap, where the
rule asks 0.6 um (the kit's 0.3 um is met). The main pass went from 28,288
faults to 0 in six iterations, and the flow's antenna repair after it to 0:

.. code-block:: text

   28288. 14819. 13616. 1199. 77. 0. 738. 84. 43. 7. 7. 0.

The antenna check after the trunks were put back then found six trunk nets
over the side-area ratio on met4, which the main pass's repair never sees:

.. code-block:: text

   [INFO ANT-0002] Found 6 net violations.
   [INFO ANT-0001] Found 8 pin violations.

A trial that repaired antennas inside the trunk pass cleared all six with 34
diodes, but two of the diodes stood beside met4 straps, and the trunk stacks
to them broke met4 spacing (gaps down to 0.05 um). It is not in the flow;
the six nets stay open.

Repair stage and final
----------------------

The repair stage extracted both corners and read setup +1.39 ns and hold
+0.14 ns; it found one slew miss at its 10% margin, changed no cell and left
the routing as it was. Fill, the final report and the GDS followed.

Project checks
--------------

Each was run by its make target on this database:

=================  ======  ====================================================
target             result  figure
=================  ======  ====================================================
clock-trunks       pass    131 trunk nets on met4/met5 at 2x width, 847 leaves
clock-trunks-bad   pass    the narrowed root trunk fails the check
clock-slew         pass    worst 0.463 ns (core_clk, ``clkbuf_sram_6/A``, ss)
clock-slew-bad     pass    3,321 pins fail under a 0.1 ns limit
scan-sim           pass    all 8 chains shift at their length
scan-sim-bad       pass    the chain with a skipped flop fails
four-state         pass    synthesized netlist
four-state-final   pass    final netlist
four-state-bad     pass    fails without a core reset
utilization        pass    47.9% of the notched core (5,553,792 um2)
utilization-bad    pass    fails the outline without a notch
=================  ======  ====================================================

Sign-off
--------

``signoff run signoff/ofdr_engine.toml --record`` judged the database in both
modes at every corner, with the pending list holding only the antenna item.
The verdict:

.. code-block:: text

   OPEN  antenna      0 of 1 items passed, 270 s
   PASS  drc          3 of 3 items passed, 1960 s
   SIGNOFF OPEN ofdr_engine (not signed off): 28 passed; open: antenna; not applicable: frozen, rebuilt, levels, faults, record

==========================  ===============  ===============
figure                      run 5 database   run 9
==========================  ===============  ===============
setup slack (ns)            +1.22            +1.38
hold slack (ns)             +0.135           +0.136
electrical                  230 slew misses  pass
antenna                     pass             6 trunk nets
clock skew (ns)             0.80             0.82
IR drop                     0.30%            0.29%
power (mW)                  118.4            115.1
DRC, LVS                    clean            clean
trunk rule                  not built        met
==========================  ===============  ===============

The figures were written to ``runs/signoff.csv``. The hand-off views
(``make handoff``) were written from the same database: the slow corner's
model reads +1.38 ns setup and the fast one's +0.13 ns hold.

RTL freeze
----------

RTL freeze is declared with this run. The outline that 45% starting
utilization gives is the notched die (0, 0) (0, 2115.40) (1903.86, 2115.40)
(1903.86, 1375.01) (3173.10, 1375.01) (3173.10, 0), in um, whose bounding box
is 3,173.10 x 2,115.40 um = 6,712,376 um2. That is 45.1% at the floorplan
(run 4) and 47.9% routed, logic, taps and macros over the notched core of
5,553,792 um2.
