# usage: openroad -python -exit splice.py PATCHED_ODB ROUTED_ODB CHANGED_NETS OUT_ODB
#   the changed nets' wires of ROUTED_ODB replace theirs in PATCHED_ODB; nothing else of PATCHED_ODB is written to
import os
import sys
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import odb
import wires

patched_odb, routed_odb, changed_list, out_odb = sys.argv[1:5]
target_db = odb.dbDatabase.create()
odb.read_db(target_db, patched_odb)
source_db = odb.dbDatabase.create()
odb.read_db(source_db, routed_odb)
target = target_db.getChip().getBlock()
source = source_db.getChip().getBlock()
tech = target_db.getTech()

with open(changed_list) as listing:
    names = [line.split()[0] for line in listing if line.strip()]


def same_via(one, other):
    def boxes(via):
        return sorted((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
                      for box in via.getBoxes())
    return boxes(one) == boxes(other)


def block_via(via):
    name = via.getName()
    found = target.findVia(name)
    if found is not None and same_via(found, via):
        return found
    if found is not None:
        name = f"{name}_eco"
        while target.findVia(name) is not None:
            name += "_eco"
    copy = odb.dbVia_create(target, name)
    if via.hasParams():
        copy.setViaParams(via.getViaParams())
    else:
        for box in via.getBoxes():
            odb.dbBox_create(copy, tech.findLayer(box.getTechLayer().getName()),
                             box.xMin(), box.yMin(), box.xMax(), box.yMax())
    print(f"splice: block via {via.getName()} copied as {name}")
    return copy


def copy_wire(from_net, to_net):
    if to_net.getWire() is not None:
        odb.dbWire_destroy(to_net.getWire())
    if from_net.getWire() is None:
        return 0
    encoder = odb.dbWireEncoder()
    encoder.begin(odb.dbWire_create(to_net))
    junctions = {}
    count = 0
    for step in wires.decode(from_net.getWire()):
        kind = step[0]
        if kind == "path":
            encoder.newPath(tech.findLayer(step[1].getName()), step[2])
        elif kind == "junction":
            encoder.newPath(junctions[step[3]], step[2])
        elif kind == "short":
            encoder.newPathShort(junctions[step[3]], tech.findLayer(step[1].getName()), step[2])
        elif kind == "vwire":
            encoder.newPathVirtualWire(junctions[step[3]], tech.findLayer(step[1].getName()), step[2])
        elif kind == "point":
            _, x, y, ext, junction = step
            junctions[junction] = encoder.addPoint(x, y) if ext is None else encoder.addPoint(x, y, ext)
        elif kind == "tech_via":
            junctions[step[2]] = encoder.addTechVia(tech.findVia(step[1].getName()))
        elif kind == "via":
            junctions[step[2]] = encoder.addVia(block_via(step[1]))
        elif kind == "rect":
            encoder.addRect(*step[1:])
        elif kind == "iterm":
            iterm = step[1]
            encoder.addITerm(target.findInst(iterm.getInst().getName()).findITerm(iterm.getMTerm().getName()))
        elif kind == "bterm":
            encoder.addBTerm(target.findBTerm(step[1].getName()))
        elif kind == "rule":
            raise SystemExit(f"splice: {from_net.getName()} carries a non-default rule, which this splice does not copy")
        count += 1
    encoder.end()
    return count


for name in names:
    steps = copy_wire(source.findNet(name), target.findNet(name))
    print(f"splice: {name} {steps} steps")

odb.write_db(target_db, out_odb)
