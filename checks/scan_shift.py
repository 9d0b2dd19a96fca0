#!/usr/bin/env python3
"""Shift a pattern through every scan chain of a stitched netlist, in Verilator."""

import argparse
import os
import random
import re
import subprocess
import tempfile

import cell_models
import liberty
from common import ROOT, report, run_checks

BENCH = os.path.join(ROOT, "checks", "scan_shift_tb.sv")
CHAINS = 8
SHIFT_PERIOD_NS = {"ihp": 40.0, "asap7": 10.0}

# Chain tracing
class Tracer:
    def __init__(self, netlist, cells, states):
        self.netlist = netlist
        self.cells = cells
        self.states = states
        self.loads = {}
        self.port_loads = {}
        for name, (master, pins) in netlist.instances.items():
            for pin, wire in pins.items():
                if cells[master].pins.get(pin) == "input":
                    self.loads.setdefault(wire, []).append((name, pin))
        for port, direction in netlist.ports.items():
            if direction == "output":
                self.port_loads.setdefault(netlist.aliases.get(port, port), []).append(port)

    def kind(self, instance):
        return liberty.kind(self.cells[self.netlist.instances[instance][0]])

    def shift_input(self, instance):
        master, _ = self.netlist.instances[instance]
        return liberty.shift_input(self.cells.get(master))

    def stage_inversion(self, instance, output):
        """1 if the output pin shows the inverse of a bit that the stage took in shift mode."""
        master, _ = self.netlist.instances[instance]
        cell = self.cells[master]
        state, inverse = self.states[master]
        if cell.storage == "ff":
            enable, scan_input, data = liberty.scan_pins(cell)
            value = liberty.evaluate(cell.storage_attributes["next_state"], {enable: 1, scan_input: 1, data: 0})
        else:
            value = liberty.evaluate(cell.storage_attributes["data_in"], {self.shift_input(instance): 1})
        shown = liberty.evaluate(cell.functions[output], {state: value, inverse: 1 - value})
        return 1 - shown

    def forward(self, wire, inversion):
        """Ends reached from a net through buffers and inverters, with the inversion on the way."""
        ends = []
        stack = [(wire, inversion)]
        seen = set()
        while stack:
            wire, inversion = stack.pop()
            if wire in seen:
                continue
            seen.add(wire)
            ends += [("port", port, inversion) for port in self.port_loads.get(wire, []) if port.startswith("scan_out[")]
            for instance, pin in self.loads.get(wire, []):
                kind = self.kind(instance)
                if kind in ("buffer", "inverter"):
                    master, pins = self.netlist.instances[instance]
                    output = self.cells[master].outputs()[0]
                    if pins.get(output):
                        stack.append((pins[output], inversion ^ (kind == "inverter")))
                elif self.shift_input(instance) == pin:
                    ends.append(("cell", instance, inversion))
        return ends

    def trace(self, index):
        """(flops, inversion, inverting stages, problem) of the chain from scan_in[index] to scan_out[index]."""
        port = f"scan_in[{index}]"
        if self.netlist.ports.get(port) != "input":
            return [], 0, 0, f"no input port {port}"
        starts = [(port, 0, 0)]
        chain = []
        visited = set()
        inverting = 0
        last = port
        while True:
            ends = [end + (stage,) for wire, inversion, stage in starts for end in self.forward(wire, inversion)]
            if not ends:
                return chain, 0, inverting, f"breaks after {clean(last)}"
            if len(ends) > 1:
                return chain, 0, inverting, f"forks after {clean(last)} into {', '.join(clean(e[1]) for e in ends[:3])}"
            kind, name, inversion, stage = ends[0]
            inverting += stage
            if kind == "port":
                if name != f"scan_out[{index}]":
                    return chain, 0, inverting, f"ends on {name}"
                return chain, inversion, inverting, None
            if name in visited:
                return chain, 0, inverting, f"loops back to {clean(name)}"
            visited.add(name)
            if self.kind(name) == "flop":
                chain.append(name)
            master, pins = self.netlist.instances[name]
            starts = []
            for output in self.cells[master].outputs():
                if pins.get(output):
                    stage = self.stage_inversion(name, output)
                    starts.append((pins[output], inversion ^ stage, stage))
            last = name


def clean(name):
    return name.lstrip("\\")


# Patterns
def patterns(longest):
    """Eight bit streams: zeros, a walking one, ones, a walking zero, alternating and random bits."""
    segment = longest + 16
    streams = []
    for index in range(CHAINS):
        generator = random.Random(index)
        bits = [0] * segment
        bits += [1] + [0] * (segment - 1)
        bits += [1] * segment
        bits += [0] + [1] * (segment - 1)
        bits += [n % 2 for n in range(segment)]
        bits += [generator.randint(0, 1) for _ in range(segment)]
        bits += [0] * segment
        streams.append(bits)
    return streams, segment


# Simulation
def simulate(kit, netlist_path, netlist, folder, cycles, streams, threads):
    models = os.path.join(folder, "cells.v")
    cell_models.write(kit, netlist.masters(), models, netlist.empty_masters())
    pattern_path = os.path.join(folder, "patterns.hex")
    with open(pattern_path, "w") as output:
        for n in range(cycles):
            output.write(f"{sum(streams[k][n] << k for k in range(CHAINS)):02x}\n")

    build = os.path.join(folder, "obj")
    command = ["verilator", "--binary", "--timing", "-j", str(threads), "--top-module", "scan_shift_tb",
               "--Mdir", build, "-o", "scan_shift", "--x-assign", "unique", "--x-initial", "unique",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-TIMESCALEMOD",
               models, netlist_path, BENCH]
    compiled = subprocess.run(command, capture_output=True, text=True)
    if compiled.returncode != 0:
        errors = [line for line in (compiled.stdout + compiled.stderr).splitlines() if "Error" in line]
        raise RuntimeError(f"verilator failed: {'; '.join(errors[:3]) or compiled.stderr[-300:]}")

    run = subprocess.run([os.path.join(build, "scan_shift"), f"+patterns={pattern_path}", f"+cycles={cycles}",
                          f"+period_ns={SHIFT_PERIOD_NS[kit]}", "+verilator+rand+reset+2", "+verilator+seed+7"],
                         capture_output=True, text=True)
    shifts = re.findall(r"^SHIFT (\d+) ([01xXzZ]{8})$", run.stdout, re.M)
    if run.returncode != 0 or len(shifts) != cycles:
        raise RuntimeError(f"simulation gave {len(shifts)} of {cycles} shifts: {run.stderr.strip()[-300:]}")
    return [[word[CHAINS - 1 - k] for _, word in shifts] for k in range(CHAINS)]


def judge(index, flops, inversion, inverting, problem, stream, seen, segment):
    length = len(flops)
    polarity = f"{'inverted' if inversion else 'true'} after {inverting} inverting stages"

    # The walking one enters at the start of the second segment, after a segment of zeros
    arrival = next((n for n in range(segment, len(seen)) if seen[n] != seen[segment - 1]), None)
    if arrival is None:
        out = f"the walking one never reached scan_out[{index}] in {len(seen) - segment} shifts"
    else:
        out = f"the walking one reached scan_out[{index}] after {arrival - segment + 1} shifts"
    if problem:
        report(f"chain {index}", False, f"{problem}; {out}")
        return
    if arrival is None or arrival - segment + 1 != length:
        report(f"chain {index}", False, f"{out}, traced length {length}")
        return

    # Every bit in order once the chain has filled
    wrong = [n for n in range(length - 1, len(seen)) if seen[n] != str(stream[n - length + 1] ^ inversion)]
    compared = len(seen) - length + 1
    if wrong:
        first = wrong[0]
        report(f"chain {index}", False, f"{len(wrong)} of {compared} bits wrong, first at shift {first} "
               f"(bit {first - length + 1} in, {seen[first]} out)")
        return
    ends = f"{clean(flops[0])} to {clean(flops[-1])}" if flops else "no flop"
    report(f"chain {index}", True, f"{length} flops, {compared} bits out intact and in order, {polarity} "
           f"({ends})")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kit", choices=sorted(SHIFT_PERIOD_NS))
    parser.add_argument("netlist", help="Verilog written from the stitched database")
    parser.add_argument("--work", help="folder for the build, kept afterwards")
    parser.add_argument("--threads", type=int, default=4)
    options = parser.parse_args()

    netlist = cell_models.Netlist(options.netlist)
    cells = liberty.read(options.kit)
    unknown = sorted(netlist.masters() - set(cells) - netlist.empty_masters())
    if unknown:
        raise ValueError(f"cells without Liberty: {', '.join(unknown[:5])}")
    tracer = Tracer(netlist, cells, cell_models.state_names(options.kit))
    traced = [tracer.trace(index) for index in range(CHAINS)]
    extra = [p for p in netlist.ports if re.match(r"scan_in\[(\d+)\]$", p) and int(p[8:-1]) >= CHAINS]
    if extra:
        report("chain count", False, f"ports beyond {CHAINS} chains: {', '.join(extra)}")

    # Segments outlast the longest chain, traced or not
    stages = sum(1 for name in netlist.instances if tracer.shift_input(name))
    longest = max([len(trace[0]) for trace in traced] + [stages // CHAINS + 1])
    streams, segment = patterns(longest)
    cycles = len(streams[0])
    if options.work:
        os.makedirs(options.work, exist_ok=True)
        seen = simulate(options.kit, options.netlist, netlist, options.work, cycles, streams, options.threads)
    else:
        with tempfile.TemporaryDirectory() as folder:
            seen = simulate(options.kit, options.netlist, netlist, folder, cycles, streams, options.threads)

    for index, trace in enumerate(traced):
        judge(index, *trace, streams[index], seen[index], segment)


if __name__ == "__main__":
    run_checks("run", main)
