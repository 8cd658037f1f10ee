# ------------------------------------------------------------------------------
# hold_named_gate.py : database copy with a NAND gate named as a hold buffer
# ------------------------------------------------------------------------------

import sys

import odb

in_db, out_db = sys.argv[1:3]
name = sys.argv[3] if len(sys.argv) > 3 else "hold999999"

db = odb.dbDatabase.create()
odb.read_db(db, in_db)
block = db.getChip().getBlock()

gate = next((inst for inst in block.getInsts() if inst.getMaster().getName().startswith("NAND2")), None)
if gate is None:
    sys.exit(f"hold named gate: no NAND2 in {in_db}")
if block.findInst(name) is not None:
    sys.exit(f"hold named gate: {name} is taken in {in_db}")
old_name = gate.getName()
gate.rename(name)
odb.write_db(db, out_db)
print(f"hold named gate: {old_name} is now {name}")
