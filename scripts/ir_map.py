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
    headroom_rows = []
    for rail in RAILS:
        points = [("top's own cells", top["rails"][rail]["worst"][3], top["rails"][rail]["worst"][0]),
                  ("tile at its pins", combined[rail]["drop"], f"{combined[rail]['tile']}, top plus tile"),
                  ("tile alone", tile["rails"][rail]["worst"][3], tile["rails"][rail]["worst"][0])]
        level, drop, point = max(points, key=lambda entry: entry[1])
        factor = (LIMIT_PCT / 100.0 * SUPPLY_V) / (drop * SCALE)
        headroom_rows.append((rail, f"{millivolts(drop * SCALE)}", f"{level}: {point}", f"{factor:.3f}",
                              f"{tile['power_mw'] * factor:.2f}", f"{tile['power_mw']:.3f}"))
    for level, run, share in (("tile", tile, shares["tile"]), ("top", top, shares["top"])):
        for rail in RAILS:
            drop = run["rails"][rail]["worst"][3]
            factor = (share / 100.0 * SUPPLY_V) / drop
            headroom_rows.append((rail, f"{millivolts(drop)} at 1x", f"{level}'s share of {share:g} % at 1x",
                                  f"{factor:.3f}", f"{tile['power_mw'] * factor:.2f}", f"{tile['power_mw']:.3f}"))
    headroom_table = grid_table(("Rail", "Worst drop", "Bound by", "Factor", "Largest tile power (mW)",
                                 "Measured peak (mW)"), headroom_rows)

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
            specification's Power window section). The table gives, for each rail, how far the tiles' power can
            rise before the rail misses its limit, first the {LIMIT_PCT:g} % at {SCALE:g} times anywhere in the
            block and then each level's share at 1x. Static drop is linear in the currents and no current lowers
            another node's drop, so raising only the tiles' power by a factor raises no drop by more than that
            factor. The largest tile power is the measured peak times the factor, and it is a lower bound. The
            grid is the one that release 1.0 signed off. A lower tile power is kept as margin and not spent on a
            thinner grid."""),
        headroom_table,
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
