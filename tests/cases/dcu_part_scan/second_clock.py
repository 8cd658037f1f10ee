# ------------------------------------------------------------------------------
# second_clock.py : stitched copy with one chained flop on another clock
# ------------------------------------------------------------------------------

import os
import sys

import odb

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "../../../scripts"))
from scan_chains import plain_name, scan_settings, trace_chain

settings_dir, in_db, out_db = sys.argv[1:4]
settings = scan_settings(settings_dir)

db = odb.dbDatabase.create()
odb.read_db(db, in_db)
block = db.getChip().getBlock()

net = odb.dbNet.create(block, "other_clk")
port = odb.dbBTerm.create(net, "other_clk")
port.setIoType("INPUT")
port.setSigType("CLOCK")

# A flop in the middle of chain 3 moves to the new clock port
flops = [inst for inst, _ in trace_chain(block, 3, settings)[0]]
flop = flops[len(flops) // 2]
flop.findITerm("CLK").disconnect()
flop.findITerm("CLK").connect(net)

print(f"second_clock: {plain_name(flop)} on other_clk")
odb.write_db(db, out_db)
