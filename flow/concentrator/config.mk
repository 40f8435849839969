# ============================================================================
# config.mk : concentrator top-level flow settings
# ============================================================================

FLOW_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

# ----------------------------------------------------------------------------
# Design and platform
# ----------------------------------------------------------------------------

export DESIGN_NAME     = concentrator
export DESIGN_NICKNAME = concentrator
export PLATFORM        = ihp-sg13g2
export PLATFORM_DIR    = $(FLOW_ROOT)/build/platform/ihp-sg13g2

export SYNTH_HDL_FRONTEND = slang
# The partition comes as its Liberty view, so its RTL is left out. Read
# blackboxed, slang would give it the RTL's local parameters, which the
# Liberty cell lacks, and hierarchy stops.
export VERILOG_FILES      = $(addprefix $(FLOW_ROOT)/,$(shell python3 -c \
  'import json,sys; print(" ".join(f for f in json.load(open(sys.argv[1]))["files"] if not f.startswith("rtl/superlayer/")))' \
  $(FLOW_ROOT)/designs/concentrator.json))
export SDC_FILE           = $(FLOW_ROOT)/constraints/concentrator/func.sdc

SRAM_DIR  = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_NAME = RM_IHPSG13_2P_512x32_c2_bm_bist

# Partition views: its own results by default, or a folder of saved views
# given as PARTITION on the command line, which starts no partition stage
PARTITION ?= $(FLOW_ROOT)/build/superlayer/results/ihp-sg13g2/superlayer/base
export PARTITION_RESULTS := $(abspath $(PARTITION))

export ADDITIONAL_LEFS      = $(SRAM_DIR)/lef/$(SRAM_NAME).lef $(PARTITION_RESULTS)/superlayer.lef
export ADDITIONAL_GDS       = $(SRAM_DIR)/gds/$(SRAM_NAME).gds
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_slow_1p08V_125C.lib $(PARTITION_RESULTS)/superlayer_slow.lib
export ADDITIONAL_TYP_LIBS  = $(SRAM_DIR)/lib/$(SRAM_NAME)_typ_1p20V_25C.lib $(PARTITION_RESULTS)/superlayer_typ.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_fast_1p32V_m55C.lib $(PARTITION_RESULTS)/superlayer_fast.lib
export ADDITIONAL_LIBS      = $(ADDITIONAL_SLOW_LIBS)
export SYNTH_BLACKBOXES     = superlayer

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

# Four 1,560 um partitions, three 40 um channels and 19.68 um margins
# across; up, a 30 um north strip, the 1,209.6 um partitions and a 359 um
# south strip. Aspect 3.95.
export DIE_AREA  = 0 0 6400.32 1621.62
export CORE_AREA = 10.08 11.34 6390.24 1610.28

export PRE_FLOORPLAN_TCL     = $(FLOW_ROOT)/flow/common/scan_enable.tcl
export FOOTPRINT_TCL         = $(FLOW_ROOT)/flow/concentrator/pins.tcl
export LOAD_ADDITIONAL_FILES = 0
export MACRO_PLACEMENT_TCL   = $(FLOW_ROOT)/flow/concentrator/macros.tcl
export MACRO_PLACE_HALO      = 10 10
export PDN_TCL               = $(FLOW_ROOT)/flow/concentrator/pdn.tcl
export TAPCELL_TCL           = $(FLOW_ROOT)/flow/concentrator/rows.tcl

export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1

# ----------------------------------------------------------------------------
# Later stages
# ----------------------------------------------------------------------------

# Each stage's settings are kept apart, so that a change reruns that stage
include $(FLOW_ROOT)/flow/concentrator/place.mk
include $(FLOW_ROOT)/flow/concentrator/cts.mk
include $(FLOW_ROOT)/flow/concentrator/route.mk
