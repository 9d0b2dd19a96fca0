"""Flat gate-level netlists, and zero-delay Verilog models of their cells written from Liberty."""

import re

import liberty

STATE_GROUP = re.compile(r"^\s*(ff|latch)\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)")
CELL_GROUP = re.compile(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)")
CLEAR_PRESET = {"L": "1'b0", "H": "1'b1"}
DECLARATIONS = ("module", "input", "output", "inout", "wire", "reg", "endmodule")


class Netlist:
    """One flat module: its ports, its instances and its assigns, with net names as written."""

    def __init__(self, path):
        with open(path) as source:
            text = source.read()
        text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
        text = re.sub(r"/\*.*?\*/|//[^\n]*", "", text, flags=re.S)
        modules = re.findall(r"^\s*module\s+(\w+)", text, flags=re.M)
        if len(modules) != 1:
            raise ValueError(f"{path} holds {len(modules)} modules, one flat module wanted")
        self.top = modules[0]
        self.ports = {}
        self.instances = {}
        self.aliases = {}
        for statement in text.split(";"):
            statement = statement.strip()
            match = re.match(r"(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(\S+)$", statement)
            if match:
                direction, high, low, name = match.groups()
                if high is None:
                    self.ports[name] = direction
                else:
                    for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        self.ports[f"{name}[{bit}]"] = direction
                continue
            match = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", statement, flags=re.S)
            if match:
                self.aliases[net(match.group(1))] = net(match.group(2))
                continue
            match = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", statement, flags=re.S)
            if match and match.group(1) not in DECLARATIONS:
                pins = {pin: net(wire) for pin, wire in re.findall(r"\.(\w+)\s*\(([^()]*)\)", match.group(3))}
                self.instances[match.group(2)] = (match.group(1), pins)

    def masters(self):
        return {master for master, _ in self.instances.values()}

    def empty_masters(self):
        """Cells that no instance connects, such as taps."""
        used = {master for master, pins in self.instances.values() if any(pins.values())}
        return self.masters() - used


def net(text):
    """A net name as one token: escaped names lose their closing space."""
    return re.sub(r"\s+", "", text)


def state_names(kit):
    """The state variable and its inverse of each flop and latch, as Liberty names them."""
    names = {}
    for path in liberty.files(kit):
        cell = None
        with liberty.open_text(path) as text:
            for line in text:
                match = CELL_GROUP.match(line)
                if match:
                    cell = match.group(1)
                    continue
                match = STATE_GROUP.match(line)
                if match and cell:
                    names[cell] = (match.group(2), match.group(3))
    return names


VERILOG = {"and": "{} & {}", "xor": "({}) ^ ({})", "or": "{} | {}"}


def expression(text):
    """A Liberty boolean function as a Verilog expression."""

    def verilog(node):
        if node[0] == "name":
            return node[1]
        if node[0] == "constant":
            return f"1'b{node[1]}"
        if node[0] == "not":
            return f"~{verilog(node[1])}"
        if node[0] == "group":
            return f"({verilog(node[1])})"
        return VERILOG[node[0]].format(verilog(node[1]), verilog(node[2]))

    return f"({verilog(liberty.tree(text))})"


def header(name, cell):
    pins = [p for p, d in cell.pins.items() if d in ("input", "output")]
    lines = [f"module {name} ({', '.join(pins)});"]
    lines += [f"  {cell.pins[p]} {p};" for p in pins]
    return lines


def flop(name, cell, state, inverse):
    storage = cell.storage_attributes
    lines = header(name, cell)
    lines.append(f"  reg {state};")
    clear = storage.get("clear")
    preset = storage.get("preset")
    events = ["posedge clock"]
    lines.append(f"  wire clock = {expression(storage['clocked_on'])};")
    if clear:
        lines.append(f"  wire clear = {expression(clear)};")
        events.append("posedge clear")
    if preset:
        lines.append(f"  wire preset = {expression(preset)};")
        events.append("posedge preset")
    if clear and preset:
        both = CLEAR_PRESET.get(storage.get("clear_preset_var1"), "1'bx")
        both_inverse = CLEAR_PRESET.get(storage.get("clear_preset_var2"), "1'bx")
        lines.append(f"  wire {inverse} = clear & preset ? {both_inverse} : ~{state};")
    else:
        lines.append(f"  wire {inverse} = ~{state};")
    lines.append(f"  always @({' or '.join(events)})")
    if clear and preset:
        lines.append(f"    if (clear & preset) {state} <= {both};")
        lines.append(f"    else if (clear) {state} <= 1'b0;")
        lines.append(f"    else if (preset) {state} <= 1'b1;")
        lines.append(f"    else {state} <= {expression(storage['next_state'])};")
    elif clear or preset:
        lines.append(f"    if ({'clear' if clear else 'preset'}) {state} <= 1'b{0 if clear else 1};")
        lines.append(f"    else {state} <= {expression(storage['next_state'])};")
    else:
        lines.append(f"    {state} <= {expression(storage['next_state'])};")
    return lines + outputs(cell) + ["endmodule"]


def latch(name, cell, state, inverse):
    storage = cell.storage_attributes
    lines = header(name, cell)
    lines.append(f"  reg {state};")
    lines.append(f"  wire {inverse} = ~{state};")
    lines.append("  always_latch")
    branch = "if"
    for key, value in (("clear", "1'b0"), ("preset", "1'b1")):
        if storage.get(key):
            lines.append(f"    {branch} ({expression(storage[key])}) {state} = {value};")
            branch = "else if"
    lines.append(f"    {branch} ({expression(storage['enable'])}) {state} = {expression(storage['data_in'])};")
    return lines + outputs(cell) + ["endmodule"]


def clock_gate(name, cell):
    """Integrated clock gate with its enable latch open while the clock is low."""
    style = cell.attributes["clock_gating_integrated_cell"]
    role = {}
    for pin in cell.pins:
        for key in ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_test_pin", "clock_gate_out_pin"):
            if cell.attributes.get(f"{pin}.{key}") == "true":
                role[key] = pin
    clock = role["clock_gate_clock_pin"]
    enable = role["clock_gate_enable_pin"]
    test = role.get("clock_gate_test_pin")
    output = role["clock_gate_out_pin"]
    lines = header(name, cell)
    lines.append("  reg enable_latched;")
    if style == "latch_posedge":
        lines.append(f"  always_latch if (!{clock}) enable_latched = {enable};")
        lines.append(f"  assign {output} = {clock} & enable_latched;")
    elif style == "latch_posedge_precontrol":
        lines.append(f"  always_latch if (!{clock}) enable_latched = {enable} | {test};")
        lines.append(f"  assign {output} = {clock} & enable_latched;")
    elif style == "latch_posedge_postcontrol":
        lines.append(f"  always_latch if (!{clock}) enable_latched = {enable};")
        lines.append(f"  assign {output} = {clock} & (enable_latched | {test});")
    else:
        raise ValueError(f"{name}: clock gate style {style} has no model")
    return lines + ["endmodule"]


def outputs(cell):
    return [f"  assign {pin} = {expression(cell.functions[pin])};" for pin in cell.outputs() if pin in cell.functions]


def combinational(name, cell):
    missing = [pin for pin in cell.outputs() if pin not in cell.functions]
    if missing:
        raise ValueError(f"{name}: no function for {', '.join(missing)}")
    return header(name, cell) + outputs(cell) + ["endmodule"]


def write(kit, masters, path, empty=()):
    """Models of the named cells, and empty modules for cells without pins (taps, fill)."""
    cells = liberty.read(kit)
    states = state_names(kit)
    missing = sorted(set(masters) - set(cells) - set(empty))
    if missing:
        raise ValueError(f"no Liberty for {', '.join(missing[:5])}")
    text = ["`timescale 1ns/1ps", ""]
    for name in sorted(set(masters) - set(empty)):
        cell = cells[name]
        kind = liberty.kind(cell)
        if kind == "clock_gate":
            text += clock_gate(name, cell)
        elif kind == "flop":
            text += flop(name, cell, *states[name])
        elif kind == "latch":
            text += latch(name, cell, *states[name])
        else:
            text += combinational(name, cell)
        text.append("")
    for name in sorted(empty):
        text += [f"module {name} ();", "endmodule", ""]
    with open(path, "w") as output:
        output.write("\n".join(text))
