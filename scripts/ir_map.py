#!/usr/bin/env python3
"""Static IR drop maps and table"""

import argparse
import csv
import json
import re
import subprocess
import sys
import textwrap
import tomllib
from pathlib import Path

SUPPLY_V = 0.7
SCALE = 1.25
LIMIT_PCT = 3.0
TILE_POWER_SHARE = 0.99
LINEAR_TOLERANCE_V = 10e-6
SWEEP_SPAN_MW = (0.0, 20.0)
RAILS = ("VDD", "VSS")
TILES = [f"u_tile{index}" for index in range(8)]
VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)(?:\s+\+\s+SOURCE\s+\S+)?\s+\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+"
                       r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(N|S|E|W|FN|FS|FE|FW)\b")
WINDOW_NOTE = re.compile(r"activity is counted from ([\d.]+) to ([\d.]+) ns")


class InputError(Exception):
    pass


def pct(volts):
    return 100.0 * volts / SUPPLY_V


def read_voltages(path, rail):
    """Nodes of one rail as (instance, x, y, drop in V); every line must parse"""
    path = Path(path)
    if not path.is_file():
        raise InputError(f"{path}: missing")
    nodes = []
    with path.open(newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != VOLTAGE_HEADER:
            raise InputError(f"{path}: header {header} is not {VOLTAGE_HEADER}")
        for number, row in enumerate(reader, start=2):
            try:
                if len(row) != len(VOLTAGE_HEADER) or row[1] != rail:
                    raise ValueError(f"{len(row)} fields, terminal {row[1:2]}")
                x, y, volts = float(row[3]), float(row[4]), float(row[5])
            except (ValueError, IndexError) as error:
                raise InputError(f"{path}: line {number} unparsed ({error})") from None
            if not -1e-6 <= volts <= SUPPLY_V + 1e-6:
                raise InputError(f"{path}: line {number} voltage {volts} outside 0 to {SUPPLY_V} V")
            nodes.append((row[0], x, y, SUPPLY_V - volts if rail == "VDD" else volts))
    if not nodes:
        raise InputError(f"{path}: no nodes")
    return nodes


def read_json(path):
    path = Path(path)
    if not path.is_file():
        raise InputError(f"{path}: missing")
    try:
        return json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise InputError(f"{path}: unreadable ({error})") from None


def read_run(folder):
    """IR nodes and power figures of one sign-off run"""
    folder = Path(folder)
    report = read_json(folder / "report.json")
    power = report.get("figures", {}).get("power_mw")
    if not isinstance(power, (int, float)) or power <= 0:
        raise InputError(f"{folder}/report.json: no power_mw figure")
    if "ir" not in report.get("checks", {}):
        raise InputError(f"{folder}/report.json: no ir check")
    window = None
    for note in report["checks"].get("power", {}).get("notes", []):
        match = WINDOW_NOTE.search(note)
        if match:
            window = (float(match.group(1)), float(match.group(2)))
    run = {"folder": str(folder), "power_mw": power, "window_ns": window, "rails": {}}
    for rail in RAILS:
        nodes = read_voltages(folder / "ir" / f"{rail}.voltage.csv", rail)
        run["rails"][rail] = {"nodes": nodes, "worst": max(nodes, key=lambda node: node[3])}
    return run


def read_instance_power(folder, cell):
    """Power of each instance of one cell, from the run's instance table"""
    path = Path(folder) / "power" / "instances.tsv"
    if not path.is_file():
        raise InputError(f"{path}: missing")
    lines = path.read_text().splitlines()
    header = lines[0].split("\t") if lines else []
    if "instance" not in header or "cell" not in header or "total_w" not in header:
        raise InputError(f"{path}: header {header[:6]} lacks instance, cell or total_w")
    powers = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = dict(zip(header, line.split("\t")))
        if fields.get("cell") == cell:
            try:
                powers[fields["instance"]] = 1000.0 * float(fields["total_w"])
            except (KeyError, ValueError):
                raise InputError(f"{path}: line {number} unparsed") from None

    # Add what the power check counts for each instance of a hardened block
    # beyond its Liberty, which it states in a note of the power check
    report = Path(folder) / "report.json"
    if not report.is_file():
        raise InputError(f"{report}: missing")
    try:
        notes = json.loads(report.read_text())["checks"]["power"]["notes"]
    except (KeyError, TypeError, ValueError):
        raise InputError(f"{report}: no notes of the power check") from None
    for note in notes:
        found = re.fullmatch(r"each (\S+) counts with the ([0-9.]+) mW of its own run", note)
        if found and found.group(1) == cell:
            powers = {name: value + float(found.group(2)) for name, value in powers.items()}
    return powers


def read_toml(path):
    path = Path(path)
    if not path.is_file():
        raise InputError(f"{path}: missing")
    try:
        return tomllib.loads(path.read_text())
    except tomllib.TOMLDecodeError as error:
        raise InputError(f"{path}: unreadable ({error})") from None


def read_share(path):
    share = read_toml(path).get("limits", {}).get("ir_drop_pct")
    if not isinstance(share, (int, float)):
        raise InputError(f"{path}: no limits.ir_drop_pct")
    return float(share)


def read_sources(path):
    sources = read_toml(path).get("power", {}).get("sources", {})
    points = {}
    for rail in RAILS:
        entries = sources.get(rail)
        if not entries or any(len(entry) != 3 for entry in entries):
            raise InputError(f"{path}: no power.sources.{rail} of [layer, x, y]")
        points[rail] = [(float(entry[1]), float(entry[2])) for entry in entries]
    return points


def read_tile_lef(path):
    """Size of qdec_tile and the rectangles of its supply pins, by rail and layer"""
    path = Path(path)
    if not path.is_file():
        raise InputError(f"{path}: missing")
    size, pins, macro, pin, layer = None, {}, None, None, None
    for line in path.read_text().splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1]
        elif macro != "qdec_tile":
            continue
        elif words[0] == "SIZE" and len(words) >= 4:
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1] if words[1] in RAILS else None
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif pin and words[0] == "LAYER":
            layer = words[1]
        elif pin and words[0] == "RECT":
            try:
                box = tuple(float(value) for value in words[1:5])
            except ValueError:
                raise InputError(f"{path}: unparsed line '{line.strip()}'") from None
            pins.setdefault(pin, {}).setdefault(layer, []).append(box)
    if size is None:
        raise InputError(f"{path}: no MACRO qdec_tile with a SIZE")
    for rail in RAILS:
        if not pins.get(rail):
            raise InputError(f"{path}: qdec_tile has no {rail} pin shapes")
    return size, pins


def read_sizes(paths):
    sizes = {}
    for path in paths:
        if not Path(path).is_file():
            raise InputError(f"{path}: missing")
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_top_def(path, masters):
    """Die box and the placements (lower-left corner in um, orientation) of the given masters"""
    path = Path(path)
    if not path.is_file():
        raise InputError(f"{path}: missing")
    dbu, die, placements = None, None, {}
    for line in path.read_text().splitlines():
        text = line.strip()
        units = re.match(r"^UNITS DISTANCE MICRONS (\d+) ;$", text)
        if units:
            dbu = int(units.group(1))
        area = re.match(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;$", text)
        if area:
            die = tuple(int(value) for value in area.groups())
        match = COMPONENT.match(text)
        if match and match.group(2) in masters:
            placements[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)), match.group(5))
    if dbu is None or die is None:
        raise InputError(f"{path}: no UNITS or rectangular DIEAREA")
    tiles = sorted(name for name, entry in placements.items() if entry[0] == "qdec_tile")
    if tiles != TILES:
        raise InputError(f"{path}: expected {TILES[0]} to {TILES[-1]} of qdec_tile, found {tiles}")
    return (tuple(value / dbu for value in die),
            {name: (master, (x / dbu, y / dbu, orient)) for name, (master, x, y, orient) in placements.items()})


def place(point, placement, size):
    """A point of the tile's own frame in the top's frame"""
    x, y = point
    left, bottom, orient = placement
    width, height = size
    local = {"N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
             "E": (y, width - x), "W": (height - y, x), "FE": (y, x), "FW": (height - y, width - x)}[orient]
    return left + local[0], bottom + local[1]


def footprint(placement, size):
    corners = [place(point, placement, size) for point in ((0, 0), size)]
    xs, ys = sorted(corner[0] for corner in corners), sorted(corner[1] for corner in corners)
    return xs[0], ys[0], xs[1], ys[1]


def combine(tile, top, placements, size):
    """Combined worst drop per rail: the top's drop at each tile plus the tile's own worst"""
    combined = {}
    for rail in RAILS:
        tile_worst = tile["rails"][rail]["worst"][3]
        top_nodes = top["rails"][rail]["nodes"]
        top_worst = top["rails"][rail]["worst"][3]
        entries = []
        for name in TILES:
            at_pins = [node[3] for node in top_nodes if node[0] == name]
            left, bottom, right, upper = footprint(placements[name][1], size)
            inside = [node[3] for node in top_nodes if left <= node[1] <= right and bottom <= node[2] <= upper]
            if at_pins:
                entries.append((name, "pins", max(at_pins), len(at_pins)))
            elif inside:
                entries.append((name, "footprint", max(inside), len(inside)))
            else:
                entries.append((name, "bound", top_worst, 0))
        name, method, top_drop, count = max(entries, key=lambda entry: entry[2])
        combined[rail] = {"tile": name, "method": method, "top": top_drop, "nodes": count, "own": tile_worst,
                          "drop": top_drop + tile_worst, "methods": sorted({entry[1] for entry in entries}),
                          "entries": entries}
    return combined


def combined_drops(tile_run, top_run, top_def, tile_lef):
    """Both runs, the combined drop per rail and the power that the top's run gives each tile"""
    tile = read_run(tile_run)
    top = read_run(top_run)
    size, pins = read_tile_lef(tile_lef)
    die, placements = read_top_def(top_def, {"qdec_tile"})
    tile_power = read_instance_power(top_run, "qdec_tile")
    return {"tile": tile, "top": top, "size": size, "pins": pins, "die": die, "placements": placements,
            "combined": combine(tile, top, placements, size), "tile_power": tile_power}


def read_sweep(folder, config, top, counted):
    """A top run with only the tiles' power changed, and that power in mW"""
    power = read_toml(config).get("power", {}).get("macro_mw", {}).get("qdec_tile")
    if not isinstance(power, (int, float)) or power <= 0:
        raise InputError(f"{config}: no power.macro_mw.qdec_tile above zero")
    run = read_run(folder)
    checks = read_json(Path(folder) / "report.json")["checks"]
    for check in ("power", "ir"):
        if checks[check].get("status") not in ("pass", "fail"):
            raise InputError(f"{folder}/report.json: the {check} check did not run ({checks[check].get('status')})")

    # The setting replaces each tile's own run, so the total moves by eight times the difference
    expected = top["power_mw"] + len(TILES) * (power - counted)
    if abs(run["power_mw"] - expected) > 0.01 + 1e-3 * expected:
        raise InputError(f"{folder}: {run['power_mw']:.3f} mW, not the {expected:.3f} mW of the top's run with "
                         f"each tile at {power:g} mW")
    run["tile_mw"] = float(power)
    return run


def fit_lines(top, counted, sweeps, tile):
    """Each top node's drop as a + b * P in the tiles' power P, checked on the sign-off run"""
    for run in sweeps:
        print(f"ir_map: {run['folder']} counts each tile at {run['tile_mw']:g} mW, {run['power_mw']:.3f} mW in all")
    if len({run["tile_mw"] for run in sweeps}) < 2:
        raise InputError("the tile power sweep needs runs at two tile powers at least")
    powers = [run["tile_mw"] for run in sweeps]
    mean = sum(powers) / len(powers)
    spread = sum((power - mean) ** 2 for power in powers)
    lines = {}
    for rail in RAILS:
        reference = top["rails"][rail]["nodes"]
        for run in sweeps:
            nodes = run["rails"][rail]["nodes"]
            if len(nodes) != len(reference) or any(node[:3] != other[:3] for node, other in zip(nodes, reference)):
                raise InputError(f"{run['folder']}: the {rail} nodes are not those of {top['folder']}")

        # Fit each node, then compare with the sign-off run at its own tile power
        fitted, worst_error = [], (0.0, None)
        for index, node in enumerate(reference):
            drops = [run["rails"][rail]["nodes"][index][3] for run in sweeps]
            slope = sum((power - mean) * drop for power, drop in zip(powers, drops)) / spread
            offset = sum(drops) / len(drops) - slope * mean
            error = abs(offset + slope * counted - node[3])
            if error > worst_error[0]:
                worst_error = (error, node)
            fitted.append((node[0], node[1], node[2], offset, slope))
        if worst_error[0] > LINEAR_TOLERANCE_V:
            node = worst_error[1]
            raise InputError(f"{rail} drop is not linear in the tile power: at {node[0]} ({node[1]:.1f}, "
                             f"{node[2]:.1f}) the line gives {worst_error[0] * 1e6:.1f} uV off the sign-off run at "
                             f"{counted:.3f} mW, more than {LINEAR_TOLERANCE_V * 1e6:g} uV")
        own = tile["rails"][rail]["worst"][3] / tile["power_mw"]
        lines[rail] = {"nodes": fitted, "error": worst_error[0], "own": own}
    return {"runs": sorted(sweeps, key=lambda run: run["tile_mw"]), "counted": counted, "lines": lines}


def read_peak(path, tile):
    """Tile power at the requirements' peak from the peak power log, checked on the sign-off activity"""
    path = Path(path)
    if not path.is_file():
        raise InputError(f"{path}: missing")
    runs, label = {}, None
    for line in path.read_text().splitlines():
        found = re.match(r"^PEAK (measured|peak) activity on (\d+) of (\d+) pins(?:, iteration of (\d+) cycles)?$",
                         line)
        if found:
            label = found.group(1)
            runs[label] = {"set": int(found.group(2)), "named": int(found.group(3)), "cycles": found.group(4)}
        total = re.match(r"^Total\s+\S+\s+\S+\s+\S+\s+(\S+)\s", line)
        if total and label:
            runs[label]["power_mw"] = 1000.0 * float(total.group(1))
            label = None
    if any("power_mw" not in runs.get(name, {}) for name in ("measured", "peak")) or not runs["peak"]["cycles"]:
        raise InputError(f"{path}: no power for the measured and the peak activity")
    measured, peak = runs["measured"], runs["peak"]
    if measured["set"] < 0.95 * measured["named"] or peak["set"] != peak["named"]:
        raise InputError(f"{path}: {measured['set']} of {measured['named']} measured and {peak['set']} of "
                         f"{peak['named']} raised pins found in the tile")
    if abs(measured["power_mw"] - tile["power_mw"]) > 1e-3 * tile["power_mw"]:
        raise InputError(f"{path}: {measured['power_mw']:.3f} mW with the sign-off activity, not the "
                         f"{tile['power_mw']:.3f} mW of {tile['folder']}")
    return {"log": str(path), "measured_mw": measured["power_mw"], "power_mw": peak["power_mw"],
            "cycles": int(peak["cycles"]), "pins": peak["set"]}

def node_lines(lines, rail, with_tile):
    """Lines of every top node, each tile's with the tile's own worst drop added when asked"""
    own = lines[rail]["own"] if with_tile else 0.0
    return [(name, x, y, offset, slope + (own if name in TILES else 0.0))
            for name, x, y, offset, slope in lines[rail]["nodes"]]


def largest_power(lines, limit):
    """Tile power at which the first node reaches the limit, with that node"""
    first = None
    for line in lines:
        offset, slope = line[3], line[4]
        if offset >= limit:
            power = 0.0
        elif slope <= 0.0:
            continue
        else:
            power = (limit - offset) / slope
        if first is None or power < first[0]:
            first = (power, line)
    return first


def envelope(lines, span):
    """Worst drop over the span of tile power as pieces (from, to, line)"""
    import numpy
    offsets = numpy.array([line[3] for line in lines])
    slopes = numpy.array([line[4] for line in lines])
    powers = numpy.linspace(span[0], span[1], 401)
    pieces = []
    for power in powers:
        index = int(numpy.argmax(offsets + slopes * power))
        if not pieces or pieces[-1][2] != index:
            pieces.append([float(power), float(power), index])
        pieces[-1][1] = float(power)

    # Move each change of line to where the two lines cross
    for before, after in zip(pieces, pieces[1:]):
        slope = slopes[before[2]] - slopes[after[2]]
        if slope != 0.0:
            cross = float((offsets[after[2]] - offsets[before[2]]) / slope)
            if before[0] <= cross <= after[1]:
                before[1] = after[0] = cross
    return [(low, high, lines[index]) for low, high, index in pieces]

def commit():
    try:
        return subprocess.run(["git", "rev-parse", "HEAD"], check=True, capture_output=True,
                              text=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError) as error:
        raise InputError(f"git rev-parse HEAD failed ({error})") from None


def millivolts(volts):
    return f"{volts * 1000.0:.2f} mV ({pct(volts):.3f} %)"


def binned(nodes, extent, step):
    """Worst drop at 1.25 times power per square bin, NaN where a bin holds no node"""
    import numpy
    left, bottom, right, upper = extent
    columns = max(1, int(numpy.ceil((right - left) / step)))
    rows = max(1, int(numpy.ceil((upper - bottom) / step)))
    xs = numpy.array([node[1] for node in nodes])
    ys = numpy.array([node[2] for node in nodes])
    drops = numpy.array([node[3] for node in nodes]) * SCALE * 1000.0
    column = numpy.clip(((xs - left) / step).astype(int), 0, columns - 1)
    row = numpy.clip(((ys - bottom) / step).astype(int), 0, rows - 1)
    flat = numpy.full(rows * columns, -numpy.inf)
    numpy.maximum.at(flat, row * columns + column, drops)
    flat[numpy.isinf(flat)] = numpy.nan
    return flat.reshape(rows, columns)


def draw(out, title, nodes, extent, step, feeds, outlines, footer):
    """One map with its feed points, block outlines and worst point"""
    import matplotlib
    matplotlib.use("Agg")
    from matplotlib import pyplot
    from matplotlib.patches import Rectangle

    left, bottom, right, upper = extent
    worst = max(nodes, key=lambda node: node[3])
    worst_mv = worst[3] * SCALE * 1000.0
    height = 2.2 + 8.0 * (upper - bottom) / (right - left)
    figure, axes = pyplot.subplots(figsize=(10.5, height), layout="constrained")
    colours = matplotlib.colormaps["plasma"].copy()
    colours.set_bad("#e4e4e4")
    image = axes.imshow(binned(nodes, extent, step), origin="lower", extent=(left, right, bottom, upper),
                        cmap=colours, vmin=0.0, vmax=worst_mv, interpolation="nearest", aspect="equal")

    # Block outlines and labels
    for box, label in outlines:
        axes.add_patch(Rectangle(box[:2], box[2] - box[0], box[3] - box[1], fill=False, edgecolor="#404040",
                                 lw=0.8, ls="--"))
        if label:
            axes.text((box[0] + box[2]) / 2, box[1] + 0.3 * (box[3] - box[1]), label, ha="center", va="center",
                      fontsize=7.5, color="#202020")

    # Feed points or supply pin shapes
    if feeds and len(feeds[0]) == 2:
        axes.plot([feed[0] for feed in feeds], [feed[1] for feed in feeds], marker="^", ms=5, mfc="white",
                  mec="black", mew=0.7, ls="none", label="bump feed points")
    else:
        for index, box in enumerate(feeds):
            axes.plot([box[0], box[2]], [(box[1] + box[3]) / 2] * 2, color="#00c8c8", lw=0.8,
                      label="supply pin shapes (feed points)" if index == 0 else None)

    # Worst point
    axes.plot(worst[1], worst[2], marker="X", ms=11, mfc="red", mec="white", mew=1.2, ls="none",
              label=f"worst {worst_mv:.2f} mV ({pct(worst[3] * SCALE):.3f} %) at {worst[0]}")
    axes.add_patch(Rectangle((left, bottom), right - left, upper - bottom, fill=False, edgecolor="black", lw=1.0))
    axes.set_xlim(left, right)
    axes.set_ylim(bottom, upper)
    axes.set_xlabel("x (um)")
    axes.set_ylabel("y (um)")
    axes.set_title(title, fontsize=10)
    axes.legend(loc="upper center", bbox_to_anchor=(0.5, -0.1), ncol=2, fontsize=8, frameon=False)

    # Scale in mV and in percent of the supply
    bar = figure.colorbar(image, ax=axes, orientation="vertical", fraction=0.04, pad=0.02)
    bar.set_label(f"static drop at {SCALE:g} x power (mV)")
    percent = bar.ax.secondary_yaxis("left", functions=(lambda mv: mv / (10.0 * SUPPLY_V),
                                                       lambda value: value * 10.0 * SUPPLY_V))
    percent.set_ylabel(f"% of {SUPPLY_V:g} V")
    figure.text(0.005, 0.003, footer, fontsize=6.5, color="#606060", ha="left", va="bottom")
    Path(out).parent.mkdir(parents=True, exist_ok=True)
    figure.savefig(out, dpi=110, metadata={"Software": "scripts/ir_map.py", "Comment": footer})
    pyplot.close(figure)
    print(f"ir_map: wrote {out}")


def grid_table(header, body):
    widths = [max(len(str(line[index])) for line in [header] + body) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(text).ljust(width) for text, width in zip(line, widths)).rstrip() for line in body]
    return "\n".join(lines + [rule])


def paragraph(text):
    return textwrap.fill(" ".join(text.split()), width=78)


def write_table(out, data, shares, revision):
    tile, top, combined = data["tile"], data["top"], data["combined"]

    # Worst drop per level and rail
    rows = []
    for level, run, share in (("tile", tile, shares["tile"]), ("top", top, shares["top"])):
        for rail in RAILS:
            worst = run["rails"][rail]["worst"]
            rows.append((level, rail, worst[3], share * SCALE, f"{worst[0]} ({worst[1]:.1f}, {worst[2]:.1f})"))
    where = {"pins": "at its supply pins", "footprint": "worst within its footprint", "bound": "worst anywhere"}
    for rail in RAILS:
        entry = combined[rail]
        rows.append(("combined", rail, entry["drop"], LIMIT_PCT, f"{entry['tile']}, top {where[entry['method']]}"))
    counted = [data["tile_power"].get(name, 0.0) for name in TILES]
    tiles_counted = min(counted) >= TILE_POWER_SHARE * tile["power_mw"]

    def result(level, drop, limit):
        if pct(drop * SCALE) > limit + 1e-9:
            return "misses"
        return "meets" if level == "tile" or tiles_counted else "open"

    header = ("Level", "Rail", "Worst at 1x", f"Worst at {SCALE:g}x", f"Limit at {SCALE:g}x", "Result", "Worst point")
    body = [(level, rail, millivolts(drop), millivolts(drop * SCALE), f"{limit:.4g} %", result(level, drop, limit),
             point) for level, rail, drop, limit, point in rows]
    worst_table = grid_table(header, body)

    # Top's drop at each tile
    tile_rows = []
    for index, name in enumerate(TILES):
        vdd, vss = (combined[rail]["entries"][index] for rail in RAILS)
        tile_rows.append((name, millivolts(vdd[2]), millivolts(vss[2]),
                          f"{data['tile_power'].get(name, 0.0):.3f}"))
    tiles_table = grid_table(("Tile", "Top's drop at 1x, VDD", "Top's drop at 1x, VSS", "Power at the top (mW)"),
                             tile_rows)

    # Power of the runs
    windows = {run["window_ns"] for run in (tile, top)}
    if len(windows) == 1 and None not in windows:
        start, end = windows.pop()
        window = f"Both runs count the power from {start:g} to {end:g} ns of the workload run."
    else:
        window = " ".join(f"The {level}'s run counts the power from {run['window_ns'][0]:g} to "
                          f"{run['window_ns'][1]:g} ns of its workload run." if run["window_ns"] else
                          f"The {level}'s run names no window of its workload run."
                          for level, run in (("tile", tile), ("top", top)))
    spread = f"{min(counted):.3f} mW" if max(counted) - min(counted) < 0.0005 else \
        f"{min(counted):.3f} to {max(counted):.3f} mW"
    if tiles_counted:
        tile_text = f"The top's run counts each tile at {spread}, against {tile['power_mw']:.3f} mW in the tile's own run."
    else:
        tile_text = (f"Note that the top's run counts each tile at {spread}, against {tile['power_mw']:.3f} mW in "
                     f"the tile's own run. The top's figures then leave out the current that the tiles draw through "
                     f"the top's grid, so they are too low, and the results that rest on them are open.")

    # Headroom of the grid against the tiles' power
    sweep = data["sweep"]
    lines = sweep["lines"]

    def line_text(offset, slope):
        return f"{offset * 1000.0:.2f} + {slope * 1000.0:.3f} P"

    def point_text(line, with_tile=True):
        if line[0] in TILES:
            return f"{line[0]}, top at its supply pins{' plus the tile' if with_tile else ''}"
        return f"{line[0]} ({line[1]:.1f}, {line[2]:.1f})"

    headroom_rows, first = [], None
    for rail in RAILS:
        name, x, y, _ = tile["rails"][rail]["worst"]
        limits = ((f"{LIMIT_PCT:g} % at {SCALE:g}x anywhere", node_lines(lines, rail, True), SCALE,
                   LIMIT_PCT),
                  (f"top's {shares['top']:g} % at 1x", node_lines(lines, rail, False), 1.0, shares["top"]),
                  (f"tile's {shares['tile']:g} % at 1x", [(f"{name} ({x:.1f}, {y:.1f}) in the tile", x, y, 0.0,
                                                           lines[rail]["own"])], 1.0, shares["tile"]))
        for label, candidates, scale, limit_pct in limits:
            limit = limit_pct / 100.0 * SUPPLY_V
            power, line = largest_power(candidates, limit / scale)
            point = line[0] if line[0].endswith("in the tile") else point_text(line, scale != 1.0)
            headroom_rows.append((rail, label, point, line_text(line[3] * scale, line[4] * scale),
                                  f"{limit * 1000.0:.2f}", f"{power:.2f}"))
            if first is None or power < first[0]:
                first = (power, rail, label)
    headroom_table = grid_table(("Rail", "Limit", "Bound by", "Drop (mV)", "Limit (mV)",
                                 "Largest tile power (mW)"), headroom_rows)

    # Worst drop over the tiles' power
    curve_rows = []
    for rail in RAILS:
        for label, with_tile in (("block", True), ("top alone", False)):
            for low, high, line in envelope(node_lines(lines, rail, with_tile), SWEEP_SPAN_MW):
                curve_rows.append((rail, label, f"{low:.2f} to {high:.2f}", line_text(line[3], line[4]),
                                   point_text(line, with_tile)))
    curve_table = grid_table(("Rail", "Where", "Tile power (mW)", "Worst drop at 1x (mV)", "Worst point"),
                             curve_rows)
    # Drop at the tile's estimated peak power
    peak = data["peak"]
    peak_rows, misses = [], []
    for level, share in (("tile", shares["tile"]), ("top", shares["top"]), ("block", LIMIT_PCT / SCALE)):
        for rail in RAILS:
            if level == "tile":
                worst = tile["rails"][rail]["worst"]
                line = (f"{worst[0]} ({worst[1]:.1f}, {worst[2]:.1f}) in the tile", 0.0, 0.0, 0.0, lines[rail]["own"])
            else:
                candidates = node_lines(lines, rail, level == "block")
                line = max(candidates, key=lambda entry: entry[3] + entry[4] * peak["power_mw"])
            drop = line[3] + line[4] * peak["power_mw"]
            limit = share / 100.0 * SUPPLY_V
            result = "meets" if drop <= limit + 1e-12 else "misses"
            if result == "misses":
                misses.append((level, rail, drop, limit))
            point = line[0] if level == "tile" else point_text(line, level == "block")
            peak_rows.append((level, rail, millivolts(drop), millivolts(drop * SCALE), f"{share * SCALE:.4g} %",
                              result, point))
    peak_table = grid_table(("Level", "Rail", "Drop at 1x", f"Drop at {SCALE:g}x", f"Limit at {SCALE:g}x",
                             "Result", "Worst point"), peak_rows)
    if misses:
        need = " and ".join(f"the {level}'s {rail} grid {100.0 * (1.0 - limit / drop):.0f} % less resistance"
                            for level, rail, drop, limit in misses)
        miss_text = (f"At this power the design misses {len(misses)} of the {len(peak_rows)} limits. To meet them "
                     f"with the currents unchanged, {need} would be needed.")
    else:
        miss_text = "At this power every level and rail meets its limit."

    runs_text = " and ".join(f"``{run['folder']}`` ({run['tile_mw']:g} mW)" for run in sweep["runs"])
    error = max(lines[rail]["error"] for rail in RAILS)

    methods = sorted({method for rail in RAILS for method in combined[rail]["methods"]})
    method_text = {
        "pins": "The top's drop at a tile is read from the node of that tile instance's supply terminal in the "
                "top's voltage file. The solver reports one such node for each tile and rail.",
        "footprint": "Where the top's voltage file holds no node of a tile's supply terminal, the worst top node "
                     "within that tile's footprint is taken instead.",
        "bound": "Where the top's voltage file holds no node at a tile or within its footprint, the top's worst "
                 "node anywhere is taken, so that figure is a bound.",
    }
    bound = max(top["rails"][rail]["worst"][3] + tile["rails"][rail]["worst"][3] for rail in RAILS)

    sections = [
        ".. Generated by make ir-maps (scripts/ir_map.py) from the sign-off runs. Do not edit.",
        "Static IR drop\n==============",
        paragraph(f"""The block is fed from VDD and VSS bumps on a 50 um array, at points on the top's M9 straps
            under each pad. The tiles take their supply from the top's M7 straps through their own M6 straps,
            which are their supply pins. The specification's limit is {LIMIT_PCT:g} % of the {SUPPLY_V:g} V
            supply on each rail at {SCALE:g} times the peak workload's power. Sign-off runs each level at the
            workload's own power and holds it to its share of that limit, {shares['tile']:g} % for the tile and
            {shares['top']:g} % for the top."""),
        paragraph(f"""This file is generated by ``make ir-maps`` and must not be edited. Its figures come from
            the sign-off runs in ``{tile['folder']}`` and ``{top['folder']}``, and it was generated at commit
            ``{revision}``."""),
        paragraph(f"""Static drop scales linearly with current, so the drop at {SCALE:g} times the power is the
            drop of the sign-off run multiplied by {SCALE:g}. The tile's run draws {tile['power_mw']:.3f} mW and
            the top's {top['power_mw']:.3f} mW, which is {tile['power_mw'] * SCALE:.3f} mW and
            {top['power_mw'] * SCALE:.3f} mW at {SCALE:g} times. {window}"""),
        "Worst drop\n----------",
        worst_table,
        paragraph(f"""The drops of the two levels add, because a tile sees at its supply pins the top's drop at
            that place. The combined figure of a rail is the worst, over the eight tiles, of the top's drop at
            the tile plus the tile's own worst internal drop. {' '.join(method_text[method] for method in methods)}
            The top's worst node anywhere plus the tile's worst, which bounds the combined figure, gives
            {millivolts(bound * SCALE)} at {SCALE:g} times on the worse rail. The top's own cells see the top's
            drop alone, which sign-off holds to the top's share."""),
        tiles_table,
        paragraph(tile_text),
        "Grid headroom\n-------------",
        paragraph(f"""The peak window holds the workload's busiest stretch, but the requirements' peak has every
            vertex and edge element active on every iteration, which no decode of the workload reaches (see the
            specification's Power window section). The headroom of the grid is therefore given as the largest
            power of each tile at which the rails still meet their limits, with the SRAMs and the top's own cells
            at their measured power."""),
        paragraph(f"""Static drop is linear in the currents, so the drop at each node of the top is a line
            a + b P in the power P of each tile. The lines are fitted to the top's runs {runs_text}, which
            differ from the sign-off run only in the power that each tile counts with. The sign-off run, at
            {sweep['counted']:.3f} mW a tile, lies within {error * 1e6:.1f} uV of the lines at every node, against
            a tolerance of {LINEAR_TOLERANCE_V * 1e6:g} uV. The tile's own drop is its sign-off run's scaled to
            P, {lines['VDD']['own'] * 1000.0:.3f} mV per mW on VDD and {lines['VSS']['own'] * 1000.0:.3f} mV per
            mW on VSS. At a tile the block's drop is the top's drop at the tile's supply terminal plus the
            tile's own worst drop, and elsewhere it is the top's drop alone."""),
        curve_table,
        paragraph(f"""The next table gives, for each rail and limit, the line of the point that reaches the
            limit first and the tile power at which it does. The drop is at the limit's own scale, so the line of
            the {LIMIT_PCT:g} % limit is at {SCALE:g} times the power of the SRAMs, the top's cells and the tiles.
            The first limit reached is the {first[2]} on {first[1]}, at {first[0]:.2f} mW a tile. The grid is the
            one that release 1.0 signed off. A lower tile power is kept as margin and not spent on a thinner
            grid."""),
        headroom_table,
        "Drop at the requirements' peak\n------------------------------",
        paragraph(f"""The tile's power at the requirements' peak is an estimate of {peak['power_mw']:.3f} mW, against
            {peak['measured_mw']:.3f} mW with the sign-off run's activity in the same analysis. It comes from the
            routed tile at TT with the sign-off run's parasitics, port loads and activity, in which every vertex
            and edge element changes once in each iteration of {peak['cycles']} cycles, the shortest iteration
            of the peak window in which every defect grows. Every bit of the vertex state (grown value, speed,
            node, owner, parent edge and defect flag) and of the edge checks (step limit, selected flag and
            absorption flags) toggles once per iteration, and so does every net of their combinational fan-out
            up to the next register. Each vertex's dual and pointer clock gates and the edge check gates open
            for one cycle per iteration. The flip bits keep their measured activity, because a flip is written
            one edge per cycle by a trace or a command and never by a dual update. Where the sign-off activity
            of a pin is higher, it is kept. The analysis raised {peak['pins']} pins, and its log is
            ``{peak['log']}``."""),
        paragraph(f"""The top's and the block's drops below come from the lines above at that tile power, with
            the SRAMs and the top's own cells at their measured power, and everything at {SCALE:g} times. The
            tile's own drop is its sign-off run's scaled to the estimate, which assumes that the estimate's
            current is spread over the tile as the sign-off run's is."""),
        peak_table,
        paragraph(miss_text),
        "Maps\n----",
        paragraph(f"""Each map shows the worst drop at {SCALE:g} times the power in each square of 1 um (tile) or
            2 um (top), with the rail's feed points and its worst point marked. A grey square holds no node of
            the voltage file, which reports only the supply pins of instances. The top's maps show each tile's
            outline with the top's drop at that tile."""),
    ]
    for level in ("tile", "top"):
        for rail in RAILS:
            sections.append(f".. image:: images/ir_{level}_{rail.lower()}.png\n   :width: 100%")
    Path(out).parent.mkdir(parents=True, exist_ok=True)
    Path(out).write_text("\n\n".join(sections) + "\n")
    print(f"ir_map: wrote {out}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile-run", required=True)
    parser.add_argument("--top-run", required=True)
    parser.add_argument("--tile-lef", required=True)
    parser.add_argument("--macro-lef", action="append", default=[])
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--top-config", required=True)
    parser.add_argument("--tile-limits", required=True)
    parser.add_argument("--top-limits", required=True)
    parser.add_argument("--sweep-run", action="append", default=[])
    parser.add_argument("--sweep-config", action="append", default=[])
    parser.add_argument("--tile-peak", required=True)
    parser.add_argument("--images", required=True)
    parser.add_argument("--table", required=True)
    args = parser.parse_args()

    try:
        import matplotlib  # noqa: F401
    except ImportError:
        print(f"ir_map: FAIL, matplotlib is not installed for {sys.executable}")
        return 1

    # Read every input before writing anything
    try:
        print(f"ir_map: reading {args.tile_run} and {args.top_run}")
        data = combined_drops(args.tile_run, args.top_run, args.top_def, args.tile_lef)
        if len(args.sweep_run) != len(args.sweep_config):
            raise InputError("each tile power run needs its configuration")
        counted = sorted(data["tile_power"].get(name, 0.0) for name in TILES)
        if counted[0] <= 0.0 or counted[-1] - counted[0] > 0.0005:
            raise InputError(f"{args.top_run}: the tiles count with {counted[0]:.3f} to {counted[-1]:.3f} mW, "
                             f"not one power above zero")
        print(f"ir_map: reading the tile power runs {', '.join(args.sweep_run)}")
        sweeps = [read_sweep(folder, config, data["top"], counted[0])
                  for folder, config in zip(args.sweep_run, args.sweep_config)]
        data["sweep"] = fit_lines(data["top"], counted[0], sweeps, data["tile"])
        data["peak"] = read_peak(args.tile_peak, data["tile"])
        shares = {"tile": read_share(args.tile_limits), "top": read_share(args.top_limits)}
        sources = read_sources(args.top_config)
        sizes = read_sizes(args.macro_lef)
        _, macros = read_top_def(args.top_def, set(sizes) | {"qdec_tile"})
        revision = commit()
    except InputError as error:
        print(f"ir_map: FAIL, {error}")
        return 1
    tile, top, combined, size = data["tile"], data["top"], data["combined"], data["size"]
    footer = f"Generated by make ir-maps from {{}} at commit {revision[:12]}; the run's static drop times {SCALE:g}."

    # Tile maps, fed at the supply pin shapes
    for rail in RAILS:
        pins = data["pins"][rail]
        draw(Path(args.images) / f"ir_tile_{rail.lower()}.png",
             f"qdec_tile {rail}: static drop at {SCALE:g} x {tile['power_mw']:.2f} mW, fed at its "
             f"{'/'.join(sorted(pins))} supply pins",
             tile["rails"][rail]["nodes"], (0.0, 0.0, size[0], size[1]), 1.0,
             [box for layer in sorted(pins) for box in pins[layer]], [], footer.format(tile["folder"]))

    # Top maps, fed at the bump points
    for rail in RAILS:
        outlines = [(footprint(placement, sizes[master]), "") for name, (master, placement) in sorted(macros.items())
                    if master != "qdec_tile"]
        for name, method, drop, _ in combined[rail]["entries"]:
            outlines.append((footprint(data["placements"][name][1], size),
                             f"{name}\n{drop * SCALE * 1000.0:.2f} mV at the tile"))
        draw(Path(args.images) / f"ir_top_{rail.lower()}.png",
             f"qdec_top {rail}: static drop at {SCALE:g} x {top['power_mw']:.2f} mW, fed at "
             f"{len(sources[rail])} bump points",
             top["rails"][rail]["nodes"], data["die"], 2.0, sources[rail], outlines, footer.format(top["folder"]))

    write_table(args.table, data, shares, revision)
    for rail in RAILS:
        entry = combined[rail]
        print(f"ir_map: combined {rail} {millivolts(entry['drop'] * SCALE)} at {SCALE:g}x, {entry['tile']} "
              f"(top {entry['top'] * 1000.0:.3f} mV by {entry['method']}, tile {entry['own'] * 1000.0:.3f} mV at 1x)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
