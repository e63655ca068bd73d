Run 4: placement with scan and upright west tables
==================================================

The design of commit 1bbe34a (scan flops swapped at the floorplan and
stitched after global placement, the gauge unit's skid register on the
stream, the west tables upright) went through synthesis, floorplan and
placement with 7 threads in ``build/flow``.

Before the skid register, the same flow at commit a31e2c6 gave +0.48 ns at
detailed placement; the worst path came from ``spec_ready`` (5.9 ns budget)
through eight levels of the gauge unit's output control into the enable of a
``sedfxtp`` store-address flop, which the scan swap had made 0.39 ns slower:

.. code-block:: text

   5.900    5.900 v input external delay
   ...
  10.019   data arrival time
  10.499   data required time
   0.480   slack (MET)

With the skid register ``spec_ready`` reaches only the stream registers, and
the worst core path is +1.94 ns (slow corner, ideal clocks, placement
parasitics):

.. code-block:: text

   wns max 0.00
   tns max 0.00
   u_gauge_unit/spec_data[23]$_DFFE_PP_/DE (sky130_fd_sc_hd__sedfxtp_2)   10.45    8.51    1.94 (MET)

The outline grew to 3,173.10 x 2,115.40 um with the cell area (411,480 um2 at
synthesis); utilization after placement is 46.0% with scan. The floorplan
check passed 52 of 52 items. Before this run the check had failed two items
on the first try with upright tables: the chirp tables lay off the 5 nm grid
(y = 563.102 um); the generator now snaps the stack.

========================  ============  ============
figure                    r02           r04
========================  ============  ============
flops                     5,567 plain   5,567 scan
worst core slack (ns)     +1.26         +1.94
utilization after place   45.3%         46.0%
floorplan check           58 of 58      52 of 52
========================  ============  ============

The check lists 52 items in r04 against 58 in r02; the difference was not
examined.
