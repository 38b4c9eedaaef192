export PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export PLATFORM = asap7
export DESIGN_NAME = snook_tile
export DESIGN_NICKNAME = snook_tile

# sources and constraints
DESIGN_JSON ?= $(PROJECT_ROOT)/designs/snook_tile.json
export VERILOG_FILES := $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON)))
export SDC_FILE = $(PROJECT_ROOT)/flow/snook_tile/flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1111

# synthesis
# Only the units keep their hierarchy, so that their cells carry the unit's
# name for the placement guides. The stock adder map and the built-in ABC pass
# give slow arithmetic at this size.
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_UNITS = snook_window_ctrl snook_regfile snook_fwd_bmu snook_fwd_acs snook_bwd_bmu snook_bwd_acs snook_llr
export SYNTH_CANONICALIZE_TCL = $(PROJECT_ROOT)/flow/synth_hierarchy.tcl
export SYNTH_MINIMUM_KEEP_SIZE = 1000000000
export SYNTH_ARGS = -noabc
export SYNTH_REPEATABLE_BUILD = 1
export ADDER_MAP_FILE =
export ABC_AREA = 0
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT

# timing corners for repair
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# floorplan
# The outline, unit guides and pins come from flow/snook_tile/floorplan.py,
# which writes them under the build folder before this stage.
export FLOORPLAN_PLAN_DIR = $(OBJECTS_DIR)/floorplan
export PRE_FLOORPLAN_TCL = $(FLOORPLAN_PLAN_DIR)/outline.tcl
export FOOTPRINT_TCL = $(FLOORPLAN_PLAN_DIR)/placement.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/scan_swap.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# placement
# The fences hold their cells at 56 to 58% at the floorplan. At a target of
# 0.75 the placer packed each unit to 75% in part of its fence, and the tree
# and hold buffers then filled the register file's fences to 90% and more,
# where the first routed tile lost most of its detailed-routing time. At 0.66
# and below the placer diverges (GPL-0305), since the pin-density allowance
# lifts the fences' own target to 0.65 to 0.68.
export PLACE_DENSITY = 0.70
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/snook_tile/pre_detail_place.tcl
export SCAN_CHAINS = core_clk {0 1 2}
export SCAN_BAND_WIDTH = 6

# The forward store's read logic keeps two free sites at each side, so that
# its pins spread (flow/snook_tile/store_padding.tcl).
export STORE_PADDING_SITES = 2

# electrical repair
# Repair works to 80% of the slew and capacitance limits, so that the margin
# still holds on the routed parasitics: the first routed tile had 171 pins
# over 320 ps at SS after repair to the limit itself at global route.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
