# ============================================================================
# synth_check.mk : top synthesis with the partition as a black box
# ============================================================================

# For the early constraint check in CI, which runs before the partition
# has views: the partition is read from its RTL and kept as a black box.

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

export VERILOG_FILES = $(addprefix $(FLOW_ROOT)/,$(shell python3 -c \
  'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
  $(FLOW_ROOT)/designs/concentrator.json))

export ADDITIONAL_LEFS      = $(SRAM_DIR)/lef/$(SRAM_NAME).lef
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_slow_1p08V_125C.lib
export ADDITIONAL_TYP_LIBS  = $(SRAM_DIR)/lib/$(SRAM_NAME)_typ_1p20V_25C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_fast_1p32V_m55C.lib
export ADDITIONAL_LIBS      = $(ADDITIONAL_SLOW_LIBS)
export LIB_FILES            = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
