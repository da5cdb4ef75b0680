#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# measure_slice.py : slice outline, utilization and SLVT share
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
    if design.die is None or not design.rows:
        sys.exit(f"{args.def_file}: no die or no rows")
    units = design.units

    # Cells by kind
    cells = slvt = spares = spare_slvt = 0
    cell_area = macro_area = spare_area = 0.0
    for name, component in design.components.items():
        master = masters[component.master]
        area = master.width * master.height
        if master.kind.startswith("BLOCK"):
            macro_area += area
        elif SPARE.fullmatch(name):
            spares += 1
            spare_area += area
            spare_slvt += component.master.endswith("_SL")
        elif master.kind != "CORE SPACER":
            cell_area += area
            if master.kind == "CORE":
                cells += 1
                slvt += component.master.endswith("_SL")
    if cells == 0:
        sys.exit(f"{args.def_file}: no standard cells")

    x1, y1, x2, y2 = design.core(masters)
    core_width = (x2 - x1) / units
    core_height = (y2 - y1) / units
    die_width = (design.die[2] - design.die[0]) / units
    die_height = (design.die[3] - design.die[1]) / units
    utilization = (cell_area + macro_area) / (core_width * core_height)
    with_spares = (cell_area + spare_area + macro_area) / (core_width * core_height)

    print(f"die_um               {die_width:.3f} x {die_height:.3f}")
    print(f"core_um              {core_width:.3f} x {core_height:.3f}")
    print(f"outline_aspect       {die_height / die_width:.3f}")
    print(f"cells                {cells}")
    print(f"cell_area_um2        {cell_area:.1f}")
    print(f"macro_area_um2       {macro_area:.1f}")
    print(f"spare_cells          {spares}")
    print(f"spare_area_um2       {spare_area:.1f}")
    print(f"utilization_pct      {100 * utilization:.1f}")
    print(f"with_spares_pct      {100 * with_spares:.1f}")
    print(f"slvt_cells           {slvt}")
    print(f"slvt_share_pct       {100 * slvt / cells:.1f}")
    print(f"slvt_with_spares_pct {100 * (slvt + spare_slvt) / (cells + spares):.1f}")

    # Targets
    misses = []
    high = LEVELS["hga_slice"]["utilization"]
    if 100 * utilization > high:
        misses.append(f"utilization {100 * utilization:.1f}% over {high}%")
    for label, share in (("spares aside", 100 * slvt / cells),
                         ("with spares", 100 * (slvt + spare_slvt) / (cells + spares))):
        if share > SLVT_SHARE_MAX_PCT:
            misses.append(f"SLVT share {share:.1f}% ({label}) over {SLVT_SHARE_MAX_PCT}%")
    for miss in misses:
        print(f"MISS {miss}")
    print(f"MEASURE {'FAIL' if misses else 'PASS'} hga_slice")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
