#!/usr/bin/env python3
# Hand-off timing against sign-off

import argparse
import sys
from pathlib import Path

SIDES = {"max": "setup", "min": "hold"}


def endpoint_class(role, end_is_port, start_is_port):
    start = "input" if start_is_port else "register"
    end = "output" if end_is_port else "register"
    return f"{start} to {end}" if role in ("setup", "hold", "output setup", "output hold") else role


def read_plain(path):
    """Slack rows written by the plain timer session."""
    ends, worst = {}, {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] == "slack" and len(fields) == 8:
            _, side, role, end_port, start_port, slack, end, start = fields
            key = (side, end)
            value = (float(slack), endpoint_class(role, end_port == "1", start_port == "1"))
            if key not in ends or value[0] < ends[key][0]:
                ends[key] = value
        elif fields[0] == "worst" and len(fields) == 3:
            worst[fields[1]] = float(fields[2])
        else:
            raise ValueError(f"{path}:{number}: cannot read '{line[:80]}'")
    return ends, worst


def read_signoff(path):
    """Slack and worst rows of a sign-off timing session."""
    ends, worst = {}, {}
    for line in Path(path).read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "slack" and len(fields) == 7:
            _, side, role, end_port, slack, end, start = fields
            start_port = "/" not in start
            key = (side, end)
            value = (float(slack), endpoint_class(role, end_port == "1", start_port))
            if key not in ends or value[0] < ends[key][0]:
                ends[key] = value
        elif fields[0] == "worst" and len(fields) == 3:
            worst[fields[1]] = float(fields[2])
    if not ends or set(worst) != set(SIDES):
        raise ValueError(f"{path}: no slack or worst rows")
    return ends, worst


def by_class(ends, side):
    found = {}
    for (end_side, _), (slack, kind) in ends.items():
        if end_side == side:
            found[kind] = min(slack, found.get(kind, slack))
    return found


def compare(label, plain_path, signoff_path, tolerance, endpoint_tolerance):
    faults = []
    plain, plain_worst = read_plain(plain_path)
    signoff, signoff_worst = read_signoff(signoff_path)
    for side, check in SIDES.items():
        if side not in plain_worst:
            faults.append(f"{label} {check}: no worst slack in {plain_path}")
            continue
        worst_delta = (plain_worst[side] - signoff_worst[side]) * 1000
        if abs(worst_delta) > tolerance:
            faults.append(f"{label} {check}: worst slack differs by {worst_delta:+.2f} ps")

        # Worst slack of each endpoint class
        ours, theirs = by_class(plain, side), by_class(signoff, side)
        class_delta = 0.0
        for kind in sorted(set(ours) | set(theirs)):
            if kind not in ours or kind not in theirs:
                faults.append(f"{label} {check}: {kind} is timed on one side only")
                continue
            delta = (ours[kind] - theirs[kind]) * 1000
            class_delta = max(class_delta, abs(delta))
            if abs(delta) > tolerance:
                faults.append(f"{label} {check}: {kind} worst slack {theirs[kind] * 1000:.1f} ps in sign-off, "
                              f"{ours[kind] * 1000:.1f} ps here ({delta:+.2f} ps)")

        # Every endpoint that either side times
        keys = [key for key in signoff if key[0] == side]
        missing = [key[1] for key in keys if key not in plain]
        extra = [key[1] for key in plain if key[0] == side and key not in signoff]
        deltas = [((plain[key][0] - signoff[key][0]) * 1000, key[1]) for key in keys if key in plain]
        beyond = [(delta, end) for delta, end in deltas if abs(delta) > endpoint_tolerance]
        largest = max(deltas, key=lambda item: abs(item[0])) if deltas else (0.0, "")
        if missing or extra:
            faults.append(f"{label} {check}: {len(missing)} endpoints timed by sign-off only, {len(extra)} here only"
                          f" (first: {(missing + extra)[0]})")
        if beyond:
            faults.append(f"{label} {check}: {len(beyond)} endpoints differ by more than {endpoint_tolerance:g} ps,"
                          f" the most {largest[0]:+.2f} ps at {largest[1]}")
        print(f"{label:22s} {check:5s} sign-off {signoff_worst[side] * 1000:8.2f} ps  plain {plain_worst[side] * 1000:8.2f} ps"
              f"  worst {worst_delta:+6.2f}  classes {class_delta:5.2f}  endpoints {len(deltas):6d} up to {abs(largest[0]):5.2f} ps")
    return faults


def main():
    parser = argparse.ArgumentParser(description="Compare plain-timer slack with sign-off's")
    parser.add_argument("--run", nargs=3, action="append", default=[], metavar=("LABEL", "PLAIN", "SIGNOFF"),
                        help="a session's slack file and sign-off's sta.tsv of the same mode and corner")
    parser.add_argument("--tolerance", type=float, required=True, help="worst slack, ps")
    parser.add_argument("--endpoint-tolerance", type=float, required=True, help="each endpoint, ps")
    arguments = parser.parse_args()
    if not arguments.run:
        print("handoff check: FAIL, no sessions given")
        return 1

    faults = []
    for label, plain, signoff in arguments.run:
        try:
            faults += compare(label, plain, signoff, arguments.tolerance, arguments.endpoint_tolerance)
        except (OSError, ValueError) as error:
            faults.append(f"{label}: {error}")
    for fault in faults:
        print(f"handoff check: FAIL {fault}")
    if faults:
        print(f"handoff check: FAIL, {len(faults)} fault(s)")
        return 1
    print(f"handoff check: PASS, {len(arguments.run)} sessions within {arguments.tolerance:g} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
