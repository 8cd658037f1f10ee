# ------------------------------------------------------------------------------
# top_check_floorplan.py : dcu_top database and settings against floorplan targets
# ------------------------------------------------------------------------------

import argparse
import fnmatch
import os
import re
import sys
import tomllib

import odb

# ==============================================================================
# Targets (um)
# ==============================================================================

KEEPOUT_SIZE     = 40.0
KEEPOUT_FRACTION = 1 / 3
CHANNEL_MAX      = 12.0
PARTITIONS       = 8

# The keep-out corner is snapped down to the site and row grid, so its centre
# may sit up to one row height from the target
POSITION_TOLERANCE = 0.27

PIN_SIDES = [
    ("host[0-3]_*", "north"),
    ("host[4-7]_*", "south"),
    ("ch[0-9]_*", "east"),
    ("*", "west"),
]

parser = argparse.ArgumentParser()
parser.add_argument("--limits", required=True)
parser.add_argument("--db", required=True)
parser.add_argument("--bumps", required=True)
parser.add_argument("--report", required=True)
args = parser.parse_args()

with open(args.limits, "rb") as handle:
    routing = tomllib.load(handle)["routing"]
top_layer = routing["top_layer"]
top_supply = routing["top_supply_layer"]

db = odb.dbDatabase.create()
odb.read_db(db, args.db)
block = db.getChip().getBlock()
tech = db.getTech()
to_dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()

results = []


def check(name, passed, detail):
    results.append((name, bool(passed), detail))


def um(value):
    return value / to_dbu


def setting(name):
    if name not in os.environ:
        raise SystemExit(f"setting {name} is not in the environment; run from make")
    return os.environ[name]


def level(name):
    layer = tech.findLayer(name)
    if layer is None or layer.getType() != "ROUTING":
        raise SystemExit(f"no routing layer {name}")
    return layer.getRoutingLevel()


def overlaps(box, x1, y1, x2, y2):
    return box.xMin() < x2 and x1 < box.xMax() and box.yMin() < y2 and y1 < box.yMax()


def listed(items, count=4):
    return "; " + ", ".join(items[:count]) if items else ""


def corners(box):
    return f"({um(box.xMin()):.3f}, {um(box.yMin()):.3f}) to ({um(box.xMax()):.3f}, {um(box.yMax()):.3f})"


# ==============================================================================
# Flow settings
# ==============================================================================

check("keep-out size setting", float(setting("TOP_KEEPOUT")) == KEEPOUT_SIZE,
      f"TOP_KEEPOUT {setting('TOP_KEEPOUT')} um, target {KEEPOUT_SIZE:g} um")
fraction = float(setting("TOP_KEEPOUT_X"))
check("keep-out position setting", abs(fraction - KEEPOUT_FRACTION) * um(die.dx()) <= POSITION_TOLERANCE,
      f"TOP_KEEPOUT_X {fraction}, {abs(fraction - KEEPOUT_FRACTION) * um(die.dx()):.3f} um from a third of the die")
check("channel setting", float(setting("TOP_CHANNEL")) <= CHANNEL_MAX,
      f"TOP_CHANNEL {setting('TOP_CHANNEL')} um, at most {CHANNEL_MAX:g} um")

too_high = []
for name in ("TOP_ROUTE_LAYERS", "TOP_CLOCK_LAYERS"):
    highest = setting(name).split("-")[-1]
    if level(highest) > level(top_layer):
        too_high.append(f"{name} {setting(name)}")
check("signal layers", not too_high,
      f"signals {setting('TOP_ROUTE_LAYERS')}, clocks {setting('TOP_CLOCK_LAYERS')}, limit {top_layer}"
      + listed(too_high))

# ==============================================================================
# Keep-out
# ==============================================================================

hard = [blockage for blockage in block.getBlockages() if not blockage.isSoft()]
obstructions = list(block.getObstructions())
area = None
if len(hard) == 1:
    box = hard[0].getBBox()
    area = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
check("keep-out blockage", area is not None
      and round(um(area[2] - area[0]), 3) == KEEPOUT_SIZE and round(um(area[3] - area[1]), 3) == KEEPOUT_SIZE,
      f"{len(hard)} hard placement blockages" + (f", {corners(hard[0].getBBox())}" if hard else ""))
if area is None:
    print("\n".join(f"{'PASS' if passed else 'FAIL'}  {name:28s} {detail}" for name, passed, detail in results))
    raise SystemExit("no single keep-out to check the rest against")
x1, y1, x2, y2 = area

covered = {obstruction.getBBox().getTechLayer().getName() for obstruction in obstructions
           if (obstruction.getBBox().xMin(), obstruction.getBBox().yMin(),
               obstruction.getBBox().xMax(), obstruction.getBBox().yMax()) == area}
layers = [layer.getName() for layer in tech.getLayers() if layer.getType() in ("ROUTING", "CUT")]
missing = [name for name in layers if name not in covered]
check("keep-out obstructions", not missing,
      f"{len(covered)} of {len(layers)} routing and cut layers obstructed" + listed(missing, len(missing)))

parts = {}
for inst in block.getInsts():
    if inst.getMaster().getName() == "dcu_part":
        found = re.search(r"u_part(\d+)$", inst.getName())
        parts[int(found.group(1)) if found else inst.getName()] = inst

south_top = max((parts[n].getBBox().yMax() for n in range(4, 8) if n in parts), default=die.yMin())
north_bottom = min((parts[n].getBBox().yMin() for n in range(4) if n in parts), default=die.yMax())
centre_x = um(x1 + x2) / 2
centre_y = um(y1 + y2) / 2
spine_middle = um(south_top + north_bottom) / 2
check("keep-out position", abs(centre_x - um(die.dx()) / 3) <= POSITION_TOLERANCE
      and abs(centre_y - spine_middle) <= POSITION_TOLERANCE,
      f"centre ({centre_x:.3f}, {centre_y:.3f}), target ({um(die.dx()) / 3:.3f}, {spine_middle:.3f}) "
      f"within {POSITION_TOLERANCE} um")

inside = [inst.getName() for inst in block.getInsts() if overlaps(inst.getBBox(), *area)]
rows = [row.getName() for row in block.getRows() if overlaps(row.getBBox(), *area)]
check("keep-out cells", not inside and not rows,
      f"{len(inside)} instances and {len(rows)} rows overlap it" + listed(inside + rows))

supply = []
signal = []
routed = 0
for net in block.getNets():
    for swire in net.getSWires():
        for sbox in swire.getWires():
            if overlaps(sbox, *area):
                layer = sbox.getTechLayer() if not sbox.isVia() else None
                supply.append(f"{net.getName()} {layer.getName() if layer else 'via'} {corners(sbox)}")
    wire = net.getWire()
    if wire is None:
        continue
    routed += 1
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            if overlaps(shape.shape.getBox(), *area):
                signal.append(net.getName())
check("keep-out supply metal", not supply, f"{len(supply)} supply shapes overlap it" + listed(supply, 3))
check("keep-out signal wires", not signal,
      f"{routed} routed nets, {len(set(signal))} with a shape in it" + listed(sorted(set(signal))))

pins = [bterm.getName() for bterm in block.getBTerms() for pin in bterm.getBPins()
        for box in pin.getBoxes() if overlaps(box, *area)]
check("keep-out pins", not pins, f"{len(pins)} pin shapes overlap it" + listed(pins))

pad = float(setting("TOP_BUMP_PAD")) * to_dbu
bumps = []
with open(args.bumps) as handle:
    for line in handle:
        found = re.match(r"# (VDD|VSS) bump\s+(\S+)\s+(\S+) fed", line)
        if found:
            bumps.append((found.group(1), float(found.group(2)) * to_dbu, float(found.group(3)) * to_dbu))
over = [f"{net} at ({um(x):.2f}, {um(y):.2f})" for net, x, y in bumps
        if x - pad / 2 < x2 and x1 < x + pad / 2 and y - pad / 2 < y2 and y1 < y + pad / 2]
check("keep-out bumps", bumps and not over,
      f"{len(bumps)} bumps with {um(pad):g} um pads, {len(over)} over it" + listed(over))

# ==============================================================================
# Partitions
# ==============================================================================

names = sorted(str(key) for key in parts)
check("partitions", sorted(parts, key=str) == sorted(range(PARTITIONS), key=str)
      and all(inst.getPlacementStatus() in ("FIRM", "LOCKED") for inst in parts.values()),
      f"{len(parts)} of {PARTITIONS} found, u_part " + " ".join(names))

rows_wrong = []
for row_name, members, orient in (("north", range(4), "R0"), ("south", range(4, 8), "MX")):
    row = [parts[n] for n in members if n in parts]
    if len({inst.getLocation()[1] for inst in row}) > 1:
        rows_wrong.append(f"{row_name} row not level")
    for inst in row:
        if inst.getOrient() != orient:
            rows_wrong.append(f"{inst.getName()} {inst.getOrient()}, expected {orient}")
    xs = [inst.getBBox().xMin() for inst in row]
    if xs != sorted(xs):
        rows_wrong.append(f"{row_name} row not west to east")
if south_top > north_bottom:
    rows_wrong.append("south row not below the north row")
check("partition rows", not rows_wrong, "north row R0 over south row MX" + listed(rows_wrong))

gaps = []
for members in (range(4), range(4, 8)):
    row = sorted((parts[n] for n in members if n in parts), key=lambda inst: inst.getBBox().xMin())
    for west, east in zip(row, row[1:]):
        gaps.append(um(east.getBBox().xMin() - west.getBBox().xMax()))
check("channels", gaps and all(0 <= gap <= CHANNEL_MAX for gap in gaps),
      f"{len(gaps)} channels, {min(gaps, default=0):.3f} to {max(gaps, default=0):.3f} um, at most {CHANNEL_MAX:g} um")

# ==============================================================================
# Pin sides and layers
# ==============================================================================

layer_of_side = {"north": setting("TOP_PIN_LAYER_V"), "south": setting("TOP_PIN_LAYER_V"),
                 "east": setting("TOP_PIN_LAYER_H"), "west": setting("TOP_PIN_LAYER_H")}
wrong_side = []
wrong_layer = []
ports = [bterm for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")]
for bterm in ports:
    name = bterm.getName()
    expected = next(side for pattern, side in PIN_SIDES if fnmatch.fnmatchcase(name, pattern))
    boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
    if not boxes:
        wrong_side.append(f"{name} unplaced")
    for box in boxes:
        if box.yMax() == die.yMax():
            side = "north"
        elif box.yMin() == die.yMin():
            side = "south"
        elif box.xMax() == die.xMax():
            side = "east"
        elif box.xMin() == die.xMin():
            side = "west"
        else:
            side = "inside"
        if side != expected:
            wrong_side.append(f"{name} on {side}, expected {expected}")
        if side in layer_of_side and box.getTechLayer().getName() != layer_of_side[side]:
            wrong_layer.append(f"{name} on {box.getTechLayer().getName()}")
check("pin sides", not wrong_side, f"{len(ports)} signal ports" + listed(wrong_side))
above = [name for name in set(layer_of_side.values()) if level(name) > level(top_layer)]
check("pin layers", not wrong_layer and not above,
      f"{setting('TOP_PIN_LAYER_V')} north and south, {setting('TOP_PIN_LAYER_H')} east and west, limit {top_layer}"
      + listed(wrong_layer + above))

# ==============================================================================
# Routing and supply layers
# ==============================================================================

high = set()
for net in block.getNets():
    wire = net.getWire()
    if net.getSigType() in ("POWER", "GROUND") or wire is None:
        continue
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    opcode = decoder.next()
    while opcode != odb.dbWireDecoder.END_DECODE:
        layer = decoder.getLayer()
        if layer is not None and layer.getType() == "ROUTING" and layer.getRoutingLevel() > level(top_layer):
            high.add(net.getName())
        opcode = decoder.next()
check("signal wires", not high, f"{routed} routed nets, {len(high)} above {top_layer}" + listed(sorted(high)))

straps = set()
for net_name in ("VDD", "VSS"):
    net = block.findNet(net_name)
    if net is None:
        continue
    for swire in net.getSWires():
        for sbox in swire.getWires():
            if not sbox.isVia():
                straps.add(sbox.getTechLayer().getName())
highest = max(straps, key=level) if straps else "none"
check("supply layers", highest == top_supply,
      f"straps on {' '.join(sorted(straps, key=level))}, top {highest}, limit {top_supply}")

# ==============================================================================
# Verdict
# ==============================================================================

failed = [name for name, passed, _ in results if not passed]
lines = [f"{'PASS' if passed else 'FAIL'}  {name:26s} {detail}" for name, passed, detail in results]
lines.append(f"top_check_floorplan: {args.db}: {len(results) - len(failed)} passed, {len(failed)} failed")
text = "\n".join(lines) + "\n"
print(text, end="")
if failed:
    sys.exit(1)
with open(args.report, "w") as handle:
    handle.write(text)
