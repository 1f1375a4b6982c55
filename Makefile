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
FLOW_SDC := constraints/flow.sdc

include tools/tools.mk

.PHONY: synth floorplan place cts route final signoff ci-flow flow-checks picture equivalence checks check-cases clean FORCE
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
	flow/scan_stitch.tcl flow/report.tcl
CTS_INPUTS := $(BUILD)/placed.odb $(FLOW_SDC) flow/settings.tcl flow/libraries.tcl flow/cts.tcl flow/memory_clock.tcl \
	flow/clock_report.tcl
ROUTE_INPUTS := $(BUILD)/cts.odb $(FLOW_SDC) flow/settings.tcl flow/libraries.tcl flow/route.tcl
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

# whole sign-off on the routed layout, then the project's own checks
signoff: $(BUILD)/final/$(DESIGN).gds
	signoff run signoff/$(DESIGN).toml --out build/signoff/full
	$(MAKE) checks

# the flow at full size through detailed routing, as CI runs it
ci-flow: $(BUILD)/routed.odb
	STAGE_DIR=$(BUILD) ROUTED_DB=$(BUILD)/routed.odb FLOW_SDC=$(FLOW_SDC) \
		$(call run_layout,flow/flow_checks.tcl) > $(BUILD)/flow_checks.log 2>&1 || { tail -20 $(BUILD)/flow_checks.log; false; }
	python3 checks/flow_results.py --def $(BUILD)/routed.def --drc $(BUILD)/route_drc.rpt \
		--results $(BUILD)/flow_checks.txt --pending signoff/pending
	signoff run signoff/$(DESIGN).toml --early $(BUILD)/placed.def --out build/signoff/early
	$(MAKE) checks
	$(MAKE) equivalence EQUIVALENCE_NETLIST=$(BUILD)/routed.v

picture: $(BUILD)/placed.odb
	klayout -zz -rd def_path=$(BUILD)/placed.def -rd png_path=doc/images/$(DESIGN)_placed.png -r flow/picture.py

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

CHECK_CASES := \
	floorplan_targets:keepout_cell:lies.in.the.keep-out \
	channel_density:narrow_channel:nets.into.a.channel \
	vt_utilization:slvt_heavy:SLVT.share

check-cases:
	@mkdir -p $(BUILD)
	@for case in $(CHECK_CASES); do \
		IFS=: read check input reason <<< "$$case"; \
		python3 checks/$$check.py tests/cases/$$input.def > $(BUILD)/$$input.out 2>&1; status=$$?; \
		cat $(BUILD)/$$input.out; \
		if [ $$status -ne 1 ] || ! grep -q "^FAIL: .*$$reason" $(BUILD)/$$input.out; then \
			echo "$$check did not fail on $$input as expected"; exit 1; fi; \
	done; echo "every check failed on its bad case"

clean:
	rm -rf $(BUILD)
