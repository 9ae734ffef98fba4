"""Compare a speed grade's limits file with the locked limits file of its level, entry by entry.

Both files are read as TOML and flattened to entries (a list of tables by its place, as timing.clock[0].period_ns).
Every entry that differs is printed with both values; the check fails unless exactly the entries given by --expect
differ, each with the value given there.
"""

import argparse
import sys
import tomllib


def flatten(value, path, out):
    if isinstance(value, dict):
        for key in value:
            flatten(value[key], f"{path}.{key}" if path else key, out)
    elif isinstance(value, list) and value and all(isinstance(item, dict) for item in value):
        for index, item in enumerate(value):
            flatten(item, f"{path}[{index}]", out)
    else:
        out[path] = value
    return out


def read(path):
    with open(path, "rb") as handle:
        return flatten(tomllib.load(handle), "", {})


parser = argparse.ArgumentParser()
parser.add_argument("--locked", required=True)
parser.add_argument("--grade", required=True)
parser.add_argument("--expect", action="append", default=[], metavar="ENTRY=VALUE",
                    help="an entry that the grade changes and its value in TOML, as timing.clock[0].period_ns=0.833")
args = parser.parse_args()

locked = read(args.locked)
grade = read(args.grade)
expected = {}
for item in args.expect:
    entry, _, value = item.partition("=")
    if not value:
        sys.exit(f"--expect {item}: no value")
    expected[entry] = tomllib.loads(f"v = {value}")["v"]

failed = False
differing = sorted(entry for entry in set(locked) | set(grade) if locked.get(entry, None) != grade.get(entry, None))
print(f"{args.grade} against {args.locked}: {len(differing)} entries differ")
for entry in differing:
    old = locked.get(entry, "(absent)")
    new = grade.get(entry, "(absent)")
    if entry not in expected:
        verdict = "not a grade entry"
        failed = True
    elif new != expected[entry]:
        verdict = f"expected {expected[entry]}"
        failed = True
    else:
        verdict = "as the plan gives it"
    print(f"  {entry}: {old} -> {new}  ({verdict})")
for entry in sorted(set(expected) - set(differing)):
    print(f"  {entry}: unchanged at {locked.get(entry, '(absent)')}, expected {expected[entry]}")
    failed = True
if failed:
    print("grade limits: FAIL")
    sys.exit(1)
print("grade limits: pass")
