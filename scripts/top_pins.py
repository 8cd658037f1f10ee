# -----------------------------------------------------------------------------
# top_pins.py : place the dcu_top ports by interface and edge
# -----------------------------------------------------------------------------

import bisect
import os
import re
import sys

import odb

PIN_DEPTH_UM = 0.6


def tracks(block, layer, axis):
    grid = block.findTrackGrid(layer)
    return sorted(grid.getGridX() if axis == "x" else grid.getGridY())


def free_track(wanted, positions, used):
    low = bisect.bisect_left(positions, wanted)
    for offset in range(len(positions)):
        for index in (low - offset, low + offset):
            if 0 <= index < len(positions) and index not in used:
                used.add(index)
                return positions[index]
    sys.exit("no free track left for a pin")


def add_pin(bterm, layer, box):
    for old in list(bterm.getBPins()):
        odb.dbBPin_destroy(old)
    pin = odb.dbBPin_create(bterm)
    odb.dbBox_create(pin, layer, *box)
    pin.setPlacementStatus("FIRM")


def partition_pin_x(bterm):
    net = bterm.getNet()
    if net is None:
        return None
    for iterm in net.getITerms():
        if iterm.getInst().getMaster().getName() == "dcu_part":
            box = iterm.getBBox()
            return (box.xMin() + box.xMax()) // 2
    return None


def main(source, target):
    db = odb.dbDatabase.create()
    odb.read_db(db, source)
    block = db.getChip().getBlock()
    tech = db.getTech()
    die = block.getDieArea()
    depth = int(PIN_DEPTH_UM * block.getDbUnitsPerMicron())

    horizontal = tech.findLayer(os.environ["TOP_PIN_LAYER_H"])
    vertical = tech.findLayer(os.environ["TOP_PIN_LAYER_V"])
    half_h = horizontal.getWidth() // 2
    half_v = vertical.getWidth() // 2

    partitions = {}
    for inst in block.getInsts():
        found = re.search(r"u_part(\d+)$", inst.getName())
        if found and inst.getMaster().getName() == "dcu_part":
            partitions[int(found.group(1))] = inst.getBBox()

    # ------------------------------------------------------------------------------
    # Ports by interface
    # ------------------------------------------------------------------------------

    hosts = {n: [] for n in range(8)}
    channels = []
    west = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        host = re.match(r"host(\d)_", name)
        if host:
            hosts[int(host.group(1))].append(bterm)
        elif re.match(r"ch\d_", name):
            channels.append(bterm)
        else:
            west.append(bterm)

    def order(bterm):
        name = bterm.getName()
        bit = re.search(r"\[(\d+)\]$", name)
        return (re.sub(r"\[\d+\]$", "", name), int(bit.group(1)) if bit else 0)

    # ------------------------------------------------------------------------------
    # Host ports over their partitions
    # ------------------------------------------------------------------------------

    # Each host pin sits on the vertical track nearest the partition pin that it
    # feeds, so the host buffers in the edge strip need no detour.
    x_tracks = tracks(block, vertical, "x")
    used_x = {"north": set(), "south": set()}
    for n, bterms in hosts.items():
        if not bterms:
            continue
        box = partitions[n]
        side = "north" if n < 4 else "south"
        spread = (box.xMax() - box.xMin()) // (len(bterms) + 1)
        for index, bterm in enumerate(sorted(bterms, key=order)):
            wanted = partition_pin_x(bterm)
            if wanted is None or not box.xMin() <= wanted <= box.xMax():
                wanted = box.xMin() + spread * (index + 1)
            x = free_track(wanted, x_tracks, used_x[side])
            if side == "north":
                pin_box = (x - half_v, die.yMax() - depth, x + half_v, die.yMax())
            else:
                pin_box = (x - half_v, die.yMin(), x + half_v, die.yMin() + depth)
            add_pin(bterm, vertical, pin_box)
        print(f"host{n}: {len(bterms)} pins on the {side} edge over u_part{n}")

    # ------------------------------------------------------------------------------
    # Channel and west-edge ports in the spine
    # ------------------------------------------------------------------------------

    south_top = max(partitions[n].yMax() for n in range(4, 8))
    north_bottom = min(partitions[n].yMin() for n in range(4))
    y_tracks = [y for y in tracks(block, horizontal, "y") if south_top + depth < y < north_bottom - depth]

    def edge(bterms, side):
        stride = max(1, min(4, len(y_tracks) // max(1, len(bterms))))
        if len(bterms) > len(y_tracks) // stride:
            sys.exit(f"{len(bterms)} pins do not fit on the {side} edge of the spine")
        first = (len(y_tracks) - stride * len(bterms)) // 2
        for index, bterm in enumerate(bterms):
            y = y_tracks[first + stride * index]
            if side == "west":
                pin_box = (die.xMin(), y - half_h, die.xMin() + depth, y + half_h)
            else:
                pin_box = (die.xMax() - depth, y - half_h, die.xMax(), y + half_h)
            add_pin(bterm, horizontal, pin_box)
        print(f"{side}: {len(bterms)} pins, every {stride} tracks on {horizontal.getName()}")

    edge(sorted(channels, key=order), "east")

    # Clock and resets go in the middle of the west edge, AXI4-Lite and test either side
    clocks = [b for b in west if re.match(r"(core_clk|core_rst_n|axi_clk|axi_rst_n)$", b.getName())]
    axi = [b for b in west if b not in clocks and re.match(r"(s_axi_|fm_irq)", b.getName())]
    test = sorted([b for b in west if b not in clocks and b not in axi], key=order)
    half = len(test) // 2
    edge(test[:half] + sorted(clocks, key=order) + sorted(axi, key=order) + test[half:], "west")

    odb.write_db(db, target)


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
