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

Run r17 gave **SIGNOFF PASS** on commit 1c77070: one uninterrupted `make
signoff NUM_CORES=8` in a fresh clone beside the locked files, with no build
folder, rebuilt synthesis to GDS, ran `signoff run signoff/ofdr_engine.toml`
in both modes (func, shift) at every corner with the lock compared and nothing
on the pending list, and then every project check with its planted failure:
18 of 18 steps passed (`build/signoff_steps/summary.txt`). The block is flat:
it has one level, so its own timing is the flat timing that the requirements
ask for across a hierarchy. See runs/r17_clean_checkout_final.rst.

Run r14 did the same, uninterrupted, for commit 49d7473 (run r13's design) and
passed 18 of 18 steps with run r13's figures. Runs r15 and r16 then changed
the flow at two causes, each found in a run: capture registers beside their
SRAM pins (setup +0.40 to +1.57 ns in run r17), and no global-route diodes on the clock
trunks (r15's one failure, a trunk wire 0.510 um from a strap), with the
diodes' names kept without gaps (r16's route crashed on a reused name).

RTL freeze is declared at commit 6c63402 (run r09). The RTL has not changed
since the scan and skid-register changes of run r04, and any later change
needs a reason from a report, a review or a failing test. The outline, from
runs r04 and r17:

| item | value |
|---|---|
| die polygon (um) | (0, 0) (0, 2115.40) (1903.86, 2115.40) (1903.86, 1375.01) (3173.10, 1375.01) (3173.10, 0) |
| bounding box | 3,173.10 x 2,115.40 um = 6,712,376 um2 (the specification's limit is 6,712,400 um2) |
| die area (notched) | 5,772,643 um2 |
| notched core | 5,553,792 um2 |
| utilization | 45.1% at the floorplan (r04), 47.9% routed (r17), logic, taps and macros over the notched core |

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock at ss_100C_1v60 | 85 MHz, WNS >= 0 | +1.57 ns setup, extracted, signoff (func; +19.06 ns in shift) | r17 at 1c77070 |
| hold at ff_n40C_1v95 | >= 0 | +0.070 ns, extracted, signoff (+0.31 ns at ss_100C_1v60) | r17 |
| global-route overflow | 0 | 0 (14.75% of resources) | r17 |
| detailed route | 0 faults | 0 (signoff `routing`); trunk pass 0 faults | r17 |
| antenna | 0 | 0 (signoff `antenna`); sink diodes on the trunks, none added by the trunk pass | r17 |
| DRC / LVS | clean | 0 markers / clean (SRAMs as black boxes) | r17 |
| setup / hold uncertainty | 0.35 / 0.05 ns | applied | flow/constraints |
| cell derate (long-life) | 5% OCV x 4% end of life | 1.092 / 0.95 | flow/grade |
| SRAM late derate | typical-only model | 1.984 (ss/tt 1.816 x 1.092) | flow/grade |
| max transition data / clock | 1.0 / 0.5 ns | signoff `electrical` and `clocks` pass (clock slew 100.3 ps at tt, limit 150); clock slew worst 0.371 ns at ss (`make clock-slew`) | r17 |
| clock trunks on met4/met5, double width | no exceptions | 139 trunk nets, all on met4/met5 at 2x width, no shape of 11,031 closer to a strap than the rule; 817 leaf nets on met1 to met4 (`make clock-trunks`) | r17 |
| clock skew (core, slow corner) | balanced with SRAM pins | 0.42 ns (signoff figure) | r17 |
| input delay, samples | 6.4 ns | set | flow/constraints |
| output delay, spectrum | 5.9 ns | set | flow/constraints |
| ring I/O delay | 22.5 ns | set | flow/constraints |
| starting utilization | 45% | 45.1% at the floorplan | r04 |
| outline | 1.5:1, notch 40% x 35% | 3,173.10 x 2,115.40 um, notch 1,269.2 x 740.4 um | r04, r17 |
| lanes | 3 to 5, nearest 40,000 cells | 3 (66,726 cells synthesized; planned size corrected) | r01, r17 |
| window cycles / passes | <= 4,112 | 90,156 / 22 = 4,098 | bench |
| passes x lanes | 64 to 66 | 66 | bench |
| macro area | >= 2,091,000 um2 | 2,091,717 um2 | r17 |
| static IR drop | 3% per rail | 0.29% (feed points where the chip's met5 straps cross the edges, 4 mW per SRAM) | r17 |
| power (tt_025C_1v80, workload) | reported | 115.5 mW | r17 |
| scan | full scan, 8 chains, no mixed clocks | 8 chains shift on the final netlist (`make scan-sim`) | r17 |
| four-state after reset | no unknown control output | passes on the synthesized and the final netlist | r17 |
| bench | 12 runs, all pass | 12 pass | r17 (signoff `bench`) |
| coverage | 90% lines and branches | 100% lines, 99.0% branches | r17 (signoff `coverage`), in CI |
| mutants | 26 of 30, 14 of 20 control | 28 of 30, 20 of 20 (the two survivors are listed below) | r17 (signoff `mutants`) |
| lane clock gating | idle lanes gated | enables checked in basic and workload on the RTL (`make lane-gating`) and on the final netlist at zero delay (`make lane-gating-netlist`); the stuck enable fails both | RTL r17; netlist on run r13's database, in `make signoff` from the release run on |
| hand-off views | GDS, LEF, netlists, Liberty and SPEF per corner, SDC per mode | written by `make handoff`, abstract checked with antenna figures on all 95 signal pins (and OpenROAD's antenna checker at one pin), one SDC per mode and corner with typed derates, each timed against the project's constraints within 1 ps at ss, tt and ff, every view read back into OpenROAD | antenna figures r18; SDC timing r19 on r18's database |
| sign-off, both modes | SIGNOFF PASS | SIGNOFF PASS (29 passed, lock included; frozen, rebuilt, levels, faults and record not applicable) | r17 at 1c77070 |
| release | nothing open | SIGNOFF PASS with `--release` (30 passed) on run r13's database, release 1.0; not run at 1c77070 | r13, commit e292892 |

Every timing figure that rests on the SRAM models is an estimate, because the
kit's SRAM Liberty is typical only. Setup slack is +1.57 ns, above run 9's
+1.38 ns. Runs 12 to 14 had +0.40 ns: global placement had pulled sweep buffer
bank 3's capture registers up to 570 um from their SRAM pins, and the
half-cycle read crossed 16 repeaters. The flow now moves each register that
is the one load of an SRAM output beside the pin (run r15), and the worst path
is the `spec_ready` input, inside its port budget.

CI (`.ci/run` with an empty HOME) passed at commit f665950, whose CI inputs
equal 1c77070's except the global-route step, which CI does not reach:
5 of 5 steps in 27 minutes at 6 jobs.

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

## Release 1.1

Release 1.1 is the design of run r17 (commit 1c77070: setup +1.57 ns at
ss_100C_1v60, hold +0.070 ns at ff_n40C_1v95, clock skew 0.42 ns), with three
gaps of the hand-off closed. The RTL and the flow up to the final database are
unchanged from 1c77070, so the release database must carry run r17's figures.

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

The release run, a clean checkout of the release commit with `make signoff
NUM_CORES=8` and `signoff run signoff/ofdr_engine.toml --release` on its
database, is recorded in runs/runs.rst once made.

## Release 1.0

Release 1.0 is commit 71c0aae (the design of e292892 with run r13's `runs/signoff.csv`), with the database of run r13.
`signoff run signoff/ofdr_engine.toml --release` on that database, run from
the project's workspace, gave SIGNOFF PASS with 30 checks passed, the lock and
the recorded figures among them, and nothing open (frozen, rebuilt, levels
and faults not applicable). A first release run failed `record`, because
`runs/signoff.csv` still held run r09's figures (setup 1.38 against 0.40 ns);
it passed once run r13's record was committed.

Closed in that release: the antenna faults of the clock trunks, the trunk
spacing to the supply straps, the typical-corner clock slew, the SRAM output
capacitance, the bench's reach into the design, and the lane clock-gating
check with its planted failure.

The flow changes after it (capture registers at the SRAM pins, no
global-route diodes on the trunks) are signed off by run r17 but not
released: no `--release` run was made at 1c77070, so the committed
`runs/signoff.csv`, written by run r17's `--record`, has not been compared by
a release run.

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
