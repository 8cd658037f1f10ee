# -----------------------------------------------------------------------------
# view_input_slew.py : input slew tables for a partition's Liberty view
# -----------------------------------------------------------------------------
"""Merge two timing views of one corner, written with ideal inputs and with
a set input transition, into one whose setup and hold arcs are tables over
the constrained pin's transition, and bar every data input at that
transition. Each setup and hold arc can take a margin by pin and edge."""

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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ideal", required=True)
    parser.add_argument("--slewed", required=True)
    parser.add_argument("--slew", type=float, required=True)
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--derates")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    margins = read_margins(args.derates) if args.derates else None

    ideal = open(args.ideal).read().split("\n")
    slewed = open(args.slewed).read().split("\n")
    if len(ideal) != len(slewed):
        fail(f"{args.ideal} has {len(ideal)} lines, {args.slewed} {len(slewed)}")

    index = f'index_1("0.0, {args.slew:.1f}");'
    out = []
    pin = None
    timing_type = None
    tables = 0
    derated = 0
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
        if text.strip() == "direction : input;" and pin is not None and pin != args.clock:
            out.append(re.sub(r"direction.*", f"max_transition : {args.slew:.1f};", text))
            barred += 1
        line += 1

    if not tables or not barred:
        fail(f"{tables} constraint tables and {barred} barred inputs in {args.ideal}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(out))
    print(f"view_input_slew: {args.out}, {tables} constraint tables over 0 and {args.slew:.1f} ps, "
          f"{barred} inputs barred above {args.slew:.1f} ps, {derated} arcs with their derate margin")


if __name__ == "__main__":
    main()
