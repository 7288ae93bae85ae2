#!/usr/bin/env python3
"""Cells added in layout"""

import argparse
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import spare_cells  # noqa: E402

OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_(L|SL|R)$")
STANDARD = re.compile(r"^\w+_ASAP7_75t_(L|SL|R)$")
PASSING = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_(L|SL|R)$")
INVERTING = re.compile(r"^(CK)?INV\w*_ASAP7_75t_(L|SL|R)$")
SCAN_FLOP = re.compile(r"^SDF\w*_ASAP7_75t_(L|SL|R)$")
STATEMENT = re.compile(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^\s()]+)?\s*\)")


class NetlistError(Exception):
    pass


def read_netlist(path, module):
    text = Path(path).read_text()
    start = re.search(rf"^module\s+{re.escape(module)}\b", text, re.M)
    if not start:
        raise NetlistError(f"{path}: no module {module}")
    end = text.find("endmodule", start.end())
    if end < 0:
        raise NetlistError(f"{path}: module {module} has no end")
    body = re.sub(r"//[^\n]*", "", text[start.end():end])
    statements = body.split(";")[1:]
    instances = {}
    unparsed = []
    for statement in statements:
        statement = statement.strip()
        if not statement or statement.split()[0] in ("input", "output", "inout", "wire", "assign", "supply0",
                                                      "supply1"):
            continue
        match = STATEMENT.match(statement)
        if not match:
            unparsed.append(statement[:80])
            continue
        cell, name, pins = match.groups()
        instances[name.lstrip("\\")] = (cell, {pin: net.lstrip("\\") for pin, net in CONNECTION.findall(pins) if net})
    if unparsed:
        raise NetlistError(f"{path}: {len(unparsed)} statements unparsed, first {unparsed[0]!r}")
    if not instances:
        raise NetlistError(f"{path}: no instances in {module}")
    return instances


def count_synthesized(path, module, macros):
    instances = read_netlist(path, module)
    return sum(1 for cell, _ in instances.values() if STANDARD.match(cell) and cell not in macros)


def drivers_of(instances):
    drivers = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = (name, pin)
    return drivers


def loads_of(instances):
    loads = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS:
                loads.setdefault(net, []).append((name, pin))
    return loads


def census(instances, synthesized, macros):
    drivers = drivers_of(instances)
    loads = loads_of(instances)

    # Spare cells and their tie cells count apart from the placed cells,
    # whose targets leave them out
    figures = {"physical": 0, "macros": 0, "placed": 0, "spare": 0, "spare_tie": 0}
    for name, (cell, _) in instances.items():
        if PHYSICAL.match(cell):
            figures["physical"] += 1
        elif STANDARD.match(cell) and spare_cells.is_spare(name):
            figures["spare_tie" if spare_cells.kind(name)[0] == "tie" else "spare"] += 1
        elif STANDARD.match(cell):
            figures["placed"] += 1
        elif cell in macros:
            figures["macros"] += 1
        else:
            raise NetlistError(f"unknown cell {cell}")
    figures["placed_with_spares"] = figures["placed"] + figures["spare"] + figures["spare_tie"]

    def standard(name):
        cell = instances[name][0]
        return STANDARD.match(cell) and not PHYSICAL.match(cell)

    hold = {name for name in instances if name.startswith("hold") and standard(name)}
    port = {name for name in instances if re.match(r"^(input|output)\d+$", name) and standard(name)}
    clock = {name for name in instances if re.match(r"^(clkbuf_|clock_leaf_|clock_delay|u_tile\d+_clock_delay)", name)
             and standard(name)}

    # Trace the scan enable tree from its port through buffers and inverters
    scan = {name for name in instances if name.startswith("scan_out_inverter_") and standard(name)}
    frontier = ["scan_en"]
    seen = set()
    while frontier:
        net = frontier.pop()
        for name, pin in loads.get(net, []):
            cell = instances[name][0]
            if name in seen or not (PASSING.match(cell) or INVERTING.match(cell)) or name in port:
                continue
            seen.add(name)
            scan.add(name)
            frontier.append(instances[name][1].get("Y", ""))
    frontier = [instances[name][1].get("Y", "") for name in port if instances[name][1].get("A") == "scan_en"]
    while frontier:
        net = frontier.pop()
        for name, pin in loads.get(net, []):
            cell = instances[name][0]
            if name in seen or not (PASSING.match(cell) or INVERTING.match(cell)):
                continue
            seen.add(name)
            scan.add(name)
            frontier.append(instances[name][1].get("Y", ""))

    # Trace every scan input back through buffers to the flop or port
    # behind it. Spare flops take their scan input from a tie cell.
    scan_link = set()
    scan_in = set()
    links = 0
    for name, (cell, pins) in instances.items():
        if not SCAN_FLOP.match(cell) or "SI" not in pins or spare_cells.is_spare(name):
            continue
        net = pins["SI"]
        path = []
        while net in drivers:
            driver, pin = drivers[net]
            driver_cell = instances[driver][0]
            if SCAN_FLOP.match(driver_cell) and pin in ("QN", "Q"):
                links += 1
                scan_link.update(name for name in path if name in hold)
                break
            if not (PASSING.match(driver_cell) or INVERTING.match(driver_cell)):
                raise NetlistError(f"scan input of {name} is driven by {driver} ({driver_cell})")
            path.append(driver)
            net = instances[driver][1].get("A", "")
        else:
            scan_in.update(name for name in path if name in hold)

    figures.update({
        "hold": len(hold),
        "hold_scan_link": len(scan_link),
        "hold_scan_input": len(scan_in),
        "hold_data": len(hold) - len(scan_link) - len(scan_in),
        "scan_links": links,
        "port": len(port),
        "clock_tree": len(clock),
        "scan": len(scan - hold - port - clock),
    })
    if synthesized is not None:
        figures["synthesized"] = synthesized
        figures["repair"] = (figures["placed"] - synthesized - figures["scan"] - figures["hold"] - figures["port"]
                             - figures["clock_tree"])
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--module", required=True)
    parser.add_argument("--synth")
    parser.add_argument("--macro", action="append", default=[])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    macros = set(args.macro)
    try:
        print(f"cell_census: reading {args.netlist}")
        instances = read_netlist(args.netlist, args.module)
        synthesized = None
        if args.synth:
            print(f"cell_census: reading {args.synth}")
            synthesized = count_synthesized(args.synth, args.module, macros)
        figures = census(instances, synthesized, macros)
    except (OSError, NetlistError) as error:
        print(f"cell_census: FAIL {error}")
        return 1
    for name, value in figures.items():
        print(f"cell_census: {args.module} {name} {value}")
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(json.dumps(figures, indent=1) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
