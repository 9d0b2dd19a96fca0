#!/usr/bin/env python3
"""cfg_rst_n falling across the cfg_clk edge that takes a request, on a netlist with its delays."""

import argparse
import gzip
import json
import os
import re
import shutil
import subprocess
import tempfile
import time

import cell_models
import liberty
from common import ROOT, report, run_checks

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
BENCH = os.path.join(ROOT, "checks", "reset_race_tb.sv")
WRAPPER = os.path.join(ROOT, "checks", "reset_race_port.sv")
SOURCES = ["rtl/lf_reset_sync.sv", "rtl/lf_sync.sv"]
TOP = "reset_race_port"

# Liberty, cell models and sweeps of each kit
# Nets get a small fixed wire load, since the netlist is not placed. Sweeps
# are (first, last, step) in ps from the edge that takes the request. The
# second one puts the reset on the edge before, where the mended port's own
# reset flop reads it.
KITS = {
    "ihp": {
        "liberty": ["platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib"],
        "models": [f"{PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v",
                   f"{PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v"],
        "dont_use": [],
        "ties": ["sg13g2_tiehi", "L_HI", "sg13g2_tielo", "L_LO"],
        "driver": "sg13g2_buf_2",
        "wire_pf": 0.005,
        "sweeps": [(-1200, 200, 2), (-21200, -19800, 2)],
    },
    "asap7": {
        "liberty": [f"platforms/asap7/lib/NLDM/asap7sc7p5t_{group}_RVT_SS_nldm_{stamp}.lib{suffix}"
                    for group, stamp, suffix in (("AO", "211120", ".gz"), ("INVBUF", "220122", ".gz"),
                                                 ("OA", "211120", ".gz"), ("SIMPLE", "211120", ".gz"),
                                                 ("SEQ", "220123", ""))],
        "models": [f"{FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_{group}_RVT_TT_{stamp}.v"
                   for group, stamp in (("AO", "201020"), ("INVBUF", "201020"), ("OA", "201020"),
                                        ("SIMPLE", "201020"), ("SEQ", "220101"))],
        "dont_use": ["*x1p*_ASAP7*", "*xp*_ASAP7*", "SDF*", "ICG*", "DFFHQx4_*", "DFFLQx4_*"],
        "ties": ["TIEHIx1_ASAP7_75t_R", "H", "TIELOx1_ASAP7_75t_R", "L"],
        "driver": "BUFx2_ASAP7_75t_R",
        "wire_pf": 0.0005,
        "sweeps": [(-300, 100, 1), (-20300, -19900, 1)],
        "sta_known": r"Warning 1212: .* timing group from output port",
    },
}

# Words as the bench prints them: acc_valid, acc_we, acc_addr, acc_wdata
REQUESTED = "1:0:02:fffe"
PREVIOUS = "1:1:03:0001"

# Icarus messages that every run of the kits' models gives
KNOWN_MESSAGES = re.compile(r"Timing checks are not supported|ifnone with an edge-sensitive path is not supported")

WINDOW = re.compile(r"\((SETUP|HOLD|RECOVERY|REMOVAL) (?:\(COND [^()]+)?\((posedge|negedge) (\w+)\)\)? "
                    r"(?:\(COND [^()]+)?\((posedge|negedge) (\w+)\)\)? \((-?[\d.]+):(-?[\d.]+):(-?[\d.]+)\)\)$")
IGNORED_CHECKS = re.compile(r"\((WIDTH|PERIOD) ")


def run(command, log, **options):
    with open(log, "w") as output:
        done = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, text=True, **options)
    with open(log) as output:
        return done.returncode, output.read()


def write(path, lines):
    with open(path, "w") as output:
        output.write("\n".join(lines) + "\n")
    return path


def core_period(kit):
    with open(os.path.join(ROOT, "designs", f"landfall_{kit}.json")) as design_file:
        design = json.load(design_file)
    return next(clock["period_ns"] for clock in design["clocks"] if clock["port"] == "clk")


def liberty_files(kit, folder):
    """The kit's Liberty, unpacked for ABC."""
    paths = []
    for name in KITS[kit]["liberty"]:
        path = os.path.join(FLOW_HOME, name)
        if not os.path.exists(path):
            raise FileNotFoundError(f"no Liberty {path}")
        if path.endswith(".gz"):
            unpacked = os.path.join(folder, os.path.basename(path)[:-3])
            with gzip.open(path, "rb") as source, open(unpacked, "wb") as target:
                shutil.copyfileobj(source, target)
            path = unpacked
        paths.append(path)
    return paths


# Netlist and SDF
def synthesize(kit, port, libraries, folder):
    settings = KITS[kit]
    netlist = os.path.join(folder, "netlist.v")
    sources = [WRAPPER, port, os.path.join(ROOT, f"rtl/kit/{kit}/lf_clock_gate.sv")]
    sources += [os.path.join(ROOT, path) for path in SOURCES]
    liberty_options = " ".join(f"-liberty {path}" for path in libraries)
    dont_use = " ".join(f"-dont_use {name}" for name in settings["dont_use"])
    high_cell, high_pin, low_cell, low_pin = settings["ties"]

    # Internal buses become single wires, since Icarus finds no SDF wire
    # path to a bit of a bus, and names lose their dots, which Icarus's SDF
    # reader takes for hierarchy
    commands = [f"read_liberty -lib {path}" for path in libraries]
    commands += [
        f"read_slang {' '.join(sources)} --top {TOP}",
        f"synth -top {TOP} -flatten",
        f"dfflibmap {liberty_options} {dont_use}",
        f"abc {liberty_options} {dont_use}",
        "opt_clean -purge",
        f"hilomap -singleton -hicell {high_cell} {high_pin} -locell {low_cell} {low_pin}",
        "setundef -zero",
        "opt_clean -purge",
        "splitnets",
        "rename -unescape",
        "check -assert",
        f"write_verilog -noattr -noexpr {netlist}",
    ]
    script = write(os.path.join(folder, "synth.ys"), commands)
    status, log = run(["yosys", "-q", "-s", script], os.path.join(folder, "synth.log"))
    if status != 0 or not os.path.exists(netlist):
        errors = [line for line in log.splitlines() if "ERROR" in line]
        raise RuntimeError(f"yosys failed: {'; '.join(errors[:3]) or log[-300:]}")
    return netlist


def write_sdf(kit, netlist, libraries, folder):
    """SDF from OpenSTA, with the flops' reset arcs, which OpenSTA leaves out by default."""
    settings = KITS[kit]
    sdf = os.path.join(folder, "netlist.sdf")
    commands = [f"read_liberty {path}" for path in libraries]
    commands += [
        f"read_verilog {netlist}",
        f"link_design {TOP}",
        "set sta_preset_clear_arcs_enabled 1",
        f"set_driving_cell -lib_cell {settings['driver']} [all_inputs]",
        f"set_load {settings['wire_pf']} [get_nets *]",
        f"set_load {settings['wire_pf']} [all_outputs]",
        f"write_sdf -divider . -include_typ -digits 4 -no_timestamp {sdf}",
        "puts \"SDF written\"",
    ]
    script = write(os.path.join(folder, "sdf.tcl"), commands)
    status, log = run(["sta", "-no_init", "-no_splash", "-exit", script], os.path.join(folder, "sdf.log"))
    if status != 0 or "SDF written" not in log or not os.path.exists(sdf):
        raise RuntimeError(f"sta failed: {log.strip()[-300:]}")
    # The platform suppresses the ASAP7 Liberty's one known warning in the flow
    known = settings.get("sta_known")
    errors = [line for line in log.splitlines()
              if re.match(r"(Error|Warning)", line) and not (known and re.match(known, line))]
    if errors:
        raise RuntimeError(f"sta: {'; '.join(errors[:3])}")
    return sdf


class Sdf:
    """The delays that Icarus reads, and the timing checks that it does not evaluate.

    Icarus's reader stops at the first COND, so each conditional path is
    dropped and the unconditional path of the same arc, which OpenSTA always
    writes, stands for it. The timing checks become windows (clock edge less
    setup or recovery, to clock edge plus hold or removal) that the bench
    watches itself, whatever their condition.

    Icarus also ignores the delayed signals of the cell models, so a model
    takes its data at the clock edge, where Liberty's window may lie wholly
    before the edge (a negative hold) or after it (a negative setup). The
    wires to the data and clock pins get delays that move the model's
    sampling point into the window, at its end nearest to the edge, as a
    simulator with negative timing checks would. A delayed clock pin comes
    off the cell's own clock to output delay.
    """

    def __init__(self, path):
        self.kept = []
        self.instances = set()
        self.paths = 0
        self.wires = 0
        self.conditional = 0
        self.windows = {}
        self.asynchronous = set()
        self.unit_ns = None
        with open(path) as source:
            lines = source.read().splitlines()
        instance = None
        index = 0
        while index < len(lines):
            line = lines[index]
            stripped = line.strip()
            token = re.match(r"\((\w+)", stripped)
            keyword = token.group(1) if token else None
            if keyword in ("VOLTAGE", "PROCESS", "TEMPERATURE", "DATE"):
                pass
            elif keyword == "COND":
                if index + 1 >= len(lines) or not re.match(r"\s*\(IOPATH .*\)\)$", lines[index + 1]):
                    raise ValueError(f"SDF line {index + 1} not read: {stripped}")
                self.conditional += 1
                index += 1
            elif keyword == "TIMINGCHECK":
                index += 1
                while index < len(lines) and lines[index].strip() != ")":
                    self.timing_check(instance, lines[index].strip(), index)
                    index += 1
            elif keyword == "TIMESCALE":
                scale = re.match(r"\(TIMESCALE\s+(\d+)\s*(ns|ps)\)$", stripped)
                if not scale:
                    raise ValueError(f"SDF line {index + 1} not read: {stripped}")
                self.unit_ns = int(scale.group(1)) * (1.0 if scale.group(2) == "ns" else 0.001)
                self.kept.append(line)
            elif keyword == "INSTANCE":
                instance = re.match(r"\(INSTANCE\s*([^)]*)\)", stripped).group(1).strip()
                self.instances.add(instance)
                self.kept.append(line)
            elif keyword in ("DELAYFILE", "SDFVERSION", "DESIGN", "VENDOR", "PROGRAM", "VERSION", "DIVIDER",
                             "CELL", "CELLTYPE", "DELAY", "ABSOLUTE") or stripped in (")", "))"):
                self.kept.append(line)
            elif keyword == "IOPATH":
                self.paths += 1
                self.kept.append((instance, line))
            elif keyword == "INTERCONNECT":
                self.wires += 1
                self.kept.append(line)
            else:
                raise ValueError(f"SDF line {index + 1} not read: {stripped}")
            index += 1
        if self.unit_ns is None:
            raise ValueError("SDF without TIMESCALE")
        self.sampling_points()

    def timing_check(self, instance, text, index):
        match = WINDOW.match(text)
        if match:
            check, data_edge, data, clock_edge, clock, _, value, _ = match.groups()
            key = (instance, data, data_edge, clock, clock_edge)
            early, late = self.windows.get(key, (0.0, 0.0))
            if check in ("SETUP", "RECOVERY"):
                early = float(value)
            else:
                late = float(value)
            self.windows[key] = (early, late)
            if check in ("RECOVERY", "REMOVAL"):
                self.asynchronous.add(key)
        elif not IGNORED_CHECKS.match(text):
            raise ValueError(f"SDF line {index + 1} not read: {text}")

    def sampling_points(self):
        """Each data edge's sampling point from the clock edge, and each clock pin's delay."""
        self.points = {}
        for key, (early, late) in self.windows.items():
            if key not in self.asynchronous:
                low, high = sorted((-early, late))
                self.points[key] = min(max(0.0, low), high)
        self.clock_delays = {}
        for (instance, _, _, clock, _), point in self.points.items():
            pin = f"{instance}.{clock}"
            self.clock_delays[pin] = max(self.clock_delays.get(pin, 0.0), point)
        self.pin_delays = {pin: [delay, delay] for pin, delay in self.clock_delays.items() if delay > 0}
        for (instance, data, data_edge, clock, _), point in self.points.items():
            delay = self.clock_delays[f"{instance}.{clock}"]
            edges = self.pin_delays.setdefault(f"{instance}.{data}", [delay, delay])
            edges[data_edge == "negedge"] = delay - point
        self.pin_delays = {pin: edges for pin, edges in self.pin_delays.items() if max(edges) > 0}

    def write_delays(self, path):
        """The SDF for Icarus, in ns, with the sampling delays added to wires and taken off clock paths.

        Icarus reads every delay in the cell models' unit (1 ns) whatever the
        SDF's TIMESCALE, so the delays are written in ns.
        """
        lines = []
        missing = dict(self.pin_delays)
        moved = 0
        for entry in self.kept:
            if isinstance(entry, tuple):
                instance, line = entry
                match = re.match(r"(\s*\(IOPATH\s+(?:\((?:posedge|negedge)\s+)?(\w+)\)?\s+\w+)(.*)\)$", line)
                if not match:
                    raise ValueError(f"SDF path not read: {line.strip()}")
                delay = self.clock_delays.get(f"{instance}.{match.group(2)}", 0.0)
                lines.append(self.added(match, -delay, line))
                continue
            match = re.match(r"(\s*\(INTERCONNECT\s+\S+\s+(\S+))(.*)\)$", entry)
            if match:
                delay = missing.pop(match.group(2), 0.0)
                moved += delay != 0.0
                lines.append(self.added(match, delay, entry))
            elif entry.strip().startswith("(TIMESCALE"):
                lines.append(" (TIMESCALE 1ns)")
            else:
                lines.append(entry)
        self.moved = moved
        self.unmoved = sorted(missing)
        return write(path, lines)

    def added(self, match, delay, line):
        """A delay entry in ns, with delay (one for both edges, or rise and fall) added to its triples."""
        triples = re.findall(r"\(((?:-?[\d.]+)?(?::-?[\d.]*){0,2})\)", match.group(3))
        if len(triples) == 1:
            triples = triples * 2
        if len(triples) != 2:
            raise ValueError(f"SDF delay not read: {line.strip()}")
        edges = delay if isinstance(delay, list) else [delay, delay]
        values = []
        for edge, triple in enumerate(triples):
            if not triple:
                values.append("()")
                continue
            numbers = [float(value) + edges[edge] for value in triple.split(":")]
            if min(numbers) < 0:
                raise ValueError(f"SDF delay below zero after moving the sampling point: {line.strip()}")
            values.append("(" + ":".join(f"{value * self.unit_ns:.6f}" for value in numbers) + ")")
        return f"{match.group(1)} {' '.join(values)})"

    def write_monitor(self, path):
        """A module that prints each data edge inside its window, by the bench's offset.

        It sees the pins after their wires, so each window moves with the
        delays added there. Both ends count, so that a data edge in the same
        time step as the clock edge, which the simulator orders at will, is
        caught.
        """
        windows = []
        for key, (early, late) in sorted(self.windows.items()):
            instance, data, data_edge, clock, _ = key
            shift = self.clock_delays.get(f"{instance}.{clock}", 0.0)
            if key in self.points:
                shift = self.points[key]
            if early + late > 0:
                windows.append((key, round((early + shift) * self.unit_ns, 6), round((late - shift) * self.unit_ns, 6)))
        lines = ["`timescale 1ns/1ps", "", "module reset_race_timing;", "",
                 f"  realtime clock_time [0:{len(windows) - 1}];",
                 f"  realtime data_time [0:{len(windows) - 1}];", "",
                 "  initial begin",
                 f"    for (int n = 0; n < {len(windows)}; n++) begin",
                 "      clock_time[n] = -1.0e6;",
                 "      data_time[n] = -1.0e6;",
                 "    end",
                 "  end", ""]
        for n, ((instance, data, data_edge, clock, clock_edge), early, late) in enumerate(windows):
            message = f"$display(\"VIOLATION %0d {instance} {data} {clock}\", reset_race_tb.offset_now)"
            lines += [
                f"  always @({clock_edge} reset_race_tb.dut.{instance}.{clock}) begin",
                f"    clock_time[{n}] = $realtime;",
                f"    if (data_time[{n}] >= $realtime - {early} && data_time[{n}] <= $realtime + {late}) {message};",
                "  end",
                f"  always @({data_edge} reset_race_tb.dut.{instance}.{data}) begin",
                f"    data_time[{n}] = $realtime;",
                f"    if ($realtime <= clock_time[{n}] + {late} && $realtime >= clock_time[{n}] - {early}) {message};",
                "  end",
                "",
            ]
        lines.append("endmodule")
        return write(path, lines), len(windows)


# Decision cells: the hold gate, the held word behind it and req_level
def decision_cells(netlist_path, libraries):
    netlist = cell_models.Netlist(netlist_path)
    cells = {}
    for path in libraries:
        with open(path) as text:
            liberty.parse(text, cells)
    drivers = {}
    for name, (master, pins) in netlist.instances.items():
        for pin in cells[master].outputs():
            if pins.get(pin):
                drivers[pins[pin]] = name

    gates = [name for name, (master, _) in netlist.instances.items()
             if liberty.kind(cells[master]) == "clock_gate" and "hold_gate" in name]
    if len(gates) != 1:
        raise ValueError(f"{len(gates)} hold gates in the netlist")
    gate_master, gate_pins = netlist.instances[gates[0]]
    gated_clock = gate_pins[cells[gate_master].outputs()[0]]
    held = [name for name, (master, pins) in netlist.instances.items()
            if liberty.kind(cells[master]) == "flop" and pins.get(liberty.clock_pin(cells[master])) == gated_clock]

    # req_level, through any buffer or inverter that the mapping put after its flop
    wire = "u_cfg_port_req_level"
    request = None
    for _ in range(8):
        name = drivers.get(wire)
        if name is None:
            break
        master, pins = netlist.instances[name]
        kind = liberty.kind(cells[master])
        if kind == "flop":
            request = name
            break
        if kind not in ("buffer", "inverter"):
            break
        wire = pins[cells[master].inputs()[0]]
    if request is None:
        raise ValueError("no req_level flop in the netlist")
    roles = {gates[0]: "hold gate", request: "req_level"}
    roles.update({name: "held word" for name in held})
    return roles, len(held)


# Simulation
def cell_model_copies(kit, folder):
    """The kit's cell models at 1 ps precision: their own 10 ps would round every SDF delay."""
    paths = []
    for source in KITS[kit]["models"]:
        with open(source) as text:
            model = re.sub(r"`timescale\s+1\s*ns\s*/\s*\d+\s*ps", "`timescale 1ns/1ps", text.read())
        path = os.path.join(folder, os.path.basename(source))
        with open(path, "w") as output:
            output.write(model)
        paths.append(path)
    return paths


def compile_bench(kit, netlist, monitor, folder):
    simulation = os.path.join(folder, "reset_race.vvp")
    command = ["iverilog", "-g2012", "-gspecify", "-ginterconnect", "-s", "reset_race_tb", "-s", "reset_race_timing",
               "-o", simulation, BENCH, monitor, netlist] + cell_model_copies(kit, folder)
    status, log = run(command, os.path.join(folder, "compile.log"))
    messages = [line for line in log.splitlines() if line.strip() and not KNOWN_MESSAGES.search(line)]
    if status != 0 or messages or not os.path.exists(simulation):
        raise RuntimeError(f"iverilog: {'; '.join(messages[:3]) or f'exit {status}'}")
    return simulation


def simulate(simulation, sdf, kit, sweep, folder, index):
    first, last, step = sweep
    period = core_period(kit)
    command = ["vvp", "-n", simulation, f"+sdf={sdf}", f"+period_ns={period}", f"+phase_ns={0.37 * period:.4f}",
               f"+first_ps={first}", f"+last_ps={last}", f"+step_ps={step}"]
    status, log = run(command, os.path.join(folder, f"sweep{index}.log"), timeout=1200)
    lines = log.splitlines()
    expected = (last - first) // step + 1
    done = [int(line.split()[1]) for line in lines if line.startswith("DONE ")]
    if status != 0 or done != [expected]:
        raise RuntimeError(f"vvp exited with {status} after {done or 'no'} of {expected} trials: {log.strip()[-300:]}")
    sdf_messages = [line for line in lines if re.search(r"SDF|sdf_annotate", line)]
    if sdf_messages:
        raise RuntimeError(f"SDF not applied cleanly: {'; '.join(sdf_messages[:3])}")
    previous = {}
    trials = {}
    delays = {}
    violations = {}
    for line in lines:
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "PREVIOUS":
            previous[int(fields[1])] = fields[2:]
        elif fields[0] == "TRIAL":
            trials[int(fields[1])] = (fields[3], fields[4:])
        elif fields[0] == "DELAY":
            delays[fields[1]] = int(fields[2])
        elif fields[0] == "VIOLATION":
            violations.setdefault(int(fields[1]), set()).add((fields[2], fields[3]))
    if len(trials) != expected or len(previous) != expected:
        raise RuntimeError(f"{len(trials)} trial lines of {expected}")
    return previous, trials, delays, violations


# Outcomes
def performed(count, words):
    """What the core performed in one trial: nothing, the requested read, or what went wrong."""
    if int(count) != len(words):
        return "unread line"
    if not words:
        return "none"
    if len(words) > 1:
        return f"{len(words)} accesses, first {' '.join(words[:2])}"
    word = words[0]
    if word == REQUESTED:
        return "requested read"
    if word == PREVIOUS:
        return "previous write again"
    if re.search(r"[xz]", word):
        return f"unknown {word}"
    return f"mixed {word}"


def judged(what, held, broken):
    """The outcome once a window violation is taken as an unknown value at that cell, as a notifier would.

    An unknown req_level leaves acc_valid unknown, and an unknown hold gate
    or held word flop leaves the word of any access unknown.
    """
    if "req_level" in broken:
        return "req_level unknown" + ("" if held == REQUESTED[2:] else ", previous word held")
    if broken & {"hold gate", "held word"} and what != "none":
        return "access of an unknown word"
    return what


def spans(outcomes):
    """Runs of offsets with one outcome, as (first, last, count, outcome)."""
    runs = []
    for offset in sorted(outcomes):
        if runs and runs[-1][3] == outcomes[offset]:
            first, _, count, what = runs[-1]
            runs[-1] = (first, offset, count + 1, what)
        else:
            runs.append((offset, offset, 1, outcomes[offset]))
    return runs


def check(kit, port, folder):
    started = time.time()
    libraries = liberty_files(kit, folder)
    netlist = synthesize(kit, port, libraries, folder)
    sdf = Sdf(write_sdf(kit, netlist, libraries, folder))
    delays_file = sdf.write_delays(os.path.join(folder, "icarus.sdf"))
    monitor, windows = sdf.write_monitor(os.path.join(folder, "timing.sv"))
    roles, held_flops = decision_cells(netlist, libraries)
    instances = cell_models.Netlist(netlist).instances
    outputs = {name: ", ".join(wire for pin, wire in pins.items() if re.fullmatch(r"QN?", pin))
               for name, (_, pins) in instances.items()}
    unannotated = sorted(name for name, (master, _) in instances.items()
                         if name not in sdf.instances and master not in KITS[kit]["ties"])
    simulation = compile_bench(kit, netlist, monitor, folder)
    prepared = time.time() - started

    # Windows of other cells are listed and not judged, since those cells
    # (synchronizers and reset flops) take asynchronous signals by design
    rows = []
    scene = {}
    delays = {}
    others = set()
    for index, sweep in enumerate(KITS[kit]["sweeps"]):
        previous, trials, found, violations = simulate(simulation, delays_file, kit, sweep, folder, index)
        delays = delays or found
        outcomes = {}
        for offset, (held, words) in trials.items():
            at = violations.get(offset, set())
            broken = {roles[name] for name, _ in at if name in roles}
            others |= {f"{name}.{pin} ({outputs.get(name)})" for name, pin in at if name not in roles}
            what = performed(words[0], words[1:])
            seen = ", ".join(sorted(f"{roles[name]} {pin}" for name, pin in at if name in roles))
            outcomes[offset] = (judged(what, held, broken), what, held, seen)
        for offset, words in previous.items():
            scene[offset] = words == ["1", PREVIOUS]
        rows.append(outcomes)
    simulated = time.time() - started - prepared

    # The SDF reached the cells: every instance has delays, and outputs move after their clock
    moving = all(0 < delays.get(name, 0) < 5000 for name in ("acc_valid", "cfg_ack"))
    applied = moving and not unannotated and not sdf.unmoved
    report("sdf", applied, f"{len(instances) - len(unannotated)} of {len(instances)} instances"
           + (f" (not {', '.join(unannotated[:3])})" if unannotated else "")
           + f", {sdf.paths} paths, {sdf.wires} wires, {sdf.conditional} conditional paths left out, "
           f"{sdf.moved} pins moved to their sampling point"
           + (f" (not {', '.join(sdf.unmoved[:3])})" if sdf.unmoved else "") + "; "
           f"clk to acc_valid {delays.get('acc_valid')} ps, cfg_clk to cfg_ack {delays.get('cfg_ack')} ps")
    report("decision cells", held_flops == 25, f"hold gate, req_level and {held_flops} held word flops "
           f"of 25 found; {windows} timing windows watched")

    missed = sorted(offset for offset, good in scene.items() if not good)
    report("previous write", not missed, f"RELEASE written once before {len(scene) - len(missed)} of "
           f"{len(scene)} trials" + (f", not before {missed[:5]}" if missed else ""))

    # One line for each run of offsets with one outcome
    wrong = []
    requested = 0
    total = 0
    for outcomes in rows:
        for first, last, count, (verdict, what, held, seen) in spans(outcomes):
            note = f"  (simulated: {what}; window violation at {seen})" if seen else ""
            print(f"  {first:+7d} to {last:+7d} ps  {count:4d} offsets  {verdict}, held {held}{note}")
        verdicts = {offset: row[0] for offset, row in outcomes.items()}
        wrong += [run for run in spans(verdicts) if run[3] not in ("none", "requested read")]
        requested += sum(1 for verdict in verdicts.values() if verdict == "requested read")
        total += len(outcomes)
    if others:
        print(f"  window violations, not judged, at {', '.join(sorted(others))}")
    if wrong:
        detail = "; ".join(f"{what} at {first:+d} to {last:+d} ps ({count} offsets)"
                           for first, last, count, what in wrong)
    else:
        detail = f"{requested} of {total} offsets perform the requested read once, the rest none"
    report("accesses", not wrong and requested > 0, detail)
    print(f"netlist and SDF {prepared:.1f} s, {total} trials {simulated:.1f} s")
    lines = [f"{offset:+d} {' | '.join(row)}" for outcomes in rows for offset, row in sorted(outcomes.items())]
    write(os.path.join(folder, "outcomes.txt"), lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kit", choices=sorted(KITS))
    parser.add_argument("port", nargs="?", default=os.path.join(ROOT, "rtl", "lf_cfg_port.sv"),
                        help="register port RTL (lf_cfg_port)")
    parser.add_argument("--work", help="folder for the netlist, SDF, logs and outcome of each offset, kept")
    options = parser.parse_args()
    port = os.path.abspath(options.port)
    if not os.path.exists(port):
        raise FileNotFoundError(f"no port RTL {port}")
    for tool in ("yosys", "sta", "iverilog", "vvp"):
        if not shutil.which(tool):
            raise FileNotFoundError(f"{tool} not on PATH")

    if options.work:
        os.makedirs(options.work, exist_ok=True)
        check(options.kit, port, options.work)
    else:
        with tempfile.TemporaryDirectory() as folder:
            check(options.kit, port, folder)


if __name__ == "__main__":
    run_checks("run", main)
