#!/usr/bin/env python3
"""SLVT share of an ASAP7 database against the specification's 32%."""

import sys

from common import finish, read_facts, report

LIMIT_PCT = 32.0


def main():
    if len(sys.argv) != 2:
        print("usage: slvt.py DATABASE.odb")
        print("0 passed, 1 failed")
        sys.exit(1)

    # Cell masters of the database, by the floorplan check's reader
    try:
        facts = read_facts(sys.argv[1])
    except RuntimeError as error:
        report("read", False, str(error))
        finish()

    # Logic cells only: fill, taps and other physical cells have no flavour that matters
    masters = facts["masters"]
    counted = [instance["master"] for instance in facts["instances"].values()
               if masters[instance["master"]]["type"] == "CORE"
               and instance["master"].endswith(("_R", "_L", "_SL"))]
    if not counted:
        report("cells", False, "no ASAP7 logic cell found")
        finish()

    slvt = sum(1 for name in counted if name.endswith("_SL"))
    share = 100.0 * slvt / len(counted)
    report("slvt share", share <= LIMIT_PCT, f"{slvt} of {len(counted)} cells, {share:.1f}% (limit {LIMIT_PCT:.0f}%)")
    finish()


main()
