#!/usr/bin/env python3
"""Flat timing inputs and summary"""

import argparse
import re
import sys
import tomllib
from pathlib import Path

OCV_DERATE = 0.05
MIN_ANNOTATED = 0.99
PHYSICAL_ONLY = re.compile(r"^\s*(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_(L|SL|R)\s+\S+\s*\(\s*\)\s*;\s*$")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(")
SPARE = re.compile(r"^(u_tile\d+/)?spare_g\d+_\w+/\w+$")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}


def library_cells(paths):
    cells = set()
    for path in paths:
        for match in re.finditer(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", Path(path).read_text(), re.M):
            cells.add(match.group(1))
    return cells


def port_loads(netlist, name):
    """Count the cell pins that a top input bit drives, or -1 for no such input"""
    text = Path(netlist).read_text()
    base = name.split("[")[0]
    if not re.search(r"^\s*input\s+(\[[^]]*\]\s*)?" + re.escape(base) + r"\s*;", text, re.M):
        return -1
    return len(re.findall(r"\.\w+\(\s*" + re.escape(name) + r"\s*\)", text))


def strip_netlist(source, target):
    """Copy a netlist without its physical-only cells, and count both kinds"""
    kept = []
    masters = {}
    modules = set()
    removed = 0
    for line in Path(source).read_text().splitlines(keepends=True):
        if PHYSICAL_ONLY.match(line):
            removed += 1
            continue
        kept.append(line)
        module = re.match(r"^\s*module\s+(\w+)", line)
        if module:
            modules.add(module.group(1))
            continue
        instance = INSTANCE.match(line)
        if instance and instance.group(1) not in KEYWORDS:
            masters[instance.group(1)] = masters.get(instance.group(1), 0) + 1
    Path(target).write_text("".join(kept))
    return masters, modules, removed


def prepare(args):
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    failures = []

    # Netlists without fill, decap and taps, which have no timing views
    cells = library_cells(args.lib)
    print(f"flat_timing: {len(cells)} library cells in {len(args.lib)} files")
    masters = {}
    modules = set()
    for level, source in (("top", args.top_netlist), ("tile", args.tile_netlist)):
        found, defined, removed = strip_netlist(source, out / f"{level}.v")
        modules |= defined
        for master, count in found.items():
            masters[master] = masters.get(master, 0) + count
        print(f"flat_timing: {level} netlist {source}, {sum(found.values())} instances, "
              f"{removed} fill, decap and tap cells left out")
    unlinked = {master: count for master, count in masters.items() if master not in cells and master not in modules}
    for master, count in sorted(unlinked.items()):
        failures.append(f"{count} instances of {master}, which no library or module defines")

    # Variation and uncertainty of sign-off's limits, which must agree at both levels
    uncertainty = set()
    for path in args.limits:
        limits = tomllib.loads(Path(path).read_text())
        for clock in limits.get("timing", {}).get("clock", []):
            uncertainty.add(tuple(clock["uncertainty_ns"]))
    if len(uncertainty) != 1:
        failures.append(f"limits give {len(uncertainty)} different clock uncertainties {sorted(uncertainty)}")
    else:
        hold, setup = next(iter(uncertainty))
        (out / "limits.tcl").write_text(
            "# Variation and uncertainty\n"
            f"set ocv_derate {OCV_DERATE}\n"
            f"set setup_uncertainty {setup * 1000:g}\n"
            f"set hold_uncertainty {hold * 1000:g}\n")
        print(f"flat_timing: derate {OCV_DERATE:.0%}, uncertainty {setup * 1000:g} ps setup, {hold * 1000:g} ps hold")

    for failure in failures:
        print(f"FAIL  {failure}")
    return 1 if failures else 0


def read_figures(path):
    figures = {}
    for line in path.read_text().splitlines():
        name, _, value = line.partition(" ")
        figures[name] = value
    return figures


def slack(figures, name):
    return f"{float(figures[name]):.1f}" if name in figures else "-"


def cell_count(path):
    return sum(1 for line in Path(path).read_text().splitlines()
               if INSTANCE.match(line) and INSTANCE.match(line).group(1) not in KEYWORDS)


def summary(args):
    failures = []
    rows = []
    top_cells = cell_count(args.top_netlist)
    tile_cells = cell_count(args.tile_netlist)

    for run in args.run:
        run = Path(run)
        name = run.name
        summary_file = run / "summary.txt"
        if not summary_file.exists():
            failures.append(f"{name}: no summary, the timing run did not finish")
            rows.append((*name.split("_", 1), "-", "-", "-", "-", "-", "-", "-", "-", "did not run"))
            continue
        figures = read_figures(summary_file)
        if figures.get("finished") != "1":
            failures.append(f"{name}: the timing run stopped before its end")
        print(f"flat_timing: {name}")

        # Slack
        try:
            setup_wns = float(figures["setup_wns"])
            setup_tns = float(figures["setup_tns"])
            hold_wns = float(figures["hold_wns"])
            hold_tns = float(figures["hold_tns"])
        except (KeyError, ValueError):
            failures.append(f"{name}: slack figures missing")
            rows.append((*name.split("_", 1), "-", "-", "-", "-", "-", "-", "-", "-", "no figures"))
            continue
        if setup_wns < 0:
            failures.append(f"{name}: setup WNS {setup_wns:.1f} ps, TNS {setup_tns:.1f} ps")
        if hold_wns < 0:
            failures.append(f"{name}: hold WNS {hold_wns:.1f} ps, TNS {hold_tns:.1f} ps")

        # Parasitic annotation by level
        share = 0.0
        report = (run / "unannotated.rpt").read_text() if (run / "unannotated.rpt").exists() else ""
        counts = re.findall(r"Found (\d+) (unannotated|partially unannotated) drivers", report)
        if len(counts) != 2:
            failures.append(f"{name}: no parasitic annotation report")
        else:
            # Leave out the spare cells' outputs, which stay open until a
            # change uses them and so have no wire to annotate
            pins = re.findall(r"^\s*(\S+/\S+|\S+)\s*$", report.split("drivers.", 1)[-1], re.M)
            spares = [pin for pin in pins if SPARE.match(pin)]
            pins = [pin for pin in pins if not SPARE.match(pin)]
            missing = sum(int(count) for count, _ in counts) - len(spares)
            drivers = int(figures.get("drivers", "0")) - len(spares)
            share = 1 - missing / drivers if drivers else 0.0
            print(f"flat_timing:   {missing} of {drivers} drivers without full parasitics, {share:.2%} annotated, "
                  f"{len(spares)} open spare outputs left out")
            if share < MIN_ANNOTATED:
                failures.append(f"{name}: parasitics annotate {share:.2%} of the drivers (at least {MIN_ANNOTATED:.0%})")
            levels = {}
            for pin in pins:
                level = pin.split("/")[0] if pin.startswith("u_tile") and "/" in pin else "top"
                levels[level] = levels.get(level, 0) + 1
            for level, count in sorted(levels.items()):
                size = top_cells if level == "top" else tile_cells
                print(f"flat_timing:   {level}: {count} drivers without full parasitics of {size} cells")
                if count > (1 - MIN_ANNOTATED) * size:
                    failures.append(f"{name}: {level} has {count} drivers without parasitics")

        # Endpoints without a check
        text = (run / "unconstrained.rpt").read_text() if (run / "unconstrained.rpt").exists() else None
        if text is None:
            failures.append(f"{name}: no unconstrained endpoint report")
        else:
            found = re.search(r"There (?:is|are) (\d+) unconstrained endpoints?", text)
            if found:
                # Each endpoint stands alone on a line. The timer restates the count as an
                # error line at the end, which must agree with the first line.
                listed = []
                for line in text.splitlines()[1:]:
                    line = line.strip()
                    restated = re.match(r"\[ERROR STA-9764\] check_setup: (\d+) unconstrained endpoint", line)
                    if restated and restated.group(1) == found.group(1):
                        continue
                    if re.fullmatch(r"\S+", line):
                        listed.append(line)
                    elif line:
                        failures.append(f"{name}: unparsed line in the unconstrained endpoint report: {line}")
                if len(listed) != int(found.group(1)):
                    failures.append(f"{name}: {found.group(1)} unconstrained endpoints, {len(listed)} listed")
                # Accept only top inputs that drive nothing in the top netlist
                loaded = [endpoint for endpoint in listed if port_loads(args.top_netlist, endpoint) != 0]
                if loaded:
                    failures.append(f"{name}: {len(loaded)} unconstrained endpoints, {', '.join(loaded[:4])}")
                if len(listed) > len(loaded):
                    print(f"flat_timing:   {len(listed) - len(loaded)} unconstrained endpoints are top inputs "
                          f"that drive nothing: {', '.join(sorted(set(listed) - set(loaded))[:4])} ...")
            elif text.strip():
                failures.append(f"{name}: unparsed line in the unconstrained endpoint report: {text.splitlines()[0]}")

        cross = (f"{float(figures['cross_max_slack']):.1f} {figures['cross_max_from']} -> {figures['cross_max_to']}"
                 if "cross_max_slack" in figures else "none")
        rows.append((figures.get("mode", "-"), figures.get("corner", "-"), f"{setup_wns:.1f}", f"{setup_tns:.1f}",
                     f"{hold_wns:.1f}", f"{hold_tns:.1f}", f"{share:.2%}",
                     slack(figures, "spine_max_slack"), slack(figures, "spine_min_slack"),
                     slack(figures, "cross_min_slack"), cross))

    # Table
    header = ("Mode", "Corner", "Setup WNS", "Setup TNS", "Hold WNS", "Hold TNS", "Annotated", "Spine setup",
              "Spine hold", "Boundary hold", "Worst cross-boundary setup path")
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
    lines = ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in [header] + rows]
    lines.append("")
    lines.append("Slack in ps. Spine paths run between the top's own registers, boundary paths through a tile port.")
    lines.append("")
    lines += [f"FAIL  {failure}" for failure in failures]
    lines.append(f"flat timing: {'PASS' if not failures else 'FAIL'} ({len(failures)} failed)")
    text = "\n".join(lines) + "\n"
    Path(args.out).write_text(text)
    print(text, end="")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("prepare")
    command.add_argument("--top-netlist", required=True)
    command.add_argument("--tile-netlist", required=True)
    command.add_argument("--lib", action="append", default=[])
    command.add_argument("--limits", action="append", default=[])
    command.add_argument("--out", required=True)
    command = commands.add_parser("summary")
    command.add_argument("--run", action="append", default=[])
    command.add_argument("--top-netlist", required=True)
    command.add_argument("--tile-netlist", required=True)
    command.add_argument("--out", required=True)
    args = parser.parse_args()
    return prepare(args) if args.command == "prepare" else summary(args)


if __name__ == "__main__":
    sys.exit(main())
