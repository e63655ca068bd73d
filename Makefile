# ofdr_engine build

ifeq ($(strip $(FLOW_HOME)),)
$(error FLOW_HOME is not set: point it at OpenROAD-flow-scripts' flow folder)
endif

SHELL := /usr/bin/env bash
.SHELLFLAGS := -o pipefail -ec

FLOW_DIR ?= build/flow
INPUTS = $(FLOW_DIR)/inputs
PLAN = $(FLOW_DIR)/plan
RESULTS = $(FLOW_DIR)/results/sky130hd/ofdr_engine/base
LOGS = $(FLOW_DIR)/logs/sky130hd/ofdr_engine/base
NUM_CORES ?= 6
PYTHON ?= python3
export TMPDIR = /tmp

RTL_FILES ?= $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' design.json)
SDC ?= flow/constraints/ofdr_engine.sdc
STAGES = common synth floorplan place cts route eco final
SOURCES = design.json $(RTL_FILES) $(SDC) flow/config.mk flow/stages.mk \
  flow/floorplan/make_floorplan.py $(wildcard flow/hooks/*.tcl) $(wildcard flow/hooks/*.py) \
  $(wildcard flow/constraints/*.sdc) $(wildcard flow/grade/*.tcl)

# The flow reruns a stage when an input is newer than its result, so inputs
# are copied only when their content changes.
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile -f $(CURDIR)/$(INPUTS)/flow/stages.mk \
  DESIGN_CONFIG=$(CURDIR)/$(INPUTS)/flow/config.mk WORK_HOME=$(CURDIR)/$(FLOW_DIR) \
  PLAN_DIR=$(CURDIR)/$(PLAN) NUM_CORES=$(NUM_CORES) RTL_FILES="$(RTL_FILES)" \
  SDC_FILE=$(CURDIR)/$(INPUTS)/ofdr_engine.sdc

.PHONY: ci views inputs synth plan floorplan place cts route final ci-place check-floorplan image \
  check-floorplan-bad scan-sim scan-sim-bad

# run-time copies of the SRAM views
views:
	$(PYTHON) flow/scripts/copy_sram_views.py --output build/views
	$(PYTHON) flow/scripts/copy_sram_lef.py --output build/views

inputs: views
	@mkdir -p $(INPUTS)/stage $(PLAN)
	@for file in $(SOURCES) build/views/*; do \
	  mkdir -p $(INPUTS)/$$(dirname $$file); \
	  cmp -s $$file $(INPUTS)/$$file || { cp $$file $(INPUTS)/$$file; echo "input changed: $$file"; }; \
	done
	@# split the settings by stage, so that a change reruns only its own stage on
	@for stage in $(STAGES); do \
	  awk -v stage="$$stage" 'BEGIN {keep = (stage == "common")} /^# stage: /{keep = ($$3 == stage)} keep' flow/config.mk > $(INPUTS)/stage/$$stage.new; \
	  test -s $(INPUTS)/stage/$$stage.new || { echo "flow/config.mk has no '# stage: $$stage' section"; exit 1; }; \
	  cmp -s $(INPUTS)/stage/$$stage.new $(INPUTS)/stage/$$stage.mk || mv $(INPUTS)/stage/$$stage.new $(INPUTS)/stage/$$stage.mk; \
	  rm -f $(INPUTS)/stage/$$stage.new; \
	done
	@# keep the source list, so that a file leaving it reruns synthesis
	@echo "$(RTL_FILES)" > $(INPUTS)/stage/sources.new
	@cmp -s $(INPUTS)/stage/sources.new $(INPUTS)/stage/sources.txt || mv $(INPUTS)/stage/sources.new $(INPUTS)/stage/sources.txt
	@rm -f $(INPUTS)/stage/sources.new
	@# read the constraints from their copy, beside the grade they source
	@echo "source $(CURDIR)/$(INPUTS)/$(SDC)" > $(INPUTS)/ofdr_engine.sdc.new
	@cmp -s $(INPUTS)/ofdr_engine.sdc.new $(INPUTS)/ofdr_engine.sdc || mv $(INPUTS)/ofdr_engine.sdc.new $(INPUTS)/ofdr_engine.sdc
	@rm -f $(INPUTS)/ofdr_engine.sdc.new

synth: inputs
	$(ORFS) synth

# floorplan plan from the synthesized cell area
plan: synth
	@$(MAKE) --no-print-directory $(PLAN)/plan.stamp

$(PLAN)/plan.stamp: $(RESULTS)/1_synth.odb $(INPUTS)/flow/floorplan/make_floorplan.py \
  $(INPUTS)/stage/common.mk $(INPUTS)/stage/floorplan.mk
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/$(INPUTS)/flow/floorplan/make_floorplan.py RUN_LOG_NAME_STEM=2_0_plan
	touch $@

floorplan: plan
	$(ORFS) floorplan

place: floorplan
	$(ORFS) place

cts: place
	$(ORFS) cts

route: cts
	$(ORFS) route

final: route
	$(ORFS) finish

# continuous integration: the README's test command
ci:
	scripts/ci.sh

# the flow through global placement, then its checks
ci-place: floorplan
	$(ORFS) $(CURDIR)/$(RESULTS)/3_3_place_gp.odb
	$(MAKE) --no-print-directory check-floorplan

check-floorplan:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.py RUN_LOG_NAME_STEM=3_3_check_floorplan \
	  CHECK_ODB=$(CURDIR)/$(RESULTS)/3_3_place_gp.odb

# the check must fail on the deliberately bad floorplan, for the planted faults
BAD_FLOORPLAN = tests/cases/floorplan_bad
BAD_FAULTS = 'FAIL setting signal layers' 'FAIL outline notch' 'FAIL macro u_window_table read pins face the logic' \
  'FAIL macro u_chirp_table address pins face the logic' 'FAIL pin sides: 1 misplaced: smp_clk on west' \
  'FAIL supply VPWR'

check-floorplan-bad: views
	@mkdir -p $(FLOW_DIR)
	@! openroad -no_init -no_splash -exit -python scripts/check_floorplan.py \
	  --settings $(BAD_FLOORPLAN)/settings.mk --def $(BAD_FLOORPLAN)/floorplan.def \
	  --lef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
	  --lef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
	  --lef build/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef > $(FLOW_DIR)/check_floorplan_bad.log 2>&1
	@cat $(FLOW_DIR)/check_floorplan_bad.log
	@for fault in $(BAD_FAULTS); do \
	  grep -q "^$$fault" $(FLOW_DIR)/check_floorplan_bad.log || { echo "check_floorplan missed: $$fault"; exit 1; }; \
	done
	@echo "check_floorplan failed the bad floorplan on every planted fault"

# scan shift through every chain, on the netlist of a placed or later database
SCAN_STAGE ?= 3_3_place_gp
SCAN_SIM = $(PYTHON) scripts/scan_shift_sim.py --odb $(RESULTS)/$(SCAN_STAGE).odb --jobs $(NUM_CORES)

scan-sim:
	$(SCAN_SIM) --out $(FLOW_DIR)/scan_sim

# the simulation must fail the one chain whose scan input skips a flop
scan-sim-bad:
	@mkdir -p $(FLOW_DIR)
	@! $(SCAN_SIM) --out $(FLOW_DIR)/scan_sim_bad --skip-one > $(FLOW_DIR)/scan_sim_bad.log 2>&1
	@cat $(FLOW_DIR)/scan_sim_bad.log
	@test "$$(grep -c '^FAIL chain' $(FLOW_DIR)/scan_sim_bad.log)" = 1 || \
	  { echo "scan-sim-bad: expected exactly one failing chain"; exit 1; }
	@grep '^FAIL chain' $(FLOW_DIR)/scan_sim_bad.log | \
	  awk '{ if ($$7 + 1 != $$10) { print "scan-sim-bad: the chain did not come out one flop short"; exit 1 } }'
	@echo "scan shift simulation failed the chain with the skipped flop"

.PHONY: clock-trunks clock-trunks-bad clock-slew clock-slew-bad sram-pin-slew sram-pin-slew-bad

# clock trunk rule on the routed database (CLOCK_TRUNKS_ARGS=--guides reads a
# globally routed one)
CLOCK_ODB ?= $(RESULTS)/6_final.odb
CLOCK_TRUNKS = openroad -no_init -no_splash -threads 1 -exit -python scripts/clock_trunks.py
KIT_LEFS = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
  $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef

clock-trunks:
	$(CLOCK_TRUNKS) --odb $(CLOCK_ODB) $(CLOCK_TRUNKS_ARGS)

# The check must fail on a copy of the final DEF whose root trunk has lost
# its wide rule, so that its wires read back at the minimum width, and whose
# met4 straps are widened from 1.6 to 6.0 um, into the trunks' spacing.
BAD_TRUNK = clknet_0_core_clk_regs
clock-trunks-bad: views
	@mkdir -p $(FLOW_DIR)
	awk -v net='$(BAD_TRUNK)' '$$1 == "-" && $$2 == net {inside = 1} \
	  inside {gsub(/\+ NONDEFAULTRULE [^ ]+/, "")} inside && /;[ ]*$$/ {inside = 0} \
	  /^SPECIALNETS/ {special = 1} /^END SPECIALNETS/ {special = 0} \
	  special {sub(/met4 1600 \+ SHAPE STRIPE/, "met4 6000 + SHAPE STRIPE")} {print}' \
	  $(RESULTS)/6_final.def > $(FLOW_DIR)/clock_trunks_bad.def
	@! $(CLOCK_TRUNKS) --def $(FLOW_DIR)/clock_trunks_bad.def $(addprefix --lef ,$(KIT_LEFS) $(wildcard build/views/*.lef)) \
	  > $(FLOW_DIR)/clock_trunks_bad.log 2>&1
	@cat $(FLOW_DIR)/clock_trunks_bad.log
	@grep -q '^FAIL trunk rule' $(FLOW_DIR)/clock_trunks_bad.log
	@grep -q '^clock_trunks: $(BAD_TRUNK): .* um wire on met' $(FLOW_DIR)/clock_trunks_bad.log || \
	  { echo "clock-trunks-bad: the narrowed wires of $(BAD_TRUNK) were not found"; exit 1; }
	@grep -q '^FAIL strap spacing' $(FLOW_DIR)/clock_trunks_bad.log || \
	  { echo "clock-trunks-bad: the widened met4 straps were not found"; exit 1; }
	@echo "clock trunk check failed the narrowed trunk $(BAD_TRUNK) and the widened straps"

# slew at every clock-tree pin, and at every SRAM address and write-mask
# input, at each corner and mode, on extracted parasitics
CLOCK_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
CLOCK_MODES = func shift
CLOCK_SLEW_DIR = $(FLOW_DIR)/clock_slew
SRAM_PIN_SLEW_DIR = $(FLOW_DIR)/sram_pin_slew
PIN_SLEW = PIN_SLEW_ODB=$(CLOCK_ODB) PIN_SLEW_VIEWS=build/views \
  openroad -no_init -no_splash -threads $(NUM_CORES) -exit scripts/pin_slew.tcl

# $(1): pin set, $(2): folder, $(3): the script's message prefix
define pin_slew_all
	@mkdir -p $(2)
	@rm -f $(2)/*.spef
	@status=0; \
	for corner in $(CLOCK_CORNERS); do for mode in $(CLOCK_MODES); do \
	  PIN_SLEW_SET=$(1) PIN_SLEW_CORNER=$$corner PIN_SLEW_MODE=$$mode PIN_SLEW_SPEF=$(2)/$$corner.spef \
	  PIN_SLEW_REPORT=$(2)/$$corner-$$mode.txt $(PIN_SLEW) > $(2)/$$corner-$$mode.log 2>&1 \
	    || status=1; \
	  grep '^$(3):' $(2)/$$corner-$$mode.log; \
	done; done; exit $$status
endef

clock-slew: views
	$(call pin_slew_all,clock_tree,$(CLOCK_SLEW_DIR),clock_slew)

# the SRAM view's default limit of 0.5 ns, which the flow repairs to, held at
# the address and mask pins that the view itself limits to 0.04 ns
sram-pin-slew: views
	$(call pin_slew_all,sram_inputs,$(SRAM_PIN_SLEW_DIR),sram_pin_slew)

# Each check must fail at the slow corner under a limit below the worst slew
# measured there. $(1): pin set, $(2): folder, $(3): the script's message
# prefix, $(4): limit, $(5): what the failure line counts
define pin_slew_bad
	@mkdir -p $(2)
	@! PIN_SLEW_SET=$(1) PIN_SLEW_CORNER=ss_100C_1v60 PIN_SLEW_MODE=func PIN_SLEW_LIMIT=$(4) \
	  PIN_SLEW_SPEF=$(2)/ss_100C_1v60.spef $(PIN_SLEW) > $(2)/bad.log 2>&1
	@grep '^$(3):' $(2)/bad.log | tail -5
	@grep -q '^$(3): FAIL ss_100C_1v60 func: [0-9]* $(5) over $(4) ns' $(2)/bad.log
	@echo "$(3): the check failed the slow corner under a $(4) ns limit"
endef

clock-slew-bad: views
	$(call pin_slew_bad,clock_tree,$(CLOCK_SLEW_DIR),clock_slew,0.1,clock-tree pins)

sram-pin-slew-bad: views
	$(call pin_slew_bad,sram_inputs,$(SRAM_PIN_SLEW_DIR),sram_pin_slew,0.05,SRAM address and mask pins)

# utilization over the notched core of the final database
UTILIZATION = openroad -no_init -no_splash -threads 1 -exit -python scripts/utilization.py
.PHONY: utilization utilization-bad
utilization:
	$(UTILIZATION) --odb $(CLOCK_ODB)

# the check must fail on the bad floorplan, whose outline has no notch
utilization-bad: views
	@mkdir -p $(FLOW_DIR)
	@! $(UTILIZATION) --def $(BAD_FLOORPLAN)/floorplan.def $(addprefix --lef ,$(KIT_LEFS)) \
	  --lef build/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef > $(FLOW_DIR)/utilization_bad.log 2>&1
	@cat $(FLOW_DIR)/utilization_bad.log
	@grep -q '^FAIL notched core' $(FLOW_DIR)/utilization_bad.log
	@echo "utilization check failed the outline without a notch"

# picture of a stage's database, drawn from its DEF
IMAGE_STAGE ?= 3_3_place_gp
IMAGE_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
image:
	ODB_FILE=$(CURDIR)/$(RESULTS)/$(IMAGE_STAGE).odb DEF_FILE=$(CURDIR)/$(RESULTS)/$(IMAGE_STAGE).def \
	  openroad -no_init -no_splash -exit $(FLOW_HOME)/scripts/write_def.tcl
	$(IMAGE_PYTHON) flow/scripts/layout_image.py $(RESULTS)/$(IMAGE_STAGE).def $(FLOW_DIR)/$(IMAGE_STAGE).png \
	  $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
	  $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef build/views/*.lef

include flow/handoff.mk

# ---------------------------------------------------------------------------
# Mutant proofs

# The sequencer's SETUP compare with state[1] taken as 0 must match the RTL at
# every output in every cycle from reset. The bad target plants state[0] taken
# as 0 and passes only when that proof fails with a counterexample.
MUTANT_PROOF_DIR ?= build/mut_proof
MUTANT_PROOF = TMPDIR=/tmp python3 tests/formal/engine_ctrl_mutant.py

# lane clock gating: the bench with the clock-gate monitor bound
.PHONY: lane-gating lane-gating-bad
lane-gating:
	scripts/lane_gating_sim.sh

# the check must fail on a copy of the RTL whose lane clock enable is stuck at 1
lane-gating-bad:
	@rm -rf build/lane_gating_bad && mkdir -p build/lane_gating_bad
	cp -r rtl build/lane_gating_bad/rtl
	sed -i 's/\.enable      (enable),/.enable      (1'"'"'b1),/' build/lane_gating_bad/rtl/lane.sv
	@! cmp -s rtl/lane.sv build/lane_gating_bad/rtl/lane.sv || { echo "lane-gating-bad: the enable was not planted"; exit 1; }
	@! LANE_GATING_DIR=build/lane_gating_bad LANE_GATING_RTL=build/lane_gating_bad/rtl scripts/lane_gating_sim.sh \
	  > build/lane_gating_bad/check.log 2>&1
	@cat build/lane_gating_bad/check.log
	@grep -q 'FAIL lane [0-9] clock enable is 1 while the lane is idle' build/lane_gating_bad/check.log || \
	  { echo "lane-gating-bad: the stuck enable was not reported"; exit 1; }
	@echo "lane gating check failed the lane with its clock enable stuck at 1"

# the same monitor on the final netlist, at zero delay with the kit's cell models
.PHONY: lane-gating-netlist lane-gating-netlist-bad
LANE_GATING_NETLIST ?= $(RESULTS)/6_final.v
LANE_GATING_CELL = ^ *sky130_fd_sc_hd__sdlclkp_4 [^ ]*g_lane\[[0-9]+\]\.u_lane/u_gate/u_cell

lane-gating-netlist:
	@test -s $(LANE_GATING_NETLIST) || { echo "lane-gating-netlist: no netlist at $(LANE_GATING_NETLIST)"; exit 1; }
	LANE_GATING_DIR=build/lane_gating_netlist LANE_GATING_NETLIST=$(LANE_GATING_NETLIST) LANE_GATING_JOBS=$(NUM_CORES) \
	  scripts/lane_gating_sim.sh

# the check must fail on a copy of the netlist whose lane clock-gate cells have
# their enable pin tied to 1 (the basic run alone, which shows it)
lane-gating-netlist-bad:
	@test -s $(LANE_GATING_NETLIST) || { echo "lane-gating-netlist-bad: no netlist at $(LANE_GATING_NETLIST)"; exit 1; }
	@rm -rf build/lane_gating_netlist_bad && mkdir -p build/lane_gating_netlist_bad
	sed -E '\|$(LANE_GATING_CELL)| s/\.GATE\([^)]*\)/.GATE(1'"'"'b1)/' $(LANE_GATING_NETLIST) \
	  > build/lane_gating_netlist_bad/6_final.v
	@test "$$(grep -E '$(LANE_GATING_CELL)' build/lane_gating_netlist_bad/6_final.v | grep -c "\.GATE(1'b1)")" = \
	  "$$(grep -cE '$(LANE_GATING_CELL)' $(LANE_GATING_NETLIST))" || { echo "lane-gating-netlist-bad: the enables were not planted"; exit 1; }
	@! LANE_GATING_DIR=build/lane_gating_netlist_bad LANE_GATING_NETLIST=build/lane_gating_netlist_bad/6_final.v \
	  LANE_GATING_JOBS=$(NUM_CORES) LANE_GATING_RUNS=basic scripts/lane_gating_sim.sh > build/lane_gating_netlist_bad/check.log 2>&1
	@cat build/lane_gating_netlist_bad/check.log
	@grep -q 'FAIL lane [0-9] clock enable is 1 while the lane is idle' build/lane_gating_netlist_bad/check.log || \
	  { echo "lane-gating-netlist-bad: the stuck enable was not reported"; exit 1; }
	@echo "lane gating check failed the netlist with its lane clock enables tied to 1"

# unit clock gating: the bench with the sdlclkp_2 monitor bound
.PHONY: unit-gating unit-gating-bad unit-gating-phase-bad unit-gating-netlist unit-gating-netlist-bad
UNIT_GATE_TIE = \.(enable|GATE) *\(1'b1\)

unit-gating:
	UNIT_GATING_JOBS=$(NUM_CORES) scripts/unit_gating_sim.sh

# the check must fail on a copy of the RTL with every unit and SRAM gate's enable stuck at 1
unit-gating-bad:
	@rm -rf build/unit_gating_bad && mkdir -p build/unit_gating_bad
	cp -r rtl build/unit_gating_bad/rtl
	sed -i -E '/^ *unit_clock_gate /,/\);/ s/(\.enable *)\(.*\)(,?) *$$/\1(1'"'"'b1)\2/' build/unit_gating_bad/rtl/*.sv
	@instances=$$(cat build/unit_gating_bad/rtl/*.sv | grep -cE '^ *unit_clock_gate ' || true); \
	  test "$$instances" -gt 0 && test "$$(cat build/unit_gating_bad/rtl/*.sv | grep -cE "$(UNIT_GATE_TIE)" || true)" = "$$instances" || \
	  { echo "unit-gating-bad: the enables were not planted"; exit 1; }
	sed -i 's/\.GATE (!select_n),/.GATE (1'"'"'b1),/' build/unit_gating_bad/rtl/sram_clock_gate.sv
	@! cmp -s rtl/sram_clock_gate.sv build/unit_gating_bad/rtl/sram_clock_gate.sv || \
	  { echo "unit-gating-bad: the SRAM gate enable was not planted"; exit 1; }
	@! UNIT_GATING_DIR=build/unit_gating_bad UNIT_GATING_RTL=build/unit_gating_bad/rtl UNIT_GATING_JOBS=$(NUM_CORES) \
	  UNIT_GATING_RUNS=basic scripts/unit_gating_sim.sh > build/unit_gating_bad/check.log 2>&1
	@cat build/unit_gating_bad/check.log
	@grep -q '^UNIT-GATING FAIL: .* open on .* of edges, over the limit' build/unit_gating_bad/check.log || \
	  { echo "unit-gating-bad: the stuck enable was not reported"; exit 1; }
	@grep -q '^SRAM-GATING FAIL: 7 gated macros clocked while deselected' build/unit_gating_bad/check.log || \
	  { echo "unit-gating-bad: the stuck SRAM gate enable was not reported"; exit 1; }
	@echo "unit gating check failed the RTL with its unit clock enables stuck at 1"

# the check must also fail on a copy of the RTL whose post-chirp gate and SRAM
# gates take the inverted clock, the one mutant of a gate that the sign-off
# bench lets through
unit-gating-phase-bad:
	@rm -rf build/unit_gating_phase_bad && mkdir -p build/unit_gating_phase_bad
	cp -r rtl build/unit_gating_phase_bad/rtl
	sed -i '/unit_clock_gate u_gate (/,/);/ s/\.clk         (clk),/.clk         (!clk),/' \
	  build/unit_gating_phase_bad/rtl/postchirp.sv
	sed -i 's/\.CLK  (clk),/.CLK  (!clk),/' build/unit_gating_phase_bad/rtl/sram_clock_gate.sv
	@for file in postchirp.sv sram_clock_gate.sv; do \
	  ! cmp -s rtl/$$file build/unit_gating_phase_bad/rtl/$$file || \
	  { echo "unit-gating-phase-bad: the inverted clock was not planted in $$file"; exit 1; }; \
	done
	@! UNIT_GATING_DIR=build/unit_gating_phase_bad UNIT_GATING_RTL=build/unit_gating_phase_bad/rtl \
	  UNIT_GATING_JOBS=$(NUM_CORES) UNIT_GATING_RUNS=basic scripts/unit_gating_sim.sh \
	  > build/unit_gating_phase_bad/check.log 2>&1
	@cat build/unit_gating_phase_bad/check.log
	@grep -q "^UNIT-GATING FAIL: .*u_postchirp.u_gate.u_cell clocked off the core clock's rising edge" \
	  build/unit_gating_phase_bad/check.log || { echo "unit-gating-phase-bad: the unit gate was not reported"; exit 1; }
	@grep -q "^SRAM-GATING FAIL: .* off the core clock's rising edge" build/unit_gating_phase_bad/check.log || \
	  { echo "unit-gating-phase-bad: the SRAM gates were not reported"; exit 1; }
	@echo "unit gating check failed the RTL with the post-chirp and SRAM gates on the inverted clock"

unit-gating-netlist:
	@test -s $(LANE_GATING_NETLIST) || { echo "unit-gating-netlist: no netlist at $(LANE_GATING_NETLIST)"; exit 1; }
	UNIT_GATING_DIR=build/unit_gating_netlist UNIT_GATING_NETLIST=$(LANE_GATING_NETLIST) UNIT_GATING_JOBS=$(NUM_CORES) \
	  scripts/unit_gating_sim.sh

# The port list of a cell may run over several lines, so the enable is tied
# from the cell's name to the end of its statement.
unit-gating-netlist-bad:
	@test -s $(LANE_GATING_NETLIST) || { echo "unit-gating-netlist-bad: no netlist at $(LANE_GATING_NETLIST)"; exit 1; }
	@rm -rf build/unit_gating_netlist_bad && mkdir -p build/unit_gating_netlist_bad
	awk '/^ *sky130_fd_sc_hd__sdlclkp_[12] / { cell = 1 } \
	  cell { gsub(/\.GATE\([^)]*\)/, ".GATE(1'"'"'b1)") } \
	  /;/ { cell = 0 } { print }' $(LANE_GATING_NETLIST) > build/unit_gating_netlist_bad/6_final.v
	@cells=$$(grep -cE '^ *sky130_fd_sc_hd__sdlclkp_[12] ' $(LANE_GATING_NETLIST) || true); \
	  planted=$$(( $$(grep -cE "$(UNIT_GATE_TIE)" build/unit_gating_netlist_bad/6_final.v || true) - \
	    $$(grep -cE "$(UNIT_GATE_TIE)" $(LANE_GATING_NETLIST) || true) )); \
	  test "$$cells" -gt 0 && test "$$planted" = "$$cells" || \
	  { echo "unit-gating-netlist-bad: the enables were not planted ($$planted of $$cells cells)"; exit 1; }
	@! UNIT_GATING_DIR=build/unit_gating_netlist_bad UNIT_GATING_NETLIST=build/unit_gating_netlist_bad/6_final.v \
	  UNIT_GATING_JOBS=$(NUM_CORES) UNIT_GATING_RUNS=basic scripts/unit_gating_sim.sh \
	  > build/unit_gating_netlist_bad/check.log 2>&1
	@cat build/unit_gating_netlist_bad/check.log
	@grep -q '^UNIT-GATING FAIL: .* open on .* of edges, over the limit' build/unit_gating_netlist_bad/check.log || \
	  { echo "unit-gating-netlist-bad: the stuck enable was not reported"; exit 1; }
	@grep -q '^SRAM-GATING FAIL: 7 gated macros clocked while deselected' build/unit_gating_netlist_bad/check.log || \
	  { echo "unit-gating-netlist-bad: the stuck SRAM gate enable was not reported"; exit 1; }
	@echo "unit gating check failed the netlist with its unit clock enables tied to 1"

.PHONY: mutant-proof mutant-proof-bad
mutant-proof:
	$(MUTANT_PROOF) --mutation setup_bit1 --expect pass --out $(MUTANT_PROOF_DIR)/setup_bit1

mutant-proof-bad:
	$(MUTANT_PROOF) --mutation setup_bit0 --expect fail --out $(MUTANT_PROOF_DIR)/setup_bit0

# power of every instance by class and by unit, from sign-off's power step
.PHONY: power-table power-table-bad
POWER_INSTANCES ?= build/signoff/ofdr_engine/power/instances.tsv
POWER_REPORT ?= build/signoff/ofdr_engine/report.json
POWER_TABLE = $(PYTHON) scripts/power_table.py

power-table:
	$(POWER_TABLE) $(POWER_INSTANCES) --report $(POWER_REPORT) --output build/power_table.txt

# the script must fail on a copy with one line garbled (its tabs turned to
# spaces) and on a copy with one instance moved into an unknown unit
power-table-bad:
	@test -s $(POWER_INSTANCES) || { echo "power-table-bad: no instance power at $(POWER_INSTANCES)"; exit 1; }
	@rm -rf build/power_table_bad && mkdir -p build/power_table_bad
	sed '/^clkbuf_sram_0\t/ s/\t/ /g' $(POWER_INSTANCES) > build/power_table_bad/garbled.tsv
	sed '0,/^u_config_regs\// s//u_spare_unit\//' $(POWER_INSTANCES) > build/power_table_bad/unknown.tsv
	@grep -q '^clkbuf_sram_0 sky130' build/power_table_bad/garbled.tsv || { echo "power-table-bad: the garbled line was not planted"; exit 1; }
	@grep -q '^u_spare_unit/' build/power_table_bad/unknown.tsv || { echo "power-table-bad: the unknown unit was not planted"; exit 1; }
	@! $(POWER_TABLE) build/power_table_bad/garbled.tsv --report $(POWER_REPORT) > build/power_table_bad/garbled.log 2>&1
	@cat build/power_table_bad/garbled.log
	@grep -q "^power table: FAIL build/power_table_bad/garbled.tsv:[0-9]* does not parse: 'clkbuf_sram_0 " build/power_table_bad/garbled.log || \
	  { echo "power-table-bad: the garbled line was not reported"; exit 1; }
	@! $(POWER_TABLE) build/power_table_bad/unknown.tsv --report $(POWER_REPORT) > build/power_table_bad/unknown.log 2>&1
	@cat build/power_table_bad/unknown.log
	@grep -q '^power table: no unit for u_spare_unit/' build/power_table_bad/unknown.log && \
	  grep -q '^power table: FAIL 1 of [0-9]* instances match no unit rule' build/power_table_bad/unknown.log || \
	  { echo "power-table-bad: the instance of the unknown unit was not reported"; exit 1; }
	@echo "power table failed the garbled line and the instance of an unknown unit"
