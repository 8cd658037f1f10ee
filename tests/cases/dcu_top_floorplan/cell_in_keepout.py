# ------------------------------------------------------------------------------
# cell_in_keepout.py : floorplan copy with one tap cell in the keep-out
# ------------------------------------------------------------------------------

import sys

import odb

in_db, out_db = sys.argv[1:3]

db = odb.dbDatabase.create()
odb.read_db(db, in_db)
block = db.getChip().getBlock()

keepout = next(blockage.getBBox() for blockage in block.getBlockages() if not blockage.isSoft())
tap = next(inst for inst in block.getInsts() if inst.getMaster().getType() == "CORE_WELLTAP")
tap.setPlacementStatus("PLACED")
tap.setLocation((keepout.xMin() + keepout.xMax()) // 2, (keepout.yMin() + keepout.yMax()) // 2)
tap.setPlacementStatus("FIRM")

odb.write_db(db, out_db)
