#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# eco_picture.py : picture of an ECO's rewired nets and spares
# -----------------------------------------------------------------------------

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

LAYER_COLORS = {"M2": 0x2060ff, "M3": 0x20b020, "M4": 0xe08000, "M5": 0xd02020, "M6": 0x8020c0}
SPARE = re.compile(r"spare_(\d+)_(\d+|low\d+)")


# =============================================================================
# DEF
# =============================================================================

def read_def(path, nets):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    # Placed macros and spares
    macros, spares = [], []
    components = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
    for match in re.finditer(r"- (\S+) (\S+) .*?(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", components):
        name, master, x, y = match.group(1), match.group(2), int(match.group(3)), int(match.group(4))
        if master.startswith("fakeregfile"):
            macros.append((x, y, match.group(5)))
        elif SPARE.fullmatch(name):
            spares.append((name, x, y))

    # Wire segments of the named nets
    segments = []
    body = text[text.index("\nNETS "):text.index("\nEND NETS")]
    for statement in body.split(";"):
        match = re.match(r"\s*- (\S+)", statement)
        if not match or match.group(1) not in nets:
            continue
        for route in re.finditer(r"(?:ROUTED|NEW) (M\d)((?: \( [-\d*]+ [-\d*]+(?: [-\d]+)? \))+)(?! RECT)", statement):
            layer = route.group(1)
            points = re.findall(r"\( ([-\d*]+) ([-\d*]+)", route.group(2))
            previous = None
            for x, y in points:
                x = previous[0] if x == "*" else int(x)
                y = previous[1] if y == "*" else int(y)
                if previous is not None:
                    segments.append((layer, previous, (x, y)))
                previous = (x, y)
    return units, die, macros, spares, segments


# =============================================================================
# Picture
# =============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--report", required=True, help="the ECO stage's record of spares and nets")
    parser.add_argument("--output", required=True)
    parser.add_argument("--width", type=int, default=900)
    args = parser.parse_args()

    # Spares used and nets changed, from the stage's record
    record = open(args.report).read()
    used = set(re.findall(r"^  (spare_\S+) ", record, re.M))
    nets = set(re.findall(r"^  (\S+)$", record.split("nets whose pins changed")[1], re.M))
    if not used or not nets:
        sys.exit(f"{args.report}: no spares or nets listed")

    units, die, macros, spares, segments = read_def(args.def_file, nets)
    if not segments:
        sys.exit(f"{args.def_file}: no wires on the changed nets")

    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("eco")
    outline = layout.layer(1, 0)
    sram = layout.layer(2, 0)
    spare = layout.layer(3, 0)
    taken = layout.layer(4, 0)
    wires = {name: layout.layer(10 + index, 0) for index, name in enumerate(LAYER_COLORS)}

    corners = [db.Point(die[0], die[1]), db.Point(die[2], die[1]), db.Point(die[2], die[3]),
               db.Point(die[0], die[3]), db.Point(die[0], die[1])]
    top.shapes(outline).insert(db.Path(corners, round(0.3 * units)))
    for x, y, orient in macros:
        width, height = round(8.36 * units), round(33.6 * units)
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        top.shapes(sram).insert(db.Box(x, y, x + width, y + height))
    for name, x, y in spares:
        size = round((1.2 if name in used else 0.6) * units)
        top.shapes(taken if name in used else spare).insert(db.Box(x, y, x + size, y + size))
    for layer, start, end in segments:
        top.shapes(wires[layer]).insert(db.Path([db.Point(*start), db.Point(*end)], round(0.25 * units)))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    styles = [(outline, 0x000000, 0), (sram, 0xd8d8d8, 0), (spare, 0x808080, 0), (taken, 0x000000, 0)]
    styles += [(wires[name], color, 0) for name, color in LAYER_COLORS.items()]
    for layer, color, _ in styles:
        properties = lay.LayerPropertiesNode()
        properties.source_layer_index = layer
        properties.fill_color = color
        properties.frame_color = color
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    height = round(args.width * (die[3] - die[1]) / (die[2] - die[0]))
    view.save_image(args.output, args.width, height)
    print(f"{args.output}: {len(used)} spares used, {len(nets)} nets, {len(segments)} wire segments")


if __name__ == "__main__":
    main()
