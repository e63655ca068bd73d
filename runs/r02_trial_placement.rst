Run 2: trial placement at three lanes
=====================================

The full design (three lanes, no scan flops yet) went through synthesis,
floorplan and placement with 6 threads at commit ec28e99 (flow) on the RTL of
commit f71437d. The outline came out at 3,172.05 x 2,114.70 um with the notch
corner at (1,903.23, 1,374.55) um and a notched core of 5.548 mm2. The
generator's gap table:

.. code-block:: text

   make_floorplan: cell area 409774 um2, macro area 2091717 um2
   make_floorplan: die 3172.05 x 2114.70 um, notch at (1903.23, 1374.55), core area 5548433 um2, utilization 45.1%
   west stack to sweep 0                        80.26     60.00
   range 1 to sweep 2 (south pins)             228.42     41.12
   west channel for the ring pins               33.84     33.84

Timing at the slow corner (ss_100C_1v60, long-life derates, 0.35 ns setup
uncertainty, ideal clocks, placement parasitics), from the project's own STA
script on ``3_3_place_gp.odb``:

.. code-block:: text

   wns max 0.00
   tns max 0.00
   u_gauge_unit/step[1]$_DFFE_PN0P_/D (sky130_fd_sc_hd__dfrtp_1)   11.12    9.85    1.26 (MET)

The worst path starts at ``spec_ready`` (5.9 ns budget) and ends at the gauge
unit's step register. The worst register-to-register path is a gauge
butterfly multiplier at +2.21 ns, and the SRAM read into the sweep-buffer
capture register has +2.72 ns, an estimate because the SRAM model is typical
only. Hold at global placement is +0.18 ns slow and +0.055 ns fast.

The placement picture (``runs/placed.png``) colours each 25 um tile by the unit
with the most cell area in it: lanes blue, chirp generator and tables green,
pre- and post-chirp purple, gauge unit orange, ingress, ring node and
configuration teal, tiles with only taps light grey. The lane chain lies across
the middle of the south band, its head in the west beside the chirp tables, and
the gauge unit sits above the range buffers next to the spectrum pins.

The floorplan check failed once here: 12,900 supply pins of buffers that
timing repair added during placement were not on VPWR/VGND. A
``global_connect`` in the global-placement hook fixed it; the check then passed
58 of 58.

Not in this run: scan flops (they add about 0.18 ns to each path by the closing
notes of the sign-off tool), the clock-trunk rule, and any routing.
