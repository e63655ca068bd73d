# Four-state simulation, hand-off views and the full sign-off run

.PHONY: four-state four-state-final four-state-bad handoff handoff-gds handoff-design handoff-corners \
  handoff-sdc signoff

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
  HANDOFF_SRAM_LIBS="$(HANDOFF_SRAM_LIBS)"
HANDOFF_OPENROAD = openroad -threads $(NUM_CORES) -no_init -no_splash -exit

# The kit's calibre-derived extraction rules: maximum RC at the slow corner,
# nominal at the typical and minimum at the fast one.
RCX_DIR = $(PDK_ROOT)/sky130A/libs.tech/openlane
RCX_RULES_ss_100C_1v60 = $(RCX_DIR)/rules.openrcx.sky130A.max.calibre
RCX_RULES_tt_025C_1v80 = $(RCX_DIR)/rules.openrcx.sky130A.nom.calibre
RCX_RULES_ff_n40C_1v95 = $(RCX_DIR)/rules.openrcx.sky130A.min.calibre

HANDOFF_VIEWS = ofdr_engine.gds ofdr_engine.lef ofdr_engine.v ofdr_engine.pwr.v \
  $(foreach corner,$(HANDOFF_CORNERS),ofdr_engine_$(corner).lib ofdr_engine_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),ofdr_engine_$(mode).sdc)

handoff:
	@test -s $(FINAL_ODB) || { echo "handoff: no database at $(FINAL_ODB)"; exit 1; }
	rm -rf $(HANDOFF_DIR)
	$(MAKE) --no-print-directory handoff-gds handoff-design handoff-corners handoff-sdc
	@# list the views and the database they came from
	@{ echo "hand-off views of ofdr_engine from $(FINAL_ODB)"; \
	  echo "Timing rests on the SRAMs' typical-only Liberty, derated by the long-life grade, so it is an estimate."; \
	  for view in $(HANDOFF_VIEWS); do \
	    test -s $(HANDOFF_DIR)/$$view || { echo "handoff: $$view was not written"; exit 1; }; \
	    printf '%-34s %12s bytes\n' $$view $$(stat -c %s $(HANDOFF_DIR)/$$view); \
	  done; } | tee $(HANDOFF_DIR)/manifest.txt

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

# constraints of each mode, resolved on the slow corner's parasitics
handoff-sdc: handoff-corner-ss_100C_1v60
	@for mode in $(HANDOFF_MODES); do \
	  echo "handoff: $$mode constraints"; \
	  $(HANDOFF_ENV) HANDOFF_MODE=$$mode HANDOFF_SPEF=$(HANDOFF_DIR)/ofdr_engine_ss_100C_1v60.spef \
	    HANDOFF_SDC_OUT=$(HANDOFF_DIR)/ofdr_engine_$$mode.sdc \
	    $(HANDOFF_OPENROAD) flow/scripts/handoff_sdc.tcl 2>&1 | tee $(HANDOFF_DIR)/logs/sdc_$$mode.log; \
	done

# the whole flow, the sign-off command, the project's own checks and the views
signoff:
	MAKE="$(MAKE)" NUM_CORES=$(NUM_CORES) scripts/signoff_all.sh
