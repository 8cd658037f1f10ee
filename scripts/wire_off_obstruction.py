# ==============================================================================
# wire_off_obstruction.py : routed wire moved off an obstruction's edge
# ==============================================================================
# Outside the build: stage 5.6 of the top flow ran it up to commit 6634d11
# (make dcu_top-repair), for the ECO route's marker of run dcu_top_31. Run
# dcu_top_34's ECO route ended with no marker, and the final layout is made
# from the clock flavour stage since.

import re
import sys

import odb
import openroad

design_dir, db_in, drc_report, db_out, check_dir, boxes_out = sys.argv[1:7]

kit = openroad.Tech()
design = openroad.Design(kit)
design.evalTclString(f"set ::env(TOP_FLOW) {design_dir}; source {design_dir}/load.tcl")
design.evalTclString(f"read_db {db_in}")
block = openroad.get_db_block()
tech = block.getTech()
dbu = block.getDbUnitsPerMicron()
Decoder = odb.dbWireDecoder


def fail(message):
    print(f"wire_off_obstruction: {message}")
    sys.exit(1)


def micron(value):
    return value / dbu


# ------------------------------------------------------------------------------
# Router markers
# ------------------------------------------------------------------------------

marker_pattern = re.compile(
    r"violation type: (?P<type>.+)\n"
    r"\s*srcs: (?P<sources>.*)\n"
    r"\s*bbox = \((?P<x1>[\d.]+), (?P<y1>[\d.]+)\) - \((?P<x2>[\d.]+), (?P<y2>[\d.]+)\) "
    r"on Layer (?P<layer>\S+)\n")

with open(drc_report) as report:
    text = report.read()
markers = []
position = 0
for match in marker_pattern.finditer(text):
    if text[position:match.start()].strip():
        fail(f"unparsed text in {drc_report}: {text[position:match.start()].strip()[:80]}")
    markers.append(match)
    position = match.end()
if text[position:].strip():
    fail(f"unparsed text in {drc_report}: {text[position:].strip()[:80]}")
print(f"wire_off_obstruction: {len(markers)} router markers in {drc_report}")


def check_box(rect, name):
    margin = 5 * dbu
    path = f"{check_dir}/eco_wire_{name}.rpt"
    design.evalTclString(
        f"drt::check_drc -box {{{rect.xMin() - margin} {rect.yMin() - margin} "
        f"{rect.xMax() + margin} {rect.yMax() + margin}}} -output_file {path}")
    with open(path) as result:
        return [m.group(0) for m in marker_pattern.finditer(result.read())]


# ------------------------------------------------------------------------------
# Wire as a list of operations
# ------------------------------------------------------------------------------

# The router writes every segment and via as a path of its own, so a point
# can be moved without junction ids. Operations outside that form stop the
# stage rather than be copied wrongly.
def read_wire(wire):
    operations = []
    decoder = Decoder()
    decoder.begin(wire)
    while True:
        opcode = decoder.next()
        if opcode == Decoder.END_DECODE:
            return operations
        if opcode == Decoder.PATH:
            operations.append(["path", decoder.getLayer(), decoder.getWireType()])
        elif opcode in (Decoder.POINT, Decoder.POINT_EXT):
            point = decoder.getPoint()
            operations.append(["point", *point])
        elif opcode == Decoder.TECH_VIA:
            operations.append(["tech_via", decoder.getTechVia()])
        elif opcode == Decoder.VIA:
            operations.append(["via", decoder.getVia()])
        elif opcode == Decoder.RECT:
            start = decoder.getJunctionId()
            operations.append(["rect", *[wire.getData(start + index) for index in range(4)]])
        elif opcode == Decoder.RULE:
            operations[-1].append(decoder.getRule())
        elif opcode == Decoder.ITERM:
            operations.append(["iterm", decoder.getITerm()])
        elif opcode == Decoder.BTERM:
            operations.append(["bterm", decoder.getBTerm()])
        else:
            fail(f"net {wire.getNet().getName()}: wire opcode {opcode} is not handled")


def write_wire(wire, operations):
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    for operation in operations:
        kind, values = operation[0], operation[1:]
        if kind == "path":
            encoder.newPath(*values)
        elif kind == "point":
            encoder.addPoint(*values)
        elif kind == "tech_via":
            encoder.addTechVia(values[0])
        elif kind == "via":
            encoder.addVia(values[0])
        elif kind == "rect":
            encoder.addRect(*values)
        elif kind == "iterm":
            encoder.addITerm(values[0])
        elif kind == "bterm":
            encoder.addBTerm(values[0])
    encoder.end()


def raw_wire(wire):
    return [(wire.getOpcode(index), wire.getData(index)) for index in range(wire.length())]


def segments(operations):
    """Yield (layer, points) for each path, and (via, point) for each via."""
    layer = None
    rule = None
    points = []
    for operation in operations + [["path", None, None]]:
        if operation[0] == "path":
            if layer is not None and len(points) > 1:
                yield "wire", (layer, rule), points
            layer, points = operation[1], []
            rule = operation[3] if len(operation) > 3 else None
        elif operation[0] == "point":
            points.append((operation[1], operation[2]))
        elif operation[0] in ("tech_via", "via"):
            yield "via", operation[1], points[-1]
            bottom, top = operation[1].getBottomLayer(), operation[1].getTopLayer()
            layer = top if bottom.getName() == layer.getName() else bottom
            points = [points[-1]]


def shapes_on(layer_name, operations):
    """Rectangles of a wire on one layer, with half-width end extensions."""
    rects = []
    for kind, item, points in segments(operations):
        if kind == "wire" and item[0].getName() == layer_name:
            layer, rule = item
            half = (rule.getWidth() if rule is not None else layer.getWidth()) // 2
            for (x1, y1), (x2, y2) in zip(points, points[1:]):
                rects.append(odb.Rect(min(x1, x2) - half, min(y1, y2) - half,
                                      max(x1, x2) + half, max(y1, y2) + half))
        elif kind == "via":
            for box in item.getBoxes():
                if box.getTechLayer() is not None and box.getTechLayer().getName() == layer_name:
                    rects.append(odb.Rect(box.xMin() + points[0], box.yMin() + points[1],
                                          box.xMax() + points[0], box.yMax() + points[1]))
    return rects


def gap(first, second):
    dx = max(first.xMin() - second.xMax(), second.xMin() - first.xMax(), 0)
    dy = max(first.yMin() - second.yMax(), second.yMin() - first.yMax(), 0)
    return max(dx, dy)


# ------------------------------------------------------------------------------
# One marker
# ------------------------------------------------------------------------------

def foreign_shapes(window, layer_names, own_net):
    shapes = {name: [] for name in layer_names}
    for net in block.getNets():
        if net.getId() == own_net.getId():
            continue
        if net.getWire() is not None:
            operations = read_wire(net.getWire())
            for name in layer_names:
                shapes[name] += [rect for rect in shapes_on(name, operations) if gap(rect, window) == 0]
        for swire in net.getSWires():
            for sbox in swire.getWires():
                if sbox.getTechLayer() is not None and sbox.getTechLayer().getName() in layer_names:
                    rect = odb.Rect(sbox.xMin(), sbox.yMin(), sbox.xMax(), sbox.yMax())
                    if gap(rect, window) == 0:
                        shapes[sbox.getTechLayer().getName()].append(rect)
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        if box.getTechLayer() is not None and box.getTechLayer().getName() in layer_names:
            rect = odb.Rect(box.xMin(), box.yMin(), box.xMax(), box.yMax())
            if gap(rect, window) == 0:
                shapes[box.getTechLayer().getName()].append(rect)
    return shapes


def repair(marker):
    if marker["type"] != "Metal Spacing":
        fail(f"no repair for a {marker['type']} marker")
    sources = marker["sources"].split()
    nets = [source[4:] for source in sources if source.startswith("net:")]
    if len(nets) != 1 or len(sources) != len(nets) + sources.count("obstruction:"):
        fail(f"no repair for a marker between {marker['sources']}")
    net = block.findNet(nets[0])
    layer = tech.findLayer(marker["layer"])
    gap_rect = odb.Rect(*[int(round(float(marker[key]) * dbu)) for key in ("x1", "y1", "x2", "y2")])

    # Obstruction side of the gap
    edge = None
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        if box.getTechLayer() is None or box.getTechLayer().getName() != layer.getName():
            continue
        if box.xMin() == gap_rect.xMax():
            edge = ("x", -1)
        elif box.xMax() == gap_rect.xMin():
            edge = ("x", 1)
        elif box.yMin() == gap_rect.yMax():
            edge = ("y", -1)
        elif box.yMax() == gap_rect.yMin():
            edge = ("y", 1)
    if edge is None:
        fail(f"{net.getName()}: no obstruction on {layer.getName()} bounds the marker")
    axis, away = edge
    if axis != "x":
        fail(f"{net.getName()}: only a gap across x is handled")

    # Via whose enclosure makes the gap, and the wire above or below it
    wire = net.getWire()
    operations = read_wire(wire)
    near_edge = gap_rect.xMin() if away < 0 else gap_rect.xMax()
    vias = []
    for kind, item, point in segments(operations):
        if kind != "via":
            continue
        for box in item.getBoxes():
            if box.getTechLayer() is None or box.getTechLayer().getName() != layer.getName():
                continue
            x_min, x_max = box.xMin() + point[0], box.xMax() + point[0]
            y_min, y_max = box.yMin() + point[1], box.yMax() + point[1]
            if (x_max if away < 0 else x_min) == near_edge and y_min < gap_rect.yMax() and y_max > gap_rect.yMin():
                vias.append((item, point))
    if len(vias) != 1:
        fail(f"{net.getName()}: {len(vias)} vias make the marker, one expected")
    via, (via_x, via_y) = vias[0]
    other = via.getTopLayer() if via.getBottomLayer().getName() == layer.getName() else via.getBottomLayer()
    if other.getDirection() != "VERTICAL":
        fail(f"{net.getName()}: {other.getName()} does not run along the obstruction's edge")

    runs = [points for kind, item, points in segments(operations)
            if kind == "wire" and item[0].getName() == other.getName() and (via_x, via_y) in (points[0], points[-1])]
    if len(runs) != 1 or len(runs[0]) != 2 or runs[0][0][0] != runs[0][1][0]:
        fail(f"{net.getName()}: the {other.getName()} wire at the via is not one straight segment")
    ends = sorted(point[1] for point in runs[0])
    moved = {(via_x, y) for y in ends}
    for kind, item, points in segments(operations):
        for point in (points if kind == "wire" else [points]):
            if point[0] == via_x and ends[0] < point[1] < ends[1]:
                fail(f"{net.getName()}: a branch meets the {other.getName()} segment at {point}")
    jogs = [points for kind, item, points in segments(operations)
            if kind == "wire" and item[0].getName() == layer.getName() and set(points) & moved]
    if len(jogs) != 2 or any(len(points) != 2 or points[0][1] != points[1][1] for points in jogs):
        fail(f"{net.getName()}: both ends of the {other.getName()} segment need one straight {layer.getName()} jog")
    print(f"wire_off_obstruction: {net.getName()} {other.getName()} x {micron(via_x):.3f} "
          f"y {micron(ends[0]):.3f} to {micron(ends[1]):.3f}, jogs on {layer.getName()}")

    before = check_box(gap_rect, f"{net.getName()}_before")
    if not before:
        fail(f"{net.getName()}: the router's checker finds no marker at the reported place")

    # Free parallel track away from the obstruction
    grid = block.findTrackGrid(other)
    tracks = sorted((x for x in grid.getGridX() if (x - via_x) * away > 0), key=lambda x: abs(x - via_x))[:6]
    window = odb.Rect(via_x - 2 * dbu, ends[0] - 2 * dbu, via_x + 2 * dbu, ends[1] + 2 * dbu)
    cut = via.getBoxes()
    cut_layer = [box.getTechLayer() for box in cut if box.getTechLayer() is not None
                 and box.getTechLayer().getType() == "CUT"][0]
    foreign = foreign_shapes(window, [layer.getName(), other.getName(), cut_layer.getName()], net)
    for track in tracks:
        shifted = []
        for operation in operations:
            if operation[0] == "point" and (operation[1], operation[2]) in moved:
                shifted.append(["point", track, operation[2]] + operation[3:])
            else:
                shifted.append(operation)
        clear = True
        for name in (layer.getName(), other.getName(), cut_layer.getName()):
            spacing = tech.findLayer(name).getSpacing()
            own = [rect for rect in shapes_on(name, shifted) if gap(rect, window) == 0]
            if any(gap(mine, theirs) < spacing for mine in own for theirs in foreign[name]):
                clear = False
        if not clear:
            print(f"wire_off_obstruction: track x {micron(track):.3f} is taken")
            continue
        write_wire(wire, shifted)
        print(f"wire_off_obstruction: {net.getName()} moved to x {micron(track):.3f}, "
              f"{len(before)} markers in the box before")
        return odb.Rect(min(track, via_x), ends[0], max(track, via_x, gap_rect.xMax()), ends[1])
    fail(f"{net.getName()}: no free track among {len(tracks)}")


# ------------------------------------------------------------------------------
# Copy check and repairs
# ------------------------------------------------------------------------------

# The rewrite must reproduce every wire that it does not change
for match in markers:
    wire = block.findNet(match["sources"].split()[-1][4:]).getWire() if "net:" in match["sources"] else None
    if wire is not None:
        original = raw_wire(wire)
        write_wire(wire, read_wire(wire))
        if raw_wire(wire) != original:
            fail(f"{wire.getNet().getName()}: the wire is not written back exactly")

# The router's checker keeps the design that it read first, so the moved
# wires are checked in a new session from the boxes written here
with open(boxes_out, "w") as boxes:
    for match in markers:
        rect = repair(match)
        boxes.write(f"{rect.xMin()} {rect.yMin()} {rect.xMax()} {rect.yMax()}\n")

design.evalTclString(f"write_db {db_out}")
print(f"wire_off_obstruction: {len(markers)} markers repaired, {db_out} written")
