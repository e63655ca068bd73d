# ofdr_engine flow settings

export DESIGN_NAME = ofdr_engine
export DESIGN_NICKNAME = ofdr_engine
export PLATFORM = sky130hd

# The flow reads the project's files from one folder: the checkout, or the
# copies that the top Makefile keeps under build/flow/inputs.
PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))/..)
VIEWS_DIR = $(PROJECT_DIR)/build/views
export PLAN_DIR ?= $(WORK_HOME)/plan
KIT_LIBS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SRAM_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAMS = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_LIBS = $(foreach macro,$(SRAMS),$(VIEWS_DIR)/$(macro)_TT_1p8V_25C.lib)

# stage: common
export ADDITIONAL_LEFS = $(foreach macro,$(SRAMS),$(VIEWS_DIR)/$(macro).lef)
export ADDITIONAL_LIBS = $(SRAM_LIBS)
export ADDITIONAL_GDS = $(foreach macro,$(SRAMS),$(SRAM_DIR)/gds/$(macro).gds)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(KIT_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIBS)
export FAST_LIB_FILES = $(KIT_LIBS)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(SRAM_LIBS)
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4
export OR_SEED = 1
# Keep every clock gate at its cell, since each gate monitor binds to its cell
# type in the final netlist. A dont-touch gate would also stop the repair
# from buffering scan_en at its test enable.
export DONT_USE_CELLS += sky130_fd_sc_hd__sdlclkp_1 sky130_fd_sc_hd__sdlclkp_2 sky130_fd_sc_hd__sdlclkp_4
export SKIP_REPORT_METRICS = 1

# stage: synth
RTL_FILES ?= $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_DIR)/design.json)
export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/,$(RTL_FILES))
export SDC_FILE ?= $(PROJECT_DIR)/flow/constraints/ofdr_engine.sdc
export SYNTH_HDL_FRONTEND = slang
# The constraints are read through a wrapper, so give the mapper the core period.
export ABC_CLOCK_PERIOD_IN_PS = 11764
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export ABC_AREA = 1
export ADDER_MAP_FILE =

# stage: floorplan
# starting utilization over the notched core, and the outline's shape
export FLOORPLAN_UTILIZATION = 0.45
# Release 1.1's outline (die 3173.10 x 2115.40 um) stays, because the chip has
# placed the block. The utilization that results is reported as measured.
export FLOORPLAN_DIE_HEIGHT = 2115.40
export FLOORPLAN_ASPECT = 1.5
export FLOORPLAN_NOTCH = 0.40 0.35
export FLOORPLAN_CORE_MARGIN = 20
export FLOORPLAN_CHANNEL = 60
# A macro's top edge sits 1.5 um above a 6.9 um global-routing tile edge;
# edges 2.5 um and more above one overflowed there.
export FLOORPLAN_EDGE_GRID = 6.9 1.5 0.7
export FLOORPLAN_PIN_CLEARANCE = 4
export FLOORPLAN_PIN_TRACKS = 2
export MACRO_PLACE_HALO = 10 10
-include $(PLAN_DIR)/floorplan.mk
export MACRO_PLACEMENT_TCL = $(PLAN_DIR)/macros.tcl
export IO_CONSTRAINTS = $(PLAN_DIR)/pins.tcl
export TAPCELL_TCL = $(PROJECT_DIR)/flow/hooks/tapcell.tcl
export PDN_TCL = $(PROJECT_DIR)/flow/hooks/pdn.tcl
# met5 straps: width, pitch and offset in um
export PDN_MET5_STRAPS = 3.2 54.4 27.2
# scan flip-flops in place of the plain ones
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/hooks/scan_replace.tcl

# stage: place
export PLACE_DENSITY = 0.55
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/hooks/global_place.tcl
export PRE_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/hooks/detail_place.tcl

# stage: cts
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/hooks/cts.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/hooks/cts_repair.tcl
# Leaf buffers are clkbuf_8, so that the level above them stays under the
# clock transition limit at the slow corner. Dummy loads would hang clock
# buffers on leaf nets and make those nets trunks.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load \
  -sink_clustering_buffer sky130_fd_sc_hd__clkbuf_8
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 0.15
export OFDR_SDC = $(SDC_FILE)

# stage: route
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/hooks/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/hooks/global_route_antenna.tcl
# Repair against half the slew and capacitance limits. On run 5's routed
# database, extraction read 1.5 ns at SRAM address pins and 66 fF on SRAM
# outputs where global route had met 1.0 ns and 27.6 fF, and the antenna
# diodes added later loaded their nets to 1.13 ns.
export SLEW_MARGIN = 50
export CAP_MARGIN = 50
# the flow's own repair would insert jumpers; global_route_antenna.tcl repairs
export SKIP_ANTENNA_REPAIR = 1
# Go on past a few overflows, which the detailed router can clear.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion
export PRE_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/flow/hooks/detail_route.tcl
export POST_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/flow/hooks/detail_route_post.tcl
# detail_route_post.tcl repairs antennas in a loop of its own, which stops
# with an error where the flow's would go on
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
# stage: eco
# repair slew, capacitance and hold on the extracted routed database
export PRE_FILLCELL_TCL = $(PROJECT_DIR)/flow/hooks/eco.tcl
# stage: final
export PRE_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/hooks/final_report.tcl
# the platform's supply names for the flow's own IR analysis (VDD, VSS)
# are not this block's
export PWR_NETS_VOLTAGES = VPWR 1.8
export GND_NETS_VOLTAGES = VGND 0.0
