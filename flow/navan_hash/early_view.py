#!/usr/bin/env python3
"""Write the early view of a timing model, in which each output arc is its early arrival with no load."""

import argparse
import math
import re
import sys

LIBRARY = re.compile(r'^library\s*\(\s*"?([^")]+)"?\s*\)\s*\{\s*$')
PIN = re.compile(r'^\s*pin\("?([^")]+)"?\) \{\s*$')
TABLE = re.compile(r'^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(')
VALUES = re.compile(r'^(\s*)values\("([^"]+)"\);\s*$')
EARLY = {"cell_rise": 0, "cell_fall": 1}


def read_arrivals(path):
    arrivals = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 3:
                sys.exit(f"early_view: {path} line {number} is not PIN RISE FALL")
            rise, fall = float(fields[1]), float(fields[2])
            for arrival in (rise, fall):
                if not math.isfinite(arrival) or arrival <= 0 or arrival > 5000:
                    sys.exit(f"early_view: {path} line {number} has an arrival of {arrival} ps")
            arrivals[fields[0]] = (rise, fall)
    if not arrivals:
        sys.exit(f"early_view: no arrivals in {path}")
    return arrivals


def tables(lines):
    """Yield (line number, pin, table, indent, values) for each delay or transition table."""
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
            yield number, pin, table, match.group(1), match.group(2)
            table = None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--arrivals", required=True, help="lines of PIN RISE_PS FALL_PS, the early arrival with no load")
    parser.add_argument("--unloaded", required=True, help="model written without the SDC's port loads")
    parser.add_argument("--out", required=True)
    parser.add_argument("view", help="the late view")
    args = parser.parse_args()

    arrivals = read_arrivals(args.arrivals)
    with open(args.unloaded) as handle:
        unloaded = {}
        for _, pin, table, _, values in tables(handle.read().split("\n")):
            if pin not in arrivals:
                continue
            if (pin, table) in unloaded:
                sys.exit(f"early_view: {pin} has more than one {table} table in {args.unloaded}")
            entries = [float(entry) for entry in values.split(",")]
            if table in EARLY:
                entries = [arrivals[pin][EARLY[table]]] * len(entries)
            unloaded[(pin, table)] = entries
    with open(args.view) as handle:
        lines = handle.read().split("\n")

    # Output arcs, delays at the early arrival and transitions unloaded
    moved = set()
    for number, pin, table, indent, values in list(tables(lines)):
        if pin not in arrivals:
            continue
        if (pin, table) not in unloaded:
            sys.exit(f"early_view: the unloaded model has no {table} table for {pin}")
        entries = unloaded[(pin, table)]
        if len(entries) != len(values.split(",")):
            sys.exit(f"early_view: the {table} tables of {pin} differ in size")
        lines[number] = f'{indent}values("{",".join(f"{entry:.5f}" for entry in entries)}");'
        moved.add((pin, table))
    missing = sorted(pin for pin in arrivals if not all((pin, table) in moved for table in EARLY))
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
    print(f"early_view: {len(arrivals)} outputs at their early arrival in {args.out}")


if __name__ == "__main__":
    main()
