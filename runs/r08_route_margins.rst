Run 8: repair margins at global route
=====================================

Run 8 took run 7's tree through global routing with the repair margins that
the sign-off of run 5's database called for (50% on slew and capacitance).
The flow's repair after global routing then had much more to do:

.. code-block:: text

   [INFO RSZ-0034] Found 3776 slew violations.
   [INFO RSZ-0036] Found 148 capacitance violations.
   [INFO RSZ-0039] Resized 3555 instances.
   [INFO RSZ-0038] Inserted 668 buffers in 530 nets.

Hold after global routing was +0.152 ns with 3 hold buffers, and there was
no overflow. A second repair after the antenna diodes stopped the stage
twice: first on ``EST-0104 inconsistent parasitics state``, and in a test of
the reordered commands on ``GRT-0029`` (a new buffer's pin with no shape
below met4) and then a crash of the incremental router. That repair was
dropped; the repair stage on the routed database covers what the diodes
add. The buffer on ``scan_in[7]`` moved to the tree stage for the same
reason.

The trunk pass left five faults, two of them shorts:

.. code-block:: text

   violation type: Short
   	srcs: net:VGND net:clknet_6_15_0_core_clk_regs
   	bbox = (1065.8350, 787.3100) - (1065.9300, 787.9100) on Layer met4

The leaf buffer ``clkbuf_leaf_482_core_clk_regs`` had its input pin at
1065.905 um, inside the strap's clearance, although the tree stage had moved
it clear: the legalization after global route's repair slid it back. Cells
with a trunk pin are now held (FIRM) from the clearance on, and the run was
stopped in favour of run 9.
