# ------------------------------------------------------------------------------
# host_pin_west.py : floorplan copy with a north host pin on the west edge
# ------------------------------------------------------------------------------

import sys

import odb

in_db, out_db = sys.argv[1:3]

db = odb.dbDatabase.create()
odb.read_db(db, in_db)
block = db.getChip().getBlock()
die = block.getDieArea()

# The pin keeps the west edge's layer, so only its side is wrong
bterm = block.findBTerm("host1_req_valid")
west = next(box for other in block.getBTerms() if other.getName() == "core_clk"
            for pin in other.getBPins() for box in pin.getBoxes())
layer = west.getTechLayer()
pitch = block.findTrackGrid(layer).getGridY()
step = pitch[1] - pitch[0]
for pin in list(bterm.getBPins()):
    odb.dbBPin_destroy(pin)
pin = odb.dbBPin_create(bterm)
odb.dbBox_create(pin, layer, die.xMin(), west.yMin() - 2 * step, west.xMax(), west.yMax() - 2 * step)
pin.setPlacementStatus("FIRM")

odb.write_db(db, out_db)
