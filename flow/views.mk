VIEWS_SDC := constraints/views.sdc
VIEW_CORNERS := slow typical fast
VIEW_MODES := func shift

# revisions: 1.07 GHz from the routed database, 1.11 GHz from the last ECO round at the faster period
ECO_BUILD ?= build/$(DESIGN)_1g11
ECO_SDC ?= $(ECO_BUILD)/func.sdc
VIEW_REVISIONS := 1g07 1g11 1g07b 1g11b
FINAL_DIR_1g07 ?= $(BUILD)/final
VIEWS_DIR_1g07 ?= $(BUILD)/views
VIEWS_FUNC_SDC_1g07 ?= $(FUNC_SDC)
FINAL_DIR_1g11 ?= $(ECO_BUILD)/final
VIEWS_DIR_1g11 ?= $(ECO_BUILD)/views
VIEWS_FUNC_SDC_1g11 ?= $(ECO_SDC)
FINAL_DIR_1g07b ?= build/$(DESIGN)_b/final
VIEWS_DIR_1g07b ?= build/$(DESIGN)_b/views
VIEWS_FUNC_SDC_1g07b ?= $(FUNC_SDC)
FINAL_DIR_1g11b ?= build/$(DESIGN)_1g11_b/final
VIEWS_DIR_1g11b ?= build/$(DESIGN)_1g11_b/views
VIEWS_FUNC_SDC_1g11b ?= $(ECO_SDC)

# ports that have no arc in the functional mode: held by case analysis, or stopped at the clock muxes
VIEWS_NO_ARCS := scan_clk,scan_en,test_mode

.PHONY: views views-check-cases

# a hash file is rewritten only when the hash of its inputs differs, as for the stages
define update_hash
@mkdir -p $(@D)
@sha256sum $(1) | sha256sum > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# the functional constraints of a revision, or the shift constraints
mode_sdc = $(if $(filter func,$(1)),$(2),constraints/$(1).sdc)

VIEW_SCRIPTS := flow/settings.tcl flow/libraries.tcl

# $(1) views folder, $(2) final folder, $(3) functional constraints
define view_rules
views: $(1)/check.txt

# layout
$(1)/gds.hash: $(2)/$(DESIGN).gds FORCE
	$$(call update_hash,$(2)/$(DESIGN).gds)

$(1)/$(DESIGN).gds: $(1)/gds.hash
	cp $(2)/$(DESIGN).gds $$@

# abstract, netlist and parasitics
$(1)/views.hash: $(2)/$(DESIGN).gds FORCE
	$$(call update_hash,$(2)/$(DESIGN).odb $(VIEW_SCRIPTS) flow/views.tcl)

$(addprefix $(1)/$(DESIGN),.lef .v $(foreach corner,$(VIEW_CORNERS),_$(corner).spef)) &: $(1)/views.hash
	VIEWS_DIR=$(1) FINAL_DB=$(2)/$(DESIGN).odb \
		$(call run_layout,flow/views.tcl) > $(1)/views.log 2>&1 || { tail -20 $(1)/views.log; false; }

# constraints of each mode, one session a mode
$(foreach mode,$(VIEW_MODES),$(1)/sdc_$(mode).hash): $(1)/sdc_%.hash: $(1)/$(DESIGN)_slow.spef $(3) FORCE
	$$(call update_hash,$(2)/$(DESIGN).odb $$(call mode_sdc,$$*,$(3)) $(1)/$(DESIGN)_slow.spef \
		$(VIEW_SCRIPTS) flow/timing_view.tcl)

$(foreach mode,$(VIEW_MODES),$(1)/$(DESIGN)_$(mode).sdc): $(1)/$(DESIGN)_%.sdc: $(1)/sdc_%.hash
	MODE=$$* MODE_SDC=$$(call mode_sdc,$$*,$(3)) VIEWS_DIR=$(1) FINAL_DB=$(2)/$(DESIGN).odb \
		$(call run_layout,flow/timing_view.tcl) > $(1)/sdc_$$*.log 2>&1 || { tail -20 $(1)/sdc_$$*.log; false; }

# timing views, one session a corner
$(foreach corner,$(VIEW_CORNERS),$(1)/timing_$(corner).hash): $(1)/timing_%.hash: $(1)/$(DESIGN)_%.spef $(3) FORCE
	$$(call update_hash,$(2)/$(DESIGN).odb $(VIEWS_SDC) $(3) $(1)/$(DESIGN)_$$*.spef $(VIEW_SCRIPTS) flow/timing_view.tcl)

$(foreach corner,$(VIEW_CORNERS),$(1)/$(DESIGN)_$(corner).lib): $(1)/$(DESIGN)_%.lib: $(1)/timing_%.hash
	CORNER=$$* VIEWS_FUNC_SDC=$(3) VIEWS_SDC=$(VIEWS_SDC) VIEWS_DIR=$(1) FINAL_DB=$(2)/$(DESIGN).odb \
		$(call run_layout,flow/timing_view.tcl) > $(1)/timing_$$*.log 2>&1 || { tail -20 $(1)/timing_$$*.log; false; }

# Each mode's constraints are read back into a fresh session on the final database, and every view
# is checked against the others.
$(foreach mode,$(VIEW_MODES),$(1)/readback_$(mode).hash): $(1)/readback_%.hash: $(1)/$(DESIGN)_%.sdc FORCE
	$$(call update_hash,$(2)/$(DESIGN).odb $(1)/$(DESIGN)_$$*.sdc $(VIEW_SCRIPTS) flow/check_views.tcl)

$(foreach mode,$(VIEW_MODES),$(1)/readback_$(mode).log): $(1)/readback_%.log: $(1)/readback_%.hash
	READBACK_SDC=$(1)/$(DESIGN)_$$*.sdc FINAL_DB=$(2)/$(DESIGN).odb \
		$(call run_layout,flow/check_views.tcl) > $$@.new 2>&1 || { tail -20 $$@.new; false; }
	mv $$@.new $$@

VIEW_STAGE_HASHES_$(1) := $(addprefix $(1)/,gds.hash views.hash $(foreach corner,$(VIEW_CORNERS),timing_$(corner).hash) \
	$(foreach mode,$(VIEW_MODES),sdc_$(mode).hash))

$(1)/check.hash: $(1)/$(DESIGN).gds $(addprefix $(1)/$(DESIGN),$(foreach corner,$(VIEW_CORNERS),_$(corner).lib) \
		$(foreach mode,$(VIEW_MODES),_$(mode).sdc)) $(foreach mode,$(VIEW_MODES),$(1)/readback_$(mode).log) FORCE
	$$(call update_hash,$$(VIEW_STAGE_HASHES_$(1)) $(foreach mode,$(VIEW_MODES),$(1)/readback_$(mode).log) flow/check_views.py \
		checks/keepout.py checks/layout_read.py)

# The views must carry the core period of the revision's own functional constraints.
$(1)/check.txt: $(1)/check.hash
	period=$$$$(sed -n 's/^set core_period //p' $(3)); test -n "$$$$period" || { echo "no core period in $(3)"; false; }; \
	python3 flow/check_views.py --views $(1) --design $(DESIGN) --no-arcs $(VIEWS_NO_ARCS) --period core_clk=$$$$period \
		> $$@.new 2>&1; status=$$$$?; cat $$@.new; test $$$$status -eq 0
	python3 checks/keepout.py --def $(2)/$(DESIGN).def --gds $(1)/$(DESIGN).gds --lef $(1)/$(DESIGN).lef \
		> $(1)/keepout.txt 2>&1; status=$$$$?; grep -v '^Warning' $(1)/keepout.txt; test $$$$status -eq 0
	grep '^PASS' $(1)/keepout.txt >> $$@.new
	mv $$@.new $$@
endef
$(foreach revision,$(VIEW_REVISIONS),$(eval $(call view_rules,$(VIEWS_DIR_$(revision)),$(FINAL_DIR_$(revision)),$(VIEWS_FUNC_SDC_$(revision)))))

# the view check on small views, each bad in one way
VIEW_CASES := tests/cases/views
VIEW_CHECK_CASES := \
	lef=m8_obstruction.lef:obstruction.on.M8 \
	lef=missing_obstruction.lef:LEF..no.obstruction.on.M5 \
	lef=m9_supply_only.lef:VDD.has.no.pin.on.M8 \
	lef=pin_wrong_side.lef:hit_valid.lies.on.the.west.edge \
	lef=empty.lef:empty.lef.is.missing.or.empty \
	liberty=missing_port.lib:ports.missing.from.the.slow.Liberty \
	liberty=extra_pin.lib:pins.of.the.slow.Liberty.are.no.ports \
	liberty=wrong_direction.lib:differ.in.direction.from.the.LEF \
	liberty=missing_arc.lib:pf_valid.has.no.clock-to-output \
	liberty=unchecked_input.lib:read.inputs.have.no.setup.check \
	liberty=fast_slower.lib:fast.clock-to-output.of.pf_valid \
	liberty=misfit_table.lib:pf_valid.has.a.delay.table.that.does.not.fit \
	liberty=wrong_period.lib:core_clk.period.of.934.6 \
	liberty=no_derates_note.lib:does.not.state.its.derates \
	netlist=extra_port.v:ports.differ.between.the.LEF.and.the.netlist \
	spef=truncated_slow.spef:slow.SPEF.ends.before \
	gds=other_top.gds:GDS.has.no.cell.opuwo_pfe \
	sdc=wrong_period_func.sdc:func.constraints.give.core_clk.a.period.of.934.6 \
	readback=unmatched_readback.log:func.constraints.do.not.read.back \
	readback=error_readback.log:func.constraints.do.not.read.back

views-check-cases:
	@mkdir -p $(BUILD)/view_cases
	@python3 flow/check_views.py --views $(VIEW_CASES)/clean --design opuwo_pfe --no-arcs $(VIEWS_NO_ARCS) \
		--period core_clk=900.9 > $(BUILD)/view_cases/clean.out 2>&1 \
		|| { cat $(BUILD)/view_cases/clean.out; echo "check_views failed on the clean views"; exit 1; }
	@for case in $(VIEW_CHECK_CASES); do \
		IFS=: read replaced reason <<< "$$case"; \
		out=$(BUILD)/view_cases/$${replaced#*=}.out; \
		python3 flow/check_views.py --views $(VIEW_CASES)/clean --design opuwo_pfe --no-arcs $(VIEWS_NO_ARCS) \
			--period core_clk=900.9 --$${replaced%%=*} $(VIEW_CASES)/$${replaced#*=} > $$out 2>&1; status=$$?; \
		grep '^FAIL' $$out; \
		if [ $$status -ne 1 ] || [ $$(grep -c '^FAIL' $$out) -ne 1 ] || ! grep -q "^FAIL: .*$$reason" $$out; then \
			echo "check_views did not fail on $${replaced#*=} as expected"; exit 1; fi; \
	done; echo "check_views passed the clean views and failed on every bad one"
