export DESIGN_NAME = tile_binner
export DESIGN_NICKNAME = tile_binner
export PLATFORM = asap7

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
export PROJECT_DIR

# platform without M8, M9 and the pad layer
export PLATFORM_DIR = $(PROJECT_DIR)/build/platform/asap7_m7

# threads pinned for every tool
export NUM_CORES = 8

# sources and the sizing parameter
QUEUE_DEPTH ?= 4
DESIGN_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(PROJECT_DIR)/design.json"))["files"]))')
export VERILOG_FILES ?= $(addprefix $(PROJECT_DIR)/,$(DESIGN_FILES))
export VERILOG_TOP_PARAMS = QUEUE_DEPTH $(QUEUE_DEPTH)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1000

# synthesis at the slow corner, LVT first so that flops and clock buffers are LVT
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT

# drop the kit's full-adder map and use ABC's delay script, so that the logic maps for speed
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0

# list bank and pointer macro, whose only Liberty view is typical
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*

# repair at every corner that sign-off checks
export CORNERS = slow typical fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export HOLD_SLACK_MARGIN = 15

# keep 30 ps of setup margin before routing, because detailed route lost 13.9 ps against global
# route in run P8 and 20.9 ps in run P11, where an 85-sink net alone lost 13 ps
export SETUP_SLACK_MARGIN = 30

# aim repair_design 20% below the slew limits, because run P7's scan and fanout nets reached
# 341 ps after routing where global route had estimated less than the 320 ps limit
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# floorplan, with the outline fixed at RTL freeze
export CORE_AREA = 2.160 2.160 211.194 131.760
export DIE_AREA = 0 0 213.354 133.920
export FLOORPLAN_UTILIZATION = 46
export FLOORPLAN_ASPECT = 1.6
export FLOORPLAN_MARGIN = 2.16
export PRE_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/outline.tcl
export FOOTPRINT_TCL = $(PROJECT_DIR)/flow/floorplan.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scan_insert.tcl

# keep-outs of 2 um around every macro and 4 um on its pin (west) edge
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export MACRO_PIN_HALO = 4
export TAPCELL_TCL = $(PROJECT_DIR)/flow/tapcell.tcl

# power grid
export PDN_TCL = $(PROJECT_DIR)/flow/pdn.tcl
export POST_PDN_TCL = $(PROJECT_DIR)/flow/grid_share.tcl

# routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4

# placement
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/scan_stitch.tcl
export POST_RESIZE_TCL = $(PROJECT_DIR)/flow/repair_test_nets.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/connect_supplies.tcl
export SCAN_CHAINS = 16

# clock tree, repaired by the post-tree hook on the balanced tree
# no dummy loads, because the branch and leaf balance below the builder keeps the spread
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/clock_tree_pre.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/clock_tree_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# skip the stock stage reports, which take minutes at this size (the hooks print slack and skew)
export SKIP_REPORT_METRICS = 1
# global route repairs setup, then hold with the kit's hold cells
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/repair_timing.tcl

# constraints under a name of their own, because the flow unsets SDC_FILE after synthesis
export BINNER_SDC = $(PROJECT_DIR)/constraints/func.sdc
