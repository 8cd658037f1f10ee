# ------------------------------------------------------------------------------
# place_pins.py : port pins by interface on the north and south edges
# ------------------------------------------------------------------------------

import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from flow_settings import group_ports, stage_settings

settings_dir, in_db, out_db = sys.argv[1:4]
settings = stage_settings(settings_dir)

db = odb.dbDatabase.create()
odb.read_db(db, in_db)
block = db.getChip().getBlock()
tech = db.getTech()
die = block.getDieArea()
core = block.getCoreArea()
to_dbu = block.getDbUnitsPerMicron()

layer = tech.findLayer(settings["pin_layer"])
if layer is None or layer.getDirection() != "VERTICAL":
    sys.exit(f"place_pins: {settings['pin_layer']} is not a vertical layer")
tracks = block.findTrackGrid(layer)
if tracks is None:
    sys.exit(f"place_pins: {settings['pin_layer']} has no tracks")
track_x = tracks.getGridX()
pitch = track_x[1] - track_x[0]
half_width = round(float(settings["pin_width_um"]) * to_dbu) // 2
length = round(float(settings["pin_length_um"]) * to_dbu)

ports = {bterm.getName(): bterm for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")}

sides = {}
for side in ("north", "south", "east", "west"):
    groups, _ = group_ports(sorted(ports), settings[f"{side}_pins"])
    sides[side] = [name for group in groups for name in group]
assigned = [name for names in sides.values() for name in names]
missing = sorted(set(ports) - set(assigned))
twice = sorted({name for name in assigned if assigned.count(name) > 1})
if missing or twice:
    sys.exit(f"place_pins: ports on no side {missing}, on two sides {twice}")
if sides["east"] or sides["west"]:
    sys.exit("place_pins: only the north and south edges are handled")

# Spread each edge's pins evenly over the core width, on the layer's tracks
for side, names in sides.items():
    if not names:
        continue
    span = core.xMax() - core.xMin()
    step = span / len(names)
    if step < pitch:
        sys.exit(f"place_pins: {len(names)} pins do not fit the {side} edge")
    for index, name in enumerate(names):
        x = core.xMin() + round(step * (index + 0.5))
        x = min(track_x, key=lambda track: abs(track - x))
        if side == "north":
            y_low, y_high = die.yMax() - length, die.yMax()
        else:
            y_low, y_high = die.yMin(), die.yMin() + length
        bterm = ports[name]
        for old in list(bterm.getBPins()):
            odb.dbBPin.destroy(old)
        pin = odb.dbBPin.create(bterm)
        odb.dbBox.create(pin, layer, x - half_width, y_low, x + half_width, y_high)
        pin.setPlacementStatus("PLACED")
    print(f"place_pins: {len(names)} pins on the {side} edge, {step / to_dbu:.3f} um apart")

odb.write_db(db, out_db)
