# Four-state simulation, hand-off views and the full sign-off run

.PHONY: four-state four-state-final four-state-bad handoff handoff-gds handoff-design handoff-corners \
  handoff-sdc handoff-grade handoff-manifest handoff-clocks handoff-readback handoff-readback-bad handoff-lef handoff-lef-bad \
  handoff-sdc-timing handoff-sdc-timing-bad handoff-antenna-top handoff-antenna-top-bad signoff

# four-state simulation of the synthesized and the final netlist
four-state:
	FOUR_STATE_DIR=build/four_state FLOW_DIR=$(FLOW_DIR) scripts/four_state_sim.sh

four-state-final:
	FOUR_STATE_DIR=build/four_state_final FLOW_DIR=$(FLOW_DIR) scripts/four_state_sim.sh --final

# the check must fail when the core reset is never asserted
four-state-bad:
	@rm -rf build/four_state_bad
	@! FOUR_STATE_DIR=build/four_state_bad FLOW_DIR=$(FLOW_DIR) scripts/four_state_sim.sh +core_reset_cycles=0
	@grep -q '^\[[0-9]*\] FAIL spec_valid is x after reset' build/four_state_bad/four_state.log || \
	  { echo "four-state check missed the core that was never reset"; exit 1; }
	@echo "four-state check failed the run without a core reset, as it must"

# hand-off views from the final database, or from FINAL_ODB
FINAL_ODB ?= $(RESULTS)/6_final.odb
FINAL_GDS ?= $(dir $(FINAL_ODB))6_final.gds
HANDOFF_DIR ?= build/handoff
HANDOFF_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_MODES = func shift
HANDOFF_SRAM_LIBS = build/views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
  build/views/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
HANDOFF_ENV = FINAL_ODB=$(FINAL_ODB) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_SDC=$(SDC) \
  HANDOFF_SRAM_LIBS="$(HANDOFF_SRAM_LIBS)" HANDOFF_TECH_LEF=$(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
HANDOFF_OPENROAD = openroad -threads $(NUM_CORES) -no_init -no_splash -exit

# The kit's calibre-derived extraction rules: maximum RC at the slow corner,
# nominal at the typical and minimum at the fast one.
RCX_DIR = $(PDK_ROOT)/sky130A/libs.tech/openlane
RCX_RULES_ss_100C_1v60 = $(RCX_DIR)/rules.openrcx.sky130A.max.calibre
RCX_RULES_tt_025C_1v80 = $(RCX_DIR)/rules.openrcx.sky130A.nom.calibre
RCX_RULES_ff_n40C_1v95 = $(RCX_DIR)/rules.openrcx.sky130A.min.calibre

# One SDC for each mode and corner, each resolved on its corner's tree: the
# slow corner's keeps the plain mode name.
HANDOFF_SDC_NAME = ofdr_engine_$(1)$(if $(filter ss_100C_1v60,$(2)),,_$(2)).sdc
HANDOFF_SDCS = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(call HANDOFF_SDC_NAME,$(mode),$(corner))))
HANDOFF_VIEWS = ofdr_engine.gds ofdr_engine.lef ofdr_engine.v ofdr_engine.pwr.v \
  $(foreach corner,$(HANDOFF_CORNERS),ofdr_engine_$(corner).lib ofdr_engine_$(corner).spef) $(HANDOFF_SDCS)

handoff:
	@test -s $(FINAL_ODB) || { echo "handoff: no database at $(FINAL_ODB)"; exit 1; }
	rm -rf $(HANDOFF_DIR)
	$(MAKE) --no-print-directory handoff-gds handoff-design handoff-corners handoff-sdc handoff-grade
	@for view in $(HANDOFF_VIEWS) $(HANDOFF_GRADE); do \
	  test -s $(HANDOFF_DIR)/$$view || { echo "handoff: $$view is missing or empty"; exit 1; }; \
	done
	$(MAKE) --no-print-directory handoff-lef handoff-lef-bad handoff-antenna-top handoff-antenna-top-bad \
	  handoff-readback handoff-readback-bad handoff-clocks handoff-sdc-timing handoff-sdc-timing-bad
	$(MAKE) --no-print-directory handoff-manifest

# list the views, the database they came from and how to time with them
handoff-manifest:
	@{ echo "hand-off views of ofdr_engine from $(FINAL_ODB)"; \
	  echo; \
	  for view in $(HANDOFF_VIEWS) $(HANDOFF_GRADE); do \
	    printf '%-34s %12s bytes\n' $$view $$(stat -c %s $(HANDOFF_DIR)/$$view); \
	  done; \
	  echo; \
	  echo "The abstract passed scripts/check_lef.py (logs/check_lef.log), and every view read back into"; \
	  echo "OpenROAD (logs/readback_*.log). Clock insertion delay and skew per corner are in clocks_<corner>.rpt."; \
	  echo; \
	  echo "Antenna figures: each signal pin of the abstract carries the gate area (inputs) or the driver's"; \
	  echo "diffusion area (outputs) of its net inside the block, summed from the kit's cell LEF, any diode's"; \
	  echo "diffusion, and the block's own metal, side and cut area on that net by layer. OpenROAD's antenna"; \
	  echo "checker, run on a 2 mm met2 chip wire at spec_ready, counted the pin's gate area (logs/antenna_top.log)."; \
	  echo; \
	  echo "Each SDC timed the final netlist at its corner as the project's constraints and grade do: the same"; \
	  echo "worst setup and hold slack for each capture clock and for the paths from each SRAM, within 1 ps"; \
	  echo "(sdc_timing/compare.log)."; \
	  echo; \
	  echo "Derates: the Liberty models hold none of the long-life grade's derates. write_timing_model leaves"; \
	  echo "set_timing_derate out, so every arc is the corner's figure without the cell, net and SRAM derates."; \
	  echo "Where you time with the models, derate the block's instance by 1.092 late and 0.95 early"; \
	  echo "(set_timing_derate -cell_delay) and meet the port budgets, which the block signs off with the grade."; \
	  echo "There is one SDC for each mode and corner: ofdr_engine_<mode>.sdc at ss_100C_1v60 and"; \
	  echo "ofdr_engine_<mode>_<corner>.sdc at the others. Each was resolved on its corner's tree: its port"; \
	  echo "delays refer to the register at that corner's mean clock arrival, and it holds the grade as"; \
	  echo "resolved at that corner, SRAM derates included, each derate with its type (-cell_delay or"; \
	  echo "-net_delay) as the grade sets it. Time each corner with its own SDC."; \
	  echo; \
	  echo "grade/long_life.tcl is the generated grade that the project's SDC sources. grade/make_grade.py is its generator,"; \
	  echo "which reads the kit's Liberty and the SRAM list in the block's design.json."; \
	  echo; \
	  echo "Timing that rests on the SRAMs' typical-only Liberty is an estimate."; \
	} | tee $(HANDOFF_DIR)/manifest.txt

handoff-gds:
	@test -s $(FINAL_GDS) || { echo "handoff: no GDS at $(FINAL_GDS)"; exit 1; }
	@mkdir -p $(HANDOFF_DIR)
	cp $(FINAL_GDS) $(HANDOFF_DIR)/ofdr_engine.gds

handoff-design:
	@mkdir -p $(HANDOFF_DIR)/logs
	$(HANDOFF_ENV) $(HANDOFF_OPENROAD) -python flow/scripts/handoff_design.py 2>&1 | tee $(HANDOFF_DIR)/logs/design.log

# one session for each corner, so that no view mixes corners
handoff-corners: $(addprefix handoff-corner-,$(HANDOFF_CORNERS))

.PHONY: $(addprefix handoff-corner-,$(HANDOFF_CORNERS))
$(addprefix handoff-corner-,$(HANDOFF_CORNERS)): handoff-corner-%: views
	@mkdir -p $(HANDOFF_DIR)/logs
	@test -s $(RCX_RULES_$*) || { echo "handoff: no extraction rules at $(RCX_RULES_$*)"; exit 1; }
	$(HANDOFF_ENV) HANDOFF_CORNER=$* HANDOFF_RCX_RULES=$(RCX_RULES_$*) \
	  $(HANDOFF_OPENROAD) flow/scripts/handoff_corner.tcl 2>&1 | tee $(HANDOFF_DIR)/logs/$*.log

# constraints of each mode at each corner, resolved on that corner's
# parasitics, since the port budgets refer to the register at the mean clock
# arrival of the corner and the grade's SRAM derate depends on it
handoff-sdc: $(foreach mode,$(HANDOFF_MODES),$(addprefix handoff-sdc-$(mode)-,$(HANDOFF_CORNERS)))

HANDOFF_SDC_RUNS = $(foreach mode,$(HANDOFF_MODES),$(addprefix handoff-sdc-$(mode)-,$(HANDOFF_CORNERS)))
.PHONY: $(HANDOFF_SDC_RUNS)
$(HANDOFF_SDC_RUNS): handoff-sdc-%: handoff-corners
	@set -- $(subst -, ,$*); \
	if [ $$2 = ss_100C_1v60 ]; then name=ofdr_engine_$$1.sdc; else name=ofdr_engine_$$1_$$2.sdc; fi; \
	echo "handoff: $$1 constraints at $$2 in $$name"; \
	$(HANDOFF_ENV) HANDOFF_MODE=$$1 HANDOFF_CORNER=$$2 HANDOFF_SPEF=$(HANDOFF_DIR)/ofdr_engine_$$2.spef \
	  HANDOFF_SDC_OUT=$(HANDOFF_DIR)/$$name \
	  $(HANDOFF_OPENROAD) flow/scripts/handoff_sdc.tcl > $(HANDOFF_DIR)/logs/sdc_$*.log 2>&1 || \
	  { tail -5 $(HANDOFF_DIR)/logs/sdc_$*.log; exit 1; }; \
	grep '^handoff:' $(HANDOFF_DIR)/logs/sdc_$*.log

# grade scripts, as the chip reuses them
HANDOFF_GRADE = $(addprefix grade/,$(notdir $(wildcard flow/grade/*.tcl flow/grade/*.py)))

handoff-grade:
	@mkdir -p $(HANDOFF_DIR)/grade
	cp $(addprefix flow/grade/,$(notdir $(HANDOFF_GRADE))) $(HANDOFF_DIR)/grade/

# pins on their edges and supply straps on the chip's pitch
handoff-lef:
	$(PYTHON) scripts/check_lef.py $(HANDOFF_DIR)/ofdr_engine.lef | tee $(HANDOFF_DIR)/logs/check_lef.log

# the check must fail on an abstract with a pin moved and a strap off the pitch
HANDOFF_BAD_DIR ?= $(HANDOFF_DIR)_bad

handoff-lef-bad:
	@test -s $(HANDOFF_DIR)/ofdr_engine.lef || { echo "handoff-lef-bad: no abstract at $(HANDOFF_DIR)"; exit 1; }
	@rm -rf $(HANDOFF_BAD_DIR)/lef
	$(PYTHON) scripts/check_lef.py --plant $(HANDOFF_BAD_DIR)/lef/ofdr_engine.lef $(HANDOFF_DIR)/ofdr_engine.lef
	@! $(PYTHON) scripts/check_lef.py $(HANDOFF_BAD_DIR)/lef/ofdr_engine.lef > $(HANDOFF_BAD_DIR)/lef/check_lef.log
	@cat $(HANDOFF_BAD_DIR)/lef/check_lef.log
	@grep -q '^check_lef: FAIL pin spec_valid is on west, planned south' $(HANDOFF_BAD_DIR)/lef/check_lef.log && \
	  grep -q '^check_lef: FAIL straps at .* apart, not ' $(HANDOFF_BAD_DIR)/lef/check_lef.log && \
	  grep -q '^check_lef: FAIL input pin spec_ready has no ANTENNAGATEAREA' $(HANDOFF_BAD_DIR)/lef/check_lef.log && \
	  grep -q '^check_lef: FAIL pin spec_ready has no ANTENNAPARTIALMETALAREA' $(HANDOFF_BAD_DIR)/lef/check_lef.log || \
	  { echo "LEF check missed a planted fault"; exit 1; }
	@echo "LEF check failed the abstract with a moved pin, an off-pitch strap and a pin without antenna figures, as it must"

# A chip net at spec_ready, seen by OpenROAD's antenna checker: a 2 mm met2
# wire to the pin must violate the side-area ratio against the gate area that
# the abstract gives the pin.
ANTENNA_TOP = openroad -threads 1 -no_init -no_splash -exit -python scripts/antenna_top.py

handoff-antenna-top:
	$(ANTENNA_TOP) --lef $(HANDOFF_DIR)/ofdr_engine.lef --report $(HANDOFF_DIR)/logs/antenna_top.rpt 2>&1 | \
	  tee $(HANDOFF_DIR)/logs/antenna_top.log
	@grep -q '^antenna_top: PASS' $(HANDOFF_DIR)/logs/antenna_top.log

# the check must fail on the abstract whose spec_ready lost its figures
handoff-antenna-top-bad:
	@test -s $(HANDOFF_BAD_DIR)/lef/ofdr_engine.lef || { echo "handoff-antenna-top-bad: run handoff-lef-bad first"; exit 1; }
	@! $(ANTENNA_TOP) --lef $(HANDOFF_BAD_DIR)/lef/ofdr_engine.lef --report $(HANDOFF_BAD_DIR)/lef/antenna_top.rpt \
	  > $(HANDOFF_BAD_DIR)/lef/antenna_top.log 2>&1
	@grep '^antenna_top:' $(HANDOFF_BAD_DIR)/lef/antenna_top.log
	@grep -q '^antenna_top: FAIL the checker found no violation' $(HANDOFF_BAD_DIR)/lef/antenna_top.log || \
	  { echo "handoff-antenna-top-bad: the checker's blindness was not reported"; exit 1; }
	@echo "antenna check at the pin failed the abstract without spec_ready's figures, as it must"

# Read the views back as the chip does: the block as a macro on the kit's
# technology, and the netlist with its parasitics and each mode's constraints.
# Any warning fails the step, because OpenROAD reports a port, net or object
# that it can't match only as a warning.
HANDOFF_KIT_SRAMS = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
HANDOFF_SRAMS = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
HANDOFF_READBACK_ENV = HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_CORNERS="$(HANDOFF_CORNERS)" \
  HANDOFF_SRAM_LEFS="$(foreach macro,$(HANDOFF_SRAMS),$(HANDOFF_KIT_SRAMS)/lef/$(macro).lef)" \
  HANDOFF_SRAM_LIBS="$(foreach macro,$(HANDOFF_SRAMS),$(HANDOFF_KIT_SRAMS)/lib/$(macro)_TT_1p8V_25C.lib)"

handoff-readback:
	@mkdir -p $(HANDOFF_DIR)/logs
	$(HANDOFF_READBACK_ENV) $(HANDOFF_OPENROAD) flow/scripts/handoff_readback_macro.tcl 2>&1 | \
	  tee $(HANDOFF_DIR)/logs/readback_macro.log
	@for mode in $(HANDOFF_MODES); do \
	  echo "handoff: read-back of the netlist in $$mode"; \
	  $(HANDOFF_READBACK_ENV) HANDOFF_MODE=$$mode $(HANDOFF_OPENROAD) flow/scripts/handoff_readback_netlist.tcl 2>&1 | \
	    tee $(HANDOFF_DIR)/logs/readback_$$mode.log; \
	done
	@# Two warnings are let through. The kit's cell LEF holds an obsolete
	@# NOWIREEXTENSIONATPIN statement, which the reader ignores, and the SRAMs'
	@# typical view, read once for each corner, repeats its library's name.
	@! grep -E '^\[(WARNING|ERROR)|^Error' $(HANDOFF_DIR)/logs/readback_*.log | \
	  grep -v -e 'LEFPARS-2008' -e 'STA-1140.*library sky130_sram_[0-9a-z_]*_TT_1p8V_25C_lib already exists' || \
	  { echo "handoff: the read-back reported the lines above"; exit 1; }
	@echo "handoff: every view read back cleanly"

# the read-back must fail on a model that lost a port
handoff-readback-bad:
	@test -s $(HANDOFF_DIR)/ofdr_engine.lef || { echo "handoff-readback-bad: no views at $(HANDOFF_DIR)"; exit 1; }
	@rm -rf $(HANDOFF_BAD_DIR)/readback && mkdir -p $(HANDOFF_BAD_DIR)/readback
	cp $(HANDOFF_DIR)/ofdr_engine.lef $(HANDOFF_DIR)/ofdr_engine_*.lib $(HANDOFF_BAD_DIR)/readback/
	sed -i 's/pin("spec_last")/pin("spec_lost")/' $(HANDOFF_BAD_DIR)/readback/ofdr_engine_tt_025C_1v80.lib
	@! $(HANDOFF_READBACK_ENV) HANDOFF_DIR=$(HANDOFF_BAD_DIR)/readback $(HANDOFF_OPENROAD) \
	  flow/scripts/handoff_readback_macro.tcl > $(HANDOFF_BAD_DIR)/readback/readback.log 2>&1
	@grep -v '^\[INFO' $(HANDOFF_BAD_DIR)/readback/readback.log
	@grep -q 'ofdr_engine_tt_025C_1v80.lib: port spec_last of the abstract is missing' \
	  $(HANDOFF_BAD_DIR)/readback/readback.log || { echo "read-back missed the lost port"; exit 1; }
	@echo "read-back failed the model without spec_last, as it must"

# clock insertion delay and skew, one session for each corner
handoff-clocks: $(addprefix handoff-clocks-,$(HANDOFF_CORNERS))

.PHONY: $(addprefix handoff-clocks-,$(HANDOFF_CORNERS))
$(addprefix handoff-clocks-,$(HANDOFF_CORNERS)): handoff-clocks-%:
	@test -s $(HANDOFF_DIR)/ofdr_engine_$*.spef || { echo "handoff: no parasitics for $* in $(HANDOFF_DIR)"; exit 1; }
	$(HANDOFF_ENV) HANDOFF_CORNER=$* $(HANDOFF_OPENROAD) flow/scripts/handoff_clocks.tcl 2>&1 | \
	  tee $(HANDOFF_DIR)/clocks_$*.rpt

# Each hand-off SDC must time the final netlist as the project's own
# constraints and grade do at its corner: the same worst setup and hold slack
# for each capture clock and for the paths from each SRAM, within 1 ps. One
# session for each mode, corner and constraint set.
HANDOFF_TIMING_CORNERS = $(HANDOFF_CORNERS)
HANDOFF_TIMING_DIR = $(HANDOFF_DIR)/sdc_timing
HANDOFF_TIMING_JOBS ?= 4
HANDOFF_TIMING_RUNS = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_TIMING_CORNERS),\
  $(mode)-$(corner)-project $(mode)-$(corner)-handoff))
HANDOFF_TIMING = $(HANDOFF_ENV) openroad -threads 2 -no_init -no_splash -exit flow/scripts/handoff_sdc_timing.tcl
HANDOFF_COMPARE = $(PYTHON) scripts/compare_sdc_timing.py

handoff-sdc-timing:
	@rm -rf $(HANDOFF_TIMING_DIR) && mkdir -p $(HANDOFF_TIMING_DIR)
	@$(MAKE) --no-print-directory -j $(HANDOFF_TIMING_JOBS) $(addprefix handoff-timing-,$(HANDOFF_TIMING_RUNS))
	@status=0; for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_TIMING_CORNERS); do \
	  $(HANDOFF_COMPARE) "$$mode at $$corner" $(HANDOFF_TIMING_DIR)/$$mode-$$corner-project.txt \
	    $(HANDOFF_TIMING_DIR)/$$mode-$$corner-handoff.txt || status=1; \
	done; done 2>&1 | tee $(HANDOFF_TIMING_DIR)/compare.log; \
	! grep -q '^sdc timing: FAIL' $(HANDOFF_TIMING_DIR)/compare.log && \
	  test "$$(grep -c '^sdc timing: PASS' $(HANDOFF_TIMING_DIR)/compare.log)" = \
	    $(words $(HANDOFF_SDCS)) || { echo "handoff: an SDC did not time as the project's constraints"; exit 1; }

.PHONY: $(addprefix handoff-timing-,$(HANDOFF_TIMING_RUNS))
$(addprefix handoff-timing-,$(HANDOFF_TIMING_RUNS)): handoff-timing-%:
	@set -- $(subst -, ,$*); \
	if [ $$2 = ss_100C_1v60 ]; then name=ofdr_engine_$$1.sdc; else name=ofdr_engine_$$1_$$2.sdc; fi; \
	if [ $$3 = handoff ]; then sdc="HANDOFF_TIMING_SDC=$(HANDOFF_DIR)/$$name"; else sdc=; fi; \
	env $$sdc HANDOFF_MODE=$$1 HANDOFF_CORNER=$$2 HANDOFF_TIMING_OUT=$(HANDOFF_TIMING_DIR)/$*.txt \
	  $(HANDOFF_TIMING) > $(HANDOFF_TIMING_DIR)/$*.log 2>&1 || { tail -5 $(HANDOFF_TIMING_DIR)/$*.log; exit 1; }; \
	grep '^sdc timing:' $(HANDOFF_TIMING_DIR)/$*.log

# the check must fail on the func SDC without its SRAM derates
handoff-sdc-timing-bad:
	@test -s $(HANDOFF_TIMING_DIR)/func-ss_100C_1v60-project.txt || { echo "handoff-sdc-timing-bad: run handoff-sdc-timing first"; exit 1; }
	@rm -rf $(HANDOFF_BAD_DIR)/sdc_timing && mkdir -p $(HANDOFF_BAD_DIR)/sdc_timing
	grep -v '^set_timing_derate .*u_sram/u_macro' $(HANDOFF_DIR)/ofdr_engine_func.sdc > $(HANDOFF_BAD_DIR)/sdc_timing/ofdr_engine_func.sdc || true
	@test "$$(( $$(wc -l < $(HANDOFF_DIR)/ofdr_engine_func.sdc) - $$(wc -l < $(HANDOFF_BAD_DIR)/sdc_timing/ofdr_engine_func.sdc) ))" = 18 || \
	  { echo "handoff-sdc-timing-bad: expected to remove the 18 SRAM derate lines"; exit 1; }
	$(HANDOFF_ENV) HANDOFF_TIMING_SDC=$(HANDOFF_BAD_DIR)/sdc_timing/ofdr_engine_func.sdc HANDOFF_MODE=func \
	  HANDOFF_CORNER=ss_100C_1v60 HANDOFF_TIMING_OUT=$(HANDOFF_BAD_DIR)/sdc_timing/func-ss_100C_1v60-handoff.txt \
	  openroad -threads 2 -no_init -no_splash -exit flow/scripts/handoff_sdc_timing.tcl \
	  > $(HANDOFF_BAD_DIR)/sdc_timing/session.log 2>&1
	@! $(HANDOFF_COMPARE) "func at ss_100C_1v60 without SRAM derates" $(HANDOFF_TIMING_DIR)/func-ss_100C_1v60-project.txt \
	  $(HANDOFF_BAD_DIR)/sdc_timing/func-ss_100C_1v60-handoff.txt > $(HANDOFF_BAD_DIR)/sdc_timing/compare.log
	@cat $(HANDOFF_BAD_DIR)/sdc_timing/compare.log
	@grep -q '^sdc timing: FAIL .*: setup from .*u_sram/u_macro: ' $(HANDOFF_BAD_DIR)/sdc_timing/compare.log || \
	  { echo "handoff-sdc-timing-bad: the missing SRAM derates were not found"; exit 1; }
	@echo "SDC timing check failed the func SDC without its SRAM derates, as it must"

# the whole flow, the sign-off command, the project's own checks and the views
signoff:
	MAKE="$(MAKE)" NUM_CORES=$(NUM_CORES) scripts/signoff_all.sh
