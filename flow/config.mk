# layout settings for bipred_eval, read by the OpenROAD-flow-scripts Makefile
FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
FLOORPLAN_DIR ?= $(PROJECT_DIR)/build/5x1/flow/floorplan
export FLOW_DIR
export FLOORPLAN_DIR

# design
export DESIGN_NAME = bipred_eval
export DESIGN_NICKNAME = bipred_eval
export PLATFORM = asap7
# the synthesized netlist and the memory masters come from the project's
# Makefile, which reads them from the design file; these defaults are
# release 2.0's
PROJECT_NETLIST ?= build/synth/bipred_eval.v
MEMORY_MASTERS ?= fakeram_256x128 fakeram7_64x256
export MEMORY_MASTERS
export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/$(PROJECT_NETLIST)
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE = $(PROJECT_DIR)/build/constraints/func.sdc

# scan_en stays free in the flow's constraints
export SCAN_EN_FREE = 1

# libraries: LVT first, SLVT for repair; the clock gate is the RVT ICG
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
LIB_PATH = $(PLATFORM_DIR)/lib/NLDM
MEMORY_LIBS = $(foreach master,$(MEMORY_MASTERS),$(LIB_PATH)/$(master).lib)
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
                         $(foreach master,$(MEMORY_MASTERS),$(PLATFORM_DIR)/lef/$(master).lef)
export ADDITIONAL_LIBS = $(LIB_PATH)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib $(MEMORY_LIBS)
export ADDITIONAL_GDS = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(LIB_PATH)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib $(MEMORY_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(LIB_PATH)/asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib $(MEMORY_LIBS)

# floorplan
include $(FLOORPLAN_DIR)/floorplan.mk
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_place.tcl
export IO_CONSTRAINTS = $(FLOW_DIR)/io.tcl
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl

# placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/post_global_place.tcl
export PLACE_DENSITY = 0.55
export TNS_END_PERCENT = 100
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 30

# clock tree: the SDC is read again once the tree stands
export SKIP_CTS_REPAIR_TIMING = 1
export FLOW_SDC = $(PROJECT_DIR)/build/constraints/func.sdc
export PRE_CTS_TCL = $(FLOW_DIR)/cts.tcl
# the tree's skew bound (CTS_ARGS) and the options of every hold repair after
# the tree (HOLD_REPAIR_ARGS) come with the router's command line, tools/tools.mk
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
# memory clock lead at the fast corner over the registers' mean arrival
export MEMORY_CLOCK_LEAD = 75

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# fill: the RVT clock gates need RVT fillers beside them
export FILL_CELLS = $(foreach vt,L R,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) \
                    DECAPx1_ASAP7_75t_$(vt) DECAPx2_ASAP7_75t_$(vt) DECAPx4_ASAP7_75t_$(vt) \
                    DECAPx6_ASAP7_75t_$(vt) DECAPx10_ASAP7_75t_$(vt))

# final report
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final.tcl

export SKIP_REPORT_METRICS = 1
