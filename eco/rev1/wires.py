import collections
import odb

Decoder = odb.dbWireDecoder
RECT_OPCODE = 14


def decode(wire):
    steps = []
    decoder = Decoder()
    decoder.begin(wire)
    while True:
        op = decoder.next()
        if op == Decoder.END_DECODE:
            return steps
        if op == Decoder.PATH:
            steps.append(("path", decoder.getLayer(), decoder.getWireType()))
        elif op in (Decoder.JUNCTION, Decoder.SHORT, Decoder.VWIRE):
            kind = {Decoder.JUNCTION: "junction", Decoder.SHORT: "short", Decoder.VWIRE: "vwire"}[op]
            steps.append((kind, decoder.getLayer(), decoder.getWireType(), decoder.getJunctionValue()))
        elif op == Decoder.POINT:
            x, y = decoder.getPoint()
            steps.append(("point", x, y, None, decoder.getJunctionId()))
        elif op == Decoder.POINT_EXT:
            x, y, ext = decoder.getPoint_ext()
            steps.append(("point", x, y, ext, decoder.getJunctionId()))
        elif op == Decoder.TECH_VIA:
            steps.append(("tech_via", decoder.getTechVia(), decoder.getJunctionId()))
        elif op == Decoder.VIA:
            steps.append(("via", decoder.getVia(), decoder.getJunctionId()))
        elif op == Decoder.RECT:
            # the binding drops getRect's output arguments, so the deltas are read from the wire's own data
            index = decoder.getJunctionId()
            assert wire.getOpcode(index) & 0x1F == RECT_OPCODE
            steps.append(("rect",) + tuple(wire.getData(index + i) for i in range(4)))
        elif op == Decoder.RULE:
            steps.append(("rule", decoder.getRule()))
        elif op == Decoder.ITERM:
            steps.append(("iterm", decoder.getITerm()))
        elif op == Decoder.BTERM:
            steps.append(("bterm", decoder.getBTerm()))


def via_layers(via):
    bottom = via.getBottomLayer()
    top = via.getTopLayer()
    cuts = {box.getTechLayer().getName() for box in via.getBoxes()
            if box.getTechLayer() is not None and box.getTechLayer().getType() == "CUT"}
    return bottom, top, sorted(cuts)


def segment(start, end, width):
    (x1, y1, ext1), (x2, y2, ext2) = start, end
    half = width // 2
    ext1 = half if ext1 is None else ext1
    ext2 = half if ext2 is None else ext2
    if y1 == y2:
        (low, low_ext), (high, high_ext) = sorted([(x1, ext1), (x2, ext2)])
        return (low - low_ext, y1 - half, high + high_ext, y1 + half)
    (low, low_ext), (high, high_ext) = sorted([(y1, ext1), (y2, ext2)])
    return (x1 - half, low - low_ext, x1 + half, high + high_ext)


def shapes(wire):
    """(layer name, rect) for each wire, patch and via of a regular wire; virtual segments draw nothing"""
    result = []
    layer = None
    width = 0
    point = None
    virtual = False
    junctions = {}
    for step in decode(wire):
        kind = step[0]
        if kind in ("path", "junction", "short", "vwire"):
            layer = step[1]
            width = layer.getWidth()
            point = junctions[step[3]] if kind != "path" else None
            virtual = kind == "vwire"
        elif kind == "rule":
            width = step[1].getWidth()
        elif kind == "point":
            here = step[1:4]
            if point is not None and here[:2] != point[:2] and not virtual:
                result.append((layer.getName(), segment(point, here, width)))
            if point is not None and here[:2] != point[:2]:
                virtual = False
            point = here
            junctions[step[4]] = point
        elif kind in ("tech_via", "via"):
            via = step[1]
            result.append((via.getName(), (point[0], point[1])))
            junctions[step[2]] = point
            bottom, top, _ = via_layers(via)
            layer = top if layer == bottom else bottom
            width = layer.getWidth()
        elif kind == "rect":
            x, y = point[:2]
            result.append((layer.getName(), (x + step[1], y + step[2], x + step[3], y + step[4])))
    return result


def special_shapes(net):
    result = []
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                via = box.getTechVia() or box.getBlockVia()
                result.append((via.getName(), tuple(box.getViaXY())))
            else:
                result.append((box.getTechLayer().getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
    return result


def net_shapes(net):
    wire = net.getWire()
    regular = shapes(wire) if wire is not None else []
    return collections.Counter(regular + special_shapes(net))


def make_special(net):
    """the net's wire moved into special wiring, shape for shape, so that the router holds it fixed"""
    wire = net.getWire()
    if wire is None:
        net.setSpecial()
        return 0
    block = net.getBlock()
    tech = block.getDb().getTech()
    swire = odb.dbSWire_create(net, "ROUTED")
    count = 0
    for name, where in shapes(wire):
        layer = tech.findLayer(name)
        if layer is not None:
            odb.dbSBox_create(swire, layer, *where, "NONE")
        else:
            via = tech.findVia(name) or block.findVia(name)
            odb.dbSBox_create(swire, via, *where, "NONE")
        count += 1
    odb.dbWire_destroy(wire)
    net.setSpecial()
    return count
