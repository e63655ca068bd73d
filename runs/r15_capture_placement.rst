Run 15: capture registers beside the SRAM pins
==============================================

Run 15 was ``make signoff NUM_CORES=6`` in a fresh clone of commit d3c0717
beside the project's locked files, with no build folder, as one command
(13:17 to 15:28, exit 2). It adds one change to run 14's design: after global
placement, each register that is the one load of an SRAM output is moved
beside that output's pin (``flow/hooks/capture_place.tcl``), 280 registers in
all.

Cause
-----

The SRAMs drive their outputs from the falling clock edge, so the capture
register has half a cycle. In runs 13 and 14 global placement pulled sweep
buffer bank 3's capture registers to x = 2,300 um, up to 570 um from pins that
lie between x = 2,469 and 3,152 um. The worst path, ``dout0[21]`` into
``capture[3][21]``, crossed 16 repeaters (4.1 ns) and had +0.40 ns. With the
register at the pin, the long wire lies on the register's full-cycle side
(the bank select into ``sample``).

Trial first: on run 13's synthesis and floorplan, placed again with the
change and measured after the clock tree (placement parasitics, slow corner),
the worst capture path rose from +1.21 to +4.13 ns, ``sample`` stayed at
+3.70 ns, and the worst core_clk path became the ``spec_ready`` input at
+1.49 ns. Hold was +0.42 ns against +0.48 ns.

Result
------

=====================  ==========  ====================================================
stage                  time        result
=====================  ==========  ====================================================
global placement       12.5 min    280 capture registers moved
global route           12.5 min    no overflow, 14.75% of resources
detailed route         35 min      139 trunk nets, no trunk diode; antenna clean
                                   after 1 round
repair stage           13 min      1 SRAM output buffered, 27 nets routed again
=====================  ==========  ====================================================

.. code-block:: text

   SIGNOFF PASS ofdr_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

==========================  ===========  ===========
figure                      run 14       run 15
==========================  ===========  ===========
setup slack, ss (ns)        +0.40        +1.58
hold slack, ff (ns)         +0.132       +0.070
setup slack, shift (ns)     +18.89       +19.06
clock slew, tt (ps)         106.0        100.3
IR drop                     0.29%        0.29%
power (mW)                  115.6        115.5
==========================  ===========  ===========

The worst setup path is now the ``spec_ready`` input into
``u_gauge_unit/spec_last`` (+1.58 ns), inside the port's budget of 5.864 ns;
no SRAM read is among the five worst. Hold at ff_n40C_1v95 fell to +0.070 ns
(``u_prechirp/real_low[14]`` into lane 0's ``low[1][13]``), above the repair
stage's hold margin of 0.05 ns.

One project check failed, and with it ``make signoff`` (17 of 18 steps):

.. code-block:: text

   clock_trunks: clknet_4_2_0_core_clk_regs: met4 at (998.59, 497.97) lies 0.510 um from VPWR, under 0.60 um
   FAIL strap spacing: 11009 trunk shapes on met4, met5, 1 closer to a strap than the rule

The wire leads to ``ANTENNA_1729``, a diode that the global-route antenna
repair put on that trunk net beside a met4 VPWR strap; the clock-tree stage's
own diode (``trunk_diode_164``) stood one site away. This is the fault met
in a trial of run 11, which runs 12 to 14 did not meet. Run 16 removes such
diodes from the trunk nets after the global-route repair, since the trunk
pass repairs the trunks' antennas itself with its diodes clear of the straps.
