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

The picture is the routed block of run r13, before the repair stage and fill:
SRAMs grey, channels with soft blockages orange, lanes blue, chirp generator
green, pre- and post-chirp purple, gauge unit orange, ingress and ring teal.
`runs/placed.png` is the placed block of run r04.

## Status

Run r13 gave **SIGNOFF PASS**: `signoff run signoff/ofdr_engine.toml` in both
modes (func, shift) at every corner, on the final database of `make signoff`
from a clean checkout, with nothing on the pending list. The same `make
signoff` ran every project check with its planted failure, and each passed: 18
of 18 steps (`build/signoff_steps/summary.txt`). The block is flat: it has one
level, so its own timing is the flat timing that the requirements ask for
across a hierarchy.

The run from a clean checkout did not go through as one command. `make
signoff` at commit 67230b4, with an empty build folder, built synthesis,
placement, the clock trees and routing, and then stopped in the repair stage:
first on a placement check (an antenna diode abutting a tie cell), then, after
that fix, on three SRAM outputs over their capacitance limit, which the
sign-off command failed, and once on a bracket in the new code. Each fix
(63ffee1, edf2919, e292892) changes only the repair stage, and `make signoff`
was started again in the same clone each time, going on from that stage. The
routed database is therefore the clean run's, and everything from the repair
stage on comes from commit e292892. See runs/r13_clean_checkout_signoff.rst.

RTL freeze is declared at commit 6c63402 (run r09). The RTL has not changed
since the scan and skid-register changes of run r04, and any later change
needs a reason from a report, a review or a failing test. The outline, from
runs r04 and r13:

| item | value |
|---|---|
| die polygon (um) | (0, 0) (0, 2115.40) (1903.86, 2115.40) (1903.86, 1375.01) (3173.10, 1375.01) (3173.10, 0) |
| bounding box | 3,173.10 x 2,115.40 um = 6,712,376 um2 (the specification's limit is 6,712,400 um2) |
| die area (notched) | 5,772,643 um2 |
| notched core | 5,553,792 um2 |
| utilization | 45.1% at the floorplan (r04), 47.9% routed (r13), logic, taps and macros over the notched core |

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock at ss_100C_1v60 | 85 MHz, WNS >= 0 | +0.40 ns setup, extracted, signoff (func; +18.9 ns in shift) | r13 at e292892 |
| hold at ff_n40C_1v95 | >= 0 | +0.132 ns, extracted, signoff (+0.52 ns at ss_100C_1v60) | r13 |
| global-route overflow | 0 | 0 (14.66% of resources) | r13 at 67230b4 |
| detailed route | 0 faults | 0 (signoff `routing`); trunk pass 0 faults | r13 |
| antenna | 0 | 0 (signoff `antenna`); 979 sink diodes on the trunks, none added by the trunk pass | r13 |
| DRC / LVS | clean | 0 markers / clean (SRAMs as black boxes) | r13 |
| setup / hold uncertainty | 0.35 / 0.05 ns | applied | flow/constraints |
| cell derate (long-life) | 5% OCV x 4% end of life | 1.092 / 0.95 | flow/grade |
| SRAM late derate | typical-only model | 1.984 (ss/tt 1.816 x 1.092) | flow/grade |
| max transition data / clock | 1.0 / 0.5 ns | signoff `electrical` and `clocks` pass (clock slew 106.0 ps at tt, limit 150); clock slew worst 0.451 ns at ss (`make clock-slew`) | r13 |
| clock trunks on met4/met5, double width | no exceptions | 134 trunk nets, all on met4/met5 at 2x width, no shape of 11,177 closer to a strap than the rule; 848 leaf nets on met1 to met4 (`make clock-trunks`) | r13 |
| clock skew (core, slow corner) | balanced with SRAM pins | 0.82 ns (signoff figure) | r13 |
| input delay, samples | 6.4 ns | set | flow/constraints |
| output delay, spectrum | 5.9 ns | set | flow/constraints |
| ring I/O delay | 22.5 ns | set | flow/constraints |
| starting utilization | 45% | 45.1% at the floorplan | r04 |
| outline | 1.5:1, notch 40% x 35% | 3,173.10 x 2,115.40 um, notch 1,269.2 x 740.4 um | r04, r13 |
| lanes | 3 to 5, nearest 40,000 cells | 3 (66,726 cells synthesized; planned size corrected) | r01, r13 |
| window cycles / passes | <= 4,112 | 90,156 / 22 = 4,098 | bench |
| passes x lanes | 64 to 66 | 66 | bench |
| macro area | >= 2,091,000 um2 | 2,091,717 um2 | r13 |
| static IR drop | 3% per rail | 0.29% (feed points where the chip's met5 straps cross the edges, 4 mW per SRAM) | r13 |
| power (tt_025C_1v80, workload) | reported | 115.6 mW | r13 |
| scan | full scan, 8 chains, no mixed clocks | 8 chains shift on the final netlist (`make scan-sim`) | r13 |
| four-state after reset | no unknown control output | passes on the synthesized and the final netlist | r13 |
| bench | 12 runs, all pass | 12 pass | r13 (signoff `bench`) |
| coverage | 90% lines and branches | 100% lines, 99.0% branches | r13 (signoff `coverage`), in CI |
| mutants | 26 of 30, 14 of 20 control | 28 of 30, 20 of 20 (the two survivors are listed below) | r13 (signoff `mutants`) |
| lane clock gating | idle lanes gated | enables checked in basic and workload (`make lane-gating`); the stuck enable fails it | r13 |
| hand-off views | GDS, LEF, netlists, Liberty and SPEF per corner, SDC per mode | written by `make handoff`, abstract checked, every view read back into OpenROAD | r13 |
| sign-off, both modes | SIGNOFF PASS | SIGNOFF PASS (28 passed; lock, frozen, rebuilt, levels, faults and record not applicable in the clone) | r13 at e292892 |
| release | nothing open | SIGNOFF PASS with `--release` (30 passed, nothing open) | r13 database, commit e292892 |

Every timing figure that rests on the SRAM models is an estimate, because the
kit's SRAM Liberty is typical only. Setup slack fell from +1.38 ns (r09) to
+0.40 ns with the fresh synthesis and placement of runs 12 and 13 (runs 5 to
11 reused run 4's placement). The worst path is a half-cycle SRAM read into
its capture register through a chain of repeaters (sweep buffer bank 3 in
r13); the records of runs 12 and 13 give the paths.

### Open and known weaknesses

- The clean-checkout run was resumed three times from the repair stage after
  fixes, as the Status says; a single uninterrupted `make signoff` of the
  final commit has not been run. The repair stage reads the routed database
  afresh each time, and no input of the earlier stages changed after
  67230b4, so such a run is expected to give run r13's database, but that is
  not shown.
- A diode that the global-route antenna repair puts on a trunk net may stand
  beside a met4 strap, which left a 0.51 um trunk spacing fault in a trial on
  run 4's placement (run 11). Runs 12 and 13 did not meet it, and no fix is in
  the flow: hard placement blockages over the straps would move the cells
  standing there.
- Setup slack lost 0.98 ns of margin against run 9 (see above); it was
  not recovered.
- Two mutants survive the sign-off command's mutant check. The lane clock-gate
  enable stuck at 1 changes no output, so only `make lane-gating`, outside the
  sign-off bench (which may not reach inside the design), catches it, and the
  gate-level runs do not check the enables. The engine_ctrl compare is proved
  equivalent by `make mutant-proof`, which the sign-off command's own proof did
  not decide.
- The lane-gating check counts enabled cycles per job; a short dip of the
  enable inside a pass is left to the data checks.
- The mode SDC files of the hand-off carry the early derate as one untyped
  `set_timing_derate -early 0.95`, which may also apply to timing checks; this
  was not tested. The abstract has no antenna figures.
- The slow_core bench run uses a 29.3 ns core period to show an early
  acknowledge that the synchronizer hides at 85 MHz.

## Release 1.0

Release 1.0 is commit 71c0aae (the design of e292892 with run r13's `runs/signoff.csv`), with the database of run r13.
`signoff run signoff/ofdr_engine.toml --release` on that database, run from
the project's workspace, gave SIGNOFF PASS with 30 checks passed, the lock and
the recorded figures among them, and nothing open (frozen, rebuilt, levels
and faults not applicable). A first release run failed `record`, because
`runs/signoff.csv` still held run r09's figures (setup 1.38 against 0.40 ns);
it passed once run r13's record was committed.

Closed in this release: the antenna faults of the clock trunks, the trunk
spacing to the supply straps, the typical-corner clock slew, the SRAM output
capacitance, the bench's reach into the design, and the lane clock-gating
check with its planted failure. Open: the items under "Open and known
weaknesses" above, none of which fails a check of the sign-off command.

To rebuild the database and the views from a clean checkout with the
installed tools, run `make signoff NUM_CORES=8`; the database is
`build/flow/results/sky130hd/ofdr_engine/base/6_final.odb` and the views are in
`build/handoff` (`make handoff` writes them again from an existing database).

## Using the repository

The test command is `make ci` (run by `.ci/run`): the model's tests,
`signoff run --only lock,design,bench,coverage,mutants`, the flow through
global placement with the floorplan check and its planted failure, and
`signoff run --early` on the placed database. `make route` and `make final`
continue the flow; results go to `build/` (a link to a cache folder is fine).
`make signoff` builds the final database, runs `signoff run
signoff/ofdr_engine.toml --record` (which renews `runs/signoff.csv`), then the
project's own checks, each with its planted failure: the four-state
simulations, the scan shift simulation of all 8 chains, the clock-trunk
listing with the spacing to the supply straps, the clock slew at every corner
and mode, utilization over the notched core, the lane clock-gating bench
(`make lane-gating`) and the equivalence proof of a surviving mutant (`make
mutant-proof`). It ends with the hand-off views in `build/handoff` and a
summary in `build/signoff_steps/summary.txt`, and fails if any step fails. Pin
the thread count with `NUM_CORES` (the runs recorded here used 8). The IR feed
points in `signoff/power_sources.toml` are written by
`flow/scripts/power_sources.py` from a routed database.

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
