#!/usr/bin/env python3
"""Four-state reset simulation from an unknown start."""

import argparse
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import scan_shift  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
BENCHES = {"top": "x_reset_top_tb", "tile": "x_reset_tile_tb"}
CONTROL = {
    "top": ["syn_ready", "corr_valid", "ring_ready", "ring_done"],
    "tile": ["rd_kind", "rd_absorb", "rd_busy", "east_push_out", "east_token_out.valid", "west_token_out.valid"],
}

# Data that the bench makes valid, so that it is checked at least once
OFFERED = {"top": ["corr_data"], "tile": ["rd_node_a", "rd_node_b", "rd_vert_a", "rd_vert_b", "rd_edge"]}

# The self-test takes the reset off the ring controller's done flag
BROKEN_FILE = "qdec_ring_ctrl.sv"
BROKEN_RESET = re.compile(r"if \(!rst_n\)(\s*begin\s*done_q\s*<=)")


def log(message):
    print(message, flush=True)


def rtl_sources(file_list):
    sources = []
    for line in file_list.read_text().splitlines():
        line = line.split("//")[0].strip()
        if line:
            sources.append((ROOT / line).resolve())
    return sources


def break_reset(sources, out):
    """Copy the RTL into out and drop one reset from the copy."""
    copies = []
    changed = False
    for source in sources:
        copy = out / "rtl" / source.name
        copy.parent.mkdir(parents=True, exist_ok=True)
        text = source.read_text()
        if source.name == BROKEN_FILE:
            text, count = BROKEN_RESET.subn(r"if (1'b0)\1", text)
            changed = count == 1
        copy.write_text(text)
        copies.append(copy.resolve())
    if not changed:
        raise RuntimeError(f"the reset of done_q was not found in {BROKEN_FILE}")
    log(f"x-reset: self-test copy of the RTL in {out / 'rtl'} has no reset on done_q of {BROKEN_FILE}")
    return copies


def main():
    parser = argparse.ArgumentParser(description="Check that no control output is unknown after reset.")
    parser.add_argument("--level", choices=sorted(BENCHES), required=True)
    parser.add_argument("--rtl", type=Path, default=ROOT / "rtl/files.f", help="RTL file list")
    parser.add_argument("--netlist", type=Path, help="simulate this netlist instead of the RTL")
    parser.add_argument("--tile-netlist", type=Path, help="the tile's netlist, under the top's")
    parser.add_argument("--model", action="append", default=[], help="model or package source")
    parser.add_argument("--out", type=Path, required=True, help="output folder")
    parser.add_argument("--sim-run", required=True, help="command that runs a file list and a top")
    parser.add_argument("--run-ns", type=float, default=3000.0, help="run time after the reset")
    parser.add_argument("--timeout", type=int, default=600, help="simulation time-out in seconds")
    parser.add_argument("--self-test", action="store_true",
                        help="remove one reset in a copy of the RTL and pass only if that is caught")
    args = parser.parse_args()
    if args.self_test and (args.level != "top" or args.netlist):
        parser.error("--self-test works on the top's RTL")

    out = args.out
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    started = time.time()
    bench = BENCHES[args.level]
    what = "netlist" if args.netlist else "RTL"
    log(f"x-reset: {args.level} {what}, from unknown state, resets held for the minimum length")

    # Collect the sources
    try:
        for path in args.model + [args.netlist, args.tile_netlist]:
            if path is not None and not Path(path).is_file():
                raise RuntimeError(f"missing file {path}")
        if args.netlist:
            modules = scan_shift.read_netlist(args.netlist)
            design = [args.netlist.resolve()]
            if args.tile_netlist:
                modules.update(scan_shift.read_netlist(args.tile_netlist))
                design.append(args.tile_netlist.resolve())
            scan_shift.cell_library(scan_shift.cells_used(modules), out / "cells.v")
            design.insert(0, (out / "cells.v").resolve())
        else:
            if not args.rtl.is_file():
                raise RuntimeError(f"missing file list {args.rtl}")
            design = rtl_sources(args.rtl)
            missing = [str(path) for path in design if not path.is_file()]
            if missing:
                raise RuntimeError("missing RTL " + ", ".join(missing))
            if args.self_test:
                design = break_reset(design, out)
    except (RuntimeError, scan_shift.NetlistError, OSError) as error:
        log(f"x-reset: FAIL, {error}")
        return 1

    files = [str(path) for path in design]
    files += [str(Path(path).resolve()) for path in args.model]
    files += [str((ROOT / "tb/xreset" / name).resolve()) for name in ("x_reset_watch.sv", f"{bench}.sv")]
    (out / "files.f").write_text("\n".join(files) + "\n")

    # Run the bench
    command = scan_shift.sim_command(args.sim_run) + [str((out / "files.f").resolve()), bench,
                                                      f"+run_ns={args.run_ns}"]
    log(f"x-reset: running {' '.join(command)}")
    status = None
    with open(out / "sim.log", "w") as sim_log:
        try:
            status = subprocess.run(command, stdout=sim_log, stderr=subprocess.STDOUT,
                                    timeout=args.timeout, cwd=out).returncode
        except subprocess.TimeoutExpired:
            log(f"x-reset: simulation passed its time-out of {args.timeout} s")
        except OSError as error:
            log(f"x-reset: simulator did not start: {error}")
    text = (out / "sim.log").read_text(errors="replace")
    log(f"x-reset: simulation ended with status {status} after {time.time() - started:.0f} s")

    # Report each output
    rows = {}
    for match in re.finditer(r"XRESET (\S+) (judged|info) samples (\d+) unknown (\d+) first ([\d.]+)", text):
        rows[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)), float(match.group(5)))
    failures = []
    log(f"{'output':<24} {'kind':<7} {'samples':>8} {'unknown':>8} {'first X ns':>10}  result")
    for name, (kind, samples, unknown, first) in rows.items():
        if kind == "info":
            verdict = "reported only"
        elif unknown:
            verdict = "FAIL"
            failures.append(name)
        elif samples == 0 and name in OFFERED[args.level]:
            verdict = "FAIL (valid never rose)"
        elif samples == 0:
            verdict = "PASS (no valid seen)"
        else:
            verdict = "PASS"
        first_text = f"{first:.1f}" if unknown else "-"
        log(f"{name:<24} {kind:<7} {samples:>8} {unknown:>8} {first_text:>10}  {verdict}")
    for name in CONTROL[args.level] + OFFERED[args.level]:
        if name not in rows:
            log(f"x-reset: FAIL, no report for {name}")
            failures.append(name)
        elif rows[name][1] == 0:
            log(f"x-reset: FAIL, {name} was never sampled, or its valid never rose")
            failures.append(name)
    if status != 0:
        failures.append(f"simulator status {status}")
    if "XRESET DONE" not in text:
        failures.append("run not finished")

    elapsed = time.time() - started
    if args.self_test:
        # Only a finished run that shows the unknown on ring_done counts
        caught = "XRESET DONE" in text and "ring_done" in rows and rows["ring_done"][2] > 0
        log(f"x-reset: self-test {'PASS' if caught else 'FAIL'}, the removed reset was "
            f"{'caught' if caught else 'not caught'} ({elapsed:.0f} s)")
        return 0 if caught else 1
    if failures:
        log(f"x-reset: {args.level} {what} FAIL on {', '.join(failures)} ({elapsed:.0f} s); see {out / 'sim.log'}")
        return 1
    log(f"x-reset: {args.level} {what} PASS ({elapsed:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
