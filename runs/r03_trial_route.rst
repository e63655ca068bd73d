Run 3: trial clock tree and route, stopped
==========================================

The placement of run 2 (no scan, stock clock tree without the trunk rule) was
taken through the clock tree, global and detailed routing to learn the
routing health before the clock and scan work was finished.

After the clock tree, with propagated clocks, the slow corner still met:

.. code-block:: text

   wns max 0.00
   tns max 0.00
   u_gauge_unit/step[1]$_DFFE_PN0P_/D (sky130_fd_sc_hd__dfrtp_1)   15.17   14.67    0.50 (MET)

Global routing had no overflow and used 13.4% of the resources (met1 21.7%,
met2 16.4%, met3 9.4%, met4 2.9%). Detailed routing fell from 26,627 faults to
188 in five passes and then stuck at 416, all on met4:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 416.
   Viol/Layer        met4
   Metal Spacing       20
   NS Metal           383
   Short               13

Every fault lay at x = 417.53 to 417.74 um, the east edge of the three turned
tables of the west strip, at the ends of their met4 pins. Turned by 90
degrees, the macros' port-0 pins (met4 stubs on the bottom edge) lie across the
preferred direction of met4, and the router cannot reach them cleanly. The run
was stopped after 64 passes and an antenna repair round that raised the count
again.

Fix: the floorplan generator now places the west tables upright (MX) with their
pins north into channels of 140 um between them; the west strip still holds
all three. Range buffer 0 moves 82 um east, and the south gap for the spectrum
pins shrinks from 228 to 146 um (41 um needed).
