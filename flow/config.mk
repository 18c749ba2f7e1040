export PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export FLOW_DIR = $(PROJECT_ROOT)/flow
include $(FLOW_DIR)/synth.mk

# corners for repair: the SRAM views are typical only and serve both
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# margins for what routing adds to the estimates: the hold estimate at global route lay above the
# extracted slack by 12.5 ps (r13) and 12.0 ps (r15) at the 99th percentile of the endpoints within
# 60 ps, and the ECO on the routed database repairs the rest; r13 missed setup by 12 ps and the
# 320 ps slew limit by up to 9% after routing
export HOLD_SLACK_MARGIN = 12
export SETUP_SLACK_MARGIN = 15
export SLEW_MARGIN = 15
export CAP_MARGIN = 15

# floorplan
export OUTLINE_TCL ?= $(FLOW_DIR)/outline.tcl
export DIE_AREA = $(shell sed -n 's/^set die_area {\(.*\)}/\1/p' $(OUTLINE_TCL))
export CORE_AREA = $(shell sed -n 's/^set core_area {\(.*\)}/\1/p' $(OUTLINE_TCL))
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
# macros are placed by flow/macros.tcl; the macro placer only sees them fixed
export MACRO_PLACE_HALO = 0 0
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# placement
export PLACE_DENSITY = 0.62
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/clock_cells.tcl
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl

# clock tree and repair
# every clock buffer is SLVT; the macro clock pins are hung on the register tree by the hooks
export PRE_CTS_TCL = $(FLOW_DIR)/pre_cts.tcl
# leaf clusters of up to 20 registers within 50 um, and clock gates clustered within 50 um
export CTS_ARGS = -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 50 \
  -macro_clustering_max_diameter 50 -repair_clock_nets -apply_ndr none \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL} -root_buf BUFx12_ASAP7_75t_SL
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl

# routing
export MIN_ROUTING_LAYER = M2
# trunks and upper tree levels; leaf clock nets take the signal layers
export MIN_CLK_ROUTING_LAYER = M6
export MAX_ROUTING_LAYER = M7

export SKIP_REPORT_METRICS = 1
