import argparse
import os
import re
import sys
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_top_floorplan import Failed, load  # noqa: E402

LEVELS = {"tile": "tse_tile", "top": "tse_top"}
SPARE_NAME = re.compile(r"^spare_(\d+)_([a-z]+)_(\d+|tie)$")
REGISTER_PREFIXES = ("SDF", "DFF", "ASYNC")
TIE_PREFIXES = ("TIELO", "TIEHI")
# an island's cells stand within this Manhattan distance of its place once legalised
PLACE_TOLERANCE_UM = 6.0


class Report:
    def __init__(self, level):
        self.level = level
        self.failures = 0

    def item(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} spares {self.level} {name}: {detail}")
        if not passed:
            self.failures += 1


def list_tables(path):
    """titled list-tables of a reStructuredText file, each as a list of rows of cell strings"""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Failed(f"cannot read {path}: {error}")
    tables = {}
    index = 0
    while index < len(lines):
        match = re.match(r"^(\s*)\.\. list-table::\s*(.*?)\s*$", lines[index])
        index += 1
        if not match or not match.group(2):
            continue
        indent = len(match.group(1))
        rows = []
        while index < len(lines):
            line = lines[index]
            if line.strip() and len(line) - len(line.lstrip()) <= indent:
                break
            stripped = line.strip()
            if stripped.startswith("* - "):
                rows.append([stripped[4:]])
            elif (stripped.startswith("- ") or stripped == "-") and rows:
                rows[-1].append(stripped[2:])
            elif stripped and rows and not stripped.startswith(":"):
                rows[-1][-1] += " " + stripped
            index += 1
        tables[match.group(2)] = rows
    return tables


def number(text, table):
    try:
        return float(text.replace(",", "").replace("``", ""))
    except ValueError:
        raise Failed(f"table '{table}': '{text}' is not a number")


def plan_tables(path, level):
    tables = list_tables(path)
    names = {"mix": f"Spare cells of the {level}", "places": f"Spare islands of the {level}", "reach": "Spare reach"}
    for name in names.values():
        if name not in tables:
            raise Failed(f"{path} has no list-table titled '{name}'")

    mix = {}
    rows = tables[names["mix"]]
    header = [cell.lower() for cell in rows[0]]
    wanted = ["type", "master", "per island", "islands", "total"]
    if header[:5] != wanted:
        raise Failed(f"table '{names['mix']}' starts with columns {header[:5]}, not {wanted}")
    for row in rows[1:]:
        if len(row) < 5:
            raise Failed(f"table '{names['mix']}': row {row} is short")
        kind = row[0].strip("`")
        if kind == "all":
            continue
        per_island, islands, total = (int(number(cell, names["mix"])) for cell in row[2:5])
        if per_island * islands != total:
            raise Failed(f"table '{names['mix']}': {kind} gives {per_island} x {islands}, but a total of {total}")
        mix[kind] = (row[1].strip("`"), per_island, islands)
    if not mix:
        raise Failed(f"table '{names['mix']}' has no rows")

    places = {}
    rows = tables[names["places"]]
    if [cell.lower() for cell in rows[0][:3]] != ["island", "x (um)", "y (um)"]:
        raise Failed(f"table '{names['places']}' has columns {rows[0]}, not island, x (um), y (um)")
    for row in rows[1:]:
        places[int(number(row[0], names["places"]))] = (number(row[1], names["places"]),
                                                        number(row[2], names["places"]))
    counts = {islands for master, per_island, islands in mix.values()}
    if counts != {len(places)}:
        raise Failed(f"{names['mix']} counts {sorted(counts)} islands, {names['places']} lists {len(places)}")

    reach = None
    rows = tables[names["reach"]]
    for row in rows[1:]:
        if row[0].lower() == level:
            reach = number(row[-1], names["reach"])
    if reach is None or [cell.lower() for cell in rows[0]][-1] != "reach (um)":
        raise Failed(f"table '{names['reach']}' gives no reach (um) for the {level}")
    return mix, places, reach


def centre(block, inst):
    box = inst.getBBox()
    dbu = block.getDbUnitsPerMicron()
    return (box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu


def used_spares(path):
    """spares that a metal-only change has wired in: the column headed 'spare' of a table, or the first field"""
    try:
        rows = [line.split("\t") for line in open(path).read().splitlines() if line.strip()]
    except OSError as error:
        raise Failed(f"cannot read {path}: {error}")
    header = [field.lstrip("# ").strip() for field in rows[0]] if rows else []
    column = header.index("spare") if "spare" in header else None
    names = [row[column or 0].strip() for row in rows[1 if column is not None else 0:]]
    if not names:
        raise Failed(f"{path} lists no spare")
    return set(names)


def check(report, block, mix, places, reach, used=None):
    if block.getName() != LEVELS[report.level]:
        raise Failed(f"the database holds {block.getName()}, not {LEVELS[report.level]}")
    spares = {}
    strays = []
    for inst in block.getInsts():
        if not inst.getName().startswith("spare_"):
            continue
        match = SPARE_NAME.match(inst.getName())
        if not match:
            strays.append(inst.getName())
            continue
        island, kind, serial = match.groups()
        spares[inst.getName()] = (int(island), "tie" if serial == "tie" else kind, inst)
    report.item("names", not strays, f"{len(spares)} spare cells, {len(strays)} named outside the pattern {strays[:3]}")
    used = used or set()
    unknown = sorted(name for name in used if name not in spares or spares[name][1] == "tie")
    report.item("used list", not unknown, f"{len(used)} used spares listed, {len(unknown)} of them no spare gate or "
                f"flip-flop {unknown[:3]}")
    used_kinds = {(spares[name][0], spares[name][1]) for name in used if name in spares}

    # counts by type and island
    found = Counter((island, kind) for island, kind, inst in spares.values())
    for kind, (master, per_island, islands) in sorted(mix.items()):
        short = [island for island in sorted(places) if found[(island, kind)] != per_island]
        masters = {inst.getMaster().getName() for island, other, inst in spares.values() if other == kind}
        total = sum(found[(island, kind)] for island in places)
        report.item(f"{kind} count", not short and masters <= {master},
                    f"{total} of {per_island * islands} ({per_island} in each of {islands} islands), masters "
                    f"{sorted(masters)} against {master}" + (f"; islands {short} differ" if short else ""))
    extra = sorted({kind for island, kind in found if kind not in mix} |
                   {str(island) for island, kind in found if island not in places})
    report.item("types and islands", not extra, f"none outside the plan's tables {extra}")

    # places
    astray = []
    for name, (island, kind, inst) in sorted(spares.items()):
        if island not in places:
            continue
        x, y = centre(block, inst)
        px, py = places[island]
        if abs(x - px) + abs(y - py) > PLACE_TOLERANCE_UM or not inst.isPlaced():
            astray.append(f"{name} at ({x:.2f}, {y:.2f})")
    report.item("places", not astray, f"every spare within {PLACE_TOLERANCE_UM} um of its island's place "
                f"{astray[:3]}")

    # used spares drive a net, and their inputs are wired in
    unused = []
    for name in sorted(used):
        if name not in spares:
            continue
        island, kind, inst = spares[name]
        outputs = [iterm.getNet() for iterm in inst.getITerms() if iterm.isOutputSignal()]
        if not any(net is not None and (net.getBTermCount() or len(net.getITerms()) > 1) for net in outputs):
            unused.append(f"{name} drives nothing")
        inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
        tied = [iterm.getMTerm().getName() for iterm in inputs
                if iterm.getNet() is None or iterm.getNet().getName().startswith(f"spare_{island}_")]
        if len(tied) == len(inputs):
            unused.append(f"{name} has every input tied")
    if used:
        counts = Counter(spares[name][1] for name in used if name in spares)
        report.item("used spares", not unused, f"{', '.join(f'{count} {kind}' for kind, count in sorted(counts.items()))} "
                    f"in islands {sorted({spares[name][0] for name in used if name in spares})} {unused[:3]}")

    # inputs tied, outputs open
    loose = []
    for name, (island, kind, inst) in sorted(spares.items()):
        if name in used:
            continue
        master = inst.getMaster().getName()
        for iterm in inst.getITerms():
            pin = iterm.getMTerm().getName()
            net = iterm.getNet()
            if kind == "tie" and iterm.isOutputSignal():
                loads = [other for other in net.getITerms() if other != iterm] if net is not None else []
                if net is None or net.getBTermCount() or any(
                        not other.getInst().getName().startswith(f"spare_{island}_") or not other.isInputSignal()
                        for other in loads):
                    loose.append(f"{name}/{pin} reaches more than its island's spare inputs")
                served = SPARE_NAME.match(name).group(2)
                if (island, served) not in used_kinds and (
                        not inst.isDoNotTouch() or net is None or not net.isDoNotTouch()):
                    loose.append(f"{name} or its net is not dont_touch")
            elif iterm.isInputSignal():
                driver = net.getFirstOutput() if net is not None else None
                if driver is None or not driver.getInst().getMaster().getName().startswith(TIE_PREFIXES) \
                        or not driver.getInst().getName().startswith(f"spare_{island}_"):
                    loose.append(f"{name}/{pin} is not tied in its island")
            elif iterm.isOutputSignal() and net is not None:
                if net.getBTermCount() or len(net.getITerms()) > 1:
                    loose.append(f"{name}/{pin} ({master}) drives {net.getName()}")
        if not inst.isDoNotTouch():
            loose.append(f"{name} is not dont_touch")
    report.item("ties and outputs", not loose, f"inputs tied to the island's ties, outputs open, all dont_touch "
                f"{loose[:3]}")

    # reach from every register to the centre of the nearest island
    members = {}
    for island, kind, inst in spares.values():
        members.setdefault(island, []).append(centre(block, inst))
    centres = [(sum(x for x, y in points) / len(points), sum(y for x, y in points) / len(points))
               for points in members.values()]
    worst = (0.0, "")
    for inst in block.getInsts():
        if inst.getName().startswith("spare_") or not inst.getMaster().getName().startswith(REGISTER_PREFIXES):
            continue
        x, y = centre(block, inst)
        nearest = min((abs(x - cx) + abs(y - cy) for cx, cy in centres), default=float("inf"))
        worst = max(worst, (nearest, inst.getName()))
    report.item("reach", worst[0] <= reach, f"farthest register {worst[1]} at {worst[0]:.1f} um from an island, "
                f"reach {reach} um")


def main():
    parser = argparse.ArgumentParser(description="Count one level's spare cells by type and island on a database "
                                     "against the plan's tables; exits 1 on any difference, a loose pin, or anything "
                                     "missing or unreadable.")
    parser.add_argument("--odb", required=True)
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("--plan", default="doc/plan.rst")
    parser.add_argument("--used", help="spares that a metal-only change has wired in")
    args = parser.parse_args([a for a in sys.argv[1:] if a != "--"])

    report = Report(args.level)
    try:
        mix, places, reach = plan_tables(args.plan, args.level)
        used = used_spares(args.used) if args.used else None
        check(report, load(args.odb), mix, places, reach, used)
    except Failed as error:
        print(f"FAIL spares {args.level}: {error}")
        sys.exit(1)
    except Exception as error:
        print(f"FAIL spares {args.level}: {type(error).__name__}: {error}")
        sys.exit(1)
    print(f"spare check {args.level} on {args.odb}: {report.failures} failed")
    sys.exit(1 if report.failures else 0)


if __name__ == "__main__":
    main()
