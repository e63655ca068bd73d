# ofdr_engine: zoom-transform OFDR strain engine

`ofdr_engine` is the strain engine of a distributed OFDR interrogator. It
captures a 4,096-sample sweep record from the resampler, computes 64-bin zoom
windows of it with a chirp-z transform done as a direct convolution on three
complex multiply-accumulate lanes, windows 32-bin gauges of the bins and sends
their 32-point inverse transforms to the correlator on a valid/ready stream. A
byte-serial register ring loads its tables and settings. The block is flat, on
sky130_fd_sc_hd with nine sky130 SRAM macros, for 85 MHz at ss_100C_1v60 at a
long-life grade.

![placed block](runs/placed.png)

The picture is the placed block of run r04: SRAMs grey, channels with soft
blockages orange, lanes blue, chirp generator green, pre- and post-chirp
purple, gauge unit orange, ingress and ring teal.

## Status

The design is **not signed off**. The RTL, the reference model and the
testbench are complete, and the block is placed with full scan (8 chains) and
routed with no router or antenna faults into a first GDS (run r05). The
clock-trunk rule, extraction, the hand-off views and the full sign-off run
are open.

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock at ss_100C_1v60 | 85 MHz, WNS >= 0 | +1.94 ns placed with scan (ideal clocks); +1.57 ns after the clock tree at global route (propagated clocks, placement parasitics) | r04 at 1bbe34a, r05 at 25db8b6 |
| global-route overflow | 0 | 0 (14.5% of resources) | r05 |
| detailed route | 0 faults, 0 antenna | 0 and 0; GDS written (stock clock tree, not extracted, not signed) | r05 at 25db8b6 |
| setup / hold uncertainty | 0.35 / 0.05 ns | applied | flow/constraints |
| cell derate (long-life) | 5% OCV x 4% end of life | 1.092 / 0.95 | flow/grade |
| SRAM late derate | typical-only model | 1.984 (ss/tt 1.816 x 1.092) | flow/grade |
| max transition data / clock | 1.0 / 0.5 ns | set in the SDC; clock slew not yet measured | open |
| input delay, samples | 6.4 ns | set | flow/constraints |
| output delay, spectrum | 5.9 ns | set | flow/constraints |
| ring I/O delay | 22.5 ns | set | flow/constraints |
| starting utilization | 45% | 45.1% at the floorplan, 46.0% placed with scan (notched core 5.554 mm2) | r04 |
| outline | 1.5:1, notch 40% x 35% | 3,173.10 x 2,115.40 um, notch 1,269.2 x 740.4 um | r04 |
| lanes | 3 to 5, nearest 40,000 cells | 3 (66,735 cells; planned size corrected) | r01 at f71437d, r04 |
| window cycles / passes | <= 4,112 | 90,156 / 22 = 4,098 | bench at eafce28 |
| passes x lanes | 64 to 66 | 66 | bench at eafce28 |
| macro area | >= 2,091,000 um2 | 2,091,717 um2 | r04 |
| scan | full scan, 8 chains, no mixed clocks | 5,567 flops in 6 core chains of 863-864, 163 (smp), 223 (ring); shift simulation passes | a31e2c6 |
| four-state after reset | no unknown control output | passes on the synthesized netlist | 308944b |
| bench | 12 runs under 40 s, all pass | 12 pass, 10.6 s of simulation | eafce28 |
| coverage | 90% lines and branches | 100% lines, 99.0% branches | eafce28 |
| mutants | 26 of 30, 14 of 20 control | 28 of 30, 20 of 20 | eafce28 |
| static IR drop | 3% per rail | not run | open |
| clock trunks on met4/met5, double width | no exceptions | not built yet | open |
| sign-off, both modes | SIGNOFF PASS | not run | open |

Every timing figure that rests on the SRAM models is an estimate, because the
kit's SRAM Liberty is typical only.

## Using the repository

The test command is `make ci` (run by `.ci/run`): the model's tests,
`signoff run --only lock,design,bench,coverage,mutants`, the flow through
global placement with the floorplan check and its planted failure, and
`signoff run --early` on the placed database. `make route` and `make final`
continue the flow; results go to `build/` (a link to a cache folder is fine).

Tools the project needs, all used where they are installed: the `signoff`
command (the project's sign-off; only SIGNOFF PASS is signed off),
OpenROAD-flow-scripts with OpenROAD and Yosys (with read_slang), Verilator,
Icarus Verilog, KLayout with its Python module, Python 3 with numpy and pytest,
and the sky130A kit with sky130_fd_sc_hd and sky130_sram_macros.

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | top-level testbench, ring and stream agents, SRAM simulation models |
| model/ | bit-exact reference model, its tests, the case generator |
| tests/cases/ | generated test vectors and the floorplan check's bad case |
| flow/ | ORFS settings, stage hooks, floorplan generator, grade, constraints |
| scripts/ | CI steps and the project's own checks |
| signoff/ | sign-off configuration, locked limits, pending items |
| doc/ | specification, interface, integration notes, design review |
| runs/ | run table, run records and the layout picture |
