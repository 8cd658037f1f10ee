# -----------------------------------------------------------------------------
# top_bumps.py : bump array and its feed points on M9
# -----------------------------------------------------------------------------

import os
import sys

import odb

FEED_ROWS = 3


def main(source, target):
    db = odb.dbDatabase.create()
    odb.read_db(db, source)
    block = db.getChip().getBlock()
    unit = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    pitch = float(os.environ["TOP_BUMP_PITCH"])
    pad = float(os.environ["TOP_BUMP_PAD"])

    keepouts = [obstruction.getBBox() for obstruction in block.getObstructions()
                if obstruction.getBBox().getTechLayer().getName() == "M9"]

    straps = {"VDD": [], "VSS": []}
    for net_name in straps:
        net = block.findNet(net_name)
        for swire in net.getSWires():
            for wire in swire.getWires():
                if not wire.isVia() and wire.getTechLayer().getName() == "M9":
                    straps[net_name].append(wire)

    # ------------------------------------------------------------------------------
    # Bump array
    # ------------------------------------------------------------------------------

    # The array is centred on the die at the bump pitch, VDD and VSS alternating
    # in both directions. A bump whose pad would overlap the keep-out is left out.
    width = die.dx() / unit
    height = die.dy() / unit
    columns = int((width - pad) // pitch) + 1
    rows = int((height - pad) // pitch) + 1
    x0 = (width - (columns - 1) * pitch) / 2

    # Columns move to the nearest point midway between a VDD and a VSS strap,
    # so that every pad covers two straps of its own net
    centres = sorted({(wire.xMin() + wire.xMax()) / 2 / unit for wires in straps.values() for wire in wires})
    middles = [(left + right) / 2 for left, right in zip(centres, centres[1:]) if right - left < pitch / 4]
    x0 = min(middles, key=lambda middle: abs(middle - x0))
    y0 = (height - (rows - 1) * pitch) / 2

    sources = {"VDD": [], "VSS": []}
    bumps = []
    dropped = 0
    for row in range(rows):
        for column in range(columns):
            x = x0 + column * pitch
            y = y0 + row * pitch
            net_name = "VDD" if (row + column) % 2 == 0 else "VSS"
            low_x, low_y = (x - pad / 2) * unit, (y - pad / 2) * unit
            high_x, high_y = (x + pad / 2) * unit, (y + pad / 2) * unit
            if any(low_x < box.xMax() and high_x > box.xMin() and low_y < box.yMax() and high_y > box.yMin()
                   for box in keepouts):
                dropped += 1
                continue

            # Each bump feeds every M9 strap of its net under its pad, at three heights
            under = {(wire.xMin() + wire.xMax()) / 2 for wire in straps[net_name]
                     if low_x <= (wire.xMin() + wire.xMax()) / 2 <= high_x
                     and wire.yMin() <= low_y and wire.yMax() >= high_y}
            points = []
            for centre in sorted(under):
                for step in range(FEED_ROWS):
                    feed_y = y - pad / 2 + pad * (step + 0.5) / FEED_ROWS
                    points.append((centre / unit, feed_y))
            if not points:
                sys.exit(f"bump at {x:.1f} {y:.1f} has no {net_name} strap under its pad")
            sources[net_name] += points
            bumps.append((net_name, x, y, len(points)))

    # ------------------------------------------------------------------------------
    # Report
    # ------------------------------------------------------------------------------

    with open(target, "w") as out:
        out.write(f"# {len(bumps)} bumps at {pitch:g} um, {pad:g} um pads, {dropped} left out at the keep-out\n")
        for net_name, x, y, count in bumps:
            out.write(f"# {net_name} bump {x:8.2f} {y:8.2f} fed at {count} points\n")
        for net_name, points in sources.items():
            out.write(f"sources.{net_name} = [\n")
            for x, y in points:
                out.write(f'  ["M9", {x:.3f}, {y:.3f}],\n')
            out.write("]\n")
    print(f"{len(bumps)} bumps, {dropped} left out at the keep-out, "
          f"{len(sources['VDD'])} VDD and {len(sources['VSS'])} VSS feed points")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
