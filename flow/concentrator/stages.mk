# ============================================================================
# stages.mk : concentrator top stages and targets
# ============================================================================

$(eval $(call stage_rule,concentrator,synth,synth,$(PLATFORM_QC)/config.mk $(TOP_DIR)/config.mk \
  $(FLOW_ROOT)/flow/common/scan_flops.v $(FLOW_ROOT)/constraints/concentrator/func.sdc \
  $(FLOW_ROOT)/designs/concentrator.json $(call design_files,concentrator) \
  $(call stamp,superlayer,abstract)))
$(eval $(call stage_rule,concentrator,floorplan,floorplan,$(call stamp,concentrator,synth) \
  $(FLOW_ROOT)/flow/common/scan_enable.tcl $(TOP_DIR)/pins.tcl $(TOP_DIR)/macros.tcl $(TOP_DIR)/rows.tcl \
  $(TOP_DIR)/pdn.tcl))
$(eval $(call stage_rule,concentrator,place,place,$(call stamp,concentrator,floorplan)))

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
