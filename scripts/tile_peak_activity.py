#!/usr/bin/env python3
"""Tile activity at the requirements' peak"""

import argparse
import gzip
import re
import sys
from pathlib import Path

PROBE = re.compile(r"^PROBE tile (\d+) iteration (\d+) start_ns (\d+) cycles (\d+) step (\d+) defects (\d+) "
                   r"growing (\d+) dual \d+ vertex \d+ of \d+ edge \d+ of \d+$")
FIGURE = re.compile(r"^FIGURE (peak_start_ns|peak_end_ns) (\d+)$")
ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*;\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")

# State registers of the elements, as the probe defines an element change.
# The flip bit is left out because a flip is written one edge per cycle by a
# trace or a command, never by a dual-update iteration.
VERTEX_STATE = re.compile(r"^g_vertex\[\d+\]\.u_vertex\.(defect|grown|grown_saturated|speed|node|owner|pedge)"
                          r"(\[\d+\])?\$")
EDGE_STATE = re.compile(r"^g_edge\[\d+\]\.u_edge\.(limit|selected|absorb_u|absorb_v)(\[\d+\])?\$")
STATE_GATES = re.compile(r"^(g_vertex\[\d+\]\.u_vertex\.u_(dual|pointer)_gate|g_check_gate\[\d+\]\.u_check_gate)"
                         r"\.u_icg$")


class InputError(Exception):
    pass


def read_text(path):
    path = Path(path)
    if not path.is_file():
        raise InputError(f"{path}: missing")
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        return handle.read()


def iteration_cycles(path):
    """Shortest whole iteration of the window in which every defect grows by a nonzero step"""
    window, lengths = {}, []
    iterations = []
    for line in read_text(path).splitlines():
        match = FIGURE.match(line.strip())
        if match:
            window[match.group(1)] = int(match.group(2))
        match = PROBE.match(line.strip())
        if match:
            iterations.append([int(value) for value in match.groups()])
    if len(window) != 2 or not iterations:
        raise InputError(f"{path}: no window figures or no PROBE lines")
    for _, _, start, cycles, step, defects, growing in iterations:
        inside = start >= window["peak_start_ns"] and start + cycles <= window["peak_end_ns"]
        if inside and step > 0 and growing == defects:
            lengths.append(cycles)
    if not lengths:
        raise InputError(f"{path}: no iteration in the window in which every defect grows")
    return min(lengths), len(iterations)


def read_cells(paths):
    """Output pins of each cell, by name without its threshold suffix, and which cells hold state"""
    outputs, sequential = {}, set()
    for path in paths:
        text = read_text(path)
        for block in re.split(r"\n\s*cell\s*\(", text)[1:]:
            name = re.match(r'\s*"?([\w]+)"?\s*\)', block).group(1)
            base = re.sub(r"_ASAP7_75t_\w+$", "", name)
            pins = re.findall(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{[^{}]*?direction\s*:\s*"?(\w+)"?', block)
            outputs[base] = {pin for pin, direction in pins if direction == "output"}
            if re.search(r"\b(ff|latch|statetable|clock_gating_integrated_cell)\s*[(:]", block):
                sequential.add(base)
    if not outputs:
        raise InputError("no cells in the Liberty files")
    return outputs, sequential


def read_netlist(path, outputs):
    """Instances as name -> (cell, {pin: net}), and each net's driver and load pins"""
    text = read_text(path)
    body = re.search(r"\bmodule\s+qdec_tile\s*\([^;]*\);(.*?)\bendmodule\b", text, re.S)
    if not body:
        raise InputError(f"{path}: no module qdec_tile")
    instances, drivers, loads = {}, {}, {}
    for statement in body.group(1).split(";"):
        words = statement.strip()
        if not words or words.split()[0] in ("input", "output", "inout", "wire", "assign"):
            if words.startswith("assign"):
                raise InputError(f"{path}: an assign statement, which this reader does not follow")
            continue
        match = INSTANCE.match(words + ";")
        if not match:
            raise InputError(f"{path}: unparsed statement '{words[:80]}'")
        cell, name = match.group(1), match.group(2).lstrip("\\")
        base = re.sub(r"_ASAP7_75t_\w+$", "", cell)
        pins = {pin: net.lstrip("\\").strip() for pin, net in CONNECTION.findall(match.group(3)) if net}
        instances[name] = (base, pins)
        for pin, net in pins.items():
            if base in outputs and pin in outputs[base]:
                drivers.setdefault(net, []).append(f"{name}.{pin}")
            else:
                loads.setdefault(net, []).append(f"{name}.{pin}")
    return instances, drivers, loads


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--activity", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--probe-log", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        # Read the sign-off annotation, the probe, the cells and the netlist
        measured = {}
        for line in read_text(args.activity).splitlines():
            match = ACTIVITY.match(line)
            if match:
                measured[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
        if "core_clk" not in measured or measured["core_clk"][0] <= 0:
            raise InputError(f"{args.activity}: no core_clk activity")
        period_s = 2.0 / measured["core_clk"][0]
        cycles, count = iteration_cycles(args.probe_log)
        outputs, sequential = read_cells(args.liberty)
        instances, drivers, loads = read_netlist(args.netlist, outputs)
    except InputError as error:
        print(f"tile_peak_activity: FAIL, {error}")
        return 1
    print(f"tile_peak_activity: {len(measured)} annotated pins, {len(instances)} instances, core clock "
          f"{period_s * 1e9:g} ns, shortest growing iteration {cycles} cycles of {count} iteration lines")

    iteration_s = cycles * period_s
    raised = {}

    def raise_pin(pin, density, duty):
        old = measured.get(pin)
        if old is None:
            return
        if density > old[0] and density > raised.get(pin, (0.0, 0.0))[0]:
            raised[pin] = (density, duty)

    def spread(frontier, density, duty):
        """Raise every pin of the nets from the frontier forward through logic, up to the next register"""
        seen = set()
        while frontier:
            net = frontier.pop()
            if net in seen:
                continue
            seen.add(net)
            for pin in drivers.get(net, []) + loads.get(net, []):
                raise_pin(pin, density, duty)
            for pin in loads.get(net, []):
                cell, pins = instances[pin.rsplit(".", 1)[0]]
                if cell not in sequential and cell in outputs:
                    frontier += [pins[out] for out in outputs[cell] if out in pins]

    # Open each state gate once per iteration, along its gated clock net and its tree
    gates = [name for name in instances if STATE_GATES.match(name)]
    spread([instances[name][1]["GCLK"] for name in gates], 2.0 / iteration_s, 0.5 / cycles)
    clock_pins = len(raised)

    # Change every bit of every element's state once per iteration, and the nets of its fan-out as often
    registers = [name for name in instances if VERTEX_STATE.match(name) or EDGE_STATE.match(name)]
    frontier = []
    for name in registers:
        cell, pins = instances[name]
        if cell not in sequential:
            print(f"tile_peak_activity: FAIL, state register {name} is a {cell}, which holds no state")
            return 1
        frontier += [pins[out] for out in outputs[cell] if out in pins]
        if "D" in pins:
            frontier.append(pins["D"])
    spread(frontier, 1.0 / iteration_s, 0.5)
    vertex = sum(bool(VERTEX_STATE.match(name)) for name in registers)
    print(f"tile_peak_activity: {len(gates)} state gates open once in {cycles} cycles on {clock_pins} clock pins; "
          f"{vertex} vertex and {len(registers) - vertex} edge state bits and their fan-out raised to one change "
          f"per iteration on {len(raised) - clock_pins} more pins")
    if len(gates) != 51 or not registers:
        print(f"tile_peak_activity: FAIL, expected 51 state gates (24 dual, 24 pointer, 3 check), found {len(gates)}")
        return 1

    # Write the raised pins in the units of set_power_activity, per ns
    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    with out.open("w") as handle:
        handle.write(f"# Generated by scripts/tile_peak_activity.py: iteration of {cycles} cycles of "
                     f"{period_s * 1e9:g} ns\n")
        handle.write(f"set peak_cycles {cycles}\n")
        for label, values in (("measured_activity", measured), ("peak_activity", raised)):
            handle.write(f"array set {label} {{\n")
            for pin in sorted(values):
                density, duty = values[pin]
                handle.write(f"  {{{pin}}} {{{density * 1e-9:.6g} {duty:.6g}}}\n")
            handle.write("}\n")
    print(f"tile_peak_activity: wrote {out} with {len(raised)} pins")
    return 0


if __name__ == "__main__":
    sys.exit(main())
