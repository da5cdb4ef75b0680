#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# ir_map.py : top drop split by layer, and its map
# -----------------------------------------------------------------------------

import argparse
import re
import struct
import sys
import zlib

import numpy
import pandas

from layout_files import Design, read_lef

SLICE_MASTER = "hga_slice"
SCALE_PCT = 1.5
PIXELS_PER_UM = 1.6


# =============================================================================
# Sign-off's IR folder
# =============================================================================

def read_solution(folder, net):
    with open(f"{folder}/{net}.tcl") as handle:
        script = handle.read()
    volts = float(re.search(r'set ::so::volts "([0-9.]+)"', script).group(1))
    ohms = dict(zip(*[iter(re.findall(r'"([^"]+)"', re.search(r"set ::so::ohms \[list ([^\]]+)\]",
                                                                 script).group(1)))] * 2))
    ohms = {layer: float(value) for layer, value in ohms.items()}

    voltages = pandas.read_csv(f"{folder}/{net}.voltage.csv")
    voltages.columns = ["instance", "terminal", "layer", "x", "y", "voltage"]
    supply = volts if (voltages.voltage > volts / 2).any() else 0.0
    voltages["drop"] = (voltages.voltage - supply).abs()

    currents = pandas.read_csv(f"{folder}/{net}.current.csv")
    currents.columns = ["layer0", "x0", "y0", "layer1", "x1", "y1", "current"]
    return volts, ohms, voltages, currents


# =============================================================================
# Drop by layer at the worst slice
# =============================================================================

# Sign-off loads a slice at the middle of each of its M6 pins, and every M7
# node is a source. The worst slice's drop is then the M6 run from the
# middle of a pin to a crossing plus that crossing's V6 cuts, taken along
# the branch that carries most of the pin's current.
def split_slice_drop(voltages, currents, slice_boxes, ohms, pin_width, cuts):
    slices = voltages[voltages.instance.isin(slice_boxes)]
    worst = slices.loc[slices["drop"].idxmax()]
    _, bottom, _, top = slice_boxes[worst.instance]
    near = lambda column, value: (column - value).abs() < 0.002

    m6 = currents[(currents.layer0 == "M6") & (currents.layer0 == currents.layer1)
                  & (currents.y0 > bottom) & (currents.y0 < top)]
    v6 = currents[(currents.layer0 == "M6") & (currents.layer1 == "M7")
                  & (currents.y0 > bottom) & (currents.y0 < top)]
    # The solver may merge the middle of a pin into a crossing within a
    # strap's width of it
    centre = worst.x
    branches = pandas.concat([m6[near(m6.x0, centre) | near(m6.x1, centre)], v6[near(v6.x0, centre)]])
    if branches.empty:
        crossings = v6[(v6.x0 - worst.x).abs() < 1.0]
        if crossings.empty:
            sys.exit(f"no branch leaves the middle of {worst.instance} at x = {worst.x}")
        centre = crossings.loc[crossings.current.idxmax()].x0
        branches = pandas.concat([m6[near(m6.x0, centre) | near(m6.x1, centre)], v6[near(v6.x0, centre)]])
    branch = branches.loc[branches.current.idxmax()]
    if branch.layer1 == "M7":
        return worst, branch.y0, 0.0, 0.0, branch.current * ohms["V6"] / cuts

    crossing_x = branch.x1 if abs(branch.x0 - centre) < 0.002 else branch.x0
    run_length = abs(branch.x1 - branch.x0)
    m6_drop = branch.current * ohms["M6"] * run_length / pin_width
    via = v6[near(v6.x0, crossing_x) & near(v6.y0, branch.y0)]
    return worst, branch.y0, run_length, m6_drop, via.current.sum() * ohms["V6"] / cuts


# =============================================================================
# Map
# =============================================================================

def colour(fraction):
    stops = numpy.array([[48, 18, 59], [40, 120, 230], [30, 200, 160], [240, 220, 40], [215, 40, 20]],
                        dtype=float)
    position = numpy.clip(fraction, 0.0, 1.0) * (len(stops) - 1)
    low = numpy.floor(position).astype(int).clip(0, len(stops) - 2)
    weight = (position - low)[..., None]
    return (stops[low] * (1 - weight) + stops[low + 1] * weight).astype(numpy.uint8)


def draw_panel(voltages, slice_boxes, die, volts):
    width = int(die[0] * PIXELS_PER_UM) + 1
    height = int(die[1] * PIXELS_PER_UM) + 1
    worst = numpy.full((height, width), -1.0)

    for name, (x0, y0, x1, y1) in slice_boxes.items():
        found = voltages[voltages.instance == name]
        if found.empty:
            continue
        rows = slice(int(y0 * PIXELS_PER_UM), int(y1 * PIXELS_PER_UM))
        columns = slice(int(x0 * PIXELS_PER_UM), int(x1 * PIXELS_PER_UM))
        worst[rows, columns] = found["drop"].iloc[0]

    cells = voltages[~voltages.instance.isin(slice_boxes)]
    column = (cells.x * PIXELS_PER_UM).astype(int).clip(0, width - 1)
    row = (cells.y * PIXELS_PER_UM).astype(int).clip(0, height - 1)
    numpy.maximum.at(worst, (row.to_numpy(), column.to_numpy()), cells["drop"].to_numpy())

    # Cells a pixel wider each way, so that single hot cells show
    padded = numpy.pad(worst, 1, constant_values=-1.0)
    spread = numpy.max([padded[1 + dy:1 + dy + height, 1 + dx:1 + dx + width]
                        for dy in (-1, 0, 1) for dx in (-1, 0, 1)], axis=0)
    worst = numpy.where(worst >= 0, worst, spread)

    image = colour(worst / volts * 100 / SCALE_PCT)
    image[worst < 0] = 255
    return image[::-1]


# Scale from 0 to SCALE_PCT, with a tick every 0.25%
def colour_bar(width):
    bar = numpy.repeat(colour(numpy.linspace(0.0, 1.0, width))[None, :, :], 12, axis=0)
    ticks = int(round(SCALE_PCT / 0.25))
    for tick in range(ticks + 1):
        column = min(width - 1, int(tick * (width - 1) / ticks))
        bar[:6, max(0, column - 1):column + 1] = 0
    return bar


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


# =============================================================================
# Main
# =============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ir", action="append", required=True, help="sign-off IR folder, one panel each")
    parser.add_argument("--def", dest="def_file", action="append", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--net", default="VDD")
    parser.add_argument("--pin-width", type=float, default=0.288)
    parser.add_argument("--cuts", type=int, action="append", required=True)
    parser.add_argument("--png")
    args = parser.parse_args()
    if not len(args.ir) == len(args.def_file) == len(args.cuts):
        sys.exit("give one --def and one --cuts for each --ir")

    masters = read_lef(args.lef)
    panels = []
    for folder, def_file, cuts in zip(args.ir, args.def_file, args.cuts):
        design = Design(def_file)
        units = design.units
        die = (design.die[2] / units, design.die[3] / units)
        slice_boxes = {}
        for component in design.components.values():
            if component.master == SLICE_MASTER:
                box = design.box(component, masters)
                slice_boxes[component.name] = tuple(value / units for value in box)

        volts, ohms, voltages, currents = read_solution(folder, args.net)
        worst, pin_y, run, m6_drop, v6_drop = split_slice_drop(voltages, currents, slice_boxes, ohms,
                                                                   args.pin_width, cuts)
        cells = voltages[~voltages.instance.isin(slice_boxes)]
        cell = cells.loc[cells["drop"].idxmax()]
        percent = lambda value: 100 * value / volts

        print(f"{folder} {args.net}")
        print(f"  worst slice     {worst.instance:<12} {percent(worst['drop']):6.3f} %")
        print(f"    M7 straps     {0.0:6.3f} %  (sources)")
        print(f"    V6 cuts       {percent(v6_drop):6.3f} %  ({cuts} a crossing)")
        print(f"    M6 pin        {percent(m6_drop):6.3f} %  ({run:.3f} um at y = {pin_y:.3f})")
        print(f"  worst top cell  {cell.instance:<12} {percent(cell['drop']):6.3f} %  at ({cell.x:.1f}, {cell.y:.1f})")
        if args.png:
            panels.append(draw_panel(voltages, slice_boxes, die, volts))

    if args.png:
        width = max(panel.shape[1] for panel in panels)
        gap = numpy.full((8, width, 3), 255, dtype=numpy.uint8)
        stack = []
        for panel in panels:
            stack += [panel, gap]
        stack.append(colour_bar(width))
        write_png(args.png, numpy.concatenate(stack))


if __name__ == "__main__":
    main()
