#!/usr/bin/env python3
"""Hand-off views against the final layout and its own timing."""

import argparse
import glob
import os
import re
import subprocess
import tempfile

from common import ROOT, read_facts, report, run_checks

KITS = {
    "ihp": {
        "corners": ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"],
        "supply_layer": "TopMetal1",
        "libs": lambda corner: [f"{os.environ.get('PDK_ROOT', '/opt/pdk')}/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/"
                                f"sg13g2_stdcell_{corner}.lib"],
    },
    "asap7": {
        "corners": ["SS", "TT", "FF"],
        "supply_layer": "M9",
        "libs": lambda corner: sorted(
            path for vt in ("LVT", "RVT", "SLVT") for group in ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")
            for path in glob.glob(f"{os.environ.get('FLOW_HOME', '/opt/orfs/flow')}/platforms/asap7/lib/NLDM/"
                                  f"asap7sc7p5t_{group}_{vt}_{corner}_nldm_*.lib*")),
    },
}

# Port timing tolerance
# The model lumps each output net's wire into its driver's load and leaves
# out the wire's resistance, so it reads later than the flat timing where
# that wire is long. The agc_ctrl nets are the longest (115 fF on IHP), and
# their clock-to-output reads 2.3% (IHP) and 3.1% (ASAP7) of the period late
# at the slow corner. The model must agree within 5% of the core period.
TOLERANCE_SHARE = 0.05
CORE_PERIOD = {"ihp": 5.5556, "asap7": 888.9}

DIRECTIONS = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}


# LEF
def read_lef(path):
    text = open(path).read()
    macro = re.search(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.S | re.M)
    if not macro:
        raise ValueError(f"no MACRO in {path}")
    body = macro.group(2)
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        name, pin = match.groups()
        direction = re.search(r"DIRECTION\s+(\w+)", pin)
        use = re.search(r"USE\s+(\w+)", pin)
        shapes = []
        layer = None
        for line in pin.splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append([layer] + [float(value) for value in words[1:5]])
        pins[name] = {
            "direction": direction.group(1) if direction else None,
            "use": use.group(1) if use else "SIGNAL",
            "shapes": shapes,
        }
    obstruction = re.search(r"^\s*OBS(.*?)^\s*END\s*$", body, re.S | re.M)
    obstructed = set(re.findall(r"LAYER\s+(\S+)\s*;", obstruction.group(1))) if obstruction else set()
    return {
        "name": macro.group(1),
        "size": (float(size.group(1)), float(size.group(2))) if size else None,
        "pins": pins,
        "obstructed": obstructed,
    }


# Netlist ports, bus bits expanded
def netlist_ports(path):
    text = open(path).read()
    module = re.search(r"^module\s+landfall_mpl\b(.*?)^endmodule", text, re.S | re.M)
    if not module:
        raise ValueError(f"no module landfall_mpl in {path}")
    ports = {}
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", module.group(1), re.M):
        direction, high, low, names = match.groups()
        for name in (word.strip() for word in names.split(",")):
            if high is None:
                ports[name] = direction
            else:
                step = 1 if int(high) >= int(low) else -1
                for bit in range(int(low), int(high) + step, step):
                    ports[f"{name}[{bit}]"] = direction
    return ports


def check_lef(kit, folder, facts):
    lef = read_lef(os.path.join(folder, "landfall_mpl.lef"))
    ports = netlist_ports(os.path.join(folder, "landfall_mpl.v"))
    dbu = facts["dbu"]
    die = [value / dbu for value in facts["die"]]

    signals = {name: pin for name, pin in lef["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    missing = sorted(set(ports) - set(signals))
    extra = sorted(set(signals) - set(ports))
    report("lef pins", not missing and not extra,
           f"{len(signals)} signal pins for {len(ports)} netlist ports"
           + (f", missing {missing[:5]}" if missing else "") + (f", not in the netlist {extra[:5]}" if extra else ""))

    wrong = [name for name in sorted(set(signals) & set(ports)) if DIRECTIONS.get(signals[name]["direction"]) != ports[name]]
    report("lef directions", not wrong, f"{len(wrong)} pins differ from the netlist" + (f": {wrong[:5]}" if wrong else ""))

    off_edge = [name for name, pin in signals.items()
                if not pin["shapes"] or any(abs(shape[2] - die[1]) > 1e-6 for shape in pin["shapes"])]
    report("lef edge", not off_edge, f"{len(signals) - len(off_edge)} of {len(signals)} pins on the south edge"
           + (f", not {off_edge[:5]}" if off_edge else ""))

    layers = {}
    for name, port in facts["ports"].items():
        layers[name] = sorted({shape[0] for shape in port["shapes"]})
    differ = [name for name, pin in signals.items() if sorted({shape[0] for shape in pin["shapes"]}) != layers.get(name)]
    report("lef layers", not differ, f"{len(signals) - len(differ)} of {len(signals)} pins on the database's layer"
           + (f", not {differ[:5]}" if differ else ""))

    supply = KITS[kit]["supply_layer"]
    supplies = {name: pin for name, pin in lef["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    uses = sorted(pin["use"] for pin in supplies.values())
    wrong_layer = [name for name, pin in supplies.items() if not pin["shapes"] or {s[0] for s in pin["shapes"]} != {supply}]
    report("lef supplies", uses == ["GROUND", "POWER"] and not wrong_layer,
           f"{', '.join(sorted(supplies)) or 'none'} on {supply}" + (f", not {wrong_layer}" if wrong_layer else ""))

    used = set(facts["wire_layers"])
    unblocked = sorted(used - lef["obstructed"])
    report("lef obstructions", bool(used) and not unblocked,
           f"{len(lef['obstructed'])} layers obstructed, {len(used)} used" + (f", open {unblocked}" if unblocked else ""))

    size = (round(die[2] - die[0], 3), round(die[3] - die[1], 3))
    report("lef size", lef["size"] == size, f"{lef['size']} against the die's {size}")


# Liberty
def read_liberty(path):
    text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S)
    units = {
        "time": re.search(r'time_unit\s*:\s*"1(\w+)"', text).group(1),
        "cap": re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*(\w+)\s*\)", text).group(1),
    }
    pins = {}
    for match in re.finditer(r'\b(pg_pin|pin)\s*\(\s*"?([^")]+)"?\s*\)\s*\{', text):
        kind, name = match.groups()
        start = match.end()
        depth, index = 1, start
        while depth:
            depth += {"{": 1, "}": -1}.get(text[index], 0)
            index += 1
        body = text[start:index - 1]
        arcs = []
        for timing in re.finditer(r"timing\s*\(\s*\)\s*\{", body):
            depth, cursor = 1, timing.end()
            while depth:
                depth += {"{": 1, "}": -1}.get(body[cursor], 0)
                cursor += 1
            block = body[timing.end():cursor - 1]
            kind_match = re.search(r"timing_type\s*:\s*(\w+)", block)
            related = re.search(r'related_pin\s*:\s*"?([\w\[\]]+)', block)
            tables = {}
            for table in re.finditer(r"(\w+)\s*\((\w+)\)\s*\{(.*?)\}", block, re.S):
                label, _, content = table.groups()
                index_1 = re.search(r'index_1\s*\(\s*"([^"]+)"', content)
                values = re.search(r'values\s*\(\s*"([^"]+)"', content)
                tables[label] = (
                    [float(v) for v in index_1.group(1).split(",")] if index_1 else None,
                    [float(v) for v in values.group(1).split(",")] if values else [],
                )
            arcs.append({
                "type": kind_match.group(1) if kind_match else "combinational",
                "related": related.group(1) if related else None,
                "tables": tables,
            })
        direction = re.search(r"direction\s*:\s*(\w+)", body)
        pins[name] = {"kind": kind, "direction": direction.group(1) if direction else None, "arcs": arcs}
    return units, pins


# Flat timing on the final netlist
# The timing model carries neither the SDC's derates nor its uncertainty,
# which the chip applies to the macro itself, so the flat timing leaves them
# out too. Port delays count from the clock edge at the pin here, as in the
# model, so the SDC's helper for the mean arrival is not read.
STA_SCRIPT = r"""
foreach library $::env(VIEW_LIBS) { read_liberty $library }
read_verilog $::env(VIEW_NETLIST)
link_design $::env(VIEW_TOP)
if {$::env(VIEW_SPEF) ne ""} {
  read_spef $::env(VIEW_SPEF)
}

rename source source_file
proc source {path args} {
  if {[file pathtype $path] eq "absolute"} return
  uplevel 1 [list source_file $path {*}$args]
}
proc at_mean_arrival {clock} { return [list -clock $clock] }
rename set_driving_cell set_driving_cell_unused
proc set_driving_cell {args} {}
read_sdc $::env(VIEW_SDC)
rename source {}
rename source_file source

set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
unset_timing_derate
set_clock_uncertainty 0 [all_clocks]

set out [open $::env(VIEW_FIGURES) w]
puts $out "unit [sta::unit_scale_abbreviation time]s"
foreach clock [all_clocks] {
  puts $out "period [get_name $clock] [get_property $clock period]"
}

proc worst {args} {
  set ends [find_timing_paths {*}$args -group_path_count 1]
  if {![llength $ends]} { return {} }
  return [lindex $ends 0]
}

set clocks [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name in $clocks} continue
  foreach side {max min} {
    foreach edge {rise fall} {
      # The worst path that ends at a clocked check, since a reset may also
      # reach an output under its maximum delay
      set ends [find_timing_paths -${edge}_from $port -path_delay $side -group_path_count 1000 -endpoint_path_count 1]
      set best ""
      foreach end $ends {
        set clock [get_property $end endpoint_clock]
        if {$clock in {"" NULL}} continue
        if {$best eq "" || [get_property $end slack] < [get_property $best slack]} {
          set best $end
        }
      }
      if {$best ne ""} {
        set launch [get_property [lindex [get_property $best points] 0] arrival]
        puts $out "input $name $side $edge [get_name [get_property $best endpoint_clock]] [get_property $best slack] $launch"
      }
    }
  }
}
foreach port [all_outputs] {
  set name [get_full_name $port]
  foreach edge {rise fall} {
    set end [worst -${edge}_to $port -path_delay max]
    if {$end eq ""} continue
    set clock [get_property $end startpoint_clock]
    if {$clock ni {"" NULL}} {
      set arrival [get_property [lindex [get_property $end points] end] arrival]
      puts $out "output $name $edge [get_name $clock] $arrival"
    }
  }
}
close $out
"""

# The hand-off SDC with the views alone
HANDOFF_SCRIPT = r"""
foreach library $::env(VIEW_LIBS) { read_liberty $library }
read_verilog $::env(VIEW_NETLIST)
link_design landfall_mpl
read_spef $::env(VIEW_SPEF)
puts "HANDOFF SDC"
read_sdc $::env(VIEW_SDC)
report_checks -path_delay min_max -group_path_count 1 -format end
puts "HANDOFF READ"
"""


def run_sta(script, variables, log):
    with open(log + ".tcl", "w") as file:
        file.write(script)
    environment = dict(os.environ, **variables)
    done = subprocess.run(["sta", "-no_init", "-exit", log + ".tcl"], capture_output=True, text=True,
                          env=environment, cwd=ROOT, timeout=1800)
    with open(log, "w") as file:
        file.write(done.stdout + done.stderr)
    if done.returncode != 0:
        raise RuntimeError(f"sta failed, see {log}: {(done.stdout + done.stderr).strip()[-300:]}")
    return done.stdout + done.stderr


def port_timing(kit, folder, corner, work, model=False):
    """Port figures of the final netlist with its parasitics, or of a chip that holds only the timing model."""
    label = "model" if model else "flat"
    figures = os.path.join(work, f"{label}_{corner}.txt")
    libraries = KITS[kit]["libs"](corner)
    if model:
        netlist = os.path.join(work, "chip.v")
        write_wrapper(os.path.join(folder, "landfall_mpl.v"), netlist)
        libraries = libraries + [os.path.join(folder, f"landfall_mpl_{corner}.lib")]
    run_sta(STA_SCRIPT, {
        "VIEW_LIBS": " ".join(libraries),
        "VIEW_NETLIST": netlist if model else os.path.join(folder, "landfall_mpl.v"),
        "VIEW_TOP": "chip" if model else "landfall_mpl",
        "VIEW_SPEF": "" if model else os.path.join(folder, f"landfall_mpl_{corner}.spef"),
        "VIEW_SDC": f"constraints/{kit}/landfall_func.sdc",
        "VIEW_FIGURES": figures,
    }, os.path.join(work, f"{label}_{corner}.log"))
    result = {"periods": {}, "inputs": {}, "outputs": {}}
    for line in open(figures):
        words = line.split()
        if words[0] == "unit":
            result["unit"] = words[1]
        elif words[0] == "period":
            result["periods"][words[1]] = float(words[2])
        elif words[0] == "input":
            name, side, edge, clock, slack, launch = words[1:]
            result["inputs"].setdefault(name, {})[(side, edge)] = (clock, float(slack), float(launch))
        elif words[0] == "output":
            name, edge, clock, arrival = words[1:]
            result["outputs"].setdefault(name, {})[edge] = (clock, float(arrival))
        else:
            raise ValueError(f"unparsed line in {figures}: {line.strip()}")
    if "unit" not in result or not result["periods"]:
        raise ValueError(f"no clocks in {figures}")
    return result


def write_wrapper(netlist, path):
    """A chip whose only cell is the macro, with the macro's ports."""
    text = open(netlist).read()
    module = re.search(r"^module\s+landfall_mpl\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not module:
        raise ValueError(f"no module landfall_mpl in {netlist}")
    names = [name.strip() for name in module.group(1).split(",")]
    lines = [f"module chip ({', '.join(names)});"]
    for direction, width, declared in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\]\s*)?([^;]+);", module.group(2), re.M):
        lines.append(f"  {direction} {width or ''}{declared};")
    lines.append(f"  landfall_mpl u_block ({', '.join(f'.{name}({name})' for name in names)});")
    lines.append("endmodule")
    with open(path, "w") as file:
        file.write("\n".join(lines) + "\n")


SETUP_TYPES = ("setup_rising", "setup_falling", "recovery_rising", "recovery_falling")
HOLD_TYPES = ("hold_rising", "hold_falling", "removal_rising", "removal_falling")
OUTPUT_TYPES = ("rising_edge", "falling_edge")


def check_liberty(kit, folder, flat, target):
    ports = netlist_ports(os.path.join(folder, "landfall_mpl.v"))
    for corner in KITS[kit]["corners"]:
        path = os.path.join(folder, f"landfall_mpl_{corner}.lib")
        first = open(path).readline().strip()
        units, pins = read_liberty(path)
        signal = {name: pin for name, pin in pins.items() if pin["kind"] == "pin"}
        supplies = sorted(name for name, pin in pins.items() if pin["kind"] == "pg_pin")
        missing = sorted(set(ports) - set(signal))
        problems = []
        for name, direction in ports.items():
            if name not in signal:
                continue
            arcs = signal[name]["arcs"]
            if direction == "input" and name in flat["inputs"]:
                timed = flat["inputs"][name]
                clock = next(iter(timed.values()))[0]
                types = {arc["type"] for arc in arcs if arc["related"] == clock}
                if any(side == "max" for side, _ in timed) and not types & set(SETUP_TYPES):
                    problems.append(f"{name} has no setup arc to {clock}")
                if any(side == "min" for side, _ in timed) and not types & set(HOLD_TYPES):
                    problems.append(f"{name} has no hold arc to {clock}")
            if direction == "output" and name in flat["outputs"]:
                clock = next(iter(flat["outputs"][name].values()))[0]
                if not any(arc["type"] in OUTPUT_TYPES and arc["related"] == clock for arc in arcs):
                    problems.append(f"{name} has no clock-to-output arc from {clock}")
        timed_inputs = sum(1 for name in ports if name in flat["inputs"])
        timed_outputs = sum(1 for name in ports if name in flat["outputs"])
        header = first == f"/* Written by make {target} */"
        report(f"liberty {corner}", not missing and not problems and supplies == ["VDD", "VSS"] and header,
               f"{len(signal)} of {len(ports)} ports, {timed_inputs} clocked inputs and {timed_outputs} clocked outputs"
               f" with their arcs, supplies {supplies}"
               + ("" if header else ", no first line naming its make target")
               + (f", missing {missing[:5]}" if missing else "") + (f", {'; '.join(problems[:5])}" if problems else ""))


def check_port_timing(kit, flat, model):
    corner = KITS[kit]["corners"][0]
    tolerance = TOLERANCE_SHARE * CORE_PERIOD[kit]
    figures = []
    missing = []
    for name in sorted(flat["outputs"]):
        if not re.match(r"(out_|agc_ctrl)", name):
            continue
        for edge, (clock, arrival) in flat["outputs"][name].items():
            if edge not in model["outputs"].get(name, {}):
                missing.append(f"{name} {edge}")
                continue
            figures.append((model["outputs"][name][edge][1] - arrival, f"{name} {edge} clock-to-output"))
    for name in sorted(flat["inputs"]):
        if not name.startswith("adc_"):
            continue
        for edge in ("rise", "fall"):
            if ("max", edge) not in flat["inputs"][name]:
                continue
            if ("max", edge) not in model["inputs"].get(name, {}):
                missing.append(f"{name} {edge} setup")
                continue
            # Both launch at the same input delay, so the slacks differ by the setup times
            figures.append((flat["inputs"][name][("max", edge)][1] - model["inputs"][name][("max", edge)][1],
                            f"{name} {edge} setup"))
    if not figures:
        raise ValueError("no port of out_*, agc_ctrl or adc_* was timed")
    worst = max(figures, key=lambda figure: abs(figure[0]))
    report(f"port timing {corner}", not missing and abs(worst[0]) <= tolerance,
           f"{len(figures)} figures of out_*, agc_ctrl and adc_*, the model within {worst[0]:+.4g} {flat['unit']}"
           f" of the flat timing ({worst[1]}), tolerance {tolerance:.4g} {flat['unit']}"
           + (f", not timed {missing[:5]}" if missing else ""))
    for gap, label in sorted(figures, key=lambda figure: -abs(figure[0]))[:5]:
        print(f"  {label}: model {gap:+.4g} {flat['unit']}")


def check_handoff(kit, folder, work, target):
    corner = KITS[kit]["corners"][0]
    for mode in ("func", "shift"):
        path = os.path.join(folder, f"landfall_mpl_{mode}.sdc")
        text = open(path).read()
        first = text.splitlines()[0] if text else ""
        outside = re.findall(r"^\s*source\b.*|\bat_mean_arrival\b|\bmean_clock_arrival\b", text, re.M)
        output = run_sta(HANDOFF_SCRIPT, {
            "VIEW_LIBS": " ".join(KITS[kit]["libs"](corner)),
            "VIEW_NETLIST": os.path.join(folder, "landfall_mpl.v"),
            "VIEW_SPEF": os.path.join(folder, f"landfall_mpl_{corner}.spef"),
            "VIEW_SDC": os.path.abspath(path),
        }, os.path.join(work, f"handoff_{mode}.log"))
        after = output.split("HANDOFF SDC", 1)[-1]
        complaints = [line for line in after.splitlines() if re.match(r"(Warning|Error)", line)]
        report(f"handoff sdc {mode}", "HANDOFF READ" in output and not complaints and not outside
               and first == f"# Written by make {target}",
               f"read with the views alone, {len(complaints)} warnings"
               + (f" ({complaints[0][:120]})" if complaints else "")
               + (f", refers outside the views: {outside[:2]}" if outside else "")
               + ("" if first == f"# Written by make {target}" else ", no first line naming its make target"))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("kit", choices=sorted(KITS))
    parser.add_argument("views", help="folder that make views-KIT wrote")
    parser.add_argument("final", help="the final database")
    parser.add_argument("--only", default="lef,timing,handoff", help="some of lef, timing and handoff")
    parser.add_argument("--target", help="make target named on the views' first lines (default views-KIT)")
    options = parser.parse_args()
    target = options.target or f"views-{options.kit}"
    only = options.only.split(",")
    work = tempfile.mkdtemp(prefix="views_")

    def layout():
        facts = read_facts(options.final)
        facts["wire_layers"] = wire_layers(options.final)
        check_lef(options.kit, options.views, facts)

    def timing():
        corner = KITS[options.kit]["corners"][0]
        flat = port_timing(options.kit, options.views, corner, work)
        check_liberty(options.kit, options.views, flat, target)
        check_port_timing(options.kit, flat, port_timing(options.kit, options.views, corner, work, model=True))

    print(f"work folder {work}")
    steps = {"lef": layout, "timing": timing, "handoff": lambda: check_handoff(options.kit, options.views, work, target)}
    unknown = sorted(set(only) - set(steps))
    if unknown:
        parser.error(f"unknown steps {unknown}")
    run_checks("views", *(steps[name] for name in only))


def wire_layers(database):
    """Layers of the routed and supply wires, from the DEF that the flow writes beside the final database."""
    path = os.path.splitext(database)[0] + ".def"
    layers = set()
    with open(path) as definition:
        for line in definition:
            for match in re.finditer(r"\b(?:ROUTED|FIXED|NEW)\s+(\w+)", line):
                layers.add(match.group(1))
    if not layers:
        raise ValueError(f"no routed wire in {path}")
    return layers


if __name__ == "__main__":
    main()
