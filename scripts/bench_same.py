#!/usr/bin/env python3
"""Compare the bench and cases of a patched copy with those of the release it starts from."""

import argparse
import filecmp
import json
import os
import re
import sys

KIT_MODEL = re.compile(r"^tb/models/[A-Za-z0-9]+_ASAP7_75t_(L|R|SL)\.v$")

parser = argparse.ArgumentParser()
parser.add_argument("base", help="folder of the earlier release's copy")
parser.add_argument("copy", help="folder of the new copy")
args = parser.parse_args()


def files(root):
    found = set()
    for top in ("tb", "tests"):
        if not os.path.isdir(os.path.join(root, top)):
            sys.exit(f"bench: FAIL {root}/{top} missing")
        for folder, _, names in os.walk(os.path.join(root, top)):
            found.update(os.path.relpath(os.path.join(folder, name), root) for name in names)
    return found


base = files(args.base)
copy = files(args.copy)
failures = []
for path in sorted(base - copy):
    failures.append(f"{path} removed")
for path in sorted(copy - base):
    if not KIT_MODEL.match(path):
        failures.append(f"{path} added")
for path in sorted(base & copy):
    if not filecmp.cmp(os.path.join(args.base, path), os.path.join(args.copy, path), shallow=False):
        failures.append(f"{path} differs")

# runs and plusargs as before, and the bench's files only grown by the added models
designs = []
for root in (args.base, args.copy):
    with open(os.path.join(root, "design.json")) as source:
        designs.append(json.load(source)["bench"])
added_models = sorted(path for path in copy - base if KIT_MODEL.match(path))
for key in designs[0]:
    if key == "files":
        expected = designs[0]["files"][:]
        if sorted(set(designs[1]["files"]) - set(expected)) != added_models or not set(expected) <= set(designs[1]["files"]):
            failures.append("bench files differ by more than the added models")
    elif designs[0][key] != designs[1].get(key):
        failures.append(f"bench {key} differs")
if set(designs[1]) != set(designs[0]):
    failures.append("bench keys differ")

for failure in failures:
    print(f"bench: FAIL {failure}")
if failures:
    sys.exit(1)
print(f"bench: {len(base)} bench and case files equal, {len(added_models)} kit cell models added "
      f"({', '.join(os.path.basename(path) for path in added_models) or 'none'})")
