#!/usr/bin/env python3
"""Scan chains of a release against the integration guide."""

import argparse
import re
import sys


def guide_table(path, release):
    """Read the guide's table of the release's chains: chain, clock, length, inverts."""
    lines = open(path).read().splitlines()
    header = None
    for index, line in enumerate(lines):
        words = line.split()
        if words[:2] == ["Chain", "Clock"] and release in words and "Inverts" in words:
            header = index
            break
    if header is None:
        raise SystemExit(f"check_chains: FAIL, {path} has no chain table of release {release}")
    column = lines[header].split().index(release)
    rows = {}
    for line in lines[header + 2:]:
        if line.startswith("="):
            break
        words = line.split()
        if len(words) != len(lines[header].split()) or not words[0].isdigit():
            raise SystemExit(f"check_chains: FAIL, {path}: row '{line}' unparsed")
        inverts = words[-1]
        if inverts not in ("yes", "no"):
            raise SystemExit(f"check_chains: FAIL, {path}: row '{line}' gives no polarity")
        rows[int(words[0])] = (words[1], int(words[column].replace(",", "")), inverts == "yes")
    if not rows:
        raise SystemExit(f"check_chains: FAIL, the chain table of release {release} in {path} is empty")
    return rows


def shift_log(path):
    """Read the scan shift check's chain lines: chain, length, inverts, clock, result."""
    chains = {}
    passed = False
    pattern = re.compile(r"^\s*(\d+)\s+(\d+)\s+([01])\s+(\w+)\s+\d+\s+\d+\s+\d+\s+(PASS|FAIL)$")
    for line in open(path):
        match = pattern.match(line)
        if match:
            chain, length, inverted, clock, result = match.groups()
            chains[int(chain)] = (clock, int(length), inverted == "1", result)
        elif re.match(r"^scan-shift: qdec_top PASS, \d+ chains", line):
            passed = True
    if not chains:
        raise SystemExit(f"check_chains: FAIL, {path} has no chain lines")
    if not passed:
        raise SystemExit(f"check_chains: FAIL, {path} does not end in a passing scan shift")
    return chains


def main():
    parser = argparse.ArgumentParser(description="Hold the traced scan chains to the guide's table.")
    parser.add_argument("--log", required=True, help="log of the scan shift check")
    parser.add_argument("--guide", required=True, help="the integration guide")
    parser.add_argument("--release", required=True, help="the column of the guide's table")
    args = parser.parse_args()

    expected = guide_table(args.guide, args.release)
    traced = shift_log(args.log)
    failures = 0
    for chain, (clock, length, inverts) in sorted(expected.items()):
        if chain not in traced:
            print(f"FAIL  chain {chain} is in the guide but not in the scan shift log")
            failures += 1
            continue
        seen_clock, seen_length, seen_inverts, result = traced[chain]
        good = (seen_clock, seen_length, seen_inverts, result) == (clock, length, inverts, "PASS")
        print(f"{'ok   ' if good else 'FAIL '} chain {chain}: {seen_clock}, {seen_length} flip-flops, "
              f"{'inverts' if seen_inverts else 'does not invert'}, shift {result}; the guide gives {clock}, "
              f"{length}, {'inverts' if inverts else 'does not invert'}")
        failures += 0 if good else 1
    print(f"check_chains: {'PASS' if failures == 0 else 'FAIL'} ({len(expected)} chains of release "
          f"{args.release}, {failures} failed)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
