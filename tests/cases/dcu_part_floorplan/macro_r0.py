# ------------------------------------------------------------------------------
# macro_r0.py : floorplan copy with one SRAM unmirrored
# ------------------------------------------------------------------------------

import sys

import odb

in_db, out_db = sys.argv[1:3]

db = odb.dbDatabase.create()
odb.read_db(db, in_db)
block = db.getChip().getBlock()

# The SRAM keeps its place but turns its pins west, away from the logic
sram = sorted((inst for inst in block.getInsts() if inst.getMaster().isBlock()), key=lambda inst: inst.getName())[0]
box = sram.getBBox()
x, y = box.xMin(), box.yMin()
sram.setPlacementStatus("PLACED")
sram.setOrient("R0")
sram.setLocation(x, y)
sram.setPlacementStatus("FIRM")

odb.write_db(db, out_db)
