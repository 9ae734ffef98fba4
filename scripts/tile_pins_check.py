#!/usr/bin/env python3
"""Tile clock pins against their targets on the routed top.

Reads the top's threshold-voltage swap log, whose last line "tile clock pins against target, after the swaps" gives
each tile's clock pin error at SS (slow) and at FF (fast), and checks every error against the plan's bound (within
10 ps at SS and at FF, Killyleagh-TSE design plan, section "Core clock distribution"). Every tile must appear at both corners. A
log without that line, or with a line that does not parse, fails the check.
"""
import argparse
import re
import sys

LINE = re.compile(r"\[INFO FLW-0943\] tile clock pins against target, after the swaps \(ps\): (.*)$")
ENTRY = re.compile(r"^(\S+) (slow|fast) ([+-]\d+(?:\.\d+)?)$")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--log", required=True, help="the top's 5_7_eco_swaps_find.log")
    parser.add_argument("--tiles", type=int, default=4, help="tiles that the top holds")
    parser.add_argument("--limit", type=float, default=10.0, help="largest error allowed either way, ps")
    args = parser.parse_args()

    try:
        with open(args.log, encoding="utf-8", errors="replace") as handle:
            lines = [match.group(1) for match in map(LINE.search, handle) if match]
    except OSError as error:
        print(f"FAIL tile clock pins: cannot read {args.log}: {error}")
        return 1
    if not lines:
        print(f"FAIL tile clock pins: no 'after the swaps' line in {args.log}")
        return 1

    errors = {}
    for entry in lines[-1].split(", "):
        match = ENTRY.match(entry.strip())
        if not match:
            print(f"FAIL tile clock pins: unparsed entry '{entry}' in {args.log}")
            return 1
        errors[(match.group(1), match.group(2))] = float(match.group(3))

    tiles = sorted({tile for tile, _ in errors})
    missing = [f"{tile} {corner}" for tile in tiles for corner in ("slow", "fast") if (tile, corner) not in errors]
    failed = False
    if len(tiles) != args.tiles or missing:
        print(f"FAIL tile clock pins: {len(tiles)} tiles of {args.tiles}, missing {', '.join(missing) or 'none'}")
        failed = True
    for corner, name in (("slow", "SS"), ("fast", "FF")):
        values = [errors[(tile, corner)] for tile in tiles if (tile, corner) in errors]
        if values:
            print(f"tile clock pins at {name}: {min(values):+.1f} to {max(values):+.1f} ps against +-{args.limit:g} ps")
    for (tile, corner), value in sorted(errors.items()):
        if abs(value) > args.limit:
            print(f"FAIL tile clock pins: {tile} {corner} {value:+.1f} ps")
            failed = True
    if failed:
        return 1
    print("PASS tile clock pins")
    return 0


if __name__ == "__main__":
    sys.exit(main())
