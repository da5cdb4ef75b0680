#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# spare_reach.py : distance from the placement rows to spare clusters
# -----------------------------------------------------------------------------

import argparse
import collections
import math
import re
import sys

from layout_files import Design, read_lef

SPARE = re.compile(r"spare_(\d+)_(\d+|low\d+)")
STEP_UM = 1.08


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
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
    spread = max(math.dist(cell, centres[index]) for index, cells in members.items() for cell in cells)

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
            distance = min(math.dist((x, y), centre) for centre in centres.values())
            samples += 1
            if distance > worst:
                worst, worst_point = distance, (x, y)
            x += STEP_UM

    # Logic cells: every placed standard cell but spares, taps and fill
    farthest_cell = 0.0
    farthest_name = None
    for name, component in design.components.items():
        master = masters[component.master]
        if SPARE.fullmatch(name) or master.kind != "CORE" or component.master.startswith("TAPCELL"):
            continue
        x1, y1, x2, y2 = design.box(component, masters)
        point = ((x1 + x2) / 2 / units, (y1 + y2) / 2 / units)
        distance = min(math.dist(point, centre) for centre in centres.values())
        if distance > farthest_cell:
            farthest_cell, farthest_name = distance, name

    print(f"spare reach, {args.def_file}")
    print(f"clusters             {len(centres)}")
    print(f"spare_cells          {sum(len(cells) for cells in members.values())}")
    print(f"cluster_radius_um    {spread:.1f}")
    print(f"row_points           {samples}")
    print(f"farthest_row_um      {worst:.1f} at ({worst_point[0]:.1f}, {worst_point[1]:.1f})")
    print(f"farthest_cell_um     {farthest_cell:.1f} ({farthest_name})")


if __name__ == "__main__":
    main()
