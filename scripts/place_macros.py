# ------------------------------------------------------------------------------
# place_macros.py : block map SRAMs stacked on the west edge
# ------------------------------------------------------------------------------

import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from flow_settings import stage_settings

settings_dir, in_db, out_db = sys.argv[1:4]
settings = stage_settings(settings_dir)

db = odb.dbDatabase.create()
odb.read_db(db, in_db)
block = db.getChip().getBlock()
core = block.getCoreArea()
to_dbu = block.getDbUnitsPerMicron()
row_height = block.getRows()[0].getSite().getHeight()

# Each name in the order must find exactly one macro of the set master
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
ordered = []
for name in settings["macro_order"]:
    found = [inst for inst in macros if inst.getName().startswith(name + ".") or inst.getName().startswith(name + "/")]
    if len(found) != 1 or found[0].getMaster().getName() != settings["macro_master"]:
        sys.exit(f"place_macros: {name} matches {[inst.getName() for inst in found]}")
    ordered.append(found[0])
if len(ordered) != len(macros):
    sys.exit(f"place_macros: {len(macros)} macros in the design, {len(ordered)} in the order")

if settings["macro_edge"] != "west":
    sys.exit(f"place_macros: edge {settings['macro_edge']} is not handled")

# The SRAM pins are M4 bars on the macro edge, so each macro is raised until
# their centres sit on M4 tracks, or the router cannot reach them
pin_layer = db.getTech().findLayer("M4")
track_y = block.findTrackGrid(pin_layer).getGridY()
pitch = track_y[1] - track_y[0]


def pin_offset(inst):
    for iterm in inst.getITerms():
        if iterm.getSigType() not in ("POWER", "GROUND"):
            box = iterm.getBBox()
            return ((box.yMin() + box.yMax()) // 2 - track_y[0]) % pitch
    sys.exit(f"place_macros: {inst.getName()} has no signal pin")


# Stack from the south end, each macro starting at or above a row boundary
y = core.yMin()
for inst in ordered:
    inst.setOrient(settings["macro_orient"])
    inst.setLocation(0, 0)
    x_shift = core.xMin() - inst.getBBox().xMin()
    y_shift = y - inst.getBBox().yMin()
    inst.setLocation(x_shift, y_shift)
    lift = (pitch - pin_offset(inst)) % pitch
    inst.setLocation(x_shift, y_shift + lift)
    inst.setPlacementStatus("FIRM")
    box = inst.getBBox()
    print(f"place_macros: {inst.getName()} {inst.getOrient()} at "
          f"({box.xMin() / to_dbu:.3f}, {box.yMin() / to_dbu:.3f}) to "
          f"({box.xMax() / to_dbu:.3f}, {box.yMax() / to_dbu:.3f})")
    height = box.yMax() - core.yMin()
    y = core.yMin() + -(-height // row_height) * row_height

if y > core.yMax():
    sys.exit("place_macros: the SRAM stack is taller than the core")

odb.write_db(db, out_db)
