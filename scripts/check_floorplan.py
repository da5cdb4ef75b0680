#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_floorplan.py : placed design against floorplan and scan targets
# -----------------------------------------------------------------------------

import argparse
import re
import sys

from layout_files import Design, pin_side, read_lef

# =============================================================================
# Targets
# =============================================================================

LEVELS = {
    "hga_slice": {
        "utilization": 55.0,                # ceiling of cells and SRAMs over the core
        "outline_aspect": (0.95, 1.05),     # near square
        "max_layer": "M6",
        "supply_layer": "M6",
        "chains": {"clk": [0, 1, 2, 3]},
        "sync_first_stage": None,
        "pin_edges": [("clk", "south")],
        "default_edge": "north",
    },
    "hga_top": {
        "aspect_ratio": (1.8, 2.2),         # about 2:1, width over height
        "max_channel_um": 12.0,
        "m7_band_um": 21.6,                 # kept free for the readout stream's move
        "max_layer": "M7",
        "supply_layer": "M7",
        "chains": {"clk": [32, 33, 34], "reg_clk": [35]},
        "pass_through": 8,
        "sync_first_stage": r"sync[^.]*\.meta\$",
        "pin_edges": [("pix_", "west"), ("fc_", "east"), ("scan_", "south"), ("ro_", "north"),
                      ("meta_", "north"), ("cfg_", "north"), ("clk", "north"), ("rst_n", "north"),
                      ("reg_clk", "north"), ("reg_rst_n", "north")],
        "default_edge": None,
    },
}

SHORT_ROW_UM = 14.0

# Spare cells for metal-only fixes, named by the place stage. The outline
# was set from the utilization without them.
SPARE = re.compile(r"spare_\d+_(\d+|low\d+)")
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


class Check:
    def __init__(self):
        self.failures = []

    def expect(self, condition, message):
        if not condition:
            self.failures.append(message)
        return condition


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


# =============================================================================
# Utilization and outline
# =============================================================================

def check_outline(check, level, design, masters, core):
    units = design.units
    die_width = (design.die[2] - design.die[0]) / units
    die_height = (design.die[3] - design.die[1]) / units

    if "utilization" in level:
        area = spare_area = 0.0
        for name, component in design.components.items():
            master = masters[component.master]
            if master.kind == "CORE SPACER":
                continue
            if SPARE.fullmatch(name):
                spare_area += master.width * master.height
            else:
                area += master.width * master.height
        core_area = (core[2] - core[0]) * (core[3] - core[1]) / units ** 2
        utilization = 100 * area / core_area
        print(f"utilization {utilization:.1f}% without spare cells, "
              f"{100 * (area + spare_area) / core_area:.1f}% with them")
        # The outline was set from 53% at RTL freeze and is locked. The
        # cell count may fall below that later (the clock gates of release
        # 1.2 took out the enable multiplexers), so only the ceiling holds.
        high = level["utilization"]
        check.expect(utilization <= high,
                     f"utilization {utilization:.1f}% over {high}%")

    if "outline_aspect" in level:
        low, high = level["outline_aspect"]
        check.expect(low <= die_height / die_width <= high,
                     f"outline {die_width:.2f} x {die_height:.2f} um is not near square")

    if "aspect_ratio" in level:
        low, high = level["aspect_ratio"]
        check.expect(low <= die_width / die_height <= high,
                     f"aspect ratio {die_width / die_height:.2f} outside {low}..{high}")


# =============================================================================
# Keep-outs
# =============================================================================

def check_keepouts(check, design, masters, macros):
    units = design.units
    for component in macros:
        box = design.box(component, masters)
        if not check.expect(component.halo is not None and min(component.halo) > 0,
                            f"macro {component.name} has no halo"):
            continue
        left, bottom, right, top = component.halo
        kept = (box[0] - left, box[1] - bottom, box[2] + right, box[3] + top)
        for row in design.rows:
            row_box = (row["x"], row["y"], row["x"] + row["count"] * row["step"], row["y"] + design.row_height())
            if overlaps(row_box, kept):
                check.failures.append(f"a row at y {row['y'] / units:.3f} enters the halo of {component.name}")
                break

    for row in design.rows:
        length = row["count"] * row["step"] / units
        check.expect(length >= SHORT_ROW_UM,
                     f"row at ({row['x'] / units:.3f}, {row['y'] / units:.3f}) is {length:.2f} um long, "
                     f"too short for a tap")

    # A narrow slot between two macros side by side is blocked
    boxes = [(component.name, design.box(component, masters)) for component in macros]
    for name, box in boxes:
        for other, other_box in boxes:
            gap = other_box[0] - box[2]
            if 0 < gap < SHORT_ROW_UM * units and box[1] < other_box[3] and other_box[1] < box[3]:
                slot = (box[2], max(box[1], other_box[1]), other_box[0], min(box[3], other_box[3]))
                row_boxes = [(row["x"], row["y"], row["x"] + row["count"] * row["step"],
                              row["y"] + design.row_height()) for row in design.rows]
                check.expect(not any(overlaps(slot, row) for row in row_boxes),
                             f"the slot between {name} and {other} holds rows")
                check.expect(any(overlaps(slot, blockage) for blockage in design.blockages),
                             f"the slot between {name} and {other} has no placement blockage")


# =============================================================================
# SRAM places and orientation
# =============================================================================

def check_srams(check, design, masters, core):
    srams = [component for component in design.components.values()
             if component.master == "fakeregfile_128x64"]
    if not check.expect(len(srams) == 8, f"{len(srams)} SRAMs placed, 8 expected"):
        return
    middle = (core[0] + core[2]) / 2
    places = {"west": [], "east": [], "south": []}
    for component in srams:
        box = design.box(component, masters)
        side = pin_side(component, masters[component.master])
        check.expect(component.status == "FIXED", f"SRAM {component.name} is not fixed")
        if box[0] == core[0]:
            places["west"].append(component.name)
            check.expect(side == "east", f"SRAM {component.name} on the west edge faces its pins {side}")
        elif box[2] == core[2]:
            places["east"].append(component.name)
            check.expect(side == "west", f"SRAM {component.name} on the east edge faces its pins {side}")
        elif box[1] <= core[1] + design.units:
            places["south"].append(component.name)
            outward = "west" if (box[0] + box[2]) / 2 < middle else "east"
            check.expect(side == outward,
                         f"SRAM {component.name} in the south pair faces its pins {side}, not {outward}")
        else:
            check.failures.append(f"SRAM {component.name} stands away from the core edges")

    def count(place, word):
        return sum(1 for name in places[place] if word in name)

    check.expect(len(places["west"]) == 3 and count("west", "wave") == 3,
                 f"west column holds {places['west']}, three waveform SRAMs expected")
    check.expect(len(places["east"]) == 3 and count("east", "wave") == 1 and count("east", "err") == 2,
                 f"east column holds {places['east']}, one waveform and two error-map SRAMs expected")
    check.expect(len(places["south"]) == 2 and count("south", "hist") == 2,
                 f"south pair holds {places['south']}, the histogram SRAMs expected")


# =============================================================================
# Slice array
# =============================================================================

def check_slices(check, level, design, masters):
    units = design.units
    slices = [component for component in design.components.values() if component.master == "hga_slice"]
    if not check.expect(len(slices) == 8, f"{len(slices)} slices placed, 8 expected"):
        return
    rows = {}
    for component in slices:
        rows.setdefault(component.y, []).append(component)
    if not check.expect(len(rows) == 2 and all(len(row) == 4 for row in rows.values()),
                        "slices are not in two rows of four"):
        return

    lower_y, upper_y = sorted(rows)
    lower_top = design.box(rows[lower_y][0], masters)[3]
    channel_y = (upper_y - lower_top) / units
    check.expect(0 < channel_y <= level["max_channel_um"],
                 f"channel between the rows is {channel_y:.3f} um")

    clock_pin = masters["hga_slice"].pins["clk"].rects[0]
    for row_y, boxes in rows.items():
        boxes.sort(key=lambda component: component.x)
        for left, right in zip(boxes, boxes[1:]):
            gap = (right.x - design.box(left, masters)[2]) / units
            check.expect(0 < gap <= level["max_channel_um"],
                         f"channel between {left.name} and {right.name} is {gap:.3f} um")
        for component in boxes:
            upper = row_y == upper_y
            expected = ("N", "FN") if upper else ("FS", "S")
            check.expect(component.orient in expected,
                         f"{component.name} in the {'north' if upper else 'south'} row is {component.orient}")
            # The clock pin lies at the bottom of the master; flipped rows put it on top
            box = design.box(component, masters)
            pin_y = clock_pin[2] if component.orient in ("N", "FN") else (
                masters["hga_slice"].height - clock_pin[4])
            pin_y = box[1] + round(pin_y * units)
            check.expect(lower_top - units <= pin_y <= upper_y + units,
                         f"clock pin of {component.name} does not face the central channel")


def check_band(check, level, design):
    units = design.units
    middle = (design.die[0] + design.die[2]) / 2
    half = level["m7_band_um"] / 2 * units
    for layer, width, x1, y1, x2, y2 in design.special_wires:
        if layer == "M7" and x2 + width / 2 > middle - half and x1 - width / 2 < middle + half:
            check.failures.append(f"M7 supply wire at x {x1 / units:.3f} lies in the band kept free "
                                  f"over the middle slices")
            return


def check_reserve(check, design, core):
    south = [box for box in design.blockages if box[1] <= core[1]]
    check.expect(south, "no placement blockage keeps rows free along the south edge")


# =============================================================================
# Pins
# =============================================================================

def edge_of(design, shape):
    _, x1, y1, x2, y2 = shape
    die = design.die
    if y2 >= die[3]:
        return "north"
    if y1 <= die[1]:
        return "south"
    if x1 <= die[0]:
        return "west"
    if x2 >= die[2]:
        return "east"
    return "inside"


def check_pins(check, level, design):
    for port in design.ports.values():
        if port.use in ("POWER", "GROUND"):
            continue
        if not check.expect(port.shapes, f"pin {port.name} is not placed"):
            continue
        expected = level["default_edge"]
        for prefix, edge in level["pin_edges"]:
            if port.name == prefix or (prefix.endswith("_") and port.name.startswith(prefix)):
                expected = edge
                break
        actual = edge_of(design, port.shapes[0])
        check.expect(expected is None or actual == expected,
                     f"pin {port.name} is on the {actual} edge, not the {expected}")

    clock = design.ports["clk"].shapes[0]
    middle = (design.die[0] + design.die[2]) / 2
    offset = abs((clock[1] + clock[3]) / 2 - middle) / design.units
    check.expect(offset <= 2.0, f"clock pin is {offset:.2f} um from the middle of its edge")


# =============================================================================
# Routing layers
# =============================================================================

def check_layers(check, level, design, settings):
    limit = LAYER_ORDER.index(level["max_layer"])
    check.expect(settings.get("max_routing_layer") == level["max_layer"],
                 f"flow routes up to {settings.get('max_routing_layer')}, not {level['max_layer']}")
    for port in design.ports.values():
        for shape in port.shapes:
            if port.use in ("POWER", "GROUND"):
                check.expect(shape[0] == level["supply_layer"],
                             f"supply pin {port.name} on {shape[0]}, not {level['supply_layer']}")
            else:
                check.expect(LAYER_ORDER.index(shape[0]) <= limit, f"pin {port.name} on {shape[0]}")
    for layer in design.special_layers:
        if layer in LAYER_ORDER:
            check.expect(LAYER_ORDER.index(layer) <= limit, f"supply wires on {layer}")
    supplies = [port for port in design.ports.values() if port.use in ("POWER", "GROUND")]
    check.expect(len(supplies) >= 2, "the design has no supply pins")


# =============================================================================
# Scan chains
# =============================================================================

class Netlist:
    def __init__(self, design, masters):
        self.design = design
        self.masters = masters
        self.net_of = {}
        for net, pins in design.nets.items():
            for pin in pins:
                self.net_of[pin] = net

    def master(self, instance):
        return self.design.components[instance].master

    def driver(self, net):
        for instance, pin in self.design.nets.get(net, []):
            if instance == "PIN":
                if self.design.ports[pin].direction == "INPUT":
                    return instance, pin
            elif self.masters[self.master(instance)].pins[pin].direction == "OUTPUT":
                return instance, pin
        return None

    def clock_root(self, instance):
        net = self.net_of.get((instance, "CLK"))
        for _ in range(64):
            driver = self.driver(net) if net else None
            if driver is None:
                return None
            source, pin = driver
            if source == "PIN":
                return pin
            master = self.master(source)
            if master.startswith("ICG"):
                net = self.net_of.get((source, "CLK"))
            elif re.match(r"(BUF|INV|HB|CKINV)", master):
                net = self.net_of.get((source, "A"))
            else:
                return None
        return None

    # Loads of a net, seen through the buffers and inverters that repair
    # puts on it
    def loads(self, net, depth=0):
        found = []
        if net is None or depth > 64:
            return found
        for instance, pin in self.design.nets.get(net, []):
            if instance != "PIN" and pin == "A" and re.match(r"(BUF|INV|HB)", self.master(instance)):
                found += self.loads(self.net_of.get((instance, "Y")), depth + 1)
            else:
                found.append((instance, pin))
        return found

    def reaches_port(self, net, port):
        return ("PIN", port) in self.loads(net)


def check_chains(check, level, design, masters):
    netlist = Netlist(design, masters)
    flops = {name for name, component in design.components.items() if component.master.startswith("SDF")}
    check.expect(flops, "the design has no scan flops")
    stitched = set()

    for root, numbers in level["chains"].items():
        for number in numbers:
            port_in, port_out = f"scan_in[{number}]", f"scan_out[{number}]"
            if not check.expect(port_in in design.ports and port_out in design.ports,
                                f"chain {number} has no scan ports"):
                continue
            net = design.ports[port_in].net
            chain = []
            while True:
                following = [instance for instance, pin in netlist.loads(net)
                             if pin == "SI" and instance in flops]
                if len(following) != 1:
                    break
                flop = following[0]
                if flop in stitched or flop in chain:
                    check.failures.append(f"chain {number} meets {flop} twice")
                    break
                chain.append(flop)
                net = netlist.net_of.get((flop, "QN"))
            if not check.expect(chain, f"chain {number} holds no flop"):
                continue
            stitched.update(chain)
            check.expect(netlist.reaches_port(net, port_out),
                         f"chain {number} does not end on {port_out}")
            roots = {netlist.clock_root(flop) for flop in chain}
            check.expect(roots == {root}, f"chain {number} is clocked from {sorted(map(str, roots))}, "
                                          f"not {root} alone")
            if level["sync_first_stage"]:
                check.expect(not re.search(level["sync_first_stage"], chain[-1]),
                             f"chain {number} ends on the synchronizer stage {chain[-1]}")

    check.expect(not flops - stitched, f"{len(flops - stitched)} scan flops are in no chain")

    for index in range(level.get("pass_through", 0)):
        instance = f"u_slice_{index}"
        for chain in range(4):
            number = 4 * index + chain
            check.expect((instance, f"scan_in[{chain}]") in netlist.loads(design.ports[f"scan_in[{number}]"].net),
                         f"scan_in[{number}] does not reach {instance}")
            check.expect(netlist.reaches_port(netlist.net_of.get((instance, f"scan_out[{chain}]")),
                                              f"scan_out[{number}]"),
                         f"{instance} chain {chain} does not reach scan_out[{number}]")


# =============================================================================
# Main
# =============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=sorted(LEVELS), required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", action="append", required=True)
    args = parser.parse_args()
    level = LEVELS[args.level]

    masters = read_lef(args.lef)
    design = Design(args.def_file)
    with open(args.settings) as handle:
        settings = dict(line.split() for line in handle if line.strip())
    if design.die is None or not design.rows or not design.components:
        sys.exit(f"FLOORPLAN FAIL {args.level}: {args.def_file} holds no placed design")

    check = Check()
    core = design.core(masters)
    macros = [component for component in design.components.values()
              if masters[component.master].kind.startswith("BLOCK")]

    check_outline(check, level, design, masters, core)
    check_keepouts(check, design, masters, macros)
    if args.level == "hga_slice":
        check_srams(check, design, masters, core)
    else:
        check_slices(check, level, design, masters)
        check_band(check, level, design)
        check_reserve(check, design, core)
    check_pins(check, level, design)
    check_layers(check, level, design, settings)
    check_chains(check, level, design, masters)

    for failure in check.failures:
        print(f"  {failure}")
    if check.failures:
        print(f"FLOORPLAN FAIL {args.level}: {len(check.failures)} findings")
        sys.exit(1)
    print(f"FLOORPLAN PASS {args.level}")


if __name__ == "__main__":
    main()
