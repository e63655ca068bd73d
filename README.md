# ofdr_engine: zoom-transform OFDR strain engine

`ofdr_engine` is the strain engine of a distributed OFDR interrogator. It
captures a 4,096-sample sweep record from the resampler, computes 64-bin zoom
windows of it with a chirp-z transform done as a direct convolution on three
complex multiply-accumulate lanes, windows 32-bin gauges of the bins and sends
their 32-point inverse transforms to the correlator on a valid/ready stream. A
byte-serial register ring loads its tables and settings. The block is flat, on
sky130_fd_sc_hd with nine sky130 SRAM macros, for 85 MHz at ss_100C_1v60 at a
long-life grade.

![routed block](runs/routed.png)

The picture is the routed block of run r09 (before fill): SRAMs grey,
channels with soft blockages orange, lanes blue, chirp generator green, pre-
and post-chirp purple, gauge unit orange, ingress and ring teal.
`runs/placed.png` is the placed block of run r04.

## Status

The design is **not signed off**. Run r09 took it through the clock trees
with the trunk rule, routing, a repair stage on the routed database, fill and
GDS, and the full `signoff run` in both modes (func, shift) at every corner.
Every check passed except `antenna`, which is open on the pending list: six
clock trunk nets break the met4 side-area ratio (worst 717 against 400). The
verdict of that run is SIGNOFF OPEN. The block is flat: it has one level,
so its own timing is the flat timing that the requirements ask for across a
hierarchy.

RTL freeze is declared at commit 6c63402 (run r09). The RTL has not changed
since the scan and skid-register changes of run r04, and any later change
needs a reason from a report, a review or a failing test. The outline that
45% starting utilization gives, from runs r04 and r09:

| item | value |
|---|---|
| die polygon (um) | (0, 0) (0, 2115.40) (1903.86, 2115.40) (1903.86, 1375.01) (3173.10, 1375.01) (3173.10, 0) |
| bounding box | 3,173.10 x 2,115.40 um = 6,712,376 um2 |
| die area (notched) | 5,772,643 um2 |
| notched core | 5,553,792 um2 |
| utilization | 45.1% at the floorplan (r04), 47.9% routed (r09), logic, taps and macros over the notched core |

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock at ss_100C_1v60 | 85 MHz, WNS >= 0 | +1.38 ns setup, extracted, signoff (func; +19.1 ns in shift) | r09 at 6c63402 |
| hold at ff_n40C_1v95 | >= 0 | +0.136 ns, extracted, signoff (+0.50 ns at ss_100C_1v60) | r09 |
| global-route overflow | 0 | 0 (14.6% of resources) | r09 |
| detailed route | 0 faults | 0 (signoff `routing`); the trunk pass has one met4 wire 0.51 um from a strap where the trunk rule asks 0.6 um (the kit's 0.3 um is met) | r09 |
| antenna | 0 | 6 trunk nets over the met4 side-area ratio (open) | r09 |
| DRC / LVS | clean | 0 markers / clean (SRAMs as black boxes) | r09 |
| setup / hold uncertainty | 0.35 / 0.05 ns | applied | flow/constraints |
| cell derate (long-life) | 5% OCV x 4% end of life | 1.092 / 0.95 | flow/grade |
| SRAM late derate | typical-only model | 1.984 (ss/tt 1.816 x 1.092) | flow/grade |
| max transition data / clock | 1.0 / 0.5 ns | signoff `electrical` passes; clock slew worst 0.463 ns (`make clock-slew`) | r09 |
| clock trunks on met4/met5, double width | no exceptions | 131 trunk nets, all on met4/met5 at 2x width; 847 leaf nets on met1 to met4 (`make clock-trunks`) | r09 |
| clock skew (core, slow corner) | balanced with SRAM pins | 0.82 ns (signoff figure) | r09 |
| input delay, samples | 6.4 ns | set | flow/constraints |
| output delay, spectrum | 5.9 ns | set | flow/constraints |
| ring I/O delay | 22.5 ns | set | flow/constraints |
| starting utilization | 45% | 45.1% at the floorplan | r04 |
| outline | 1.5:1, notch 40% x 35% | 3,173.10 x 2,115.40 um, notch 1,269.2 x 740.4 um | r04, r09 |
| lanes | 3 to 5, nearest 40,000 cells | 3 (66,726 cells synthesized; planned size corrected) | r01, r09 |
| window cycles / passes | <= 4,112 | 90,156 / 22 = 4,098 | bench |
| passes x lanes | 64 to 66 | 66 | bench |
| macro area | >= 2,091,000 um2 | 2,091,717 um2 | r09 |
| static IR drop | 3% per rail | 0.29% (feed points where the chip's met5 straps cross the edges, 4 mW per SRAM) | r09 |
| power (tt_025C_1v80, workload) | reported | 115.1 mW | r09 |
| scan | full scan, 8 chains, no mixed clocks | 8 chains shift on the final netlist (`make scan-sim`) | r09 |
| four-state after reset | no unknown control output | passes on the synthesized and the final netlist | r09 |
| bench | 12 runs, all pass | 12 pass | r09 (signoff `bench`) |
| coverage | 90% lines and branches | 100% lines, 99.0% branches | r09 (signoff `coverage`), in CI |
| mutants | 26 of 30, 14 of 20 control | 28 of 30, 20 of 20 | r09 (signoff `mutants`) |
| hand-off views | GDS, LEF, netlists, Liberty and SPEF per corner, SDC per mode | written by `make handoff` | r09 |
| sign-off, both modes | SIGNOFF PASS | SIGNOFF OPEN (antenna open) | r09 |

Every timing figure that rests on the SRAM models is an estimate, because the
kit's SRAM Liberty is typical only.

### Open and known weaknesses

- `antenna`: the trunks are routed in a pass of their own, which the flow's
  diode repair never reaches. A run that repairs antennas inside that pass,
  with the diodes kept clear of the met4 straps, is the next step (run r10).
- The trunk rule's doubled spacing is short by 0.09 um at one met4 wire of a
  clkbuf_16 that found no site clear of the straps (three cells had none).
- `make signoff` as one command was not run in this session. Each of its
  steps was run by its own make target on the run-r09 database (see
  runs/r09_first_full_pass.rst), and the sign-off command itself was run by
  hand with the same configuration.
- Two mutant survivors stay as listed misses: an equivalent compare in
  engine_ctrl, and a lane clock-gate enable that costs power only.
- The slow_core bench run uses a 29.3 ns core period to show an early
  acknowledge that the synchronizer hides at 85 MHz.

## Using the repository

The test command is `make ci` (run by `.ci/run`): the model's tests,
`signoff run --only lock,design,bench,coverage,mutants`, the flow through
global placement with the floorplan check and its planted failure, and
`signoff run --early` on the placed database. `make route` and `make final`
continue the flow; results go to `build/` (a link to a cache folder is fine).
`make signoff` builds the final database, runs `signoff run
signoff/ofdr_engine.toml`, the project's own checks with their planted
failures (four-state, scan-sim, clock-trunks, clock-slew, utilization) and
writes the hand-off views to `build/handoff`. The IR feed points in
`signoff/power_sources.toml` are written by `flow/scripts/power_sources.py`
from a routed database.

To build the hand-off views alone, run `make handoff` once the final database
exists (`FINAL_ODB=` names another routed database). It writes the GDS, the
LEF, both netlists, Liberty and SPEF for each corner, SDC for each mode and the
grade scripts to `build/handoff` with a manifest. It then checks the abstract's
pins and supply straps (`scripts/check_lef.py`), reads every view back into
OpenROAD, and reports the clock insertion delay and skew at each corner. The
views are build outputs and are not committed.

Tools the project needs, all used where they are installed: the `signoff`
command (the project's sign-off; only SIGNOFF PASS is signed off),
OpenROAD-flow-scripts with OpenROAD and Yosys (with read_slang), Verilator,
Icarus Verilog, SymbiYosys with z3 (the mutant proof), KLayout with its Python
module, Python 3 with numpy and pytest, and the sky130A kit with
sky130_fd_sc_hd and sky130_sram_macros.

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | top-level testbench, ring and stream agents, SRAM simulation models |
| model/ | bit-exact reference model, its tests, the case generator |
| tests/cases/ | generated test vectors and the floorplan check's bad case |
| tests/formal/ | equivalence proof of a surviving mutant |
| flow/ | ORFS settings, stage hooks, floorplan generator, grade, constraints |
| scripts/ | CI steps and the project's own checks |
| signoff/ | sign-off configuration, locked limits, pending items |
| doc/ | specification, interface, integration notes, design review |
| runs/ | run table, run records and the layout picture |
