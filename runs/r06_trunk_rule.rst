Run 6: clock trunks under the non-default rule
==============================================

Run 6 rebuilt the clock tree of run 4's placed database with the trunk rule
(``clock_trunk``, twice the minimum width and spacing on met4 and met5) and
took it through detailed routing. It was stopped twice, by the end of a
working session and then on purpose once run 7 had shown the fix, so it has
no final database. The flow changes were committed in be6307a.

Global routing
--------------

With the trunks given the clock layers met4 and met5, global routing
overflowed met1 in 348 to 367 tiles at a met1 adjustment of 0.45 and of 0.3;
at 0.15 it had none. The antenna repair's jumpers then lifted a few signal
nets to met5, and detailed routing stopped on them:

.. code-block:: text

   [ERROR DRT-0155] Guide in net u_engine_core/u_chirp_table/write_n uses layer met5 (12) that is outside the allowed routing range [met1 (4), met4 (10)] with via access on [li1 (2)].

Antenna repair now uses diodes only, and the few guides that incremental
routing still puts on met5 are moved down to met3 or met4. The final global
route had no overflow and used 11.6% of the resources:

.. code-block:: text

   met1            934282        164590           17.62%             0 /  0 /  0
   met4            412319         17391            4.22%             0 /  0 /  0
   met5            284876          8166            2.87%             0 /  0 /  0

On that database, with global-route parasitics and propagated clocks, setup
was +1.29 ns at ss_100C_1v60 and hold +0.11 ns at ff_n40C_1v95. The tree
builder's report gave 1.19 ns of core-clock skew at the slow corner, and the
worst clock slew after the tree (placement parasitics) was 0.474 ns at an
SRAM leaf buffer.

Detailed routing
----------------

The detailed router takes one layer range for all nets and left the trunks'
guides for lower layers wherever that was shorter. The trunks are therefore
routed first in a session of their own with the range set to met4 and met5,
and the main pass routes every other net around them. The trunk pass ended
with 11 faults, all on met4 beside a supply strap (3 shorts, 8 spacing):

.. code-block:: text

   violation type: Short
   	srcs: net:VGND net:clknet_6_20_0_core_clk_regs
   	bbox = (522.9500, 1130.3700) - (523.1300, 1130.9700) on Layer met4

Each was a via stack landing at the strap end of a wide pin, such as the
6.7 um output of a clkbuf_16, whose cell had been kept clear of the straps by
only 0.4 um of its pin. The main pass fell from 39,132 faults to 1,654 in five
iterations before the session ended; restarted, it reached 175 and was
stopped once run 7 had cut the trunk faults to three.
