#!/usr/bin/env python3
"""Writes the [power] sources of a sign-off configuration from the grid in a database."""

import os
import re
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LAYERS = {"ihp": "TopMetal1", "asap7": "M9"}

DUMP = """
read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach net [$block getNets] {
  if {[$net getName] ni {VDD VSS}} { continue }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $::env(LAYER)} { continue }
      puts [format "STRAP %s %.3f %.3f %.3f %.3f" [$net getName] \\
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \\
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }
}
"""


def straps(kit, database):
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        script.write(DUMP)
    environment = dict(os.environ, DATABASE=database, LAYER=LAYERS[kit])
    result = subprocess.run(["openroad", "-exit", "-no_init", script.name], env=environment,
                            capture_output=True, text=True)
    os.unlink(script.name)
    found = {"VDD": [], "VSS": []}
    for line in result.stdout.splitlines():
        if line.startswith("STRAP "):
            _, net, x0, y0, x1, y1 = line.split()
            found[net].append(tuple(map(float, (x0, y0, x1, y1))))
    if result.returncode or not found["VDD"] or not found["VSS"]:
        sys.exit(f"no {LAYERS[kit]} straps of VDD and VSS read from {database}\n{result.stderr[-2000:]}")
    return found


def main():
    if len(sys.argv) != 3 or sys.argv[1] not in LAYERS:
        sys.exit("usage: power_sources.py ihp|asap7 DATABASE.odb")
    kit, database = sys.argv[1:]
    layer = LAYERS[kit]

    # Both ends of every upright strap, inset by twice its width
    # A strap may come in several pieces, which are joined by their centre.
    lines = ["[power]"]
    count = 0
    for net, boxes in straps(kit, database).items():
        joined = {}
        for x0, y0, x1, y1 in boxes:
            if y1 - y0 <= x1 - x0:
                continue
            centre = round((x0 + x1) / 2, 3)
            low, high, width = joined.get(centre, (y0, y1, 0.0))
            joined[centre] = (min(low, y0), max(high, y1), max(width, x1 - x0))
        if not joined:
            sys.exit(f"no upright {layer} strap of {net}")
        lines.append(f"sources.{net} = [")
        for centre, (low, high, width) in sorted(joined.items()):
            lines.append(f'  ["{layer}", {centre:g}, {round(low + 2 * width, 3):g}], '
                         f'["{layer}", {centre:g}, {round(high - 2 * width, 3):g}],')
        lines.append("]")
        count += len(joined)

    path = os.path.join(ROOT, "signoff", f"landfall_{kit}.toml")
    text = open(path).read()
    block = re.compile(r"^\[power\]\n(?:sources\.\w+ = \[\n(?:  .*\n)*\]\n)+", re.MULTILINE)
    if len(block.findall(text)) != 1:
        sys.exit(f"no single [power] block of sources in {path}")
    open(path, "w").write(block.sub("\n".join(lines) + "\n", text))
    print(f"{path}: both ends of {count} straps written")


if __name__ == "__main__":
    main()
