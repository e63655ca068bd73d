Run 11: trunk antenna trials on run 4's placement
=================================================

Run 11 took run 4's placed scan database through the clock tree, global
routing and the trunk pass, to try the closure changes before a run from a
clean checkout. It ran with 7 threads in a copy of run 9's folder
(``build/flow_t11``), at the flow of commits 48a5606 to 2afd600 as noted
below. Nothing past the trunk pass was kept.

Clock tree
----------

With the site search widened to 12 rows and 120 sites each way, and the two
buf_16 wire buffers on trunk nets swapped for clkbuf_16, every cell with a
trunk pin found a site clear of the met4 straps (run 9 left three):

.. code-block:: text

   cts: 2 buffers on trunk nets swapped for clock buffers
   cts: 364 cells with trunk pins moved clear of the met4 straps

The buf_16 pins span 9.95 um and the straps leave 9.97 um clear, which is
why the first search, in the own row only, found no site for them.

Diodes after the trunk pass
---------------------------

The first trial repaired antennas inside the trunk pass, after routing, as
run 10 had. The trunk pass routed to 0 faults and found 8 nets over the
ratio; the repair added 33 diodes, and the second route left two of them
unprotected and two shorts:

.. code-block:: text

   [INFO ANT-0002] Found 2 net violations.
   violation type: Short
           srcs: net:VPWR net:net8117
           bbox = (1447.4000, 400.9600) - (1450.6000, 404.1600) on Layer met5
   Error: trunk_route.tcl, 90 trunk_route: antenna violations remain on the trunks

The two nets (at ``clkbuf_leaf_127_core_clk_regs/A`` and
``clkbuf_leaf_92_core_clk_regs/A``) read 764 and 743 on met4 against 400: their
diodes were joined through met5, so the met4 piece at the gate saw none. The
new bound stopped the stage, where run 10's flow would have gone on.

Diodes at the trunk sinks
-------------------------

Every trunk sink now gets a diode on the nearest clear site to its left at
the clock-tree stage (975 diodes), so that global and detailed routing join
it with its trunk. The second trial's trunk pass then found no antenna fault
and needed no repair:

.. code-block:: text

   cts: 975 antenna diodes beside the trunk sinks
   [INFO ANT-0002] Found 0 net violations.
   detail_route: 0 diodes of the trunk pass placed

It left one fault that it could not route round, a trunk wire 0.51 um from a
met4 strap where the rule asks 0.6 um (the kit's 0.3 um is met):

.. code-block:: text

   violation type: Metal Spacing
           srcs: net:VPWR net:clknet_2_0_0_core_clk_regs
           bbox = (970.9400, 638.3900) - (971.4500, 638.9900) on Layer met4

The wire reaches ``ANTENNA_1437``, a diode that the global-route repair put on
that trunk net with its pin 0.2 um from the strap. That repair knows nothing
of the straps.

A third trial gave the global-route repair hard placement blockages over the
straps, 3.6 um of every 13.57 um of the core's width. These also bar the
cells already standing there, which the legalizer inside the repair would
have to move. The trial had spent over five minutes in that legalization
when it was stopped, and the change was taken back (2afd600). The
diode beside a strap remains a known weakness. The runs from a clean
checkout (r12, r13) did not meet it.
