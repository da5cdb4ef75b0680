#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# pin_map.py : pin map of a routed level by edge and bus
# -----------------------------------------------------------------------------

import argparse
import collections
import re
import sys

EDGE_ORDER = ["north", "east", "south", "west"]
SLICE_BUSES = {"pix_valid": 1, "pix_data": 28, "fc_valid": 1, "fc_data": 32,
               "meta_valid": 1, "meta_maxcll": 16, "meta_maxfall": 16}


# =============================================================================
# DEF pins
# =============================================================================

def read_pins(path):
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    start = text.find("\nPINS ")
    end = text.find("\nEND PINS", start)
    if start < 0 or end < 0:
        sys.exit(f"{path}: no PINS section")

    pins = []
    for statement in re.split(r"\n\s*- ", text[start:end])[1:]:
        name = statement.split()[0].replace("\\", "")
        use = re.search(r"USE (\w+)", statement).group(1)
        direction = re.search(r"DIRECTION (\w+)", statement).group(1)
        origin = re.search(r"(PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", statement)
        if origin is None:
            sys.exit(f"{path}: pin {name} is not placed")
        x, y = int(origin.group(2)), int(origin.group(3))
        shapes = [(layer, x + int(x1), y + int(y1), x + int(x2), y + int(y2)) for layer, x1, y1, x2, y2 in
                  re.findall(r"LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)]
        pins.append({"name": name, "use": use, "direction": direction, "x": x, "y": y, "shapes": shapes})
    return units, die, pins


def edge_of(pin, die):
    x1, y1, x2, y2 = die
    distances = {"west": pin["x"] - x1, "east": x2 - pin["x"], "south": pin["y"] - y1, "north": y2 - pin["y"]}
    edge = min(distances, key=distances.get)
    if distances[edge] > 1000:
        sys.exit(f"pin {pin['name']} lies {distances[edge]} units inside the die, on no edge")
    return edge


def bus_of(name):
    match = re.fullmatch(r"(\S+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


# =============================================================================
# Tables
# =============================================================================

def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def span(values, units):
    low, high = min(values) / units, max(values) / units
    return f"{low:.3f} to {high:.3f}" if high > low else f"{low:.3f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    args = parser.parse_args()

    units, die, pins = read_pins(args.def_file)
    signals = [pin for pin in pins if pin["use"] not in ("POWER", "GROUND")]
    supplies = [pin for pin in pins if pin["use"] in ("POWER", "GROUND")]

    # Signal pins by edge and bus
    buses = collections.defaultdict(list)
    for pin in signals:
        bus, _ = bus_of(pin["name"])
        buses[(edge_of(pin, die), bus)].append(pin)

    rows = []
    for (edge, bus), members in sorted(buses.items(), key=lambda item: (EDGE_ORDER.index(item[0][0]), item[0][1])):
        along = [pin["x"] for pin in members] if edge in ("north", "south") else [pin["y"] for pin in members]
        indexes = [bus_of(pin["name"])[1] for pin in members]
        name = bus if indexes[0] is None else f"{bus}[{max(indexes)}:{min(indexes)}]"
        layers = ", ".join(sorted({shape[0] for pin in members for shape in pin["shapes"]}))
        direction = "/".join(sorted({pin["direction"].lower() for pin in members}))
        axis = "x" if edge in ("north", "south") else "y"
        rows.append([edge, f"``{name}``", direction, len(members), layers, f"{axis} {span(along, units)}"])
    print(table(["Edge", "Bus", "Dir", "Pins", "Layer", "Span, µm"], rows))
    print()

    # Each slice's field of the slice-indexed buses, valid bits apart
    fields = collections.defaultdict(list)
    for pin in signals:
        bus, index = bus_of(pin["name"])
        if bus in SLICE_BUSES and index is not None:
            group = bus if bus.endswith("_valid") else bus.split("_")[0] + "_data"
            fields[(index // SLICE_BUSES[bus], group)].append(pin)
    groups = [("pix_data", "y"), ("pix_valid", "y"), ("fc_data", "y"), ("fc_valid", "y"),
              ("meta_data", "x"), ("meta_valid", "x")]
    rows = []
    for slice_index in range(8):
        row = [slice_index]
        for group, axis in groups:
            members = fields.get((slice_index, group), [])
            if not members:
                sys.exit(f"slice {slice_index} has no {group} pins")
            row.append(span([pin[axis] for pin in members], units))
        rows.append(row)
    header = ["Slice", "``pix_data``, y", "``pix_valid``, y", "``fc_data``, y", "``fc_valid``, y",
              "``meta_maxcll``, ``meta_maxfall``, x", "``meta_valid``, x"]
    print(table(header, rows))
    print()

    # Supply straps
    rows = []
    for pin in supplies:
        layers = sorted({shape[0] for shape in pin["shapes"]})
        centres = sorted((shape[1] + shape[3]) // 2 for shape in pin["shapes"])
        steps = [b - a for a, b in zip(centres, centres[1:])]
        # The straps are registered to each slice column, and the steps across
        # the channels are shorter, so the most common step is the pitch
        pitch = collections.Counter(steps).most_common(1)[0][0] if steps else 0
        gaps = [f"{a / units:.1f} to {b / units:.1f}" for a, b in zip(centres, centres[1:]) if b - a > 1.5 * pitch]
        width = pin["shapes"][0][3] - pin["shapes"][0][1]
        rows.append([f"``{pin['name']}``", ", ".join(layers), len(pin["shapes"]), f"{width / units:.3f}",
                     f"{pitch / units:.2f}", "; ".join(gaps) or "none"])
    print(table(["Supply", "Layer", "Straps", "Width, µm", "Pitch, µm", "Wider gaps, x in µm"], rows))


if __name__ == "__main__":
    main()
