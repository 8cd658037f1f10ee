# ------------------------------------------------------------------------------
# scan_replace.py : swap flops for mux-D scan flops
# ------------------------------------------------------------------------------

import collections
import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_chains import clock_gates, driver, plain_flops, plain_name, scan_settings

settings_dir, in_db, out_db = sys.argv[1:4]
settings = scan_settings(settings_dir)

db = odb.dbDatabase.create()
odb.read_db(db, in_db)
block = db.getChip().getBlock()

enable_port = block.findBTerm(settings["scan_enable_port"])
if enable_port is None or enable_port.getNet() is None:
    sys.exit(f"scan_replace: no net on port {settings['scan_enable_port']}")
scan_enable = enable_port.getNet()

# ==============================================================================
# Flops
# ==============================================================================

# The scan twin has every pin of the plain flop plus SE and SI, so the
# instance is made again under its own name with the same connections
swapped = collections.Counter()
for inst in plain_flops(block, settings):
    master = inst.getMaster()
    twin_name = master.getName().replace(settings["scan_master_from"], settings["scan_master_to"], 1)
    twin = db.findMaster(twin_name)
    if twin is None:
        sys.exit(f"scan_replace: {plain_name(inst)} has no scan twin {twin_name}")

    connections = {iterm.getMTerm().getName(): iterm.getNet() for iterm in inst.getITerms()
                   if iterm.getNet() is not None}
    missing = [pin for pin in connections if twin.findMTerm(pin) is None]
    if missing:
        sys.exit(f"scan_replace: {twin_name} lacks pins {missing}")
    if inst.getPlacementStatus() != "NONE":
        sys.exit(f"scan_replace: {plain_name(inst)} is already placed, run before placement")

    name = inst.getName()
    odb.dbInst.destroy(inst)
    scan_flop = odb.dbInst.create(block, twin, name)
    for pin, net in connections.items():
        scan_flop.findITerm(pin).connect(net)
    scan_flop.findITerm("SE").connect(scan_enable)
    swapped[twin_name] += 1

if not swapped:
    sys.exit("scan_replace: no flop matches " + " ".join(settings["scan_flop_masters"]))

# ==============================================================================
# Clock gate test enables
# ==============================================================================

# Synthesis ties SE low. Only tied pins move, so a gate whose test enable
# comes from logic keeps it.
ties = set()
gated = 0
for gate in clock_gates(block, settings):
    test_enable = gate.findITerm("SE")
    net = test_enable.getNet()
    source = driver(net) if net is not None else None
    if source is None or not isinstance(source, odb.dbITerm) \
            or not source.getInst().getMaster().getName().startswith("TIELO"):
        continue
    ties.add(source.getInst().getName())
    test_enable.disconnect()
    test_enable.connect(scan_enable)
    gated += 1

# Tie cells left with no load go
for name in ties:
    tie = block.findInst(name)
    net = tie.findITerm("L").getNet()
    loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
    if not loads and not net.getBTerms():
        odb.dbInst.destroy(tie)
        odb.dbNet.destroy(net)

print("scan_replace: " + ", ".join(f"{count} {master}" for master, count in sorted(swapped.items()))
      + f", {gated} clock gates with SE on {scan_enable.getName()}")
odb.write_db(db, out_db)
