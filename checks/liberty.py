"""Cell functions of the kits' standard cells, read from their Liberty."""

import functools
import glob
import gzip
import itertools
import operator
import os
import re

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")

# Slow corner of every threshold flavour that the flow may place
LIBERTY = {
    "ihp": ["platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib"],
    "asap7": ["platforms/asap7/lib/NLDM/asap7sc7p5t_*_[LRS]*VT_SS_nldm_*.lib*"],
}

GROUP = re.compile(r"^(\w+)\s*\(\s*\"?([^\",)]*)[^{]*\{")
ATTRIBUTE = re.compile(r"^(\w+)\s*:\s*\"?([^\";]*)\"?\s*;?\s*$")
TOKEN = re.compile(r"\s*(\w+|[!'*&+|^()])")


class Cell:
    def __init__(self):
        self.pins = {}
        self.functions = {}
        self.attributes = {}
        self.storage = None
        self.storage_attributes = {}

    def inputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "output"]


def files(kit):
    paths = sorted(itertools.chain.from_iterable(glob.glob(os.path.join(FLOW_HOME, p)) for p in LIBERTY[kit]))
    if not paths:
        raise FileNotFoundError(f"no Liberty for {kit} under {FLOW_HOME}")
    return paths


def open_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    return opener(path, "rt")


def read(kit):
    cells = {}
    for path in files(kit):
        with open_text(path) as text:
            parse(text, cells)
    return cells


def parse(text, cells):
    stack = []
    cell = None
    pin = None
    for line in text:
        line = line.strip()
        if "{" in line or "}" in line:
            match = GROUP.match(line)
            if match:
                kind, name = match.group(1), match.group(2).strip()
                stack.append(kind)
                if kind == "cell" and len(stack) == 2:
                    cell = cells.setdefault(name, Cell())
                elif kind == "pin" and stack[:-1] == ["library", "cell"]:
                    pin = name
                elif kind in ("ff", "latch") and stack[:-1] == ["library", "cell"]:
                    cell.storage = kind
            elif "{" in line:
                stack.append("group")
            for _ in range(line.count("}")):
                stack.pop()
            continue

        match = ATTRIBUTE.match(line)
        if not match or cell is None:
            continue
        key, value = match.group(1), match.group(2).strip()
        place = stack[1:]
        if place == ["cell"]:
            cell.attributes[key] = value
        elif place == ["cell", "pin"] and key == "direction":
            cell.pins[pin] = value
        elif place == ["cell", "pin"] and key == "function":
            cell.functions[pin] = value
        elif place == ["cell", "pin"]:
            cell.attributes[f"{pin}.{key}"] = value
        elif place in (["cell", "ff"], ["cell", "latch"]):
            cell.storage_attributes[key] = value


# Boolean expressions
@functools.lru_cache(maxsize=None)
def tree(expression):
    """A Liberty function as nested tuples: (name, n), (constant, 0|1), (not|group, x), (and|xor|or, x, y)."""
    tokens = TOKEN.findall(expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            node = ("not", primary())
        elif token == "(":
            node = ("group", either())
            take()
        elif token in ("0", "1"):
            node = ("constant", int(token))
        else:
            node = ("name", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def both():
        node = primary()
        while peek() in ("*", "&") or (peek() not in (None, "+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, primary())
        return node

    def joined(operation, operators, operand):
        node = operand()
        while peek() in operators:
            take()
            node = (operation, node, operand())
        return node

    def either():
        return joined("or", ("+", "|"), lambda: joined("xor", ("^",), both))

    return either()


OPERATIONS = {"and": operator.and_, "xor": operator.xor, "or": operator.or_}


def evaluate(expression, values):
    def value(node):
        if node[0] == "name":
            return values[node[1]]
        if node[0] == "constant":
            return node[1]
        if node[0] == "not":
            return 1 - value(node[1])
        if node[0] == "group":
            return value(node[1])
        return OPERATIONS[node[0]](value(node[1]), value(node[2]))

    return value(tree(expression))


def variables(expression):
    return sorted({t for t in TOKEN.findall(expression) if re.match(r"[A-Za-z_]", t)})


def depends_on(expression, names, fixed):
    """The variables among names that change the expression with fixed held."""
    free = [n for n in names if n not in fixed]
    found = set()
    for bits in itertools.product((0, 1), repeat=len(free)):
        values = dict(zip(free, bits), **fixed)
        base = evaluate(expression, values)
        for name in free:
            if evaluate(expression, dict(values, **{name: 1 - values[name]})) != base:
                found.add(name)
    return found


# Cell kinds
def kind(cell):
    if "clock_gating_integrated_cell" in cell.attributes:
        return "clock_gate"
    if cell.storage == "ff":
        return "flop"
    if cell.storage == "latch":
        return "latch"
    inputs = cell.inputs()
    outputs = cell.outputs()
    if len(outputs) == 1 and not inputs and cell.functions.get(outputs[0]) in ("0", "1"):
        return "tie"
    if len(inputs) == 1 and len(outputs) == 1:
        function = cell.functions.get(outputs[0], "").replace(" ", "")
        if function in (inputs[0], f"({inputs[0]})"):
            return "buffer"
        if function in (f"!{inputs[0]}", f"{inputs[0]}'", f"!({inputs[0]})"):
            return "inverter"
    return "logic"


def scan_pins(cell):
    """(scan enable, scan input, data input) of a scan flop, or None."""
    state = cell.storage_attributes.get("next_state", "")
    names = variables(state)
    if len(names) < 3:
        return None
    for enable in names:
        on = depends_on(state, names, {enable: 1})
        off = depends_on(state, names, {enable: 0})
        if len(on) == 1 and len(off) == 1 and on != off:
            return enable, on.pop(), off.pop()
    return None


def shift_input(cell):
    """The pin that takes chain data in shift mode, or None."""
    cell_kind = kind(cell) if cell else None
    if cell_kind == "flop" and scan_pins(cell):
        return scan_pins(cell)[1]
    if cell_kind == "latch":
        return variables(cell.storage_attributes["data_in"])[0]
    return None


def clock_pin(cell):
    if kind(cell) == "clock_gate":
        return next(p for p in cell.pins if cell.attributes.get(f"{p}.clock_gate_clock_pin") == "true")
    if cell.storage == "ff":
        return variables(cell.storage_attributes["clocked_on"])[0]
    if cell.storage == "latch":
        return variables(cell.storage_attributes["enable"])[0]
    return None


def asynchronous_pins(cell):
    pins = set()
    for key in ("clear", "preset"):
        pins.update(variables(cell.storage_attributes.get(key, "")))
    return sorted(pins)
