#!/usr/bin/env python3

import argparse
import re
from collections import defaultdict

import layout_files as lf

CLASSES = ("flops", "clock gates", "clock buffers", "other logic", "RAMs")


def cell_class(instance, cell):
    if cell.startswith("RM_"):
        return "RAMs"
    if "gcp" in cell:
        return "clock gates"
    if "dfrbp" in cell or "dllrq" in cell:
        return "flops"
    if instance.startswith(("clkbuf_", "clkload")):
        return "clock buffers"
    return "other logic"


# Synthesis keeps the hierarchy in the names of flops, gates and RAMs, but
# not in those of most logic cells, which are counted apart.
def unit(instance, kind, depth):
    if kind == "clock buffers":
        return "(clock tree)"
    parts = re.sub(r"\[\d+\]", "", instance).split(".")
    named = [part for part in parts[:-1] if part.startswith(("u_", "g_"))]
    return ".".join(named[:depth]) if named else "(no unit in the name)"


def summary(path, depth):
    rows = lf.read_table(path, "\t", ("instance", "cell", "total_w"))
    by_class = defaultdict(lambda: [0, 0.0])
    by_unit = defaultdict(lambda: defaultdict(float))
    for row in rows:
        kind = cell_class(row["instance"], row["cell"])
        power = float(row["total_w"]) * 1e3
        by_class[kind][0] += 1
        by_class[kind][1] += power
        by_unit[unit(row["instance"], kind, depth)][kind] += power
    return by_class, by_unit


def main():
    parser = argparse.ArgumentParser(description="sums a power run's instances.tsv by class and unit")
    parser.add_argument("tables", nargs="+", help="NAME=instances.tsv, one column each")
    parser.add_argument("--depth", type=int, default=2, help="levels of u_ and g_ hierarchy in a unit's name")
    args = parser.parse_args()

    names = [table.split("=", 1)[0] for table in args.tables]
    sums = [summary(table.split("=", 1)[1], args.depth) for table in args.tables]

    print("| class | " + " | ".join(f"{name} count | {name} mW" for name in names) + " |")
    print("|---" * (1 + 2 * len(names)) + "|")
    for kind in CLASSES:
        cells = []
        for by_class, _ in sums:
            count, power = by_class.get(kind, (0, 0.0))
            cells += [f"{count:,}", f"{power:.2f}"]
        print(f"| {kind} | " + " | ".join(cells) + " |")
    totals = [f"{sum(count for count, _ in by_class.values()):,} | {sum(p for _, p in by_class.values()):.2f}"
              for by_class, _ in sums]
    print("| total | " + " | ".join(totals) + " |")
    print()

    units = sorted(set().union(*(by_unit.keys() for _, by_unit in sums)),
                   key=lambda name: -sum(by_unit.get(name, {}).get(k, 0.0) for _, by_unit in sums for k in CLASSES))
    print("| unit | " + " | ".join(f"{name} mW" for name in names) + " |")
    print("|---" * (1 + len(names)) + "|")
    for name in units:
        cells = [f"{sum(by_unit.get(name, {}).values()):.2f}" for _, by_unit in sums]
        print(f"| {name} | " + " | ".join(cells) + " |")


if __name__ == "__main__":
    main()
