#!/usr/bin/env python3
"""Hold the frozen table's exceptions of a sign-off configuration to the logic cells that the ECO stage removed."""

import sys
import tomllib

removed_list, config = sys.argv[1:3]
removed = []
with open(removed_list) as source:
    for line in source:
        kind, name = line.split(maxsplit=1)
        # removed fill is no change of placement to the frozen check, which refuses exceptions that match nothing
        if kind == "logic":
            removed.append(name.strip())
        elif kind not in ("fill", "net"):
            sys.exit(f"eco: FAIL unparsed line in {removed_list}: {line.strip()}")
with open(config, "rb") as source:
    listed = tomllib.load(source).get("frozen", {}).get("except")
if listed is None:
    sys.exit(f"eco: FAIL {config} has no frozen exceptions")

missing = sorted(set(removed) - set(listed))
extra = sorted(set(listed) - set(removed))
for name in missing:
    print(f"eco: {name} removed by the ECO but not excepted in {config}")
for name in extra:
    print(f"eco: {name} excepted in {config} but not removed by the ECO")
if missing or extra:
    print(f"eco: FAIL the frozen exceptions of {config} differ from the cells removed")
    sys.exit(1)
print(f"eco: the {len(listed)} frozen exceptions of {config} are the cells removed")
