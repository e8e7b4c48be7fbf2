#!/usr/bin/env python3
"""Join timing models written at several input slews into one Liberty view."""

import argparse
import math
import re
import sys

VALUE = re.compile(r'^(\s*)values\("([-0-9.eE+]+)"\);\s*$')
SCALAR = re.compile(r'^(\s*)(rise|fall)_constraint\(scalar\) \{\s*$')
PIN = re.compile(r'^\s*pin\("?([^")]+)"?\) \{\s*$')
TIMING_TYPE = re.compile(r'^\s*timing_type : (setup|hold)_(rising|falling);\s*$')
TEMPLATE = "input_slew_constraint"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--corrections", help="lines of PIN SLEW_PS SETUP_PS HOLD_PS to add to the checks")
    parser.add_argument("models", nargs="+", help="SLEW_PS=FILE, one per input slew")
    args = parser.parse_args()

    models = []
    for item in args.models:
        slew, _, path = item.partition("=")
        with open(path) as handle:
            models.append((float(slew), handle.read().split("\n")))
    models.sort()
    slews = [slew for slew, _ in models]
    if len(slews) < 2 or len(set(slews)) != len(slews):
        sys.exit("merge_views: need two or more distinct slews")
    base = models[0][1]
    for slew, lines in models[1:]:
        if len(lines) != len(base):
            sys.exit(f"merge_views: the model at {slew} ps has {len(lines)} lines, not {len(base)}")

    corrections = read_corrections(args.corrections, slews) if args.corrections else {}
    corrected = set()

    # Only the values of a scalar check may differ between the models
    out = []
    checks = 0
    in_check = False
    pin = None
    check_type = None
    for number, line in enumerate(base):
        others = [lines[number] for _, lines in models[1:]]
        match = PIN.match(line)
        if match:
            pin = match.group(1)
            check_type = None
        match = TIMING_TYPE.match(line)
        if match:
            check_type = match.group(1)
        match = SCALAR.match(line)
        if match:
            in_check = True
            out.append(f"{match.group(1)}{match.group(2)}_constraint({TEMPLATE}) {{")
            if any(other != line for other in others):
                sys.exit(f"merge_views: line {number + 1} differs between models")
            continue
        if in_check:
            value = VALUE.match(line)
            if not value:
                sys.exit(f"merge_views: line {number + 1} is not the values of a check")
            row = [value.group(2)]
            for other in others:
                other_value = VALUE.match(other)
                if not other_value:
                    sys.exit(f"merge_views: line {number + 1} differs in form between models")
                row.append(other_value.group(2))
            if pin in corrections and check_type:
                deltas = [corrections[pin][slew][0 if check_type == "setup" else 1] for slew in slews]
                row = [f"{float(entry) + delta:.5f}" for entry, delta in zip(row, deltas)]
                corrected.add((pin, check_type))
            out.append(f'{value.group(1)}values("{", ".join(row)}");')
            in_check = False
            checks += 1
            continue
        if any(other != line for other in others):
            sys.exit(f"merge_views: line {number + 1} differs between models: {line.strip()}")
        out.append(line)
        if line.strip().startswith("nom_voltage"):
            index = ", ".join(f"{slew:.1f}" for slew in slews)
            out.append("")
            out.append(f"  lu_table_template({TEMPLATE}) {{")
            out.append("    variable_1 : constrained_pin_transition;")
            out.append(f'    index_1("{index}");')
            out.append("  }")
    if not checks:
        sys.exit("merge_views: no scalar check found")
    if not any(line.strip().startswith(f"lu_table_template({TEMPLATE})") for line in out):
        sys.exit("merge_views: no nom_voltage line to place the template after")

    missing = sorted(pin for pin in corrections if (pin, "setup") not in corrected and (pin, "hold") not in corrected)
    if missing:
        sys.exit(f"merge_views: {len(missing)} corrected pins have no check, {missing[0]} first")

    with open(args.out, "w") as handle:
        handle.write("\n".join(out))
    print(f"merge_views: {checks} checks over slews {slews} ps in {args.out}, {len(corrected)} of them with derate")


def read_corrections(path, slews):
    """Setup and hold to add, by pin and slew, from the view script."""
    corrections = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 4:
                sys.exit(f"merge_views: {path} line {number} is not PIN SLEW SETUP HOLD")
            pin, slew, setup, hold = fields[0], float(fields[1]), float(fields[2]), float(fields[3])
            # A derate can only lengthen a check. A path that the derate
            # changes by more than a nanosecond is no check of ours.
            for delta in (setup, hold):
                if not math.isfinite(delta) or delta < -0.5 or delta > 1000:
                    sys.exit(f"merge_views: {path} line {number} has a correction of {delta} ps")
            corrections.setdefault(pin, {})[slew] = (setup, hold)
    if not corrections:
        sys.exit(f"merge_views: no corrections in {path}")
    for pin, by_slew in corrections.items():
        if sorted(by_slew) != slews:
            sys.exit(f"merge_views: {pin} is corrected at slews {sorted(by_slew)}, not {slews}")
    return corrections


if __name__ == "__main__":
    main()
