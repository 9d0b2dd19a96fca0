#!/usr/bin/env python3
"""Writes one stamp for each flow stage, holding a hash of the stage's inputs."""

import argparse
import hashlib
import re
import subprocess
import sys
from pathlib import Path

import yaml

# Stages in flow order, with the ORFS stage whose variables they read
STAGES = [
    ("synth", "synth"),
    ("floorplan", "floorplan"),
    ("gp", "place"),
    ("dp", None),
    ("cts", "cts"),
    ("grt", "grt"),
    ("route", "route"),
    ("final", "final"),
]

# The project's own variables, by the stage that reads them
OWN = {
    "LANDFALL_UTILIZATION": "floorplan",
    "LANDFALL_GROWTH": "floorplan",
    "LANDFALL_ASPECT": "floorplan",
    "LANDFALL_MARGIN_ROWS": "floorplan",
    "LANDFALL_PIN_LAYER": "floorplan",
    "LANDFALL_PIN_ACCESS_ROWS": "floorplan",
    "LANDFALL_SLVT_SHARE": "floorplan",
    "LANDFALL_MAX_FANOUT": "floorplan",
    "LANDFALL_FANOUT_BUFFER": "floorplan",
    "LANDFALL_SCAN_CHAINS": "gp",
    "LANDFALL_SDC": "cts",
    "LANDFALL_BALANCE_BUFFER": "cts",
    "LANDFALL_DELAY_BUFFER": "cts",
    "LANDFALL_PORT_SKEW": "cts",
    "LANDFALL_SLEW_MARGIN": "cts",
    "LANDFALL_SETUP_MARGIN": "cts",
    "LANDFALL_SLEW_ECO": "final",
    "LANDFALL_SLEW_ECO_LIMIT": "final",
    "LANDFALL_SLEW_ECO_MARGIN": "final",
}

# Settings that change where or how fast the flow runs, not what it builds.
# The design file counts through the RTL files that it names.
IGNORED = {
    "NUM_CORES", "WORK_HOME", "LOG_DIR", "OBJECTS_DIR", "REPORTS_DIR", "RESULTS_DIR",
    "LANDFALL_ROOT", "LANDFALL_SCRIPTS", "LANDFALL_DESIGN", "SDC_FILE_CLOCK_PERIOD",
}

SOURCE = re.compile(r"^\s*source\s+(\S+)", re.MULTILINE)
ENV = re.compile(r"\$(?:::)?env\((\w+)\)")


def flow_variables(flow_home):
    """{name: [stages]} from the flow's own table of variables."""
    table = yaml.safe_load((flow_home / "scripts" / "variables.yaml").read_text())
    return {name: entry.get("stages", []) for name, entry in table.items()}


def config_variables(config):
    return re.findall(r"^\s*(?:override\s+)?export\s+([A-Z0-9_]+)", config.read_text(), re.MULTILINE)


def values(args, names):
    """The variables as the flow's make sees them."""
    command = ["make", "--no-print-directory", "-f", str(args.flow_home / "Makefile"),
               f"DESIGN_CONFIG={args.config}", f"WORK_HOME={args.work}", *args.extra]
    command += [f"print-{name}" for name in names]
    result = subprocess.run(command, cwd=args.root, capture_output=True, text=True, check=True)
    found = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition(": ")
        if name in names:
            found[name] = value.strip()
    return found


def files_of(path, root, environment, seen):
    """A project file and the project files that it sources, by content."""
    if path in seen or not path.is_file():
        return
    seen.add(path)
    yield path
    if path.suffix not in (".tcl", ".sdc"):
        return
    for argument in SOURCE.findall(path.read_text(errors="replace")):
        argument = ENV.sub(lambda match: environment.get(match.group(1), ""), argument)
        for candidate in (Path(argument), root / argument, path.parent / argument):
            if candidate.is_file() and root in candidate.resolve().parents:
                yield from files_of(candidate.resolve(), root, environment, seen)
                break


def stage_items(stage, names, found, args):
    """Lines that name each input of a stage: variables, and the content of project files."""
    items = []
    seen = set()
    for name in sorted(names):
        value = found.get(name, "").replace(str(args.work), "$WORK_HOME")
        items.append(f"{name}={value}")
        for word in value.split():
            path = Path(word)
            if path.is_absolute() and args.root in path.resolve().parents:
                for source in files_of(path.resolve(), args.root, found, seen):
                    digest = hashlib.sha256(source.read_bytes()).hexdigest()
                    items.append(f"{source.relative_to(args.root)} {digest}")
    return items


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", type=Path, required=True)
    parser.add_argument("--flow-home", type=Path, required=True)
    parser.add_argument("--config", type=Path, required=True)
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("extra", nargs="*", help="make variables given to every stage")
    args = parser.parse_args()
    args.root = args.root.resolve()

    # Variables by stage
    # A variable that the flow's table puts in no stage, or in all of them,
    # counts from synthesis on, and so does any other that the configuration sets.
    table = flow_variables(args.flow_home)
    names = set(table) | set(config_variables(args.config)) | set(OWN)
    found = values(args, sorted(names | IGNORED))
    names -= IGNORED
    by_stage = {stage: set() for stage, _ in STAGES}
    for name in names:
        stages = table.get(name, [])
        if name in OWN:
            by_stage[OWN[name]].add(name)
        elif not stages or "All stages" in stages:
            by_stage["synth"].add(name)
        for stage, orfs_stage in STAGES:
            if orfs_stage in stages:
                by_stage[stage].add(name)

    # Chained hashes
    # Each stage's hash covers the stage before it, so a change restarts the
    # flow at the first stage that reads it.
    stamps = args.work / "stamps"
    stamps.mkdir(parents=True, exist_ok=True)
    previous = ""
    for stage, _ in STAGES:
        items = stage_items(stage, by_stage[stage], found, args)
        digest = hashlib.sha256("\n".join([previous, *items]).encode()).hexdigest()
        stamp = stamps / stage
        if not stamp.is_file() or stamp.read_text().strip() != digest:
            stamp.write_text(digest + "\n")
            (stamps / f"{stage}.inputs").write_text("\n".join(items) + "\n")
            print(f"{args.work.name}: inputs of {stage} changed")
        previous = digest
    return 0


if __name__ == "__main__":
    sys.exit(main())
