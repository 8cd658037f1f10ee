#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# shift_ir_report.py : static drop per rail in scan shift
# ------------------------------------------------------------------------------

import argparse
import csv
import json
import os
import re
import sys

# Share of each level at workload power, and the margin on that power
SHARES = {"dcu_part": 0.5, "dcu_top": 1.9}
MARGIN = 1.25
LIMIT  = 3.0
SUPPLY = 0.7
RAILS  = ("VDD", "VSS")

# A chain holds at most 320 flops and shifts once in five core cycles, so
# the window must open this many cycles after entry for random data to fill it
LONGEST_CHAIN = 320
SHIFT_DIVIDE  = 5
PARTITIONS    = 8

# The testbench's shift run lasts this many cycles unless +shift_cycles says
BENCH_SHIFT = 600

parser = argparse.ArgumentParser()
parser.add_argument("--run", nargs=2, action="append", default=[], metavar=("LEVEL", "FOLDER"),
                    help="level and the folder of its sign-off power and ir run")
parser.add_argument("--own", nargs=2, action="append", default=[], metavar=("LEVEL", "FOLDER"),
                    help="level and the folder of its own analysis on a placed database")
parser.add_argument("--workload", default="test=shift")
parser.add_argument("--out", required=True)
args = parser.parse_args()

problems = []
rows = []
notes = []


def add_row(source, level, rail, power, millivolts, place):
    drop = 100.0 * millivolts * 1e-3 / SUPPLY
    share = SHARES[level]
    status = "pass" if drop <= share else "fail"
    if status == "fail":
        problems.append(f"{level}: {rail} drops {drop:.3f}% at workload power, over its {share}% share")
    rows.append((source, level, rail, power, millivolts, drop, share, status, place))


def check_fill(level, entry, opened):
    pulses = (opened - entry) // SHIFT_DIVIDE
    if pulses < LONGEST_CHAIN:
        problems.append(f"{level}: the window opens {opened - entry} cycles after entry, after {pulses} shifts, "
                        f"so a chain of {LONGEST_CHAIN} flops holds captured data, not random data")
    else:
        notes.append(f"{level}: the window opens {opened - entry} cycles after entry, after {pulses} shifts")


# ==============================================================================
# Sign-off runs
# ==============================================================================

drop_text = re.compile(r"([0-9.]+) % \(at most ([0-9.]+)\), ([0-9.]+) mV at (.+)$")

for level, folder in args.run:
    if level not in SHARES:
        sys.exit(f"shift_ir_report: unknown level {level}")
    try:
        with open(os.path.join(folder, "report.json")) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        problems.append(f"{level}: no readable report ({error})")
        continue

    checks = report.get("checks", {})
    # At the top, each partition counts with its own shift run's power only
    # where that run says PASS, which the check levels judges
    for check in ("power", "ir") + (("levels",) if level == "dcu_top" else ()):
        status = checks.get(check, {}).get("status")
        if status != "pass":
            causes = [item["text"][:160] for item in checks.get(check, {}).get("items", []) if item["status"] != "pass"]
            problems.append(f"{level}: check {check} is {status or 'missing'}" + "".join(f", {cause}" for cause in causes[:1]))

    power = report.get("figures", {}).get("power_mw")
    items = {item["name"]: item for item in checks.get("power", {}).get("items", [])}
    total = items.get("total", {}).get("text")
    if power is None or total is None:
        problems.append(f"{level}: no power figure")
        continue
    workload = re.search(r"on the run (.+?), mode", total)
    if not workload or workload.group(1).split()[0] != args.workload:
        problems.append(f"{level}: power is not from the run {args.workload}")
        continue
    length = re.search(r"\+shift_cycles=(\d+)", workload.group(1))
    length = int(length.group(1)) if length else BENCH_SHIFT
    notes.append(f"{level}: {total}")
    notes.extend(f"{level}: {note}" for note in checks["power"].get("notes", []) + checks.get("ir", {}).get("notes", []))

    window = None
    for note in checks["power"].get("notes", []):
        found = re.match(r"activity is counted from ([0-9.]+) to ([0-9.]+) ns", note)
        if found:
            window = float(found.group(1)), float(found.group(2))
    entry = None
    try:
        with open(os.path.join(folder, "activity", "run.log")) as handle:
            found = re.search(r"^shift: test_mode first sampled at edge (\d+)", handle.read(), re.M)
            entry = int(found.group(1)) if found else None
    except OSError:
        pass
    if window is None or entry is None:
        problems.append(f"{level}: no activity window or shift entry edge in the run")
    else:
        period = report["figures"].get("workload_period_ns", 1.0)
        first, last = window[0] / period, window[1] / period
        if first < entry or last > entry + length:
            problems.append(f"{level}: window {window[0]:g} to {window[1]:g} ns leaves the shift from edge {entry}")
        else:
            check_fill(level, entry, int(first))

    items = {item["name"]: item for item in checks.get("ir", {}).get("items", [])}
    for rail in RAILS:
        item = items.get(f"drop/{rail}")
        found = drop_text.match(item["text"]) if item else None
        if not found:
            problems.append(f"{level}: no drop figure for {rail}")
            continue
        limit = float(found.group(2))
        if limit != SHARES[level]:
            problems.append(f"{level}: {rail} judged at {limit}%, not the {SHARES[level]}% share")
        if item["status"] != "pass":
            problems.append(f"{level}: sign-off fails {rail}")
        add_row("sign-off", level, rail, power, float(found.group(3)), found.group(4))

# ==============================================================================
# Own analysis on a placed database
# ==============================================================================

# Top nets that the activity names but the database lacks, such as ports tied
# to a constant, are allowed up to this share, and pins up to the sign-off
# share of 5% may go without activity
MISSED_SHARE      = 0.01
UNANNOTATED_SHARE = 0.05


def read(folder, name):
    try:
        with open(os.path.join(folder, name)) as handle:
            return handle.read()
    except OSError as error:
        problems.append(f"no {name} to read ({error})")
        return ""


def annotation(level, log, what):
    found = re.search(r"^activity: (\d+) nets matched, (\d+) nets not found\n(.*?)^Group", log, re.M | re.S)
    if not found:
        problems.append(f"{level}: no activity annotation for {what}")
        return
    matched, missed = int(found.group(1)), int(found.group(2))
    if missed > MISSED_SHARE * (matched + missed):
        problems.append(f"{level}: {missed} of {matched + missed} nets of {what} have no activity")
    counts = {name: int(count) for name, count in re.findall(r"^(\w+) +(\d+)$", found.group(3), re.M)}
    pins = sum(counts.values())
    unannotated = counts.get("unannotated", 0)
    if pins == 0 or unannotated > UNANNOTATED_SHARE * pins:
        problems.append(f"{level}: {unannotated} of {pins} pins of {what} without activity")
    notes.append(f"{level}: {what} activity on {matched} nets, {pins - unannotated} of {pins} pins annotated")


def grid_rows(level, log, folder, prefix, power):
    for rail in RAILS:
        found = re.search(rf"^Net +: {rail}\n.*?^Total power +: ([0-9.e+-]+) W\n.*?^Worstcase IR drop: ([0-9.e+-]+) V",
                          log, re.S | re.M)
        if not found:
            problems.append(f"{level}: no drop figure for {rail}")
            continue
        solved = float(found.group(1)) * 1e3
        if abs(solved - power) > 0.01 * power:
            problems.append(f"{level}: the {rail} grid carries {solved:.3f} mW of the {power:.3f} mW")
        place = "?"
        try:
            with open(os.path.join(folder, f"{prefix}{rail}.voltage.csv")) as handle:
                points = list(csv.DictReader(handle))
            pick = min if rail == "VDD" else max
            worst = pick(points, key=lambda point: float(point["Voltage"]))
            place = f"{worst['Instance']} ({worst['X location']}, {worst['Y location']})"
        except (OSError, ValueError, KeyError):
            problems.append(f"{level}: no voltage map for {rail}")
        add_row("own", level, rail, power, float(found.group(2)) * 1e3, place)


for level, folder in args.own:
    sim = read(folder, "sim.txt")
    part_log = read(folder, "part_analysis.log")
    entry = re.search(r"^shift: test_mode first sampled at edge (\d+)", sim, re.M)
    window = re.findall(r"^shift: window (?:from|to) ([0-9.]+) ns, edge (\d+)", sim, re.M)
    part_database = re.search(r"^shift_ir_part: database (\S+)", part_log, re.M)
    part_power = re.search(r"^shift_ir_part: power_mw ([0-9.]+) with (\d+) SRAMs at ([0-9.]+) mW", part_log, re.M)
    if not (entry and len(window) == 2 and part_database and part_power):
        problems.append(f"{level}: simulation or partition analysis log incomplete")
        continue
    check_fill(level, int(entry.group(1)), int(window[0][1]))
    notes.append(f"{level}: activity from {window[0][0]} to {window[1][0]} ns of the simulated shift")

    if level == "dcu_part":
        annotation(level, part_log, "partition u_part0")
        notes.append(f"{level}: {part_power.group(2)} SRAMs at {part_power.group(3)} mW, "
                     f"input {part_database.group(1)}")
        grid_rows(level, part_log, folder, "part_", float(part_power.group(1)))
        continue

    log = read(folder, "top_analysis.log")
    database = re.search(r"^shift_ir_top: database (\S+)", log, re.M)
    unpowered = re.search(r"^shift_ir_top: supply pins off their nets (\d+)", log, re.M)
    own_power = re.search(r"^shift_ir_top: top_power_mw ([0-9.]+)", log, re.M)
    parts = re.search(r"^shift_ir_top: partitions (\d+) at ([0-9.]+) mW", log, re.M)
    if not (database and unpowered and own_power and parts):
        problems.append(f"{level}: top analysis log incomplete")
        continue
    annotation(level, log, "the top")
    if int(unpowered.group(1)):
        problems.append(f"{level}: {unpowered.group(1)} supply pins are off their nets")
    if int(parts.group(1)) != PARTITIONS:
        problems.append(f"{level}: {parts.group(1)} partitions draw current, not {PARTITIONS}")
    if abs(float(parts.group(2)) - float(part_power.group(1))) > 1e-3:
        problems.append(f"{level}: partitions drawn at {parts.group(2)} mW, simulated at {part_power.group(1)} mW")
    power = float(own_power.group(1)) + PARTITIONS * float(parts.group(2))
    notes.append(f"{level}: own logic {float(own_power.group(1)):.3f} mW and {PARTITIONS} partitions at "
                 f"{float(parts.group(2)):.3f} mW each, input {database.group(1)}")
    grid_rows(level, log, folder, "", power)

# ==============================================================================
# Report
# ==============================================================================

lines = [f"Static IR drop in scan shift, per rail as a share of the {SUPPLY} V supply", ""]
lines.append(f"{'':<34}{'At workload power':>27}{'At 1.25 times':>18}")
lines.append(f"{'Source':<10}{'Level':<10}{'Rail':<6}{'Power mW':>8}{'Drop mV':>9}{'Drop %':>9}{'Share %':>9}"
             f"{'Drop %':>9}{'Share %':>9}  {'Status':<8}Worst at")
for source, level, rail, power, millivolts, drop, share, status, place in rows:
    lines.append(f"{source:<10}{level:<10}{rail:<6}{power:>8.3f}{millivolts:>9.2f}{drop:>9.3f}{share:>9.3f}"
                 f"{drop * MARGIN:>9.3f}{share * MARGIN:>9.3f}  {status:<8}{place}")
lines.append("")
for source in dict.fromkeys(row[0] for row in rows):
    if {row[1] for row in rows if row[0] == source} != set(SHARES):
        continue
    for rail in RAILS:
        total = sum(row[5] for row in rows if row[0] == source and row[2] == rail) * MARGIN
        lines.append(f"{rail}, {source}, both levels at 1.25 times the power: {total:.3f}% against {LIMIT}%")
        if total > LIMIT:
            problems.append(f"{rail} drops {total:.3f}% at 1.25 times the power, over {LIMIT}%")
    lines.append("")
lines.extend(dict.fromkeys(notes))
lines.append("")
lines.extend(f"FAIL  {problem}" for problem in problems)
lines.append("IR DROP FAIL" if problems or not rows else "IR DROP PASS")

with open(args.out, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if problems or not rows else 0)
