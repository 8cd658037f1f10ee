# -----------------------------------------------------------------------------
# view_input_slew.py : input slew tables for a partition's Liberty view
# -----------------------------------------------------------------------------
"""Merge two timing views of one corner, written with ideal inputs and with
a set input transition, into one whose setup and hold arcs are tables over
the constrained pin's transition, and bar every data input at that
transition. Each setup and hold arc can take a margin by pin and edge, also
in a single view. Each clock-to-output arc can become two, from the output's
latest and its earliest path at nominal delay."""

import argparse
import re
import sys

TEMPLATE = "input_slew_constraint"


def fail(message):
    print(f"view_input_slew: {message}", file=sys.stderr)
    sys.exit(1)


NUMBER = re.compile(r"-?[0-9]+\.?[0-9]*(?:[eE][-+]?[0-9]+)?")


# An output arc can pass a gate that a data input also drives, so its delay
# moves a little with that input's transition: up to 0.025 ps in the placed
# views at TT. The ideal view's value is kept for such arcs.
def same_within(text, other, tolerance=0.5):
    if NUMBER.sub("#", text) != NUMBER.sub("#", other):
        return False
    pairs = zip(NUMBER.findall(text), NUMBER.findall(other))
    return all(abs(float(first) - float(second)) <= tolerance for first, second in pairs)


# Lines of "pin edge check margin", margins in the view's time unit
def read_margins(path):
    margins = {}
    for number, text in enumerate(open(path), 1):
        words = text.split()
        if len(words) != 4 or words[1] not in ("rise", "fall") or words[2] not in ("setup", "hold") \
                or not NUMBER.fullmatch(words[3]):
            fail(f"{path}:{number}: unread line '{text.strip()}'")
        margins[(words[0], words[1], words[2])] = float(words[3])
    if not margins:
        fail(f"{path}: no margin")
    return margins


# Lines of "pin edge late latest earliest": the arrival that the view's
# clock-to-output arc was written from (latest path, late derate), then the
# latest and the earliest path's arrival at nominal delay, in the view's time
# unit
def read_arrivals(path):
    arrivals = {}
    for number, text in enumerate(open(path), 1):
        words = text.split()
        if len(words) != 5 or words[1] not in ("rise", "fall") \
                or not all(NUMBER.fullmatch(word) for word in words[2:]):
            fail(f"{path}:{number}: unread line '{text.strip()}'")
        late, latest, earliest = (float(word) for word in words[2:])
        if not earliest <= latest <= late + 1e-3:
            fail(f"{path}:{number}: arrivals out of order at {words[0]} {words[1]}: "
                 f"late {late}, latest {latest}, earliest {earliest}")
        arrivals[(words[0], words[1])] = (late, latest, earliest)
    if not arrivals:
        fail(f"{path}: no arrival")
    return arrivals


# write_timing_model writes one clock-to-output arc an edge, from the
# latest path with the late derate, and OpenSTA keeps only one of two arcs
# that differ in their tables alone. The arc is moved to the latest path's
# nominal arrival, and a copy at the earliest path's nominal arrival follows
# it, told apart by an SDF condition label only; no 'when' goes with it, so
# both arcs hold in every mode and the top takes the later for setup and
# the earlier for hold, each with its own derate.
EARLY_LABEL = "earliest_path"


def shifted_group(group, pin, arrivals, which):
    out = []
    table = None
    shifted = 0
    for text in group:
        found = re.match(r"\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(", text)
        if found:
            table = found.group(1)
        values = re.match(r'(\s*values\(")([^"]*)("\);)\s*$', text)
        if table in ("cell_rise", "cell_fall") and values:
            edge = table.split("_")[1]
            if (pin, edge) not in arrivals:
                fail(f"no arrival for the {edge} clock-to-output arc of {pin}")
            late, latest, earliest = arrivals[(pin, edge)]
            delta = late - (latest if which == "latest" else earliest)
            numbers = values.group(2).split(",")
            if not all(NUMBER.fullmatch(number.strip()) for number in numbers):
                fail(f"unread table of the {edge} clock-to-output arc of {pin}: {text.strip()}")
            text = values.group(1) + ",".join(f"{float(number) - delta:.5f}" for number in numbers) \
                + values.group(3)
            shifted += 1
        elif "values(" in text and table in ("cell_rise", "cell_fall"):
            fail(f"unread table of the clock-to-output arc of {pin}: {text.strip()}")
        out.append(text)
    if not shifted:
        fail(f"the clock-to-output arc of {pin} has no delay table")
    if which == "earliest":
        indent = re.match(r"\s*", out[1]).group(0)
        out.insert(1, f'{indent}sdf_cond : "{EARLY_LABEL}";')
    return out


def clock_to_output(lines, arrivals, clocks):
    out = []
    pin = None
    done = set()
    line = 0
    while line < len(lines):
        text = lines[line]
        found = re.match(r'\s*pin\("([^"]+)"\)', text)
        if found:
            pin = found.group(1)
        if text.strip() != "timing() {":
            out.append(text)
            line += 1
            continue
        end = line
        depth = 0
        while True:
            if end >= len(lines):
                fail(f"unclosed timing group at {pin}")
            depth += lines[end].count("{") - lines[end].count("}")
            end += 1
            if depth == 0:
                break
        group = lines[line:end]
        related = [re.match(r'\s*related_pin : "([^"]+)";', member) for member in group]
        related = [found.group(1) for found in related if found]
        edge_types = ("timing_type : rising_edge;", "timing_type : falling_edge;")
        # A forwarded clock's own arcs, from a pin that is not a listed clock,
        # are kept as written
        if any(member.strip() in edge_types for member in group) \
                and (pin in {name for name, _ in arrivals} or any(name in clocks for name in related)):
            if not any(name in clocks for name in related):
                fail(f"the clock-to-output arc of {pin} is not from {', '.join(clocks)}")
            if any(EARLY_LABEL in member for member in group):
                fail(f"the view has an earliest-path arc at {pin} already")
            out += shifted_group(group, pin, arrivals, "latest")
            out += shifted_group(group, pin, arrivals, "earliest")
            done.add(pin)
        else:
            out += group
        line = end
    unused = sorted({pin for pin, _ in arrivals} - done)
    if unused:
        fail(f"arrivals for outputs without a clock-to-output arc: {', '.join(unused[:5])}")
    return out, len(done)


# A view of several clocks has setup and hold arcs on either clock edge, each
# a scalar that takes its margin in place
CHECK = re.compile(r"(setup|hold)_(rising|falling)")


def derated_constraints(lines, margins):
    out = []
    pin = None
    timing_type = None
    used = set()
    derated = 0
    line = 0
    while line < len(lines):
        text = lines[line]
        found = re.match(r'\s*pin\("([^"]+)"\)', text)
        if found:
            pin = found.group(1)
        found = re.match(r"\s*timing_type : (\w+);", text)
        if found:
            timing_type = found.group(1)
        found = re.match(r"(\s*)(rise|fall)_constraint\(scalar\) \{", text)
        if found and timing_type and CHECK.fullmatch(timing_type):
            values = re.match(r'(\s*values\(")([-0-9.eE+]+)("\);)$', lines[line + 1])
            if not values or lines[line + 2].strip() != "}":
                fail(f"line {line + 2}: unread constraint at {pin}")
            key = (pin, found.group(2), timing_type.split("_")[0])
            if key not in margins:
                fail(f"line {line + 1}: no derate margin for the {key[2]} arc of {key[0]}, {key[1]}")
            used.add(key)
            derated += 1
            out += [text, f"{values.group(1)}{float(values.group(2)) + margins[key]:.5f}{values.group(3)}"]
            line += 2
            continue
        out.append(text)
        line += 1
    return out, used, derated


def unused_margins(margins, used):
    unused = sorted(set(margins) - used)
    if unused:
        fail("derate margins for arcs that the view does not have: "
             + ", ".join(" ".join(key) for key in unused[:5]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ideal", required=True)
    parser.add_argument("--slewed")
    parser.add_argument("--slew", type=float)
    parser.add_argument("--clock", default="clk", help="clock pins, separated by commas")
    parser.add_argument("--derates")
    parser.add_argument("--outputs")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    margins = read_margins(args.derates) if args.derates else None
    arrivals = read_arrivals(args.outputs) if args.outputs else None
    clocks = args.clock.split(",")

    ideal = open(args.ideal).read().split("\n")

    # Without a second view the arcs keep their scalars
    if args.slewed is None:
        if (arrivals is None and margins is None) or args.slew is not None:
            fail("without --slewed, give --derates, --outputs or both")
        out = ideal
        derated = 0
        outputs = 0
        if margins is not None:
            out, used, derated = derated_constraints(out, margins)
            unused_margins(margins, used)
        if arrivals is not None:
            out, outputs = clock_to_output(out, arrivals, clocks)
        with open(args.out, "w") as handle:
            handle.write("\n".join(out))
        print(f"view_input_slew: {args.out}, {derated} arcs with their derate margin, "
              f"{outputs} outputs with latest and earliest clock-to-output arcs")
        return
    if args.slew is None:
        fail("--slewed needs --slew")

    slewed = open(args.slewed).read().split("\n")
    if len(ideal) != len(slewed):
        fail(f"{args.ideal} has {len(ideal)} lines, {args.slewed} {len(slewed)}")

    index = f'index_1("0.0, {args.slew:.1f}");'
    out = []
    pin = None
    timing_type = None
    tables = 0
    derated = 0
    used = set()
    barred = 0
    line = 0
    while line < len(ideal):
        text = ideal[line]
        other = slewed[line]
        found = re.match(r'\s*pin\("([^"]+)"\)', text)
        if found:
            pin = found.group(1)
        found = re.match(r"\s*timing_type : (\w+);", text)
        if found:
            timing_type = found.group(1)

        # Templates go ahead of the first of the view's own
        if text.strip().startswith("lu_table_template(") and not any(TEMPLATE in o for o in out):
            out += [f"  lu_table_template({TEMPLATE}) {{",
                    "    variable_1 : constrained_pin_transition;",
                    f"    {index}",
                    "  }"]

        # Setup and hold become tables over the input's transition
        found = re.match(r"(\s*)(rise|fall)_constraint\(scalar\) \{", text)
        if found and timing_type in ("setup_rising", "hold_rising"):
            if other != text:
                fail(f"line {line + 1}: the views differ in their arcs at {pin}")
            values = re.match(r'\s*values\("([-0-9.eE+]+)"\);', ideal[line + 1])
            values_slewed = re.match(r'\s*values\("([-0-9.eE+]+)"\);', slewed[line + 1])
            if not values or not values_slewed or ideal[line + 2].strip() != "}":
                fail(f"line {line + 2}: unread constraint at {pin}")
            first = float(values.group(1))
            second = float(values_slewed.group(1))
            if margins is not None:
                key = (pin, found.group(2), timing_type.split("_")[0])
                if key not in margins:
                    fail(f"line {line + 1}: no derate margin for the {key[2]} arc of {key[0]}, {key[1]}")
                first += margins[key]
                second += margins[key]
                used.add(key)
                derated += 1
            indent = found.group(1)
            out += [f"{indent}{found.group(2)}_constraint({TEMPLATE}) {{",
                    f"{indent}  {index}",
                    f'{indent}  values("{first:.5f}, {second:.5f}");',
                    f"{indent}}}"]
            tables += 1
            line += 3
            continue

        if text != other and not same_within(text, other):
            fail(f"line {line + 1}: the views differ outside the setup and hold arcs at {pin}\n"
                 f"  {text.strip()}\n  {other.strip()}")
        out.append(text)

        # Data inputs are barred at the transition of the second view
        if text.strip() == "direction : input;" and pin is not None and pin not in clocks:
            out.append(re.sub(r"direction.*", f"max_transition : {args.slew:.1f};", text))
            barred += 1
        line += 1

    if not tables or not barred:
        fail(f"{tables} constraint tables and {barred} barred inputs in {args.ideal}")
    if margins is not None:
        unused_margins(margins, used)
    outputs = 0
    if arrivals is not None:
        out, outputs = clock_to_output(out, arrivals, clocks)
    with open(args.out, "w") as handle:
        handle.write("\n".join(out))
    print(f"view_input_slew: {args.out}, {tables} constraint tables over 0 and {args.slew:.1f} ps, "
          f"{barred} inputs barred above {args.slew:.1f} ps, {derated} arcs with their derate margin, "
          f"{outputs} outputs with latest and earliest clock-to-output arcs")


if __name__ == "__main__":
    main()
