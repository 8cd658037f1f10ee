#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# top_bump_sources.py : bump feed points into the sign-off configuration
# ------------------------------------------------------------------------------

import argparse
import re
import sys
import tomllib

PER_LINE = 3

parser = argparse.ArgumentParser()
parser.add_argument("--check", action="store_true")
parser.add_argument("bumps")
parser.add_argument("config")
args = parser.parse_args()

with open(args.bumps, "rb") as handle:
    sources = tomllib.load(handle)["sources"]
with open(args.config) as handle:
    text = handle.read()
with open(args.config, "rb") as handle:
    listed = tomllib.load(handle).get("power", {}).get("sources")

# ==============================================================================
# In-step check
# ==============================================================================

if args.check:
    if listed != sources:
        sys.exit(f"{args.config}: [power] sources differ from {args.bumps}; run make dcu_top-bump-sources")
    print(f"{args.config}: {sum(len(points) for points in sources.values())} feed points match {args.bumps}")
    sys.exit(0)

# ==============================================================================
# Rewrite
# ==============================================================================

block = []
for net in ("VDD", "VSS"):
    block.append(f"sources.{net} = [")
    points = [f'["{layer}", {x:7.3f}, {y:7.3f}]' for layer, x, y in sources[net]]
    for start in range(0, len(points), PER_LINE):
        block.append("  " + ", ".join(points[start:start + PER_LINE]) + ",")
    block.append("]")

pattern = re.compile(r"^sources\.VDD = \[\n.*?^\]\n^sources\.VSS = \[\n.*?^\]\n", re.S | re.M)
if len(pattern.findall(text)) != 1:
    sys.exit(f"{args.config}: no single sources.VDD and sources.VSS block to replace")
text = pattern.sub(lambda _: "\n".join(block) + "\n", text)
with open(args.config, "w") as handle:
    handle.write(text)
print(f"{args.config}: {len(sources['VDD'])} VDD and {len(sources['VSS'])} VSS feed points from {args.bumps}")
