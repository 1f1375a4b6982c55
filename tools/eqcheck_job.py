#!/usr/bin/env python3
"""Prepares an eqcheck job that proves the last netlist against the RTL.

The netlist copy loses its scan outputs, as the reference does, and scan_en is held at 0.
eqcheck refuses inputs in its working folder and paths through links, so everything it reads
goes into inputs/ below the job's real folder.
"""
import gzip
import os
import re
import shutil
import sys

PLATFORM_DIR = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
LIBRARIES = [
    f"asap7sc7p5t_{group}_{vt}_SS_nldm_{date}.lib"
    for vt in ("LVT", "SLVT")
    for group, date in (("INVBUF", "220122"), ("SIMPLE", "211120"), ("AO", "211120"), ("OA", "211120"), ("SEQ", "220123"))
] + ["asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib", "fakeram_256x64.lib", "fakeram7_256x32.lib", "fakeregfile_64x64.lib"]


def without_scan_outputs(text):
    """The port scan_out becomes an internal wire of the same width."""
    head, body = text.split(");", 1)
    head = re.sub(r",\s*scan_out\b", "", head)
    head = re.sub(r"\bscan_out\s*,", "", head)
    body, count = re.subn(r"output\s+(\[\d+:\d+\])\s+scan_out\s*;", r"wire \1 scan_out;", body, count=1)
    if count != 1:
        raise SystemExit("eqcheck_job: no scan_out port in the netlist")
    return head + ");" + body


def main():
    netlist, stages, job_dir = sys.argv[1:4]
    inputs = os.path.join(job_dir, "inputs")
    os.makedirs(os.path.join(inputs, "libs"), exist_ok=True)
    with open(netlist) as source, open(os.path.join(inputs, "netlist.v"), "w") as copy:
        copy.write(without_scan_outputs(source.read()))
    shutil.copytree(stages, os.path.join(inputs, "stages"), dirs_exist_ok=True)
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
  - ['inputs/reference.v', 'inputs/reference.v.boxes']
  - ['inputs/netlist.v', 'inputs/reference.v.boxes']
verilog_design1_top: 'opuwo_pfe'
verilog_design2_top: 'opuwo_pfe'
liberty_files: [{', '.join(libraries)}]
mode: replace
golden_x: free
coarse_cells: true
clock: ['core_clk', 'mgmt_clk', 'scan_clk']
control_rule: off
constants: {{scan_en: 0}}
hints: ['inputs/stages']
threads: {os.environ.get('THREADS', '8')}
budget_wall_s: 3600
report_json: 'report.json'
log_file: 'eqcheck.log'
"""
    with open(os.path.join(job_dir, "job.yaml"), "w") as handle:
        handle.write(job)


if __name__ == "__main__":
    main()
