# ============================================================================
# config.mk : superlayer partition flow settings
# ============================================================================

FLOW_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

# ----------------------------------------------------------------------------
# Design and platform
# ----------------------------------------------------------------------------

export DESIGN_NAME     = superlayer
export DESIGN_NICKNAME = superlayer
export PLATFORM        = ihp-sg13g2
export PLATFORM_DIR    = $(FLOW_ROOT)/build/platform/ihp-sg13g2

export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES      = $(addprefix $(FLOW_ROOT)/,$(shell python3 -c \
  'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
  $(FLOW_ROOT)/designs/superlayer.json))
export SDC_FILE           = $(FLOW_ROOT)/constraints/superlayer/func.sdc

SRAM_DIR  = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_NAME = RM_IHPSG13_2P_512x32_c2_bm_bist

export ADDITIONAL_LEFS      = $(SRAM_DIR)/lef/$(SRAM_NAME).lef
export ADDITIONAL_GDS       = $(SRAM_DIR)/gds/$(SRAM_NAME).gds
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_slow_1p08V_125C.lib
export ADDITIONAL_TYP_LIBS  = $(SRAM_DIR)/lib/$(SRAM_NAME)_typ_1p20V_25C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_fast_1p32V_m55C.lib

# Slow corner for mapping and repair, fast for hold
export CORNERS   = slow fast
export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

export DFF_MAP_FILE           = $(FLOW_ROOT)/flow/common/scan_flops.v
export ABC_AREA               = 1
export REMOVE_ABC_BUFFERS     = 1
export ABC_CLOCK_PERIOD_IN_PS = 8510
export SYNTH_HIERARCHICAL     = 0

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Same free area as the first outline, at 52% starting utilization, on the
# 4:1 die: 3,208 sites by 314 rows
export DIE_AREA  = 0 0 1560.00 1209.60
export CORE_AREA = 10.08 11.34 1549.92 1198.26

export PRE_FLOORPLAN_TCL    = $(FLOW_ROOT)/flow/common/scan_enable.tcl
export FOOTPRINT_TCL        = $(FLOW_ROOT)/flow/superlayer/pins.tcl
export LOAD_ADDITIONAL_FILES = 0
export MACRO_PLACEMENT_TCL  = $(FLOW_ROOT)/flow/superlayer/macros.tcl
export MACRO_PLACE_HALO     = 10 10
export PDN_TCL              = $(FLOW_ROOT)/flow/superlayer/pdn.tcl
export POST_PDN_TCL         = $(FLOW_ROOT)/flow/superlayer/sram_keepout.tcl

export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY         = 0.60
export GPL_TIMING_DRIVEN     = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SETUP_SLACK_MARGIN    = 0.0
export SKIP_REPORT_METRICS   = 0

# Chains are stitched by location once the cells have places
export POST_GLOBAL_PLACE_TCL = $(FLOW_ROOT)/scripts/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_ROOT)/flow/common/connect_supplies.tcl

# ----------------------------------------------------------------------------
# Clock tree, routing and finishing
# ----------------------------------------------------------------------------

include $(FLOW_ROOT)/flow/superlayer/backend.mk
include $(FLOW_ROOT)/flow/superlayer/route.mk
