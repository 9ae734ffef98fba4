# usage: openroad -python -exit release.py ROUTED_ODB ROUTE_DRC CHANGED_NETS RELEASED
#   for each marker that the router left, the nets and pins that it meets and the net to route again, appended to
#   RELEASED as "name kind marker": whole for a changed net that leaves branch mode, released for a held net;
#   prints one line a marker and fails if a marker has no net that may be routed again
import collections
import os
import re
import sys
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import odb
import wires

routed_odb, route_drc, changed_list, released_list = sys.argv[1:5]
db = odb.dbDatabase.create()
odb.read_db(db, routed_odb)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

with open(changed_list) as listing:
    changed = {line.split()[0] for line in listing if line.strip()}
released = {}
if os.path.exists(released_list):
    with open(released_list) as listing:
        for line in listing:
            if line.strip():
                name, kind = line.split("\t")[:2]
                released[name] = kind

suffix = "_eco_branch"
top_signal_layer = 5


def layer_number(name):
    return int(name[1:]) if name[0] in "MV" and name[1:].isdigit() else 0


def held_reason(net):
    """why a held net must stay as it is, or None"""
    if net.getSigType() in ("POWER", "GROUND"):
        return "supply"
    if net.getNonDefaultRule() is not None:
        return f"rule {net.getNonDefaultRule().getName()}"
    layers = {layer for name, _ in wires.special_shapes(net)
              for layer in ([name] if db.getTech().findLayer(name) else
                            [layer.getName() for layer in wires.via_layers(db.getTech().findVia(name)
                                                                            or block.findVia(name))[:2]])}
    high = sorted(layer for layer in layers if layer.startswith("M") and layer_number(layer) > top_signal_layer)
    if high:
        return "wires on " + " ".join(high)
    return None


def pins_near(box, margin):
    found = set()
    for inst in block.getInsts():
        bounds = inst.getBBox()
        if (bounds.xMin() > box[2] + margin or bounds.xMax() < box[0] - margin
                or bounds.yMin() > box[3] + margin or bounds.yMax() < box[1] - margin):
            continue
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND") or iterm.getNet() is None:
                continue
            for _, rect in iterm.getGeometries():
                if (rect.xMin() <= box[2] + margin and rect.xMax() >= box[0] - margin
                        and rect.yMin() <= box[3] + margin and rect.yMax() >= box[1] - margin):
                    found.add(f"{inst.getName()}/{iterm.getMTerm().getName()}")
    return sorted(found)


pattern = re.compile(r"violation type: (.*)\n\s*srcs: (.*)\n\s*bbox = \((\S+), (\S+)\) - \((\S+), (\S+)\) on Layer (\S+)")
with open(route_drc) as report:
    markers = pattern.findall(report.read())

# Where a branch meets wiring, its net is routed whole first, since that changes no held net. A branch of a clock
# net releases its held neighbour instead, because the whole net would be a different tree.
added = collections.OrderedDict()
stuck = 0
for kind, sources, *corners, layer in markers:
    box = [round(float(value) * dbu) for value in corners]
    names = [source.split(":", 1)[1] for source in sources.split() if source.startswith("net:")]
    parents = [name[:-len(suffix)] for name in names if name.endswith(suffix)]
    held = [name for name in names if not name.endswith(suffix) and name not in changed and name not in released]
    choice = None
    reasons = []
    for name in parents:
        if block.findNet(name).getSigType() != "CLOCK" or not held:
            choice = (name, "whole")
    if choice is None:
        candidates = []
        for name in held:
            reason = held_reason(block.findNet(name))
            if reason:
                reasons.append(f"{name} kept ({reason})")
            else:
                candidates.append(name)
        candidates.sort(key=lambda name: block.findNet(name).getSigType() == "CLOCK")
        if candidates:
            choice = (candidates[0], "released")
    where = f"{layer} {' '.join(corners)}"
    pins = " ".join(pins_near(box, 20))
    if choice is None and not held:
        print(f"release: {kind} at {where} between routed nets {' '.join(names)}, pins {pins}")
        continue
    if choice is None:
        stuck += 1
        print(f"release: {kind} at {where} between {' '.join(names)}, pins {pins}: nothing to route again "
              f"{' '.join(reasons)}")
        continue
    name, how = choice
    print(f"release: {kind} at {where} between {' '.join(names)}, pins {pins}: {name} {how}")
    added.setdefault(name, (how, f"{kind.replace(' ', '_')} {where}"))

with open(released_list, "a") as listing:
    for name, (how, marker) in added.items():
        listing.write(f"{name}\t{how}\t{block.findNet(name).getSigType()}\t{marker}\n")
print(f"release: {len(markers)} markers, {len(added)} nets to route again, {stuck} markers with none")
sys.exit(1 if stuck else 0)
