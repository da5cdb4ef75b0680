#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# spare_reach.py : distance from the placement rows to spare clusters
# -----------------------------------------------------------------------------

import argparse
import collections
import re
import sys

from layout_files import Design, read_lef

SPARE = re.compile(r"spare_(\d+)_(\d+|low\d+)")
STEP_UM = 1.08
STRIPS = ("north", "south", "west", "east", "channels")


# Distances run along x and y, as the wires of a fix do
def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def nearest(point, centres):
    return min(distance(point, centre) for centre in centres)


# Strip of a point outside the box of the partitions, or the channels inside
# it. A corner belongs to the west or east strip, which run the full height.
def strip(point, box):
    x, y = point
    if x < box[0]:
        return "west"
    if x > box[2]:
        return "east"
    if y < box[1]:
        return "south"
    if y > box[3]:
        return "north"
    return "channels"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--partition", help="master whose instances divide the top into strips and channels")
    parser.add_argument("--reach", type=float, help="fail when a logic cell is farther than this (um)")
    args = parser.parse_args()

    masters = read_lef(args.lef)
    design = Design(args.def_file)
    units = design.units

    # Cluster centres
    members = collections.defaultdict(list)
    for name, component in design.components.items():
        match = SPARE.fullmatch(name)
        if match:
            x1, y1, x2, y2 = design.box(component, masters)
            members[int(match.group(1))].append(((x1 + x2) / 2 / units, (y1 + y2) / 2 / units))
    if not members:
        sys.exit(f"{args.def_file}: no spare cells")
    centres = {index: (sum(x for x, _ in cells) / len(cells), sum(y for _, y in cells) / len(cells))
               for index, cells in members.items()}
    spread = max(distance(cell, centres[index]) for index, cells in members.items() for cell in cells)
    points = list(centres.values())

    # Box of the partitions
    box = None
    if args.partition:
        boxes = [design.box(component, masters) for component in design.components.values()
                 if component.master == args.partition]
        if not boxes:
            sys.exit(f"{args.def_file}: no instance of {args.partition}")
        box = tuple(value / units for value in (min(b[0] for b in boxes), min(b[1] for b in boxes),
                                                 max(b[2] for b in boxes), max(b[3] for b in boxes)))

    # Points on every placement row, one each 1.08 um
    rows = design.rows
    if not rows:
        sys.exit(f"{args.def_file}: no rows")
    worst = 0.0
    worst_point = None
    samples = 0
    row_height = design.row_height()
    for row in rows:
        y = (row["y"] + row_height / 2) / units
        x = row["x"] / units
        end = (row["x"] + row["count"] * row["step"]) / units
        while x <= end:
            reach = nearest((x, y), points)
            samples += 1
            if reach > worst:
                worst, worst_point = reach, (x, y)
            x += STEP_UM

    # Logic cells: every placed standard cell but spares, taps and fill
    farthest_cell = 0.0
    farthest_name = None
    cells = collections.Counter()
    beyond = collections.Counter()
    for name, component in design.components.items():
        master = masters[component.master]
        if SPARE.fullmatch(name) or master.kind != "CORE" or component.master.startswith("TAPCELL"):
            continue
        x1, y1, x2, y2 = design.box(component, masters)
        point = ((x1 + x2) / 2 / units, (y1 + y2) / 2 / units)
        reach = nearest(point, points)
        where = strip(point, box) if box else "core"
        cells[where] += 1
        if args.reach is not None and reach > args.reach:
            beyond[where] += 1
        if reach > farthest_cell:
            farthest_cell, farthest_name = reach, name

    print(f"spare reach, {args.def_file}")
    print(f"clusters             {len(centres)}")
    print(f"spare_cells          {sum(len(cells) for cells in members.values())}")
    print(f"cluster_radius_um    {spread:.1f}")
    print(f"row_points           {samples}")
    print(f"farthest_row_um      {worst:.1f} at ({worst_point[0]:.1f}, {worst_point[1]:.1f})")
    print(f"farthest_cell_um     {farthest_cell:.1f} ({farthest_name})")
    if args.reach is None:
        return

    print(f"reach_um             {args.reach:.1f}")
    print(f"{'region':<12} {'cells':>7} {'beyond':>7}")
    for where in (STRIPS if box else ("core",)):
        print(f"{where:<12} {cells[where]:>7} {beyond[where]:>7}")
    if beyond:
        sys.exit(f"{sum(beyond.values())} logic cells beyond the reach of {args.reach:.1f} um")


if __name__ == "__main__":
    main()
