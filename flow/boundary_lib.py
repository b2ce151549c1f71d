#!/usr/bin/env python3
# ==========================================================================
# boundary_lib.py  The partition's Liberty view with its own derate share
# ==========================================================================

"""Adds each input's derate share (flow/boundary_shares.tcl) to the setup and
hold arcs of the partition's Liberty view: the setup share to setup and
recovery arcs, the hold share to hold and removal arcs. The top's flow stages
read the result; sign-off and the views check read the view unchanged."""

import argparse
import csv
import fnmatch
import re
import sys
from pathlib import Path

SETUP_TYPES = ("setup_rising", "setup_falling", "recovery_rising", "recovery_falling")
HOLD_TYPES = ("hold_rising", "hold_falling", "removal_rising", "removal_falling")
# A measured share below this is rounding, not a gain from the derates
NEGATIVE_TOLERANCE_PS = 0.5

PIN = re.compile(r'^\s*pin\s*\(\s*"?([^")]+?)"?\s*\)\s*\{')
TIMING = re.compile(r'^\s*timing\s*\(\s*\)\s*\{')
TIMING_TYPE = re.compile(r'^\s*timing_type\s*:\s*"?(\w+)"?\s*;')
CONSTRAINT = re.compile(r'^\s*(rise|fall)_constraint\s*\(')
TABLE = re.compile(r'^\s*\w+\s*\([^)]*\)\s*\{')
VALUES = re.compile(r'^\s*values\s*\(')
NUMBER = re.compile(r'-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?')


class Fault(Exception):
    pass


def read_shares(path):
    shares = {}
    with open(path, newline="") as stream:
        rows = list(csv.DictReader(stream))
    if not rows:
        raise Fault(f"{path}: no inputs")
    for row in rows:
        try:
            setup = float(row["setup_share_ps"])
            hold = float(row["hold_share_ps"])
        except (KeyError, TypeError, ValueError):
            raise Fault(f"{path}: unreadable line {row}")
        for side, value in (("setup", setup), ("hold", hold)):
            if value < -NEGATIVE_TOLERANCE_PS:
                raise Fault(f"{path}: {row['port']} gains {-value:.1f} ps of {side} from the derates")
        shares[row["port"]] = (max(setup, 0.0), max(hold, 0.0))
    return shares


def select(shares, patterns):
    """Keeps the shares of the inputs that match a pattern and sets the rest
    to 0, so that their arcs stay as the view has them."""
    if not any(fnmatch.fnmatchcase(name, pattern) for name in shares for pattern in patterns):
        raise Fault(f"no input matches {' '.join(patterns)}")
    return {name: value if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns) else (0.0, 0.0)
            for name, value in shares.items()}


def shift_numbers(text, amount, quoted):
    """Adds amount to every number inside the quotes of a values() line. A
    quoted row may run over several lines, so the quote state comes in and
    goes out; the new line and the state after it are returned."""
    parts = text.split('"')
    for index in range(len(parts)):
        inside = quoted if index % 2 == 0 else not quoted
        if inside:
            parts[index] = NUMBER.sub(lambda number: f"{float(number.group(0)) + amount:.5f}", parts[index])
    if (len(parts) - 1) % 2 == 1:
        quoted = not quoted
    return '"'.join(parts), quoted


def apply(lines, shares):
    time_unit = [line for line in lines if re.match(r'^\s*time_unit\s*:', line)]
    if len(time_unit) != 1 or '"1ps"' not in time_unit[0]:
        raise Fault(f"the view's time unit is not 1ps: {time_unit}")

    out = []
    depth = 0
    pin = None
    pin_depth = None
    timing_depth = None
    timing_type = None
    in_values = False
    quoted = False
    shift = 0.0
    shifted = {}
    missing = set()
    for number, line in enumerate(lines, 1):
        match = PIN.match(line)
        if match:
            pin, pin_depth = match.group(1), depth
        elif TIMING.match(line):
            timing_depth, timing_type, shift = depth, None, 0.0
        elif timing_depth is not None and TIMING_TYPE.match(line):
            timing_type = TIMING_TYPE.match(line).group(1)
        elif timing_depth is not None and CONSTRAINT.match(line):
            if timing_type is None:
                raise Fault(f"line {number}: a constraint table before its timing_type")
            shift = 0.0
            if timing_type in SETUP_TYPES + HOLD_TYPES:
                if pin not in shares:
                    missing.add(pin)
                else:
                    shift = shares[pin][0 if timing_type in SETUP_TYPES else 1]
                    shifted[pin] = shifted.get(pin, 0) + 1
        elif timing_depth is not None and TABLE.match(line):
            shift = 0.0
        if VALUES.match(line) and timing_depth is not None:
            in_values, quoted = True, False
        if in_values:
            head = ""
            if not quoted and VALUES.match(line):
                # The table's name ends at its parenthesis
                cut = line.index("(") + 1
                head, line = line[:cut], line[cut:]
            line, quoted = shift_numbers(line, shift, quoted)
            line = head + line
            if not quoted and ")" in line.split('"')[-1]:
                in_values = False
        out.append(line)

        depth += line.count("{") - line.count("}")
        if timing_depth is not None and depth <= timing_depth:
            timing_depth, timing_type = None, None
        if pin_depth is not None and depth <= pin_depth:
            pin, pin_depth = None, None
    if depth != 0:
        raise Fault(f"unbalanced braces ({depth}) at the end of the view")
    if missing:
        raise Fault(f"{len(missing)} pins with setup or hold arcs have no measured share, "
                    f"first {sorted(missing)[0]}")
    return out, shifted


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lib", required=True, help="the partition's Liberty view")
    parser.add_argument("--shares", required=True, help="shares of flow/boundary_shares.tcl")
    parser.add_argument("--inputs", nargs="+", default=["*"], help="inputs that take their share (glob patterns)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        shares = select(read_shares(args.shares), args.inputs)
        lines = Path(args.lib).read_text().splitlines(keepends=True)
        out, shifted = apply(lines, shares)
        if not shifted:
            raise Fault(f"{args.lib}: no setup or hold arc found")
    except (Fault, OSError) as error:
        sys.exit(f"boundary_lib: {error}")
    header = (f"/* Generated by flow/boundary_lib.py from {Path(args.lib).name} and {Path(args.shares).name}: "
              f"the partition's own derate share added to the setup and hold arcs of {len(shifted)} inputs. "
              "For the top's flow stages only. */\n")
    Path(args.out).write_text(header + "".join(out))
    largest_setup = max(shares[pin][0] for pin in shifted)
    largest_hold = max(shares[pin][1] for pin in shifted)
    taken = sum(1 for pin in shifted if shares[pin] != (0.0, 0.0))
    print(f"boundary_lib: {len(shifted)} inputs, {taken} with a share, largest share {largest_setup:.1f} ps setup, "
          f"{largest_hold:.1f} ps hold, written to {args.out}")


if __name__ == "__main__":
    main()
