#!/usr/bin/env python3
"""Picture of the ECO's cells on the routed top."""

import argparse
import re
import sys

import matplotlib

matplotlib.use("Agg")
import matplotlib.pyplot as plt  # noqa: E402
from matplotlib.patches import Rectangle  # noqa: E402


def read_def(path):
    """Die, and each component's name, master and place in microns."""
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not units or not die or not section:
        raise SystemExit(f"picture: FAIL, {path} has no units, die or components")
    scale = float(units.group(1))
    components = []
    for line in section.group(2).split(";"):
        match = re.search(r"- (\S+) (\S+) .*\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", line)
        if match:
            name, master, x, y = match.groups()
            components.append((name.replace("\\", ""), master, int(x) / scale, int(y) / scale))
        elif line.strip():
            raise SystemExit(f"picture: FAIL, {path}: component '{line.strip()[:80]}' unparsed")
    if len(components) != int(section.group(1)):
        raise SystemExit(f"picture: FAIL, {path} gives {section.group(1)} components and {len(components)} were read")
    return [value / scale for value in map(int, die.groups())], components


def main():
    parser = argparse.ArgumentParser(description="Draw the cells that the ECO added to the routed top.")
    parser.add_argument("--def", dest="def_file", required=True, help="the ECO's final DEF")
    parser.add_argument("--start-cells", required=True, help="names of the start database's cells")
    parser.add_argument("--lef", action="append", default=[], help="LEF of the tile and the SRAMs")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    die, components = read_def(args.def_file)
    sizes = {}
    for lef in args.lef:
        for name, width, height in re.findall(r"^MACRO (\S+)\s*$.*?SIZE ([\d.]+) BY ([\d.]+)", open(lef).read(), re.S | re.M):
            sizes[name] = (float(width), float(height))
    starts = set()
    for line in open(args.start_cells):
        name = line[1:line.index("}")] if line.startswith("{") else line.split()[0] if line.strip() else ""
        if name:
            starts.add(name.replace("\\", ""))
    if not starts:
        raise SystemExit(f"picture: FAIL, {args.start_cells} names no cell")

    # Sort the cells: tiles and SRAMs, new flops, other new cells
    blocks = [c for c in components if c[1] == "qdec_tile" or c[1].startswith("fakeram")]
    added = [c for c in components if c[0] not in starts and "FILL" not in c[1].upper() and "DECAP" not in c[1]
             and not c[0].startswith("eco_fill")]
    flops = [c for c in added if c[1].startswith("SDFH")]
    gates = [c for c in added if not c[1].startswith("SDFH")]
    print(f"picture: {len(added)} added cells, {len(flops)} of them flip-flops")

    figure, axes = plt.subplots(figsize=(10, 5.2), dpi=100)
    axes.add_patch(Rectangle((die[0], die[1]), die[2] - die[0], die[3] - die[1], fill=False, color="black"))
    for name, master, x, y in blocks:
        if master not in sizes:
            raise SystemExit(f"picture: FAIL, no LEF gives the size of {master}")
        width, height = sizes[master]
        axes.add_patch(Rectangle((x, y), width, height, fill=False, color="grey"))
        if master == "qdec_tile":
            axes.annotate(name, (x + width / 2, y + height / 2), fontsize=8, color="grey", ha="center")
    axes.scatter([c[2] for c in gates], [c[3] for c in gates], s=4, color="tab:blue", label=f"gates ({len(gates)})")
    axes.scatter([c[2] for c in flops], [c[3] for c in flops], s=10, color="tab:red", marker="s",
                 label=f"flip-flops ({len(flops)})")
    axes.set_xlim(die[0], die[2])
    axes.set_ylim(die[1], die[3])
    axes.set_aspect("equal")
    axes.set_xlabel("x (um)")
    axes.set_ylabel("y (um)")
    axes.set_title("Cells added by the ECO of release 1.2 on the routed top of release 1.1.1")
    axes.legend(loc="upper right", fontsize=8)
    figure.tight_layout()
    figure.savefig(args.out)
    print(f"picture: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
