#!/usr/bin/env python3
"""Picture of the spare cells over a routed layout"""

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
    parser = argparse.ArgumentParser(description="Draw the spare cells over a routed layout.")
    parser.add_argument("--def", dest="def_file", required=True, help="the level's final DEF")
    parser.add_argument("--lef", action="append", default=[], help="LEFs of the cells, the tile and the SRAMs")
    parser.add_argument("--title", required=True)
    parser.add_argument("--size", type=float, nargs=2, default=(10, 5.2), help="figure size in inches")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    die, components = read_def(args.def_file)
    sizes = {}
    for lef in args.lef:
        for name, width, height in re.findall(r"^MACRO (\S+)\s*$.*?SIZE ([\d.]+) BY ([\d.]+)", open(lef).read(), re.S | re.M):
            sizes[name] = (float(width), float(height))

    # Sort the cells: macros, spare flops, spare gates and tie cells, the rest
    blocks = [c for c in components if c[1] == "qdec_tile" or c[1].startswith("fakeram") or c[1] == "tile_monitor"]
    spares = [c for c in components if re.match(r"spare_g\d+_", c[0])]
    flops = [c for c in spares if c[1].startswith("SDFH")]
    ties = [c for c in spares if c[1].startswith("TIELO")]
    gates = [c for c in spares if c not in flops and c not in ties]
    others = [c for c in components if c not in spares and c not in blocks
              and not re.match(r"(FILLER|DECAP|TAPCELL)", c[1])]
    if not spares:
        raise SystemExit(f"picture: FAIL, {args.def_file} holds no spare cell")
    print(f"picture: {len(spares)} spare and tie cells, {len(flops)} flip-flops, over {len(others)} other cells")

    figure, axes = plt.subplots(figsize=tuple(args.size), dpi=100)
    axes.add_patch(Rectangle((die[0], die[1]), die[2] - die[0], die[3] - die[1], fill=False, color="black"))
    for name, master, x, y in blocks:
        if master not in sizes:
            raise SystemExit(f"picture: FAIL, no LEF gives the size of {master}")
        width, height = sizes[master]
        axes.add_patch(Rectangle((x, y), width, height, fill=True, color="0.85"))
        axes.annotate(name, (x + width / 2, y + height / 2), fontsize=8, color="0.4", ha="center")
    axes.scatter([c[2] for c in others], [c[3] for c in others], s=0.05, color="0.6", label=f"other cells ({len(others)})")
    axes.scatter([c[2] for c in gates], [c[3] for c in gates], s=5, color="tab:blue", label=f"spare gates ({len(gates)})")
    axes.scatter([c[2] for c in ties], [c[3] for c in ties], s=5, color="tab:green", label=f"tie cells ({len(ties)})")
    axes.scatter([c[2] for c in flops], [c[3] for c in flops], s=12, color="tab:red", marker="s",
                 label=f"spare flip-flops ({len(flops)})")
    axes.set_xlim(die[0], die[2])
    axes.set_ylim(die[1], die[3])
    axes.set_aspect("equal")
    axes.set_xlabel("x (um)")
    axes.set_ylabel("y (um)")
    axes.set_title(args.title)
    axes.legend(loc="upper right", fontsize=7, markerscale=2)
    figure.tight_layout()
    figure.savefig(args.out)
    print(f"picture: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
