"""Result lines of the project's checks, and the placed database's facts."""

import json
import os
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

results = []


def report(name, passed, detail):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")


def finish():
    passed = sum(results)
    print(f"{passed} passed, {len(results) - passed} failed")
    sys.exit(0 if results and all(results) else 1)


def run_checks(name, *steps):
    """Each step in turn, where an exception is one failed check under name, then the totals."""
    for step in steps:
        try:
            step()
        except Exception as error:
            report(name, False, f"{type(error).__name__}: {error}")
    finish()


def read_facts(path):
    """Instances, masters, ports, layers and outline of a database, by floorplan_read.py in openroad."""
    with tempfile.TemporaryDirectory() as folder:
        output = os.path.join(folder, "facts.json")
        reader = os.path.join(ROOT, "checks", "floorplan_read.py")
        done = subprocess.run(["openroad", "-python", "-exit", reader, path, output], capture_output=True, text=True)
        if done.returncode != 0 or not os.path.exists(output):
            raise RuntimeError(f"openroad could not read {path}: {done.stderr.strip()[-300:]}")
        with open(output) as facts:
            return json.load(facts)
