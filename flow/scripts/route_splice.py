# Copy the wires of the nets routed by route_held.tcl into the edited
# database, whose held nets keep their own regular wiring.
#
# Each wire is decoded from the routed session's database and encoded again
# in the edited one: layers and technology vias are found by name, the router's generated vias are copied into the block, and every
# junction is mapped to the one that the encoder gives. A listed net without
# wires in the routed database, or with wires already in the edited one
# that route_hold.py did not release, stops the script. A released net's old
# wires are destroyed before its new ones are copied. Each copied wire's
# rectangles and vias are compared with the route's.
#
# Environment: ROUTE_INPUT (edited .odb), ROUTE_ROUTED (.odb from
# route_held.tcl), ROUTE_NETS, ROUTE_RELEASE, ROUTE_OUTPUT (.odb to write).
import os
import sys

import odb

nets_file = os.environ["ROUTE_NETS"]
with open(nets_file) as channel:
    names = [line.strip() for line in channel if line.strip()]

with open(os.environ["ROUTE_RELEASE"]) as channel:
    released = set(line.strip() for line in channel if line.strip())

db = odb.dbDatabase.create()
odb.read_db(db, os.environ["ROUTE_INPUT"])
block = db.getChip().getBlock()
tech = db.getTech()

routed_db = odb.dbDatabase.create()
odb.read_db(routed_db, os.environ["ROUTE_ROUTED"])
routed_block = routed_db.getChip().getBlock()

D = odb.dbWireDecoder
copied_vias = {}


def block_via(via):
    name = via.getName()
    if name not in copied_vias:
        target = block.findVia(name)
        if target is None:
            target = odb.dbVia_copy(block, via)
        copied_vias[name] = target
    return copied_vias[name]


def layer_of(layer):
    target = tech.findLayer(layer.getName())
    if target is None:
        sys.exit("route_splice: layer %s not in the edited database" % layer.getName())
    return target


def copy_wire(name):
    source_net = routed_block.findNet(name)
    net = block.findNet(name)
    if source_net is None or net is None:
        sys.exit("route_splice: net %s not found" % name)
    source = source_net.getWire()
    if source is None:
        sys.exit("route_splice: net %s has no wires after the route" % name)
    if net.getWire() is not None and name in released:
        odb.dbWire.destroy(net.getWire())
    if net.getWire() is not None:
        sys.exit("route_splice: net %s already has wires in the edited database" % name)
    if source_net.getNonDefaultRule() is not None:
        sys.exit("route_splice: net %s has a non-default rule, which this copy does not carry" % name)
    # The decoder gives a patch's offsets only through output arguments,
    # which the Python binding lacks: they are read from the wire's own
    # words, where a patch is its opcode and three operands.
    rects = [index for index in range(source.length())
             if source.getOpcode(index) & 0x1F == 14]
    wire = odb.dbWire.create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    decoder = odb.dbWireDecoder()
    decoder.begin(source)
    junctions = {}
    ops = 0
    while True:
        op = decoder.next()
        if op == D.END_DECODE:
            break
        ops += 1
        if op == D.PATH:
            encoder.newPath(layer_of(decoder.getLayer()), decoder.getWireType())
        elif op == D.JUNCTION:
            encoder.newPath(junctions[decoder.getJunctionValue()], decoder.getWireType())
        elif op == D.SHORT:
            start = junctions[decoder.getJunctionValue()]
            encoder.newPathShort(start, layer_of(decoder.getLayer()), decoder.getWireType())
        elif op == D.VWIRE:
            start = junctions[decoder.getJunctionValue()]
            encoder.newPathVirtualWire(start, layer_of(decoder.getLayer()), decoder.getWireType())
        elif op == D.POINT:
            x, y = decoder.getPoint()
            junctions[decoder.getJunctionId()] = encoder.addPoint(x, y)
        elif op == D.POINT_EXT:
            x, y, ext = decoder.getPoint_ext()
            junctions[decoder.getJunctionId()] = encoder.addPoint(x, y, ext, 0)
        elif op == D.VIA:
            junctions[decoder.getJunctionId()] = encoder.addVia(block_via(decoder.getVia()))
        elif op == D.TECH_VIA:
            via = tech.findVia(decoder.getTechVia().getName())
            if via is None:
                sys.exit("route_splice: technology via %s not found" % decoder.getTechVia().getName())
            junctions[decoder.getJunctionId()] = encoder.addTechVia(via)
        elif op == D.RECT:
            index = rects.pop(0)
            encoder.addRect(*[source.getData(index + offset) for offset in range(4)])
        elif op == D.ITERM:
            source_iterm = decoder.getITerm()
            inst = block.findInst(source_iterm.getInst().getName())
            iterm = inst.findITerm(source_iterm.getMTerm().getName()) if inst is not None else None
            if iterm is None:
                sys.exit("route_splice: pin of %s not found" % name)
            encoder.addITerm(iterm)
        elif op == D.BTERM:
            bterm = block.findBTerm(decoder.getBTerm().getName())
            if bterm is None:
                sys.exit("route_splice: port of %s not found" % name)
            encoder.addBTerm(bterm)
        else:
            sys.exit("route_splice: net %s: wire operation %d not handled" % (name, op))
    encoder.end()
    if rects:
        sys.exit("route_splice: net %s: %d patches not decoded" % (name, len(rects)))
    return ops


def shapes_of(wire):
    # Every rectangle and via of a wire, in a comparable form, and the
    # offsets of its patches in their order: the path iterator gives no
    # patch, so those come from the wire's own words.
    patches = [tuple(wire.getData(index + offset) for offset in range(4))
               for index in range(wire.length()) if wire.getOpcode(index) & 0x1F == 14]
    found = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        item = odb.dbWirePathShape()
        while paths.getNextShape(item):
            shape = item.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                kind = "via " + via.getName()
            else:
                kind = shape.getTechLayer().getName()
            found.append((kind, shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    return patches, sorted(found)


total = 0
for name in names:
    total += copy_wire(name)
    source = routed_block.findNet(name).getWire()
    target = block.findNet(name).getWire()
    if shapes_of(source) != shapes_of(target):
        sys.exit("route_splice: net %s: the copied wire's shapes differ from the route's" % name)

odb.write_db(db, os.environ["ROUTE_OUTPUT"])
print("route_splice: %d nets copied, %d of them released (%d wire operations, %d router vias)"
      % (len(names), len(released), total, len(copied_vias)))
