# Revision B of both clock revisions: CTRL.degree_hold, made after base-layer tapeout. The patches
# in eco/degree_hold apply to copies of the released RTL, model and testbench, the patched RTL is
# synthesized for the equivalence check, and each revision's final layout gets the new logic from
# its spare cells in the metal and via layers.

REVISION_B_GOAL_BEFORE := $(.DEFAULT_GOAL)

REVISION_B := build/revision_b
B_SOURCE := $(REVISION_B)/source
B_PATCHES := eco/degree_hold/rtl.patch eco/degree_hold/model.patch eco/degree_hold/tb.patch
B_RELEASED := $(sort $(wildcard rtl/* tb/*.sv tb/models/* model/*.py)) tests/test_model.py design.json
B_SYNTH := $(REVISION_B)/synth/$(DESIGN).v
FIX_SCRIPTS := eco/metal_fix.tcl eco/net_match.py eco/degree_hold/fix.py flow/libraries.tcl
FIX_THREADS := 4

.PHONY: revision-b revision-b-source revision-b-model fix-check-cases

$(REVISION_B)/source.hash: FORCE
	@mkdir -p $(@D)
	@sha256sum $(B_RELEASED) $(B_PATCHES) eco/revision_b.py | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(B_SOURCE)/design.json: $(REVISION_B)/source.hash
	rm -rf $(B_SOURCE)
	mkdir -p $(B_SOURCE)/tests
	cp -r rtl tb model $(B_SOURCE)/
	cp tests/test_model.py $(B_SOURCE)/tests/
	for patch in $(B_PATCHES); do patch -d $(B_SOURCE) -p1 --quiet --no-backup-if-mismatch < $$patch || exit 1; done
	python3 eco/revision_b.py --design design.json --source $(B_SOURCE)

revision-b-source: $(B_SOURCE)/design.json

# the patched model and its tests
revision-b-model: $(B_SOURCE)/design.json
	python3 -m pytest -q $(B_SOURCE)/tests/test_model.py

# The patched RTL goes through the same synthesis as revision A's, in a folder of its own, by a
# make of its own whose BUILD is that folder.
ifneq ($(BUILD),$(REVISION_B))
$(B_SYNTH): $(B_SOURCE)/design.json FORCE
	$(MAKE) --no-print-directory synth BUILD=$(REVISION_B) FILE_LIST=$(B_SOURCE)/files.f
endif

# the fix of one revision: its final layout, the build folder of revision B, the fix's inputs hashed
define metal_fix
$(2)/fix.hash: $(1)/$(DESIGN).gds FORCE
	@mkdir -p $$(@D)
	@sha256sum $(1)/$(DESIGN).def $(1)/$(DESIGN).v $(FIX_SCRIPTS) | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(2)/final/$(DESIGN).gds: $(2)/fix.hash
	rm -rf $(2)/fix $(2)/final
	mkdir -p $(2)/fix $(2)/final
	python3 eco/degree_hold/fix.py --netlist $(1)/$(DESIGN).v --def $(1)/$(DESIGN).def --platform $(PLATFORM_DIR) \
		--plan $(2)/fix/plan.tcl --report $(2)/fix/plan.txt
	FIX_INPUT_DB=$(1)/$(DESIGN).odb FIX_PLAN=$(2)/fix/plan.tcl FIX_DIR=$(2)/fix FIX_THREADS=$(FIX_THREADS) \
		$(call run_layout,eco/metal_fix.tcl) > $(2)/fix/fix.log 2>&1 || { tail -20 $(2)/fix/fix.log; false; }
	cat $(2)/fix/fix.txt
	test ! -s $(2)/fix/route_drc.rpt || { echo "the fix left router violations, see $(2)/fix/route_drc.rpt"; false; }
	python3 checks/spares.py $(2)/fix/$(DESIGN).def --frozen $(1)/$(DESIGN).def \
		--used "$$$$(awk '/^spare /{print $$$$2}' $(2)/fix/fix.txt)"
	cp $(2)/fix/$(DESIGN).odb $(2)/fix/$(DESIGN).def $(2)/fix/$(DESIGN).v $(2)/final/
	klayout -zz -rd def_path=$(2)/final/$(DESIGN).def -rd gds_path=$$@.new -rd allow_empty='fake.*' \
		-r flow/gds.py > $(2)/final/gds.log 2>&1 || { tail -20 $(2)/final/gds.log; false; }
	mv $$@.new $$@
endef

$(eval $(call metal_fix,$(BUILD)/final,build/$(DESIGN)_b))
$(eval $(call metal_fix,$(ECO_BUILD)/final,build/$(DESIGN)_1g11_b))

# The fix's own checks on bad inputs: states without leaning leave the CTRL write enable too
# rare to match, and a netlist whose gate of the inverted write enable, as the fix on the final
# netlist finds it, is given the dual function carries the enable on no net.
FIX_CASES := $(REVISION_B)/fix_cases
fix_case = python3 eco/degree_hold/fix.py --netlist $(2) --def $(BUILD)/final/$(DESIGN).def --platform $(PLATFORM_DIR) \
	--plan $(FIX_CASES)/$(1).tcl --report $(FIX_CASES)/$(1).txt $(3) > $(FIX_CASES)/$(1).out 2>&1; status=$$?; \
	tail -1 $(FIX_CASES)/$(1).out; \
	if [ $$status -eq 0 ] || ! grep -q "$(4)" $(FIX_CASES)/$(1).out; then echo "the fix did not stop on $(1) as expected"; exit 1; fi

fix-check-cases: $(BUILD)/final/$(DESIGN).gds
	@rm -rf $(FIX_CASES)
	@mkdir -p $(FIX_CASES)
	@$(call fix_case,even,$(BUILD)/final/$(DESIGN).v,--even,the CTRL write enable is 1 in)
	@python3 eco/degree_hold/fix.py --netlist $(BUILD)/final/$(DESIGN).v --def $(BUILD)/final/$(DESIGN).def \
		--platform $(PLATFORM_DIR) --plan $(FIX_CASES)/good.tcl --report $(FIX_CASES)/good.txt > $(FIX_CASES)/good.out 2>&1 \
		|| { tail -5 $(FIX_CASES)/good.out; echo "the fix failed on the final netlist"; exit 1; }
	@python3 eco/degree_hold/break_gate.py --netlist $(BUILD)/final/$(DESIGN).v --report $(FIX_CASES)/good.txt \
		--out $(FIX_CASES)/dual_gate.v
	@$(call fix_case,dual_gate,$(FIX_CASES)/dual_gate.v,,no net carries the CTRL write enable)
	@echo "the fix stopped on both bad cases"

revision-b: build/$(DESIGN)_b/final/$(DESIGN).gds build/$(DESIGN)_1g11_b/final/$(DESIGN).gds $(B_SYNTH)

.DEFAULT_GOAL := $(REVISION_B_GOAL_BEFORE)
