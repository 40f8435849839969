# ============================================================================
# views.mk : hand-off views of both levels
# ============================================================================

VIEWS        := $(FLOW_BUILD)/views
VIEW_LEVELS  := superlayer concentrator
VIEW_CORNERS := slow typ fast
VIEW_MODES   := func shift
VIEW_SCRIPTS := $(FLOW_ROOT)/flow/views

.PHONY: views cell-list

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------

# Level, script, extra variables and log name. A failed session prints the
# end of its log.
view_session = cd $(FLOW_ROOT) && FLOW_ROOT=$(FLOW_ROOT) PLATFORM_DIR=$(PLATFORM_QC) \
  RCX_RULES=$(PLATFORM_QC)/rcx_patterns.rules VIEW_LEVEL=$(1) RESULTS_DIR=$(call results,$(1)) \
  VIEWS_DIR=$(VIEWS)/$(1) $(3) openroad -no_splash -exit -threads $(NUM_CORES) $(VIEW_SCRIPTS)/$(2).tcl \
  > $(VIEWS)/$(1)/work/$(4).log 2>&1 || { tail -20 $(VIEWS)/$(1)/work/$(4).log; exit 1; }

# ----------------------------------------------------------------------------
# Views of one level
# ----------------------------------------------------------------------------

# Level and the views of other levels that its timing views read. The
# extraction writes the netlists, the LEF abstract and the SPEF of every
# corner.
define view_rules
$(VIEWS)/$(1)/work/extract.done: $(call results,$(1))/6_final.odb $(VIEW_SCRIPTS)/extract.tcl \
  $(FLOW_ROOT)/flow/common/eco_common.tcl
	mkdir -p $(VIEWS)/$(1)/work
	rm -f $$@
	$(call view_session,$(1),extract,,extract)
	touch $$@

$(VIEWS)/$(1)/$(1)_%.lib: $(VIEWS)/$(1)/work/extract.done $(VIEW_SCRIPTS)/timing_model.tcl \
  $(FLOW_ROOT)/constraints/$(1)/func.sdc $(2)
	$(call view_session,$(1),timing_model,VIEW_CORNER=$$*,timing_model_$$*)

$(VIEWS)/$(1)/$(1)_%.sdc: $(VIEWS)/$(1)/work/extract.done $(VIEW_SCRIPTS)/constraints.tcl \
  $(FLOW_ROOT)/constraints/$(1)/%.sdc $(2)
	$(call view_session,$(1),constraints,VIEW_MODE=$$*,constraints_$$*)

$(VIEWS)/$(1)/$(1).gds: $(call results,$(1))/6_final.gds
	mkdir -p $(VIEWS)/$(1)
	cp $$< $$@
endef

$(eval $(call view_rules,superlayer))
$(eval $(call view_rules,concentrator,$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/superlayer/superlayer_$(corner).lib)))

level_views = $(VIEWS)/$(1)/$(1).gds $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(1)/$(1)_$(corner).lib) \
  $(foreach mode,$(VIEW_MODES),$(VIEWS)/$(1)/$(1)_$(mode).sdc)

# ----------------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------------

$(VIEWS)/qualified_cells.csv: $(FLOW_ROOT)/flow/qualified_cells.csv
	mkdir -p $(VIEWS)
	cp $< $@

views: $(foreach level,$(VIEW_LEVELS),$(call level_views,$(level))) $(VIEWS)/qualified_cells.csv
	cd $(FLOW_ROOT) && python3 scripts/cell_list.py --platform $(PLATFORM_QC) --output $(VIEWS)/qualified_cells.csv --check
	cd $(FLOW_ROOT) && python3 scripts/read_views.py $(VIEWS) --platform $(PLATFORM_QC) --jobs $(NUM_CORES)

# The list is generated from the kit, the specification and the qualified
# platform copy, and committed
cell-list: setup
	cd $(FLOW_ROOT) && python3 scripts/cell_list.py --platform $(PLATFORM_QC) --output flow/qualified_cells.csv
