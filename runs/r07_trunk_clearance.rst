Run 7: trunk pins clear of the straps
=====================================

Run 7 rebuilt run 6's tree with every trunk pin kept 1.0 um from the met4
straps over its whole width (commit be6307a and the clearance change that
followed it). The tree stage moved 361 cells and found no clear site for
three clkbuf_16 cells:

.. code-block:: text

   cts: 361 cells with trunk pins moved clear of the met4 straps, 3 without a clear site: wire8116 clkbuf_6_16_0_core_clk_regs wire8115

The trunk pass then left three faults instead of eleven, all spacing and no
shorts. Each is a met4 trunk wire 0.51 um from a strap where the rule asks
0.6 um; the kit's own met4 spacing (0.3 um) is met:

.. code-block:: text

   violation type: Metal Spacing
   	srcs: net:VGND net:clknet_6_27_0_core_clk_regs
   	bbox = (1091.1300, 1015.7900) - (1091.4700, 1016.3900) on Layer met4

The main pass came down to 12 faults and stayed there. All were shorts on
met1 and met2 with the chirp table's first SRAM, on nets such as
``u_engine_core/u_chirp_table/write_n`` that global routing had sent over the
macro on met5 and the flow had then moved down to met3 and met4:

.. code-block:: text

   violation type: Short
   	srcs: inst:u_engine_core/u_chirp_table/g_copy\[0\].u_sram/u_macro net:u_engine_core/u_chirp_table/write_n
   	bbox = (20.8600, 926.2600) - (168.2900, 926.4000) on Layer met1

A fresh global route of the same database showed the cause: with met5 open
to the clock nets, the router put a met5 segment on these signal nets too.
From run 9 on, global routing keeps every net on met1 to met4 and the
trunks' guides are lifted to met4 and met5 afterwards.
