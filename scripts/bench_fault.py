#!/usr/bin/env python3
"""Builds the top's bench on a copy of the design with one RTL file patched, as the sign-off builds the bench, runs
one bench entry at the design's first clock period, and passes only when that entry fails with the expected text.

The unpatched design's entries are run by the sign-off's bench check, not here."""
import argparse
import json
import re
import shlex
import shutil
import subprocess
import sys
from pathlib import Path

from bench_build import MACRO_MODELS, build_bench

ROOT = Path(__file__).resolve().parent.parent


def fail(reason):
    print(f"BENCH FAULT CHECK FAIL: {reason}")
    return 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="design file of the top, relative to the project's root")
    parser.add_argument("--patch", required=True, help="a unified diff of one RTL file, with a/ and b/ prefixes")
    parser.add_argument("--entry", required=True, help="the bench entry, as the design file's plusargs give it")
    parser.add_argument("--expect", required=True, help="text that the entry's BENCH FAIL line must hold")
    parser.add_argument("--work", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=300)
    args = parser.parse_args()

    design_path = ROOT / args.design
    if not design_path.is_file():
        return fail(f"no design file {design_path}")
    design = json.loads(design_path.read_text())
    period_ns = design["clocks"][0]["period_ns"]

    patch_path = ROOT / args.patch
    if not patch_path.is_file():
        return fail(f"no patch {patch_path}")
    targets = re.findall(r"^\+\+\+ b/(\S+)", patch_path.read_text(), re.MULTILINE)
    if len(targets) != 1:
        return fail(f"the patch names {len(targets)} files, not one")
    target = targets[0]
    matches = [name for name in design["files"] if name == target or name.endswith("/" + target)]
    if len(matches) != 1:
        return fail(f"{len(matches)} of the design's files match {target}")

    work = Path(args.work).resolve()
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)

    # the patched copy stands in for its file; every other file is read where it is
    copy = work / Path(target).name
    shutil.copyfile(ROOT / matches[0], copy)
    result = subprocess.run(["patch", "-s", str(copy), str(patch_path)], capture_output=True, text=True)
    if result.returncode != 0:
        return fail(f"the patch does not apply to {matches[0]}: {result.stdout}{result.stderr}")
    if copy.read_bytes() == (ROOT / matches[0]).read_bytes():
        return fail("the patch changes nothing")

    sources = [copy if name == matches[0] else ROOT / name
               for name in MACRO_MODELS + ["tb/scan_cells.v"] + design["files"] + design["bench"]["files"]]
    binary, problem = build_bench(sources, design["bench"]["top"], work, args.jobs)
    if problem:
        return fail(f"{problem} (the patched copy)")

    log = work / "entry.log"
    command = [str(binary)] + shlex.split(args.entry) + [f"+period_ns={period_ns}"]
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=args.timeout)
        output = result.stdout + result.stderr
    except subprocess.TimeoutExpired as expired:
        output = (expired.stdout or b"").decode(errors="replace") + f"\nran past {args.timeout} s\n"
    log.write_text(output)
    lines = output.splitlines()
    failures = [line for line in lines if line.startswith("BENCH FAIL")]
    if "BENCH PASS" in lines:
        return fail(f"{args.entry} passes on the patched copy, log {log}")
    if not failures:
        return fail(f"{args.entry} ends with no BENCH FAIL line, log {log}")
    if args.expect not in failures[0]:
        return fail(f"{args.entry} fails other than expected: {failures[0]} (log {log})")
    print(f"  {failures[0]}")
    print(f"BENCH FAULT CHECK PASS: {args.entry} fails on {args.patch} at {period_ns} ns ({args.design})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
