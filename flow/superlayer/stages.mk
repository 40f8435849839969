# ============================================================================
# stages.mk : superlayer partition stages and targets
# ============================================================================

$(eval $(call stage_rule,superlayer,synth,synth,$(PLATFORM_QC)/config.mk $(SL_DIR)/config.mk \
  $(FLOW_ROOT)/flow/common/scan_flops.v $(FLOW_ROOT)/constraints/superlayer/func.sdc \
  $(FLOW_ROOT)/designs/superlayer.json $(call design_files,superlayer)))
$(eval $(call stage_rule,superlayer,floorplan,floorplan,$(call stamp,superlayer,synth) \
  $(FLOW_ROOT)/flow/common/scan_enable.tcl $(SL_DIR)/pins.tcl $(SL_DIR)/macros.tcl $(SL_DIR)/pdn.tcl))
$(eval $(call stage_rule,superlayer,place,place,$(call stamp,superlayer,floorplan)))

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
