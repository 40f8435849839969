# ============================================================================
# flow.mk : physical flow targets for both levels
# ============================================================================

FLOW_ROOT   := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_BUILD  := $(FLOW_ROOT)/build
PLATFORM_QC := $(FLOW_BUILD)/platform/ihp-sg13g2
NUM_CORES   ?= 8

# One ORFS invocation per level, each with its own work area under build/
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_ROOT)/flow/$(1)/config.mk WORK_HOME=$(FLOW_BUILD)/$(1) \
  FLOW_ROOT=$(FLOW_ROOT) NUM_CORES=$(NUM_CORES) TMPDIR=/tmp $(2)

results = $(FLOW_BUILD)/$(1)/results/ihp-sg13g2/$(1)/base

.PHONY: setup \
  synth-superlayer floorplan-superlayer place-superlayer abstract-superlayer \
  synth-concentrator floorplan-concentrator place-concentrator \
  check-withdrawn check-floorplan timing-superlayer timing-concentrator

# ----------------------------------------------------------------------------
# Qualified platform
# ----------------------------------------------------------------------------

setup: $(PLATFORM_QC)/config.mk

$(PLATFORM_QC)/config.mk: $(FLOW_ROOT)/scripts/qualified_cells.py
	cd $(FLOW_ROOT) && python3 scripts/qualified_cells.py \
	  --platform $(PLATFORM_QC) --list flow/qualified_cells.csv

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

# ORFS follows file times but not its settings, so each stage has a stamp
# that depends on the scripts and settings it reads. A changed input cleans
# that stage, and ORFS then rebuilds it and everything after it.
design_files = $(addprefix $(FLOW_ROOT)/,$(shell python3 -c \
  'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
  $(FLOW_ROOT)/designs/$(1).json))

stamp = $(FLOW_BUILD)/$(1)/$(2).stamp

# Level, stage name, ORFS target and the inputs that the stage reads
define stage_rule
$(call stamp,$(1),$(2)): $(4)
	mkdir -p $(FLOW_BUILD)/$(1)
	$(call orfs,$(1),clean_$(3))
	$(call orfs,$(1),$(3))
	touch $$@
endef

SL_DIR  := $(FLOW_ROOT)/flow/superlayer
TOP_DIR := $(FLOW_ROOT)/flow/concentrator

$(eval $(call stage_rule,superlayer,synth,synth,$(PLATFORM_QC)/config.mk $(SL_DIR)/config.mk \
  $(FLOW_ROOT)/flow/common/scan_flops.v $(FLOW_ROOT)/constraints/superlayer/func.sdc \
  $(FLOW_ROOT)/designs/superlayer.json $(call design_files,superlayer)))
$(eval $(call stage_rule,superlayer,floorplan,floorplan,$(call stamp,superlayer,synth) \
  $(FLOW_ROOT)/flow/common/scan_enable.tcl $(SL_DIR)/pins.tcl $(SL_DIR)/macros.tcl $(SL_DIR)/pdn.tcl))
$(eval $(call stage_rule,superlayer,place,place,$(call stamp,superlayer,floorplan)))

$(eval $(call stage_rule,concentrator,synth,synth,$(PLATFORM_QC)/config.mk $(TOP_DIR)/config.mk \
  $(FLOW_ROOT)/flow/common/scan_flops.v $(FLOW_ROOT)/constraints/concentrator/func.sdc \
  $(FLOW_ROOT)/designs/concentrator.json $(call design_files,concentrator) \
  $(call stamp,superlayer,abstract)))
$(eval $(call stage_rule,concentrator,floorplan,floorplan,$(call stamp,concentrator,synth) \
  $(FLOW_ROOT)/flow/common/scan_enable.tcl $(TOP_DIR)/pins.tcl $(TOP_DIR)/macros.tcl $(TOP_DIR)/rows.tcl \
  $(TOP_DIR)/pdn.tcl))
$(eval $(call stage_rule,concentrator,place,place,$(call stamp,concentrator,floorplan)))

# ----------------------------------------------------------------------------
# Partition superlayer
# ----------------------------------------------------------------------------

synth-superlayer: setup $(call stamp,superlayer,synth)
	python3 $(FLOW_ROOT)/scripts/check_withdrawn.py $(call results,superlayer)/1_2_yosys.v

floorplan-superlayer: synth-superlayer $(call stamp,superlayer,floorplan)
	python3 $(FLOW_ROOT)/scripts/check_floorplan.py superlayer $(call results,superlayer)/2_floorplan.odb --stage=floorplan

place-superlayer: floorplan-superlayer $(call stamp,superlayer,place)
	python3 $(FLOW_ROOT)/scripts/check_withdrawn.py $(call results,superlayer)/3_place.odb
	python3 $(FLOW_ROOT)/scripts/check_floorplan.py superlayer $(call results,superlayer)/3_place.odb

timing-superlayer: place-superlayer
	cd $(FLOW_ROOT) && LEVEL=superlayer openroad -no_splash -exit -threads $(NUM_CORES) \
	  flow/common/placed_timing.tcl > $(FLOW_BUILD)/superlayer/placed_timing.log 2>&1
	grep -E "^wns|^worst slack|^tns" $(FLOW_BUILD)/superlayer/placed_timing.log

# Views for the top, one corner per session so the fast view keeps its own
# clock-to-output
abstract-superlayer: $(call stamp,superlayer,abstract)

$(call stamp,superlayer,abstract): $(call stamp,superlayer,place)
	for corner in slow typ fast; do \
	  $(call orfs,superlayer,do-generate_abstract ABSTRACT_SOURCE=3_place CORNERS=$$corner) || exit 1; \
	done
	touch $@

# ----------------------------------------------------------------------------
# Top concentrator
# ----------------------------------------------------------------------------

synth-concentrator: setup $(call stamp,concentrator,synth)
	python3 $(FLOW_ROOT)/scripts/check_withdrawn.py $(call results,concentrator)/1_2_yosys.v

floorplan-concentrator: synth-concentrator $(call stamp,concentrator,floorplan)
	python3 $(FLOW_ROOT)/scripts/check_floorplan.py concentrator $(call results,concentrator)/2_floorplan.odb --stage=floorplan

place-concentrator: floorplan-concentrator $(call stamp,concentrator,place)
	python3 $(FLOW_ROOT)/scripts/check_withdrawn.py $(call results,concentrator)/3_place.odb
	python3 $(FLOW_ROOT)/scripts/check_floorplan.py concentrator $(call results,concentrator)/3_place.odb

timing-concentrator: place-concentrator
	cd $(FLOW_ROOT) && LEVEL=concentrator openroad -no_splash -exit -threads $(NUM_CORES) \
	  flow/common/placed_timing.tcl > $(FLOW_BUILD)/concentrator/placed_timing.log 2>&1
	grep -E "^wns|^worst slack|^tns" $(FLOW_BUILD)/concentrator/placed_timing.log

# ----------------------------------------------------------------------------
# Checks on whatever each level has built
# ----------------------------------------------------------------------------

check-withdrawn:
	python3 $(FLOW_ROOT)/scripts/check_withdrawn.py \
	  $(wildcard $(call results,superlayer)/*.odb $(call results,superlayer)/1_2_yosys.v \
	             $(call results,concentrator)/*.odb $(call results,concentrator)/1_2_yosys.v)

check-floorplan:
	python3 $(FLOW_ROOT)/scripts/check_floorplan.py superlayer $(call results,superlayer)/3_place.odb
