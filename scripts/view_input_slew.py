# -----------------------------------------------------------------------------
# view_input_slew.py : input slew tables for a partition's Liberty view
# -----------------------------------------------------------------------------
"""Merge two timing views of one corner, written with ideal inputs and with
a set input transition, into one whose setup and hold arcs are tables over
the constrained pin's transition, and bar every data input at that
transition."""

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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ideal", required=True)
    parser.add_argument("--slewed", required=True)
    parser.add_argument("--slew", type=float, required=True)
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    ideal = open(args.ideal).read().split("\n")
    slewed = open(args.slewed).read().split("\n")
    if len(ideal) != len(slewed):
        fail(f"{args.ideal} has {len(ideal)} lines, {args.slewed} {len(slewed)}")

    index = f'index_1("0.0, {args.slew:.1f}");'
    out = []
    pin = None
    timing_type = None
    tables = 0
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
            margin = found.group(1)
            out += [f"{margin}{found.group(2)}_constraint({TEMPLATE}) {{",
                    f"{margin}  {index}",
                    f'{margin}  values("{values.group(1)}, {values_slewed.group(1)}");',
                    f"{margin}}}"]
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
          f"{barred} inputs barred above {args.slew:.1f} ps")


if __name__ == "__main__":
    main()
