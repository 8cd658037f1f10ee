#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# spef_merge.py : routed parasitics with estimates for the nets an ECO changed
# -----------------------------------------------------------------------------
"""Merge a routed SPEF with a SPEF of placement estimates of the same layout
after an ECO.

A net keeps its routed parasitics while the pins that its routed network
connects are the pins that the estimate connects. A net that the ECO made,
or whose pins it changed (a load moved to another net, a cell put in or
taken out of it), takes the estimate, since its routed network reaches pins
that it no longer has, or misses pins that it now drives. A routed net that
the estimate lacks is kept as routed and listed: the timer passes over one
that the layout no longer has.

Both files must come from OpenROAD's writers: the extractor's, with a name
map, and the estimator's, which names every object in full and may count in
other units (the estimate's values are scaled to the routed file's units).
Any line that the merge cannot place stops it.

    spef_merge.py --routed R.spef --estimate E.spef --out M.spef [--report F]
"""

import argparse
import re
import sys

TOKEN = re.compile(r"\*(\d+)")


class SpefError(Exception):
    pass


def read_sections(path):
    """Header lines, the name map {index: name}, the lines between the name
    map and the first D_NET, and the D_NET blocks as (net token, lines)."""
    header, between, nets = [], [], []
    names = {}
    state = "header"
    block = None
    with open(path) as spef:
        for number, line in enumerate(spef, 1):
            stripped = line.strip()
            if state == "header":
                if stripped == "*NAME_MAP":
                    state = "map"
                    continue
                if stripped.startswith("*PORTS") or stripped.startswith("*D_NET"):
                    # A file without a name map names every object in full
                    state = "between"
                else:
                    header.append(line)
                    continue
            if state == "map":
                if not stripped:
                    continue
                match = re.match(r"^\*(\d+)\s+(\S+)$", stripped)
                if match:
                    names[int(match.group(1))] = match.group(2)
                    continue
                state = "between"
            if state == "between":
                if stripped.startswith("*D_NET"):
                    state = "nets"
                else:
                    between.append(line)
                    continue
            if state == "nets":
                if block is None:
                    if not stripped:
                        continue
                    fields = stripped.split()
                    if fields[0] != "*D_NET" or len(fields) != 3:
                        raise SpefError(f"{path}:{number}: expected a D_NET, read: {stripped[:80]}")
                    block = (fields[1], [line])
                    continue
                block[1].append(line)
                if stripped == "*END":
                    nets.append(block)
                    block = None
    if block is not None:
        raise SpefError(f"{path}: D_NET {block[0]} has no *END")
    if not nets:
        raise SpefError(f"{path}: no D_NET")
    return header, names, between, nets


def units(header, path):
    found = {}
    for line in header:
        fields = line.split()
        if fields and fields[0] in ("*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT"):
            found[fields[0]] = " ".join(fields[1:])
    for key in ("*C_UNIT", "*R_UNIT"):
        if key not in found:
            raise SpefError(f"{path}: no {key} line")
    return found


def unit_value(text):
    """A unit line's value in farads or ohms."""
    fields = text.split()
    prefixes = {"F": 1.0, "PF": 1e-12, "FF": 1e-15, "NF": 1e-9, "UF": 1e-6,
                "OHM": 1.0, "KOHM": 1e3, "MOHM": 1e6}
    if len(fields) != 2 or fields[1].upper() not in prefixes:
        raise SpefError(f"unparsed unit: {text}")
    return float(fields[0]) * prefixes[fields[1].upper()]


def key(name):
    """Names compared without their escapes, which the two writers may place
    differently."""
    return name.replace("\\", "")


def resolve(token, names, path):
    """A token *N or *N:SUFFIX in names, others as they stand."""
    match = re.match(r"^\*(\d+)(.*)$", token)
    if not match:
        return token
    index = int(match.group(1))
    if index not in names:
        raise SpefError(f"{path}: {token} is not in the name map")
    return names[index] + match.group(2)


def connections(lines, names, path):
    """The pins of a D_NET's *CONN section, by name."""
    pins = set()
    inside = False
    for line in lines:
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "*CONN":
            inside = True
            continue
        if fields[0] in ("*CAP", "*RES", "*END"):
            break
        if inside:
            if fields[0] not in ("*I", "*P", "*N"):
                raise SpefError(f"{path}: unparsed connection line: {line.strip()[:80]}")
            if fields[0] in ("*I", "*P"):
                pins.add(key(resolve(fields[1], names, path)))
    return pins


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--estimate", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report")
    args = parser.parse_args()

    try:
        routed_header, routed_names, routed_between, routed_nets = read_sections(args.routed)
        est_header, est_names, _, est_nets = read_sections(args.estimate)
        routed_units = units(routed_header, args.routed)
        est_units = units(est_header, args.estimate)

        estimated = {}
        for token, lines in est_nets:
            estimated[key(resolve(token, est_names, args.estimate))] = lines

        c_scale = unit_value(est_units["*C_UNIT"]) / unit_value(routed_units["*C_UNIT"])
        r_scale = unit_value(est_units["*R_UNIT"]) / unit_value(routed_units["*R_UNIT"])

        def translate(lines):
            """An estimated D_NET with every object named in full and its values
            in the routed file's units."""
            out = []
            section = None
            for line in lines:
                fields = line.split()
                if not fields:
                    continue
                head = fields[0]
                if head == "*D_NET":
                    out.append(f"*D_NET {resolve(fields[1], est_names, args.estimate)} "
                               f"{float(fields[2]) * c_scale:.6g}\n")
                    continue
                if head in ("*CONN", "*CAP", "*RES", "*END"):
                    section = head
                    out.append(line)
                    continue
                if section == "*CONN":
                    out.append(" ".join([head, resolve(fields[1], est_names, args.estimate)] + fields[2:]) + "\n")
                elif section in ("*CAP", "*RES"):
                    if len(fields) not in (3, 4):
                        raise SpefError(f"{args.estimate}: unparsed {section} line: {line.strip()[:80]}")
                    scale = c_scale if section == "*CAP" else r_scale
                    nodes = [resolve(field, est_names, args.estimate) for field in fields[1:-1]]
                    out.append(" ".join([fields[0]] + nodes + [f"{float(fields[-1]) * scale:.6g}"]) + "\n")
                else:
                    raise SpefError(f"{args.estimate}: unparsed line: {line.strip()[:80]}")
            return out

        kept, replaced, dropped = [], [], []
        routed_seen = set()
        for token, lines in routed_nets:
            name = key(resolve(token, routed_names, args.routed))
            routed_seen.add(name)
            if name not in estimated:
                # Not estimated: a net that the layout no longer has, which
                # the timer passes over, or one the estimator leaves out,
                # which keeps its routed parasitics
                dropped.append(name)
                kept.append(lines)
                continue
            routed_pins = connections(lines, routed_names, args.routed)
            est_pins = connections(estimated[name], est_names, args.estimate)
            if routed_pins == est_pins:
                kept.append(lines)
            else:
                replaced.append(name)
        new = [name for name in estimated if name not in routed_seen]

        with open(args.out, "w") as out:
            out.write("".join(routed_header))
            # The estimated nets name every object in full, beside the routed
            # file's map
            translated = [translate(estimated[name]) for name in replaced + new]
            if routed_names:
                out.write("*NAME_MAP\n\n")
                for index in sorted(routed_names):
                    out.write(f"*{index} {routed_names[index]}\n")
                out.write("\n")
            out.write("".join(routed_between))
            for lines in kept:
                out.write("".join(lines))
                out.write("\n")
            for lines in translated:
                out.write("".join(lines))
                out.write("\n")
    except (SpefError, OSError) as error:
        print(f"spef_merge: {error}", file=sys.stderr)
        return 1

    summary = (f"spef_merge: {len(kept)} nets routed, {len(replaced)} with changed pins and "
               f"{len(new)} new nets estimated, {len(dropped)} routed nets not in the estimate (kept as routed)")
    print(summary)
    if args.report:
        with open(args.report, "w") as report:
            report.write(summary + "\n")
            for name in replaced:
                report.write(f"changed {name}\n")
            for name in new:
                report.write(f"new {name}\n")
            for name in dropped:
                report.write(f"not estimated {name}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
