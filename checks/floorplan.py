#!/usr/bin/env python3
"""Placed floorplan and scan chains against the block's targets."""

import os
import re
import sys

import liberty
from common import ROOT, read_facts, report, run_checks

# Targets
# Utilization is the final layout's. The clock tree, hold buffers and repair
# add LANDFALL_GROWTH percent of cell area after placement, so the placed
# design is held to 58% less that growth.
UTILIZATION = 58.0
UTILIZATION_BAND = 3.0
ASPECT = 1.6
ASPECT_TOLERANCE = 0.02
CHAINS = 8
SIGNAL_LAYERS = {"ihp": ("Metal1", "Metal5"), "asap7": ("M1", "M7")}
RESETS = ("rst_n", "cfg_rst_n")

# The first stage of lf_sync is its register meta
FIRST_STAGE = re.compile(r"(^|\.)meta(\[\d+\])?(\$|$)")

def settings(kit):
    values = {}
    with open(os.path.join(ROOT, "flow", kit, "config.mk")) as config:
        for line in config:
            match = re.match(r"^(?:override\s+)?(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                values[match.group(1)] = match.group(2)
    return values


def interface_pins():
    pins = []
    with open(os.path.join(ROOT, "doc", "interface.rst")) as document:
        for line in document:
            match = re.match(r"^``(\w+)(?:\[(\d+):(\d+)\])?``\s+(?:in|out)\b", line)
            if not match:
                continue
            name, high, low = match.groups()
            if high is None:
                pins.append(name)
            else:
                pins += [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)]
    return pins


def clean(name):
    return name.replace("\\", "")


class Netlist:
    def __init__(self, facts, cells):
        self.instances = facts["instances"]
        self.masters = facts["masters"]
        self.cells = cells
        self.loads = {}
        self.drivers = {}
        self.port_loads = {}
        self.port_drivers = {}
        for name, instance in self.instances.items():
            directions = self.masters[instance["master"]]["pins"]
            for pin, net in instance["pins"].items():
                if directions.get(pin) == "OUTPUT":
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for port, fact in facts["ports"].items():
            if fact["net"] is None:
                continue
            if fact["direction"] == "INPUT":
                self.port_drivers[fact["net"]] = port
            else:
                self.port_loads.setdefault(fact["net"], []).append(port)

    def cell(self, instance):
        return self.cells.get(self.instances[instance]["master"])

    def kind(self, instance):
        cell = self.cell(instance)
        return liberty.kind(cell) if cell else "other"

    def outputs(self, instance):
        directions = self.masters[self.instances[instance]["master"]]["pins"]
        return [net for pin, net in self.instances[instance]["pins"].items() if directions.get(pin) == "OUTPUT"]

    def forward(self, nets):
        """Loads reached from nets through buffers and inverters."""
        ends = []
        seen = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in self.loads.get(net, []):
                if self.kind(instance) in ("buffer", "inverter"):
                    stack += self.outputs(instance)
                else:
                    ends.append((instance, pin))
            ends += [(None, port) for port in self.port_loads.get(net, [])]
        return ends

    def source(self, net, through_gates):
        """The port or cell behind net through buffers, inverters and, if asked, clock gates."""
        inverted = False
        for _ in range(1000):
            if net in self.port_drivers:
                return self.port_drivers[net], inverted
            if net not in self.drivers:
                return None, inverted
            instance, _ = self.drivers[net]
            kind = self.kind(instance)
            pins = self.instances[instance]["pins"]
            if kind in ("buffer", "inverter"):
                inverted ^= kind == "inverter"
                net = pins[self.cell(instance).inputs()[0]]
            elif kind == "clock_gate" and through_gates:
                net = pins.get(liberty.clock_pin(self.cell(instance)))
            else:
                return instance, inverted
        return None, inverted


# Scan chains
def trace_chain(netlist, facts, index):
    """The flops and latches from scan_in[index] to scan_out[index], and a problem or None."""
    port = f"scan_in[{index}]"
    if port not in facts["ports"] or facts["ports"][port]["net"] is None:
        return [], f"{port} is missing or unconnected"
    nets = [facts["ports"][port]["net"]]
    chain = []
    while len(chain) <= len(netlist.instances):
        ends = [(instance, pin) for instance, pin in netlist.forward(nets)
                if (instance is None and pin.startswith("scan_out"))
                or (instance is not None and liberty.shift_input(netlist.cell(instance)) == pin)]
        last = clean(chain[-1]) if chain else port
        if not ends:
            return chain, f"breaks after {last}"
        if len(ends) > 1:
            return chain, f"forks after {last}"
        instance, pin = ends[0]
        if instance is None:
            if pin != f"scan_out[{index}]":
                return chain, f"ends on {pin}"
            return chain, None
        chain.append(instance)
        nets = netlist.outputs(instance)
    return chain, "loops"


def cfg_segment(netlist, chains, chained, roots):
    """A problem with the cfg_clk flops at the head of one chain and their latch, and a description."""
    segment = [name for name in chained if roots.get(name) == "cfg_clk"]
    heads = [k for k, chain in enumerate(chains) if chain and roots.get(chain[0]) == "cfg_clk"]
    latches = [name for chain in chains for name in chain if netlist.kind(name) == "latch"]
    if not segment:
        return "no cfg_clk flop is on a chain", None
    if len(heads) != 1:
        return f"cfg_clk flops head {len(heads)} chains", None
    chain = chains[heads[0]]
    count = len(segment)
    if set(chain[:count]) != set(segment):
        return f"the cfg_clk flops are not all at the head of chain {heads[0]}", None
    latch = chain[count] if len(chain) > count else None
    if latch is None or netlist.kind(latch) != "latch":
        return f"no latch follows the {count} cfg_clk flops of chain {heads[0]}", None
    if latches != [latch]:
        return f"{len(latches)} latches on the chains", None

    # Open while cfg_clk is low
    cell = netlist.cell(latch)
    gate = liberty.clock_pin(cell)
    root, inverted = netlist.source(netlist.instances[latch]["pins"].get(gate), True)
    open_low = liberty.evaluate(cell.storage_attributes["enable"], {gate: int(inverted)}) == 1
    if root != "cfg_clk" or not open_low:
        return f"latch {clean(latch)} is clocked from {root}, open while it is {'low' if open_low else 'high'}", None
    return None, f"{count} cfg_clk flops head chain {heads[0]}, then latch {clean(latch)} open while cfg_clk is low"


def check_scan(netlist, facts):
    flops = [name for name in netlist.instances if netlist.kind(name) == "flop"]
    roots = {}
    for name in flops:
        clock = liberty.clock_pin(netlist.cell(name))
        roots[name] = netlist.source(netlist.instances[name]["pins"].get(clock), True)[0]

    chains = []
    problems = []
    for index in range(CHAINS):
        chain, problem = trace_chain(netlist, facts, index)
        chains.append(chain)
        if problem:
            problems.append(f"chain {index} {problem}")
    extra = [p for p in facts["ports"] if re.match(r"scan_(in|out)\[(\d+)\]$", p) and int(p.split("[")[1][:-1]) >= CHAINS]
    if extra:
        problems.append(f"ports beyond {CHAINS} chains: {', '.join(extra)}")
    report("scan chains", not problems, "; ".join(problems) or f"{CHAINS} traced from scan_in[k] to scan_out[k]")

    # Balance
    lengths = [len([i for i in chain if netlist.kind(i) == "flop"]) for chain in chains]
    report("chain balance", min(lengths) > 0 and max(lengths) - min(lengths) <= 1,
           f"{min(lengths)} to {max(lengths)} flops ({', '.join(map(str, lengths))})")

    # Every flop on a chain but the reset synchronizers'
    chained = {i for chain in chains for i in chain}
    synchronizers = []
    missing = []
    for name in flops:
        if name in chained:
            continue
        pins = [netlist.instances[name]["pins"].get(p) for p in liberty.asynchronous_pins(netlist.cell(name))]
        if any(netlist.source(net, False)[0] in RESETS for net in pins if net):
            synchronizers.append(name)
        else:
            missing.append(clean(name))
    report("flops on chains", not missing and bool(flops),
           f"{len(flops) - len(missing) - len(synchronizers)} of {len(flops)} flops chained, "
           f"{len(synchronizers)} reset synchronizer flops left out"
           + (f", also left out: {', '.join(missing[:5])}" + (" and more" if len(missing) > 5 else "") if missing else ""))

    # cfg_clk segment and lockup latch
    problem, detail = cfg_segment(netlist, chains, chained, roots)
    report("cfg_clk segment", problem is None, problem or detail)

    # Chain ends
    ends = [chain[-1] if chain else None for chain in chains]
    wrong = [f"chain {k}" for k, end in enumerate(ends) if end is None or netlist.kind(end) != "flop" or roots.get(end) != "clk"]
    report("chain ends on clk", not wrong, ", ".join(wrong) + " end elsewhere" if wrong else f"all {CHAINS} chains")
    firsts = [name for name in flops if FIRST_STAGE.search(clean(name))]
    on_first = [f"chain {k}" for k, end in enumerate(ends) if end in firsts]
    report("chain ends off synchronizers", bool(firsts) and not on_first,
           f"{', '.join(on_first)} end on a first stage" if on_first else
           f"no chain ends on any of {len(firsts)} synchronizer first stages")


def main():
    final = "--final" in sys.argv[1:]
    arguments = [a for a in sys.argv[1:] if a != "--final"]
    if len(arguments) != 2 or arguments[0] not in SIGNAL_LAYERS:
        print("usage: floorplan.py [--final] ihp|asap7 PLACED.odb")
        sys.exit(1)
    kit, path = arguments
    config = settings(kit)
    if not os.path.isfile(path):
        raise FileNotFoundError(f"no database at {path}")
    facts = read_facts(path)
    cells = liberty.read(kit)
    dbu = facts["dbu"]

    # Settings
    for key, target in (("LANDFALL_UTILIZATION", UTILIZATION), ("LANDFALL_ASPECT", ASPECT), ("LANDFALL_SCAN_CHAINS", CHAINS)):
        value = config.get(key)
        report(f"setting {key}", value is not None and float(value) == target, f"{value} (target {target:g})")
    layers = facts["layers"]
    lowest, highest = (layers[name][0] for name in SIGNAL_LAYERS[kit])
    bounds = [config.get("MIN_ROUTING_LAYER"), config.get("MAX_ROUTING_LAYER")]
    inside = all(name in layers and lowest <= layers[name][0] <= highest for name in bounds)
    report("signal layers", inside, f"{bounds[0]} to {bounds[1]} (allowed {' to '.join(SIGNAL_LAYERS[kit])})")

    # Placement and utilization
    unplaced = [n for n, i in facts["instances"].items() if i["status"] not in ("PLACED", "FIRM", "LOCKED", "COVER")]
    report("placed", not unplaced, f"{len(unplaced)} of {len(facts['instances'])} instances unplaced")
    x0, y0, x1, y1 = facts["core"]
    area = 0
    for instance in facts["instances"].values():
        master = facts["masters"][instance["master"]]
        name = instance["master"].lower()
        if master["type"].startswith("CORE") and master["type"] != "CORE_SPACER" and "decap" not in name and "fill" not in name:
            area += master["area"]
    utilization = 100.0 * area / ((x1 - x0) * (y1 - y0))
    growth = float(config.get("LANDFALL_GROWTH", "nan"))
    target = UTILIZATION if final else UTILIZATION / (1 + growth / 100)
    stage = "final" if final else f"placed, {growth:g}% growth to come"
    report("utilization", abs(utilization - target) <= UTILIZATION_BAND,
           f"{utilization:.1f}% of the core ({stage}, band {target - UTILIZATION_BAND:.1f}% to {target + UTILIZATION_BAND:.1f}%)")

    # Outline
    dx0, dy0, dx1, dy1 = facts["die"]
    width = (dx1 - dx0) / dbu
    height = (dy1 - dy0) / dbu
    aspect = width / height
    report("outline", abs(aspect / ASPECT - 1) <= ASPECT_TOLERANCE and width > height,
           f"{width:.2f} x {height:.2f} um, {aspect:.3f}:1 with the long side {'south' if width > height else 'west'}")

    macros = [n for n, i in facts["instances"].items() if facts["masters"][i["master"]]["type"].startswith(("BLOCK", "PAD", "RING", "COVER"))]
    report("no macro", not macros, f"{len(macros)} macros" + (f": {', '.join(map(clean, macros[:5]))}" if macros else ""))

    # Pins
    ports = facts["ports"]
    off = [p for p, fact in ports.items() if not any(shape[2] == dy0 for shape in fact["shapes"])]
    report("pins south", not off, f"{len(ports) - len(off)} of {len(ports)} pins on the south edge"
           + (f", not: {', '.join(off[:5])}" if off else ""))
    expected = interface_pins()
    placed = sorted((p for p in ports if ports[p]["shapes"]), key=lambda p: min(s[1] + s[3] for s in ports[p]["shapes"]))
    wrong = next((k for k, (a, b) in enumerate(zip(placed, expected)) if a != b), None)
    if wrong is None and len(placed) != len(expected):
        wrong = min(len(placed), len(expected))
    report("pin order", wrong is None and bool(expected),
           f"{len(expected)} pins west to east as doc/interface.rst" if wrong is None else
           f"position {wrong} holds {placed[wrong] if wrong < len(placed) else 'nothing'}, "
           f"expected {expected[wrong] if wrong < len(expected) else 'nothing'}")
    pin_layers = sorted({shape[0] for fact in ports.values() for shape in fact["shapes"]})
    vertical = all(layers.get(name, [0, ""])[1] == "VERTICAL" and lowest <= layers[name][0] <= highest for name in pin_layers)
    report("pin layer", vertical and bool(pin_layers), f"{', '.join(pin_layers)}, vertical signal layers wanted")

    # South keep-out
    # The flow drops placement blockages once cells are placed, so the final
    # layout no longer shows it.
    if not final:
        south = [b for b in facts["blockages"] if 0 < b[4] < 100 and b[0] <= x0 and b[2] >= x1 and b[1] <= y0 < b[3]]
        report("south keep-out", bool(south),
               f"{(south[0][3] - y0) / dbu:.2f} um deep at {south[0][4]:g}% density across the core" if south else
               "no partial placement blockage spans the core along its south edge")

    check_scan(Netlist(facts, cells), facts)


if __name__ == "__main__":
    run_checks("read", main)
