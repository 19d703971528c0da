#!/usr/bin/env python3
"""Give a level's timing view constraint tables over the input's edge.

write_timing_model gives each input's setup and hold arcs as one scalar value, taken at the edge that the level's
constraints give its ports. This script takes the views that view_slew.tcl wrote at several ideal input edges, and
writes the view again with each of those arcs as a table over the constrained pin's transition, and with each data
input limited to the largest edge of the tables, so that a reader of the view stays inside them.

usage: view_tables.py OUT UNLIMITED SLEW=LIB [SLEW=LIB ...]

UNLIMITED is a comma-separated list of input pins that get no limit: the clock and the supply pins. Every view must have the same pins, arcs and lines
apart from the constraint values; anything else stops the script.
"""
import re
import sys

TEMPLATE = "jfp_input_slew"
PIN = re.compile(r'^\s*pin\("([^"]+)"\)\s*\{\s*$')
SCALAR = re.compile(r'^(\s*)(rise|fall)_constraint\(scalar\)\s*\{\s*$')
VALUES = re.compile(r'^(\s*)values\("([-0-9.eE+]+)"\);\s*$')
BUS = re.compile(r'^\s*bus\("[^"]+"\)\s*\{\s*$')
DIRECTION = re.compile(r'^(\s*)direction : input;\s*$')


def fail(message):
    sys.exit(f"view_tables: {message}")


def read(path):
    """Lines of a view, with the constraint values taken out and listed in order."""
    try:
        with open(path) as handle:
            lines = handle.read().split("\n")
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    skeleton, values = [], []
    in_scalar = False
    for number, line in enumerate(lines, 1):
        if SCALAR.match(line):
            in_scalar = True
            skeleton.append(line)
            continue
        if in_scalar:
            match = VALUES.match(line)
            if not match:
                fail(f"{path}:{number}: a scalar constraint without a single value: {line.strip()}")
            values.append(float(match.group(2)))
            skeleton.append(None)
            in_scalar = False
            continue
        skeleton.append(line)
    if not values:
        fail(f"{path} has no scalar constraint arcs")
    return skeleton, values


def main(argv):
    if len(argv) < 4:
        fail(__doc__.strip().split("\n\n")[2])
    out, unlimited = argv[1], set(argv[2].split(","))
    views = []
    for item in argv[3:]:
        slew, sep, path = item.partition("=")
        if not sep:
            fail(f"argument {item} is not SLEW=LIB")
        try:
            views.append((float(slew), path) + read(path))
        except ValueError:
            fail(f"edge {slew} is not a number")
    views.sort(key=lambda view: view[0])
    slews = [view[0] for view in views]
    if len(set(slews)) != len(slews) or len(slews) < 2:
        fail(f"need two or more different edges, got {slews}")
    skeleton = views[0][2]
    for slew, path, other, values in views[1:]:
        if other != skeleton:
            first = next(i for i, (a, b) in enumerate(zip(skeleton, other)) if a != b) if len(other) == len(skeleton) \
                else min(len(other), len(skeleton))
            fail(f"{path} differs from {views[0][1]} outside the constraint values, at line {first + 1}")
        if len(values) != len(views[0][3]):
            fail(f"{path} has {len(values)} constraint values, {views[0][1]} {len(views[0][3])}")

    index = ", ".join(f"{slew:.5f}" for slew in slews)
    limit = slews[-1]
    result, arcs, limited, template_done, pin = [], 0, 0, False, None
    for line in skeleton:
        if line is None:
            row = ", ".join(f"{view[3][arcs]:.5f}" for view in views)
            result.append(f'{indent}  values("{row}");')
            arcs += 1
            continue
        if not template_done and re.match(r"^\s*lu_table_template\(", line):
            result += [f"  lu_table_template({TEMPLATE}) {{", "    variable_1 : constrained_pin_transition;",
                       f'    index_1("{index}");', "  }"]
            template_done = True
        match = PIN.match(line)
        if match:
            pin = match.group(1)
        elif BUS.match(line):
            pin = None
        scalar = SCALAR.match(line)
        if scalar:
            indent = scalar.group(1)
            result.append(f"{indent}{scalar.group(2)}_constraint({TEMPLATE}) {{")
            continue
        result.append(line)
        direction = DIRECTION.match(line)
        if direction and pin is not None and pin not in unlimited:
            result.append(f"{direction.group(1)}max_transition : {limit:.5f};")
            limited += 1
            pin = None
    if not template_done:
        fail("no lu_table_template in the views to place the new one beside")
    if arcs != len(views[0][3]):
        fail(f"wrote {arcs} tables of {len(views[0][3])}")
    if not limited:
        fail("no input pin to limit")
    with open(out, "w") as handle:
        handle.write("\n".join(result))
    print(f"view_tables: {out}: {arcs} constraint tables over {len(slews)} edges ({index} ps), "
          f"{limited} input pins limited to {limit:g} ps")


if __name__ == "__main__":
    main(sys.argv)
