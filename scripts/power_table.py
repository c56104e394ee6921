#!/usr/bin/env python3
"""Power by part and by macro, before and after, from two sign-off runs.

usage: power_table.py BEFORE_RUN AFTER_RUN [LABEL_BEFORE LABEL_AFTER]

Each run is a sign-off output folder (report.json, power/instances.tsv).
Prints reStructuredText tables.
"""
import csv
import json
import os
import sys


def load(run):
    report = json.load(open(os.path.join(run, "report.json")))
    figures = report["figures"]
    macros = {}
    gates = {}
    with open(os.path.join(run, "power", "instances.tsv")) as table:
        for row in csv.DictReader(table, delimiter="\t"):
            name, cell = row["instance"], row["cell"]
            milliwatts = float(row["total_w"]) * 1e3
            if cell.startswith("fake"):
                macros[name.removesuffix(".u_macro")] = (cell, milliwatts)
            elif cell.startswith("ICG") and ".ram." in name:
                unit = name.split(".ram.")[0] + ".ram"
                gates[unit] = gates.get(unit, 0.0) + milliwatts
    if not macros:
        sys.exit("power_table: no macro in %s" % run)
    return figures, macros, gates


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)), rule]
    for row in rows:
        lines.append(" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)))
    lines.append(rule)
    return "\n".join(lines)


def main():
    if len(sys.argv) not in (3, 5):
        sys.exit(__doc__)
    before_run, after_run = sys.argv[1:3]
    labels = sys.argv[3:5] if len(sys.argv) == 5 else ["before", "after"]
    before, before_macros, _ = load(before_run)
    after, after_macros, after_gates = load(after_run)

    parts = ["power_mw", "macro_power_mw", "clock_power_mw", "sequential_power_mw",
             "combinational_power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw"]
    rows = []
    for part in parts:
        if part not in before or part not in after:
            sys.exit("power_table: figure %s missing" % part)
        rows.append([part, "%.2f" % before[part], "%.2f" % after[part], "%+.2f" % (after[part] - before[part])])
    print(table(["Figure (mW)", labels[0], labels[1], "Change"], rows))
    print()

    rows = []
    for name in sorted(before_macros):
        if name not in after_macros:
            sys.exit("power_table: macro %s missing after" % name)
        cell, old = before_macros[name]
        new = after_macros[name][1]
        rows.append([name, cell, "%.3f" % old, "%.3f" % new, "%.3f" % after_gates.get(name, 0.0)])
    total_gates = sum(after_gates.values())
    rows.append(["total", "", "%.2f" % sum(v[1] for v in before_macros.values()),
                 "%.2f" % sum(v[1] for v in after_macros.values()), "%.3f" % total_gates])
    print(table(["Macro", "Cell", "%s (mW)" % labels[0], "%s (mW)" % labels[1], "gates (mW)"], rows))


main()
