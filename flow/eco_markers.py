#!/usr/bin/env python3
"""Held nets that meet a rerouted net in the rule check's markers, for the next ECO attempt."""

import re
import sys
from pathlib import Path


def main():
    report, rerouted_lists, extra_path = sys.argv[1], sys.argv[2:-1], Path(sys.argv[-1])
    rerouted = set()
    for path in rerouted_lists:
        if Path(path).is_file():
            rerouted.update(Path(path).read_text().split())
    extra = extra_path.read_text().split() if extra_path.is_file() else []
    text = Path(report).read_text()
    markers = re.findall(r"violation type: (.*)\n\s*srcs:(.*)\n", text)
    partners = []
    stuck = []
    for kind, sources in markers:
        nets = re.findall(r"net:(\S+)", sources)
        if not any(net in rerouted for net in nets):
            continue
        held = [net for net in nets if net not in rerouted]
        if held:
            partners.extend(held)
        else:
            stuck.append(f"{kind} between {' and '.join(nets)}")
    partners = sorted(set(partners) - set(extra))
    print(f"eco: {len(markers)} markers, {len(partners)} held nets beside rerouted wires, "
          f"{len(stuck)} markers between rerouted nets")
    if stuck:
        print("\n".join(stuck[:10]))
        return 1
    if partners:
        extra_path.write_text("\n".join(extra + partners) + "\n")
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
