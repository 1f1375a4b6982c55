# synthesis, layout, simulation and equivalence
SYNTHESIS := gatesyn
LAYOUT := laypnr
SIMULATOR := poppy
EQUIVALENCE := eqcheck

run_synthesis = $(SYNTHESIS) tools/synth.tcl
ROUTE_HOOKS := tools/routed_repair.tcl tools/congestion_map.tcl
run_layout = ROUTED_REPAIR_HOOK=tools/routed_repair.tcl CONGESTION_MAP_HOOK=tools/congestion_map.tcl $(LAYOUT) -exit $(1)

# equivalence of the last netlist with the RTL; scan held off and its outputs taken away
EQUIVALENCE_DIR := $(BUILD)/eqcheck
REFERENCE_LIBS := $(addprefix $(PLATFORM_DIR)/lib/NLDM/,asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
	asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
	fakeram_256x64.lib fakeram7_256x32.lib fakeregfile_64x64.lib)
run_reference = $(SYNTHESIS) ref --top $(DESIGN) -G NUM_REGIONS=$(NUM_REGIONS) --remove-port scan_out \
	$(addprefix --lib ,$(REFERENCE_LIBS)) \
	--threads $(THREADS) -o $(EQUIVALENCE_DIR)/inputs/reference.v $(RTL_FILES)
write_equivalence_job = python3 tools/eqcheck_job.py
run_equivalence = cd $$(realpath $(EQUIVALENCE_DIR)) && $(EQUIVALENCE) --config job.yaml
