#!/usr/bin/env python3
"""Design description of the patched copy."""

import argparse
import filecmp
import json
import os


def main():
    parser = argparse.ArgumentParser(description="Write the design description of a patched copy of the sources.")
    parser.add_argument("--design", required=True, help="the copy's own design description")
    parser.add_argument("--root", required=True, help="the copy's folder, from the project's root")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)

    def moved(path):
        return os.path.join(args.root, path)

    # Keep the project's own file where the copy is the same, so that the
    # tile's sources stay those of its own sign-off
    def patched(path):
        copy = moved(path)
        if os.path.exists(path) and filecmp.cmp(path, copy, shallow=False):
            return path
        return copy

    # Point the sources, bench, cases and model at the copy
    design["files"] = [patched(path) for path in design["files"]]
    bench = design["bench"]
    bench["files"] = [patched(path) for path in bench["files"]]
    bench["data"] = [moved(path) for path in bench["data"]]
    cases = moved("tests/cases")
    bench["plusargs"] = [f"{plusargs} +case_dir={cases}" for plusargs in bench["plusargs"]]
    design["model"] = moved(design["model"])

    for path in design["files"] + bench["files"] + bench["data"] + [design["model"]]:
        if not os.path.exists(path):
            raise SystemExit(f"design_json: {path} is missing")

    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"design_json: wrote {args.out} with {len(design['files'])} sources and {len(bench['plusargs'])} runs")
    return 0


if __name__ == "__main__":
    raise SystemExit(main())
