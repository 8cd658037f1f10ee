# ==============================================================================
# port_net_names.py : internal nets renamed off port bit names
# ==============================================================================

import argparse
import re
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("db_in")
parser.add_argument("db_out", nargs="?")
parser.add_argument("--check", action="store_true")
args = parser.parse_args()

db = odb.dbDatabase.create()
odb.read_db(db, args.db_in)
block = db.getChip().getBlock()

# The Verilog writer prints a net named scan_out[132] as a bit of the port
# bus scan_out, so an internal net of that name drives the port as well.
# The scan chain restitch leaves such nets behind when it moves a scan_out
# port to the new last flop of its chain, and the old net keeps its loads.
buses = {re.sub(r"\[\d+\]$", "", bterm.getName()) for bterm in block.getBTerms()}
clashes = []
for net in block.getNets():
    name = net.getName()
    match = re.fullmatch(r"(.+)\[\d+\]", name)
    if match is None or match.group(1) not in buses:
        continue
    if any(bterm.getName() == name for bterm in net.getBTerms()):
        continue
    clashes.append(net)

for net in clashes:
    old = net.getName()
    if args.check:
        print(f"port_net_names: net {old} carries a port bit's name without the port")
        continue
    new = re.sub(r"\W", "_", old) + "_internal"
    if block.findNet(new) is not None:
        print(f"port_net_names: {new} exists already")
        sys.exit(1)
    net.rename(new)
    print(f"port_net_names: {old} renamed {new}")

if args.check:
    print(f"port_net_names: {len(clashes)} internal nets named as port bits")
    sys.exit(1 if clashes else 0)

odb.write_db(db, args.db_out)
print(f"port_net_names: {len(clashes)} nets renamed, {args.db_out} written")
