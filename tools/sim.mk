# testbench runs: Verilator as sign-off builds it, and Poppy in four states and from random starts

SIM_GOAL_BEFORE := $(.DEFAULT_GOAL)

SIM_DIR ?= build/bench
SIM_THREADS ?= 3
SIM_PERIOD ?= 0.9346
SIM_SEEDS ?= 11 12 13

SIM_RTL := $(shell cat rtl/files.f)
SIM_BENCH := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
SIM_RUNS := $(shell python3 -c 'import json; print(" ".join(a.split("=", 1)[1] for a in json.load(open("design.json"))["bench"]["plusargs"]))')

VERILATOR_BENCH := $(SIM_DIR)/verilator/Vpfe_tb
POPPY_OPTIONS := --top pfe_tb --timescale 1ns/1ps --threads 1 --build-threads $(SIM_THREADS) --cache $(SIM_DIR)/poppy/cache

# a run passes on exit status 0 with BENCH PASS as its last line, the simulator's own report aside
sim_verdict = last=$$(grep -v '^- ' $(1) | tail -n 1); \
	if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then echo "PASS $(2)"; \
	else echo "FAIL $(2), exit status $$status, last line '$$last', see $(1)"; failed=1; fi

.PHONY: sim sim-poppy sim-random

$(VERILATOR_BENCH): $(SIM_RTL) $(SIM_BENCH) rtl/files.f design.json
	@mkdir -p $(SIM_DIR)/verilator
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --top-module pfe_tb \
		-j $(SIM_THREADS) --Mdir $(SIM_DIR)/verilator -o Vpfe_tb $(SIM_RTL) $(SIM_BENCH) > $(SIM_DIR)/verilator/build.log 2>&1 \
		|| { tail -20 $(SIM_DIR)/verilator/build.log; false; }

sim: $(VERILATOR_BENCH)
	@mkdir -p $(SIM_DIR)/logs
	@failed=0; for run in $(SIM_RUNS); do \
		log=$(SIM_DIR)/logs/verilator_$$run.log; \
		timeout 120 $(VERILATOR_BENCH) +test=$$run +period_ns=$(SIM_PERIOD) > $$log 2>&1; status=$$?; \
		$(call sim_verdict,$$log,verilator $$run); \
	done; exit $$failed

sim-poppy:
	@mkdir -p $(SIM_DIR)/logs
	@failed=0; for run in $(SIM_RUNS); do \
		log=$(SIM_DIR)/logs/poppy_$$run.log; \
		timeout 600 poppy sim $(POPPY_OPTIONS) $(SIM_RTL) $(SIM_BENCH) +test=$$run +period_ns=$(SIM_PERIOD) > $$log 2>&1; status=$$?; \
		$(call sim_verdict,$$log,poppy $$run); \
	done; exit $$failed

sim-random:
	@mkdir -p $(SIM_DIR)/logs
	@failed=0; for seed in $(SIM_SEEDS); do for run in $(SIM_RUNS); do \
		log=$(SIM_DIR)/logs/random$${seed}_$$run.log; \
		timeout 600 poppy sim $(POPPY_OPTIONS) --two-state=random:$$seed --two-state-module opuwo_pfe \
			$(SIM_RTL) $(SIM_BENCH) +test=$$run +period_ns=$(SIM_PERIOD) > $$log 2>&1; status=$$?; \
		$(call sim_verdict,$$log,random start $$seed $$run); \
	done; done; exit $$failed

# gate-level runs of a stitched netlist in four states, with the kit's cell models under every flavour's names
FLOW_HOME ?= /opt/orfs/flow
GATE_NETLIST ?= build/opuwo_pfe/placed.v
GATE_CHAINS ?= build/opuwo_pfe/scan_chains.txt
GATE_DIR ?= $(SIM_DIR)/gates
ASAP7_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
GATE_CELLS := $(GATE_DIR)/cells/asap7_cells.v
GATE_MACROS := tb/models/fakeram_256x64.sv tb/models/fakeram7_256x32.sv tb/models/fakeregfile_64x64.sv
GATE_OPTIONS := --timescale 1ns/1ps -nospecify --threads 1 --build-threads $(SIM_THREADS) --cache $(GATE_DIR)/cache

.PHONY: sim-scan sim-scan-bad sim-xcheck sim-xcheck-bad

# the kit's models are RVT only, so the copy renames them to L and SL; every file repeats the same primitives, kept once
$(GATE_CELLS): $(wildcard $(ASAP7_CELLS)/*.v)
	@mkdir -p $(@D)
	sed -n '/^primitive/,/^endprimitive/p' $(ASAP7_CELLS)/asap7sc7p5t_INVBUF_RVT_TT_201020.v > $@.new
	for flavour in L SL; do \
		sed -e '/^primitive/,/^endprimitive/d' -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" \
			$(ASAP7_CELLS)/asap7sc7p5t_*.v $(ASAP7_CELLS)/empty.v >> $@.new; \
	done
	mv $@.new $@

$(GATE_DIR)/scan/chains.hex: $(GATE_CHAINS)
	@mkdir -p $(@D)
	awk '$$2 ~ /_clk$$/ { printf "@%x %x\n", $$1, $$3 }' $< > $@

# shift a random pattern through every chain and compare it at scan_out after the chain's length
scan_run = log=$(GATE_DIR)/scan/$(1).log; \
	timeout 1800 poppy sim --top scan_shift_tb $(GATE_OPTIONS) $(GATE_CELLS) $(GATE_MACROS) $(2) tb/scan_shift_tb.sv \
		+chains=$(GATE_DIR)/scan/chains.hex > $$log 2>&1; status=$$?; \
	grep '^chain\|^ERROR' $$log | head -40

sim-scan: $(GATE_CELLS) $(GATE_DIR)/scan/chains.hex
	@failed=0; $(call scan_run,shift,$(GATE_NETLIST)); $(call sim_verdict,$$log,scan shift of $(GATE_NETLIST)); exit $$failed

# the same run on a copy with the scan inputs of two flops exchanged must fail
sim-scan-bad: $(GATE_CELLS) $(GATE_DIR)/scan/chains.hex
	python3 tests/swap_scan_inputs.py $(GATE_NETLIST) $(GATE_DIR)/scan/swapped.v
	@failed=0; $(call scan_run,swapped,$(GATE_DIR)/scan/swapped.v); $(call sim_verdict,$$log,scan shift of the swapped copy); \
	if [ $$failed -eq 1 ] && grep -q '^chain .* [1-9][0-9]* wrong' $$log; then echo "scan shift failed on the swapped copy, as expected"; \
	else echo "scan shift did not find the swapped scan inputs"; exit 1; fi

# from an unknown start: both resets at their minimum length, then a write, a read and a few descriptors
xcheck_run = log=$(GATE_DIR)/xcheck/$(1).log; mkdir -p $(GATE_DIR)/xcheck; \
	timeout 1800 poppy sim --top xcheck_tb $(GATE_OPTIONS) $(GATE_CELLS) $(GATE_MACROS) $(2) tb/xcheck_tb.sv > $$log 2>&1; status=$$?; \
	grep '^readies\|^ERROR\|requests' $$log | head -12

XCHECK_CUT_REGISTER ?= u_filter.gen_bank[0].u_control.buffer_valid[1]

sim-xcheck: $(GATE_CELLS)
	@failed=0; $(call xcheck_run,netlist,$(GATE_NETLIST)); $(call sim_verdict,$$log,unknown start of $(GATE_NETLIST)); exit $$failed

# the same run on a copy in which one valid register has lost its reset must fail
sim-xcheck-bad: $(GATE_CELLS)
	@mkdir -p $(GATE_DIR)/xcheck
	python3 tests/cut_register_reset.py $(GATE_NETLIST) '$(XCHECK_CUT_REGISTER)' $(GATE_DIR)/xcheck/cut.v
	@failed=0; $(call xcheck_run,cut,$(GATE_DIR)/xcheck/cut.v); $(call sim_verdict,$$log,unknown start of the cut copy); \
	if [ $$failed -eq 1 ] && grep -q '^ERROR.*unknown control output' $$log; then echo "the unknown start failed on the cut copy, as expected"; \
	else echo "the unknown start did not find the cut reset"; exit 1; fi

# an include leaves the default goal as it found it
.DEFAULT_GOAL := $(SIM_GOAL_BEFORE)
