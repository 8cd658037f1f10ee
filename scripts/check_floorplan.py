# ------------------------------------------------------------------------------
# check_floorplan.py : placed design against floorplan and scan targets
# ------------------------------------------------------------------------------

import argparse
import os
import sys
import tomllib

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from flow_settings import group_ports, read_settings, stage_settings
from scan_chains import scan_checks, scan_settings

parser = argparse.ArgumentParser()
parser.add_argument("--settings", required=True)
parser.add_argument("--limits", required=True)
parser.add_argument("--db", required=True)
parser.add_argument("--override", action="append", default=[])
parser.add_argument("--chains")
parser.add_argument("--report", required=True)
args = parser.parse_args()

settings = stage_settings(args.settings)
for path in args.override:
    settings.update(read_settings(path))
with open(args.limits, "rb") as handle:
    limits = tomllib.load(handle)

db = odb.dbDatabase.create()
odb.read_db(db, args.db)
block = db.getChip().getBlock()
tech = db.getTech()
to_dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()

results = []


def check(name, passed, detail):
    results.append((name, bool(passed), detail))


def um(value):
    return value / to_dbu


def overlaps(first, second):
    return (first.xMin() < second.xMax() and second.xMin() < first.xMax()
            and first.yMin() < second.yMax() and second.yMin() < first.yMax())


def layer_number(name):
    layer = tech.findLayer(name)
    if layer is None:
        raise ValueError(f"no layer {name}")
    return layer.getRoutingLevel()


# ==============================================================================
# Core size and utilization
# ==============================================================================

core_width = core.xMax() - core.xMin()
core_height = core.yMax() - core.yMin()
aspect = core_width / core_height
check("core aspect", abs(aspect - float(settings["core_aspect"])) <= 0.02,
      f"{um(core_width):.2f} x {um(core_height):.2f} um, aspect {aspect:.3f}")

insts = list(block.getInsts())
macros = [inst for inst in insts if inst.getMaster().isBlock()]
cells = [inst for inst in insts if not inst.getMaster().isBlock()]
cell_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in cells)
macro_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in macros)
utilization = (cell_area + macro_area) / (core_width * core_height)
low = float(settings["core_utilization"]) - 0.12
high = float(settings["placed_util_max"])
check("utilization", low <= utilization <= high,
      f"{100 * utilization:.1f}% of the core (cells {um(um(cell_area)):.0f} um2, macros {um(um(macro_area)):.0f} um2), "
      f"allowed {100 * low:.0f}% to {100 * high:.0f}%")

placed = [inst for inst in cells if inst.getPlacementStatus() in ("PLACED", "FIRM", "LOCKED", "COVER")]
slvt = [inst for inst in placed if inst.getMaster().getName().endswith("_SL")]
if placed:
    share = len(slvt) / len(placed)
    check("SLVT share", share <= float(settings["slvt_max_share"]),
          f"{len(slvt)} of {len(placed)} placed cells, {100 * share:.1f}%")
else:
    check("SLVT share", True, "no standard cell placed yet (floorplan)")

# ==============================================================================
# SRAM stack on the west edge
# ==============================================================================

order = settings["macro_order"]
check("macro count", len(macros) == len(order),
      f"{len(macros)} macros, {len(order)} in the order")

stack = []
for name in order:
    found = [inst for inst in macros if inst.getName().split(".")[0].split("/")[0] == name]
    if len(found) != 1:
        check(f"{name} found", False, f"matches {[inst.getName() for inst in found]}")
        continue
    stack.append(found[0])

grid = tech.getManufacturingGrid()
m4_tracks = block.findTrackGrid(tech.findLayer("M4")).getGridY()
m4_pitch = m4_tracks[1] - m4_tracks[0]
for inst in stack:
    box = inst.getBBox()
    name = inst.getName()
    check(f"{name} master", inst.getMaster().getName() == settings["macro_master"], inst.getMaster().getName())
    check(f"{name} fixed", inst.getPlacementStatus() in ("FIRM", "LOCKED"), inst.getPlacementStatus())
    check(f"{name} orientation", inst.getOrient() == settings["macro_orient"], inst.getOrient())
    check(f"{name} on the west edge", box.xMin() == core.xMin(),
          f"x {um(box.xMin()):.3f} um, core edge {um(core.xMin()):.3f} um")
    check(f"{name} inside the core", core.xMin() <= box.xMin() and box.xMax() <= core.xMax()
          and core.yMin() <= box.yMin() and box.yMax() <= core.yMax(),
          f"({um(box.xMin()):.3f}, {um(box.yMin()):.3f}) to ({um(box.xMax()):.3f}, {um(box.yMax()):.3f})")
    check(f"{name} on grid", box.xMin() % grid == 0 and box.yMin() % grid == 0, f"grid {grid} dbu")

    # Signal pins must end up on the east side, facing the logic
    pin_x = []
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        pin_box = iterm.getBBox()
        pin_x.append((pin_box.xMin() + pin_box.xMax()) / 2)
    off_track = [iterm.getMTerm().getName() for iterm in inst.getITerms()
                 if iterm.getSigType() not in ("POWER", "GROUND")
                 and ((iterm.getBBox().yMin() + iterm.getBBox().yMax()) // 2 - m4_tracks[0]) % m4_pitch]
    check(f"{name} pins on M4 tracks", not off_track, f"{len(off_track)} off track; " + ", ".join(off_track[:4]))
    east = pin_x and all(x > (box.xMin() + box.xMax()) / 2 for x in pin_x)
    check(f"{name} pins face east", east, f"{len(pin_x)} pin shapes, east of centre: {bool(east)}")

    # Each supply pin must be reached by a via of the grid
    for net_name in ("VDD", "VSS"):
        net = block.findNet(net_name)
        reached = False
        if net is not None:
            for swire in net.getSWires():
                for sbox in swire.getWires():
                    if sbox.isVia() and overlaps(box, sbox):
                        reached = True
                        break
                if reached:
                    break
        check(f"{name} {net_name} reached", reached, "via from the grid onto the SRAM supply pins")

for lower, upper in zip(stack, stack[1:]):
    check(f"{upper.getName()} above {lower.getName()}",
          upper.getBBox().yMin() >= lower.getBBox().yMax(),
          f"gap {um(upper.getBBox().yMin() - lower.getBBox().yMax()):.3f} um")

# ==============================================================================
# Pin sides and layers
# ==============================================================================

signal_ports = [bterm for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")]
expected = {}
for side in ("north", "south", "east", "west"):
    groups, _ = group_ports(sorted(bterm.getName() for bterm in signal_ports), settings[f"{side}_pins"])
    for group in groups:
        for name in group:
            expected.setdefault(name, side)

wrong = []
for bterm in signal_ports:
    name = bterm.getName()
    pins = [pin for pin in bterm.getBPins() if pin.getPlacementStatus() in ("PLACED", "FIRM", "LOCKED", "COVER")]
    if not pins:
        wrong.append(f"{name} unplaced")
        continue
    for pin in pins:
        for box in pin.getBoxes():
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
            if side != expected.get(name):
                wrong.append(f"{name} on {side}, expected {expected.get(name)}")
            if box.getTechLayer().getName() != settings["pin_layer"]:
                wrong.append(f"{name} on {box.getTechLayer().getName()}")
check("pin sides", not wrong, f"{len(signal_ports)} signal ports; " + "; ".join(wrong[:8]))

# ==============================================================================
# Routing and supply layers
# ==============================================================================

top_layer = limits["routing"]["top_layer"]
top_supply = limits["routing"]["top_supply_layer"]
check("signal layers", layer_number(settings["max_routing_layer"]) <= layer_number(top_layer)
      and layer_number(settings["min_clock_layer"]) <= layer_number(settings["max_routing_layer"]),
      f"{settings['min_routing_layer']} to {settings['max_routing_layer']}, limit {top_layer}")
check("pin layer", layer_number(settings["pin_layer"]) <= layer_number(top_layer),
      f"{settings['pin_layer']}, limit {top_layer}")
check("supply pin layer", settings["supply_pin_layer"] == top_supply,
      f"{settings['supply_pin_layer']}, limit {top_supply}")

supply_layers = set()
for net_name in ("VDD", "VSS"):
    net = block.findNet(net_name)
    bterm = block.findBTerm(net_name)
    if net is None or bterm is None:
        check(f"{net_name} pins", False, "no supply net or port")
        continue
    layers = {box.getTechLayer().getName() for pin in bterm.getBPins() for box in pin.getBoxes()}
    check(f"{net_name} pins", layers == {settings["supply_pin_layer"]}, f"pins on {sorted(layers)}")
    for swire in net.getSWires():
        for sbox in swire.getWires():
            if not sbox.isVia():
                supply_layers.add(sbox.getTechLayer().getName())
above = sorted(name for name in supply_layers if layer_number(name) > layer_number(top_supply))
check("supply layers", supply_layers and not above, f"straps on {sorted(supply_layers)}")

high_wires = set()
routed = 0
for net in block.getNets():
    wire = net.getWire()
    if net.getSigType() in ("POWER", "GROUND") or wire is None:
        continue
    routed += 1
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    opcode = decoder.next()
    while opcode != odb.dbWireDecoder.END_DECODE:
        layer = decoder.getLayer()
        if layer is not None and layer.getRoutingLevel() > layer_number(top_layer):
            high_wires.add(net.getName())
        opcode = decoder.next()
check("signal wires", not high_wires, f"{routed} routed nets, {len(high_wires)} above {top_layer}")

# ==============================================================================
# Supply connections
# ==============================================================================

floating = []
for inst in insts:
    for iterm in inst.getITerms():
        kind = iterm.getSigType()
        if kind not in ("POWER", "GROUND"):
            continue
        net = iterm.getNet()
        wanted = "VDD" if kind == "POWER" else "VSS"
        if net is None or net.getName() != wanted:
            floating.append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
check("supply pins", not floating, f"{len(floating)} unconnected; " + ", ".join(floating[:5]))

# ==============================================================================
# Keep-out
# ==============================================================================

keepout = [float(value) for value in settings["keepout_um"]]
if keepout:
    x1, y1, x2, y2 = (round(value * to_dbu) for value in keepout)
    area = odb.Rect(x1, y1, x2, y2)
    inside = [inst.getName() for inst in insts if overlaps(inst.getBBox(), area)]
    check("keep-out", not inside, f"{len(inside)} instances inside")
else:
    check("keep-out", True, "this level has none")

# ==============================================================================
# Scan flops and chains
# ==============================================================================

scan = scan_settings(args.settings)
for path in args.override:
    scan.update({name: value for name, value in read_settings(path).items() if name in scan})
results.extend(scan_checks(block, scan, args.chains))

# ==============================================================================
# Verdict
# ==============================================================================

failed = [name for name, passed, _ in results if not passed]
lines = [f"{'PASS' if passed else 'FAIL'}  {name:32s} {detail}" for name, passed, detail in results]
lines.append(f"check_floorplan: {args.db}: {len(results) - len(failed)} passed, {len(failed)} failed")
text = "\n".join(lines) + "\n"
print(text, end="")
if failed:
    sys.exit(1)
with open(args.report, "w") as handle:
    handle.write(text)
