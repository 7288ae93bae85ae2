#!/usr/bin/env python3
# Hand-off manifest

import argparse
import hashlib
import json
import os
import re
import subprocess
import sys

KINDS = {
    ".gds": "layout",
    ".lef": "abstract",
    ".lib": "timing view",
    ".v": "netlist",
    ".sv": "simulation model",
    ".spef": "parasitics",
    ".sdc": "constraints",
    ".rst": "integration guide",
}

# The kit has one set of extraction rules, so one SPEF serves every corner
SPEF_CORNERS = "slow, typical, fast (the kit's only RC corner)"


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*arguments):
    result = subprocess.run(["git", *arguments], capture_output=True, text=True)
    if result.returncode != 0:
        raise RuntimeError(f"git {' '.join(arguments)} failed: {result.stderr.strip()}")
    return result.stdout


def describe(name):
    suffix = os.path.splitext(name)[1]
    corner = re.search(r"[_.](slow|typical|fast)\.(lib|sdc)$", name)
    if suffix == ".spef":
        corner = SPEF_CORNERS
    elif corner:
        corner = corner.group(1)
    else:
        corner = ""
    return KINDS.get(suffix, "other"), corner


def reference_pins(path):
    """Clock and register pin of each '#   CLOCK PIN ARRIVAL ps' line in a constraints file's header."""
    pins = {}
    with open(path) as stream:
        for line in stream:
            if not line.startswith("#"):
                break
            found = re.match(r"#\s{3}(\S+) (\S+) [-0-9.]+ ps$", line.rstrip("\n"))
            if found:
                pins[found.group(1)] = found.group(2)
    return pins


def main():
    parser = argparse.ArgumentParser(description="Check the hand-off folder and write its manifest")
    parser.add_argument("--root", required=True, help="hand-off folder")
    parser.add_argument("--copy", nargs=2, action="append", default=[], metavar=("FILE", "SOURCE"),
                        help="a file copied from SOURCE, which must still match it")
    parser.add_argument("--made", nargs=2, action="append", default=[], metavar=("FILE", "INPUTS"),
                        help="a file written from the comma-separated INPUTS, which must not be newer")
    parser.add_argument("--estimate", action="append", default=[], metavar="FILE",
                        help="a file that rests on the SRAMs' typical-only views")
    parser.add_argument("--external", action="append", default=[], metavar="PATH",
                        help="a file that the constraints source and the hand-off leaves out")
    parser.add_argument("--database", action="append", default=[], metavar="PATH",
                        help="a routed database that the files come from, recorded by its digest")
    arguments = parser.parse_args()

    # Remove the last manifest, so that a failed run leaves none
    root = os.path.abspath(arguments.root)
    for name in ("manifest.json", "SHA256SUMS"):
        if os.path.exists(os.path.join(root, name)):
            os.remove(os.path.join(root, name))

    faults = []
    entries = []
    estimates = {os.path.abspath(name) for name in arguments.estimate}
    sources = [(name, [source], "copy") for name, source in arguments.copy]
    sources += [(name, inputs.split(","), "made") for name, inputs in arguments.made]
    listed = {os.path.abspath(name) for name, _, _ in sources}
    for name in estimates - listed:
        faults.append(f"{name}: marked as an estimate but not listed")

    # Take the digests of the databases
    databases = {}
    for name in arguments.database:
        if os.path.isfile(name) and os.path.getsize(name) > 0:
            databases[name] = sha256(name)
        else:
            faults.append(f"{name}: database missing or empty")

    # Check each file and take its digest
    for name, inputs, how in sources:
        path = os.path.abspath(name)
        relative = os.path.relpath(path, root)
        if relative.startswith(".."):
            faults.append(f"{name}: outside {arguments.root}")
            continue
        if not os.path.isfile(path):
            faults.append(f"{relative}: missing")
            continue
        size = os.path.getsize(path)
        if size == 0:
            faults.append(f"{relative}: empty")
            continue
        digest = sha256(path)
        for source in inputs:
            if not os.path.isfile(source):
                faults.append(f"{relative}: its source {source} is missing")
            elif how == "copy" and sha256(source) != digest:
                faults.append(f"{relative}: differs from {source}, which changed after the copy")
            elif how == "made" and os.path.getmtime(source) > os.path.getmtime(path):
                faults.append(f"{relative}: older than {source}, which changed after it was written")
        kind, corner = describe(relative)
        entry = {
            "file": relative,
            "level": relative.split(os.sep)[0] if os.sep in relative else "",
            "kind": kind,
            "corner": corner,
            "bytes": size,
            "sha256": digest,
            "from": inputs,
        }
        if path in estimates:
            entry["estimate"] = "rests on the SRAMs' typical-only timing views"
        if kind == "constraints":
            entry["reference_pins"] = reference_pins(path)
        entries.append(entry)
        print(f"handoff: {relative:44s} {size:>12,d} bytes  {digest[:16]}")

    if faults:
        for fault in faults:
            print(f"handoff: FAIL {fault}")
        print(f"handoff: FAIL, {len(faults)} fault(s), no manifest written")
        return 1

    # Record the commit, dirty when the tree has changes not committed
    try:
        commit = git("rev-parse", "HEAD").strip()
        dirty = bool(git("status", "--porcelain").strip())
    except RuntimeError as error:
        print(f"handoff: FAIL {error}")
        return 1
    entries.sort(key=lambda entry: entry["file"])
    manifest = {
        "design": "qdec_top",
        "commit": commit + (" dirty" if dirty else ""),
        "generated": "written by scripts/handoff_manifest.py; do not edit",
        "databases": databases,
        "external": [{"file": name, "note": "sourced by the constraints, not part of the hand-off"}
                     for name in arguments.external],
        "files": entries,
    }
    with open(os.path.join(root, "manifest.json"), "w") as stream:
        json.dump(manifest, stream, indent=2)
        stream.write("\n")
    with open(os.path.join(root, "SHA256SUMS"), "w") as stream:
        for entry in entries:
            stream.write(f"{entry['sha256']}  {entry['file']}\n")
    print(f"handoff: {len(entries)} files from {manifest['commit']}, manifest in {arguments.root}/manifest.json")
    return 0


if __name__ == "__main__":
    sys.exit(main())
