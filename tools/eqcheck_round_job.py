#!/usr/bin/env python3
"""Prepares an eqcheck job that proves an ECO round's netlist against the frozen routed netlist.

Both netlists keep their scan chains and all ports, and registers are paired one to one by name,
because a round only sizes, buffers and clones gates. eqcheck refuses inputs in its working folder
and paths through links, so everything it reads goes into inputs/ below the job's real folder.
"""
import gzip
import os
import shutil
import sys

from eqcheck_job import LIBRARIES, PLATFORM_DIR


def main():
    if len(sys.argv) != 4:
        raise SystemExit("usage: eqcheck_round_job.py FROZEN.v ROUND.v JOB_DIR")
    frozen, candidate, job_dir = sys.argv[1:4]
    inputs = os.path.join(job_dir, "inputs")
    os.makedirs(os.path.join(inputs, "libs"), exist_ok=True)
    shutil.copyfile(frozen, os.path.join(inputs, "frozen.v"))
    shutil.copyfile(candidate, os.path.join(inputs, "round.v"))
    libraries = []
    for name in LIBRARIES:
        path = os.path.join(PLATFORM_DIR, "lib", "NLDM", name)
        target = os.path.join(inputs, "libs", name)
        if os.path.exists(path + ".gz"):
            with gzip.open(path + ".gz", "rb") as packed, open(target, "wb") as plain:
                shutil.copyfileobj(packed, plain)
        else:
            shutil.copyfile(path, target)
        libraries.append(f"'inputs/libs/{name}'")
    job = f"""input_paths:
  - 'inputs/frozen.v'
  - 'inputs/round.v'
verilog_design1_top: 'opuwo_pfe'
verilog_design2_top: 'opuwo_pfe'
liberty_files: [{', '.join(libraries)}]
registers: paired
clock: ['core_clk', 'mgmt_clk', 'scan_clk']
threads: {os.environ.get('THREADS', '4')}
budget_wall_s: 3600
report_json: 'report.json'
log_file: 'eqcheck.log'
"""
    with open(os.path.join(job_dir, "job.yaml"), "w") as handle:
        handle.write(job)


if __name__ == "__main__":
    main()
