#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# measure_top.py : top outline, aspect ratio and slice channels
# -----------------------------------------------------------------------------

import argparse
import sys

from check_floorplan import LEVELS, SPARE
from layout_files import Design, read_lef

SLVT_SHARE_MAX_PCT = 32.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    args = parser.parse_args()

    masters = read_lef(args.lef)
    design = Design(args.def_file)
    if design.die is None:
        sys.exit(f"{args.def_file}: no die")
    units = design.units

    slices = [design.box(component, masters) for component in design.components.values()
              if component.master == "hga_slice"]
    if len(slices) != 8:
        sys.exit(f"{args.def_file}: {len(slices)} slices placed, 8 expected")

    # Cells of the top's own
    cells = slvt = spares = spare_slvt = 0
    cell_area = 0.0
    for name, component in design.components.items():
        master = masters[component.master]
        if master.kind != "CORE":
            continue
        if SPARE.fullmatch(name):
            spares += 1
            spare_slvt += component.master.endswith("_SL")
        else:
            cells += 1
            slvt += component.master.endswith("_SL")
            cell_area += master.width * master.height

    # Channels between neighbours in a row, and between the rows
    rows = {}
    for box in slices:
        rows.setdefault(box[1], []).append(box)
    vertical = []
    for boxes in rows.values():
        boxes.sort()
        vertical += [(right[0] - left[2]) / units for left, right in zip(boxes, boxes[1:])]
    bottoms = sorted(rows)
    horizontal = [(rows[upper][0][1] - rows[lower][0][3]) / units
                  for lower, upper in zip(bottoms, bottoms[1:])]

    die_width = (design.die[2] - design.die[0]) / units
    die_height = (design.die[3] - design.die[1]) / units
    print(f"die_um               {die_width:.3f} x {die_height:.3f}")
    print(f"aspect_ratio         {die_width / die_height:.3f}")
    print(f"slice_rows           {len(rows)}")
    print(f"channels_x_um        {' '.join(f'{width:.3f}' for width in vertical)}")
    print(f"channels_y_um        {' '.join(f'{height:.3f}' for height in horizontal)}")
    print(f"widest_channel_um    {max(vertical + horizontal):.3f}")
    print(f"cells                {cells}")
    print(f"cell_area_um2        {cell_area:.1f}")
    print(f"spare_cells          {spares}")
    print(f"slvt_share_pct       {100 * slvt / max(cells, 1):.1f}")
    print(f"slvt_with_spares_pct {100 * (slvt + spare_slvt) / max(cells + spares, 1):.1f}")

    # Targets
    misses = []
    low, high = LEVELS["hga_top"]["aspect_ratio"]
    if not low <= die_width / die_height <= high:
        misses.append(f"aspect ratio {die_width / die_height:.3f} outside {low}..{high}")
    widest = LEVELS["hga_top"]["max_channel_um"]
    if max(vertical + horizontal) > widest:
        misses.append(f"channel of {max(vertical + horizontal):.3f} um wider than {widest} um")
    for label, share in (("spares aside", 100 * slvt / max(cells, 1)),
                         ("with spares", 100 * (slvt + spare_slvt) / max(cells + spares, 1))):
        if share > SLVT_SHARE_MAX_PCT:
            misses.append(f"SLVT share {share:.1f}% ({label}) over {SLVT_SHARE_MAX_PCT}%")
    for miss in misses:
        print(f"MISS {miss}")
    print(f"MEASURE {'FAIL' if misses else 'PASS'} hga_top")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
