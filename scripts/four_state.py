#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))


def main():
    parser = argparse.ArgumentParser(description="Reset tse_top's RTL from an unknown state on Icarus and check that "
                                                 "no control output stays unknown")
    parser.add_argument("--work", required=True)
    parser.add_argument("--skip", choices=["core", "stream", "jtag"], help="leave one reset out")
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--design", default="tse_top", help="design file whose RTL is reset")
    args = parser.parse_args()

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)

    def fail(reason):
        print(f"FOUR STATE FAIL tse_top: {reason}")
        return 1

    # the RTL's clock gate wrapper instantiates the kit's ICG cell, whose model comes from the platform
    design = json.loads((ROOT / f"designs/{args.design}.json").read_text())
    sources = [ROOT / name for name in design["files"]]
    sources += [ROOT / "rtl/macro/fakeram_256x64.sv", ROOT / "rtl/macro/fakeram_256x128.sv",
                FLOW_HOME / "platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v",
                ROOT / "tb/four_state_tb.sv"]
    missing = [str(path) for path in sources if not path.is_file()]
    if missing:
        return fail(f"missing {missing}")

    image = work / "four_state.vvp"
    compile_log = work / "compile.log"
    try:
        result = subprocess.run(["iverilog", "-g2012", "-o", str(image), "-s", "four_state_tb"]
                                + [str(path) for path in sources],
                                capture_output=True, text=True, timeout=args.timeout)
    except FileNotFoundError:
        return fail("iverilog is not installed")
    except subprocess.TimeoutExpired:
        return fail(f"iverilog ran past {args.timeout} s")
    compile_log.write_text(result.stdout + result.stderr)
    messages = [line for line in (result.stdout + result.stderr).splitlines() if line.strip()]
    if result.returncode != 0:
        errors = [line for line in messages if re.search(r"error|sorry|syntax", line, re.I)
                  and "ifnone with an edge-sensitive path" not in line and "constant selects in always_*" not in line]
        return fail(f"iverilog cannot build the RTL ({len(errors)} messages, log {compile_log}): "
                    + " | ".join(errors[:6]))
    # Icarus widens the sensitivity of always_comb blocks that use constant part selects, which is harmless here
    widened = sum("constant selects in always_*" in line for line in messages)
    others = [line for line in messages
              if "constant selects in always_*" not in line and "ifnone with an edge-sensitive path" not in line]
    print(f"iverilog: {widened} notes of widened always_comb sensitivity, {len(others)} other messages")
    for line in others[:10]:
        print(f"  {line}")

    command = ["vvp", "-n", str(image)] + ([f"+skip={args.skip}"] if args.skip else [])
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        return fail(f"vvp ran past {args.timeout} s")
    (work / "simulate.log").write_text(result.stdout + result.stderr)
    lines = result.stdout.splitlines()
    for line in lines:
        if not line.startswith("FOUR STATE"):
            print(line)
    verdicts = [line for line in lines if line.startswith("FOUR STATE ")]
    if result.returncode != 0 or len(verdicts) != 1:
        return fail(f"vvp exited {result.returncode} with {len(verdicts)} verdict lines, log {work / 'simulate.log'}")
    verdict = verdicts[0].replace("FOUR STATE PASS:", "FOUR STATE PASS tse_top:")
    verdict = verdict.replace("FOUR STATE FAIL:", "FOUR STATE FAIL tse_top:")
    print(verdict)
    return 0 if verdict.startswith("FOUR STATE PASS") else 1


if __name__ == "__main__":
    sys.exit(main())
