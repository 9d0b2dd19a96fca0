# Functional ECO of a routed database: the patched synthesis's changed logic, copied in
#
# Registers and clock gates keep their names from synthesis to layout, but
# gates and nets do not. Both netlists are therefore simulated on the same
# random values at every register output and input port, and a register,
# clock gate or output whose input differs between them has changed. Its
# fan-in cone is copied from the patched netlist gate by gate, down to the
# first net that some net of the layout already carries. Gates left without
# loads are then swept. Only the touched nets are routed again, with every
# other wire held in place.

import fnmatch
import hashlib
import json
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

import odb
from openroad import Design, Tech

ROOT = Path(os.environ["LANDFALL_ROOT"])
sys.path.insert(0, str(ROOT / "checks"))
import liberty  # noqa: E402
from gating import read_netlist  # noqa: E402

WIDTH = 2048
ROUTE_ITERATIONS = 16
DIODE_ROUNDS = 3
EXACT_LEAVES = 20
MASK = (1 << WIDTH) - 1
PREFIX = os.environ.get("LANDFALL_ECO_PREFIX", "eco1")
OPERATORS = {"and": "&", "xor": "^", "or": "|"}


# Random leaf values
# Each 64-bit word has its own bias, from 1/64 to 63/64, so that a difference
# behind a wide AND or OR still shows in some bits.
BIASES = [(1, "uniform"), (2, "and"), (2, "or"), (4, "and"), (4, "or"), (6, "and"), (6, "or"), (1, "uniform")]
random_values = {}


def random_value(key):
    if key not in random_values:
        stream = hashlib.shake_256(key.encode()).digest(WIDTH // 8 * 6)
        words = [int.from_bytes(stream[8 * i:8 * i + 8], "little") for i in range(len(stream) // 8)]
        value = 0
        for chunk in range(WIDTH // 64):
            count, how = BIASES[chunk % len(BIASES)]
            parts = words[chunk * 6:chunk * 6 + count]
            word = parts[0]
            for part in parts[1:]:
                word = word & part if how == "and" else word | part
            value |= word << (64 * chunk)
        random_values[key] = value
    return random_values[key]


def plain(name):
    return name.replace("\\", "").strip()


def register_key(name):
    """Synthesis appends the cell type to a register's name (u_ble.hold$_SDFF_PP0_)."""
    return plain(name).split("$")[0]


# Cell functions
def compile_function(expression, pins):
    def text(node):
        kind = node[0]
        if kind == "name":
            return f"v[{pins.index(node[1])}]" if node[1] in pins else None
        if kind == "constant":
            return "mask" if node[1] else "0"
        if kind == "not":
            inner = text(node[1])
            return None if inner is None else f"(mask ^ {inner})"
        if kind == "group":
            return text(node[1])
        left, right = text(node[1]), text(node[2])
        if left is None or right is None:
            return None
        return f"({left} {OPERATORS[kind]} {right})"

    body = text(liberty.tree(expression))
    if body is None:
        raise ValueError(f"function {expression} reads a pin that is not an input")
    return eval(f"lambda v, mask: {body}")


class Cells:
    def __init__(self, kit):
        self.cells = liberty.read(kit)
        self.functions = {}

    def kind(self, master):
        cell = self.cells.get(master)
        return liberty.kind(cell) if cell else None

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.functions:
            cell = self.cells[master]
            inputs = cell.inputs()
            self.functions[key] = (inputs, compile_function(cell.functions[pin], inputs))
        return self.functions[key]

    def inverted_output(self, master, pin):
        """A flop or latch output that gives its state inverted (QN)."""
        expression = self.cells[master].functions.get(pin, "")
        return bool(re.fullmatch(r"\s*(!\s*\w+|\w+N|\w+')\s*", expression))

    def compared_inputs(self, master):
        """Inputs whose function must match: data, enable and asynchronous pins, not clock or scan."""
        cell = self.cells[master]
        clock = liberty.clock_pin(cell)
        scan = liberty.scan_pins(cell) if cell.storage == "ff" else None
        skipped = {clock} | (set(scan[:2]) if scan else set())
        return [pin for pin in cell.inputs() if pin not in skipped]


# Netlists as driver maps
class Graph:
    """Nets with their driver (instance, pin, master), or a leaf: a register, port or constant."""

    def __init__(self, cells):
        self.cells = cells
        self.driver = {}
        self.leaves = {}
        self.inputs = {}
        self.signatures = {}
        self.supports = {}

    def add_leaf(self, net, key, inverted=False):
        self.leaves[net] = (key, inverted)

    def value(self, net, values, mask, memo):
        """The net's value over every bit of the leaves' values."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            if current in self.leaves:
                key, inverted = self.leaves[current]
                if key in ("0", "1"):
                    memo[current] = mask if key == "1" else 0
                else:
                    memo[current] = values(key) ^ (mask if inverted else 0)
                stack.pop()
                continue
            if current not in self.driver:
                # Undriven: a constant 0, as in the sign-off's equivalence
                memo[current] = 0
                stack.pop()
                continue
            instance, pin, master = self.driver[current]
            pins, function = self.cells.function(master, pin)
            nets = [self.inputs[instance].get(p) for p in pins]
            missing = [n for n in nets if n is not None and n not in memo]
            if missing:
                stack.extend(missing)
                continue
            memo[current] = function([memo[n] if n is not None else 0 for n in nets], mask)
            stack.pop()
        return memo[net]

    def signature(self, net):
        return self.value(net, random_value, MASK, self.signatures)

    def support(self, net):
        """Leaf keys that the net depends on, or None beyond EXACT_LEAVES."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.supports:
                stack.pop()
                continue
            if current in self.leaves:
                key = self.leaves[current][0]
                self.supports[current] = frozenset() if key in ("0", "1") else frozenset([key])
                stack.pop()
                continue
            if current not in self.driver:
                self.supports[current] = frozenset()
                stack.pop()
                continue
            instance = self.driver[current][0]
            nets = [n for n in self.inputs[instance].values() if n is not None]
            missing = [n for n in nets if n not in self.supports]
            if missing:
                stack.extend(missing)
                continue
            parts = [self.supports[n] for n in nets]
            if any(part is None for part in parts):
                self.supports[current] = None
            else:
                union = frozenset().union(*parts)
                self.supports[current] = union if len(union) <= EXACT_LEAVES else None
            stack.pop()
        return self.supports[net]


def exactly_equal(first, first_net, second, second_net):
    """True or False by every value of the leaves, or None where they are too many."""
    supports = first.support(first_net), second.support(second_net)
    if None in supports:
        return None
    keys = sorted(supports[0] | supports[1])
    if len(keys) > EXACT_LEAVES:
        return None
    width = 1 << len(keys)
    mask = (1 << width) - 1
    patterns = {}
    for index, key in enumerate(keys):
        half = 1 << index
        block = ((1 << half) - 1) << half
        patterns[key] = block * (mask // ((1 << (2 * half)) - 1))
    values = patterns.__getitem__
    return first.value(first_net, values, mask, {}) == second.value(second_net, values, mask, {})


def read_patched(path, cells):
    """The patched synthesis netlist, with its registers, gates and outputs."""
    instances, aliases = read_netlist(path)
    text = Path(path).read_text()
    graph = Graph(cells)
    registers = {}
    masters = {}

    def net_of(name):
        name = plain(name)
        while name in aliases:
            name = plain(aliases[name])
        return name

    for constant in ("1'b0", "1'h0", "1'b1", "1'h1"):
        graph.add_leaf(constant, constant[-1])
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(?:wire\s+)?(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
        for name in names.split(","):
            name = plain(name)
            bits = [name]
            if width:
                high, low = map(int, width[1:-1].split(":"))
                bits = [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
            for bit in bits:
                if direction == "input":
                    graph.add_leaf(bit, "port:" + bit)
                else:
                    registers[("port", bit)] = ("port", {"": bit})
    for master, name, pins in instances:
        name = plain(name)
        kind = cells.kind(master)
        connections = {pin: net_of(net) for pin, net in pins.items() if net}
        masters[name] = master
        if kind is None:
            raise SystemExit(f"eco: no Liberty cell {master} for {name}")
        cell = cells.cells[master]
        if kind in ("flop", "latch", "clock_gate"):
            key = register_key(name) if kind != "clock_gate" else "gate:" + plain(name)
            registers[(kind, key)] = (master, connections)
            for pin in cell.outputs():
                if pin in connections:
                    graph.add_leaf(connections[pin], key, cells.inverted_output(master, pin))
            continue
        graph.inputs[name] = {pin: connections.get(pin) for pin in cell.inputs()}
        for pin in cell.outputs():
            if pin in connections:
                graph.driver[connections[pin]] = (name, pin, master)
    return graph, registers, masters


def read_layout(block, cells):
    """The routed database as the same kind of graph, keyed by odb objects' names."""
    graph = Graph(cells)
    registers = {}
    for constant in ("1'b0", "1'b1"):
        graph.add_leaf(constant, constant[-1])
    for bterm in block.getBTerms():
        net = bterm.getNet()
        if net is None or net.getSigType() in ("POWER", "GROUND"):
            continue
        if bterm.getIoType() == "INPUT":
            graph.add_leaf(net.getName(), "port:" + plain(bterm.getName()))
        elif bterm.getIoType() == "OUTPUT":
            registers[("port", plain(bterm.getName()))] = ("port", {"": net.getName()})
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        kind = cells.kind(master)
        if kind is None:
            continue
        name = inst.getName()
        connections = {}
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is not None and net.getSigType() not in ("POWER", "GROUND"):
                connections[iterm.getMTerm().getName()] = net.getName()
        cell = cells.cells[master]
        if kind in ("flop", "latch", "clock_gate"):
            key = register_key(name) if kind != "clock_gate" else "gate:" + plain(name)
            registers[(kind, key)] = (master, connections, inst)
            for pin in cell.outputs():
                if pin in connections:
                    graph.add_leaf(connections[pin], key, cells.inverted_output(master, pin))
            continue
        graph.inputs[name] = {pin: connections.get(pin) for pin in cell.inputs()}
        for pin in cell.outputs():
            if pin in connections:
                graph.driver[connections[pin]] = (name, pin, master)
    return graph, registers


def location(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


def fanout(net):
    return sum(1 for iterm in net.getITerms() if iterm.isInputSignal()) + sum(
        1 for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT")


def end_location(term):
    """Centre of a pin's cell, or of a port's pin."""
    if isinstance(term, odb.dbBTerm):
        box = term.getBBox()
        return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)
    return location(term.getInst())


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def place_groups(cells):
    """New cells joined by new nets form a group, placed at the median of the group's outside pins."""
    names = {inst.getName() for inst in cells}
    group = {name: name for name in names}

    def root(name):
        while group[name] != name:
            group[name] = group[group[name]]
            name = group[name]
        return name

    for inst in cells:
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if iterm.isOutputSignal() and net is not None:
                for load in net.getITerms():
                    if load.getInst().getName() in names:
                        group[root(load.getInst().getName())] = root(inst.getName())

    ends = defaultdict(list)
    for inst in cells:
        outside = ends[root(inst.getName())]
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or net.getSigType() != "SIGNAL":
                continue
            if iterm.isInputSignal():
                driver = net.getFirstOutput()
                if driver is None:
                    outside.extend(b for b in net.getBTerms() if b.getIoType() == "INPUT")
                elif driver.getInst().getName() not in names:
                    outside.append(driver)
            elif iterm.isOutputSignal():
                outside.extend(t for t in net.getITerms()
                               if t.isInputSignal() and t.getInst().getName() not in names)
                outside.extend(b for b in net.getBTerms() if b.getIoType() == "OUTPUT")

    for inst in cells:
        points = [end_location(end) for end in ends[root(inst.getName())]]
        if not points:
            continue
        xs = sorted(x for x, _ in points)
        ys = sorted(y for _, y in points)
        master = inst.getMaster()
        inst.setLocation(xs[(len(xs) - 1) // 2] - master.getWidth() // 2,
                         ys[(len(ys) - 1) // 2] - master.getHeight() // 2)
    return len({root(name) for name in names})

def hold_wires(block, touched):
    """Every routed net but the touched ones becomes special, its wire detached and its shapes fixed."""
    held = {}
    paths = odb.dbWirePathItr()
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    for net in block.getNets():
        wire = net.getWire()
        if wire is None or net.isSpecial() or net.getName() in touched:
            continue
        fixed = odb.dbSWire_create(net, "ROUTED")
        paths.begin(wire)
        while paths.getNextPath(path):
            while paths.getNextShape(shape):
                box = shape.shape
                if box.isVia():
                    via = box.getTechVia() or box.getVia()
                    odb.dbSBox_create(fixed, via, shape.point.getX(), shape.point.getY(), "NONE")
                else:
                    odb.dbSBox_create(fixed, box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax(), "NONE")
        guides = [(guide.getLayer(), guide.getViaLayer(), guide.getBox(), guide.isCongested(),
                   guide.isConnectedToTerm(), guide.isJumper()) for guide in net.getGuides()]
        net.clearGuides()
        wire.detach()
        net.setSpecial()

        # The router writes an access point for every connected cell pin, and
        # crashes on those of special nets: the pins are let go meanwhile.
        # Ports stay connected, since the router's port handling needs a net.
        terms = list(net.getITerms())
        for term in terms:
            term.disconnect()
        held[net.getName()] = (net, wire, guides, terms)
    return held


def violation_nets(report):
    """Nets named in the router's DRC report."""
    if not Path(report).is_file():
        return set()
    return set(re.findall(r"net:(\S+)", Path(report).read_text()))


def crowded_nets(block, instances, touched, margin):
    """Routed nets with a wire on the two lowest routing layers near a new cell, whose pins it may block."""
    boxes = []
    for inst in instances:
        box = inst.getBBox()
        boxes.append((box.xMin() - margin, box.yMin() - margin, box.xMax() + margin, box.yMax() + margin))
    bin_size = 10 * margin
    bins = defaultdict(list)
    for box in boxes:
        for x in range(box[0] // bin_size, box[2] // bin_size + 1):
            for y in range(box[1] // bin_size, box[3] // bin_size + 1):
                bins[(x, y)].append(box)

    def low(shape):
        layer = shape.getTechVia().getBottomLayer() if shape.isVia() and shape.getTechVia() else \
            shape.getVia().getBottomLayer() if shape.isVia() else shape.getTechLayer()
        return layer.getRoutingLevel() <= 2

    found = []
    paths = odb.dbWirePathItr()
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    for net in block.getNets():
        wire = net.getWire()
        if wire is None or net.isSpecial() or net.getName() in touched:
            continue
        paths.begin(wire)
        hit = False
        while not hit and paths.getNextPath(path):
            while not hit and paths.getNextShape(shape):
                box = shape.shape
                if not low(box):
                    continue
                for near in bins.get((box.xMin() // bin_size, box.yMin() // bin_size), []):
                    if box.xMin() < near[2] and box.xMax() > near[0] and box.yMin() < near[3] and box.yMax() > near[1]:
                        hit = True
                        break
        if hit:
            found.append(net)
    return found


def release_wires(held):
    for net, wire, _, terms in held.values():
        net.destroySWires()
        net.clearSpecial()
        for term in terms:
            term.connect(net)
        wire.attach(net)


def main():
    kit = os.environ["LANDFALL_KIT"]
    patched_path = os.environ["LANDFALL_ECO_NETLIST"]
    report_path = os.environ["LANDFALL_ECO_REPORT"]
    max_fanout = int(os.environ.get("LANDFALL_MAX_FANOUT", "0")) or None

    cells = Cells(kit)
    tech = Tech()
    design = Design(tech)

    def tcl(command):
        result = design.evalTclString(
            f"if {{[catch {{{command}}} message]}} {{set eco_result \"ERROR: $message\"}} else {{set eco_result OK}}")
        if result != "OK":
            raise SystemExit(f"eco: {command}: {result}")

    # A trial reads any database and stops before the layout changes
    trial = os.environ.get("LANDFALL_ECO_TRIAL")
    if trial:
        design.readDb(trial)
    else:
        tcl("source $::env(LANDFALL_SCRIPTS)/eco_begin.tcl")
    block = design.getBlock()
    db = block.getDataBase()

    patched, patched_registers, patched_masters = read_patched(patched_path, cells)
    layout, layout_registers = read_layout(block, cells)

    # Changed endpoints
    missing = sorted(set(patched_registers) - set(layout_registers))
    if missing:
        raise SystemExit(f"eco: {len(missing)} registers of the patched netlist are not in the layout, "
                         f"first {missing[:5]}")
    # Outputs that scan insertion drives in the layout only
    inserted = os.environ.get("LANDFALL_ECO_INSERTED", "").split()
    changed = []
    compared = 0
    unproved = 0
    for key, (master, connections) in sorted(patched_registers.items()):
        if key[0] == "port" and any(fnmatch.fnmatchcase(key[1], pattern) for pattern in inserted):
            continue
        layout_master, layout_connections, *inst = layout_registers[key]
        if master == "port":
            pins = [("", "")]
        else:
            pins = [(pin, liberty.scan_pins(cells.cells[layout_master])[2]
                     if liberty.scan_pins(cells.cells[layout_master]) and pin == "D" else pin)
                    for pin in cells.compared_inputs(master)]
        for pin, layout_pin in pins:
            compared += 1
            new_net = connections.get(pin, "1'b0")
            old_net = layout_connections.get(layout_pin, "1'b0")
            same = patched.signature(new_net) == layout.signature(old_net)
            if same:
                exact = exactly_equal(patched, new_net, layout, old_net)
                same = exact is not False
                unproved += exact is None
            if not same:
                changed.append((key, pin, layout_pin, connections.get(pin)))
    print(f"eco: {compared} register, gate and output inputs compared, {len(changed)} changed, "
          f"{unproved} equal by simulation only (over {EXACT_LEAVES} leaves)")
    for key, pin, _, _ in changed:
        print(f"eco: changed {key[0]} {key[1]}/{pin}")

    # Layout nets by the function that they carry
    for net in list(layout.driver) + list(layout.leaves):
        layout.signature(net)
    carriers = defaultdict(list)
    for net_name, value in layout.signatures.items():
        net = block.findNet(net_name)
        if net is not None and net.getSigType() == "SIGNAL":
            carriers[value].append(net)

    # Copy each changed cone down to nets that the layout already carries
    added = []
    reused = {}
    made = {}
    extra_loads = defaultdict(int)
    split = []
    split_loads = {}
    sources = {}
    rejected = set()
    unproved_matches = set()
    counter = [0]

    def carries(net, patched_net):
        """Whether a layout net, or a copy made here, carries a patched net's function."""
        source = sources.get(net.getName())
        if source is None:
            exact = exactly_equal(patched, patched_net, layout, net.getName())
        else:
            exact = exactly_equal(patched, patched_net, *source)
        if exact is None:
            unproved_matches.add(patched_net)
        return exact is not False

    def choose(value, near, patched_net):
        candidates = []
        for net in carriers.get(value, []):
            if not carries(net, patched_net):
                rejected.add((net.getName(), patched_net))
                continue
            load_count = fanout(net)
            if max_fanout and load_count >= max_fanout:
                continue
            driver = net.getFirstOutput()
            origin = location(driver.getInst()) if driver else near
            distance = abs(origin[0] - near[0]) + abs(origin[1] - near[1])
            # Hold repair's delay cells only as a last resort
            delayed = driver is not None and "dly" in driver.getInst().getMaster().getName().lower()
            candidates.append((delayed, distance, load_count, net.getName(), net))
        if candidates:
            return min(candidates)[4]
        verified = [net for net in carriers.get(value, []) if (net.getName(), patched_net) not in rejected]
        if not verified:
            return None

        # Every carrier is at the fanout limit: a buffer next to the new
        # loads takes over the carrier's load nearest to them and serves the
        # new ones too. Loads that this ECO added are not placed yet.
        full = min(verified, key=lambda net: (
            abs(location(net.getFirstOutput().getInst())[0] - near[0])
            + abs(location(net.getFirstOutput().getInst())[1] - near[1])) if net.getFirstOutput() else 0)
        counter[0] += 1
        buffer = odb.dbInst_create(block, db.findMaster(os.environ["LANDFALL_FANOUT_BUFFER"]),
                                   f"{PREFIX}_split_{counter[0]}")
        output = odb.dbNet_create(block, f"{PREFIX}_net_{counter[0]}")
        moved = min((iterm for iterm in full.getITerms()
                     if iterm.isInputSignal() and not iterm.getInst().getName().startswith(PREFIX + "_")),
                    key=lambda iterm: abs(location(iterm.getInst())[0] - near[0])
                    + abs(location(iterm.getInst())[1] - near[1]))
        moved.disconnect()
        moved.connect(output)
        buffer_pins = [iterm for iterm in buffer.getITerms() if iterm.isInputSignal() or iterm.isOutputSignal()]
        next(iterm for iterm in buffer_pins if iterm.isInputSignal()).connect(full)
        next(iterm for iterm in buffer_pins if iterm.isOutputSignal()).connect(output)
        added.append((buffer, "fanout split of " + full.getName(), near))
        split.append((full.getName(), moved.getInst().getName()))
        split_loads[buffer.getName()] = moved.getInst()
        sources[output.getName()] = sources.get(full.getName(), (layout, full.getName()))
        carriers[value].append(output)
        return output

    def realize(net_name, near):
        value = patched.signature(net_name)
        if net_name in made:
            return made[net_name]
        net = choose(value, near, net_name)
        if net is not None:
            extra_loads[net.getName()] += 1
            reused[net_name] = net.getName()
            return net
        if net_name not in patched.driver:
            raise SystemExit(f"eco: no net of the layout carries {net_name}, a leaf of the patched netlist")
        instance, pin, master = patched.driver[net_name]

        # Synthesis's own buffers are left out: the layout buffers as it needs
        if cells.kind(master) == "buffer":
            net = realize(patched.inputs[instance][cells.cells[master].inputs()[0]], near)
            made[net_name] = net
            return net
        counter[0] += 1
        inst = odb.dbInst_create(block, db.findMaster(master), f"{PREFIX}_{counter[0]}")
        output = odb.dbNet_create(block, f"{PREFIX}_net_{counter[0]}")
        inst.findITerm(pin).connect(output)
        made[net_name] = output
        added.append((inst, instance, near))
        for input_pin, input_net in patched.inputs[instance].items():
            if input_net is not None:
                inst.findITerm(input_pin).connect(realize(input_net, near))
        # Offered to other cones only once complete, so that a buffer never feeds itself
        sources[output.getName()] = (patched, net_name)
        carriers[value].append(output)
        return output

    rewired = []
    for key, pin, layout_pin, net_name in changed:
        master, connections, *inst = layout_registers[key]
        if key[0] == "port":
            raise SystemExit(f"eco: output {key[1]} changed; outputs are not patched by this stage")
        inst = inst[0]
        near = location(inst)
        iterm = inst.findITerm(layout_pin)
        old = iterm.getNet()
        new = realize(net_name, near)
        iterm.disconnect()
        iterm.connect(new)
        rewired.append((key[1], layout_pin, old.getName() if old else None, new.getName()))

    # New cells next to their loads
    for inst, _, near in added:
        width = inst.getMaster().getWidth()
        inst.setLocation(near[0] - width // 2, near[1])
        inst.setPlacementStatus("PLACED")

    # Sweep gates left without loads
    removed = []
    loosened = set()
    frontier = {old for _, _, old, _ in rewired if old}
    while frontier:
        net_name = frontier.pop()
        net = block.findNet(net_name)
        if net is None or net.getSigType() != "SIGNAL" or fanout(net) > 0:
            continue
        driver = net.getFirstOutput()
        if driver is None:
            odb.dbNet_destroy(net)
            continue
        inst = driver.getInst()
        kind = cells.kind(inst.getMaster().getName())
        if kind not in ("buffer", "inverter", "logic", "tie"):
            continue
        if any(iterm.getNet() is not None and iterm.isOutputSignal() and fanout(iterm.getNet()) > 0
               for iterm in inst.getITerms()):
            continue
        inputs = [iterm.getNet().getName() for iterm in inst.getITerms()
                  if iterm.isInputSignal() and iterm.getNet() is not None]
        removed.append((inst.getName(), inst.getMaster().getName()))
        outputs = [iterm.getNet() for iterm in inst.getITerms() if iterm.isOutputSignal() and iterm.getNet()]
        odb.dbInst_destroy(inst)
        for output in outputs:
            if not output.getITerms() and not output.getBTerms():
                odb.dbNet_destroy(output)
        frontier.update(inputs)
        loosened.update(inputs)

    # Placement and long connections
    # With every cone next to its load, IHP's copies hung branches of up to
    # 0.9 mm on weak gates of the 802.15.4 branch, and setup failed by 1.1 ns.
    # There the new cells joined by new nets are placed together, at the
    # median of the pins outside the group, and a buffer beside the driver
    # takes each new load beyond the set length.
    # A fanout split takes the place of the load that it took over.
    groups = 0
    if os.environ.get("LANDFALL_ECO_PLACEMENT", "loads") == "groups":
        for inst, _, _ in added:
            if inst.getName() in split_loads:
                x, y = location(split_loads[inst.getName()])
                inst.setLocation(x - inst.getMaster().getWidth() // 2, y - inst.getMaster().getHeight() // 2)
        groups = place_groups([inst for inst, _, _ in added if inst.getName() not in split_loads])
    length = round(float(os.environ.get("LANDFALL_ECO_BUFFER_LENGTH", "0")) * block.getDbUnitsPerMicron())
    long_connections = []
    if length:
        rewired_pins = {(layout_registers[key][2].getName(), layout_pin) for key, _, layout_pin, _ in changed}

        def added_load(iterm):
            name = iterm.getInst().getName()
            if name in split_loads:
                return False
            return name.startswith(PREFIX + "_") or (name, iterm.getMTerm().getName()) in rewired_pins

        nets = {}
        for inst, _, _ in added:
            for iterm in inst.getITerms():
                if iterm.getNet() is not None and iterm.getNet().getSigType() == "SIGNAL":
                    nets[iterm.getNet().getName()] = iterm.getNet()
        for key, _, layout_pin, _ in changed:
            net = layout_registers[key][2].findITerm(layout_pin).getNet()
            nets[net.getName()] = net
        for name in sorted(nets):
            net = nets[name]
            driver = net.getFirstOutput()
            if driver is None:
                continue
            origin = location(driver.getInst())
            far = [iterm for iterm in net.getITerms() if iterm.isInputSignal() and added_load(iterm)
                   and distance(origin, location(iterm.getInst())) > length]
            if not far:
                continue
            counter[0] += 1
            master = db.findMaster(os.environ["LANDFALL_ECO_BUFFER"])
            buffer = odb.dbInst_create(block, master, f"{PREFIX}_long_{counter[0]}")
            output = odb.dbNet_create(block, f"{PREFIX}_net_{counter[0]}")
            for iterm in far:
                iterm.disconnect()
                iterm.connect(output)
            buffer_pins = [iterm for iterm in buffer.getITerms() if iterm.isInputSignal() or iterm.isOutputSignal()]
            next(iterm for iterm in buffer_pins if iterm.isInputSignal()).connect(net)
            next(iterm for iterm in buffer_pins if iterm.isOutputSignal()).connect(output)
            buffer.setLocation(origin[0] - master.getWidth() // 2, origin[1] - master.getHeight() // 2)
            buffer.setPlacementStatus("PLACED")
            added.append((buffer, "long connection of " + name, origin))
            long_connections.append((name, len(far), max(distance(origin, location(iterm.getInst())) for iterm in far)
                                     / block.getDbUnitsPerMicron()))

    # Loads over the fanout limit
    over = []
    if max_fanout:
        for name, count in extra_loads.items():
            net = block.findNet(name)
            if net is not None and fanout(net) > max(max_fanout, fanout(net) - count):
                over.append((name, fanout(net)))

    report = {
        "compared": compared,
        "changed": [f"{key[1]}/{pin}" for key, pin, _, _ in changed],
        "rewired": rewired,
        "cells_added": [(inst.getName(), inst.getMaster().getName(), source) for inst, source, _ in added],
        "nets_reused": len(set(reused.values())),
        "matches_by_simulation_only": sorted(unproved_matches),
        "endpoints_equal_by_simulation_only": unproved,
        "fanout_splits": split,
        "cells_removed": removed,
        "over_fanout": over,
        "placement_groups": groups,
        "long_connections": long_connections,
    }
    Path(report_path).write_text(json.dumps(report, indent=1) + "\n")
    print(f"eco: {len(changed)} inputs rewired, {len(added)} cells added, {len(removed)} removed, "
          f"{len(set(reused.values()))} layout nets reused, {len(long_connections)} long connections buffered, "
          f"{len(over)} nets over the fanout limit")
    if over:
        raise SystemExit(f"eco: nets over the fanout limit: {over}")

    # Nets whose pins changed
    touched = set()
    for _, _, old_name, new_name in rewired:
        touched.update(name for name in (old_name, new_name) if name)
    for inst, _, _ in added:
        touched.update(iterm.getNet().getName() for iterm in inst.getITerms()
                       if iterm.getNet() is not None and iterm.getNet().getSigType() == "SIGNAL")
    touched.update(name for name, _ in split)
    touched.update(loosened)
    touched = sorted(name for name in touched if block.findNet(name) is not None)
    if trial:
        print(json.dumps({key: len(value) if isinstance(value, list) else value for key, value in report.items()}))
        return
    Path(os.environ["LANDFALL_ECO_NETS"]).write_text("\n".join(touched) + "\n")
    report["nets_touched"] = len(touched)
    Path(report_path).write_text(json.dumps(report, indent=1) + "\n")
    tcl("orfs_write_db $::env(RESULTS_DIR)/5_eco_netlist.odb")
    tcl("source $::env(LANDFALL_SCRIPTS)/eco_place.tcl")
    tcl("orfs_write_db $::env(RESULTS_DIR)/5_eco_grt.odb")

    # Neighbours of the new cells are routed again on their old guides, since
    # their wires on the lowest layers may block the new pins. So are the held
    # nets that an earlier attempt's router met in its markers. Every other
    # net is held, with no guide, so that the router leaves it as it is.
    new_cells = [inst for inst in block.getInsts() if inst.getName().startswith(PREFIX + "_")]
    margin = round(float(os.environ.get("LANDFALL_ECO_MARGIN", "2.0")) * block.getDbUnitsPerMicron())
    neighbours = crowded_nets(block, new_cells, set(touched), margin)
    extra_path = Path(os.environ["LANDFALL_ECO_EXTRA"])
    extra = extra_path.read_text().split() if extra_path.is_file() else []
    named = {net.getName() for net in neighbours}
    for name in extra:
        net = block.findNet(name)
        if net is not None and net.getWire() is not None and name not in named and name not in touched:
            neighbours.append(net)
            named.add(name)
    for net in neighbours:
        odb.dbWire_destroy(net.getWire())
    held = hold_wires(block, set(touched) | named)
    print(f"eco: {len(held)} nets held as fixed wiring, {len(touched)} touched and {len(neighbours)} "
          f"neighbouring nets routed, {len(extra)} of them from earlier attempts")

    # Routing
    # A router session takes no change of the held nets between its calls, so
    # held nets met in markers make the stage start again with them freed.
    # Antenna violations on the routed nets get diodes and another call.
    diode_rounds = 0
    drc = os.path.join(os.environ["REPORTS_DIR"], "eco_route_drc.rpt")
    while True:
        tcl(f"set ::eco_route_iterations {ROUTE_ITERATIONS}; source $::env(LANDFALL_SCRIPTS)/eco_route.tcl")
        marked = violation_nets(drc)
        blocking = sorted(name for name in marked if name in held)
        signals = [name for name in blocking if held[name][0].getSigType() != "CLOCK"]
        antennas = int(design.evalTclString("check_antennas"))
        print(f"eco: routing call {diode_rounds + 1}, {len(marked)} nets in markers, {len(blocking)} of them "
              f"held, {antennas} antenna violations")
        if blocking:
            extra_path.write_text("\n".join(extra + (signals or blocking)) + "\n")
            raise SystemExit(f"eco: held nets in markers: {signals or blocking}; the stage starts again with them")
        if marked or not antennas or diode_rounds == DIODE_ROUNDS:
            break
        tcl("source $::env(LANDFALL_SCRIPTS)/eco_antenna.tcl")
        diode_rounds += 1
    if marked or antennas:
        raise SystemExit(f"eco: routing left {len(marked)} nets in markers and {antennas} antenna violations")
    release_wires(held)
    report["nets_rerouted_neighbours"] = sorted(net.getName() for net in neighbours)
    Path(os.environ["LANDFALL_ECO_NETS"]).with_suffix(".neighbours").write_text(
        "\n".join(net.getName() for net in neighbours) + "\n")
    report["nets_rerouted_markers"] = extra
    report["diode_rounds"] = diode_rounds
    Path(report_path).write_text(json.dumps(report, indent=1) + "\n")
    tcl("source $::env(LANDFALL_SCRIPTS)/eco_finish.tcl")


if __name__ == "__main__":
    main()
