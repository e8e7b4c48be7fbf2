#!/usr/bin/env python3
"""Join views written at several slews on the clock port into one view tabled by that slew."""

import argparse
import re
import sys

VALUES = re.compile(r'^(\s*)values\("([^"]+)"\);\s*$')
INDEX = re.compile(r'^(\s*)index_1\("([^"]+)"\);\s*$')
VARIABLE = re.compile(r'^\s*variable_1 : (\w+);\s*$')
TEMPLATE = re.compile(r'^\s*lu_table_template\((\w+)\) \{\s*$')
TABLE = re.compile(r'^(\s*)(cell_rise|cell_fall|rise_transition|fall_transition|rise_constraint|fall_constraint)\((\w+)\) \{\s*$')
CHECK_TEMPLATE = "input_slew_constraint"
CLOCK_TEMPLATE = "clock_slew"


def numbers(text):
    return [float(entry) for entry in text.split(",")]


def row(entries):
    return ", ".join(f"{entry:.5f}" for entry in entries)


def quoted(rows):
    return ", ".join(f'"{row(entries)}"' for entries in rows)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("views", nargs="+", help="CLOCK_SLEW_PS=FILE, one per slew at the clock port")
    args = parser.parse_args()

    views = []
    for item in args.views:
        slew, _, path = item.partition("=")
        with open(path) as handle:
            views.append((float(slew), handle.read().split("\n")))
    views.sort()
    slews = [slew for slew, _ in views]
    if len(slews) < 2 or len(set(slews)) != len(slews):
        sys.exit("clock_slew_view: need two or more distinct clock slews")
    base = views[0][1]
    for slew, lines in views[1:]:
        if len(lines) != len(base):
            sys.exit(f"clock_slew_view: the view at {slew} ps has {len(lines)} lines, not {len(base)}")
    clock_index = ", ".join(f"{slew:.1f}" for slew in slews)

    # Templates: the check template gains the clock slew as variable_2, and
    # each load template takes it as variable_1, ahead of the load
    out = []
    load_templates = set()
    template = None
    table = None
    counts = {"check": 0, "load": 0, "scalar": 0}
    for number, line in enumerate(base):
        others = [lines[number] for _, lines in views[1:]]
        if not VALUES.match(line) and any(other != line for other in others):
            sys.exit(f"clock_slew_view: line {number + 1} differs between views: {line.strip()}")

        match = TEMPLATE.match(line)
        if match:
            template = match.group(1)
            out.append(line)
            continue
        if template:
            variable = VARIABLE.match(line)
            index = INDEX.match(line)
            if variable and variable.group(1) == "total_output_net_capacitance":
                load_templates.add(template)
                out.append("    variable_1 : input_net_transition;")
                out.append("    variable_2 : total_output_net_capacitance;")
            elif variable and template == CHECK_TEMPLATE:
                out.append(line)
                out.append("    variable_2 : related_pin_transition;")
            elif variable:
                sys.exit(f"clock_slew_view: template {template} has variable {variable.group(1)}")
            elif index and template in load_templates:
                out.append(f'    index_1("{clock_index}");')
                out.append(f'    index_2("{index.group(2)}");')
            elif index:
                out.append(line)
                out.append(f'    index_2("{clock_index}");')
            elif line.strip() == "}":
                out.append(line)
                if template == CHECK_TEMPLATE:
                    out += ["", f"  lu_table_template({CLOCK_TEMPLATE}) {{", "    variable_1 : input_net_transition;",
                            f'    index_1("{clock_index}");', "  }"]
                template = None
            else:
                out.append(line)
            continue

        match = TABLE.match(line)
        if match:
            indent, group, name = match.groups()
            if name == "scalar":
                table = "scalar"
                out.append(f"{indent}{group}({CLOCK_TEMPLATE}) {{")
            elif name == CHECK_TEMPLATE:
                table = "check"
                out.append(line)
            elif name in load_templates:
                table = "load"
                out.append(line)
            else:
                sys.exit(f"clock_slew_view: line {number + 1} uses template {name}, which has no known variable")
            continue
        index = INDEX.match(line)
        if table == "load" and index:
            out.append(f'{index.group(1)}index_1("{clock_index}");')
            out.append(f'{index.group(1)}index_2("{index.group(2)}");')
            continue
        values = VALUES.match(line)
        if table and values:
            columns = [numbers(values.group(2))]
            for other in others:
                other_values = VALUES.match(other)
                if not other_values:
                    sys.exit(f"clock_slew_view: line {number + 1} differs in form between views")
                columns.append(numbers(other_values.group(2)))
            if len({len(column) for column in columns}) != 1:
                sys.exit(f"clock_slew_view: line {number + 1} has tables of different sizes")
            if table == "scalar":
                if len(columns[0]) != 1:
                    sys.exit(f"clock_slew_view: line {number + 1} is a scalar table with {len(columns[0])} values")
                text = f'"{row(column[0] for column in columns)}"'
            elif table == "load":
                # Rows by clock slew, columns by load
                text = quoted(columns)
            else:
                # Rows by data slew, columns by clock slew
                text = quoted(zip(*columns))
            out.append(f"{values.group(1)}values({text});")
            counts[table] += 1
            table = None
            continue
        if values and any(other != line for other in others):
            sys.exit(f"clock_slew_view: line {number + 1} has values outside a table")
        out.append(line)

    for kind, count in counts.items():
        if not count:
            sys.exit(f"clock_slew_view: no {kind} table found")
    with open(args.out, "w") as handle:
        handle.write("\n".join(out))
    print(f"clock_slew_view: {sum(counts.values())} tables over clock slews {slews} ps in {args.out}")


if __name__ == "__main__":
    main()
