FLOW_VIEWS := $(FLOW_BUILD)/views
FLOW_CORNERS := slow fast
FLOW_BLOCK_VIEWS := $(FLOW_VIEWS)/$(FLOW_TOP).lef $(FLOW_VIEWS)/$(FLOW_TOP).v $(FLOW_VIEWS)/$(FLOW_TOP)_func.sdc
FLOW_CORNER_STAMPS := $(foreach corner,$(FLOW_CORNERS),$(FLOW_BUILD)/7_views_$(corner).sha)
FLOW_PARASITICS := $(foreach corner,$(FLOW_CORNERS),$(FLOW_VIEWS)/$(FLOW_TOP)_$(corner).spef)
FLOW_MODELS := $(foreach corner,$(FLOW_CORNERS),$(FLOW_VIEWS)/$(FLOW_TOP)_$(corner).lib)

.PHONY: views
views: $(FLOW_VIEWS)/$(FLOW_TOP).gds $(FLOW_BLOCK_VIEWS) $(FLOW_VIEWS)/$(FLOW_TOP)_shift.sdc $(FLOW_PARASITICS) $(FLOW_MODELS)

# Runs a tool as run does, and removes the views it makes before the run and after a failure, so that a view
# that could not be written is never left behind empty, partial or from an earlier database.
define run_views
@echo "flow: $(1)"
@rm -f $(2)
@$(3) > $(FLOW_LOGS)/$(1).log 2>&1 || { tail -40 $(FLOW_LOGS)/$(1).log; rm -f $(2); exit 1; }
endef

# GDS
$(FLOW_BUILD)/7_gds.sha: $(FLOW_BUILD)/6_final.gds flow-force
	$(call stamp,$<)

$(FLOW_VIEWS)/$(FLOW_TOP).gds: $(FLOW_BUILD)/7_gds.sha
	@mkdir -p $(@D)
	$(call run_views,7_gds,$@,{ cp $(FLOW_BUILD)/6_final.gds $@ && test -s $@; })

# ABSTRACT, NETLIST AND CONSTRAINTS
$(FLOW_BUILD)/7_views.sha: $(FLOW_BUILD)/6_final.odb $(FLOW_PARASITICS) flow-force
	$(call stamp,$< $(FLOW_PARASITICS) $(FLOW_COMMON) $(FLOW_SDC) flow/views.tcl)

$(FLOW_BLOCK_VIEWS) &: $(FLOW_BUILD)/7_views.sha
	$(call run_views,7_views,$(FLOW_BLOCK_VIEWS),$(OPENROAD) flow/views.tcl)

# SHIFT-MODE CONSTRAINTS
$(FLOW_BUILD)/7_views_shift.sha: $(FLOW_BUILD)/6_final.odb $(FLOW_PARASITICS) flow-force
	$(call stamp,$< $(FLOW_PARASITICS) $(FLOW_COMMON) $(FLOW_SDC) flow/views_shift.tcl)

$(FLOW_VIEWS)/$(FLOW_TOP)_shift.sdc: $(FLOW_BUILD)/7_views_shift.sha
	$(call run_views,7_views_shift,$@,$(OPENROAD) flow/views_shift.tcl)

# PARASITICS AND TIMING MODELS
# Every corner has a session of its own, with only that corner's Liberty loaded.
$(FLOW_CORNER_STAMPS): $(FLOW_BUILD)/7_views_%.sha: $(FLOW_BUILD)/6_final.odb flow-force
	$(call stamp,$< $(FLOW_COMMON) $(FLOW_SDC) $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules flow/views_corner.tcl,$*)

$(FLOW_VIEWS)/$(FLOW_TOP)_%.spef $(FLOW_VIEWS)/$(FLOW_TOP)_%.lib: $(FLOW_BUILD)/7_views_%.sha
	$(call run_views,7_views_$*,$(FLOW_VIEWS)/$(FLOW_TOP)_$*.spef $(FLOW_VIEWS)/$(FLOW_TOP)_$*.lib,env FLOW_CORNER=$* $(OPENROAD) flow/views_corner.tcl)
	@grep -E "^$* setup" $(FLOW_LOGS)/7_views_$*.log
