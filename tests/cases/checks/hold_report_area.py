# -----------------------------------------------------------------------------
# hold_report_area.py : a stage report with its hold buffer area moved
# -----------------------------------------------------------------------------
# Bad input of the hold buffer check: prints the report with the area of each
# "hold buffers N  area X um2" line raised by the given um2, so that the
# buffers the stage adds by name no longer match what it reports.

import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: hold_report_area.py REPORT DELTA_UM2")
path, delta = sys.argv[1], float(sys.argv[2])
with open(path) as handle:
    text = handle.read()
moved, count = re.subn(r"(?m)^(hold buffers [0-9]+  area )([0-9.]+)",
                       lambda m: m.group(1) + f"{float(m.group(2)) + delta:.2f}", text)
if not count:
    sys.exit(f"hold_report_area: no hold buffer line in {path}")
sys.stdout.write(moved)
