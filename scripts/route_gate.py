#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--log", required=True, help="log of the detailed routing stage")
parser.add_argument("--pending", required=True, help="open items of the sign-off")
args = parser.parse_args()

violations = []
slacks = {}
with open(args.log) as log:
    for line in log:
        found = re.match(r"route: (\d+) router violations$", line.strip())
        if found:
            violations.append(int(found.group(1)))
        found = re.match(r"timing: (\w+) +setup worst +(-?[\d.]+) ps .*hold worst +(-?[\d.]+) ps .*, extracted$", line.strip())
        if found:
            slacks[found.group(1)] = (float(found.group(2)), float(found.group(3)))

errors = []
if len(violations) != 1:
    errors.append(f"expected one count of router violations in {args.log}, found {len(violations)}")
for scene in ("slow", "fast"):
    if scene not in slacks:
        errors.append(f"no extracted timing of the {scene} corner in {args.log}")

with open(args.pending) as pending:
    rows = {line.split()[0] for line in pending if line.strip() and not line.startswith("#")}

if violations and violations[0] > 0:
    if "thc:routing" in rows:
        print(f"route gate: {violations[0]} router violations, open in the pending list")
    else:
        errors.append(f"{violations[0]} router violations and no thc:routing row in {args.pending}")
for scene, (setup, hold) in sorted(slacks.items()):
    for kind, slack in (("setup", setup), ("hold", hold)):
        if slack >= 0.0:
            print(f"route gate: {scene} {kind} worst {slack:+.1f} ps")
        elif "thc:slack" in rows:
            print(f"route gate: {scene} {kind} worst {slack:+.1f} ps, open in the pending list")
        else:
            errors.append(f"{scene} {kind} worst {slack:+.1f} ps and no thc:slack row in {args.pending}")

for error in errors:
    print(f"route gate: FAIL {error}")
if errors:
    sys.exit(1)
print("route gate: PASS")
