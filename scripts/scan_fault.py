#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_shift import CheckFailed, odb_to_verilog  # noqa: E402

SCAN_CELL = re.compile(r"\bSDFH\w+\s+(\\\S+|\w+)\s*\((.*?)\);", re.S)


def pin_net(body, pin):
    match = re.search(rf"\.{pin}\(\s*(\\\S+\s|[^()\s]+)\s*\)", body)
    return match.group(1) if match else None


def main():
    parser = argparse.ArgumentParser(description="Write a copy of a netlist with one scan flip-flop miswired")
    parser.add_argument("netlist", help="Verilog or odb")
    parser.add_argument("output")
    parser.add_argument("--flop", type=int, default=100,
                        help="which scan flip-flop, in file order, spare flip-flops not counted")
    parser.add_argument("--fault", choices=["si", "se"], required=True,
                        help="si: take the scan input of the flip-flop after it; se: tie its scan enable low")
    args = parser.parse_args()

    source = Path(args.netlist).resolve()
    if source.suffix == ".odb":
        try:
            source = odb_to_verilog(source, Path(args.output).resolve().parent)
        except CheckFailed as error:
            print(error)
            return 1
    text = source.read_text()
    # spare flip-flops hold their scan input tied and sit on no chain, so they are not counted
    cells = [cell for cell in SCAN_CELL.finditer(text) if not cell.group(1).lstrip("\\").startswith("spare_")]
    if len(cells) <= args.flop + 1:
        print(f"{args.netlist} has only {len(cells)} scan flip-flops")
        return 1
    target = cells[args.flop]
    body = target.group(2)
    pin = "SI" if args.fault == "si" else "SE"
    old = pin_net(body, pin)
    if old is None:
        print(f"{target.group(1)} has no {pin} connection")
        return 1
    new = pin_net(cells[args.flop + 1].group(2), "SI") if args.fault == "si" else "1'b0"
    if new is None or new.strip() == old.strip():
        print(f"{target.group(1).strip()}: moving {pin} to {new} would change nothing")
        return 1
    changed = body.replace(f".{pin}({old})", f".{pin}({new})", 1)
    start, end = target.span(2)
    Path(args.output).write_text(text[:start] + changed + text[end:])
    print(f"{target.group(1).strip()}: {pin} moved from {old.strip()} to {new.strip()}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
