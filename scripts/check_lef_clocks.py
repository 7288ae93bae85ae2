#!/usr/bin/env python3
# Clock pins of the hand-off abstracts

import argparse
import re
import sys
from pathlib import Path


def liberty_clocks(path):
    """Pins that a timing view marks as clocks."""
    clocks, pin = set(), None
    for line in Path(path).read_text().splitlines():
        found = re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)', line)
        if found:
            pin = found.group(1)
        elif pin and re.match(r"\s*clock\s*:\s*true\s*;", line):
            clocks.add(pin)
    return clocks


def lef_uses(path, macro):
    """USE of each pin of one macro, None where a pin has no USE line."""
    uses, inside, pin = {}, False, None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words[:2] == ["MACRO", macro]:
            inside = True
        elif inside and words[:2] == ["END", macro]:
            break
        elif inside and words[:1] == ["PIN"] and len(words) > 1:
            pin = words[1]
            uses[pin] = None
        elif inside and pin and words[:1] == ["USE"] and len(words) > 1:
            uses[pin] = words[1].rstrip(";")
        elif inside and pin and words[:2] == ["END", pin]:
            pin = None
    return uses


def main():
    parser = argparse.ArgumentParser(description="Check that every clock pin of an abstract is USE CLOCK")
    parser.add_argument("--view", nargs=3, action="append", default=[], metavar=("MACRO", "LEF", "LIB"),
                        help="an abstract and a timing view of the same macro")
    arguments = parser.parse_args()
    if not arguments.view:
        print("lef clocks: FAIL, no abstracts given")
        return 1

    faults = []
    for macro, lef, lib in arguments.view:
        try:
            clocks = liberty_clocks(lib)
            uses = lef_uses(lef, macro)
        except OSError as error:
            faults.append(str(error))
            continue
        if not clocks:
            faults.append(f"{lib}: no clock pin in the timing view")
        if not uses:
            faults.append(f"{lef}: no macro {macro} or no pins")
        for pin in sorted(clocks):
            use = uses.get(pin, "missing") or "no USE line"
            state = "ok" if use == "CLOCK" else "FAIL"
            print(f"lef clocks: {macro} {pin}: USE {use} {state}")
            if state != "ok":
                faults.append(f"{lef}: clock pin {pin} is USE {use}")
        for pin, use in sorted(uses.items()):
            if use == "CLOCK" and pin not in clocks:
                faults.append(f"{lef}: {pin} is USE CLOCK but no clock in {lib}")
    for fault in faults:
        print(f"lef clocks: FAIL {fault}")
    if faults:
        return 1
    print(f"lef clocks: PASS, {len(arguments.view)} abstracts")
    return 0


if __name__ == "__main__":
    sys.exit(main())
