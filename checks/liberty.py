"""Cell functions of the kits' standard cells, read from their Liberty."""

import glob
import gzip
import itertools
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


def read(kit):
    cells = {}
    patterns = LIBERTY[kit]
    paths = sorted(itertools.chain.from_iterable(glob.glob(os.path.join(FLOW_HOME, p)) for p in patterns))
    if not paths:
        raise FileNotFoundError(f"no Liberty for {kit} under {FLOW_HOME}")
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as text:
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
def evaluate(expression, values):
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
            value = 1 - primary()
        elif token == "(":
            value = either()
            take()
        else:
            value = int(token) if token in ("0", "1") else values[token]
        while peek() == "'":
            take()
            value = 1 - value
        return value

    def both():
        value = primary()
        while peek() in ("*", "&") or (peek() not in (None, "+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            value &= primary()
        return value

    def exclusive():
        value = both()
        while peek() == "^":
            take()
            value ^= both()
        return value

    def either():
        value = exclusive()
        while peek() in ("+", "|"):
            take()
            value |= exclusive()
        return value

    return either()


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
