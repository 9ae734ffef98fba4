#!/usr/bin/env python3
import argparse
import json
import shlex
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from bench_build import MACRO_MODELS, build_bench

ROOT = Path(__file__).resolve().parent.parent
MONITOR_FILES = ["tb/tse_tile_monitor.sv", "tb/tse_tile_bind.sv"]
TILES = 4


def bench_entries(designs, extra):
    entries = []
    for name in designs:
        design = json.loads((ROOT / f"designs/{name}.json").read_text())
        for entry in design["bench"]["plusargs"]:
            if entry not in entries:
                entries.append(entry)
    return entries + [entry for entry in extra if entry not in entries]


def run_entry(binary, work, index, entry, period_ns, timeout):
    log = work / f"entry{index}.log"
    command = [str(binary)] + shlex.split(entry) + [f"+period_ns={period_ns}"]
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=timeout)
        output = result.stdout + result.stderr
        status = result.returncode
    except subprocess.TimeoutExpired as expired:
        output = (expired.stdout or b"").decode(errors="replace") + f"\nran past {timeout} s\n"
        status = -1
    log.write_text(output)
    lines = output.splitlines()
    monitor = [line for line in lines if line.startswith("TILE MONITOR FAIL")]
    bench = [line for line in lines if line.startswith("BENCH FAIL")]
    passed = status == 0 and "BENCH PASS" in lines and not monitor and not bench
    return {"entry": entry, "log": log, "passed": passed, "status": status, "monitor": monitor, "bench": bench,
            "summary": [line for line in lines if line.startswith("tile monitor ")]}


def main():
    parser = argparse.ArgumentParser(description="Run every bench entry of tse_top with the tile monitor bound into "
                                                 "each tse_tile instance")
    parser.add_argument("--work", required=True)
    parser.add_argument("--rtl", default="rtl", help="RTL folder that stands in for rtl/")
    parser.add_argument("--extra", action="append", default=[], help="a bench entry that the sign-off does not run")
    parser.add_argument("--expect", help="rule that the monitor must report, for a mutated RTL copy")
    parser.add_argument("--designs", nargs=2, default=["tse_top", "tse_tile"], metavar=("TOP", "TILE"),
                        help="design files of the top and the tile, whose bench entries are run")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=300)
    args = parser.parse_args()

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    rtl = Path(args.rtl).resolve()

    def fail(reason):
        print(f"TILE MONITOR CHECK FAIL: {reason}")
        return 1

    # design files from the top's list, with rtl/ taken from the copy under test
    design = json.loads((ROOT / f"designs/{args.designs[0]}.json").read_text())
    period_ns = design["clocks"][0]["period_ns"]

    def source(name):
        return rtl / name[len("rtl/"):] if name.startswith("rtl/") else ROOT / name

    sources = [source(name) for name in MACRO_MODELS + ["tb/scan_cells.v"] + design["files"]
               + design["bench"]["files"] + MONITOR_FILES]

    # built as the sign-off builds the bench
    binary, problem = build_bench(sources, design["bench"]["top"], work, args.jobs)
    if problem:
        return fail(f"{problem} (with the monitor)")

    entries = bench_entries(args.designs, args.extra)
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda item: run_entry(binary, work, item[0], item[1], period_ns, args.timeout),
                                enumerate(entries)))

    for result in results:
        verdict = "PASS" if result["passed"] else "FAIL"
        print(f"{verdict} {result['entry']} (log {result['log']})")
        for line in result["monitor"][:1] + result["bench"][:1]:
            print(f"  {line}")
        if result["passed"] and result["summary"]:
            print(f"  {result['summary'][0]}")

    # every tile instance prints its summary at the end of a passing entry
    unbound = [result["entry"] for result in results if result["passed"] and len(result["summary"]) != TILES]
    if unbound:
        return fail(f"{len(unbound)} entries did not print {TILES} monitor summaries: {', '.join(unbound)}")

    if not args.expect:
        failed = [result["entry"] for result in results if not result["passed"]]
        if failed:
            return fail(f"{len(failed)} of {len(results)} entries fail: {', '.join(failed)}")
        print(f"TILE MONITOR CHECK PASS: {len(results)} of {len(results)} entries pass with the monitor on")
        return 0

    # a mutant must fail on the expected rule, and fail no entry in another way
    expected = f": {args.expect} rule:"
    caught = [result for result in results if any(expected in line for line in result["monitor"])]
    other = [result["entry"] for result in results
             if not result["passed"] and result not in caught]
    if other:
        return fail(f"{len(other)} entries fail other than on the {args.expect} rule: {', '.join(other)}")
    if not caught:
        return fail(f"no entry fails on the {args.expect} rule")
    print(f"TILE MONITOR CHECK PASS: the {args.expect} rule fails {len(caught)} of {len(results)} entries")
    return 0


if __name__ == "__main__":
    sys.exit(main())
