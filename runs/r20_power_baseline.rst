Run 20: power baseline of release 1.1
=====================================

This record splits release 1.1's sign-off power into classes of cell and
into units, as the baseline for the power recovery of release 1.2. No flow
ran. ``scripts/power_table.py`` read the per-instance power
(``power/instances.tsv``) and ``report.json`` from run r18's sign-off folder,
the clean-checkout ``make signoff NUM_CORES=8`` of commit 5174056, whose flow
inputs are release 1.1's (see runs/r18_release_1_1.rst):

.. code-block:: text

   make power-table POWER_INSTANCES=<r18>/power/instances.tsv POWER_REPORT=<r18>/report.json

The figures are sign-off's ``power`` step at tt_025C_1v80 in func, with the
activity of the bench's ``workload`` run on the final netlist, taken without
cell delays, so glitch power is left out. The SRAM figures rest on their
typical-only Liberty and are estimates.

.. code-block:: text

   power table: 495148 instances
   power table: 3 lanes, every instance matched a unit
   power table: signoff/ofdr_engine.limits.toml adds 36.000 mW over 9 SRAMs
   power table: sign-off power_mw 115.493 less the additions is 79.493 mW; the file sums to 79.493 mW (+0.000%)
   power table: sign-off clock_power_mw 17.239, by name 17.157 (clock tree + clock gates, -0.082)
   power table: sign-off sequential_power_mw 23.799, by name 23.799 (flip-flops, +0.000)
   power table: sign-off combinational_power_mw 20.775, by name 20.856 (logic + hold delay cells + physical cells, +0.082)
   power table: sign-off macro_power_mw 53.680, by name 53.680 (SRAM macros, -0.000)
   power table: PASS 495148 instances, 79.493 mW

``make power-table-bad`` on the same file failed the copy with one garbled
line (``garbled.tsv:114601 does not parse``) and the copy with one instance
moved to ``u_spare_unit`` (``1 of 495148 instances match no unit rule``), as
it must.

How cells are sorted
--------------------

A cell is sorted by its type first and by its name where the type does not
tell:

- SRAM macros: the kit's ``sky130_sram`` cells.
- Clock gates: ``sdlclkp`` and ``dlclkp`` cells.
- Clock tree: cells whose name begins with ``clkbuf_``, ``clkinv_`` or
  ``delaybuf_``. CTS names a subtree below a gate after the gated net
  (``clkbuf_leaf_3_u_engine_core/u_lane_array/g_lane[0].u_lane/gated_clk``),
  and such a subtree is charged to the unit of that net. The rest is the tree
  of the free-running clocks.
- Flip-flops: the ``df``, ``sdf``, ``edf`` and ``sedf`` cells and the latches.
- Hold delay cells: instances named ``hold<N>``, at the top level or inside a
  unit.
- Physical cells: fill, tap, diode and decap.
- Logic: everything else, including the clock delay buffers
  (``clkdlybuf4s15``) at the ports.

Units are matched by hierarchy prefix, the longest prefix winning, so a new
unit or a renamed one stops the script with the instances it could not place.
Liberty's internal-power tables hold negative entries, and 1,990 instances
show a negative internal power (the lowest total is -80 pW). The script
therefore accepts a negative internal or total power down to -1 nW per
instance, and fails a negative switching or leakage figure.

By class
--------

========================================  =========  ======
class                                     instances      mW
========================================  =========  ======
SRAM macros                                       9  17.680
clock tree                                      948  17.127
clock gates                                       3   0.030
flip-flops                                    5,601  23.799
hold delay cells                                362   0.140
logic                                        63,576  20.716
physical cells (fill, tap, diode, decap)    424,649   0.000
total                                       495,148  79.493
========================================  =========  ======

Against the plan's baseline (mW):

==================  =====  ========  =====================================
class               plan   measured  note
==================  =====  ========  =====================================
flip-flops          23.8   23.799    5,601 flip-flops, 2,214 of them sedfxtp
clock tree          17.2   17.127    17.239 in sign-off's clock group
logic               20.6   20.716    20.634 without the two trunk buffers
SRAMs (Liberty)     17.7   17.680
hold delay cells    0.2    0.140     362 cells
total               79.5   79.493
==================  =====  ========  =====================================

The plan's clock-tree figure is sign-off's ``clock_power_mw``, which groups
cells by the clock network. It holds the three lane clock gates (0.030 mW)
and two buffers that timing repair placed on the core clock trunk, ``wire8285``
and ``wire8286`` (``clkbuf_16``, 0.082 mW, the first driven by
``delaynet_1_core_clk``). Their names do not mark them as clock cells, so this
table counts them as logic. With them moved, the table gives sign-off's
17.239 mW to the digit.

The hold delay cells sum to 0.140 mW, not the plan's 0.2 mW. The plan's logic
and hold figures together (20.8 mW) equal sign-off's ``combinational_power_mw``
of 20.775 mW, so the difference lies only in how that figure was split. The
plan's 20.6 mW of logic is the measured 20.634 mW without the trunk buffers.

The nine SRAMs show 1.640 to 1.649 mW for each 256x32 and 2.366 mW for each
512x32, of which 1.630 and 2.348 mW is internal power. The plan quotes the
internal power alone.

By unit
-------

===============================================  ==========  ==========  ===========  ==========  ======  =====  ======  ======
unit                                             flip-flops  flip-flops  clock gates  clock tree   logic   hold   SRAMs   total
===============================================  ==========  ==========  ===========  ==========  ======  =====  ======  ======
lanes (3)                                             1,590       7.877        0.030       3.540  14.008  0.000   0.000  25.455
gauge FFT store and butterfly                         1,617       6.336        0.000       0.000   0.032  0.000   0.000   6.369
gauge control and window-table registers                274       1.060        0.000       0.000   0.001  0.000   1.640   2.700
chirp generator                                         369       1.912        0.000       0.000   1.368  0.000   0.000   3.281
post-chirp                                              301       1.137        0.000       0.000   0.016  0.000   0.000   1.153
configuration registers                                 276       1.088        0.000       0.000   0.019  0.000   0.000   1.107
ingress (sample clock)                                  228       0.861        0.000       0.000   0.007  0.000   0.000   0.867
sweep buffer                                            183       0.801        0.000       0.000   0.742  0.000   9.466  11.009
chirp table capture                                     110       0.598        0.000       0.000   0.262  0.000   3.295   4.155
pre-chirp                                               104       0.544        0.000       0.000   2.403  0.000   0.000   2.947
control, ring crossing, range buffer, ring node         513       1.366        0.000       0.000   0.032  0.000   3.280   4.678
reset synchronizers                                       6       0.016        0.000       0.000   0.000  0.000   0.000   0.016
lane array top                                           30       0.203        0.000       0.000   0.000  0.000   0.000   0.203
engine core top                                           0       0.000        0.000       0.000   0.000  0.000   0.000   0.000
block top (ports, repair and hold buffers)                0       0.000        0.000       0.000   1.826  0.140   0.000   1.966
clock tree of the free-running clocks                     0       0.000        0.000      13.587   0.000  0.000   0.000  13.587
physical cells                                            0       0.000        0.000       0.000   0.000  0.000   0.000   0.000
total                                                 5,601      23.799        0.030      17.127  20.716  0.140  17.680  79.493
===============================================  ==========  ==========  ===========  ==========  ======  =====  ======  ======

Columns are mW except ``flip-flops``, whose first column is the count. Every
row of the plan's unit table is met to its rounding. The table adds rows the
plan leaves out: the reset synchronizers (6 flip-flops), the lane array's own
30 broadcast flip-flops (0.203 mW), the block's top level (1.826 mW of port and
repair buffers and the 0.140 mW of hold cells) and the free-running clock tree
(13.587 mW). The lanes' row includes the three gated subtrees (3.540 mW) below
the lane clock gates. The logic column adds up to 18.9 mW over the plan's
rows, and the other 1.8 mW of logic is at the top level.

Clock sinks
-----------

===============================================  ==========  ====  ====  =========
unit                                             flip-flops  mean  held  mean held
===============================================  ==========  ====  ====  =========
lanes (3)                                             1,590  4.95    12       4.09
gauge FFT store and butterfly                         1,617  3.92     9       3.38
gauge control and window-table registers                274  3.87    52       3.91
chirp generator                                         369  5.18    79       4.18
post-chirp                                              301  3.78     2       4.19
configuration registers                                 276  3.94   190       4.00
ingress (sample clock)                                  228  3.78     9       3.58
sweep buffer                                            183  4.38     0          -
chirp table capture                                     110  5.44    14       3.38
pre-chirp                                               104  5.23     0          -
control, ring crossing, range buffer, ring node         513  2.66    72       2.98
reset synchronizers                                       6  2.64     0          -
lane array top                                           30  6.76     0          -
total                                                 5,601  4.25   439          -
===============================================  ==========  ====  ====  =========

``mean`` is a unit's flip-flop power over its flip-flop count, in uW.
``held`` counts the flip-flops whose output never toggled in the workload,
and ``mean held`` is their internal power. A held flip-flop pays little more
than its clock pin, so ``mean held`` is an estimate of the clock-pin power per
flip-flop at the unit's clock rate: 3.4 uW for ``sdfxtp`` and 4.0 to 4.2 uW
for ``sedfxtp`` and ``sdfrtp`` on a free-running clock. The per-instance file
does not split a cell's power by pin, so this is not measured directly. In
the gauge unit, the configuration registers, the post-chirp and the ingress,
the mean lies within 0.6 uW of the held figure, so nearly all of their
flip-flop power is clock-pin power.

The clock tree (17.127 mW by name) drives 5,613 sinks: 5,601 flip-flops, 3
clock gates and 9 SRAM clock pins (port 1's clocks are tied low). That is
3.05 uW per sink, or 3.07 uW with sign-off's clock group. The figure includes
the switching power of the sink pins' capacitance, which sign-off charges to
the driving buffer. A gated bank saves about its ``mean held`` figure plus
this share for each flip-flop while its gate is closed.

Not measured
------------

- No flow or sign-off ran. Every figure is run r18's.
- The clock-pin power is estimated from flip-flops that held their output,
  not read per pin.
- The table sorts clock-tree cells by name, so a repair buffer on a clock net
  that is not named after the tree counts as logic (0.082 mW in this run).
  The progress lines show the difference from sign-off's clock group.
