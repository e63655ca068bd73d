Run 16: no global-route diodes on the clock trunks
==================================================

Run 16 was ``make signoff NUM_CORES=8`` in a fresh clone of commit f665950
beside the project's locked files, with no build folder, started at 15:28.
It adds one change to run 15's design: the diodes that the global-route
antenna repair puts on a clock trunk net are removed again, since the trunk
pass repairs the trunks' antennas itself with its diodes clear of the met4
straps (run 15's one failure, a trunk wire 0.510 um from a strap, led to such
a diode).

First attempt
-------------

Synthesis, placement, the clock tree and global routing gave run 15's
results (the same global-route usage, 14.75%, no overflow). The new step
removed the one diode, as in run 15:

.. code-block:: text

   global_route_antenna: ANTENNA_1729 removed from trunk clknet_4_2_0_core_clk_regs
   global_route_antenna: 1 diodes removed from the clock trunks

The trunk pass then routed the 139 trunk nets with no antenna fault and no
diode of its own, so the removed diode had not been needed. The main pass
routed in 21 minutes, found 29 nets over the antenna ratio, and OpenROAD
crashed in its first repair:

.. code-block:: text

   [INFO GRT-0012] Found 72 antenna violations.
   Signal 11 received
    2# odb::dbInst::getBBox() in /usr/local/bin/openroad.bin
    3# grt::RepairAntennas::setDiodeLoc(...)

The removal had left a gap in the diodes' names (ANTENNA_1 to ANTENNA_2700
without 1729). The repair names its next diode ANTENNA_<count + 1>, here
ANTENNA_2700, which was taken, so no cell was created and the repair read a
null cell. Commit 1c77070 moves the highest numbers into the gaps; on this
run's global-route database ANTENNA_2700 became ANTENNA_1729, and names ran
without a gap to 2699.

Resumed run
-----------

``make signoff NUM_CORES=6`` was started again in the same clone at
1c77070 (16:34), which reran the flow from global routing on. Its global
route removed the same diode and renamed the last one into the gap:

.. code-block:: text

   global_route_antenna: ANTENNA_1729 removed from trunk clknet_4_2_0_core_clk_regs
   global_route_antenna: 1 diodes removed from the clock trunks
   global_route_antenna: ANTENNA_2700 renamed ANTENNA_1729

It was stopped at 17:05, early in detailed routing, to leave the
cores to run 17, the uninterrupted run of the same commit from a fresh clone.
Run 16 gave no sign-off result.
