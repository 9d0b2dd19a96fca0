#!/usr/bin/env python3
"""Gated flop share of a synthesized netlist, and operand isolation in the RTL."""

import argparse
import collections
import glob
import os
import re

import liberty
from common import ROOT, report, run_checks

GATED_SHARE = 92.0
TOP = "landfall_mpl"

# Multipliers and popcount trees written as functions or operators, and the
# tree inputs written inline, by module and the statement that starts them
TREE_FUNCTIONS = re.compile(r"\b(multiply|count\d+|popcount\w*)\s*\(")
PRODUCT = re.compile(r"\b(\w+)(?:\s*\[[^\]]*\])?\s*\*(?![*)])\s*(\w+)")
INLINE_TREES = {
    "lf_zigbee_correlator": ("segment pair sums", re.compile(r"\bpair_[iq]\s*\[g\]\s*\[k\]\s*<=")),
}

# Netlist
def read_netlist(path):
    with open(path) as source:
        text = source.read()
    text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
    text = re.sub(r"/\*.*?\*/|//[^\n]*", "", text, flags=re.S)
    instances = []
    aliases = {}
    for statement in text.split(";"):
        statement = statement.strip()
        match = re.match(r"assign\s+(\S+(?:\s*\[\d+\])?)\s*=\s*(\S+(?:\s*\[\d+\])?)$", statement)
        if match:
            left, right = (re.sub(r"\s+", "", side) for side in match.groups())
            aliases[left] = right
            continue
        match = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", statement, flags=re.S)
        if match and match.group(1) not in ("module", "input", "output", "inout", "wire", "reg"):
            pins = {pin: re.sub(r"\s+", "", net) for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", match.group(3))}
            instances.append((match.group(1), match.group(2), pins))
    return instances, aliases


def check_gating(kit, path):
    cells = liberty.read(kit)
    instances, aliases = read_netlist(path)

    def resolve(net):
        for _ in range(100):
            if net not in aliases:
                break
            net = aliases[net]
        return net

    drivers = {}
    for master, name, pins in instances:
        cell = cells.get(master)
        for pin in cell.outputs() if cell else []:
            if pins.get(pin):
                drivers[resolve(pins[pin])] = (master, name, pins)

    def behind_gate(net):
        for _ in range(100):
            driver = drivers.get(resolve(net))
            if driver is None:
                return False
            master, _, pins = driver
            kind = liberty.kind(cells[master])
            if kind == "clock_gate":
                return True
            if kind not in ("buffer", "inverter"):
                return False
            net = pins.get(cells[master].inputs()[0], "")
        return False

    flops = 0
    gated = 0
    ungated = collections.Counter()
    unknown = sorted({master for master, _, _ in instances if master not in cells})
    for master, name, pins in instances:
        cell = cells.get(master)
        if not cell or liberty.kind(cell) != "flop":
            continue
        flops += 1
        if behind_gate(pins.get(liberty.clock_pin(cell), "")):
            gated += 1
        else:
            ungated[name.lstrip("\\").split(".")[0].split("$")[0]] += 1

    share = 100.0 * gated / flops if flops else 0.0
    groups = ", ".join(f"{unit} {count}" for unit, count in ungated.most_common(8))
    report("gated flops", flops > 0 and share >= GATED_SHARE and not unknown,
           f"{gated} of {flops} flops behind a clock gate, {share:.1f}% (target {GATED_SHARE:g}%)"
           + (f"; ungated by unit: {groups}" if groups else "")
           + (f"; cells without Liberty: {', '.join(unknown[:5])}" if unknown else ""))


# RTL
def strip(text):
    text = re.sub(r"/\*.*?\*/|//[^\n]*", "", text, flags=re.S)
    return re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)


def closing(text, start):
    """Index just past the bracket that closes the one at start."""
    depth = 0
    for index in range(start, len(text)):
        if text[index] in "([{":
            depth += 1
        elif text[index] in ")]}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ValueError("unbalanced brackets")


def arguments(text):
    """Top-level comma-separated parts of an argument list."""
    parts = []
    depth = 0
    current = ""
    for character in text:
        if character in "([{":
            depth += 1
        elif character in ")]}":
            depth -= 1
        if character == "," and depth == 0:
            parts.append(current)
            current = ""
        else:
            current += character
    return parts + [current]


def connections(text):
    ports = {}
    for match in re.finditer(r"\.(\w+)\s*\(", text):
        end = closing(text, match.end() - 1)
        ports[match.group(1)] = text[match.end():end - 1].strip()
    return ports


def instances_of(body, module):
    """(instance name, connections) of each instance of module in body."""
    found = []
    for match in re.finditer(rf"\b{module}\s*(#\s*\()?", body):
        position = match.end()
        if match.group(1):
            position = closing(body, match.end() - 1)
        name = re.match(r"\s*(\w+)\s*\(", body[position:])
        if name:
            start = position + name.end() - 1
            found.append((name.group(1), connections(body[start + 1:closing(body, start) - 1])))
    return found


def identifiers(expression, constants):
    expression = re.sub(r"\d*'s?[bdhoBDHO][0-9a-fA-F_xXzZ]+|\b\d+\b", " ", expression)
    expression = re.sub(r"\.\w+|\w+'\(|\$\w+", " ", expression)
    names = re.findall(r"\b[A-Za-z_]\w*\b(?!\s*\()", expression)
    return sorted(set(names) - constants)


def check_isolation(folder):
    modules = {}
    for path in sorted(glob.glob(os.path.join(folder, "*.sv"))):
        with open(path) as source:
            text = strip(source.read())
        match = re.search(r"\bmodule\s+(\w+)", text)
        if match:
            modules[match.group(1)] = text

    # Instance paths from the top
    paths = collections.defaultdict(list)
    stack = [(TOP, TOP)]
    while stack:
        module, path = stack.pop()
        paths[module].append(path)
        for child in modules if module in modules else []:
            if child != module:
                stack += [(child, f"{path}.{name}") for name, _ in instances_of(modules[module], child)]

    sites = 0
    for module, text in sorted(modules.items()):
        body = re.sub(r"\bfunction\b.*?\bendfunction\b", "", text, flags=re.S)
        constants = set(re.findall(r"\b(?:localparam|parameter)\b[^=;]*?\b(\w+)\s*=", text))
        constants |= set(re.findall(r"\bgenvar\s+(\w+)", text))
        constants |= set(re.findall(r"\bfor\s*\(\s*(?:int|integer|genvar)\s+(\w+)", text))
        isolated = {}
        for name, ports in instances_of(body, "lf_isolate"):
            for signal in identifiers(ports.get("q", ""), constants):
                isolated[signal] = (name, ports.get("enable", ""))

        # Operand expressions of each multiplier or tree
        found = []
        for child in modules:
            if "multiplier" in child:
                inputs = re.findall(r"\binput\s+(?:logic|wire)?\s*(?:signed\s*)?(?:\[[^\]]*\]\s*)*(\w+)", modules[child])
                for name, ports in instances_of(body, child):
                    found.append((f"{child} {name}", [ports[p] for p in inputs if p in ports]))
        for match in PRODUCT.finditer(re.sub(r"\b(localparam|parameter)\b[^;]*;", "", body)):
            if identifiers(match.group(1), constants) and identifiers(match.group(2), constants):
                found.append(("operator *", list(match.groups())))
        for match in TREE_FUNCTIONS.finditer(body):
            start = match.end() - 1
            found.append((f"{match.group(1)}()", arguments(body[start + 1:closing(body, start) - 1])))
        if module in INLINE_TREES:
            label, pattern = INLINE_TREES[module]
            statements = [body[m.end():body.index(";", m.end())] for m in pattern.finditer(body)]
            if not statements:
                report(f"isolation {module}", False, f"{label} not found")
            found.append((label, statements))

        where = f"in {', '.join(paths[module])}" if paths.get(module) else f"not instantiated under {TOP}"
        for label, operands in found:
            sites += 1
            names = sorted({n for operand in operands for n in identifiers(operand, constants)})
            bare = [n for n in names if n not in isolated]
            constant = sorted({isolated[n][0] for n in names if n in isolated
                               and re.fullmatch(r"\s*(\d*'[bh])?[01]\s*", isolated[n][1])})
            gates = sorted({isolated[n][0] for n in names if n in isolated})
            report(f"isolation {module} {label}", bool(names) and not bare and not constant,
                   f"{where}: " + (f"{', '.join(bare)} not isolated" if bare else
                                      f"lf_isolate {', '.join(constant)} has a constant enable" if constant else
                                      f"{', '.join(names)} through {', '.join(gates)}"))
    if not sites:
        report("isolation", False, f"no multiplier or tree found in {folder}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kit", choices=sorted(liberty.LIBERTY))
    parser.add_argument("netlist")
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl"))
    options = parser.parse_args()
    run_checks("read", lambda: check_gating(options.kit, options.netlist), lambda: check_isolation(options.rtl))


if __name__ == "__main__":
    main()
