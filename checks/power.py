#!/usr/bin/env python3
"""Idle, one-listener and full-load power of the final netlist at the typical corner."""

import argparse
import collections
import glob
import json
import os
import re
import shlex
import subprocess
import tempfile

import cell_models
from common import ROOT, report, run_checks

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
DUMP = os.path.join(ROOT, "checks", "power_dump.sv")
SCRIPT = os.path.join(ROOT, "checks", "power.tcl")

# Targets, as shares of the workload's power
IDLE_SHARE = 15.0
ONE_LISTENER_SHARE = 60.0
ANNOTATED_SHARE = 95.0

KITS = {
    "ihp": {
        "platform": "ihp-sg13g2",
        "corner": "typ_1p20V_25C",
        "liberty": ["lib/sg13g2_stdcell_typ_1p20V_25C.lib"],
    },
    "asap7": {
        "platform": "asap7",
        "corner": "TT",
        "liberty": [f"lib/NLDM/asap7sc7p5t_{group}_{flavor}VT_TT_nldm_2*.lib*"
                    for group in ("AO", "INVBUF", "OA", "SEQ", "SIMPLE") for flavor in ("R", "L", "SL")],
    },
}
RUNS = ("idle", "one_listener", "workload")

SAIF_LINE = re.compile(r"^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) .*\(TC (\d+)\)\)$")

def run(command, **options):
    return subprocess.run(command, cwd=ROOT, capture_output=True, text=True, **options)


# Netlist and simulation
def write_netlist(database, folder, threads):
    path = os.path.join(folder, "netlist.v")
    script = os.path.join(folder, "netlist.tcl")
    with open(script, "w") as output:
        output.write(f"read_db {{{database}}}\nwrite_verilog {{{path}}}\n")
    done = run(["openroad", "-no_init", "-no_splash", "-threads", str(threads), "-exit", script])
    if done.returncode != 0 or not os.path.exists(path):
        raise RuntimeError(f"openroad could not write the netlist of {database}: {done.stdout[-300:]}")
    return path


def build(kit, design, netlist_path, folder, threads):
    netlist = cell_models.Netlist(netlist_path)
    models = os.path.join(folder, "cells.v")
    cell_models.write(kit, netlist.masters(), models, netlist.empty_masters())
    bench = design["bench"]
    command = ["verilator", "--binary", "--timing", "--trace-saif", "--trace-underscore", "-j", str(threads),
               "--Mdir", os.path.join(folder, "obj"), "-o", "bench", "--x-assign", "unique", "--x-initial", "unique",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTITOP", "-Wno-TIMESCALEMOD"]
    command += [f"-I{os.path.join(ROOT, folder_name)}" for folder_name in bench.get("inc", [])]
    command += [models, netlist_path] + [os.path.join(ROOT, f) for f in bench["files"]] + [DUMP]
    compiled = run(command)
    if compiled.returncode != 0:
        errors = [line for line in (compiled.stdout + compiled.stderr).splitlines() if "%Error" in line]
        raise RuntimeError(f"verilator failed: {'; '.join(errors[:3]) or compiled.stderr[-300:]}")
    return os.path.join(folder, "obj", "bench")


def simulate(binary, plusargs, extra=()):
    # Every run starts from the same random state, so two runs agree up to the earlier end
    command = [binary] + plusargs + ["+verilator+rand+reset+2", "+verilator+seed+1"] + list(extra)
    return run(command, timeout=3600)


def read_saif(path):
    """Duration in ps, and (T0, T1, TC) of each net by instance path under the bench's dut."""
    nets = {}
    stack = []
    duration = 0
    with open(path) as source:
        for line in source:
            line = line.strip()
            if line.startswith("(INSTANCE "):
                stack.append(line[10:])
            elif line == "(NET":
                stack.append(None)
            elif line == ")":
                if stack:
                    stack.pop()
            elif line.startswith("(DURATION "):
                duration = int(line[10:-1])
            elif stack[:2] == ["landfall_tb", "dut"]:
                match = SAIF_LINE.match(line)
                if match:
                    values = tuple(int(v) for v in match.groups()[1:])
                    nets.setdefault(tuple(stack[2:-1]), {})[match.group(1)] = values
    return duration, nets


def write_window(late, early, path):
    """The activity between two runs' ends, as SAIF with dut at its root."""
    duration, nets = late
    if early:
        duration -= early[0]
        before = early[1]
    else:
        before = {}
    with open(path, "w") as output:
        output.write('(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DIVIDER / )\n(TIMESCALE 1ps)\n')
        output.write(f"(DURATION {duration})\n(INSTANCE dut\n")
        for scope, values in nets.items():
            output.write("".join(f"(INSTANCE {name}\n" for name in scope))
            output.write("(NET\n")
            old = before.get(scope, {})
            for name, (low, high, toggles) in values.items():
                low_before, high_before, toggles_before = old.get(name, (0, 0, 0))
                output.write(f"({name} (T0 {low - low_before}) (T1 {high - high_before}) "
                             f"(TC {toggles - toggles_before}))\n")
            output.write(")\n" + ")\n" * len(scope))
        output.write(")\n)\n")


def activity(name, binary, plusargs, folder):
    """Window in ns and the path of the window's SAIF, from one bench run."""
    checked = simulate(binary, plusargs)
    lines = checked.stdout.splitlines()
    figures = dict(re.findall(r"^FIGURE (power_from_ns|power_to_ns) ([\d.]+)$", checked.stdout, re.M))
    bench = [line for line in lines if line.startswith("BENCH ")]
    if checked.returncode != 0 or bench[-1:] != ["BENCH PASS"] or "BENCH FAIL" in checked.stdout:
        raise RuntimeError(f"the bench failed on the netlist: {(bench or lines or ['no output'])[-1]}")
    if len(figures) != 2:
        raise RuntimeError("the bench printed no power window")
    start, end = float(figures["power_from_ns"]), float(figures["power_to_ns"])

    saifs = {}
    for edge, until in (("to", end), ("from", start)):
        if until <= 0:
            continue
        saifs[edge] = os.path.join(folder, f"{name}_{edge}.saif")
        dumped = simulate(binary, plusargs, [f"+power_saif={saifs[edge]}", f"+power_until_ns={until}"])
        if dumped.returncode != 0 or not os.path.exists(saifs[edge]):
            raise RuntimeError(f"the run to {until} ns wrote no SAIF: {dumped.stderr[-200:]}")
    window = os.path.join(folder, f"{name}.saif")
    write_window(read_saif(saifs["to"]), read_saif(saifs["from"]) if "from" in saifs else None, window)
    return start, end, window


# Power
def measure(kit, database, spef, windows, folder, threads):
    settings = KITS[kit]
    platform = os.path.join(FLOW_HOME, "platforms", settings["platform"])
    libraries = []
    for pattern in settings["liberty"]:
        found = sorted(glob.glob(os.path.join(platform, pattern)))
        if not found:
            raise FileNotFoundError(f"no Liberty matches {pattern}")
        libraries += found

    environment = dict(os.environ,
                       POWER_DATABASE=database,
                       POWER_LIBERTY=" ".join(libraries),
                       POWER_SDC=f"constraints/{kit}/landfall_func.sdc",
                       POWER_SPEF=spef or "",
                       POWER_RULES=os.path.join(platform, "rcx_patterns.rules"),
                       POWER_RC=os.path.join(platform, "setRC.tcl"),
                       POWER_RUNS=" ".join(f"{name} {saif}" for name, (_, _, saif) in windows.items()),
                       POWER_WORK=folder)
    done = run(["openroad", "-no_init", "-no_splash", "-threads", str(threads), "-exit", SCRIPT],
               env=environment, timeout=7200)
    with open(os.path.join(folder, "power.log"), "w") as log:
        log.write(done.stdout + done.stderr)
    if done.returncode != 0 or "RUN" not in done.stdout:
        raise RuntimeError(f"openroad failed: {(done.stdout + done.stderr).strip()[-300:]}")

    parasitics = re.search(r"^PARASITICS (\w+)(?: (\d+))?", done.stdout, re.M)
    measured = {}
    for name, text in re.findall(r"^RUN (\w+)\n(.*?)(?=^RUN |\Z)", done.stdout, re.M | re.S):
        total = re.search(r"^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", text, re.M)
        clock = re.search(r"^Clock\s+\S+\s+\S+\s+\S+\s+(\S+)", text, re.M)
        counts = dict((origin, int(count)) for origin, count in re.findall(r"^(\w+)\s+(\d+)$", text, re.M))
        if not total:
            raise RuntimeError(f"no power reported for {name}")
        measured[name] = {
            "total_mw": float(total.group(4)) * 1e3,
            "clock_mw": float(clock.group(1)) * 1e3 if clock else 0.0,
            "annotated": counts.get("saif", 0),
            "pins": sum(counts.values()),
            "units": units(os.path.join(folder, name + ".instances")),
        }
    return parasitics.groups() if parasitics else ("unknown", None), measured


def units(path):
    """Power in mW by unit, taken from the first part of each instance name."""
    found = collections.Counter()
    with open(path) as table:
        for line in table:
            fields = line.split()
            if len(fields) != 5 or not re.match(r"[\d.]+e[-+]\d+$", fields[3]):
                continue
            name = fields[4].replace("\\", "")
            unit = re.sub(r"\[\d+\]$", "", name.split(".")[0]) if "." in name else "unnamed cells"
            found[unit] += float(fields[3]) * 1e3
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kit", choices=sorted(KITS))
    parser.add_argument("database", help="final database (6_final.odb), or the placed one before routing")
    parser.add_argument("--spef", help="parasitics of the same database, by default the .spef beside it")
    parser.add_argument("--work", help="folder for the build, kept afterwards")
    parser.add_argument("--threads", type=int, default=4)
    options = parser.parse_args()

    # The flow writes 6_final.spef beside 6_final.odb
    database = os.path.abspath(options.database)
    beside = os.path.splitext(database)[0] + ".spef"
    spef = os.path.abspath(options.spef) if options.spef else beside if os.path.exists(beside) else None
    with open(os.path.join(ROOT, "designs", f"landfall_{options.kit}.json")) as source:
        design = json.load(source)
    period = design["clocks"][0]["period_ns"]
    plusargs = {}
    for entry in design["bench"]["plusargs"]:
        for name in RUNS:
            if f"+test={name}" in entry.split():
                plusargs[name] = shlex.split(entry) + [f"+period_ns={period}"]
    missing = [name for name in RUNS if name not in plusargs]
    if missing:
        raise ValueError(f"the design's bench has no run {', '.join(missing)}")

    folder = os.path.abspath(options.work) if options.work else tempfile.mkdtemp(prefix="power_")
    os.makedirs(folder, exist_ok=True)
    netlist = write_netlist(database, folder, options.threads)
    binary = build(options.kit, design, netlist, folder, options.threads)
    windows = {}
    for name in RUNS:
        try:
            windows[name] = activity(name, binary, plusargs[name], folder)
        except RuntimeError as error:
            report(f"run {name}", False, str(error))
    if len(windows) != len(RUNS):
        return

    (source, routed), measured = measure(options.kit, database, spef, windows, folder, options.threads)
    corner = KITS[options.kit]["corner"]
    for name in RUNS:
        start, end, _ = windows[name]
        figures = measured[name]
        share = 100.0 * figures["annotated"] / figures["pins"] if figures["pins"] else 0.0
        report(f"run {name}", share >= ANNOTATED_SHARE,
               f"{figures['total_mw']:.4g} mW at {corner} ({figures['clock_mw']:.3g} mW in the clock network), "
               f"BENCH PASS, {end - start:.0f} ns from {start:.1f} ns ({(end - start) / period:.0f} cycles), "
               f"{figures['annotated']} of {figures['pins']} pins annotated ({share:.1f}%)")

    sources = {"spef": f"read from {spef}", "extracted": f"extracted from {routed} routed nets"}
    report("parasitics", source in sources,
           sources.get(source, "none: the database is not routed, so wires were estimated from placement"))

    workload = measured["workload"]["total_mw"]
    for name, limit in (("idle", IDLE_SHARE), ("one_listener", ONE_LISTENER_SHARE)):
        power = measured[name]["total_mw"]
        share = 100.0 * power / workload if workload > 0 else float("inf")
        largest = ", ".join(f"{unit} {value:.3g}" for unit, value in measured[name]["units"].most_common(5))
        report(f"{name} / workload", share <= limit,
               f"{power:.4g} / {workload:.4g} mW = {share:.1f}% (target at most {limit:g}%); "
               f"largest units in mW: {largest}")


if __name__ == "__main__":
    run_checks("run", main)
