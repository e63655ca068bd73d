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

The picture is the routed block of run r17, before the repair stage and fill:
SRAMs grey, channels with soft blockages orange, lanes blue, chirp generator
green, pre- and post-chirp purple, gauge unit orange, ingress and ring teal.
`runs/placed.png` is the placed block of run r04.

## Status

Release 1.1 is commit a046329, run r17's design with three hand-off gaps
closed (see Release 1.1). Run r18 built its database from a fresh clone of
5174056, whose flow inputs equal a046329's, beside the locked files, with no
build folder, as one uninterrupted `make signoff NUM_CORES=8`: `signoff run
signoff/ofdr_engine.toml` gave **SIGNOFF PASS** (29 passed) in both modes
(func, shift) at every corner, with the lock compared, nothing on the pending
list and run r17's figures to the digit; 19 of 20 project steps passed, and
the hand-off SDC timing check failed at the fast corner, which a046329 fixed.
Run r19 ran `make signoff NUM_CORES=8` of a046329 in that checkout on r18's
database, every flow stage up to date but the GDS stream-out: SIGNOFF PASS again and 20 of 20 steps,
the hand-off SDC timing check included. `signoff run
signoff/ofdr_engine.toml --release` on the database gave SIGNOFF PASS with 30
passed, the lock and the recorded figures among them, both at 5174056 (r18)
and at a046329 (r19). The block is flat: it has one level, so its own timing
is the flat timing that the requirements ask for across a hierarchy. See
runs/r18_release_1_1.rst.

Run r17 gave SIGNOFF PASS on commit 1c77070 from one uninterrupted `make
signoff NUM_CORES=8` in a fresh clone, 18 of 18 steps. Runs r15 and r16 had
changed the flow at two causes, each found in a run: capture registers beside
their SRAM pins (setup +0.40 to +1.57 ns in run r17), and no global-route
diodes on the clock trunks (r15's one failure, a trunk wire 0.510 um from a
strap), with the diodes' names kept without gaps (r16's route crashed on a
reused name).

RTL freeze is declared at commit 6c63402 (run r09). The RTL has not changed
since the scan and skid-register changes of run r04, and any later change
needs a reason from a report, a review or a failing test. The outline, from
runs r04 and r18:

| item | value |
|---|---|
| die polygon (um) | (0, 0) (0, 2115.40) (1903.86, 2115.40) (1903.86, 1375.01) (3173.10, 1375.01) (3173.10, 0) |
| bounding box | 3,173.10 x 2,115.40 um = 6,712,376 um2 (the specification's limit is 6,712,400 um2) |
| die area (notched) | 5,772,643 um2 |
| notched core | 5,553,792 um2 |
| utilization | 45.1% at the floorplan (r04), 47.9% routed (r18), logic, taps and macros over the notched core |

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock at ss_100C_1v60 | 85 MHz, WNS >= 0 | +1.57 ns setup, extracted, signoff (func; +19.06 ns in shift) | r18 (r17's figure) |
| hold at ff_n40C_1v95 | >= 0 | +0.070 ns, extracted, signoff (+0.31 ns at ss_100C_1v60) | r18 |
| global-route overflow | 0 | 0 (14.75% of resources) | r18 |
| detailed route | 0 faults | 0 (signoff `routing`); trunk pass 0 faults | r18 |
| antenna | 0 | 0 (signoff `antenna`); sink diodes on the trunks, none added by the trunk pass | r18 |
| DRC / LVS | clean | 0 markers / clean (SRAMs as black boxes) | r18 |
| setup / hold uncertainty | 0.35 / 0.05 ns | applied | flow/constraints |
| cell derate (long-life) | 5% OCV x 4% end of life | 1.092 / 0.95 | flow/grade |
| SRAM late derate | typical-only model | 1.984 (ss/tt 1.816 x 1.092) | flow/grade |
| max transition data / clock | 1.0 / 0.5 ns | signoff `electrical` and `clocks` pass (clock slew 100.3 ps at tt, limit 150); clock slew worst 0.371 ns at ss (`make clock-slew`) | r18 |
| clock trunks on met4/met5, double width | no exceptions | 139 trunk nets, all on met4/met5 at 2x width, no shape of 11,031 closer to a strap than the rule; 817 leaf nets on met1 to met4 (`make clock-trunks`) | r18 |
| clock skew (core, slow corner) | balanced with SRAM pins | 0.42 ns (signoff figure) | r18 |
| input delay, samples | 6.4 ns | set | flow/constraints |
| output delay, spectrum | 5.9 ns | set | flow/constraints |
| ring I/O delay | 22.5 ns | set | flow/constraints |
| starting utilization | 45% | 45.1% at the floorplan | r04 |
| outline | 1.5:1, notch 40% x 35% | 3,173.10 x 2,115.40 um, notch 1,269.2 x 740.4 um | r04, r18 |
| lanes | 3 to 5, nearest 40,000 cells | 3 (66,726 cells synthesized; planned size corrected) | r01, r18 |
| window cycles / passes | <= 4,112 | 90,156 / 22 = 4,098 | bench |
| passes x lanes | 64 to 66 | 66 | bench |
| macro area | >= 2,091,000 um2 | 2,091,717 um2 | r18 |
| static IR drop | 3% per rail | 0.29% (feed points where the chip's met5 straps cross the edges, 4 mW per SRAM) | r18 |
| power (tt_025C_1v80, workload) | reported | 115.5 mW | r18 |
| scan | full scan, 8 chains, no mixed clocks | 8 chains shift on the final netlist (`make scan-sim`) | r18 |
| four-state after reset | no unknown control output | passes on the synthesized and the final netlist | r18 |
| bench | 12 runs, all pass | 12 pass | r18 (signoff `bench`) |
| coverage | 90% lines and branches | 100% lines, 99.0% branches | r18 (signoff `coverage`), in CI |
| mutants | 26 of 30, 14 of 20 control | 28 of 30, 20 of 20 (the two survivors are listed below) | r18 (signoff `mutants`) |
| lane clock gating | idle lanes gated | enables checked in basic and workload on the RTL (`make lane-gating`) and on the final netlist at zero delay (`make lane-gating-netlist`); the stuck enable fails both | RTL and netlist r18, r19 |
| hand-off views | GDS, LEF, netlists, Liberty and SPEF per corner, SDC per mode | written by `make handoff`, abstract checked with antenna figures on all 95 signal pins (and OpenROAD's antenna checker at one pin), one SDC per mode and corner with typed derates, each timed against the project's constraints within 1 ps at ss, tt and ff, every view read back into OpenROAD | antenna figures r18; SDC timing r19 on r18's database |
| sign-off, both modes | SIGNOFF PASS | SIGNOFF PASS (29 passed, lock included; frozen, rebuilt, levels, faults and record not applicable) | r18 at 5174056, r19 at a046329 |
| release | nothing open | SIGNOFF PASS with `--release` (30 passed, record 20 of 20) on run r18's database, release 1.1 | r18 at 5174056, r19 at a046329 |

Every timing figure that rests on the SRAM models is an estimate, because the
kit's SRAM Liberty is typical only. Setup slack is +1.57 ns, above run 9's
+1.38 ns. Runs 12 to 14 had +0.40 ns: global placement had pulled sweep buffer
bank 3's capture registers up to 570 um from their SRAM pins, and the
half-cycle read crossed 16 repeaters. The flow now moves each register that
is the one load of an SRAM output beside the pin (run r15), and the worst path
is the `spec_ready` input, inside its port budget.

CI (`.ci/run` with an empty HOME, in a fresh clone) passed at commit 5174056:
5 of 5 steps in 22 minutes at 6 jobs. a046329 changes no file that CI reads
except the Makefile's included hand-off rules, which CI parses but does not
run.

### Open and known weaknesses

- Hold at ff_n40C_1v95 is +0.070 ns, against +0.132 ns in runs 13 and 14,
  with the new placement. The repair stage repairs hold to a margin of
  0.05 ns on the extracted database, so that margin is all the flow keeps.
- The fix of run r16's crash rests on the diodes' names and the stack trace:
  OpenROAD's antenna repair names a new diode `ANTENNA_<count + 1>`. The
  OpenROAD source was not read; the names are now kept without gaps.
- Two mutants survive the sign-off command's mutant check. The lane clock-gate
  enable stuck at 1 changes no output, so only `make lane-gating` and `make
  lane-gating-netlist`, outside the sign-off bench (which may not reach inside
  the design), catch it. The engine_ctrl compare is proved equivalent by `make
  mutant-proof`, which the sign-off command's own proof did not decide.
- The lane-gating check counts enabled cycles per job; a short dip of the
  enable inside a pass is left to the data checks.
- The abstract's antenna figures total each pin's whole net inside the block.
  Only OpenROAD's antenna checker was run against them, on one pin
  (`spec_ready`): it counted the gate area but not the partial metal areas.
  The SDC timing check compares worst slacks per clock and per SRAM, not every
  path.
- The slow_core bench run uses a 29.3 ns core period to show an early
  acknowledge that the synchronizer hides at 85 MHz.
- The release database (run r18) was built from a clean checkout of 5174056,
  not of the release commit a046329, whose hand-off scripts run r19 ran on it;
  the flow inputs of the two commits are equal.
- `make -n signoff` is no dry run: the recipe runs `scripts/signoff_all.sh`,
  which starts the sign-off command itself.

## Release 1.1

Release 1.1 is commit a046329: the design of run r17 (commit 1c77070: setup
+1.57 ns at ss_100C_1v60, hold +0.070 ns at ff_n40C_1v95, clock skew 0.42 ns),
with three gaps of the hand-off closed, and the database of run r18. The RTL
and the flow up to the final database are unchanged from 1c77070, and run r18
rebuilt them from a clean checkout with run r17's figures to the digit.

Changes since release 1.0:

- Capture registers beside their SRAM output pins after global placement
  (setup +0.40 to +1.57 ns, clock skew 0.82 to 0.42 ns).
- No global-route antenna diodes on the clock trunks, whose own pass repairs
  them clear of the straps; the diodes' names are kept without gaps, after a
  crash of the post-route repair on a reused name.
- Antenna figures on every signal pin of the abstract: gate area on the
  inputs, the driver's diffusion on the outputs, and the block's metal,
  side-wall and cut area of the pin's net by layer, read off the final
  database. `scripts/check_lef.py` fails a pin without them, and fails the
  abstract with `spec_ready`'s figures removed; OpenROAD's antenna checker,
  run on a 2 mm chip wire at `spec_ready`, sees the pin's gate through them
  and nothing without them.
- Typed derates in the hand-off SDCs (`-cell_delay` and `-net_delay`, as the
  grade sets them, in place of `write_sdc`'s merged untyped early derate), and
  one SDC for each mode and corner, each resolved on its corner's tree:
  `make handoff` times each against the project's constraints and grade at
  its corner within 1 ps, failing on the func SDC without its SRAM derates.
  With one SDC per mode resolved at the slow corner, run r18 found func setup
  at ff_n40C_1v95 11 ps off, since the project's port budgets refer to the
  register at the mean clock arrival of the corner in use.
- Lane clock gating checked on the final netlist (`make lane-gating-netlist`,
  in `make signoff`), failing on the netlist with every lane's gate enable
  tied to 1.

The release runs (runs/r18_release_1_1.rst): run r18, `make signoff
NUM_CORES=8` from a fresh clone of 5174056 with no build folder, rebuilt the
database and passed sign-off and 19 of 20 steps, failing the hand-off SDC
timing check at the fast corner; `--release` on its database passed (30
passed, record 20 of 20). Run r19, `make signoff NUM_CORES=8` of a046329 in
that checkout on r18's database (every flow stage up to date but the GDS
stream-out), passed
sign-off and 20 of 20 steps, and `--release` there passed as well.
The release database was thus not rebuilt from a clean checkout of a046329
itself: a046329 changes only the hand-off scripts and documents, and a full
rebuild (about three hours) did not fit the time left.

Open at release 1.1: see Open and known weaknesses above. Closed in it: the
three hand-off gaps, and the corner of the hand-off SDCs that run r18 found.

To rebuild the database and the views from a clean checkout with the
installed tools, run `make signoff NUM_CORES=8`; the database is
`build/flow/results/sky130hd/ofdr_engine/base/6_final.odb` and the views are in
`build/handoff` (`make handoff` writes them again from an existing database).

## Release 1.0

Release 1.0 is commit 71c0aae (the design of e292892 with run r13's
`runs/signoff.csv`), with the database of run r13 (setup +0.40 ns at
ss_100C_1v60). `signoff run signoff/ofdr_engine.toml --release` on that
database gave SIGNOFF PASS with 30 checks passed, once run r13's record was
committed (a first release run failed `record` on run r09's figures). It closed
the antenna faults of the clock trunks, the trunk spacing to the supply
straps, the typical-corner clock slew, the SRAM output capacitance, the
bench's reach into the design, and the lane clock-gating check with its
planted failure.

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
and mode, utilization over the notched core, the lane clock-gating bench on
the RTL and on the final netlist (`make lane-gating`, `make
lane-gating-netlist`) and the equivalence proof of a surviving mutant (`make
mutant-proof`). It ends with the hand-off views in `build/handoff` and a
summary in `build/signoff_steps/summary.txt`, and fails if any step fails. Pin
the thread count with `NUM_CORES` (the runs recorded here used 8). The IR feed
points in `signoff/power_sources.toml` are written by
`flow/scripts/power_sources.py` from a routed database.

To build the hand-off views alone, run `make handoff` once the final database
exists (`FINAL_ODB=` names another routed database). It writes the GDS, the
LEF, both netlists, Liberty and SPEF for each corner, SDC for each mode and corner, and the
grade scripts to `build/handoff` with a manifest. It then checks the abstract's
pins, supply straps and antenna figures (`scripts/check_lef.py`), reads every
view back into OpenROAD, reports the clock insertion delay and skew at each
corner, and times each SDC at its corner against the project's own constraints
(`scripts/compare_sdc_timing.py`). The views are build outputs and are not
committed.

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
