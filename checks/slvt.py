#!/usr/bin/env python3
"""SLVT share of an ASAP7 database against the specification's 32%."""

import json
import os
import subprocess
import sys
import tempfile

LIMIT_PCT = 32.0
HELPER = os.path.join(os.path.dirname(os.path.abspath(__file__)), "floorplan_read.py")


def main():
    if len(sys.argv) != 2:
        print("usage: slvt.py DATABASE.odb")
        print("0 passed, 1 failed")
        sys.exit(1)

    # Cell masters of the database, by the floorplan check's reader
    with tempfile.TemporaryDirectory() as folder:
        output = os.path.join(folder, "facts.json")
        run = subprocess.run(["openroad", "-python", "-exit", HELPER, sys.argv[1], output],
                             capture_output=True, text=True)
        if run.returncode != 0 or not os.path.exists(output):
            print(f"FAIL read: openroad could not read {sys.argv[1]}: {run.stderr.strip()[-300:]}")
            print("0 passed, 1 failed")
            sys.exit(1)
        with open(output) as facts_file:
            facts = json.load(facts_file)

    # Logic cells only: fill, taps and other physical cells have no flavour that matters
    masters = facts["masters"]
    counted = [instance["master"] for instance in facts["instances"].values()
               if masters[instance["master"]]["type"] == "CORE"
               and instance["master"].endswith(("_R", "_L", "_SL"))]
    if not counted:
        print("FAIL cells: no ASAP7 logic cell found")
        print("0 passed, 1 failed")
        sys.exit(1)

    slvt = sum(1 for name in counted if name.endswith("_SL"))
    share = 100.0 * slvt / len(counted)
    passed = share <= LIMIT_PCT
    print(f"{'PASS' if passed else 'FAIL'} slvt share: {slvt} of {len(counted)} cells, {share:.1f}% (limit {LIMIT_PCT:.0f}%)")
    print(f"{int(passed)} passed, {int(not passed)} failed")
    sys.exit(0 if passed else 1)


main()
