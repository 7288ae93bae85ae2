#!/usr/bin/env python3
"""Layout targets outside sign-off"""

import argparse
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import cell_census  # noqa: E402
import ir_map  # noqa: E402
import spare_cells  # noqa: E402

SLVT_SHARE_LIMIT = 0.35
UTILIZATION_TARGET = 0.54
UTILIZATION_TOLERANCE = 0.01
ASPECT_TARGET = 1.2
ASPECT_TOLERANCE = 0.02
CHANNEL_LIMIT_UM = 10.0
PORT_SKEW_LIMIT_PS = 15.0
FLAT_HOLD_MARGIN_PS = 3.0
FLAT_SETUP_MARGIN_PS = 20.0
FLAT_SESSIONS = (("func", "slow"), ("func", "fast"), ("shift", "slow"), ("shift", "fast"))
PLANNED_CELLS = 214000
TILE_PLACED_LIMIT = 37500
TILE_SCAN_LINK_HOLD_LIMIT = 600
TILE_REPAIR_LIMIT = 1200
TOP_PLACED_LIMIT = 23000
TILE_POWER_LIMIT_MW = 6.4
TILE_MACROS = ("tile_monitor",)
TOP_MACROS = ("qdec_tile", "fakeram_256x64", "fakeram7_128x64", "fakeram_256x128")
TILES = 8

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_(L|SL|R)$")
STANDARD = re.compile(r"^\w+_ASAP7_75t_(L|SL|R)$")
MACROS = re.compile(r"^(qdec_tile|tile_monitor|fakeram\w*)$")
COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)(?:\s+\+\s+SOURCE\s+\S+)?\s+\+\s+(PLACED|FIXED|FIRM|COVER)\s+"
                       r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(N|S|E|W|FN|FS|FE|FW)(?:\s+\+\s+HALO[\s\d-]+)?\s*;$")
ROW = re.compile(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)\s*;$")


class Report:
    def __init__(self, pending=()):
        self.lines = []
        self.failures = 0
        self.pending = set(pending)

    def note(self, text):
        self.lines.append(f"      {text}")
        print(f"check_targets: {text}")

    def expect_listed(self, condition, key, text):
        """A target of the release that may stand as a listed miss"""
        listed = key in self.pending
        if condition and listed:
            self.expect(False, f"{text}; met, but still listed as {key} in the pending list")
        elif condition:
            self.expect(True, text)
        elif listed:
            line = f"MISS  {text}; listed as {key} in the pending list"
            self.lines.append(line)
            print(line)
        else:
            self.expect(False, f"{text}; not listed in the pending list")

    def expect(self, condition, text):
        self.lines.append(("ok    " if condition else "FAIL  ") + text)
        print(("ok    " if condition else "FAIL  ") + text)
        if not condition:
            self.failures += 1


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path, report):
    """Placed components and rows of a DEF; every component line must parse"""
    design = {"components": [], "status": {}, "rows": [], "dbu": None, "unparsed": []}
    section = False
    for line in Path(path).read_text().splitlines():
        text = line.strip()
        units = re.match(r"^UNITS DISTANCE MICRONS (\d+) ;$", text)
        if units:
            design["dbu"] = int(units.group(1))
        row = ROW.match(text)
        if row:
            x, y, count_x, count_y, step_x, step_y = (int(value) for value in row.groups())
            design["rows"].append((x, y, x + count_x * max(step_x, 1), y))
        elif text.startswith("ROW "):
            design["unparsed"].append(text)
        if text.startswith("COMPONENTS "):
            section = True
            continue
        if text == "END COMPONENTS":
            section = False
            continue
        if section:
            match = COMPONENT.match(text)
            if match:
                name, master, status, x, y, orient = match.groups()
                design["components"].append((name, master, int(x), int(y), orient))
                design["status"][name] = status
            else:
                design["unparsed"].append(text)
    report.expect(design["dbu"] is not None and design["components"] and not design["unparsed"],
                  f"{path}: {len(design['components'])} components and {len(design['rows'])} rows read, "
                  f"{len(design['unparsed'])} lines unparsed "
                  f"{design['unparsed'][:2]}")
    return design


def classify(design, report, path):
    counts = {"logic": 0, "slvt": 0, "physical": 0, "macros": {}, "spare_logic": 0, "spare_slvt": 0}
    unknown = set()
    for name, master, *_ in design["components"]:
        if PHYSICAL.match(master):
            counts["physical"] += 1
        elif STANDARD.match(master):
            counts["logic"] += 1
            if master.endswith("_SL"):
                counts["slvt"] += 1
            if spare_cells.is_spare(name):
                counts["spare_logic"] += 1
                counts["spare_slvt"] += master.endswith("_SL")
        elif MACROS.match(master):
            counts["macros"][master] = counts["macros"].get(master, 0) + 1
        else:
            unknown.add(master)
    report.expect(not unknown, f"{path}: every master known, {sorted(unknown)[:4]} not")
    return counts


def row_box(rows):
    ys = sorted({row[1] for row in rows})
    height = min(upper - lower for lower, upper in zip(ys, ys[1:])) if len(ys) > 1 else 0
    return (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[2] for row in rows), max(row[3] for row in rows) + height), height


def read_figures(path):
    figures = {}
    for line in Path(path).read_text().splitlines():
        name, _, value = line.partition(" ")
        figures[name] = value
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--tile-synth", required=True)
    parser.add_argument("--tile-lef", required=True)
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--top-synth", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--record", required=True)
    parser.add_argument("--tile-settings", required=True)
    parser.add_argument("--top-settings", required=True)
    parser.add_argument("--flat", action="append", default=[])
    parser.add_argument("--tile-signoff", required=True)
    parser.add_argument("--top-signoff", required=True)
    parser.add_argument("--pending", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        pending = [line.split()[0] for line in Path(args.pending).read_text().splitlines() if line.strip()]
    except OSError as error:
        report = Report()
        report.expect(False, f"pending list: {error}")
        return finish(report, args.out)
    report = Report(pending)

    inputs = [args.tile_def, args.top_def, args.tile_synth, args.tile_lef, args.record, args.tile_netlist,
              args.top_netlist, args.top_synth, args.tile_settings, args.top_settings] + args.lef + args.flat
    for run in (args.tile_signoff, args.top_signoff):
        inputs += [f"{run}/report.json"] + [f"{run}/ir/{rail}.voltage.csv" for rail in ir_map.RAILS]
    inputs.append(f"{args.top_signoff}/power/instances.tsv")
    missing = [path for path in inputs if not Path(path).exists()]
    report.expect(not missing, f"inputs present, {missing} missing")
    if missing:
        return finish(report, args.out)

    sizes = read_sizes(args.lef + [args.tile_lef])
    tile = read_def(args.tile_def, report)
    top = read_def(args.top_def, report)
    tile_counts = classify(tile, report, args.tile_def)
    top_counts = classify(top, report, args.top_def)
    tiles = [component for component in top["components"] if component[1] == "qdec_tile"]
    report.expect(len(tiles) == TILES, f"{len(tiles)} tile instances at the top")

    # SLVT share of the logic cells, fill, decap and taps aside, held both
    # with and without the spares and their tie cells
    print("check_targets: SLVT share")
    both = {"slvt": 0, "logic": 0, "spare_slvt": 0, "spare_logic": 0}
    for counts, copies in ((tile_counts, len(tiles)), (top_counts, 1)):
        for key in both:
            both[key] += copies * counts[key]
    for level, counts in (("the tile", tile_counts), ("the top's own cells", top_counts), ("both levels", both)):
        slvt, logic = counts["slvt"] - counts["spare_slvt"], counts["logic"] - counts["spare_logic"]
        share = slvt / logic if logic else 1.0
        share_with = counts["slvt"] / counts["logic"] if counts["logic"] else 1.0
        report.expect(max(share, share_with) <= SLVT_SHARE_LIMIT,
                      f"SLVT share of {level} {share:.1%} ({slvt} of {logic}) without the spares and their tie "
                      f"cells, {share_with:.1%} ({counts['slvt']} of {counts['logic']}) with them "
                      f"(at most {SLVT_SHARE_LIMIT:.0%})")

    # Total placed cells against the plan, which states no tolerance
    logic = both["logic"] - both["spare_logic"]
    report.note(f"placed cells {logic} without the spares and their tie cells ({len(tiles)} x "
                f"{tile_counts['logic'] - tile_counts['spare_logic']} in tiles, "
                f"{top_counts['logic'] - top_counts['spare_logic']} at the top), {both['logic']} with them, "
                f"{logic / PLANNED_CELLS:.2f} times the planned {PLANNED_CELLS}; the documents give no tolerance")

    # Spare cells of both levels against their plans
    print("check_targets: spare cells")
    pins = spare_cells.read_pins(args.lef + [args.tile_lef])
    spares = {}
    for level, design, path, settings in (("tile", tile, args.tile_def, args.tile_settings),
                                          ("top", top, args.top_def, args.top_settings)):
        try:
            plan = spare_cells.read_plan(spare_cells.read_settings(settings), settings)
        except spare_cells.PlanError as error:
            report.expect(False, f"{level} spare plan: {error}")
            continue
        blocks = []
        unsized = sorted({master for _, master, *_ in design["components"] if MACROS.match(master)} - set(sizes))
        report.expect(not unsized, f"{level}: sizes of the macros known, {unsized} not")
        for name, master, x, y, orient in design["components"]:
            if MACROS.match(master):
                width, height = sizes.get(master, (0.0, 0.0))
                if orient in ("E", "W", "FE", "FW"):
                    width, height = height, width
                label = "the monitor's keep-out" if master == "tile_monitor" else name
                blocks.append((label, (x, y, x + width * design["dbu"], y + height * design["dbu"])))
        components = {name: (master, x, y, orient, design["status"][name])
                      for name, master, x, y, orient in design["components"]}
        nets, uses = spare_cells.read_def_nets(path)
        where = "the monitor's keep-out" if level == "tile" else "the tiles and SRAMs"
        spares[level] = spare_cells.check_level(report, level, components, nets, uses, pins, sizes, plan, blocks,
                                                where, design["dbu"])

    # Cells added in layout, and the tile's power, against the targets of release 1.1
    print("check_targets: cells added in layout")
    check_census(report, args)

    # Tile utilization and aspect ratio
    print("check_targets: tile floorplan")
    dbu = tile["dbu"]
    (core_lx, core_ly, core_ux, core_uy), _ = row_box(tile["rows"])
    width = (core_ux - core_lx) / dbu
    height = (core_uy - core_ly) / dbu
    aspect = width / height
    report.expect(abs(aspect - ASPECT_TARGET) <= ASPECT_TOLERANCE,
                  f"tile core {width:.2f} x {height:.2f} um, aspect {aspect:.3f} (target {ASPECT_TARGET} "
                  f"within {ASPECT_TOLERANCE})")
    synthesized = {}
    for line in Path(args.tile_synth).read_text().splitlines():
        match = re.match(r"^\s+([A-Za-z]\w*)\s+(\S+)\s*\(", line)
        if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
            synthesized[match.group(1)] = synthesized.get(match.group(1), 0) + 1
    unsized = sorted(master for master in synthesized if master not in sizes)
    report.expect(not unsized, f"synthesized tile netlist: {sum(synthesized.values())} cells, {unsized[:4]} without size")
    monitor_area = sizes["tile_monitor"][0] * sizes["tile_monitor"][1]
    cell_area = sum(count * sizes[master][0] * sizes[master][1] for master, count in synthesized.items()
                    if master in sizes and master != "tile_monitor")
    utilization = cell_area / (width * height - monitor_area)
    spare_area = spares.get("tile", {}).get("area", 0.0)
    report.expect(abs(utilization - UTILIZATION_TARGET) <= UTILIZATION_TOLERANCE,
                  f"tile utilization {utilization:.2%} ({cell_area:.1f} um2 synthesized over the core beside the "
                  f"{monitor_area:.0f} um2 keep-out) without the spares and their tie cells, "
                  f"{(cell_area + spare_area) / (width * height - monitor_area):.2%} with their {spare_area:.1f} um2 "
                  f"(target {UTILIZATION_TARGET:.0%} within {UTILIZATION_TOLERANCE:.0%} without)")
    record = json.loads(Path(args.record).read_text())
    report.note(f"the floorplan stage recorded {record['cell_area_um2']:.1f} um2 of synthesized cells")

    # Channels between the tiles of a row, and between the rows and the spine
    print("check_targets: channels")
    dbu = top["dbu"]
    tile_width, tile_height = sizes["qdec_tile"]
    boxes = {}
    for name, _, x, y, orient in tiles:
        turned = orient in ("E", "W", "FE", "FW")
        w, h = (tile_height, tile_width) if turned else (tile_width, tile_height)
        boxes[name] = (x / dbu, y / dbu, x / dbu + w, y / dbu + h)
    rows = {}
    for name, box in boxes.items():
        rows.setdefault(round(box[1], 3), []).append(name)
    report.expect(len(rows) == 2 and all(len(names) == TILES // 2 for names in rows.values()),
                  f"tiles in {len(rows)} rows of {sorted(len(names) for names in rows.values())}")
    for names in rows.values():
        names.sort(key=lambda name: boxes[name][0])
        for west, east in zip(names, names[1:]):
            gap = boxes[east][0] - boxes[west][2]
            report.expect(0 <= gap <= CHANNEL_LIMIT_UM,
                          f"channel {west} to {east} {gap:.3f} um (at most {CHANNEL_LIMIT_UM:g})")
    if len(rows) == 2:
        lower, upper = (rows[key] for key in sorted(rows))
        lower_top = max(boxes[name][3] for name in lower)
        upper_bottom = min(boxes[name][1] for name in upper)
        spine_rows = [row for row in top["rows"] if lower_top * dbu <= row[1] < upper_bottom * dbu]
        report.expect(bool(spine_rows), f"{len(spine_rows)} row segments in the spine")
        if spine_rows:
            (_, spine_bottom, _, spine_top), _ = row_box(spine_rows)
            report.expect((spine_bottom / dbu - lower_top) <= CHANNEL_LIMIT_UM,
                          f"channel lower row to spine {spine_bottom / dbu - lower_top:.3f} um "
                          f"(at most {CHANNEL_LIMIT_UM:g})")
            report.expect((upper_bottom - spine_top / dbu) <= CHANNEL_LIMIT_UM,
                          f"channel spine to upper row {upper_bottom - spine_top / dbu:.3f} um "
                          f"(at most {CHANNEL_LIMIT_UM:g})")

    # Slack margins, clock skew and insertion from the flat timing runs
    print("check_targets: flat timing margins and clocks")
    sessions = set()
    for path in args.flat:
        figures = read_figures(path)
        mode, corner = figures.get("mode", "?"), figures.get("corner", "?")
        sessions.add((mode, corner))
        report.expect(figures.get("finished") == "1", f"{path}: flat timing figures complete")
        try:
            hold = float(figures["hold_wns"])
            setup = float(figures["setup_wns"])
        except (KeyError, ValueError):
            report.expect(False, f"{path}: setup and hold WNS readable")
            continue
        report.expect_listed(hold >= FLAT_HOLD_MARGIN_PS, "flat_hold_margin",
                             f"{mode} {corner}: flat hold WNS {hold:+.1f} ps (at least {FLAT_HOLD_MARGIN_PS:+g})")
        if corner == "slow":
            report.expect_listed(setup >= FLAT_SETUP_MARGIN_PS, "flat_setup_margin",
                                 f"{mode} {corner}: flat setup WNS {setup:+.1f} ps (at least "
                                 f"{FLAT_SETUP_MARGIN_PS:+g})")
        else:
            report.note(f"{mode} {corner}: flat setup WNS {setup:+.1f} ps, the margin is set at the slow corner")
        skews = {name[len("port_skew_"):]: float(value) for name, value in figures.items()
                 if name.startswith("port_skew_")}
        report.expect(len(skews) == TILES, f"{mode} {corner}: port register skew of {len(skews)} tiles")
        for name, skew in sorted(skews.items()):
            text = f"{mode} {corner}: {name} port registers and spine registers differ by {skew:.1f} ps"
            if corner == "slow":
                report.expect_listed(skew <= PORT_SKEW_LIMIT_PS, "port_register_skew",
                                     f"{text} (at most {PORT_SKEW_LIMIT_PS:g})")
            else:
                report.note(f"{text}, the limit is set at the slow corner")
        for name, value in sorted(figures.items()):
            if name.startswith("port_offset_"):
                report.note(f"{mode} {corner}: {name[len('port_offset_'):]} mean clock arrival at the port "
                            f"registers less that at the spine registers {value} ps")
            if name.startswith("tile_insertion_") or name == "top_insertion":
                low, mean, high = value.split()
                report.note(f"{mode} {corner}: {name.replace('_insertion', '')} insertion delay {low} to {high} ps, "
                            f"mean {mean}; the documents set no target")
            if name.startswith("tile_skew_") or name == "top_skew":
                report.note(f"{mode} {corner}: {name.replace('_skew', '')} register skew {value} ps; the documents "
                            f"set no target")
    missing = [f"{mode} {corner}" for mode, corner in FLAT_SESSIONS if (mode, corner) not in sessions]
    report.expect(not missing, f"flat timing of {len(FLAT_SESSIONS) - len(missing)} of {len(FLAT_SESSIONS)} "
                               f"sessions read, {missing} missing")

    # Static drop of both levels together at 1.25 times power
    print("check_targets: combined static drop")
    check_combined_drop(report, args.tile_signoff, args.top_signoff, args.top_def, args.tile_lef)

    return finish(report, args.out)


def check_census(report, args):
    levels = (("tile", args.tile_netlist, "qdec_tile", args.tile_synth, TILE_MACROS),
              ("top", args.top_netlist, "qdec_top", args.top_synth, TOP_MACROS))
    figures = {}
    for level, netlist, module, synth, macros in levels:
        try:
            instances = cell_census.read_netlist(netlist, module)
            synthesized = cell_census.count_synthesized(synth, module, set(macros))
            figures[level] = cell_census.census(instances, synthesized, set(macros))
        except cell_census.NetlistError as error:
            report.expect(False, f"{level} netlist census: {error}")
            return
        counts = figures[level]
        report.note(f"{level}: {counts['placed']} placed without the spares = {counts['synthesized']} synthesized + "
                    f"{counts['scan']} scan + {counts['hold']} hold ({counts['hold_scan_link']} on scan links, "
                    f"{counts['hold_scan_input']} after scan inputs, {counts['hold_data']} on data) + "
                    f"{counts['port']} port + {counts['clock_tree']} clock tree + {counts['repair']} repair; "
                    f"{counts['placed_with_spares']} with {counts['spare']} spares and {counts['spare_tie']} tie cells")

    # The spares and their tie cells are counted apart, so that the targets
    # set before them still hold the same cells
    tile, top = figures["tile"], figures["top"]
    spared = {level: figures[level]["spare"] + figures[level]["spare_tie"] for level in figures}
    report.expect_listed(tile["placed"] <= TILE_PLACED_LIMIT, "tile_placed_cells",
                         f"tile placed cells {tile['placed']} without the spares and their tie cells, "
                         f"{tile['placed_with_spares']} with them (at most {TILE_PLACED_LIMIT} without)")
    report.expect_listed(tile["hold_scan_link"] <= TILE_SCAN_LINK_HOLD_LIMIT, "tile_scan_link_hold",
                         f"tile hold buffers on scan links {tile['hold_scan_link']} (at most "
                         f"{TILE_SCAN_LINK_HOLD_LIMIT})")
    report.expect_listed(tile["repair"] <= TILE_REPAIR_LIMIT, "tile_repair_cells",
                         f"tile repair cells {tile['repair']} without the spares and their tie cells, "
                         f"{tile['repair'] + spared['tile']} with them (at most {TILE_REPAIR_LIMIT} without)")
    report.expect_listed(top["placed"] <= TOP_PLACED_LIMIT, "top_placed_cells",
                         f"top's own placed cells {top['placed']} without the spares and their tie cells, "
                         f"{top['placed_with_spares']} with them (at most {TOP_PLACED_LIMIT} without)")
    try:
        power = json.loads(Path(f"{args.tile_signoff}/report.json").read_text())["figures"]
        tile_mw = float(power["power_mw"])
        split = {name: float(power[f"{name}_power_mw"]) for name in ("clock", "sequential", "combinational")}
    except (OSError, ValueError, KeyError, TypeError) as error:
        report.expect(False, f"tile power from its sign-off run: {error!r}")
        return
    report.expect_listed(tile_mw <= TILE_POWER_LIMIT_MW, "tile_power",
                  f"tile power {tile_mw:.3f} mW at the peak window (at most {TILE_POWER_LIMIT_MW}), clock "
                         f"{split['clock']:.3f}, registers {split['sequential']:.3f}, logic "
                         f"{split['combinational']:.3f}")


def check_combined_drop(report, tile_signoff, top_signoff, top_def, tile_lef):
    try:
        data = ir_map.combined_drops(tile_signoff, top_signoff, top_def, tile_lef)
    except ir_map.InputError as error:
        report.expect(False, f"combined static drop inputs: {error}")
        return
    tile_mw = data["tile"]["power_mw"]
    counted = [data["tile_power"].get(name, 0.0) for name in ir_map.TILES]
    report.expect(min(counted) >= ir_map.TILE_POWER_SHARE * tile_mw,
                  f"tile power in the top's IR run {min(counted):.3f} to {max(counted):.3f} mW per tile, against "
                  f"{tile_mw:.3f} mW in the tile's own run (at least {ir_map.TILE_POWER_SHARE:.0%} of it)")
    limit_v = ir_map.LIMIT_PCT / 100.0 * ir_map.SUPPLY_V
    for rail in ir_map.RAILS:
        entry = data["combined"][rail]
        scaled = entry["drop"] * ir_map.SCALE
        report.expect(scaled <= limit_v + 1e-12,
                      f"combined static drop on {rail} at {ir_map.SCALE:g} times power {scaled * 1000:.2f} mV "
                      f"({ir_map.pct(scaled):.3f} %, at most {limit_v * 1000:.1f} mV or {ir_map.LIMIT_PCT:g} %), "
                      f"{entry['tile']}: top {entry['top'] * 1000:.2f} mV ({entry['method']}) plus tile "
                      f"{entry['own'] * 1000:.2f} mV at 1x")
        if entry["methods"] != ["pins"]:
            report.note(f"{rail}: the top's drop at some tiles is taken by {', '.join(entry['methods'])}, "
                        f"for want of nodes on the tiles' supply pins")


def finish(report, out):
    report.lines.append(f"check_targets: {'PASS' if report.failures == 0 else 'FAIL'} ({report.failures} failed)")
    Path(out).parent.mkdir(parents=True, exist_ok=True)
    Path(out).write_text("\n".join(report.lines) + "\n")
    print(report.lines[-1])
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
