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

# an include leaves the default goal as it found it
.DEFAULT_GOAL := $(SIM_GOAL_BEFORE)
