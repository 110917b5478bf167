# Hold the routed wiring of a database for a detailed route of the changed
# nets alone.
#
# Every signal net that keeps its wires becomes a special net whose shapes are
# the wire's own rectangles, vias and patches, so that the global and detailed
# routers see them as fixed obstacles and leave them as they are. The nets without
# wires (those that an edit destroyed or created) are listed for the route.
# The result is written as DEF: the detailed route runs in a session read from
# that DEF, and route_splice.py copies its new wires back into the edited
# database, where the held nets have kept their regular wiring.
#
# A held net can stand in the way of a changed one where the cells are dense.
# After a route that ends with violations, its report names the nets of each
# marker: the next round releases those nets and every held net with a shape
# within RELEASE_MARGIN of a marker, and routes them again with the changed
# ones. Released nets are kept from round to round. Clock nets and nets with a
# non-default rule are never released: the clock tree's wires stay as they
# are.
#
# Environment: ROUTE_INPUT (edited .odb), ROUTE_HELD_DEF (DEF to write),
# ROUTE_NETS (file to write, one net a line), ROUTE_RELEASE (file of released
# nets, read if present and written again), ROUTE_MARKERS (the previous
# round's violation report, if any).
import os
import re
import sys

import odb

RELEASE_MARGIN = 1000  # database units (1 um)
BIN = 5000

source = os.environ["ROUTE_INPUT"]
held_def = os.environ["ROUTE_HELD_DEF"]
nets_file = os.environ["ROUTE_NETS"]
release_file = os.environ["ROUTE_RELEASE"]
markers_file = os.environ.get("ROUTE_MARKERS", "")

db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
units = block.getDbUnitsPerMicron()


def find_net(name):
    net = block.findNet(name)
    if net is None:
        net = block.findNet(name.replace("\\", ""))
    return net


def releasable(net):
    return net.getSigType() not in ("POWER", "GROUND", "CLOCK") and net.getNonDefaultRule() is None


released = set()
if os.path.exists(release_file):
    with open(release_file) as channel:
        released = set(line.strip() for line in channel if line.strip())

# markers of the previous round: the nets they name, and their boxes
marker_nets = set()
marker_boxes = {}
if markers_file:
    with open(markers_file) as channel:
        lines = channel.read().splitlines()
    box_pattern = re.compile(r"\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)$")
    for line in lines:
        if line.startswith("violation type:"):
            continue
        if line.strip().startswith("srcs:"):
            for source_name in line.split()[1:]:
                kind, _, name = source_name.partition(":")
                if kind == "net":
                    marker_nets.add(name)
            continue
        match = box_pattern.match(line)
        if not match:
            sys.exit("route_hold: line not understood in %s: %r" % (markers_file, line))
        x1, y1, x2, y2 = (int(round(float(value) * units)) for value in match.groups()[:4])
        box = (x1 - RELEASE_MARGIN, y1 - RELEASE_MARGIN, x2 + RELEASE_MARGIN, y2 + RELEASE_MARGIN)
        for bx in range(box[0] // BIN, box[2] // BIN + 1):
            for by in range(box[1] // BIN, box[3] // BIN + 1):
                marker_boxes.setdefault((bx, by), []).append(box)
    for name in marker_nets:
        net = find_net(name)
        if net is None:
            sys.exit("route_hold: net %s of %s not found" % (name, markers_file))
        if releasable(net):
            released.add(net.getName())


def near_marker(shape):
    _, _, x1, y1, x2, y2 = shape
    for bx in range(x1 // BIN, x2 // BIN + 1):
        for by in range(y1 // BIN, y2 // BIN + 1):
            for box in marker_boxes.get((bx, by), ()):
                if x1 <= box[2] and x2 >= box[0] and y1 <= box[3] and y2 >= box[1]:
                    return True
    return False


def wire_patches(wire):
    # (layer, None, box) of every patch of a wire. The path iterator gives
    # none, and the decoder gives a patch's offsets only through output
    # arguments that the Python binding lacks, so the offsets are read from
    # the wire's own words (a patch is its opcode and three operands) and
    # added to the point before it, on the decoder's layer there. Without
    # them the held session would not see the router's patches at vias and
    # line ends, and could route into them (run r08's corner-spacing
    # markers and shorts).
    words = [index for index in range(wire.length()) if wire.getOpcode(index) & 0x1F == 14]
    if not words:
        return []
    found = []
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    x = y = None
    while True:
        op = decoder.next()
        if op == odb.dbWireDecoder.END_DECODE:
            break
        if op == odb.dbWireDecoder.POINT:
            x, y = decoder.getPoint()
        elif op == odb.dbWireDecoder.POINT_EXT:
            x, y, _ = decoder.getPoint_ext()
        elif op == odb.dbWireDecoder.RECT:
            if x is None or not words:
                sys.exit("route_hold: a patch of net %s has no point before it" % wire.getNet().getName())
            index = words.pop(0)
            dx1, dy1, dx2, dy2 = (wire.getData(index + offset) for offset in range(4))
            found.append((decoder.getLayer(), None, x + dx1, y + dy1, x + dx2, y + dy2))
    if words:
        sys.exit("route_hold: net %s: %d patches not decoded" % (wire.getNet().getName(), len(words)))
    return found


def wire_shapes(wire):
    # (via, origin, box) or (layer, None, box) of every shape and patch,
    # copied out of the iterator, whose shape objects do not outlive it.
    found = wire_patches(wire)
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        item = odb.dbWirePathShape()
        while paths.getNextShape(item):
            shape = item.shape
            if shape.isVia():
                kind = shape.getTechVia() or shape.getVia()
                origin = tuple(shape.getViaXY())
            else:
                kind = shape.getTechLayer()
                origin = None
            found.append((kind, origin, shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    return found

# the edit's new cells: those whose every signal pin, clock pins aside, is on
# a net without wires. A held wire or via that reaches within CELL_MARGIN of
# such a cell's obstruction, or of a pin of another net, on the same layer,
# was drawn before the cell stood there and may short it or break a spacing
# rule (run r09's trial: M2 wires of two held nets across a new flop's
# inner M2, two LVS shorts). The held session's router cannot see it, since
# both the cell and the held shape are fixed, so each such net is released.
# A clock net can't be: one that overlaps such geometry stops the script, and
# one within the margin is named.
CELL_MARGIN = 40  # database units: about the M1 and M2 spacing
cell_shapes = {}
new_cells = 0


def add_cell_shape(layer, transform, master_box, nets):
    # the master's box in the block: its two corners through the instance's
    # transform (the binding takes points, not rectangles)
    corners = []
    for x, y in ((master_box.xMin(), master_box.yMin()), (master_box.xMax(), master_box.yMax())):
        point = odb.Point(x, y)
        transform.apply(point)
        corners.append((point.getX(), point.getY()))
    (x1, y1), (x2, y2) = corners
    box = (layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2), nets)
    for bx in range((box[1] - CELL_MARGIN) // BIN, (box[3] + CELL_MARGIN) // BIN + 1):
        for by in range((box[2] - CELL_MARGIN) // BIN, (box[4] + CELL_MARGIN) // BIN + 1):
            cell_shapes.setdefault((bx, by), []).append(box)


for inst in block.getInsts():
    nets = [iterm.getNet() for iterm in inst.getITerms()
            if iterm.getNet() is not None and iterm.getNet().getSigType() not in ("POWER", "GROUND")]
    data = [net for net in nets if net.getSigType() != "CLOCK"]
    if not data or any(net.getWire() is not None for net in data):
        continue
    new_cells += 1
    transform = inst.getTransform()
    for box in inst.getMaster().getObstructions():
        if box.getTechLayer() is not None:
            add_cell_shape(box.getTechLayer().getName(), transform, box, frozenset())
    for iterm in inst.getITerms():
        net = iterm.getNet()
        own = frozenset([net.getName()]) if net is not None else frozenset()
        for mpin in iterm.getMTerm().getMPins():
            for box in mpin.getGeometry():
                if box.getTechLayer() is not None:
                    add_cell_shape(box.getTechLayer().getName(), transform, box, own)


def shape_layers(kind):
    if isinstance(kind, odb.dbTechLayer):
        return (kind.getName(),)
    return (kind.getBottomLayer().getName(), kind.getTopLayer().getName())


def over_changed_cell(name, shape, margin):
    kind, _, x1, y1, x2, y2 = shape
    layers = shape_layers(kind)
    for bx in range(x1 // BIN, x2 // BIN + 1):
        for by in range(y1 // BIN, y2 // BIN + 1):
            for layer, cx1, cy1, cx2, cy2, own in cell_shapes.get((bx, by), ()):
                if (layer in layers and name not in own and x1 < cx2 + margin and x2 > cx1 - margin
                        and y1 < cy2 + margin and y2 > cy1 - margin):
                    return True
    return False


held = 0
shapes = 0
patches = 0
over_cells = 0
fixed_over_cells = []
near_fixed = []
to_route = []
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND") or net.isSpecial():
        continue
    wire = net.getWire()
    if wire is None:
        if len(net.getITerms()) + len(net.getBTerms()) >= 2:
            to_route.append(net.getName())
        continue
    shapes_here = wire_shapes(wire)
    if (net.getName() not in released and marker_boxes and releasable(net)
            and any(near_marker(shape) for shape in shapes_here)):
        released.add(net.getName())
    if net.getName() not in released and any(over_changed_cell(net.getName(), shape, CELL_MARGIN)
                                             for shape in shapes_here):
        if releasable(net):
            released.add(net.getName())
            over_cells += 1
        elif any(over_changed_cell(net.getName(), shape, 0) for shape in shapes_here):
            fixed_over_cells.append(net.getName())
        else:
            near_fixed.append(net.getName())
    if net.getName() in released:
        odb.dbWire.destroy(wire)
        to_route.append(net.getName())
        continue
    swire = odb.dbSWire.create(net, "ROUTED")
    patches += sum(1 for index in range(wire.length()) if wire.getOpcode(index) & 0x1F == 14)
    for kind, origin, x1, y1, x2, y2 in shapes_here:
        if origin is not None:
            odb.dbSBox.create(swire, kind, origin[0], origin[1], "NONE")
        else:
            odb.dbSBox.create(swire, kind, x1, y1, x2, y2, "NONE")
        shapes += 1
    odb.dbWire.destroy(wire)
    net.setSpecial()
    held += 1

if not to_route:
    sys.exit("route_hold: no net without wires in %s" % source)
if fixed_over_cells:
    sys.exit("route_hold: %d clock or non-default-rule nets have wiring over a new cell's geometry, which"
             " this route may not release: %s" % (len(fixed_over_cells), " ".join(fixed_over_cells[:10])))
if near_fixed:
    print("route_hold: %d clock or non-default-rule nets are held within %d units of a new cell's geometry,"
          " not released: %s" % (len(near_fixed), CELL_MARGIN, " ".join(near_fixed[:10])))

odb.write_def(block, held_def)
with open(nets_file, "w") as channel:
    channel.write("\n".join(to_route) + "\n")
with open(release_file, "w") as channel:
    channel.write("".join(name + "\n" for name in sorted(released)))
print("route_hold: %d nets held as special wiring (%d shapes, %d of them patches), %d nets to route,"
      " %d of them released (%d named by %s, %d for wiring over one of %d new cells)"
      % (held, shapes, patches, len(to_route), len(released), len(marker_nets),
         markers_file or "no earlier round", over_cells, new_cells))
