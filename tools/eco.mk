# equivalence of each ECO round's netlist with the frozen routed netlist, registers paired by name
write_round_equivalence_job = THREADS=$(ECO_THREADS) python3 tools/eqcheck_round_job.py
run_round_equivalence = cd $$(realpath $(1)) && $(EQUIVALENCE) --config job.yaml > run.log 2>&1
round_equivalence_verdict = grep -h 'Verdict:' $(1)/eqcheck.log
