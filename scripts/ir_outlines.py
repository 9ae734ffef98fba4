import argparse
import os
import re
import sys
import tomllib

import odb

TILE_MASTER = "tse_tile"
SRAM_MASTERS = ("fakeram_256x64", "fakeram_256x128")
BUMP_FIGURES = ("bump_pitch", "bump_pad", "bump_columns", "bump_rows", "bump_x0", "bump_y0")


def fail(message):
    sys.exit(f"ir_outlines: {message}")


def read_block(path):
    if not os.path.isfile(path):
        fail(f"{path} does not exist")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        fail(f"{path} holds no design")
    return chip.getBlock()


def feed_points(path):
    try:
        with open(path, "rb") as config:
            sources = tomllib.load(config).get("power", {}).get("sources", {})
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    except tomllib.TOMLDecodeError as error:
        fail(f"{path}: {error}")
    if not sources:
        fail(f"{path} has no [power] sources")
    points = []
    for net_name, found in sources.items():
        for point in found:
            if len(point) != 3 or not all(isinstance(value, (int, float)) for value in point[1:]):
                fail(f"{path}: sources.{net_name} holds {point}, not a layer and two coordinates")
            points.append((net_name, float(point[1]), float(point[2])))
    return points


# the bump grid and net rule of flow/tse_top/bump_sources.py, each pad a square on its bump's centre
def bump_pads(path):
    try:
        with open(path) as grid:
            settings = dict(re.findall(r"^set (\w+) (\S+)$", grid.read(), re.MULTILINE))
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    missing = [name for name in BUMP_FIGURES if name not in settings]
    if missing:
        fail(f"{path} does not set {', '.join(missing)}")
    try:
        figures = {name: float(settings[name]) for name in BUMP_FIGURES}
    except ValueError as error:
        fail(f"{path}: {error}")
    half = figures["bump_pad"] / 2
    pads = []
    for column in range(int(figures["bump_columns"])):
        for row in range(int(figures["bump_rows"])):
            net_name = "VDD" if (column + row) % 2 == 0 else "VSS"
            x = figures["bump_x0"] + column * figures["bump_pitch"]
            y = figures["bump_y0"] + row * figures["bump_pitch"]
            pads.append((net_name, x - half, y - half, x + half, y + half))
    return pads


def main():
    parser = argparse.ArgumentParser(description="Write the die, tiles, SRAMs, bump pads and sign-off feed points "
                                                 "of a routed level, in um, for scripts/ir_map.py.")
    parser.add_argument("--odb", required=True, help="routed database of the level")
    parser.add_argument("--config", required=True, help="sign-off configuration with the level's [power] sources")
    parser.add_argument("--grid", help="floorplan/grid.tcl of the top, for its bump landing pads")
    parser.add_argument("--out", required=True)
    args = parser.parse_args([a for a in sys.argv[1:] if a != "--"])

    block = read_block(args.odb)
    dbu = block.getDbUnitsPerMicron()

    def microns(box):
        return " ".join(f"{value / dbu:.3f}" for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))

    lines = [f"die {block.getName()} {microns(block.getDieArea())}"]
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if master == TILE_MASTER:
            lines.append(f"tile {inst.getName()} {microns(inst.getBBox())}")
        elif master in SRAM_MASTERS:
            lines.append(f"sram {inst.getName()} {microns(inst.getBBox())}")
    if args.grid:
        lines += [f"pad {net_name} {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f}" for net_name, x0, y0, x1, y1 in
                  bump_pads(args.grid)]
    lines += [f"feed {net_name} {x:.3f} {y:.3f}" for net_name, x, y in feed_points(args.config)]

    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"ir_outlines: {args.out}, {len(lines)} shapes of {block.getName()}")


if __name__ == "__main__":
    main()
