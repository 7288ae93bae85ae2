#!/usr/bin/env python3
"""Tile floorplan and scan check"""

import argparse
import json
import os
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import spare_cells  # noqa: E402

PLACED_UTILIZATION_LIMIT = 0.70
OUTPUT_PINS = {"Y", "GCLK", "QN", "Q", "CON", "SN"}
CLOCK_INPUTS = ("CLK", "A")


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    text = open(path).read()
    design = {"components": {}, "status": {}, "pins": {}, "nets": {}, "rows": [], "special_layers": set()}
    design["dbu"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    box = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(value) for value in box.groups())
    # A row of one site in height gives no step in y, so take its height
    # from the pitch of the rows
    found = [tuple(int(value) for value in row.groups()) for row in re.finditer(
        r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)]
    heights = sorted({row[1] for row in found})
    pitch = min(upper - lower for lower, upper in zip(heights, heights[1:])) if len(heights) > 1 else 0
    for x, y, count_x, count_y, step_x, step_y in found:
        design["rows"].append((x, y, x + count_x * step_x, y + count_y * (step_y if step_y else pitch)))

    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*\+\s+(PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            design["components"][name] = (master, int(x), int(y), orient)
            design["status"][name] = status
        elif re.search(r"-\s+\S+\s+\S+", entry):
            name = entry.split()[1]
            design["components"][name] = (entry.split()[2], None, None, None)

    section = text[text.index("\nPINS"):text.index("END PINS")]
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", entry)
        if not match:
            continue
        name = match.group(1)
        layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        use = re.search(r"\+\s+USE\s+(\S+)", entry)
        design["pins"][name] = {
            "net": match.group(2),
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(1)) if place else None,
            "y": int(place.group(2)) if place else None,
            "use": use.group(1) if use else "SIGNAL",
        }

    section = text[text.index("\nSPECIALNETS"):text.index("END SPECIALNETS")]
    design["special_layers"] = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)\s", section))

    section = text[text.index("\nNETS"):text.index("END NETS")]
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)", entry)
        if not match:
            continue
        terms = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry)
        design["nets"][match.group(1)] = terms
    return design


class Check:
    def __init__(self):
        self.failures = 0

    def expect(self, condition, message):
        print(("ok    " if condition else "FAIL  ") + message)
        if not condition:
            self.failures += 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--record", required=True)
    parser.add_argument("--lef", action="append", default=[])
    args = parser.parse_args()
    check = Check()

    print(f"check_floorplan: reading {args.settings}, {args.record} and {args.def_file}")
    settings = spare_cells.read_settings(args.settings)
    record = json.load(open(args.record))
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    lefs = args.lef + [os.path.join(platform, name) for name in
                       ("asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef")]
    sizes = read_sizes(lefs)
    pins = spare_cells.read_pins(lefs)
    design = read_def(args.def_file)
    try:
        plan = spare_cells.read_plan(settings, args.settings)
    except spare_cells.PlanError as error:
        check.expect(False, f"spare plan: {error}")
        plan = None
    dbu = design["dbu"]
    die_lx, die_ly, die_ux, die_uy = design["die"]

    # Flow settings
    print("check_floorplan: settings")
    check.expect(float(settings["utilization"]) == 0.54, f"utilization target {settings['utilization']} is 0.54")
    check.expect(abs(float(settings["aspect"]) - 1.2) < 1e-9, f"aspect target {settings['aspect']} is 1.2")
    for key in ("signal_layers", "clock_layers"):
        low, high = settings[key].split("-")
        check.expect(low >= "M1" and high == "M6", f"{key} {settings[key]} lie within M1 to M6 and reach M6")
    check.expect(settings["link_layers"].split() == ["M4", "M6"], f"link pins on {settings['link_layers']}")
    check.expect(settings["spine_layer"] == "M5", f"spine-facing pins on {settings['spine_layer']}")
    check.expect(settings["scan_core_chains"] == "4" and settings["scan_ring_chain"] == "4",
                 f"{settings['scan_core_chains']} core chains and the ring chain as chain {settings['scan_ring_chain']}")
    check.expect(max(int(layer[1:]) for layer in design["special_layers"]) <= 6,
                 f"supply grid on {sorted(design['special_layers'])}, none above M6")

    # Core size and utilization
    print("check_floorplan: core and utilization")
    core_lx = min(row[0] for row in design["rows"])
    core_ly = min(row[1] for row in design["rows"])
    core_ux = max(row[2] for row in design["rows"])
    core_uy = max(row[3] for row in design["rows"])
    core_width = (core_ux - core_lx) / dbu
    core_height = (core_uy - core_ly) / dbu
    core_area = core_width * core_height
    aspect = core_width / core_height
    check.expect(abs(aspect - 1.2) < 0.02, f"core {core_width:.2f} x {core_height:.2f} um, aspect {aspect:.3f}")
    basis = record["cell_area_um2"] / (core_area - record["monitor_area_um2"])
    check.expect(abs(basis - 0.54) < 0.01,
                 f"synthesized cells {record['cell_area_um2']:.1f} um2 fill {basis:.2%} of the core beside the keep-out")
    # The limit holds with the spares, which take their sites like any cell
    placed = 0.0
    spare_area = 0.0
    for name, (master, *_) in design["components"].items():
        if master not in sizes:
            check.expect(False, f"no size for cell {master}")
            continue
        placed += sizes[master][0] * sizes[master][1]
        if spare_cells.is_spare(name):
            spare_area += sizes[master][0] * sizes[master][1]
    check.expect(placed / core_area <= PLACED_UTILIZATION_LIMIT,
                 f"placed cells, taps and monitor fill {placed / core_area:.1%} of the core with the spares and "
                 f"their tie cells ({spare_area:.1f} um2), {(placed - spare_area) / core_area:.1%} without them "
                 f"(at most {PLACED_UTILIZATION_LIMIT:.0%} with them)")
    unplaced = [name for name, entry in design["components"].items() if entry[1] is None]
    check.expect(not unplaced, f"{len(unplaced)} cells unplaced")

    # Monitor keep-out
    print("check_floorplan: monitor keep-out")
    monitor = design["components"].get(settings["monitor_instance"])
    check.expect(monitor is not None and monitor[0] == "tile_monitor", f"{settings['monitor_instance']} is a tile_monitor")
    width, height = sizes["tile_monitor"]
    check.expect(width == 12 and height == 12, f"monitor {width} x {height} um")
    _, monitor_x, monitor_y, orient = monitor
    monitor_box = (monitor_x, monitor_y, monitor_x + int(width * dbu), monitor_y + int(height * dbu))
    check.expect(orient == "N", f"monitor orientation {orient} (R0, pins north)")
    check.expect(abs(monitor_box[2] - core_ux) <= 0.1 * dbu and monitor_box[1] == core_ly,
                 f"monitor at ({monitor_x / dbu:.3f}, {monitor_y / dbu:.3f}) in the south-east corner of the core")
    intruders = []
    for name, (master, x, y, _) in design["components"].items():
        if name == settings["monitor_instance"] or x is None:
            continue
        cell_width, cell_height = sizes.get(master, (0, 0))
        if x < monitor_box[2] and x + cell_width * dbu > monitor_box[0] and \
                y < monitor_box[3] and y + cell_height * dbu > monitor_box[1]:
            intruders.append(name)
    spare_intruders = [name for name in intruders if spare_cells.is_spare(name)]
    check.expect(not intruders, f"{len(intruders)} cells in the keep-out, {len(spare_intruders)} of them spare or "
                                f"tie cells {intruders[:3]}")
    rows = [row for row in design["rows"] if row[0] < monitor_box[2] and row[2] > monitor_box[0]
            and row[1] < monitor_box[3] and row[3] > monitor_box[1]]
    check.expect(not rows, f"{len(rows)} rows in the keep-out")

    # Pin sides and layers
    print("check_floorplan: pins")
    edge = 0.5 * dbu
    wrong = []
    heights = {}
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["x"] is None:
            wrong.append(f"{name} unplaced")
            continue
        link = re.match(r"(west|east)_([a-z]+)_(in|out)(\\?\[(\d+)\\?\])?$", name)
        if link:
            side, signal, direction, _, bit = link.groups()
            at_edge = abs(pin["x"] - (die_lx if side == "west" else die_ux)) <= edge
            if not at_edge or pin["layer"] not in ("M4", "M6") or pin["y"] <= monitor_box[3]:
                wrong.append(f"{name} on {pin['layer']} at ({pin['x'] / dbu}, {pin['y'] / dbu})")
            westward = (side == "west") == (direction == "out")
            heights.setdefault((signal, westward, bit), {})[side] = pin["y"]
        elif abs(pin["y"] - die_ly) > edge or pin["layer"] != "M5" or pin["x"] >= monitor_box[0]:
            wrong.append(f"{name} on {pin['layer']} at ({pin['x'] / dbu}, {pin['y'] / dbu})")
    check.expect(not wrong, f"{len(wrong)} pins off their edge or layer {wrong[:3]}")
    unmatched = [key for key, sides in heights.items() if len(sides) != 2 or sides["west"] != sides["east"]]
    check.expect(not unmatched, f"{len(heights) - len(unmatched)} of {len(heights)} link pins at one height on both edges")

    # Spare cells
    print("check_floorplan: spare cells")
    spares = {"names": set(), "flops": 0}
    if plan:
        components = {name: (*entry, design["status"].get(name)) for name, entry in design["components"].items()}
        nets = {net: [term for term in terms if term[0] == "PIN" or term[0] in design["components"]]
                for net, terms in design["nets"].items()}
        uses = {net: "SIGNAL" for net in nets}
        spares = spare_cells.check_level(check, "tile", components, nets, uses, pins, sizes, plan,
                                         [("the monitor's keep-out", monitor_box)], "the monitor's keep-out", dbu)

    # Scan chains
    print("check_floorplan: scan chains")
    loads = {}
    driver = {}
    pin_net = {}
    for net, terms in design["nets"].items():
        for inst, pin in terms:
            if inst == "PIN":
                pin_net.setdefault(pin, net)
                driver.setdefault(net, ("PIN", pin))
            elif pin in OUTPUT_PINS:
                driver[net] = (inst, pin)
            else:
                loads.setdefault(net, []).append((inst, pin))
        for inst, pin in terms:
            if inst != "PIN":
                pin_net[(inst, pin)] = net
    plain = [name for name, entry in design["components"].items() if entry[0].startswith("DFF")]
    check.expect(not plain, f"{len(plain)} flops without scan")
    scan_flops = {name for name, entry in design["components"].items() if entry[0].startswith("SDFH")}

    def clock_of(inst):
        net = pin_net.get((inst, "CLK"))
        for _ in range(64):
            source = driver.get(net)
            if source is None:
                return None
            if source[0] == "PIN":
                return source[1]
            for pin in CLOCK_INPUTS:
                if (source[0], pin) in pin_net:
                    net = pin_net[(source[0], pin)]
                    break
            else:
                return None
        return None

    # Nets that a net reaches through the given cells, itself included
    def reached_through(net, cells):
        reached = []
        nets = [net]
        while nets:
            current = nets.pop()
            reached.append(current)
            for inst, pin in loads.get(current, []):
                if design["components"][inst][0].startswith(cells):
                    nets.append(pin_net.get((inst, "Y")))
        return reached

    # Loads of a net, looking through the buffers and inverters that repair put in
    def behind_buffers(net):
        return [load for current in reached_through(net, ("BUF", "HB", "INV", "CKINV")) for load in loads.get(current, [])]

    chained = set()
    port_pattern = re.compile(r"scan_in\\?\[(\d+)\\?\]$")
    chains = sorted(int(port_pattern.match(name).group(1)) for name in design["pins"] if port_pattern.match(name))
    check.expect(chains == [0, 1, 2, 3, 4], f"scan inputs {chains}")
    for chain in chains:
        port_in = next(name for name in design["pins"] if port_pattern.match(name)
                       and int(port_pattern.match(name).group(1)) == chain)
        port_out = port_in.replace("scan_in", "scan_out")
        net = design["pins"][port_in]["net"]
        flops = []
        while True:
            following = [inst for inst, pin in behind_buffers(net) if pin == "SI"]
            if len(following) != 1 or following[0] in chained:
                break
            flops.append(following[0])
            chained.add(following[0])
            net = pin_net.get((following[0], "QN"))
        out_net = design["pins"][port_out]["net"]
        ends = out_net in reached_through(net, ("BUF", "HB", "INV", "CKINV"))
        clocks = {clock_of(flop) for flop in flops}
        expected = "ring_clk" if chain == int(settings["scan_ring_chain"]) else "core_clk"
        last = flops[-1] if flops else ""
        check.expect(bool(flops) and ends, f"chain {chain}: {len(flops)} flops from {port_in} to {port_out}")
        check.expect(clocks == {expected}, f"chain {chain}: one clock, {sorted(clocks, key=str)}")
        check.expect(not re.search(r"sync\.sample", last), f"chain {chain}: ends on {last}, no synchronizer first stage")
    # Spare flops stand on no chain until a change uses them, so they are
    # left out of the count and must be found on none
    spare_flops = {name for name in scan_flops if name in spares["names"]}
    loose = scan_flops - spare_flops - chained
    check.expect(not loose, f"{len(scan_flops) - len(spare_flops) - len(loose)} of "
                            f"{len(scan_flops) - len(spare_flops)} scan flops in a chain, the "
                            f"{len(spare_flops)} spare flops left out")
    chained_spares = sorted(spare_flops & chained)
    check.expect(not chained_spares, f"{len(chained_spares)} spare flops on a scan chain {chained_spares[:3]}")

    print(f"check_floorplan: {'PASS' if check.failures == 0 else 'FAIL'} ({check.failures} failed)")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
