#!/usr/bin/env python3
"""Placement density map"""

import argparse
import math
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import spare_cells  # noqa: E402

import matplotlib

matplotlib.use("Agg")
import matplotlib.pyplot as plt  # noqa: E402
import numpy as np  # noqa: E402
from matplotlib.patches import Rectangle  # noqa: E402
from mpl_toolkits.axes_grid1 import make_axes_locatable  # noqa: E402

PHYSICAL_ONLY = re.compile(r"^(FILLER|DECAP|TAPCELL)")
MACRO_CLASSES = {"BLOCK", "PAD", "RING", "COVER"}
SWAPPED = {"E", "W", "FE", "FW"}
DIEAREA = re.compile(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;")
UNITS = re.compile(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;")
ROW = re.compile(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(N|S|E|W|FN|FS|FE|FW)"
                 r"(?:\s+DO\s+(\d+)\s+BY\s+(\d+)(?:\s+STEP\s+(\d+)\s+(\d+))?)?\s*;")
COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)(?:\s+\+\s+\w+\s+\S+)*?\s+\+\s+(PLACED|FIXED|FIRM|COVER|UNPLACED)"
                       r"(?:\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(N|S|E|W|FN|FS|FE|FW))?\b")


class InputError(Exception):
    pass


def read_lefs(paths):
    """Sites and masters as name -> (class, width, height) in um"""
    sites = {}
    masters = {}
    for path in map(Path, paths):
        if not path.is_file():
            raise InputError(f"{path}: missing")
        kind = name = None
        entry = {}
        properties = False
        for number, line in enumerate(path.read_text(errors="replace").splitlines(), 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "PROPERTYDEFINITIONS" or properties:
                properties = words != ["END", "PROPERTYDEFINITIONS"]
            elif kind is None and words[0] in ("MACRO", "SITE") and len(words) >= 2:
                kind, name, entry = words[0], words[1], {}
            elif kind and words[0] == "CLASS" and len(words) >= 2 and "class" not in entry:
                entry["class"] = words[1].rstrip(";")
            elif kind and words[0] == "SIZE":
                try:
                    entry["size"] = (float(words[1]), float(words[3]))
                except (IndexError, ValueError):
                    raise InputError(f"{path}:{number}: unreadable SIZE of {name}") from None
            elif kind and words == ["END", name]:
                if "size" not in entry:
                    raise InputError(f"{path}: {kind.lower()} {name} has no SIZE")
                table = masters if kind == "MACRO" else sites
                table[name] = (entry.get("class", ""), *entry["size"])
                kind = name = None
        if kind:
            raise InputError(f"{path}: {kind.lower()} {name} has no END")
    if not masters:
        raise InputError("no MACRO in the LEF files")
    return sites, masters


def read_def(path):
    """Units, die box, rows and placed components of a DEF"""
    path = Path(path)
    if not path.is_file():
        raise InputError(f"{path}: missing")
    units = die = None
    rows = []
    components = []
    declared = None
    section = False
    statement = ""
    with path.open(errors="replace") as handle:
        for line in handle:
            line = line.strip()
            if section:
                if line.startswith("END COMPONENTS"):
                    break
                statement = f"{statement} {line}".strip()
                if not statement.endswith(";"):
                    continue
                match = COMPONENT.match(statement)
                if not match:
                    raise InputError(f"{path}: unreadable component: {statement[:120]}")
                components.append(match.groups())
                statement = ""
            elif line.startswith("UNITS"):
                match = UNITS.match(line)
                units = int(match.group(1)) if match else None
            elif line.startswith("DIEAREA"):
                match = DIEAREA.match(line)
                if not match:
                    raise InputError(f"{path}: DIEAREA is not a rectangle: {line}")
                die = tuple(int(value) for value in match.groups())
            elif line.startswith("ROW "):
                match = ROW.match(line)
                if not match:
                    raise InputError(f"{path}: unreadable row: {line}")
                rows.append(match.groups())
            elif line.startswith("COMPONENTS"):
                declared = int(line.split()[1])
                section = True
        else:
            raise InputError(f"{path}: no complete COMPONENTS section")
    if units is None:
        raise InputError(f"{path}: no UNITS DISTANCE MICRONS")
    if die is None:
        raise InputError(f"{path}: no DIEAREA")
    if not rows:
        raise InputError(f"{path}: no ROW")
    if declared != len(components):
        raise InputError(f"{path}: COMPONENTS declares {declared} but holds {len(components)}")
    return units, die, rows, components


class Grid:
    def __init__(self, die, step):
        self.x0, self.y0, x1, y1 = die
        self.step = step
        self.columns = math.ceil((x1 - self.x0) / step)
        self.lines = math.ceil((y1 - self.y0) / step)
        self.x_edges = self.x0 + step * np.arange(self.columns + 1)
        self.y_edges = self.y0 + step * np.arange(self.lines + 1)

    def zeros(self):
        return np.zeros((self.lines, self.columns))

    def add(self, grid, x0, y0, x1, y1):
        first_column = max(0, int((x0 - self.x0) // self.step))
        last_column = min(self.columns, int(math.ceil((x1 - self.x0) / self.step)))
        first_line = max(0, int((y0 - self.y0) // self.step))
        last_line = min(self.lines, int(math.ceil((y1 - self.y0) / self.step)))
        if first_column >= last_column or first_line >= last_line:
            return
        x_edges = self.x_edges[first_column:last_column + 1]
        y_edges = self.y_edges[first_line:last_line + 1]
        widths = np.clip(np.minimum(x1, x_edges[1:]) - np.maximum(x0, x_edges[:-1]), 0, None)
        heights = np.clip(np.minimum(y1, y_edges[1:]) - np.maximum(y0, y_edges[:-1]), 0, None)
        grid[first_line:last_line, first_column:last_column] += np.outer(heights, widths)


def git_revision():
    try:
        result = subprocess.run(["git", "rev-parse", "--short", "HEAD"], check=True, capture_output=True, text=True)
    except (OSError, subprocess.CalledProcessError) as error:
        raise InputError(f"git rev-parse --short HEAD failed ({error})") from None
    return result.stdout.strip()


def label_height(grid, row_area, x, y):
    """Height of the first space without rows above the rows over (x, y)"""
    column = min(grid.columns - 1, max(0, int((x - grid.x0) // grid.step)))
    line = max(0, int((y - grid.y0) // grid.step))
    while line < grid.lines and row_area[line, column] == 0:
        line += 1
    while line < grid.lines and row_area[line, column] > 0:
        line += 1
    return grid.y0 + (line + 0.5) * grid.step


def label_macro(axes, renderer, name, master, box, font, grid, row_area, die):
    x0, y0, x1, y1 = box
    label = f"{name}\n{master}"
    style = {"ha": "center", "fontsize": font, "linespacing": 1.3,
             "bbox": {"boxstyle": "round,pad=0.25", "facecolor": "white", "edgecolor": "none", "alpha": 0.9}}
    text = axes.text((x0 + x1) / 2, (y0 + y1) / 2, label, va="center", **style)
    extent = text.get_window_extent(renderer).transformed(axes.transData.inverted())
    if extent.width < 0.9 * (x1 - x0) and extent.height < 0.9 * (y1 - y0):
        return

    # Move the label of a small macro above the rows next to it, so that it
    # covers no bins, and keep it inside the die
    text.remove()
    centre = (x0 + x1) / 2
    x = centre + max(0.0, die[0] + 0.6 * extent.width - centre) - max(0.0, centre + 0.6 * extent.width - die[2])
    y = label_height(grid, row_area, x, (y0 + y1) / 2)
    if y >= die[3] - extent.height:
        y = y1
    anchor = (min(max(x, x0), x1), min(max(y, y0), y1))
    axes.annotate(label, xy=anchor, xytext=(x, y), va="bottom",
                  arrowprops={"arrowstyle": "-", "color": "#c00000", "linewidth": 0.8}, **style)


def main():
    parser = argparse.ArgumentParser(description="Standard-cell density of a placed DEF")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--bin", type=float, required=True, help="bin edge in um")
    parser.add_argument("--title", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--font", type=float, default=8.0, help="size of the macro labels")
    args = parser.parse_args()

    # Read the views and the layout
    print(f"density_map: reading {len(args.lef)} LEF files")
    sites, masters = read_lefs(args.lef)
    print(f"density_map: reading {args.def_file}")
    units, die, rows, components = read_def(args.def_file)
    revision = git_revision()
    if args.bin <= 0:
        raise InputError(f"bin edge {args.bin} um is not positive")
    die = tuple(value / units for value in die)
    grid = Grid(die, args.bin)

    # Sum the row area of every bin
    row_area = grid.zeros()
    for site, x, y, orient, count_x, count_y, step_x, step_y in rows:
        if site not in sites:
            raise InputError(f"row site {site} is in no LEF file")
        site_width, site_height = sites[site][1:]
        count_x, count_y = int(count_x or 1), int(count_y or 1)
        step_x, step_y = int(step_x or 0) / units, int(step_y or 0) / units
        x, y = int(x) / units, int(y) / units
        grid.add(row_area, x, y, x + (count_x - 1) * step_x + site_width, y + (count_y - 1) * step_y + site_height)

    # Spread every logic cell over the bins it covers
    cell_area = grid.zeros()
    macros = []
    skipped = placed = spares = 0
    total = spare_area = 0.0
    for name, master, status, x, y, orient in components:
        if master not in masters:
            raise InputError(f"component {name}: master {master} is in no LEF file")
        if status == "UNPLACED" or x is None:
            raise InputError(f"component {name} is not placed")
        kind, width, height = masters[master]
        if orient in SWAPPED:
            width, height = height, width
        x, y = int(x) / units, int(y) / units
        if kind in MACRO_CLASSES:
            macros.append((name, master, (x, y, x + width, y + height)))
        elif PHYSICAL_ONLY.match(master):
            skipped += 1
        else:
            grid.add(cell_area, x, y, x + width, y + height)
            total += width * height
            placed += 1
            if spare_cells.is_spare(name):
                spares += 1
                spare_area += width * height
    if placed == 0:
        raise InputError(f"{args.def_file}: no placed logic cell")
    print(f"density_map: {placed} logic cells ({total:.0f} um2), {spares} of them spare and tie cells "
          f"({spare_area:.0f} um2), {skipped} fill, decap and tap cells left out, {len(macros)} macros")

    # Density over the row area of each bin. A bin that is only partly
    # covered by rows is left out of the peak, because a single cell there
    # can read close to 100%.
    bin_area = args.bin * args.bin
    with np.errstate(divide="ignore", invalid="ignore"):
        density = np.where(row_area > 1e-9, 100.0 * cell_area / row_area, np.nan)
    full = np.where(row_area >= 0.5 * bin_area, density, np.nan)
    if np.all(np.isnan(full)):
        raise InputError(f"{args.def_file}: no bin is half covered by rows")
    line, column = np.unravel_index(np.nanargmax(full), full.shape)
    peak = full[line, column]
    peak_box = (grid.x_edges[column], grid.y_edges[line], grid.x_edges[column + 1], grid.y_edges[line + 1])
    mean = 100.0 * total / row_area.sum()
    crowded = int(np.sum(full >= 95.0))
    print(f"density_map: mean {mean:.1f}% of the row area, densest bin {peak:.1f}% at "
          f"x {peak_box[0]:.0f} to {peak_box[2]:.0f} um, y {peak_box[1]:.0f} to {peak_box[3]:.0f} um, "
          f"{crowded} bins at 95% or more")

    # Draw the map and its scale
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    width = 11.0
    figure, axes = plt.subplots(figsize=(width, 0.8 * width * die_height / die_width + 1.4))
    palette = matplotlib.colormaps["viridis"].copy()
    palette.set_bad("#e6e6e6")
    image = axes.imshow(np.ma.masked_invalid(density), origin="lower", cmap=palette, vmin=0, vmax=100,
                        extent=(die[0], die[0] + grid.columns * args.bin, die[1], die[1] + grid.lines * args.bin),
                        interpolation="nearest")
    axes.add_patch(Rectangle((die[0], die[1]), die_width, die_height, fill=False, edgecolor="black", linewidth=1.0))
    axes.add_patch(Rectangle(peak_box[:2], args.bin, args.bin, fill=False, edgecolor="#ff00ff", linewidth=1.8))
    axes.set_xlim(die[0], die[2])
    axes.set_ylim(die[1], die[3])
    axes.set_xlabel("x (um)")
    axes.set_ylabel("y (um)")
    axes.set_title(f"{args.title}: cell area per {args.bin:g} x {args.bin:g} um bin, mean {mean:.1f}%, "
                   f"densest bin {peak:.1f}% (magenta)", fontsize=11)
    scale_axes = make_axes_locatable(axes).append_axes("right", size="2.5%", pad=0.15)
    scale = figure.colorbar(image, cax=scale_axes)
    scale.set_label("cell area in row area (%)", fontsize=10)
    footer = (f"Generated by scripts/density_map.py from {args.def_file} at commit {revision}. "
              "Fill, decap and tap cells are left out, and grey bins hold no rows.")
    figure.text(0.01, 0.01, footer, fontsize=7, color="#505050", ha="left", va="bottom")
    figure.tight_layout(rect=(0, 0.03, 1, 1))

    # Outline and name the macros once the layout is fixed, because a label
    # is placed by its drawn size
    renderer = figure.canvas.get_renderer()
    for name, master, box in macros:
        axes.add_patch(Rectangle(box[:2], box[2] - box[0], box[3] - box[1], fill=False, edgecolor="#c00000",
                                 linewidth=1.2))
        label_macro(axes, renderer, name, master, box, args.font, grid, row_area, die)

    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    figure.savefig(args.out, dpi=130, metadata={"Software": "scripts/density_map.py", "Comment": footer})
    print(f"density_map: wrote {args.out}")


if __name__ == "__main__":
    try:
        main()
    except InputError as error:
        print(f"density_map: FAIL, {error}", file=sys.stderr)
        sys.exit(1)
