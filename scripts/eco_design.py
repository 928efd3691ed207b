#!/usr/bin/env python3
"""Write the design file of a patched copy: every path of the copy's own design file is prefixed with the copy's
folder, and each bench run reads the copy's cases."""

import argparse
import json
import os
import sys

parser = argparse.ArgumentParser()
parser.add_argument("copy", help="folder of the patched copy, relative to the project's root")
parser.add_argument("out")
args = parser.parse_args()

with open(os.path.join(args.copy, "design.json")) as source:
    design = json.load(source)


def prefixed(path):
    full = os.path.join(args.copy, path)
    if not os.path.exists(full):
        sys.exit(f"eco: FAIL {full} named by the copy's design file does not exist")
    return full


design["files"] = [prefixed(path) for path in design["files"]]
design["inc"] = [prefixed(path) for path in design["inc"]]
bench = design["bench"]
for key in ("files", "inc", "data"):
    bench[key] = [prefixed(path) for path in bench[key]]
cases = [path for path in bench["data"] if path.endswith("tests/cases")]
if len(cases) != 1:
    sys.exit("eco: FAIL the copy's bench has no single case folder")
bench["plusargs"] = [f"{run} +cases={cases[0]}" for run in bench["plusargs"]]
for key in ("model",):
    design[key] = prefixed(design[key])
design["flow"]["sdc"] = list(design["flow"]["sdc"])

with open(args.out, "w") as out:
    json.dump(design, out, indent=2)
    out.write("\n")
print(f"eco: {args.out} names {len(design['files'])} sources of {args.copy}")
