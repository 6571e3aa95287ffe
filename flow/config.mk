# Rail profile engine flow settings

export RPE_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export RPE_ROOT := $(abspath $(RPE_FLOW_DIR)/..)

# Design
export DESIGN_NAME = rpe
export DESIGN_NICKNAME = rpe
export PLATFORM = ihp-sg13g2

ifeq ($(origin VERILOG_FILES),undefined)
export VERILOG_FILES := $(addprefix $(RPE_ROOT)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(RPE_ROOT)/design.json"))["files"]))'))
endif

# Constraints
# The flow reads rpe.sdc directly, which gives func timing with the test controls free. RPE_SDC
# keeps the path for the hook that reads it again after the clock tree.
export SDC_FILE = $(RPE_ROOT)/constraints/rpe.sdc
export RPE_SDC = $(SDC_FILE)
export ABC_CLOCK_PERIOD_IN_PS = 8474

# SRAM views
# The kit's fast SRAM view is characterised at -55 C, the nearest to the cells' -40 C corner.
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)
export ADDITIONAL_GDS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(macro).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)

# Corners
# Synthesis maps against the slow corner, at which setup is signed off.
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# Wire parasitics
# Estimates and the final extraction scale the capacitance by corner as sign-off does.
export LAYER_PARASITICS_FILE = $(RPE_FLOW_DIR)/scripts/set_rc.tcl
export RPE_RC_SCALE = slow 1.12 fast 0.88 typ 1.0

# Synthesis
# ABC's area script gives faster logic on this kit than its delay script. -noabc skips Yosys's
# generic ABC pass ahead of the mapping, which can turn adders into ripple chains.
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_CANONICALIZE_TCL = $(RPE_FLOW_DIR)/scripts/synth_keep.tcl
export SYNTH_MINIMUM_KEEP_SIZE = 100000000
export SYNTH_ARGS = -noabc
# Map adders as Brent-Kung, the Yosys default, in place of the flow's Kogge-Stone map, which
# gave 5,000 more cells at the trial synthesis. No RTL multiplier is inferred, so -booth maps nothing.
export SYNTH_OPERATIONS_ARGS = -booth
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1

# Outline
# The outline is frozen with the RTL at the size that outline.tcl derived from the frozen netlist
# at 47% utilization. Left empty, DIE_WIDTH and DIE_HEIGHT (um) let outline.tcl derive it again.
export PRE_FLOORPLAN_TCL = $(RPE_FLOW_DIR)/scripts/outline.tcl
export UTILIZATION_TARGET = 47
export ASPECT_RATIO_TARGET = 1.7
export CORE_MARGIN_XY = 10.08 11.34
export DIE_WIDTH ?= 2375.52
export DIE_HEIGHT ?= 1409.94

# Keep-out, tracks and signal layers
export POST_FLOORPLAN_TCL = $(RPE_FLOW_DIR)/scripts/floorplan.tcl
export KEEPOUT_SIZE = 200
export MAKE_TRACKS = $(RPE_FLOW_DIR)/scripts/tracks.tcl
export FASTROUTE_TCL = $(RPE_FLOW_DIR)/scripts/layers.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# SRAMs, pins and rows
export MACRO_PLACEMENT_TCL = $(RPE_FLOW_DIR)/scripts/macros.tcl
export POST_MACRO_PLACE_TCL = $(RPE_FLOW_DIR)/scripts/pins.tcl
export TAPCELL_TCL = $(RPE_FLOW_DIR)/scripts/rows.tcl
export SRAM_CHANNEL = 40
export SRAM_HALO = 20

# Power grid
export PDN_TCL = $(RPE_FLOW_DIR)/scripts/pdn.tcl
export POST_PDN_TCL = $(RPE_FLOW_DIR)/scripts/check_grid.tcl

# Placement
# Global placement is timing-driven. The pins are placed with the floorplan, so the flow skips
# placement without them. The SRAM read-data registers are moved to their pins and the chains
# are stitched after global placement, ahead of its checks and of the resizer. The fanout split
# after the resizer takes the nets that it leaves over the limit.
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(RPE_FLOW_DIR)/scripts/post_global_place.tcl
export SLEW_MARGIN = 10
export CAP_MARGIN = 10
export POST_RESIZE_TCL = $(RPE_FLOW_DIR)/scripts/post_resize.tcl
export POST_DETAIL_PLACE_TCL = $(RPE_FLOW_DIR)/scripts/check_detail_place.tcl

# Clock tree
# Liberty's fanout limit of 8 binds the tree's leaves too. clock_tree.tcl places the clock gates
# and passes these settings to the tree builder.
export PRE_CTS_TCL = $(RPE_FLOW_DIR)/scripts/clock_tree.tcl
export RPE_CLOCK_GATE = sg13g2_slgcp_1
export RPE_ROOT_BUFFER ?= sg13g2_buf_16
export RPE_TREE_BUFFER ?= sg13g2_buf_8
export RPE_LEAF_BUFFER ?= sg13g2_buf_4
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER ?= 50
export CTS_BUF_DISTANCE ?= 100
# clock_balance.tcl after the tree: the slew bound on each clock net while buffers are sized down,
# and the window below the latest register into which early subtrees are padded.
export RPE_BALANCE_CLOCK = clk_core
export RPE_CLOCK_SLEW ?= 0.18
export RPE_SKEW_WINDOW ?= 0.15
export RPE_LEAF_FLOOR ?= sg13g2_buf_2
export RPE_BRANCH_FLOOR ?= sg13g2_buf_8
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(RPE_FLOW_DIR)/scripts/post_cts.tcl
export HOLD_SLACK_MARGIN = 0.03

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(RPE_FLOW_DIR)/scripts/route_layers.tcl
# Fill without decap cells, as the plan asks.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# Final report
export POST_FINAL_REPORT_TCL = $(RPE_FLOW_DIR)/scripts/final_parasitics.tcl
