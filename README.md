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

The picture is the routed block of run r26, before the repair stage and fill:
SRAMs grey, channels with soft blockages orange, lanes blue, chirp generator
green, pre- and post-chirp purple, gauge unit orange, ingress and ring teal.
`runs/placed.png` is the placed block of run r04.

## Status

The head of the repository builds the database of run r26 (flow inputs of
commit 70bc7bf).
Release 1.2 (commit 55fdd36, run r23, below) is the last release; the head
changes the flow's SRAM views, its clock-tree stage and the orientation of
the three west tables, and adds checks. Run r26 ran `make signoff
NUM_CORES=8` in a fresh clone of 70bc7bf beside the locked files, with no
build folder. `signoff run signoff/ofdr_engine.toml` gave **SIGNOFF PASS**
(29 passed) in both modes at every corner, with the lock compared and the
power goal among its goals (85.6 mW). All 29 steps of `make signoff` passed
with their planted failures, and the command exited 0. `signoff run
--release` on the same database in its checkout gave SIGNOFF PASS (30
passed, record 20 of 20). The integration notes give release 1.2's figures
(run r23). See runs/r26_table_orientation.rst and
runs/r24_limit_fixes.rst.

- SRAM address and write-mask inputs: `make sram-pin-slew` holds `addr0`,
  `wmask0` and `addr1` of all nine SRAMs to the view's default 0.5 ns at
  every corner and mode, and passes: worst 0.444 ns at ss_100C_1v60
  (`g_copy[1]` `addr0[4]`), 0.271 ns at tt_025C_1v80. The flow works to
  0.5 ns on these pins (its copy of the views), and the window table and
  both chirp tables stand in R180, so that their address and control pins
  face the logic and not the core margin, where run r24's antenna diodes
  stood 160 to 190 um beyond two such pins (0.725 and 0.616 ns). The
  floorplan check holds every macro's address pins to open core.
- The sign-off command holds these pins to the constraints' 1.0 ns data
  limit only (its `[[timing.macro_pin]]` entry takes a name and a reason, and
  an SDC's `set_max_transition` names no pin), so their 0.5 ns rests on the
  project's check alone, and is not signed off by the command. That is the
  `tool:` row of `signoff/pending`; `signoff help timing`, read again at
  run r26, still gives the entry no limit.
- Clock slew: `make clock-slew` passes at every corner and mode, worst
  0.432 ns at ss_100C_1v60. The clock-tree stage splits a trunk net with
  more than 12 stages whose slow-corner estimate reaches 0.35 ns over a
  second buffer of its cell (six nets in r26).

At release 1.2 (run r23), sign-off `power` on the bench's `workload` run gave
85.3 mW at tt_025C_1v80 against release 1.1's 115.5 mW and the goal of 98.0 mW, which
`signoff/ofdr_engine.toml` holds as a `[[goal]]` on `power_mw`. The cells
other than the SRAMs' fixed 4 mW each went from 79.5 to 49.3 mW:

| class | release 1.1 (r18), mW | release 1.2 (r23), mW |
|---|---|---|
| flip-flops | 23.80 | 13.45 |
| clock tree (by name) | 17.13 | 9.58 |
| logic | 20.72 | 20.31 |
| SRAMs (Liberty) | 17.68 | 5.65 |
| hold delay cells | 0.14 | 0.28 |
| clock gates | 0.03 | 0.08 |

`make power-table` prints these tables by class and by unit from sign-off's
`power/instances.tsv`; the clock-tree row counts cells by name and leaves the
tree builder's delay buffers inside units (0.74 mW) under logic, as the
table's progress lines state.

The outline is release 1.1's. RTL freeze of release 1.1 was reopened for the
gating, with each change named against a line of release 1.1's power table
(run r20, runs/r20_power_baseline.rst):

| item | value |
|---|---|
| die polygon (um) | (0, 0) (0, 2115.40) (1903.86, 2115.40) (1903.86, 1375.01) (3173.10, 1375.01) (3173.10, 0), release 1.1's, held by `FLOORPLAN_DIE_HEIGHT` |
| bounding box | 3,173.10 x 2,115.40 um = 6,712,376 um2 (the specification's limit is 6,712,400 um2) |
| notched core | 5,553,792 um2 |
| utilization | 44.8% at the floorplan, 47.7% routed (r26, as in r23), against 45.1% and 47.9% in release 1.1 |

| target | specification | measured | run, commit |
|---|---|---|---|
| power (tt_025C_1v80, workload) | goal 98.0 mW | 85.6 mW (85.3 mW in r23) | r26 |
| core clock at ss_100C_1v60 | 85 MHz, WNS >= 0 | +1.26 ns setup, extracted, signoff (func; +17.56 ns in shift; r24 +1.34 ns) | r26 |
| hold at ff_n40C_1v95 | >= 0 | +0.075 ns, extracted, signoff (+0.43 ns at ss_100C_1v60; r24 +0.081 ns, r23 +0.089 ns) | r26 |
| global-route overflow | 0 | 0 (14.78% of resources) | r26 |
| detailed route | 0 faults | 0 (signoff `routing`); main pass 0 faults | r26 |
| antenna | 0 | 0 (signoff `antenna`) | r26 |
| DRC / LVS | clean | 0 markers / clean (SRAMs as black boxes) | r26 |
| setup / hold uncertainty | 0.35 / 0.05 ns | applied | flow/constraints |
| cell derate (long-life) | 5% OCV x 4% end of life | 1.092 / 0.95 | flow/grade |
| SRAM late derate | typical-only model | 1.984 (ss/tt 1.816 x 1.092) | flow/grade |
| max transition data / clock | 1.0 / 0.5 ns | signoff `electrical` and `clocks` pass (clock slew 107.0 ps at tt, limit 150); `make clock-slew` passes at every corner and mode, worst 0.432 ns at ss_100C_1v60 (r24: 0.483 ns, r23: 0.556 ns) | r26 |
| SRAM `addr0`, `wmask0`, `addr1` | 0.5 ns (the view's default; the view's 0.04 ns is met by no cell) | `make sram-pin-slew` passes at every corner and mode: worst 0.444 ns at ss_100C_1v60, 0.271 ns at tt_025C_1v80 (r24: 0.725 ns at ss); sign-off holds these pins to 1.0 ns only, so the 0.5 ns is not signed off by the command (`tool:` row) | r26 |
| port registers near the mean clock arrival | 0.5 ns in func (with macros) | 0.106 ns at ss_100C_1v60 in func (the 35 `spec_` registers); 0.675 ns in shift against 1.5 ns (signoff `clocks`) | r26 |
| clock trunks on met4/met5, double width | no exceptions | 173 trunk nets on met4/met5 at 2x width, 812 leaf nets on the signal layers (clock-tree stage); no shape of 11,750 closer to a strap than the rule (`make clock-trunks`) | r26 |
| clock skew (core, slow corner) | reported | 1.34 ns (signoff figure; 1.31 ns in r24, 1.06 ns in r23, 0.42 ns in release 1.1, the gated subtrees arrive later) | r26 |
| input delay, samples / output delay, spectrum / ring I/O | 6.4 / 5.9 / 22.5 ns | set | flow/constraints |
| outline | 1.5:1, notch 40% x 35% | release 1.1's 3,173.10 x 2,115.40 um, notch 1,269.2 x 740.4 um | floorplan check |
| lanes | 3 to 5 | 3 | bench |
| window cycles / passes | <= 4,112 | 90,156 / 22 = 4,098 | bench |
| passes x lanes | 64 to 66 | 66 | bench |
| logic cells | about 40,000 (the requirements' estimate; the specification's limit is 80,000) | 63,961 synthesized (`synth_cells` in runs/signoff.csv), 71,979 placed | r26 |
| macro area | >= 2,091,000 um2 | 2,091,717 um2 | r26 |
| static IR drop | 3% per rail | 0.20% | r26 |
| scan | full scan, 8 chains | 8 chains shift on the final netlist (`make scan-sim`), every gate held open by `scan_en` | r26 |
| four-state after reset | no unknown control output | passes on the synthesized and the final netlist | r26 |
| bench | 12 runs, all pass | 12 pass, RTL and both netlists | r26 (signoff `bench`, `gatesim`) |
| coverage | 90% lines and branches | 100% lines, 99.0% branches | r26 |
| mutants | 26 of 30, 14 of 20 control | 26 of 30, 20 of 20 (four survivors, listed below) | r26 |
| clock gating | idle lanes and units gated | lane gates (`make lane-gating`), ten unit gates and seven SRAM gates (`make unit-gating`, open fraction, selected-only SRAM edges, clock phase) on the RTL and the final netlist, each with its stuck-enable plant | r26 |
| hand-off views | GDS, LEF, netlists, Liberty and SPEF per corner, SDC per mode and corner | `make handoff` with its checks | r26 |
| sign-off, both modes | SIGNOFF PASS | SIGNOFF PASS (29 passed, lock and power goal included; frozen, rebuilt, levels, faults and record not applicable); `make signoff` 29 of 29 steps | r26 at 70bc7bf |
| release | nothing open | SIGNOFF PASS with `--release` (30 passed, record 20 of 20), on r26's database in its checkout (the command does not judge the `tool:` row of `signoff/pending`, which stays open); at release 1.2, the same on r23's | r26 at 70bc7bf |

Every timing figure that rests on the SRAM models is an estimate, because the
kit's SRAM Liberty is typical only, and so is the SRAMs' power.

CI (`.ci/run` with an empty HOME, in a fresh clone) passed at 70bc7bf, the
commit that run r26 built: 8 of 8 steps in 37 minutes at 4 jobs (and at
73bbd99 and b1b7fef before it, and at the release commit 55fdd36).
The records commits after it change only documents, run records,
`runs/signoff.csv`, `runs/routed.png` and `signoff/pending`; CI passed again
at 3097dec, the records of run r26 (8 of 8 steps in 35 minutes).

### Open and known weaknesses

- The sign-off command cannot hold the SRAM address and mask pins to
  0.5 ns (the `tool:` row of `signoff/pending`), so that limit rests on the
  project's check, `make sram-pin-slew`. Its worst pin keeps 0.056 ns to the
  limit at ss_100C_1v60 (a 456 um net with 66 antenna diodes). Its planted
  case lowers the limit; it plants no slow pin.
- Hold at ff_n40C_1v95 is +0.075 ns (r24: +0.081 ns, r23: +0.089 ns), and setup at
  ss_100C_1v60 +1.26 ns (r24: +1.34 ns); the repair stage repairs hold to a
  margin of 0.05 ns on the extracted database, so that margin is all the flow
  keeps.
- Four mutants survive the sign-off command's mutant check (26 of 30 caught,
  the bar is 26). The engine_ctrl compare is proved equivalent by `make
  mutant-proof`. The lane clock-gate enable stuck at 1 and a sweep-buffer SRAM
  gate enable stuck at 1 change no output; `make lane-gating` and `make
  unit-gating` catch them. The post-chirp gate fed the inverted clock passes
  the bench, because the post-chirp then works half a cycle early; `make
  unit-gating` fails it on the clock phase, and `make unit-gating-phase-bad`
  plants it.
- The gate monitors' netlist runs use cell models written from Liberty. With
  the kit's functional models the gated SRAMs sampled their inputs after a
  flip-flop had changed them (a zero-delay race of those models, run r21);
  sign-off's `gatesim`, with its own models, passed on both netlists.
- The comment in `flow/hooks/trunk_route.tcl` and the message of ab81710 give
  0.25 um for the via pad beside the window table's `din0[14]` pin in run
  r21; that is the gap to the pad widened by the trunk rule's extra spacing,
  and the pad stood 0.55 um from the pin, under the rule's 0.6 um.
- The flow's power recovery by downsizing was not applied; the gating met the
  goal without it.
- The antenna figures of the abstract cover whole nets, and only OpenROAD's
  checker was run against them, on one pin. The SDC timing check of the
  hand-off compares worst slacks per clock and per SRAM, not every path.
- The slow_core bench run uses a 29.3 ns core period to show an early
  acknowledge that the synchronizer hides at 85 MHz.
- `make -n signoff` is no dry run: the recipe runs `scripts/signoff_all.sh`,
  which starts the sign-off command itself.

## Release 1.2

Release 1.2 is commit 55fdd36 with the database of run r23. Changes since
release 1.1, each against a line of release 1.1's power table:

- The gauge unit's FFT store and butterfly (1,617 flip-flops, 6.3 mW of clock
  power and 0.03 mW of logic) on a gate open while the unit holds a bank, and
  its control (235 flip-flops) on a gate open on the bank hand-over, while
  busy and for the release pulse. The window table's registers and every SRAM
  capture register stay on the free clock.
- The three wide pending registers and the committed set of the
  configuration registers (172 flip-flops) on gates of their own write
  enables, as plain flip-flops. The counters, CTRL and the read stage stay on
  the free clock.
- The post-chirp (301 flip-flops) on a gate open from pass start to its last
  write, and each lane's drain register (96 flip-flops) on a gate open on its
  load or shift, as plain flip-flops.
- The four sweep-buffer SRAMs (selected on 24% of the workload's cycles), the
  two range-buffer SRAMs and the window table (each under 0.2%) clocked
  through a gate opened by their chip select. The chirp tables stay on the
  free clock (selected on 93%).
- The unit gates are sdlclkp_2 and the SRAM gates sdlclkp_1 cells, kept from
  resizing by the flow's dont-use list (the lanes' gates stay sdlclkp_4 under
  their own monitor), with `make unit-gating` and its planted failures on the
  RTL and the final netlist.
- The floorplan takes release 1.1's die height as given, and the floorplan
  check fails another outline.
- The trunk pass keeps the trunks 0.6 um clear of the macros' signal pins on
  met4, and the repair stage routes again any net that the router's last
  report names (run r21).
- Each scan chain starts and ends on an ungated flip-flop.

The release runs are in runs/r21_release_1_2.rst. Open at release 1.2: the
clock slew of two trunk nets at ss_100C_1v60 (see Status), so release 1.2 is
not closed. To build it, run `make signoff NUM_CORES=8` in a clean checkout of
55fdd36; the database is `build/flow/results/sky130hd/ofdr_engine/base/6_final.odb`
and the views are in `build/handoff`.

## Release 1.1

Release 1.1 is commit a046329 with the database of run r18 (setup +1.57 ns at
ss_100C_1v60, hold +0.070 ns at ff_n40C_1v95, power 115.5 mW): the design of
run r17 with antenna figures on the abstract's pins, typed derates and one
hand-off SDC per mode and corner, and lane gating checked on the final
netlist. To build it, check out a046329 and run `make signoff NUM_CORES=8`;
runs/r18_release_1_1.rst records its runs.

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
`signoff run --only lock,design,bench,coverage,mutants`, the unit and SRAM
gate monitors on the RTL with their planted failures, the flow through
global placement with the floorplan check and its planted failure, and
`signoff run --early` on the placed database. `make route` and `make final`
continue the flow; results go to `build/` (a link to a cache folder is fine).
`make signoff` builds the final database, runs `signoff run
signoff/ofdr_engine.toml --record` (which renews `runs/signoff.csv`), then the
project's own checks, each with its planted failure: the four-state
simulations, the scan shift simulation of all 8 chains, the clock-trunk
listing with the spacing to the supply straps, the clock slew at every corner
and mode, the slew at every SRAM address and write-mask input at every corner
and mode (`make sram-pin-slew`), utilization over the notched core, the lane clock-gating bench on
the RTL and on the final netlist (`make lane-gating`, `make
lane-gating-netlist`), the unit and SRAM clock-gate monitors on both (`make
unit-gating`, `make unit-gating-netlist`, with the stuck-enable and
inverted-clock plants), the equivalence proof of a surviving mutant (`make
mutant-proof`) and the power table by class and unit (`make power-table`). It
ends with the hand-off views in `build/handoff` and a summary in
`build/signoff_steps/summary.txt`, and fails if any step fails. Pin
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
