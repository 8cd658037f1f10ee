# ------------------------------------------------------------------------------
# hold_buffer_area.py : hold repair buffer area by level
# ------------------------------------------------------------------------------

import argparse
import os
import re
import sys

import odb

# The resizer names every buffer of repair_timing -hold hold<N>, in every
# stage that repairs hold, and the top's ECO names its delay cells
# eco_hold_<mode>_<corner>_<N>. Clock tree, delay, branch and port buffers
# have names of their own, so none of them matches.
HOLD_NAME = re.compile(r"^(hold[0-9]+|eco_hold_(func|shift|capture)_(SS|TT|FF)_[0-9]+)$")
BUFFER_NAME = re.compile(r"^(BUF|HB)")
STAGE_REPORT = re.compile(r"^hold buffers ([0-9]+)  area ([0-9.]+) um2", re.MULTILINE)
RESIZER_LOG = re.compile(r"^\[INFO RSZ-0032\] Inserted ([0-9]+) hold buffers\.", re.MULTILINE)

parser = argparse.ArgumentParser()
parser.add_argument("--db", action="append", required=True, help="final database of a level")
parser.add_argument("--stage", action="append", nargs=3, default=[], metavar=("BEFORE", "AFTER", "REPORT"),
                    help="databases around a flow stage with hold repair, and its report or log")
parser.add_argument("--limit", type=float, required=True, help="largest share in percent, exclusive")
parser.add_argument("--report", required=True)
args = parser.parse_args()


def read_block(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        sys.exit(f"hold buffer area: {path} is missing or empty")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    if db.getChip() is None or db.getChip().getBlock() is None:
        sys.exit(f"hold buffer area: {path} holds no design")
    return db.getChip().getBlock()


def signal_terms(master):
    return [term for term in master.getMTerms() if term.getSigType() not in ("POWER", "GROUND")]


# Cells that stay in the final netlist, without taps, fill and decap
def is_logic_cell(master):
    return not master.isBlock() and master.getType().startswith("CORE") and bool(signal_terms(master))


def is_buffer(master):
    directions = sorted(term.getIoType() for term in signal_terms(master))
    return bool(BUFFER_NAME.match(master.getName())) and directions == ["INPUT", "OUTPUT"]


def hold_buffers(block):
    found = {}
    for inst in block.getInsts():
        if not HOLD_NAME.match(inst.getName().rsplit("/", 1)[-1]):
            continue
        master = inst.getMaster()
        if not is_buffer(master):
            sys.exit(f"hold buffer area: {inst.getName()} in {block.getName()} is a {master.getName()}, no buffer")
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is not None and net.getSigType() == "CLOCK":
                sys.exit(f"hold buffer area: {inst.getName()} in {block.getName()} is on clock net {net.getName()}")
        found[inst.getName()] = inst
    return found


def measure(block):
    to_um2 = block.getDbUnitsPerMicron() ** 2
    cell_area = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if is_logic_cell(master):
            cell_area += master.getWidth() * master.getHeight() / to_um2
    if not cell_area:
        sys.exit(f"hold buffer area: {block.getName()} holds no standard cell")
    buffers = hold_buffers(block)
    hold_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() / to_um2 for inst in buffers.values())
    return buffers, hold_area, cell_area


# ==============================================================================
# Flow stages
# ==============================================================================

# The hold buffers that each stage adds by name are held to what the flow
# reports. A stage report counts instances across hold repair, and that count,
# summed over the stage's passes, must match. A stage with only the resizer's log must add at least the count
# logged there, because the resizer once logged 8,424 where the top's stage
# added 9,794.
added = {}
stage_lines = []
for before_path, after_path, report_path in args.stage:
    before = set(hold_buffers(read_block(before_path)))
    after_block = read_block(after_path)
    after = hold_buffers(after_block)
    new = set(after) - before
    if not os.path.isfile(report_path):
        sys.exit(f"hold buffer area: {report_path} is missing")
    with open(report_path, errors="replace") as handle:
        text = handle.read()
    to_um2 = after_block.getDbUnitsPerMicron() ** 2
    new_area = sum(after[name].getMaster().getWidth() * after[name].getMaster().getHeight() / to_um2 for name in new)
    # A stage of several hold passes reports each pass on a line of its own.
    # Each line's area is rounded to 0.1 um2, and a top stage's last line adds
    # the rounded areas of up to three earlier passes to its own, so the sum
    # may differ by 0.05 um2 per line and 0.15 um2 more. The count is exact.
    if reported := STAGE_REPORT.findall(text):
        count = sum(int(line[0]) for line in reported)
        area = sum(float(line[1]) for line in reported)
        if len(new) != count or abs(new_area - area) > 0.05 * len(reported) + 0.15 + 1e-9:
            sys.exit(f"hold buffer area: {after_path} adds {len(new)} hold buffers of {new_area:.1f} um2 by name, "
                     f"{report_path} reports {count} of {area:.1f} um2")
        source = "equal to the stage report"
    elif logged := [int(count) for count in RESIZER_LOG.findall(text)]:
        if len(new) < sum(logged):
            sys.exit(f"hold buffer area: {after_path} adds {len(new)} hold buffers by name, "
                     f"{report_path} logs {sum(logged)} inserted")
        source = f"{sum(logged)} logged"
    else:
        sys.exit(f"hold buffer area: {report_path} reports no hold repair")
    added.setdefault(after_block.getName(), set()).update(new)
    stage_lines.append(f"{after_block.getName():<12} {len(new):>8,} {new_area:>10.1f}  {len(before - set(after)):>7,}  "
                       f"{source:<24} {after_path}")

# ==============================================================================
# Levels
# ==============================================================================

lines = [f"{'level':<12} {'buffers':>8} {'area um2':>10} {'cells um2':>11} {'share':>8} {'limit':>8}"]
passed = True
for path in args.db:
    block = read_block(path)
    buffers, hold_area, cell_area = measure(block)
    if block.getName() not in added:
        sys.exit(f"hold buffer area: no flow stage of {block.getName()} is given")
    unlisted = sorted(set(buffers) - added[block.getName()])
    if unlisted:
        sys.exit(f"hold buffer area: {len(unlisted)} hold buffers in {path} come from no given stage, "
                 f"first {unlisted[:5]}")
    share = 100 * hold_area / cell_area
    verdict = "PASS" if share < args.limit else "FAIL"
    passed &= verdict == "PASS"
    lines.append(f"{block.getName():<12} {len(buffers):>8,} {hold_area:>10.1f} {cell_area:>11.1f} "
                 f"{share:>7.2f}% {args.limit:>7.2f}%  {verdict}  {path}")
lines += ["", f"{'stage':<12} {'added':>8} {'area um2':>10}  {'removed':>7}  {'flow count':<24} database"]
lines += stage_lines
lines.append("")
lines.append("HOLD BUFFER AREA " + ("PASS" if passed else "FAIL"))

with open(args.report, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(0 if passed else 1)
