SHELL := /bin/bash
DESIGN := opuwo_pfe
BUILD ?= build/$(DESIGN)
THREADS := 8
NUM_REGIONS ?= 24
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
export THREADS PLATFORM_DIR

FILE_LIST ?= rtl/files.f
RTL_FILES := $(shell cat $(FILE_LIST))
FUNC_SDC := constraints/func.sdc
CLOCK_PORTS := core_clk,mgmt_clk,scan_clk
FLOW_SDC := constraints/flow.sdc

include tools/tools.mk
include tools/sim.mk

.PHONY: spares-check-cases spares-picture signoff-lane-1g07 signoff-lane-1g11 release-lane-1g07 release-lane-1g11 ci keepout-check-cases targets-check-cases synth floorplan place cts route final signoff ci-flow flow-check-cases picture routed-picture corner-picture congestion-picture release equivalence checks check-cases eco-check-cases clean FORCE
.DELETE_ON_ERROR:

synth: $(BUILD)/synth/$(DESIGN).v
floorplan: $(BUILD)/floorplan.odb
place: $(BUILD)/placed.odb
cts: $(BUILD)/cts.odb
route: $(BUILD)/routed.odb
final: $(BUILD)/final/$(DESIGN).gds

# A stage reruns only when the content of its inputs changes. Each stage has a hash file that is
# rewritten only when the hash differs, so fresh checkouts with new dates rebuild nothing.
SYNTH_INPUTS := $(FILE_LIST) $(RTL_FILES) tools/synth.tcl $(FUNC_SDC)
FLOORPLAN_INPUTS := $(BUILD)/synth/$(DESIGN).v $(FLOW_SDC) flow/settings.tcl flow/libraries.tcl flow/floorplan.tcl \
	flow/macros.tcl flow/pins.tcl flow/grid.tcl flow/scan_swap.tcl flow/regions.tcl
PLACE_INPUTS := $(BUILD)/floorplan.odb $(FLOW_SDC) flow/settings.tcl flow/libraries.tcl flow/place.tcl \
	flow/scan_stitch.tcl flow/spares.tcl flow/report.tcl
CTS_INPUTS := $(BUILD)/placed.odb $(FLOW_SDC) flow/settings.tcl flow/libraries.tcl flow/cts.tcl flow/memory_clock.tcl \
	flow/clock_latency.tcl flow/scan_reorder.tcl flow/clock_report.tcl
ROUTE_INPUTS := $(BUILD)/cts.odb $(FLOW_SDC) flow/settings.tcl flow/libraries.tcl flow/route.tcl $(ROUTE_HOOKS)
SYNTH_SETTINGS := NUM_REGIONS=$(NUM_REGIONS)

$(BUILD)/synth.hash: FORCE
	@mkdir -p $(@D)
	@{ echo "$(SYNTH_SETTINGS)"; sha256sum $(SYNTH_INPUTS); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BUILD)/floorplan.hash: $(BUILD)/synth/$(DESIGN).v FORCE
	@{ echo "$(UTILIZATION)"; sha256sum $(FLOORPLAN_INPUTS); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BUILD)/place.hash: $(BUILD)/floorplan.odb FORCE
	@sha256sum $(PLACE_INPUTS) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BUILD)/cts.hash: $(BUILD)/placed.odb FORCE
	@sha256sum $(CTS_INPUTS) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BUILD)/route.hash: $(BUILD)/cts.odb FORCE
	@sha256sum $(ROUTE_INPUTS) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BUILD)/synth/$(DESIGN).v: $(BUILD)/synth.hash
	rm -rf $(BUILD)/synth
	mkdir -p $(BUILD)/synth
	SYNTH_DIR=$(BUILD)/synth FILE_LIST=$(FILE_LIST) NUM_REGIONS=$(NUM_REGIONS) SDC=$(FUNC_SDC) \
		$(run_synthesis) > $(BUILD)/synth/synth.log 2>&1 || { tail -20 $(BUILD)/synth/synth.log; false; }
	python3 flow/unit_cells.py $@ > $(BUILD)/synth/unit_cells.txt

$(BUILD)/floorplan.odb: $(BUILD)/floorplan.hash
	STAGE_DIR=$(BUILD) NETLIST=$(BUILD)/synth/$(DESIGN).v FLOW_SDC=$(FLOW_SDC) \
		$(call run_layout,flow/floorplan.tcl) > $(BUILD)/floorplan.log 2>&1 || { tail -20 $(BUILD)/floorplan.log; false; }

$(BUILD)/placed.odb: $(BUILD)/place.hash
	STAGE_DIR=$(BUILD) FLOORPLAN_DB=$(BUILD)/floorplan.odb FLOW_SDC=$(FLOW_SDC) \
		$(call run_layout,flow/place.tcl) > $(BUILD)/place.log 2>&1 || { tail -20 $(BUILD)/place.log; false; }
	cat $(BUILD)/place_timing.txt

$(BUILD)/cts.odb: $(BUILD)/cts.hash
	STAGE_DIR=$(BUILD) PLACED_DB=$(BUILD)/placed.odb FLOW_SDC=$(FLOW_SDC) \
		$(call run_layout,flow/cts.tcl) > $(BUILD)/cts.log 2>&1 || { tail -20 $(BUILD)/cts.log; false; }
	cat $(BUILD)/clock_tree.txt

$(BUILD)/routed.odb: $(BUILD)/route.hash
	STAGE_DIR=$(BUILD) CTS_DB=$(BUILD)/cts.odb FLOW_SDC=$(FLOW_SDC) \
		$(call run_layout,flow/route.tcl) > $(BUILD)/route.log 2>&1 || { tail -20 $(BUILD)/route.log; false; }

# final views: the routed database and DEF, the netlist, and the GDS merged from the kit's cell layouts
$(BUILD)/final/$(DESIGN).gds: $(BUILD)/routed.odb flow/gds.py
	rm -rf $(BUILD)/final
	mkdir -p $(BUILD)/final
	cp $(BUILD)/routed.odb $(BUILD)/final/$(DESIGN).odb
	cp $(BUILD)/routed.def $(BUILD)/final/$(DESIGN).def
	cp $(BUILD)/routed.v $(BUILD)/final/$(DESIGN).v
	klayout -zz -rd def_path=$(BUILD)/final/$(DESIGN).def -rd gds_path=$@.new -rd allow_empty='fake.*' \
		-r flow/gds.py > $(BUILD)/final/gds.log 2>&1 || { tail -20 $(BUILD)/final/gds.log; false; }
	mv $@.new $@

# release targets of both revisions, with the standard cell count for the 1.07 GHz revision alone
BLOCK_TARGETS := --at-most hold_cells=4300 --at-least memory_clock_lead_FF_ps=27 --at-least memory_clock_lead_SS_ps=50
CELL_TARGET := --at-most standard_cells=88500

# a revision's figures from its final database and sign-off parasitics, held to the targets:
# sign-off run folder, database, targets
block_figures = BLOCK_DB=$(2) PARASITICS=$(1)/parasitics FLOW_SDC=$(FLOW_SDC) FIGURES=$(1)_figures.txt \
		$(call run_layout,flow/block_figures.tcl) > $(1)_figures.log 2>&1 || { tail -20 $(1)_figures.log; false; }; \
	python3 checks/block_targets.py $(1)_figures.txt --pending tb/pending $(3) > $(1)_targets.txt \
		|| { cat $(1)_targets.txt; false; }; \
	cat $(1)_targets.txt

# whole sign-off of one level: the run, its paths and power, the block figures against the targets,
# and the netlist benches on its final netlist; level name, configuration, final folder, targets
signoff_level = set -e -o pipefail; signoff run $(2) -j $(SIGNOFF_THREADS) --record --out build/signoff/$(1); \
	python3 flow/path_excerpt.py build/signoff/$(1)/timing | tee build/signoff/$(1)_paths.txt; \
	python3 flow/power_breakdown.py build/signoff/$(1) --config $(2) | tee build/signoff/$(1)_power.txt; \
	$(call block_figures,build/signoff/$(1),$(3)/$(DESIGN).odb,$(4)); \
	$(MAKE) --no-print-directory sim-scan sim-xcheck GATE_NETLIST=$(3)/$(DESIGN).v SIM_DIR=build/bench_$(1)

# Four levels: revision A of the 1.07 GHz revision from the flow, the 1.11 GHz revision by the
# timing ECO rounds on it, and revision B of each by the metal fix. Two lanes of sign-off runs go
# side by side at pinned thread counts, each lane in the order of its inputs.
SIGNOFF_THREADS := 4

signoff: $(BUILD)/final/$(DESIGN).gds
	$(MAKE) sim-random
	$(MAKE) checks
	python3 checks/keepout.py --def $(BUILD)/final/$(DESIGN).def --gds $(BUILD)/final/$(DESIGN).gds
	$(MAKE) revision-b-model $(B_SYNTH)
	$(MAKE) -j 2 signoff-lane-1g07 signoff-lane-1g11

signoff-lane-1g07: $(BUILD)/final/$(DESIGN).gds
	$(call signoff_level,full,signoff/$(DESIGN).toml,$(BUILD)/final,$(BLOCK_TARGETS) $(CELL_TARGET))
	$(MAKE) build/$(DESIGN)_b/final/$(DESIGN).gds fix-check-cases
	$(call signoff_level,full_b,signoff/$(DESIGN)_b.toml,build/$(DESIGN)_b/final,$(BLOCK_TARGETS) $(CELL_TARGET))

signoff-lane-1g11: $(BUILD)/final/$(DESIGN).gds
	$(MAKE) eco eco-checks
	$(call signoff_level,full_1g11,$(ECO_SIGNOFF),$(ECO_BUILD)/final,$(BLOCK_TARGETS))
	$(MAKE) build/$(DESIGN)_1g11_b/final/$(DESIGN).gds
	$(call signoff_level,full_1g11_b,signoff/$(DESIGN)_1g11_b.toml,build/$(DESIGN)_1g11_b/final,$(BLOCK_TARGETS))

# the release bars on all four levels, against the figures that make signoff recorded
release:
	$(MAKE) -j 2 release-lane-1g07 release-lane-1g11

release-lane-1g07:
	signoff run signoff/$(DESIGN).toml -j $(SIGNOFF_THREADS) --release --out build/signoff/release
	signoff run signoff/$(DESIGN)_b.toml -j $(SIGNOFF_THREADS) --release --out build/signoff/release_b

release-lane-1g11:
	signoff run $(ECO_SIGNOFF) -j $(SIGNOFF_THREADS) --release --out build/signoff/release_1g11
	signoff run signoff/$(DESIGN)_1g11_b.toml -j $(SIGNOFF_THREADS) --release --out build/signoff/release_1g11_b

# the flow at full size through detailed routing, as CI runs it
ci-flow: flow-check-cases $(BUILD)/routed.odb
	STAGE_DIR=$(BUILD) ROUTED_DB=$(BUILD)/routed.odb FLOW_SDC=$(FLOW_SDC) \
		$(call run_layout,flow/flow_checks.tcl) > $(BUILD)/flow_checks.log 2>&1 || { tail -20 $(BUILD)/flow_checks.log; false; }
	python3 checks/flow_results.py --def $(BUILD)/routed.def --drc $(BUILD)/route_drc.rpt \
		--results $(BUILD)/flow_checks.txt --pending tb/pending --clock-ports $(CLOCK_PORTS)
	python3 checks/keepout.py --def $(BUILD)/routed.def
	python3 checks/spares.py $(BUILD)/routed.def --frozen $(BUILD)/placed.def
	signoff run signoff/$(DESIGN).toml --early $(BUILD)/placed.def --out build/signoff/early
	$(MAKE) checks
	$(MAKE) equivalence EQUIVALENCE_NETLIST=$(BUILD)/routed.v

picture: $(BUILD)/placed.odb
	klayout -zz -rd def_path=$(BUILD)/placed.def -rd png_path=doc/images/$(DESIGN)_placed.png -r flow/picture.py

routed-picture: $(BUILD)/final/$(DESIGN).gds
	klayout -zz -rd gds_path=$< -rd def_path=$(BUILD)/final/$(DESIGN).def \
		-rd png_path=doc/images/$(DESIGN)_routed.png -r flow/layout_picture.py

# a close-up of the monitor's corner in the routed layout
corner-picture: $(BUILD)/final/$(DESIGN).gds
	klayout -zz -rd gds_path=$< -rd def_path=$(BUILD)/final/$(DESIGN).def -rd view=corner \
		-rd png_path=doc/images/$(DESIGN)_corner.png -r flow/layout_picture.py

# the router's crowded places ahead of global routing, drawn and tabled in 20 um tiles
congestion-picture: $(BUILD)/routed.odb
	klayout -zz -rd def_path=$(BUILD)/cts.def -rd report_path=$(BUILD)/congestion_map.rpt \
		-rd png_path=doc/images/$(DESIGN)_congestion.png -r flow/congestion_picture.py > $(BUILD)/congestion_tiles.txt
	cat $(BUILD)/congestion_tiles.txt

EQUIVALENCE_NETLIST ?= $(BUILD)/placed.v
equivalence: $(EQUIVALENCE_NETLIST)
	rm -rf $(EQUIVALENCE_DIR)
	mkdir -p $(EQUIVALENCE_DIR)/inputs
	$(run_reference) > $(EQUIVALENCE_DIR)/reference.log 2>&1
	$(write_equivalence_job) $(EQUIVALENCE_NETLIST) $(BUILD)/synth/stages $(EQUIVALENCE_DIR)
	$(run_equivalence)

# own checks of the placed design, and each check seen failing on its bad case for the reason expected
checks: $(BUILD)/placed.odb
	python3 checks/floorplan_targets.py $(BUILD)/placed.def --floorplan-def $(BUILD)/floorplan.def --chains
	python3 checks/channel_density.py $(BUILD)/placed.def
	python3 checks/vt_utilization.py $(BUILD)/placed.def
	python3 checks/keepout.py --def $(BUILD)/placed.def
	python3 checks/spares.py $(BUILD)/placed.def

CHECK_CASES := \
	floorplan_targets:keepout_cell:lies.in.the.keep-out \
	channel_density:narrow_channel:nets.into.a.channel \
	vt_utilization:slvt_heavy:SLVT.share

# the flow's result check on small layouts and reports, each bad in one way
FLOW_CASES := tests/cases/flow
FLOW_CHECK_CASES := \
	unrouted_net.def:clean_drc.rpt:clean_results.txt:no_pending:nets.are.not.routed \
	overlapping_macros.def:clean_drc.rpt:clean_results.txt:no_pending:bank_a.overlaps.bank_b \
	clean.def:router_marker_drc.rpt:clean_results.txt:no_pending:the.router.left \
	unbuffered_port.def:clean_drc.rpt:clean_results.txt:no_pending:ports.meet.logic.with.no.buffer \
	clean.def:clean_drc.rpt:unconstrained_results.txt:no_pending:endpoints.are.unconstrained \
	clean.def:clean_drc.rpt:unmatched_results.txt:no_pending:constraints.match.nothing \
	clean.def:clean_drc.rpt:unconnected_supply_results.txt:no_pending:VSS.grid.leaves \
	clean.def:clean_drc.rpt:illegal_placement_results.txt:no_pending:placement.is.not.legal \
	clean.def:clean_drc.rpt:negative_hold_results.txt:setup_pending:hold.fast.slack

flow-check-cases:
	@mkdir -p $(BUILD)/flow_cases
	@python3 checks/flow_results.py --def $(FLOW_CASES)/clean.def --drc $(FLOW_CASES)/clean_drc.rpt \
		--results $(FLOW_CASES)/clean_results.txt --pending $(FLOW_CASES)/no_pending > $(BUILD)/flow_cases/clean.out 2>&1 \
		|| { cat $(BUILD)/flow_cases/clean.out; echo "flow_results failed on the clean case"; exit 1; }
	@for case in $(FLOW_CHECK_CASES); do \
		IFS=: read layout drc results pending reason <<< "$$case"; \
		out=$(BUILD)/flow_cases/$${layout%.def}_$${drc%.rpt}_$${results%.txt}.out; \
		python3 checks/flow_results.py --def $(FLOW_CASES)/$$layout --drc $(FLOW_CASES)/$$drc \
			--results $(FLOW_CASES)/$$results --pending $(FLOW_CASES)/$$pending > $$out 2>&1; status=$$?; \
		grep '^FAIL' $$out; \
		if [ $$status -ne 1 ] || ! grep -q "^FAIL: .*$$reason" $$out; then \
			echo "flow_results did not fail on $$layout, $$drc, $$results as expected"; exit 1; fi; \
	done; echo "flow_results passed the clean case and failed on every bad one"

check-cases:
	@mkdir -p $(BUILD)
	@for case in $(CHECK_CASES); do \
		IFS=: read check input reason <<< "$$case"; \
		python3 checks/$$check.py tests/cases/$$input.def > $(BUILD)/$$input.out 2>&1; status=$$?; \
		cat $(BUILD)/$$input.out; \
		if [ $$status -ne 1 ] || ! grep -q "^FAIL: .*$$reason" $(BUILD)/$$input.out; then \
			echo "$$check did not fail on $$input as expected"; exit 1; fi; \
	done; echo "every check failed on its bad case"

# the ECO disturbance check on small layout pairs against one frozen layout, each bad in one way
ECO_CASES := tests/cases/eco
ECO_CHECK_CASES := \
	over_budget:1:instances.touched \
	long_move:1:cells.moved.5.0.um.or.more \
	grid_shape:1:VSS.grid.lost \
	moved_macro:1:macros.moved.or.changed \
	moved_pin:1:pins.moved.or.changed \
	clock_buffer:1:clock.tree.cells.changed \
	clock_gate:1:clock.tree.cells.changed \
	truncated:2:ends.before.END.DESIGN

eco-check-cases:
	@rm -rf $(BUILD)/eco_cases
	@mkdir -p $(BUILD)/eco_cases
	@python3 $(ECO_CASES)/make_pairs.py --out $(BUILD)/eco_cases/pairs
	@diff -r -q -x '*.py' $(ECO_CASES) $(BUILD)/eco_cases/pairs
	@python3 checks/eco_disturbance.py --frozen $(ECO_CASES)/frozen.def --eco $(ECO_CASES)/clean.def \
		> $(BUILD)/eco_cases/clean.out 2>&1 \
		|| { cat $(BUILD)/eco_cases/clean.out; echo "eco_disturbance failed on the clean case"; exit 1; }
	@for case in $(ECO_CHECK_CASES); do \
		IFS=: read layout expected reason <<< "$$case"; \
		out=$(BUILD)/eco_cases/$$layout.out; \
		python3 checks/eco_disturbance.py --frozen $(ECO_CASES)/frozen.def --eco $(ECO_CASES)/$$layout.def \
			> $$out 2>&1; status=$$?; \
		grep '^FAIL' $$out; \
		if [ $$status -ne $$expected ] || [ $$(grep -c '^FAIL' $$out) -ne 1 ] || ! grep -q "^FAIL: .*$$reason" $$out; then \
			echo "eco_disturbance did not fail on $$layout as expected"; exit 1; fi; \
	done; echo "eco_disturbance passed the clean case and failed on every bad one"

# the keep-out check on small layouts, each bad in one way; the GDS cases are streamed from DEF cases
KEEPOUT_CASES := tests/cases/keepout
KEEPOUT_CHECK_CASES := \
	def=wire.def:DEF..1.shapes.on.M4.in.the.corner \
	def=via.def:DEF..1.shapes.on.V4.in.the.corner \
	def=strap.def:DEF..1.shapes.on.M5.in.the.corner \
	def=no_mesh.def:DEF..no.M8.supply.strap.crosses.the.corner \
	gds=via.gds:GDS..1.shapes.on.V4.in.the.corner \
	gds=strap.gds:GDS..1.shapes.on.M5.in.the.corner \
	lef=obstruction.lef:LEF..obstruction.on.M1.in.the.corner

keepout-check-cases:
	@rm -rf $(BUILD)/keepout_cases
	@mkdir -p $(BUILD)/keepout_cases
	@for layout in clean via strap; do \
		python3 $(KEEPOUT_CASES)/stream.py $(KEEPOUT_CASES)/$$layout.def $(BUILD)/keepout_cases/$$layout.gds \
			> $(BUILD)/keepout_cases/$$layout.stream.log 2>&1 || { cat $(BUILD)/keepout_cases/$$layout.stream.log; exit 1; }; \
	done
	@python3 checks/keepout.py --def $(KEEPOUT_CASES)/clean.def --gds $(BUILD)/keepout_cases/clean.gds \
		--lef tests/cases/views/clean/opuwo_pfe.lef > $(BUILD)/keepout_cases/clean.out 2>&1 \
		|| { cat $(BUILD)/keepout_cases/clean.out; echo "keepout failed on the clean case"; exit 1; }
	@for case in $(KEEPOUT_CHECK_CASES); do \
		IFS=: read given reason <<< "$$case"; \
		kind=$${given%%=*}; name=$${given#*=}; path=$(KEEPOUT_CASES)/$$name; \
		if [ $$kind = gds ]; then path=$(BUILD)/keepout_cases/$$name; fi; \
		out=$(BUILD)/keepout_cases/$$name.out; \
		python3 checks/keepout.py --$$kind $$path > $$out 2>&1; status=$$?; \
		grep '^FAIL' $$out; \
		if [ $$status -ne 1 ] || ! grep -q "^FAIL: .*$$reason" $$out; then \
			echo "keepout did not fail on $$name as expected"; exit 1; fi; \
	done; echo "keepout passed the clean case and failed on every bad one"

# the release targets' check on small figure files, each bad in one way
TARGET_CASES := tests/cases/targets
TARGET_CASE_GOALS := --at-most hold_cells=4300 --at-most standard_cells=88500 \
	--at-least memory_clock_lead_FF_ps=27 --at-least memory_clock_lead_SS_ps=50
TARGET_CHECK_CASES := \
	missed.txt:no_pending:hold_cells.is.6010 \
	missed.txt:other_pending:hold_cells.is.6010 \
	unparsed.txt:no_pending:is.not.a.figure \
	short.txt:no_pending:no.figure.standard_cells \
	empty.txt:no_pending:holds.no.figures

targets-check-cases:
	@mkdir -p $(BUILD)/target_cases
	@for case in clean.txt:no_pending missed.txt:hold_pending; do \
		IFS=: read figures pending <<< "$$case"; \
		python3 checks/block_targets.py $(TARGET_CASES)/$$figures --pending $(TARGET_CASES)/$$pending $(TARGET_CASE_GOALS) \
			> $(BUILD)/target_cases/pass.out 2>&1 \
			|| { cat $(BUILD)/target_cases/pass.out; echo "block_targets failed on $$figures with $$pending"; exit 1; }; \
	done
	@for case in $(TARGET_CHECK_CASES); do \
		IFS=: read figures pending reason <<< "$$case"; \
		out=$(BUILD)/target_cases/$${figures%.txt}_$$pending.out; \
		python3 checks/block_targets.py $(TARGET_CASES)/$$figures --pending $(TARGET_CASES)/$$pending $(TARGET_CASE_GOALS) \
			> $$out 2>&1; status=$$?; \
		grep '^FAIL' $$out; \
		if [ $$status -ne 1 ] || ! grep -q "^FAIL: .*$$reason" $$out; then \
			echo "block_targets did not fail on $$figures with $$pending as expected"; exit 1; fi; \
	done; echo "block_targets passed the clean and the listed case and failed on every bad one"

# the spare-cell check on groups cut from a placed layout, each bad in one way
SPARE_CASES := tests/cases/spares
SPARE_CHECK_CASES := \
	moved:--frozen=$(SPARE_CASES)/clean.def:spare_g001_nand2_0.moved \
	resized::spare_g000_nand2_1.is.NAND2x2 \
	untied::spare_g000_ao22_0/B2.is.on.no.net \
	driven::spare_g001_nor2_1/Y.drives \
	incomplete::group.spare_g001.lacks.spare_g001_inv_1 \
	unfixed::spare_g000_buf_0.is.PLACED

spares-check-cases:
	@mkdir -p $(BUILD)/spare_cases
	@python3 checks/spares.py $(SPARE_CASES)/clean.def --groups 2 > $(BUILD)/spare_cases/clean.out 2>&1 \
		|| { cat $(BUILD)/spare_cases/clean.out; echo "spares failed on the clean case"; exit 1; }
	@python3 checks/spares.py $(SPARE_CASES)/driven.def --groups 2 --used spare_g001_nor2_1 \
		> $(BUILD)/spare_cases/used.out 2>&1 \
		|| { cat $(BUILD)/spare_cases/used.out; echo "spares failed on the case with a used spare"; exit 1; }
	@for case in $(SPARE_CHECK_CASES); do \
		IFS=: read layout option reason <<< "$$case"; \
		out=$(BUILD)/spare_cases/$$layout.out; \
		python3 checks/spares.py $(SPARE_CASES)/$$layout.def --groups 2 $$option > $$out 2>&1; status=$$?; \
		grep '^FAIL' $$out; \
		if [ $$status -ne 1 ] || [ $$(grep -c '^FAIL' $$out) -ne 1 ] || ! grep -q "^FAIL: .*$$reason" $$out; then \
			echo "spares did not fail on $$layout as expected"; exit 1; fi; \
	done; echo "spares passed the clean case and the used spare, and failed on every bad one"

# the spare groups over a final layout; USED names the spares that a fix took
SPARES_LAYOUT ?= $(BUILD)/final/$(DESIGN).def
spares-picture:
	klayout -zz -rd def_path=$(SPARES_LAYOUT) -rd png_path=doc/images/$(DESIGN)_spares.png -rd used="$(USED)" \
		-r flow/spares_picture.py

clean:
	rm -rf $(BUILD)

# everything that CI runs: the model and its cases, the function checks of sign-off on revisions A and B, and the flow
CASE_CHECK_DIR := build/cases
ci:
	python3 -m pytest -q tests/test_model.py
	rm -rf $(CASE_CHECK_DIR)
	python3 tests/gen_cases.py --out $(CASE_CHECK_DIR)
	for case in $$(ls $(CASE_CHECK_DIR)); do diff -r -q tests/cases/$$case $(CASE_CHECK_DIR)/$$case || exit 1; done
	signoff run signoff/$(DESIGN).toml -j 4 --only lock,design,bench,coverage,mutants --out build/signoff/function
	$(MAKE) revision-b-model
	signoff run signoff/$(DESIGN)_b.toml -j 4 --only design,bench --out build/signoff/function_b
	$(MAKE) check-cases eco-check-cases views-check-cases keepout-check-cases targets-check-cases spares-check-cases
	$(MAKE) ci-flow

# the 1.11 GHz revision, revision B of both, and the hand-off views of all four
include eco/eco.mk
include eco/revision_b.mk
include flow/views.mk
