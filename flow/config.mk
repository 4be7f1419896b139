FLOW_DIR    := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

export PLATFORM        = asap7
export DESIGN_NAME     = quitman
export DESIGN_NICKNAME = quitman
export FLOW_VARIANT    = base

# design sources and constraints
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(PROJECT_DIR)/design.json"))["files"]))')
export VERILOG_FILES ?= $(addprefix $(PROJECT_DIR)/,$(RTL_FILES))
export SDC_FILE      ?= $(PROJECT_DIR)/constraints/quitman_flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1000

# memories
MACROS = fakeregfile_128x64 fakeregfile_64x64 fakeram7_256x32
export ADDITIONAL_LEFS  = $(foreach m,$(MACROS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS  = $(foreach m,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
export GDS_ALLOW_EMPTY  = fake.*

# corners
export CORNER          = WC
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# the typical corner, at which sign-off holds the clock-pin slew; the ECO stage times it apart
export QUITMAN_TYP_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# synthesis
export ASAP7_USE_VT            = RVT LVT SLVT
export DFF_LIB_FILE            = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS              = -noabc
export ADDER_MAP_FILE          =
export SYNTH_REPEATABLE_BUILD  = 1

# floorplan
export PRE_FLOORPLAN_TCL   = $(FLOW_DIR)/floorplan.tcl
export FOOTPRINT_TCL       = $(FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export PDN_TCL             = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL        = $(FLOW_DIR)/pdn_check.tcl
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/scan_swap.tcl

# placement
export PLACE_DENSITY          = 0.62
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_GLOBAL_PLACE_TCL   = $(FLOW_DIR)/bus_stages.tcl
export POST_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/global_place.tcl

# metrics
# The stage reports did not end within five minutes once the clock tree was built, and the
# sign-off run measures what they would.
export SKIP_REPORT_METRICS = 1

# clock tree
# The first Vt named in ASAP7_USE_VT gives the tree's buffers. The tree's own timing repair is
# skipped, because cts_post.tcl reads the constraints again with the tree built and repairs then.
export PRE_CTS_TCL            = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/cts_post.tcl
export QUITMAN_FLOW_SDC       = $(SDC_FILE)
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_ARGS = -sink_clustering_enable -sink_clustering_size 16 -sink_clustering_max_diameter 40 \
  -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R} -root_buf BUFx12_ASAP7_75t_R \
  -repair_clock_nets -apply_ndr none

# repair margins, in ps, and for slew and capacitance in percent of the limits
# Weak gates on nets of 70 um and more (the profile read data into the register file) came out
# up to 12% over the slew limit once routed, where global routing had them under it.
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN  = 15
export SLEW_MARGIN        = 20
export CAP_MARGIN         = 20

# routing
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M5
export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_DIR)/route_pre.tcl

# ECO on the routed design, ahead of the fill
export PRE_FILLCELL_TCL = $(FLOW_DIR)/eco.tcl

# final report
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_pre.tcl

# hooks are inputs of their stages
FLOW_RESULTS := $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/$(FLOW_VARIANT)
$(FLOW_RESULTS)/2_1_floorplan.odb: $(PRE_FLOORPLAN_TCL) $(POST_FLOORPLAN_TCL)
$(FLOW_RESULTS)/2_4_floorplan_pdn.odb: $(POST_PDN_TCL)
$(FLOW_RESULTS)/3_3_place_gp.odb: $(PRE_GLOBAL_PLACE_TCL) $(POST_GLOBAL_PLACE_TCL) $(FLOW_DIR)/scan_stitch.tcl
$(FLOW_RESULTS)/4_1_cts.odb: $(PRE_CTS_TCL) $(POST_CTS_TCL) $(QUITMAN_FLOW_SDC)
$(FLOW_RESULTS)/5_1_grt.odb: $(PRE_GLOBAL_ROUTE_TCL)
$(FLOW_RESULTS)/5_3_fillcell.odb: $(PRE_FILLCELL_TCL) $(FLOW_DIR)/eco_extract.tcl $(FLOW_DIR)/eco_clock.tcl \
  $(FLOW_DIR)/clock_check.tcl $(QUITMAN_FLOW_SDC)
$(FLOW_RESULTS)/6_final.odb: $(PRE_FINAL_REPORT_TCL)
