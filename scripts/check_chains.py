# ------------------------------------------------------------------------------
# check_chains.py : scan flops and chains against the scan targets
# ------------------------------------------------------------------------------

import argparse
import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_chains import scan_checks, scan_settings

parser = argparse.ArgumentParser()
parser.add_argument("--settings", required=True)
parser.add_argument("--db", required=True)
parser.add_argument("--chains")
parser.add_argument("--report", required=True)
args = parser.parse_args()

db = odb.dbDatabase.create()
odb.read_db(db, args.db)
block = db.getChip().getBlock()

results = scan_checks(block, scan_settings(args.settings), args.chains)

failed = [name for name, passed, _ in results if not passed]
lines = [f"{'PASS' if passed else 'FAIL'}  {name:32s} {detail}" for name, passed, detail in results]
lines.append(f"check_chains: {args.db}: {len(results) - len(failed)} passed, {len(failed)} failed")
text = "\n".join(lines) + "\n"
print(text, end="")
if failed:
    sys.exit(1)
with open(args.report, "w") as handle:
    handle.write(text)
