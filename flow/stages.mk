# Stage inputs that the flow's own rules leave out

# Read after the flow's Makefile, so that RESULTS_DIR and the hook paths are
# set. Each input is a copy that changes only with its content.
STAGE_DIR = $(PROJECT_DIR)/stage

$(SDC_FILE_CLOCK_PERIOD): $(STAGE_DIR)/common.mk $(STAGE_DIR)/synth.mk \
  $(wildcard $(PROJECT_DIR)/flow/constraints/*.sdc) $(wildcard $(PROJECT_DIR)/flow/grade/*.tcl)

$(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil: $(STAGE_DIR)/common.mk $(STAGE_DIR)/synth.mk \
  $(STAGE_DIR)/sources.txt

$(RESULTS_DIR)/2_1_floorplan.odb: $(STAGE_DIR)/floorplan.mk $(PLAN_DIR)/floorplan.mk $(POST_FLOORPLAN_TCL)

$(RESULTS_DIR)/3_1_place_gp_skip_io.odb: $(STAGE_DIR)/place.mk

$(RESULTS_DIR)/3_3_place_gp.odb: $(POST_GLOBAL_PLACE_TCL) $(PROJECT_DIR)/flow/hooks/scan_stitch.tcl \
  $(PROJECT_DIR)/flow/hooks/capture_place.tcl

$(RESULTS_DIR)/3_5_place_dp.odb: $(PRE_DETAIL_PLACE_TCL)

$(RESULTS_DIR)/4_1_cts.odb: $(STAGE_DIR)/cts.mk $(PRE_CTS_TCL) $(POST_CTS_TCL)

$(RESULTS_DIR)/5_1_grt.odb: $(STAGE_DIR)/route.mk $(PRE_GLOBAL_ROUTE_TCL) $(POST_GLOBAL_ROUTE_TCL) $(PROJECT_DIR)/flow/hooks/signal_guides.tcl

$(RESULTS_DIR)/5_2_route.odb: $(PRE_DETAIL_ROUTE_TCL) $(POST_DETAIL_ROUTE_TCL) \
  $(PROJECT_DIR)/flow/hooks/antenna_repair.tcl $(PROJECT_DIR)/flow/hooks/detail_route_release.tcl \
  $(PROJECT_DIR)/flow/hooks/trunk_route.tcl $(PROJECT_DIR)/flow/hooks/trunk_shapes.py \
  $(PROJECT_DIR)/flow/hooks/trunk_hold.tcl

$(RESULTS_DIR)/5_3_fillcell.odb: $(STAGE_DIR)/eco.mk $(PRE_FILLCELL_TCL) $(PROJECT_DIR)/flow/hooks/eco_extract.tcl \
  $(PROJECT_DIR)/flow/hooks/antenna_repair.tcl $(PROJECT_DIR)/flow/hooks/detail_route_release.tcl \
  $(PROJECT_DIR)/flow/hooks/trunk_hold.tcl

$(LOG_DIR)/6_report.log: $(STAGE_DIR)/final.mk $(PRE_FINAL_REPORT_TCL)
