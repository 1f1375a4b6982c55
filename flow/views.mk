VIEWS_DIR := $(BUILD)/views
VIEWS_SDC := constraints/views.sdc
VIEW_CORNERS := slow typical fast
FINAL_DB := $(BUILD)/final/$(DESIGN).odb

VIEW_SESSION_FILES := $(addprefix $(VIEWS_DIR)/$(DESIGN),.lef .v .sdc) \
	$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(corner).spef)
TIMING_VIEW_FILES := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(corner).lib)
TIMING_VIEW_HASHES := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/timing_$(corner).hash)

.PHONY: views
views: $(VIEWS_DIR)/$(DESIGN).gds $(VIEW_SESSION_FILES) $(TIMING_VIEW_FILES)

# a hash file is rewritten only when the hash of its inputs differs, as for the stages
define update_hash
@mkdir -p $(@D)
@sha256sum $(1) | sha256sum > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# layout
$(VIEWS_DIR)/gds.hash: $(BUILD)/final/$(DESIGN).gds FORCE
	$(call update_hash,$(BUILD)/final/$(DESIGN).gds)

$(VIEWS_DIR)/$(DESIGN).gds: $(VIEWS_DIR)/gds.hash
	cp $(BUILD)/final/$(DESIGN).gds $@

# abstract, netlist, parasitics and constraints
VIEW_SESSION_INPUTS := $(FINAL_DB) $(VIEWS_SDC) $(FUNC_SDC) flow/settings.tcl flow/libraries.tcl flow/views.tcl

$(VIEWS_DIR)/views.hash: $(BUILD)/final/$(DESIGN).gds FORCE
	$(call update_hash,$(VIEW_SESSION_INPUTS))

$(VIEW_SESSION_FILES) &: $(VIEWS_DIR)/views.hash
	VIEWS_DIR=$(VIEWS_DIR) FINAL_DB=$(FINAL_DB) VIEWS_SDC=$(VIEWS_SDC) \
		$(call run_layout,flow/views.tcl) > $(VIEWS_DIR)/views.log 2>&1 || { tail -20 $(VIEWS_DIR)/views.log; false; }

# timing views, one session a corner
TIMING_VIEW_INPUTS := $(FINAL_DB) $(VIEWS_SDC) $(FUNC_SDC) flow/settings.tcl flow/libraries.tcl flow/timing_view.tcl

$(TIMING_VIEW_HASHES): $(VIEWS_DIR)/timing_%.hash: $(VIEWS_DIR)/$(DESIGN)_%.spef FORCE
	$(call update_hash,$(TIMING_VIEW_INPUTS) $(VIEWS_DIR)/$(DESIGN)_$*.spef)

$(TIMING_VIEW_FILES): $(VIEWS_DIR)/$(DESIGN)_%.lib: $(VIEWS_DIR)/timing_%.hash
	CORNER=$* VIEWS_DIR=$(VIEWS_DIR) FINAL_DB=$(FINAL_DB) VIEWS_SDC=$(VIEWS_SDC) \
		$(call run_layout,flow/timing_view.tcl) > $(VIEWS_DIR)/timing_$*.log 2>&1 || { tail -20 $(VIEWS_DIR)/timing_$*.log; false; }
