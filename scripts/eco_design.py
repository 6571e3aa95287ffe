#!/usr/bin/env python3
"""Design description of the ECO's patched copy, with paths from the project's root."""

import argparse
import json
import sys
from pathlib import Path


def prefixed(root, path):
    return str(Path(root) / path)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="design.json of the patched copy")
    parser.add_argument("--root", required=True, help="the copy's folder, from the project's root")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    design = json.loads(Path(args.design).read_text())
    root = args.root.rstrip("/")

    # Point the RTL, bench, cases and model at the copy
    design["files"] = [prefixed(root, path) for path in design["files"]]
    design["inc"] = [prefixed(root, path) for path in design.get("inc") or []]
    bench = design["bench"]
    bench["files"] = [prefixed(root, path) for path in bench["files"]]
    bench["inc"] = [prefixed(root, path) for path in bench.get("inc") or []]
    bench["data"] = [prefixed(root, path) for path in bench.get("data") or []]
    design["model"] = prefixed(root, design["model"])

    # Read each run's case folder from the copy
    cases = prefixed(root, "tests/cases") + "/"
    bench["plusargs"] = [f"{entry} +cases={cases}" for entry in bench["plusargs"]]

    for path in design["files"] + bench["files"] + bench["data"] + [design["model"]]:
        if not Path(path).exists():
            print(f"eco_design: {path} is missing", file=sys.stderr)
            return 1

    Path(args.out).write_text(json.dumps(design, indent=2) + "\n")
    print(f"eco_design: wrote {args.out} with {len(design['files'])} RTL files and "
          f"{len(bench['plusargs'])} bench runs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
