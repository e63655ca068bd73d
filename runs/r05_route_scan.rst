Run 5: clock tree and routing of the scan design
================================================

The placed database of run 4 went through the stock clock tree (no trunk rule
yet), global routing and detailed routing with 7 threads, at commit 25db8b6
with the constraints of the following commit for the reset ports.

The first attempt stopped in the repair after global routing, which chased
-1.45 ns on 536 reset recovery endpoints:

.. code-block:: text

   1170* |       1 |      84 |       28 |     16 |     1 |    +0.0% |   -1.511 |       -1.5 |     -688.8 |    536 | u_config_regs/pending_start\[27\]$_DFFE_PN0P_/RESET_B

In the flow ``test_mode`` is free, so ``core_rst_n`` reaches every flop
through the reset synchronizers' bypass, and the flow bounded that path by the
core period. It carries a reset only in test, at 50 ns, so the flow mode now
bounds it by that period; sign-off's func and shift modes keep their own
bounds. The run was restarted from the clock tree.

Global routing then had no overflow and used 14.5% of the resources:

.. code-block:: text

   met1            596483        131490           22.04%             0 /  0 /  0
   met2            607179        107797           17.75%             0 /  0 /  0
   met3            647120         69581           10.75%             0 /  0 /  0
   met4            412319         18266            4.43%             0 /  0 /  0

At the slow corner with propagated clocks and placement parasitics on the
global-route database, the project's STA script first showed one failing
endpoint: ``core_rst_n`` to the reset synchronizer, -0.07 ns, because the
port's 5.9 ns input delay counted from the mean clock arrival (4.68 ns) left
the core-period bound no room. The specification gives ``core_rst_n`` no port
budget, so the bound alone now constrains it, and the same database reads:

.. code-block:: text

   wns max 0.00
   tns max 0.00
   u_gauge_unit/spec_data[23]$_DFFE_PP_/DE (sky130_fd_sc_hd__sedfxtp_2)   14.77   13.20    1.57 (MET)

Detailed routing fell from 29,676 faults after the first pass to 1,593 after
the fourth and 0 after the ninth; the antenna check after it found nothing:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   [INFO ANT-0001] Found 0 pin violations.

The flow's final report then stopped on an obstruction that it may not delete
(``ODB-1111 You cannot delete a system created obstruction``) after writing
``6_final.odb``; the DEF was written from that database with the flow's own
script and the GDS merged from it. The same STA script on ``6_final.odb``
(placement parasitics, not an extraction) reads WNS 0 and +1.57 ns on the core
clock. Not run on this database: extraction, the sign-off command, DRC and LVS
decks, IR drop, and the clock checks. The clock tree is the stock one, so the
trunk rule is not met. ``runs/routed.png`` shows the routed block, coloured
as ``runs/placed.png``.

Sign-off on this database
-------------------------

A later full ``signoff run`` (commit 1c75788's configuration, with feed
points from ``flow/scripts/power_sources.py`` and the final report's
obstruction fix applied by hand) judged this database in both modes. Every
check passed apart from rows still on the pending list and ``electrical``:

.. code-block:: text

   fail slew/func/ss_100C_1v60: 230 pins over; worst .../g_copy[0].u_sram/u_macro/addr0[2] 1.512 ns (at most 1)
   fail capacitance/func/ss_100C_1v60: 8 pins over; worst u_gauge_unit/u_window_table/u_sram/u_macro/dout0[29] 65.9 fF (at most 27.56)
   fail slew/func/tt_025C_1v80: 4 pins over; worst .../g_bank[3].u_sram/u_macro/addr1[0] 0.1761 ns (at most 0.04)
   fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[7]

Most of the 230 pins are antenna diodes on nets at 1.13 ns, which the diodes
themselves loaded after the flow's repair. The SRAM output nets were
lengthened by the detailed router beyond what global routing estimated.
Figures of that run: setup +1.22 ns (ss_100C_1v60), hold +0.135 ns
(ff_n40C_1v95), 0 router and 0 DRC faults, LVS clean, IR drop 0.30%, power
118.4 mW at tt_025C_1v80, clock skew 0.80 ns. The fixes (global-route repair
at 50% margins and again after the diodes, a buffer at every bare input port,
``addr1`` under the listed SRAM pins) went into run 8.
