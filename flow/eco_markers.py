#!/usr/bin/env python3
"""Held nets that meet a rerouted net in the rule check's markers, for the next ECO attempt."""

import re
import sys
from pathlib import Path

MARKER = re.compile(r"violation type: (.*)\n\s*srcs:(.*)\n\s*bbox = (.*)\n")


def main():
    arguments = sys.argv[1:]
    base = set()
    if arguments[:1] == ["--base"]:
        base = set(MARKER.findall(Path(arguments[1]).read_text()))
        arguments = arguments[2:]
    report, rerouted_lists, extra_path = arguments[0], arguments[1:-1], Path(arguments[-1])
    rerouted = set()
    for path in rerouted_lists:
        if Path(path).is_file():
            rerouted.update(Path(path).read_text().split())
    extra = extra_path.read_text().split() if extra_path.is_file() else []
    text = Path(report).read_text()
    markers = MARKER.findall(text)
    if len(markers) != text.count("violation type:"):
        print(f"eco: {text.count('violation type:')} markers in {report}, {len(markers)} of them read")
        return 1

    # The IHP base's own markers are all spacing markers on one net, between
    # two via pads, and sign-off's DRC passed them. A marker of a kind that
    # the base has on one net alone is left to sign-off on a rerouted net too.
    base_kinds = {(kind, box.split(" on Layer ")[-1]) for kind, sources, box in base
                  if len(re.findall(r"net:(\S+)", sources)) == 1}
    partners = []
    stuck = []
    left = []
    for marker in markers:
        kind, sources, box = marker
        nets = re.findall(r"net:(\S+)", sources)
        if not any(net in rerouted for net in nets):
            continue
        held = [net for net in nets if net not in rerouted]
        if held:
            partners.extend(held)
        elif len(nets) == 1 and (kind, box.split(" on Layer ")[-1]) in base_kinds:
            left.append(f"{kind} on {nets[0]} at {box}")
        elif marker not in base:
            stuck.append(f"{kind} between {' and '.join(nets)}")
    partners = sorted(set(partners) - set(extra))
    print(f"eco: {len(markers)} markers, {len(partners)} held nets beside rerouted wires, "
          f"{len(stuck)} markers between rerouted nets, {len(left)} on one rerouted net of the base's kind")
    if left:
        print("\n".join(left))
    # A marker on rerouted nets alone may go once the held nets beside
    # other new wires are routed too, so it stops the stage only when no
    # held net is left to free.
    if stuck:
        print("\n".join(stuck[:10]))
    if partners:
        extra_path.write_text("\n".join(extra + partners) + "\n")
        return 2
    return 1 if stuck else 0


if __name__ == "__main__":
    sys.exit(main())
