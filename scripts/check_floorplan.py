import argparse
import os
import re
import sys

import odb

UTILIZATION_PCT = 56.0
# taps, scan and port buffers are in at placement, the tree, hold buffers and repair come later
PLACED_UTILIZATION_PCT = (47.0, 56.0)
ROUTED_TOLERANCE_PCT = 1.5
SRAM_MASTER = "fakeram_256x64"
SRAM_ORIENT = {0: "MY", 1: "R0", 2: "MY", 3: "R0"}
SIGNAL_LAYERS = ("M1", "M2", "M3", "M4", "M5", "M6")
PIN_LAYER = "M5"
COLUMNS = 4
SETTINGS = ("CORE_AREA", "DIE_AREA", "TILE_PIN_CHANNEL", "MACRO_ROWS_HALO_X", "MACRO_ROWS_HALO_Y",
            "MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER")
GRID_TOLERANCE = 0.01


class Failed(Exception):
    pass


class Report:
    def __init__(self):
        self.failures = 0

    def item(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.failures += 1

    def figure(self, name, detail):
        print(f"FIGURE {name}: {detail}")


def read_settings(path):
    settings = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Failed(f"cannot read {path}: {error}")
    for line in lines:
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    missing = [name for name in SETTINGS if name not in settings]
    if missing:
        raise Failed(f"{path} sets no {', '.join(missing)}")
    return settings


def numbers(settings, name, count):
    try:
        values = [float(v) for v in settings[name].split()]
    except ValueError:
        raise Failed(f"{name} = '{settings[name]}' is not numeric")
    if len(values) != count:
        raise Failed(f"{name} = '{settings[name]}' needs {count} numbers")
    return values


def um(block, value):
    return value / block.getDbUnitsPerMicron()


def box_um(block, box):
    return tuple(um(block, v) for v in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def bank_of(inst):
    indices = re.findall(r"\[(\d+)\\?\]", inst.getName())
    if not indices:
        raise Failed(f"no bank index in {inst.getName()}")
    return int(indices[-1])


def is_physical(master):
    name = master.getName()
    return name.startswith(("FILLER", "DECAP"))


def check_area(report, block, settings, stage):
    die = numbers(settings, "DIE_AREA", 4)
    core = numbers(settings, "CORE_AREA", 4)
    db_die = box_um(block, block.getDieArea())
    db_core = box_um(block, block.getCoreArea())
    report.item("outline", all(abs(a - b) < GRID_TOLERANCE for a, b in zip(die + core, db_die + db_core)),
                f"die {db_die}, core {db_core} against DIE_AREA and CORE_AREA")
    width = db_core[2] - db_core[0]
    height = db_core[3] - db_core[1]
    report.item("aspect", abs(width / height - 1.5) < 0.05, f"core {width:.2f} x {height:.2f} um, "
                f"{width / height:.3f} to 1 against 3 to 2")

    core_area = width * height
    cell_area = 0.0
    macro_area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = um(block, master.getWidth()) * um(block, master.getHeight())
        if master.isBlock():
            macro_area += area
        elif not is_physical(master):
            cell_area += area
    if core_area <= macro_area:
        raise Failed("the macros fill the core")
    free = 100 * cell_area / (core_area - macro_area)
    counted = 100 * (cell_area + macro_area) / core_area
    if stage == "route":
        passed = abs(free - UTILIZATION_PCT) <= ROUTED_TOLERANCE_PCT
        target = f"{UTILIZATION_PCT} +- {ROUTED_TOLERANCE_PCT}"
    else:
        low, high = PLACED_UTILIZATION_PCT
        passed = low <= free <= high
        target = f"{low} to {high} at placement"
    report.item("utilization", passed, f"{free:.1f}% of the core less macros ({cell_area:.0f} um2 of cells "
                f"over {core_area - macro_area:.0f} um2), target {target}")
    report.figure("utilization with macros", f"{counted:.1f}% of the core")


def check_macros(report, block, settings):
    core = box_um(block, block.getCoreArea())
    srams = {}
    for inst in block.getInsts():
        if inst.getMaster().getName() == SRAM_MASTER:
            srams[bank_of(inst)] = inst
    if sorted(srams) != [0, 1, 2, 3]:
        raise Failed(f"expected banks 0 to 3 of {SRAM_MASTER}, found {sorted(srams)}")
    boxes = {}
    for bank, inst in sorted(srams.items()):
        box = box_um(block, inst.getBBox())
        boxes[bank] = box
        orient = inst.getOrient()
        report.item(f"macro {bank} orientation", orient == SRAM_ORIENT[bank] and inst.isFixed(),
                    f"{inst.getName()} {orient} {inst.getPlacementStatus()}, want {SRAM_ORIENT[bank]} and fixed")
        report.item(f"macro {bank} south edge", abs(box[1] - core[1]) < GRID_TOLERANCE,
                    f"bottom at {box[1]:.3f}, core edge at {core[1]:.3f}")
    report.item("west pair flush", abs(boxes[0][0] - core[0]) < GRID_TOLERANCE,
                f"activation buffer 0 at x {boxes[0][0]:.3f}, core edge {core[0]:.3f}")
    report.item("east pair flush", abs(boxes[3][2] - core[2]) < GRID_TOLERANCE,
                f"history bank N ends at x {boxes[3][2]:.3f}, core edge {core[2]:.3f}")
    channel = float(settings["TILE_PIN_CHANNEL"])
    for west, east in ((0, 1), (2, 3)):
        gap = boxes[east][0] - boxes[west][2]
        report.item(f"pin channel {west}-{east}", abs(gap - channel) <= 0.06,
                    f"{gap:.3f} um between the pair, want {channel}")
    report.item("bank sides", boxes[1][2] < boxes[2][0],
                "activation buffers west of the history banks")
    return boxes


def check_keepouts(report, block, settings, boxes):
    halo_x = float(settings["MACRO_ROWS_HALO_X"])
    halo_y = float(settings["MACRO_ROWS_HALO_Y"])
    inside = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or not inst.isPlaced():
            continue
        x0, y0, x1, y1 = box_um(block, inst.getBBox())
        for mx0, my0, mx1, my1 in boxes.values():
            if x0 < mx1 + halo_x - 1e-3 and x1 > mx0 - halo_x + 1e-3 and \
                    y0 < my1 + halo_y - 1e-3 and y1 > my0 - halo_y + 1e-3:
                inside.append(inst.getName())
    report.item("macro halos", not inside, f"{len(inside)} cells within {halo_x} x {halo_y} um of a macro"
                + (f", such as {inside[:3]}" if inside else ""))

    blockages = [box_um(block, b.getBBox()) for b in block.getBlockages() if b.isSoft()]
    for west, east in ((0, 1), (2, 3)):
        left = boxes[west][2]
        right = boxes[east][0]
        covered = any(abs(b[0] - left) < GRID_TOLERANCE and abs(b[2] - right) < GRID_TOLERANCE for b in blockages)
        report.item(f"channel blockage {west}-{east}", covered, f"soft blockage over x {left:.3f} to {right:.3f}")


def check_pins(report, block):
    die = box_um(block, block.getDieArea())
    width = die[2] - die[0]
    wrong_side = []
    wrong_layer = []
    unplaced = []
    positions = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        pins = bterm.getBPins()
        if not pins or pins[0].getPlacementStatus() in ("NONE", "UNPLACED"):
            unplaced.append(bterm.getName())
            continue
        for pin in pins:
            for shape in pin.getBoxes():
                x0, y0, x1, y1 = box_um(block, shape)
                if abs(y1 - die[3]) > GRID_TOLERANCE:
                    wrong_side.append(bterm.getName())
                if shape.getTechLayer().getName() != PIN_LAYER:
                    wrong_layer.append(bterm.getName())
                positions[bterm.getName()] = (x0 + x1) / 2
    report.item("pins placed", not unplaced, f"{len(unplaced)} ports unplaced {unplaced[:4]}")
    report.item("pins on the north edge", not wrong_side, f"{len(wrong_side)} off it {wrong_side[:4]}")
    report.item("pin layer", not wrong_layer, f"{len(wrong_layer)} not on {PIN_LAYER} {wrong_layer[:4]}")

    weights = {int(m.group(1)): x for name, x in positions.items()
               if (m := re.fullmatch(r"wgt_data\[(\d+)\]", name))}
    if not weights:
        raise Failed("no wgt_data ports")
    per_column = len(weights) // COLUMNS
    stray = [bit for bit, x in weights.items()
             if not die[0] + (bit // per_column) * width / COLUMNS <= x <= die[0] + (bit // per_column + 1) * width / COLUMNS]
    report.item("weight pins above their columns", not stray, f"{len(stray)} bits outside their quarter {stray[:4]}")

    middle = [x for name, x in positions.items() if re.match(r"(drn_|iss_|wr_)", name)]
    if not middle:
        raise Failed("no drain, issue or write ports")
    centre = die[0] + width / 2
    spread = max(abs(x - centre) for x in middle)
    report.item("drain, issue and write pins in the middle", spread <= width / 4,
                f"within {spread:.1f} um of the centre, allowed {width / 4:.1f}")


def scan_loads(net, seen):
    # SI and scan-out gate pins fed by a net, through buffers
    loads = []
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        master = inst.getMaster().getName()
        pin = iterm.getMTerm().getName()
        if master.startswith("SDFH") and pin == "SI":
            loads.append(iterm)
        elif master.startswith("AND2") and inst.getName().startswith("scan_out_gate"):
            loads.append(iterm)
        elif master.startswith(("BUFx", "HB")) and inst.getId() not in seen:
            seen.add(inst.getId())
            output = next(t for t in inst.getITerms() if t.isOutputSignal())
            if output.getNet() is not None:
                loads.extend(scan_loads(output.getNet(), seen))
    return loads


def port_ends(net, seen=None):
    # ports that a net reaches directly or through buffers alone
    seen = seen or set()
    if net is None or net.getName() in seen:
        return []
    seen.add(net.getName())
    ends = [bterm.getName() for bterm in net.getBTerms()]
    for iterm in net.getITerms():
        master = iterm.getInst().getMaster().getName()
        if iterm.isInputSignal() and master.startswith(("BUFx", "HB")):
            output = next(t for t in iterm.getInst().getITerms() if t.isOutputSignal())
            ends += port_ends(output.getNet(), seen)
    return ends


def driven_from(net, target, seen=None):
    # whether a net is the target or is reached from it through buffers alone
    seen = seen or set()
    while net is not None and net.getName() not in seen:
        if net == target:
            return True
        seen.add(net.getName())
        driver = net.getFirstOutput()
        if driver is None:
            return False
        master = driver.getInst().getMaster().getName()
        if not master.startswith(("BUFx", "HB")):
            return False
        net = next(t for t in driver.getInst().getITerms() if t.isInputSignal()).getNet()
    return False


def check_scan(report, block):
    # spare flip-flops are tied and off the chains until an ECO uses one
    flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")
             and not inst.getName().startswith("spare_")]
    plain = [inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("DFF")]
    report.item("scan flip-flops", flops and not plain, f"{len(flops)} SDFH, {len(plain)} without scan {plain[:3]}")
    scan_en = block.findBTerm("scan_en").getNet()
    scan_mode = block.findBTerm("scan_mode").getNet()
    if scan_en is None or scan_mode is None:
        raise Failed("scan_en or scan_mode drives nothing")

    enables = [inst for inst in flops] + [inst for inst in block.getInsts()
                                          if inst.getMaster().getName().startswith("ICG")]
    astray = [inst.getName() for inst in enables if not driven_from(inst.findITerm("SE").getNet(), scan_en)]
    report.item("scan enable", not astray, f"{len(astray)} SE pins not driven from scan_en through buffers alone "
                f"{astray[:3]}")

    stitched = [inst for inst in flops if inst.findITerm("SI").getNet() is not None]
    if not stitched:
        report.item("scan chains", False, "no flip-flop has its scan input connected")
        return

    on_chain = set()
    lengths = []
    for k in range(COLUMNS):
        net = block.findBTerm(f"scan_in[{k}]").getNet()
        length = 0
        problem = None
        while True:
            loads = scan_loads(net, set()) if net is not None else []
            if len(loads) != 1:
                problem = f"fans out to {len(loads)} scan inputs after {length} flops"
                break
            inst = loads[0].getInst()
            if inst.getMaster().getName().startswith("AND2"):
                other = next(t for t in inst.getITerms() if t.isInputSignal() and t != loads[0])
                output = next(t for t in inst.getITerms() if t.isOutputSignal()).getNet()
                ends = port_ends(output)
                if not driven_from(other.getNet(), scan_mode):
                    problem = "the output gate does not take scan_mode"
                elif ends != [f"scan_out[{k}]"]:
                    problem = f"the output gate drives {ends}"
                break
            if inst.getId() in on_chain:
                problem = f"{inst.getName()} is on a chain twice"
                break
            on_chain.add(inst.getId())
            length += 1
            net = inst.findITerm("QN").getNet()
        lengths.append(length)
        report.item(f"scan chain {k}", problem is None, f"{length} flip-flops" + (f", {problem}" if problem else ""))
    report.item("every flop on a chain", len(on_chain) == len(flops), f"{len(on_chain)} of {len(flops)}")
    report.item("chain balance", max(lengths) - min(lengths) <= 2, f"lengths {lengths}")


def check_layers(report, block, settings):
    report.item("routing layers", settings["MIN_ROUTING_LAYER"] == "M2" and
                settings["MAX_ROUTING_LAYER"] == SIGNAL_LAYERS[-1],
                f"MIN_ROUTING_LAYER {settings['MIN_ROUTING_LAYER']}, MAX_ROUTING_LAYER "
                f"{settings['MAX_ROUTING_LAYER']}, signals on M2 to {SIGNAL_LAYERS[-1]}")
    above = set()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        while True:
            opcode = decoder.next()
            if opcode == odb.dbWireDecoder.END_DECODE:
                break
            layer = decoder.getLayer()
            if layer is not None and layer.getType() == "ROUTING" and layer.getName() not in SIGNAL_LAYERS:
                above.add(net.getName())
    report.item("signal wires", not above, f"{len(above)} nets routed above {SIGNAL_LAYERS[-1]} {sorted(above)[:3]}")

    supply_pins = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            layers = {shape.getTechLayer().getName() for pin in bterm.getBPins() for shape in pin.getBoxes()}
            supply_pins[bterm.getName()] = layers
    report.item("supply pins", set(supply_pins) == {"VDD", "VSS"} and all(v == {"M6"} for v in supply_pins.values()),
                f"{supply_pins}")


def main():
    parser = argparse.ArgumentParser(description="Hold a placed or routed tile to its floorplan and scan targets; "
                                     "exits 1 on a violation or on anything missing or unreadable.")
    parser.add_argument("--odb", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--stage", choices=("place", "route"), default="place")
    args = parser.parse_args([a for a in sys.argv[1:] if a != "--"])

    report = Report()
    try:
        settings = read_settings(args.config)
        if not os.path.isfile(args.odb):
            raise Failed(f"{args.odb} does not exist")
        db = odb.dbDatabase.create()
        try:
            odb.read_db(db, args.odb)
        except Exception as error:
            raise Failed(f"cannot read {args.odb}: {error}")
        chip = db.getChip()
        if chip is None or chip.getBlock() is None:
            raise Failed(f"{args.odb} holds no design")
        block = chip.getBlock()
        check_area(report, block, settings, args.stage)
        boxes = check_macros(report, block, settings)
        check_keepouts(report, block, settings, boxes)
        check_pins(report, block)
        check_scan(report, block)
        check_layers(report, block, settings)
    except Failed as error:
        print(f"FAIL check_floorplan: {error}")
        sys.exit(1)
    except Exception as error:
        print(f"FAIL check_floorplan: {type(error).__name__}: {error}")
        sys.exit(1)
    print(f"check_floorplan: {report.failures} failed")
    sys.exit(1 if report.failures else 0)


if __name__ == "__main__":
    main()
