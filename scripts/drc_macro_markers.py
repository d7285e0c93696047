"""Sort DRC markers into those that lie on a macro's own shapes and the rest.

Reads KLayout report databases (.lyrdb) of the top, the macro's GDS, the
top's and the slice's final DEFs, and one layer of the macro. Every vertex of
that layer that lies off the manufacturing grid is placed as the DEFs place
each macro instance inside each slice, and each marker of the given rule is
matched to those points. It prints the markers per rule, the matched and the
unmatched ones, and exits 1 when a marker of any rule is left unmatched, or
when a file cannot be read.

    python3 scripts/drc_macro_markers.py --gds MACRO.gds --macro NAME \
        --layer 8/2 --rule metal1_pin_Offgrid --top-def TOP.def \
        --slice-def SLICE.def --slice demod_slice REPORT.lyrdb ...
"""

import argparse
import collections
import re
import sys
import xml.etree.ElementTree as ET

import klayout.db as db


def placements(def_file, cell):
    """(x, y, orientation) in DEF units of every instance of cell."""
    text = open(def_file).read()
    found = re.findall(r"-\s+\S+\s+" + re.escape(cell) + r"\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                       text)
    return [(int(x), int(y), orient) for x, y, orient in found]


def off_grid_vertices(gds, macro, layer, grid):
    layout = db.Layout()
    layout.read(gds)
    cell = layout.cell(macro)
    if cell is None:
        sys.exit(f"no cell {macro} in {gds}")
    number, datatype = (int(part) for part in layer.split("/"))
    index = layout.find_layer(number, datatype)
    if index is None:
        sys.exit(f"no layer {layer} in {gds}")
    points = set()
    for polygon in db.Region(cell.begin_shapes_rec(index)).each():
        for point in polygon.each_point_hull():
            if point.x % grid or point.y % grid:
                points.add((point.x, point.y))
    return points, cell.bbox()


def place(point, origin, orient, box):
    x, y = point
    ox, oy, _ = origin
    if orient == "N":
        return ox + x, oy + y
    if orient == "FS":
        return ox + x, oy + box.top - y
    sys.exit(f"orientation {orient} is not handled")


def markers(report):
    """(rule, (x, y)) of every marker, the first point of its edge pair, in nm."""
    root = ET.parse(report).getroot()
    found = []
    for item in root.iter("item"):
        rule = item.findtext("category").strip("'")
        value = item.findtext("values/value") or ""
        match = re.search(r"\((-?[\d.]+),(-?[\d.]+)[;)]", value)
        if not match:
            sys.exit(f"{report}: a marker of {rule} has no point: {value!r}")
        found.append((rule, (round(float(match.group(1)) * 1000), round(float(match.group(2)) * 1000))))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("reports", nargs="+")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--macro", required=True)
    parser.add_argument("--layer", required=True)
    parser.add_argument("--rule", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--slice-def", required=True)
    parser.add_argument("--slice", required=True)
    parser.add_argument("--grid", type=int, default=5, help="grid in nm")
    args = parser.parse_args()

    points, box = off_grid_vertices(args.gds, args.macro, args.layer, args.grid)
    slices = placements(args.top_def, args.slice)
    macros = placements(args.slice_def, args.macro)
    if not slices or not macros:
        sys.exit(f"no placements: {len(slices)} of {args.slice}, {len(macros)} of {args.macro}")
    for slice_origin in slices:
        if slice_origin[2] != "N":
            sys.exit(f"slice orientation {slice_origin[2]} is not handled")
    expected = set()
    for sx, sy, _ in slices:
        for origin in macros:
            for point in points:
                x, y = place(point, origin, origin[2], box)
                expected.add((sx + x, sy + y))
    print(f"{len(points)} off-grid vertices of {args.layer} in {args.macro}, "
          f"{len(macros)} instances in each of {len(slices)} slices: {len(expected)} places")

    count = collections.Counter()
    matched = collections.Counter()
    for report in args.reports:
        for rule, point in markers(report):
            count[rule] += 1
            if rule == args.rule and point in expected:
                matched[rule] += 1
    unmatched = 0
    for rule in sorted(count):
        left = count[rule] - matched[rule]
        unmatched += left
        print(f"{rule}: {count[rule]} markers, {matched[rule]} on the macro's off-grid vertices, {left} elsewhere")
    print(f"MARKERS {'PASS' if unmatched == 0 else 'FAIL'}: {sum(count.values())} markers, {unmatched} elsewhere")
    return 1 if unmatched else 0


if __name__ == "__main__":
    sys.exit(main())
