import argparse
import sys

parser = argparse.ArgumentParser(description="compare a replay of the constraint view with the sign-off's timing")
parser.add_argument("--signoff", required=True, help="the sign-off's sta.tsv of the mode and corner")
parser.add_argument("--audit", required=True, help="the sign-off's audit.tsv of the mode")
parser.add_argument("--replay", required=True, help="the replay's table")
parser.add_argument("--label", required=True, help="mode and corner, as printed")
parser.add_argument("--tolerance", type=float, default=1.0, help="ps")
parser.add_argument("--show", type=int, default=20, help="differences printed in full")
args = parser.parse_args()


def rows(path):
    try:
        with open(path) as table:
            lines = [line.rstrip("\n").split("\t") for line in table]
    except OSError as error:
        print(f"FAIL {args.label}: cannot read {path}: {error.strerror}")
        sys.exit(1)
    if not lines or lines[-1] != ["end"]:
        print(f"FAIL {args.label}: {path} is cut short")
        sys.exit(1)
    return lines[:-1]


# the two timers escape the brackets of flat names differently
def name(text):
    return text.replace("\\", "")


# worst slack in ps by side, check and endpoint, over the path groups
def slacks(lines, unit, path):
    worst = {}
    for fields in lines:
        if fields[0] != "slack":
            continue
        if unit == 1000.0 and len(fields) == 7:
            side, check, _, value, endpoint = fields[1:6]
        elif unit == 1.0 and len(fields) == 6:
            side, check, value, endpoint = fields[1:5]
        else:
            print(f"FAIL {args.label}: unread line in {path}: {' '.join(fields)}")
            sys.exit(1)
        key = (side, check, name(endpoint))
        slack = float(value) * unit
        worst[key] = min(slack, worst.get(key, slack))
    return worst


signoff_lines = rows(args.signoff)
replay_lines = rows(args.replay)
audit_lines = rows(args.audit)
for fields in replay_lines:
    if fields[0] not in ("slack", "unannotated", "unconstrained", "idle") or len(fields) < 2:
        print(f"FAIL {args.label}: unread line in {args.replay}: {' '.join(fields)}")
        sys.exit(1)
signoff = slacks(signoff_lines, 1000.0, args.signoff)
replay = slacks(replay_lines, 1.0, args.replay)
if not signoff or not replay:
    print(f"FAIL {args.label}: no slack in {args.signoff if not signoff else args.replay}")
    sys.exit(1)

# failures, largest first when printed
failures = []


def fail(text, size=float("inf")):
    failures.append((size, text))


# per endpoint and check
worst_gap, worst_key = 0.0, None
for key in sorted(signoff.keys() | replay.keys()):
    side, check, endpoint = key
    if key not in replay:
        fail(f"{check} at {endpoint} constrained in the sign-off only ({signoff[key]:.3f} ps)")
        continue
    if key not in signoff:
        fail(f"{check} at {endpoint} constrained in the replay only ({replay[key]:.3f} ps)")
        continue
    gap = replay[key] - signoff[key]
    if abs(gap) > abs(worst_gap) or worst_key is None:
        worst_gap, worst_key = gap, key
    if abs(gap) > args.tolerance:
        fail(f"{check} at {endpoint}: sign-off {signoff[key]:.3f} ps, replay {replay[key]:.3f} ps ({gap:+.3f})", abs(gap))

# unconstrained endpoints and nets without parasitics
signoff_loose = sorted(name(f[2]) for f in audit_lines if f[:2] == ["unconstrained", "endpoints"])
replay_loose = sorted(name(f[1]) for f in replay_lines if f[0] == "unconstrained")
if len(signoff_loose) != len(replay_loose):
    fail(f"unconstrained endpoints: sign-off {len(signoff_loose)}, replay {len(replay_loose)} "
         f"({' '.join(sorted(set(signoff_loose) ^ set(replay_loose))[:5])})")
for fields in replay_lines:
    if fields[0] == "unannotated":
        fail(f"no parasitics for the net of {name(fields[1])}")

failures.sort(key=lambda failure: -failure[0])
for _, text in failures[:args.show]:
    print(f"FAIL {args.label} {text}")
if len(failures) > args.show:
    print(f"FAIL {args.label} and {len(failures) - args.show} more")
summary = f"{len(signoff)} checks, {len(replay_loose)} unconstrained endpoints"
if worst_key:
    side, check, endpoint = worst_key
    summary += f", worst difference {worst_gap:+.4f} ps ({check} at {endpoint})"
if failures:
    print(f"FAIL {args.label}: {len(failures)} failures; {summary}")
    sys.exit(1)
print(f"PASS {args.label}: {summary}")
