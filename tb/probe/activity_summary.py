#!/usr/bin/env python3
"""Activity per dual-update iteration from a probe log."""

import argparse
import contextlib
import io
import os
import re
import sys
import tempfile

PROBE = re.compile(r"^PROBE tile (\d+) iteration (\d+) start_ns (\d+) cycles (\d+) step (\d+) defects (\d+) "
                   r"growing (\d+) dual (\d+) vertex (\d+) of (\d+) edge (\d+) of (\d+)$")
CYCLE = re.compile(r"^PROBE_CYCLE tile (\d+) ns (\d+) vertex (\d+) edge (\d+)$")
FIGURE = re.compile(r"^FIGURE (\w+) (\d+)$")
FIELDS = ("start_ns", "cycles", "step", "defects", "growing", "dual", "vertex", "vertices", "edge", "edges")


def read_log(path):
    iterations = {}
    cycles = {}
    figures = {}
    tiles = set()
    with open(path) as log:
        for line in log:
            line = line.strip()
            match = PROBE.match(line)
            if match:
                tile, index = int(match.group(1)), int(match.group(2))
                values = dict(zip(FIELDS, map(int, match.groups()[2:])))
                tiles.add(tile)
                row = iterations.setdefault(index, {"tiles": 0, **{key: 0 for key in FIELDS}})
                if row["tiles"] and row["start_ns"] != values["start_ns"]:
                    raise ValueError(f"iteration {index} starts at different times in different tiles")
                row["tiles"] += 1
                for key in FIELDS:
                    if key in ("start_ns", "cycles", "step"):
                        row[key] = values[key]
                    else:
                        row[key] += values[key]
                continue
            match = CYCLE.match(line)
            if match:
                time = int(match.group(2))
                changed = cycles.setdefault(time, [0, 0])
                changed[0] += int(match.group(3))
                changed[1] += int(match.group(4))
                continue
            match = FIGURE.match(line)
            if match:
                figures[match.group(1)] = int(match.group(2))
    return iterations, cycles, figures, tiles


def percent(part, whole):
    return 100.0 * part / whole if whole else 0.0


def summarize(path, table=False):
    iterations, cycles, figures, tiles = read_log(path)
    if not iterations:
        sys.exit(f"error: no PROBE lines in {path}")
    if len(tiles) != 8:
        sys.exit(f"error: {len(tiles)} tiles reported, expected 8")
    incomplete = [index for index, row in iterations.items() if row["tiles"] != len(tiles)]
    if incomplete:
        sys.exit(f"error: iterations {incomplete[:5]} lack some tiles")
    for name in ("peak_start_ns", "peak_end_ns"):
        if name not in figures:
            sys.exit(f"error: no FIGURE {name} in {path}")
    start, end = figures["peak_start_ns"], figures["peak_end_ns"]
    if end <= start:
        sys.exit(f"error: window {start} to {end} ns is empty")

    # print the iterations
    print(f"{'iter':>5} {'start_ns':>9} {'cycles':>6} {'step':>4} {'growing':>11} {'dual %':>7} {'vertex %':>8} {'edge %':>7}  window")
    inside = []
    for index in sorted(iterations):
        row = iterations[index]
        within = row["start_ns"] >= start and row["start_ns"] + row["cycles"] <= end
        if within:
            inside.append(row)
        if table or within:
            print(f"{index:5d} {row['start_ns']:9d} {row['cycles']:6d} {row['step']:4d} "
                  f"{row['growing']:5d}/{row['defects']:<5d} {percent(row['dual'], row['vertices']):7.1f} "
                  f"{percent(row['vertex'], row['vertices']):8.1f} {percent(row['edge'], row['edges']):7.1f}  "
                  f"{'in' if within else ''}")

    # summarize the window
    print(f"window {start} to {end} ns, {end - start} core cycles, {len(inside)} whole iterations inside")
    if not inside:
        sys.exit("error: no whole iteration inside the window")
    for key, label in (("dual", "vertex duals"), ("vertex", "vertex elements"), ("edge", "edge elements")):
        whole = "vertices" if key != "edge" else "edges"
        shares = [percent(row[key], row[whole]) for row in inside]
        print(f"{label} changed per iteration in the window: {min(shares):.1f} to {max(shares):.1f} %, "
              f"mean {sum(shares) / len(shares):.1f} %")
    growing = [index for index, row in sorted(iterations.items())
               if row in inside and row["growing"] == row["defects"] and row["step"] > 0]
    print(f"iterations in the window in which every defect grows by a nonzero step: {len(growing)} "
          f"({', '.join(map(str, growing))})")

    # compare the element changes inside and outside the window
    if cycles:
        vertices = inside[0]["vertices"]
        edges = inside[0]["edges"]
        first = min(row["start_ns"] for row in iterations.values())
        within = [changed for time, changed in cycles.items() if start <= time < end]
        before = [changed for time, changed in cycles.items() if start <= time < first]
        after = [changed for time, changed in cycles.items() if time >= end]
        last = max(cycles)
        print(f"element changes from the window's start to the first grow command at {first} ns: "
              f"{sum(c[0] for c in before)} vertex, {sum(c[1] for c in before)} edge")
        for label, group, length in (("inside the window", within, end - start), ("after the window", after, last + 1 - end)):
            if length > 0:
                print(f"element changes {label}: {sum(c[0] for c in group)} vertex, {sum(c[1] for c in group)} edge, "
                      f"{percent(sum(c[0] for c in group), vertices * length):.2f} % of vertex-cycles and "
                      f"{percent(sum(c[1] for c in group), edges * length):.2f} % of edge-cycles over {length} cycles")


def self_test():
    """Feed logs that must be refused and one that must pass."""
    line = ("PROBE tile {tile} iteration 0 start_ns 20 cycles 11 step 1 defects 12 growing 12 "
            "dual 12 vertex 12 of 24 edge 60 of 84")
    good = [line.format(tile=tile) for tile in range(8)] + ["FIGURE peak_start_ns 10", "FIGURE peak_end_ns 400"]
    bad = {
        "no end figure": good[:-1],
        "a tile missing": good[1:],
        "an empty window": good[:8] + ["FIGURE peak_start_ns 400", "FIGURE peak_end_ns 400"],
        "no iteration inside": good[:8] + ["FIGURE peak_start_ns 25", "FIGURE peak_end_ns 400"],
        "no probe lines": good[8:],
    }
    failures = 0
    with tempfile.TemporaryDirectory() as folder:
        path = os.path.join(folder, "probe.log")
        for name, lines in list(bad.items()) + [("a good log", good)]:
            with open(path, "w") as log:
                log.write("\n".join(lines) + "\n")
            try:
                with contextlib.redirect_stdout(io.StringIO()):
                    summarize(path)
                refused = False
            except SystemExit:
                refused = True
            expected = name != "a good log"
            print(f"self-test {name}: {'refused' if refused else 'accepted'}")
            failures += refused != expected
    if failures:
        sys.exit(f"error: {failures} self-test cases went the wrong way")
    print("self-test passed")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log", nargs="?")
    parser.add_argument("--table", action="store_true", help="print every iteration")
    parser.add_argument("--self-test", action="store_true", help="check that bad logs are refused")
    args = parser.parse_args()
    if args.self_test:
        self_test()
        return
    if args.log is None:
        parser.error("give a probe log")
    summarize(args.log, args.table)


if __name__ == "__main__":
    main()
