#!/usr/bin/env python3
"""Four-state simulation of the RTL top in Icarus: no unknown control output after reset."""

import json
import os
import re
import subprocess
import sys
import tempfile

from common import ROOT, report, run_checks

CELLS = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "verilog")
BENCH = os.path.join(ROOT, "checks", "four_state_tb.sv")

def main():
    design_path = sys.argv[1] if len(sys.argv) > 1 else os.path.join(ROOT, "designs", "landfall_ihp.json")
    # A synthesized IHP netlist stands in for the RTL, whose generated tables
    # package uses array parameters that Icarus 13 does not read
    if design_path.endswith(".v"):
        files = [design_path]
        includes = []
    else:
        with open(design_path) as design_file:
            design = json.load(design_file)
        files = [os.path.join(ROOT, f) for f in design["files"]]
        includes = [f"-I{os.path.join(ROOT, folder)}" for folder in design.get("inc", [])]
    models = [os.path.join(CELLS, "sg13g2_stdcell.v"), os.path.join(CELLS, "sg13g2_udp.v")]

    with tempfile.TemporaryDirectory() as folder:
        simulation = os.path.join(folder, "four_state.vvp")
        command = ["iverilog", "-g2012", "-gsupported-assertions", "-s", "four_state_tb", "-o", simulation]
        compiled = subprocess.run(command + includes + files + models + [BENCH], capture_output=True, text=True)
        # The cell models' specify blocks draw warnings that do not matter here
        messages = [line for line in (compiled.stdout + compiled.stderr).splitlines()
                    if re.search(r"error|sorry|assert", line, re.I) and "ifnone" not in line and "constant selects" not in line]
        if compiled.returncode != 0:
            report("compile", False, "; ".join(messages[:4]) or f"iverilog exited with {compiled.returncode}")
            return
        report("compile", True, f"{os.path.basename(design_path)} with the SG13G2 cell models")

        run = subprocess.run(["vvp", "-n", simulation], capture_output=True, text=True, timeout=600)
    found = dict(re.findall(r"^RESULT (\w+) (.*)$", run.stdout, re.M))
    if run.returncode != 0 or len(found) < 7:
        report("simulation", False, f"vvp exited with {run.returncode}, {len(found)} results: {run.stderr.strip()[-300:]}")
        return

    start = int(found["start"])
    report("unknown start", start > 0, f"{start} of cfg_ack, out_valid and agc_ctrl unknown before the first edge")
    for name in ("cfg_ack", "out_valid", "agc_ctrl", "scan_out"):
        count = int(found[name])
        report(f"{name} known", count == 0, f"unknown on {count} sampled edges after reset")
    unknown, samples = map(int, found["out_data"].split())
    report("out_data known", samples > 0 and unknown == 0, f"unknown in {unknown} of {samples} output samples")
    unknown, reads = map(int, found["cfg_rdata"].split())
    report("cfg_rdata known", reads > 0 and unknown == 0, f"unknown on {unknown} edges of {reads} acknowledged reads")


if __name__ == "__main__":
    run_checks("run", main)
