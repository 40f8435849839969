# ============================================================================
# stages.mk : superlayer partition stages and targets
# ============================================================================

$(eval $(call stage_rule,superlayer,synth,synth,$(PLATFORM_QC)/config.mk $(SL_DIR)/config.mk \
  $(FLOW_ROOT)/flow/common/scan_flops.v $(FLOW_ROOT)/constraints/superlayer/func.sdc \
  $(FLOW_ROOT)/designs/superlayer.json $(call design_files,superlayer)))
$(eval $(call stage_rule,superlayer,floorplan,floorplan,$(call stamp,superlayer,synth) \
  $(FLOW_ROOT)/flow/common/scan_enable.tcl $(SL_DIR)/pins.tcl $(SL_DIR)/macros.tcl $(SL_DIR)/pdn.tcl \
  $(SL_DIR)/sram_keepout.tcl))
$(eval $(call stage_rule,superlayer,place,place,$(call stamp,superlayer,floorplan) \
  $(FLOW_ROOT)/scripts/scan_stitch.tcl $(FLOW_ROOT)/flow/common/connect_supplies.tcl))

# ----------------------------------------------------------------------------
# Partition superlayer
# ----------------------------------------------------------------------------

synth-superlayer: setup $(call stamp,superlayer,synth)
	python3 $(FLOW_ROOT)/scripts/check_withdrawn.py $(call results,superlayer)/1_2_yosys.v

floorplan-superlayer: synth-superlayer $(call stamp,superlayer,floorplan)
	python3 $(FLOW_ROOT)/scripts/check_floorplan.py superlayer $(call results,superlayer)/2_floorplan.odb --stage=floorplan

place-superlayer: floorplan-superlayer $(call stamp,superlayer,place)
	python3 $(FLOW_ROOT)/scripts/check_withdrawn.py $(call results,superlayer)/3_place.odb
	python3 $(FLOW_ROOT)/scripts/check_floorplan.py superlayer $(call results,superlayer)/3_place.odb --chains

timing-superlayer: place-superlayer
	cd $(FLOW_ROOT) && LEVEL=superlayer openroad -no_splash -exit -threads $(NUM_CORES) \
	  flow/common/placed_timing.tcl > $(FLOW_BUILD)/superlayer/placed_timing.log 2>&1
	grep -E "^wns|^worst slack|^tns" $(FLOW_BUILD)/superlayer/placed_timing.log

# ----------------------------------------------------------------------------
# Clock tree, routing and finishing
# ----------------------------------------------------------------------------

SL_RESULTS := $(call results,superlayer)
SL_BACKEND := $(SL_DIR)/config.mk $(SL_DIR)/backend.mk

# The tree and the repair after it run as two sessions of their own, each
# checked by the database it leaves, because ORFS's run target hides the
# exit status behind tee. The tree script runs from a copy, so that an edit
# during the run cannot change it halfway.
SL_OBJECTS := $(FLOW_BUILD)/superlayer/objects/ihp-sg13g2/superlayer/base
$(call stamp,superlayer,cts): $(call inputs,superlayer,cts,$(call stamp,superlayer,place) $(SL_BACKEND) \
  $(FLOW_ROOT)/flow/clock/partition_cts.tcl $(SL_DIR)/cts_repair.tcl \
  $(FLOW_ROOT)/constraints/superlayer/flow.sdc)
	$(call orfs,superlayer,clean_cts)
	mkdir -p $(SL_OBJECTS)
	cp $(FLOW_ROOT)/flow/clock/partition_cts.tcl $(SL_OBJECTS)/partition_cts.tcl
	$(call orfs,superlayer,run RUN_SCRIPT=$(SL_OBJECTS)/partition_cts.tcl RUN_LOG_NAME_STEM=4_1_cts)
	test -f $(SL_RESULTS)/4_1_cts.odb
	$(call orfs,superlayer,run RUN_SCRIPT=$(SL_DIR)/cts_repair.tcl RUN_LOG_NAME_STEM=4_2_cts_repair)
	test -f $(SL_RESULTS)/4_cts.odb
	touch $@

$(call stamp,superlayer,grt): $(call inputs,superlayer,grt,$(call stamp,superlayer,cts) $(SL_DIR)/route_layers.tcl $(SL_DIR)/route.mk)
	$(call orfs,superlayer,clean_route)
	$(call orfs,superlayer,do-grt)
	touch $@

$(call stamp,superlayer,route): $(call inputs,superlayer,route,$(call stamp,superlayer,grt) $(SL_DIR)/route.mk)
	rm -f $(SL_RESULTS)/5_2_route.odb $(SL_RESULTS)/5_3_fillcell.odb $(SL_RESULTS)/5_route.odb $(SL_RESULTS)/5_route.sdc
	$(call orfs,superlayer,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)
	touch $@

# Setup, hold and electrical misses left after routing are repaired on the
# routed database. The router's 5_3_fillcell.odb is extracted in a session
# of its own, and the next one repairs on those parasitics and routes the
# touched nets again. The result is extracted once more, and the last
# session repairs SRAM input slews on it, routes the touched nets again,
# repairs antennas, places fill and writes 5_route.odb for the finishing
# stage. The repair has a stamp of its own, so an edit of the later
# sessions does not run it again.
$(call stamp,superlayer,eco): $(call inputs,superlayer,eco,$(call stamp,superlayer,route) $(SL_DIR)/eco.tcl \
  $(SL_DIR)/eco_extract.tcl $(SL_DIR)/eco_views.tcl $(FLOW_ROOT)/flow/common/eco_common.tcl \
  $(SL_DIR)/route_layers.tcl $(FLOW_ROOT)/constraints/superlayer/flow.sdc)
	rm -f $(SL_OBJECTS)/5_4_eco_routed.odb $(SL_OBJECTS)/eco_before_slow.spef $(SL_OBJECTS)/eco_before_fast.spef
	$(call orfs,superlayer,run RUN_SCRIPT=$(SL_DIR)/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract \
	  ECO_DATABASE=$(SL_RESULTS)/5_3_fillcell.odb ECO_PARASITICS=eco_before)
	test -f $(SL_OBJECTS)/eco_before_fast.spef
	$(call orfs,superlayer,run RUN_SCRIPT=$(SL_DIR)/eco.tcl RUN_LOG_NAME_STEM=5_4_eco)
	test -f $(SL_OBJECTS)/5_4_eco_routed.odb
	touch $@

SL_CLOSE_TCL  := $(SL_DIR)/eco_close.tcl
SL_ECO_EXTRA  := $(FLOW_ROOT)/flow/common/eco_bar.tcl

$(call stamp,superlayer,eco_finish): $(call inputs,superlayer,eco_finish,$(call stamp,superlayer,eco) \
  $(SL_DIR)/eco_extract.tcl $(SL_CLOSE_TCL) $(SL_DIR)/eco_reroute.txt $(SL_DIR)/antenna_pins.txt \
  $(SL_DIR)/eco_views.tcl \
  $(FLOW_ROOT)/flow/common/eco_common.tcl $(SL_DIR)/route_layers.tcl $(SL_ECO_EXTRA) \
  $(FLOW_ROOT)/constraints/superlayer/flow.sdc)
	rm -f $(SL_RESULTS)/5_4_eco.odb $(SL_OBJECTS)/eco_rerouted_slow.spef $(SL_OBJECTS)/eco_rerouted_fast.spef
	$(call orfs,superlayer,run RUN_SCRIPT=$(SL_DIR)/eco_extract.tcl RUN_LOG_NAME_STEM=5_5_eco_extract \
	  ECO_DATABASE=$(SL_OBJECTS)/5_4_eco_routed.odb ECO_PARASITICS=eco_rerouted)
	test -f $(SL_OBJECTS)/eco_rerouted_fast.spef
	$(call orfs,superlayer,run RUN_SCRIPT=$(SL_CLOSE_TCL) RUN_LOG_NAME_STEM=5_6_eco_finish)
	test -f $(SL_RESULTS)/5_4_eco.odb
	cp $(SL_RESULTS)/5_4_eco.odb $(SL_RESULTS)/5_route.odb
	touch $@

$(eval $(call stage_rule,superlayer,final,finish,$(call stamp,superlayer,eco_finish)))

# Views for the top. They are the hand-off views of make views, written
# from the same extraction as sign-off's parasitics, one corner a session,
# so that the top closes against what is handed off. The view files stay
# in build/views, where make views finds them current.
SL_VIEWS := $(FLOW_BUILD)/views/superlayer
$(call stamp,superlayer,abstract): $(call inputs,superlayer,abstract,$(call stamp,superlayer,final) \
  $(FLOW_ROOT)/flow/views/extract.tcl $(FLOW_ROOT)/flow/views/timing_model.tcl \
  $(FLOW_ROOT)/flow/views/views.mk $(FLOW_ROOT)/flow/common/eco_common.tcl \
  $(FLOW_ROOT)/constraints/superlayer/func.sdc)
	rm -f $(SL_RESULTS)/superlayer.lef $(SL_RESULTS)/superlayer_*.lib $(SL_VIEWS)/work/extract.done
	$(MAKE) --no-print-directory -C $(FLOW_ROOT) $(foreach corner,slow typ fast,$(SL_VIEWS)/superlayer_$(corner).lib)
	for corner in slow typ fast; do \
	  cp $(SL_VIEWS)/superlayer_$$corner.lib $(SL_RESULTS)/superlayer_$$corner.lib || exit 1; \
	done
	cp $(SL_VIEWS)/superlayer.lef $(SL_RESULTS)/superlayer.lef
	touch $@

.PHONY: cts-superlayer grt-superlayer route-superlayer eco-superlayer final-superlayer

cts-superlayer: $(call stamp,superlayer,cts)
	python3 $(FLOW_ROOT)/scripts/check_withdrawn.py $(SL_RESULTS)/4_cts.odb

grt-superlayer: cts-superlayer $(call stamp,superlayer,grt)
	python3 $(FLOW_ROOT)/scripts/check_withdrawn.py $(SL_RESULTS)/5_1_grt.odb

route-superlayer: grt-superlayer $(call stamp,superlayer,route)
	python3 $(FLOW_ROOT)/scripts/check_withdrawn.py $(SL_RESULTS)/5_route.odb

eco-superlayer: route-superlayer $(call stamp,superlayer,eco) $(call stamp,superlayer,eco_finish)
	python3 $(FLOW_ROOT)/scripts/check_withdrawn.py $(SL_RESULTS)/5_route.odb

final-superlayer: eco-superlayer $(call stamp,superlayer,final)
	python3 $(FLOW_ROOT)/scripts/check_withdrawn.py $(SL_RESULTS)/6_final.odb
	test -f $(SL_RESULTS)/6_final.gds

abstract-superlayer: final-superlayer $(call stamp,superlayer,abstract)
