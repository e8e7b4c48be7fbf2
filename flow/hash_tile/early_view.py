#!/usr/bin/env python3
"""Write the tile's early view: each output's delay tables move to its early arrival."""

import argparse
import math
import re
import sys

LIBRARY = re.compile(r'^library\s*\(\s*"?([^")]+)"?\s*\)\s*\{\s*$')
PIN = re.compile(r'^\s*pin\("?([^")]+)"?\) \{\s*$')
TABLE = re.compile(r'^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(')
VALUES = re.compile(r'^(\s*)values\("([^"]+)"\);\s*$')


def read_shifts(path):
    """Late minus early arrival of each output, rise and fall, from lines of
    PIN EARLY_RISE EARLY_FALL LATE_RISE LATE_FALL in ps."""
    shifts = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 5:
                sys.exit(f"early_view: {path} line {number} is not PIN EARLY_RISE EARLY_FALL LATE_RISE LATE_FALL")
            times = [float(field) for field in fields[1:]]
            if not all(math.isfinite(time) and 0 < time < 5000 for time in times):
                sys.exit(f"early_view: {path} line {number} has an arrival out of range")
            rise, fall = times[2] - times[0], times[3] - times[1]
            # The early arrival can't be later, and a spread of more than
            # 100 ps would be another path, not the same one early
            if not (0 <= rise <= 100 and 0 <= fall <= 100):
                sys.exit(f"early_view: {path} line {number} has an early arrival {rise:.1f}/{fall:.1f} ps before the late")
            shifts[fields[0]] = {"cell_rise": rise, "cell_fall": fall}
    if not shifts:
        sys.exit(f"early_view: no arrivals in {path}")
    return shifts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--arrivals", required=True, help="early and late arrival of each output, no load or derate")
    parser.add_argument("--out", required=True)
    parser.add_argument("view", help="the late view")
    args = parser.parse_args()

    shifts = read_shifts(args.arrivals)
    with open(args.view) as handle:
        lines = handle.read().split("\n")

    moved = set()
    pin = None
    table = None
    for number, line in enumerate(lines):
        match = PIN.match(line)
        if match:
            pin = match.group(1)
        match = TABLE.match(line)
        if match:
            table = match.group(1)
        match = VALUES.match(line)
        if match and table:
            if pin in shifts and table in shifts[pin]:
                if (pin, table) in moved:
                    sys.exit(f"early_view: {pin} has more than one {table} table")
                entries = [float(entry) - shifts[pin][table] for entry in match.group(2).split(",")]
                lines[number] = f'{match.group(1)}values("{",".join(f"{entry:.5f}" for entry in entries)}");'
                moved.add((pin, table))
            table = None
    missing = sorted(pin for pin in shifts if not all((pin, table) in moved for table in shifts[pin]))
    if missing:
        sys.exit(f"early_view: {len(missing)} outputs have no arc to move, {missing[0]} first")

    for number, line in enumerate(lines):
        match = LIBRARY.match(line)
        if match:
            lines[number] = f"library ({match.group(1)}_early) {{"
            break
    else:
        sys.exit(f"early_view: no library line in {args.view}")

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))
    largest = max(max(shift.values()) for shift in shifts.values())
    print(f"early_view: {len(shifts)} outputs moved up to {largest:.1f} ps earlier in {args.out}")


if __name__ == "__main__":
    main()
