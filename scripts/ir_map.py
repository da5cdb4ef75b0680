#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# ir_map.py : IR drop maps and worst points of slice and top
# -----------------------------------------------------------------------------

import argparse
import os
import re
import struct
import sys
import zlib

import klayout.lay as lay
import numpy
import pandas

from layout_files import Design, read_lef

SLICE_MASTER = "hga_slice"
SCALE_PCT = 1.5
PIXELS_PER_UM = 1.6
RAIL_PITCH_UM = 0.54
WORST_PLACES = 5


# =============================================================================
# Sign-off's IR folder
# =============================================================================

def read_solution(folder, net):
    for name in (f"{net}.tcl", f"{net}.voltage.csv", f"{net}.current.csv"):
        if not os.path.exists(f"{folder}/{name}"):
            sys.exit(f"no {name} in {folder}: the IR check of that run did not solve {net}")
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
    voltages["instance"] = voltages.instance.str.replace("\\", "", regex=False)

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
# Worst cells and their rails
# =============================================================================

# A cell's terminal sits on its M1 rail, which reaches the straps only where
# a via stack leaves M2. The drop of a cell is split into the rail's share,
# from the stack to the cell, and the stack's own, read at the cell nearest
# to it on the same rail. A rail ends where its M1 and M2 runs stop, at a
# macro's halo or the core's edge.
def rail_piece(currents, y, x):
    runs = currents[currents.layer0.isin(["M1", "M2"]) & (currents.layer1 == currents.layer0)
                    & ((currents.y0 - y).abs() < 0.002)]
    spans = sorted(zip(runs[["x0", "x1"]].min(axis=1), runs[["x0", "x1"]].max(axis=1)))
    if not spans:
        return x, x

    # A cell past the last node of its rail hangs on that node
    nodes = numpy.array(spans).ravel()
    left = right = nodes[numpy.abs(nodes - x).argmin()]
    for start, end in spans:
        if start <= right + 0.002 and end > right:
            right = end
    for start, end in reversed(spans):
        if end >= left - 0.002 and start < left:
            left = start
    return left, right


def worst_places(voltages, currents, masters, watts, count):
    stacks = currents[(currents.layer0 == "M2") & (currents.layer1 == "M3")]
    cells = voltages.sort_values("drop", ascending=False)
    places = []
    for _, cell in cells.iterrows():
        if any(abs(cell.x - other.x) < 5.0 and abs(cell.y - other.y) < 2.0 for other, *_ in places):
            continue
        left, right = rail_piece(currents, cell.y, cell.x)
        rail = stacks[((stacks.y0 - cell.y).abs() < 0.002) & stacks.x0.between(left - 0.002, right + 0.002)]
        west = rail[rail.x0 <= cell.x].x0.max() if (rail.x0 <= cell.x).any() else None
        east = rail[rail.x0 > cell.x].x0.min() if (rail.x0 > cell.x).any() else None
        feeds = [x for x in (west, east) if x is not None]
        if not feeds:
            sys.exit(f"no via stack feeds the rail of {cell.instance} at y = {cell.y}")
        nearest = min(feeds, key=lambda x: abs(x - cell.x))
        on_rail = voltages[(voltages.y - cell.y).abs() < 0.002]
        at_stack = on_rail.loc[(on_rail.x - nearest).abs().idxmin()]["drop"]
        # Loads between the stacks on either side draw through the same run
        span = on_rail[on_rail.x.between(west if west is not None else left - 0.5,
                                         east if east is not None else right + 0.5)]
        loads = span.instance.map(watts).fillna(0.0)
        largest = span.loc[loads.idxmax()] if watts and not loads.empty and loads.max() > 0 else None
        load = (largest.instance, masters.get(largest.instance, "?"), largest.x, loads.max(), loads.sum()) \
            if largest is not None else None
        places.append((cell, (west, east, left, right), at_stack, load))
        if len(places) == count:
            break
    return [(cell, masters.get(cell.instance, "?"), feeds, at_stack, load)
            for cell, feeds, at_stack, load in places]


# Instance power of the same sign-off run, where its power folder stands
# beside the IR folder
def read_power(folder):
    path = os.path.join(os.path.dirname(os.path.abspath(folder)), "power", "instances.tsv")
    if not os.path.exists(path):
        return {}
    power = pandas.read_csv(path, sep="\t")
    return dict(zip(power.instance.str.replace("\\", "", regex=False), power.total_w))


def print_places(places, volts):
    percent = lambda value: 100 * value / volts
    for cell, master, (west, east, left, right), at_stack, load in places:
        sides = []
        for name, feed, end in (("west", west, left), ("east", east, right)):
            if feed is None:
                sides.append(f"none {name}, rail ends {abs(cell.x - end):.1f} um {name}")
            else:
                sides.append(f"{abs(cell.x - feed):.1f} um {name}")
        print(f"  {cell.instance:<40} {master:<22} {percent(cell['drop']):6.3f} %  at ({cell.x:.1f}, {cell.y:.2f})")
        print(f"    rail          {percent(cell['drop'] - at_stack):6.3f} %  (stacks {', '.join(sides)})")
        print(f"    stack and up  {percent(at_stack):6.3f} %")
        if load is not None:
            name, kind, x, power, total = load
            print(f"    loads         {total * 1e6:.1f} uW between its stacks, the largest {name} ({kind}) "
                  f"{power * 1e6:.1f} uW at x = {x:.1f}")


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


# Blocks (the top's slices, the slice's SRAMs) are filled with the drop at
# their own node, and every other cell is a point. Points are gathered in
# bins no finer than the pitch of one net's rails, so that the map has no
# gaps between rails, and the bins are then scaled to pixels.
def draw_panel(voltages, block_boxes, die, volts, scale):
    bin_um = max(1.0 / scale, RAIL_PITCH_UM)
    columns = int(die[0] / bin_um) + 1
    rows = int(die[1] / bin_um) + 1
    worst = numpy.full((rows, columns), -1.0)

    for name, (x0, y0, x1, y1) in block_boxes.items():
        found = voltages[voltages.instance == name]
        if found.empty:
            continue
        worst[int(y0 / bin_um):int(y1 / bin_um), int(x0 / bin_um):int(x1 / bin_um)] = found["drop"].max()

    cells = voltages[~voltages.instance.isin(block_boxes)]
    column = (cells.x / bin_um).astype(int).clip(0, columns - 1)
    row = (cells.y / bin_um).astype(int).clip(0, rows - 1)
    numpy.maximum.at(worst, (row.to_numpy(), column.to_numpy()), cells["drop"].to_numpy())

    # Cells a bin wider each way, so that single hot cells show
    padded = numpy.pad(worst, 1, constant_values=-1.0)
    spread = numpy.max([padded[1 + dy:1 + dy + rows, 1 + dx:1 + dx + columns]
                        for dy in (-1, 0, 1) for dx in (-1, 0, 1)], axis=0)
    worst = numpy.where(worst >= 0, worst, spread)

    pixel_rows = (numpy.arange(int(die[1] * scale) + 1) / scale / bin_um).astype(int).clip(0, rows - 1)
    pixel_columns = (numpy.arange(int(die[0] * scale) + 1) / scale / bin_um).astype(int).clip(0, columns - 1)
    worst = worst[pixel_rows][:, pixel_columns]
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


# =============================================================================
# PNG
# =============================================================================

# Each block of factor x factor pixels becomes its mean, so that thin lines
# of the layout stay visible
def shrink(image, factor):
    if factor <= 1:
        return image
    height = image.shape[0] // factor * factor
    width = image.shape[1] // factor * factor
    blocks = image[:height, :width].reshape(height // factor, factor, width // factor, factor, 3)
    return blocks.mean(axis=(1, 3)).round().astype(numpy.uint8)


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


# The layout picture as an array of RGB bytes
def read_png(path):
    try:
        buffer = lay.PixelBuffer.read_png(path)
    except RuntimeError as error:
        sys.exit(f"cannot read {path}: {error}")
    width, height = buffer.width(), buffer.height()
    pixels = numpy.array([[buffer.pixel(x, y) for x in range(width)] for y in range(height)], dtype=numpy.uint32)
    return numpy.stack([(pixels >> shift) & 0xFF for shift in (16, 8, 0)], axis=-1).astype(numpy.uint8)


# =============================================================================
# Main
# =============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ir", action="append", required=True, help="sign-off IR folder, one panel each")
    parser.add_argument("--def", dest="def_file", action="append", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--net", action="append", help="supply net, one panel each (default VDD)")
    parser.add_argument("--pin-width", type=float, default=0.288)
    parser.add_argument("--cuts", type=int, action="append", help="V6 cuts a crossing, for a top")
    parser.add_argument("--image", help="layout picture, set left of the maps")
    parser.add_argument("--shrink", type=int, default=1, help="whole factor by which the picture is reduced")
    parser.add_argument("--png")
    args = parser.parse_args()
    if len(args.ir) != len(args.def_file):
        sys.exit("give one --def for each --ir")

    masters = read_lef(args.lef)
    layout = read_png(args.image) if args.image else None
    panels = []
    for index, (folder, def_file) in enumerate(zip(args.ir, args.def_file)):
        design = Design(def_file)
        units = design.units
        die = (design.die[2] / units, design.die[3] / units)
        block_boxes, slice_boxes = {}, {}
        for component in design.components.values():
            master = masters.get(component.master)
            if master is not None and master.kind.startswith("BLOCK"):
                name = component.name.replace("\\", "")
                block_boxes[name] = tuple(value / units for value in design.box(component, masters))
                if component.master == SLICE_MASTER:
                    slice_boxes[name] = block_boxes[name]
        if slice_boxes and (not args.cuts or len(args.cuts) != len(args.ir)):
            sys.exit("give one --cuts for each --ir of a top")

        for net in args.net or ["VDD"]:
            volts, ohms, voltages, currents = read_solution(folder, net)
            percent = lambda value: 100 * value / volts
            print(f"{folder} {net}")

            if slice_boxes:
                cuts = args.cuts[index]
                worst, pin_y, run, m6_drop, v6_drop = split_slice_drop(voltages, currents, slice_boxes, ohms,
                                                                           args.pin_width, cuts)
                cells = voltages[~voltages.instance.isin(slice_boxes)]
                cell = cells.loc[cells["drop"].idxmax()]
                print(f"  worst slice     {worst.instance:<12} {percent(worst['drop']):6.3f} %")
                print(f"    M7 straps     {0.0:6.3f} %  (sources)")
                print(f"    V6 cuts       {percent(v6_drop):6.3f} %  ({cuts} a crossing)")
                print(f"    M6 pin        {percent(m6_drop):6.3f} %  ({run:.3f} um at y = {pin_y:.3f})")
                print(f"  worst top cell  {cell.instance:<12} {percent(cell['drop']):6.3f} %  "
                      f"at ({cell.x:.1f}, {cell.y:.1f})")
            else:
                by_instance = {component.name.replace("\\", ""): component.master
                               for component in design.components.values()}
                print(f"  worst places, {percent(voltages['drop'].max()):.3f} % at most")
                print_places(worst_places(voltages, currents, by_instance, read_power(folder), WORST_PLACES),
                             volts)

            if args.png:
                scale = (layout.shape[0] - 1) / die[1] if layout is not None else PIXELS_PER_UM
                panels.append(draw_panel(voltages, block_boxes, die, volts, scale))

    if not args.png:
        return

    # Beside a layout picture the maps stand in a row, with the scale under
    # them; alone they stand in a column above it
    white = lambda height, width: numpy.full((height, width, 3), 255, dtype=numpy.uint8)
    if layout is None:
        width = max(panel.shape[1] for panel in panels)
        stack = []
        for panel in panels:
            stack += [numpy.pad(panel, ((0, 0), (0, width - panel.shape[1]), (0, 0)), constant_values=255),
                      white(8, width)]
        stack.append(colour_bar(width))
        write_png(args.png, numpy.concatenate(stack))
        return

    height = max(panel.shape[0] for panel in panels + [layout])
    row = [layout]
    for panel in panels:
        row += [white(layout.shape[0], 16), panel]
    row = [numpy.pad(part, ((0, height - part.shape[0]), (0, 0), (0, 0)), constant_values=255) for part in row]
    maps_width = sum(part.shape[1] for part in row[1:]) - 16
    bar = numpy.concatenate([white(12, layout.shape[1] + 16), colour_bar(maps_width)], axis=1)
    write_png(args.png, shrink(numpy.concatenate([numpy.concatenate(row, axis=1), white(8, bar.shape[1]), bar]),
                               args.shrink))


if __name__ == "__main__":
    main()
