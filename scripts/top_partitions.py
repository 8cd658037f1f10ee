# -----------------------------------------------------------------------------
# top_partitions.py : place the partitions and the monitor keep-out
# -----------------------------------------------------------------------------

import os
import re
import sys

import odb


def micron(block, value):
    return int(round(value * block.getDbUnitsPerMicron()))


def um(block, value):
    return value / block.getDbUnitsPerMicron()


def snap(value, grid):
    return (value // grid) * grid


def main(source, target):
    db = odb.dbDatabase.create()
    odb.read_db(db, source)
    block = db.getChip().getBlock()
    tech = db.getTech()

    die = block.getDieArea()
    site = block.getRows()[0].getSite()
    row_height = site.getHeight()
    x_grid = site.getWidth() * 8
    channel = micron(block, float(os.environ["TOP_CHANNEL"]))
    strip = micron(block, float(os.environ["TOP_EDGE_STRIP"]))
    keepout = micron(block, float(os.environ["TOP_KEEPOUT"]))

    # ------------------------------------------------------------------------------
    # Partitions
    # ------------------------------------------------------------------------------

    partitions = {}
    for inst in block.getInsts():
        if inst.getMaster().getName() != "dcu_part":
            continue
        found = re.search(r"u_part(\d+)$", inst.getName())
        if not found:
            sys.exit(f"partition {inst.getName()} does not follow u_part<n>")
        partitions[int(found.group(1))] = inst
    if sorted(partitions) != list(range(8)):
        sys.exit(f"expected partitions 0 to 7, found {sorted(partitions)}")

    master = partitions[0].getMaster()
    width = master.getWidth()
    height = master.getHeight()
    step = (die.xMax() - width) // 3
    if step - width > channel or step % x_grid:
        sys.exit(f"column pitch {um(block, step):.3f} um does not fit the outline")

    # North row keeps the abstract's orientation so that host pins face north.
    # South row is mirrored about the x axis so that host pins face south.
    south_y = snap(strip + row_height - 1, row_height)
    north_y = die.yMax() - south_y - height
    for index, inst in sorted(partitions.items()):
        x = (index % 4) * step
        if index < 4:
            inst.setOrient("R0")
            inst.setLocation(x, north_y)
        else:
            inst.setOrient("MX")
            inst.setLocation(x, south_y)
        inst.setPlacementStatus("FIRM")
        box = inst.getBBox()
        corners = [um(block, value) for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax())]
        print(f"{inst.getName():8s} {inst.getOrient():3s}" + "".join(f" {value:8.3f}" for value in corners))

    # ------------------------------------------------------------------------------
    # Monitor keep-out
    # ------------------------------------------------------------------------------

    spine_low = south_y + height
    spine_high = north_y
    centre_x = int(die.xMax() * float(os.environ["TOP_KEEPOUT_X"]))
    centre_y = (spine_low + spine_high) // 2
    x1 = snap(centre_x - keepout // 2, site.getWidth())
    y1 = snap(centre_y - keepout // 2, row_height)
    x2 = x1 + keepout
    y2 = y1 + keepout

    # No cell, wire, via or supply metal on any layer: a hard placement blockage
    # and an obstruction on every routing and cut layer.
    odb.dbBlockage_create(block, x1, y1, x2, y2)
    layers = []
    for layer in tech.getLayers():
        if layer.getType() in ("ROUTING", "CUT"):
            odb.dbObstruction_create(block, layer, x1, y1, x2, y2)
            layers.append(layer.getName())

    # Rows are split at the keep-out so that no tap or end cap lands in it. The
    # rows that only touch it are split too, because their edge rail is cut there.
    split = 0
    for row in list(block.getRows()):
        box = row.getBBox()
        if box.yMax() < y1 or box.yMin() > y2 or box.xMax() <= x1 or box.xMin() >= x2:
            continue
        name = row.getName()
        site_width = row.getSite().getWidth()
        origin_x, origin_y = row.getOrigin()
        orient = row.getOrient()
        direction = row.getDirection()
        left_sites = (x1 - box.xMin()) // site_width
        right_start = x2 + (-(x2 - box.xMin()) % site_width)
        right_sites = (box.xMax() - right_start) // site_width
        odb.dbRow_destroy(row)
        if left_sites > 0:
            odb.dbRow_create(block, f"{name}_west", site, box.xMin(), origin_y, orient, direction,
                             left_sites, site_width)
        if right_sites > 0:
            odb.dbRow_create(block, f"{name}_east", site, right_start, origin_y, orient, direction,
                             right_sites, site_width)
        split += 1
    print(f"{split} rows split at the keep-out")

    corners = [um(block, value) for value in (x1, y1, x2, y2)]
    print("keep-out" + "".join(f" {value:.3f}" for value in corners) + " on " + " ".join(layers))
    print(f"spine {um(block, spine_low):.3f} to {um(block, spine_high):.3f}, "
          f"bands {um(block, y1 - spine_low):.3f} and {um(block, spine_high - y2):.3f} um")

    odb.write_db(db, target)


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
