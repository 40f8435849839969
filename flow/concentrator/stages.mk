# ============================================================================
# stages.mk : concentrator top stages and targets
# ============================================================================

# Placement and routing results depend on the thread count, so the top's
# stages always run on six. The stage rules expand their commands when they
# are defined, so the count is set around them as well as on each stamp.
TOP_CORES := 6
OTHER_CORES := $(NUM_CORES)
override NUM_CORES := $(TOP_CORES)
$(FLOW_BUILD)/concentrator/%.stamp: override NUM_CORES := $(TOP_CORES)

TOP_SDC  := $(FLOW_ROOT)/constraints/concentrator/func.sdc
TOP_BASE := $(call results,concentrator)

# Partition views. From the partition's own results they follow its
# abstract stage; from a folder given as PARTITION they are plain files, so
# that no partition stage runs.
SL_OWN_VIEWS := $(call results,superlayer)
PARTITION    ?= $(SL_OWN_VIEWS)
TOP_VIEWS    := $(abspath $(PARTITION))
ifeq ($(TOP_VIEWS),$(SL_OWN_VIEWS))
PARTITION_VIEWS := $(call stamp,superlayer,abstract)
else
PARTITION_VIEWS := $(addprefix $(TOP_VIEWS)/,superlayer.lef superlayer_slow.lib \
  superlayer_typ.lib superlayer_fast.lib)
endif

$(eval $(call stage_rule,concentrator,synth,synth,$(PLATFORM_QC)/config.mk $(TOP_DIR)/config.mk \
  $(FLOW_ROOT)/flow/common/scan_flops.v $(TOP_SDC) \
  $(FLOW_ROOT)/designs/concentrator.json $(call design_files,concentrator) \
  $(PARTITION_VIEWS)))
$(eval $(call stage_rule,concentrator,floorplan,floorplan,$(call stamp,concentrator,synth) \
  $(FLOW_ROOT)/flow/common/scan_enable.tcl $(TOP_DIR)/pins.tcl $(TOP_DIR)/macros.tcl $(TOP_DIR)/rows.tcl \
  $(TOP_DIR)/pdn.tcl))
$(eval $(call stage_rule,concentrator,place,place,$(call stamp,concentrator,floorplan) \
  $(TOP_DIR)/place.mk $(TOP_DIR)/global_place_post.tcl $(FLOW_ROOT)/scripts/scan_stitch.tcl))
override NUM_CORES := $(OTHER_CORES)

# ----------------------------------------------------------------------------
# Clock tree, routing and final stages
# ----------------------------------------------------------------------------

TOP_TREE_TCL  := $(FLOW_ROOT)/flow/clock/top_tree.tcl
TOP_BALANCE   := $(TOP_DIR)/clock_passes.tcl
TOP_GRT_TCL   := $(TOP_DIR)/route_balance.tcl
TOP_GRT_PRE   := $(TOP_DIR)/route_pre.tcl
TOP_ECO_TCL   := $(TOP_DIR)/eco_repair.tcl
TOP_ECO_EXTRA := $(FLOW_ROOT)/flow/common/eco_bar.tcl

# The trunks and H-trees are built by script, and the timing repair that
# ORFS would run after its own tree follows in a second session. ORFS's run
# target hides the exit status behind tee, so each session is checked by
# the database it leaves.
$(call stamp,concentrator,cts): $(call inputs,concentrator,cts,$(call stamp,concentrator,place) \
  $(TOP_TREE_TCL) $(TOP_BALANCE) $(TOP_DIR)/cts.mk $(TOP_DIR)/cts_repair.tcl \
  $(TOP_VIEWS)/clock_latency.txt)
	$(call orfs,concentrator,clean_cts)
	$(call orfs,concentrator,run RUN_SCRIPT=$(TOP_TREE_TCL) \
	  RUN_LOG_NAME_STEM=4_1_cts CLOCK_SKIP_REPAIR=1 CLOCK_SDC=$(TOP_SDC))
	test -f $(TOP_BASE)/4_1_cts.odb
	$(call orfs,concentrator,run RUN_SCRIPT=$(TOP_DIR)/cts_repair.tcl \
	  RUN_LOG_NAME_STEM=4_2_cts_repair TOP_SDC=$(TOP_SDC))
	test -f $(TOP_BASE)/4_cts.odb
	touch $@

$(call stamp,concentrator,route): $(call inputs,concentrator,route,$(call stamp,concentrator,cts) \
  $(TOP_DIR)/route.mk $(TOP_GRT_TCL) $(TOP_GRT_PRE) $(TOP_DIR)/route_layers.tcl \
  $(TOP_BALANCE) \
  $(TOP_DIR)/partition_antennas.tcl $(TOP_DIR)/detail_route_pre.tcl $(TOP_DIR)/detail_route_post.tcl \
  $(TOP_VIEWS)/clock_latency.txt)
	$(call orfs,concentrator,clean_route)
	$(call orfs,concentrator,run RUN_SCRIPT=$(TOP_GRT_TCL) RUN_LOG_NAME_STEM=5_1_grt)
	test -f $(TOP_BASE)/5_1_grt.odb
	$(call orfs,concentrator,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)
	touch $@

# Hold, setup and electrical misses left after routing are repaired on the
# routed database. The first session extracts the router's 5_3_fillcell.odb,
# the second repairs and routes the changed nets again, and the third
# buffers any SRAM input that the second left over its slew limit on the
# extracted wires. The result is 5_route.odb for the final stage.
TOP_OBJECTS := $(FLOW_BUILD)/concentrator/objects/ihp-sg13g2/concentrator/base
$(call stamp,concentrator,eco): $(call inputs,concentrator,eco,$(call stamp,concentrator,route) \
  $(TOP_DIR)/eco_extract.tcl $(TOP_ECO_TCL) $(TOP_DIR)/eco_slew.tcl $(TOP_DIR)/antenna_pins.txt $(TOP_DIR)/eco_views.tcl \
  $(FLOW_ROOT)/flow/common/eco_common.tcl $(TOP_BALANCE) $(TOP_ECO_EXTRA) \
  $(TOP_DIR)/route_layers.tcl \
  $(TOP_DIR)/route.mk $(TOP_DIR)/cts.mk \
  $(TOP_SDC))
	rm -f $(TOP_BASE)/5_4_eco.odb $(TOP_OBJECTS)/eco_before_slow.spef $(TOP_OBJECTS)/eco_before_fast.spef
	$(call orfs,concentrator,run RUN_SCRIPT=$(TOP_DIR)/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract TOP_SDC=$(TOP_SDC))
	test -f $(TOP_OBJECTS)/eco_before_fast.spef
	$(call orfs,concentrator,run RUN_SCRIPT=$(TOP_ECO_TCL) RUN_LOG_NAME_STEM=5_4_eco TOP_SDC=$(TOP_SDC))
	test -f $(TOP_BASE)/5_4_eco.odb
	$(call orfs,concentrator,run RUN_SCRIPT=$(TOP_DIR)/eco_slew.tcl RUN_LOG_NAME_STEM=5_5_eco_slew TOP_SDC=$(TOP_SDC))
	test -f $(TOP_BASE)/5_4_eco.odb
	cp $(TOP_BASE)/5_4_eco.odb $(TOP_BASE)/5_route.odb
	touch $@

$(call stamp,concentrator,final): $(call stamp,concentrator,eco) $(wildcard $(TOP_VIEWS)/6_final.gds)
	$(call orfs,concentrator,clean_finish)
	$(call orfs,concentrator,do-finish do-gds)
	touch $@

# ----------------------------------------------------------------------------
# Top concentrator
# ----------------------------------------------------------------------------

synth-concentrator: setup $(call stamp,concentrator,synth)
	python3 $(FLOW_ROOT)/scripts/check_withdrawn.py $(TOP_BASE)/1_2_yosys.v

floorplan-concentrator: synth-concentrator $(call stamp,concentrator,floorplan)
	python3 $(FLOW_ROOT)/scripts/check_floorplan.py concentrator $(TOP_BASE)/2_floorplan.odb --stage=floorplan

place-concentrator: floorplan-concentrator $(call stamp,concentrator,place)
	python3 $(FLOW_ROOT)/scripts/check_withdrawn.py $(TOP_BASE)/3_place.odb
	python3 $(FLOW_ROOT)/scripts/check_floorplan.py concentrator $(TOP_BASE)/3_place.odb

timing-concentrator: place-concentrator
	cd $(FLOW_ROOT) && LEVEL=concentrator openroad -no_splash -exit -threads $(TOP_CORES) \
	  flow/common/placed_timing.tcl > $(FLOW_BUILD)/concentrator/placed_timing.log 2>&1
	grep -E "^wns|^worst slack|^tns" $(FLOW_BUILD)/concentrator/placed_timing.log

cts-concentrator: place-concentrator $(call stamp,concentrator,cts)
	python3 $(FLOW_ROOT)/scripts/check_withdrawn.py $(TOP_BASE)/4_cts.odb

route-concentrator: cts-concentrator $(call stamp,concentrator,route)
	python3 $(FLOW_ROOT)/scripts/check_withdrawn.py $(TOP_BASE)/5_route.odb

eco-concentrator: route-concentrator $(call stamp,concentrator,eco)
	python3 $(FLOW_ROOT)/scripts/check_withdrawn.py $(TOP_BASE)/5_route.odb

final-concentrator: eco-concentrator $(call stamp,concentrator,final)
	python3 $(FLOW_ROOT)/scripts/check_withdrawn.py $(TOP_BASE)/6_final.odb
	python3 $(FLOW_ROOT)/scripts/check_floorplan.py concentrator $(TOP_BASE)/6_final.odb --chains
