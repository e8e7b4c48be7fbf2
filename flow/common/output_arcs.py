#!/usr/bin/env python3
"""Write the late or early view of a timing model with its output arcs measured in the block at each load."""

import argparse
import math
import re
import sys

LIBRARY = re.compile(r'^library\s*\(\s*"?([^")]+)"?\s*\)\s*\{\s*$')
PIN = re.compile(r'^\s*pin\("?([^")]+)"?\) \{\s*$')
CAPACITANCE = re.compile(r'^\s*capacitance : ([-0-9.eE+]+);\s*$')
TIMING_TYPE = re.compile(r'^\s*timing_type : (\w+);\s*$')
TABLE = re.compile(r'^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\((\w+)\) \{\s*$')
INDEX = re.compile(r'^(\s*)index_1\("([^"]+)"\);\s*$')
VALUES = re.compile(r'^(\s*)values\("([^"]+)"\);\s*$')

# Columns of a measured line after the pin name
COLUMNS = {
    "late": {"cell_rise": 0, "cell_fall": 1, "rise_transition": 2, "fall_transition": 3},
    "early": {"cell_rise": 4, "cell_fall": 5, "rise_transition": 6, "fall_transition": 7},
}
DELAYS = ("cell_rise", "cell_fall")


def read_figures(path):
    figures = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 9:
                sys.exit(f"output_arcs: {path} line {number} is not PIN and eight figures")
            values = [float(field) for field in fields[1:]]
            for value in values:
                if not math.isfinite(value) or value <= 0 or value > 5000:
                    sys.exit(f"output_arcs: {path} line {number} has a figure of {value} ps")
            if fields[0] in figures:
                sys.exit(f"output_arcs: {path} names {fields[0]} twice")
            figures[fields[0]] = values
    if not figures:
        sys.exit(f"output_arcs: no outputs in {path}")
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kind", choices=sorted(COLUMNS), required=True)
    parser.add_argument("--arcs", action="append", required=True,
                        help="LOAD_FF=FILE of lines PIN LATE_RISE LATE_FALL LATE_SLEWS(2) EARLY_RISE EARLY_FALL EARLY_SLEWS(2)")
    parser.add_argument("--out", required=True)
    parser.add_argument("view", help="the model, with its input checks corrected")
    args = parser.parse_args()

    measured = []
    for item in args.arcs:
        load, _, path = item.partition("=")
        measured.append((float(load), read_figures(path)))
    measured.sort(key=lambda entry: entry[0])
    loads = [load for load, _ in measured]
    if len(loads) < 2 or len(set(loads)) != len(loads) or loads[0] != 0:
        sys.exit("output_arcs: need two or more distinct loads, the first of them 0")
    pins = set(measured[0][1])
    for load, figures in measured[1:]:
        if set(figures) != pins:
            sys.exit(f"output_arcs: the outputs at {load} fF differ from those at 0 fF")

    # A load can only delay an output and slow its edges
    columns = COLUMNS[args.kind]
    for pin in sorted(pins):
        for table, column in columns.items():
            series = [figures[pin][column] for _, figures in measured]
            if any(later < earlier - 0.05 for earlier, later in zip(series, series[1:])):
                sys.exit(f"output_arcs: {pin} {table} falls as the load grows: {series}")

    with open(args.view) as handle:
        lines = handle.read().split("\n")

    # Output arcs of the clock, indexed by the pin's own capacitance plus the load
    pin = None
    capacitance = None
    timing_type = None
    table = None
    replaced = {}
    arc_pins = set()
    for number, line in enumerate(lines):
        match = PIN.match(line)
        if match:
            pin, capacitance, timing_type, table = match.group(1), None, None, None
            continue
        match = CAPACITANCE.match(line)
        if match and timing_type is None:
            capacitance = float(match.group(1))
            continue
        match = TIMING_TYPE.match(line)
        if match:
            timing_type = match.group(1)
            if timing_type == "rising_edge":
                arc_pins.add(pin)
            continue
        match = TABLE.match(line)
        if match:
            table = match.group(1) if pin in pins and timing_type == "rising_edge" else None
            continue
        if table is None:
            continue
        match = INDEX.match(line)
        if match:
            if capacitance is None:
                sys.exit(f"output_arcs: {pin} has no capacitance ahead of its arcs")
            index = ", ".join(f"{capacitance + load:.5f}" for load in loads)
            lines[number] = f'{match.group(1)}index_1("{index}");'
            replaced.setdefault((pin, table), set()).add("index")
            continue
        match = VALUES.match(line)
        if match:
            values = ", ".join(f"{figures[pin][columns[table]]:.5f}" for _, figures in measured)
            lines[number] = f'{match.group(1)}values("{values}");'
            replaced.setdefault((pin, table), set()).add("values")
            table = None
    missing = sorted(f"{pin} {table}" for pin in pins for table in columns
                     if replaced.get((pin, table)) != {"index", "values"})
    if missing:
        sys.exit(f"output_arcs: {len(missing)} tables not found in {args.view}, {missing[0]} first")
    extra = sorted(arc_pins - pins)
    if extra:
        sys.exit(f"output_arcs: {len(extra)} outputs have an arc but no figures, {extra[0]} first")

    if args.kind == "early":
        for number, line in enumerate(lines):
            match = LIBRARY.match(line)
            if match:
                lines[number] = f"library ({match.group(1)}_early) {{"
                break
        else:
            sys.exit(f"output_arcs: no library line in {args.view}")

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))
    print(f"output_arcs: {len(pins)} outputs at {len(loads)} loads up to {loads[-1]:g} fF in {args.out} ({args.kind})")


if __name__ == "__main__":
    main()
