#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# path_classes.py : setup endpoints by unit and path class
# -----------------------------------------------------------------------------

import argparse
import collections
import math
import os
import re
import sys


class Failure(Exception):
    pass


def fail(message):
    raise Failure(message)


# =============================================================================
# Classes and pins
# =============================================================================

CLASSES = (
    ("inside", "register to register inside a unit"),
    ("between", "register to register between units"),
    ("sram-read", "SRAM read data to register"),
    ("sram-write", "register to SRAM write port"),
    ("sram-address", "register to SRAM read address"),
    ("loop", "read-modify-write loop and forwarding compare"),
    ("gate", "clock-gate enable"),
    ("ready", "ro_ready into the readout's enables"),
    ("broadcast", "configuration broadcast into the slices"),
    ("boundary-in", "slice boundary in"),
    ("boundary-out", "slice boundary out"),
    ("port", "port registers of the top"),
    ("crossing", "clock crossing and reset bounds"),
    ("scan-port", "scan ports in func mode"),
    ("scan-chain", "scan chain (SI) in func mode"),
)
TITLES = dict(CLASSES)

CHECKS = {"setup", "output setup"}

FLOP_INPUTS = {"D", "SI"}
FLOP_OUTPUTS = {"Q", "QN"}
GATE_ENABLE = "ENA"
SRAM_WRITE = {"wen_in", "waddr_in", "wdata_in", "wmask_in"}
SRAM_ADDRESS = {"ren_in", "raddr_in"}
SRAM_DATA = "rdata_out"
SRAM_INSTANCE = "u_macro"

BROADCAST_PORTS = {"cfg_valid", "cfg_sel", "cfg_we", "cfg_addr", "cfg_wdata"}
READY_PORT = "ro_ready"
SCAN_PORTS = {"scan_in", "scan_out"}
RESET_PORTS = {"rst_n", "reg_rst_n"}
BROADCAST_UNIT = "u_cfg_broadcast"
ARBITER_UNIT = "u_readout_arbiter"

# Registers that the forward and increment loop of an update engine writes,
# and the one-hot selects that its hit compare sets up for it
ENGINE_UNIT = re.compile(r"^u_stats\.u_(hist|error|wave)_engine$")
LOOP_REGISTERS = {"newest_word", "write_data", "r2_take_newest", "r2_take_older",
                  "r2_take_oldest", "r2_take_memory"}

SLICE_INSTANCE = re.compile(r"^u_slice_(\d+)$")
SLICE_PREFIX = re.compile(r"^u_slice_(\d+)/(.+)$")
BIT = re.compile(r"\[\d+\]")
NUMBER = re.compile(r"^[-+]?\d+(\.\d+)?([eE][-+]?\d+)?$")

# A unit is at most two module instances deep (u_stats.u_prep)
UNIT_DEPTH = 2

LEVEL_NAMES = {"slice": "hga_slice", "top": "hga_top"}

# Slack from a path report and from the endpoint list differ by rounding
AGREEMENT_PS = 0.05


def base_name(name):
    return BIT.sub("", name)


def register_name(instance):
    last = instance.split(".")[-1]
    return base_name(last.split("$")[0])


def unit_of(instance, level):
    parts = []
    for part in instance.split(".")[:-1]:
        if not part.startswith("u_") or len(parts) == UNIT_DEPTH:
            break
        parts.append(base_name(part))
    return ".".join(parts) if parts else LEVEL_NAMES[level]


def number(text, where):
    if not NUMBER.match(text):
        fail(f"{where}: not a number: {text}")
    value = float(text)
    if not math.isfinite(value):
        fail(f"{where}: not a finite number: {text}")
    return value


# =============================================================================
# Clock gates of the slice netlist
# =============================================================================

STATEMENT = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*;\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")


def unescape(name):
    return name[1:].strip() if name.startswith("\\") else name.strip()


def read_gates(path):
    if not os.path.isfile(path):
        fail(f"no netlist: {path}")
    with open(path) as handle:
        text = handle.read()
    body = text.split(";")
    drivers_of_gclk = {}
    loads = collections.defaultdict(list)
    cells = {}
    outputs = {}
    for statement in body:
        statement = statement.strip()
        if not statement or statement.startswith(("module", "endmodule", "input", "output", "wire",
                                                  "inout", "assign", "//")):
            continue
        match = STATEMENT.match(statement + ";")
        if not match:
            continue
        cell, instance, connections = match.group(1), unescape(match.group(2)), match.group(3)
        cells[instance] = cell
        pins = {pin: unescape(net) for pin, net in CONNECTION.findall(connections) if net.strip()}
        if cell.startswith("ICG"):
            if "GCLK" not in pins:
                fail(f"{path}: clock gate {instance} has no GCLK net")
            drivers_of_gclk[instance] = pins["GCLK"]
        if cell.startswith(("BUF", "INV")) and "Y" in pins:
            outputs[instance] = pins["Y"]
        for pin, net in pins.items():
            if pin in ("CLK", "A"):
                loads[net].append((instance, pin))
    if not drivers_of_gclk:
        fail(f"{path}: no clock gate found")

    gates, shared = {}, {}
    for gate, net in drivers_of_gclk.items():
        if "." in gate or gate.startswith("u_"):
            continue
        units = collections.Counter()
        waiting = [net]
        seen = set()
        while waiting:
            current = waiting.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in loads.get(current, []):
                if pin == "A" and instance in outputs:
                    waiting.append(outputs[instance])
                elif pin == "CLK" and cells[instance].startswith(("SDF", "DFF")):
                    units[unit_of(instance, "slice")] += 1
        if not units:
            fail(f"{path}: clock gate {gate} clocks no register")
        # A gate that synthesis shares between units counts to the unit with
        # most of its registers
        gates[gate] = units.most_common(1)[0][0]
        if len(units) > 1:
            shared[gate] = units
    return gates, shared


# =============================================================================
# Endpoint lists
# =============================================================================

Endpoint = collections.namedtuple("Endpoint", "check slack end start start_clock end_clock")

# Record types of sign-off's endpoint list. Only the slack, sink and worst
# records are read, and a type not named here fails the list.
SIGNOFF_RECORDS = {"sdc", "call", "cell", "cell_arc", "register", "sink", "port", "macro_pin",
                   "width", "worst", "loaded", "clock", "nearest", "reference", "warning", "end", "slack"}


def read_signoff(path):
    if not os.path.isfile(path):
        fail(f"no endpoint list: {path}")
    endpoints = []
    sinks = {}
    ended = False
    worst = None
    with open(path) as handle:
        for line_number, line in enumerate(handle, 1):
            where = f"{path}:{line_number}"
            if not line.endswith("\n"):
                fail(f"{where}: cannot parse: the line is cut off")
            fields = line.rstrip("\n").split("\t")
            record = fields[0]
            if ended:
                fail(f"{where}: a record follows the end record")
            if record not in SIGNOFF_RECORDS:
                fail(f"{where}: cannot parse: unknown record {record}")
            if record == "end":
                ended = True
            elif record == "sink":
                if len(fields) != 4:
                    fail(f"{where}: cannot parse: {line.strip()[:100]}")
                number(fields[3], where)
                sinks[fields[2].rsplit("/", 1)[0]] = fields[1]
            elif record == "worst" and fields[1:2] == ["max"]:
                if len(fields) != 3:
                    fail(f"{where}: cannot parse: {line.strip()[:100]}")
                worst = number(fields[2], where)
            elif record == "slack":
                if len(fields) != 7 or fields[1] not in ("max", "min") or fields[3] not in ("0", "1"):
                    fail(f"{where}: cannot parse: {line.strip()[:100]}")
                slack = number(fields[4], where)
                if fields[1] == "min":
                    continue
                if fields[2] not in CHECKS:
                    fail(f"{where}: unknown setup check {fields[2]}")
                endpoints.append(Endpoint(fields[2], slack, fields[5], fields[6], None, None))
    if not ended:
        fail(f"{path}: no end record, the list is cut off")
    if not endpoints:
        fail(f"{path}: no setup endpoint")
    if worst is None:
        fail(f"{path}: no worst setup slack")
    clocked = []
    for endpoint in endpoints:
        start_clock = sinks.get(endpoint.start.rsplit("/", 1)[0]) if "/" in endpoint.start else None
        end_clock = sinks.get(endpoint.end.rsplit("/", 1)[0]) if "/" in endpoint.end else None
        clocked.append(endpoint._replace(start_clock=start_clock, end_clock=end_clock))
    return clocked, worst


def read_dump(path):
    if not os.path.isfile(path):
        fail(f"no endpoint list: {path}")
    endpoints = []
    session = None
    worst = None
    count = None
    with open(path) as handle:
        for line_number, line in enumerate(handle, 1):
            where = f"{path}:{line_number}"
            if not line.endswith("\n"):
                fail(f"{where}: cannot parse: the line is cut off")
            fields = line.rstrip("\n").split("\t")
            if count is not None:
                fail(f"{where}: a record follows the end record")
            if fields[0] == "session" and len(fields) == 5 and line_number == 1:
                session = fields[1:]
            elif fields[0] == "endpoint" and len(fields) == 7:
                if fields[1] not in CHECKS:
                    fail(f"{where}: unknown setup check {fields[1]}")
                clocks = [None if clock == "-" else clock for clock in fields[5:7]]
                endpoints.append(Endpoint(fields[1], number(fields[2], where), fields[3], fields[4], *clocks))
            elif fields[0] == "worst" and len(fields) == 3 and fields[1] == "max":
                worst = number(fields[2], where)
            elif fields[0] == "end" and len(fields) == 2 and fields[1].isdigit():
                count = int(fields[1])
            else:
                fail(f"{where}: cannot parse: {line.strip()[:100]}")
    if session is None:
        fail(f"{path}: no session line")
    if count is None:
        fail(f"{path}: no end record, the list is cut off")
    if count != len(endpoints):
        fail(f"{path}: the end record counts {count} endpoints, the list holds {len(endpoints)}")
    if not endpoints or worst is None:
        fail(f"{path}: no setup endpoint or no worst slack")
    return endpoints, worst, session


# Either kind of list, told apart by the project's session line
def read_any(path):
    if not os.path.isfile(path):
        fail(f"no endpoint list: {path}")
    with open(path) as handle:
        first = handle.readline()
    if first.startswith("session\t"):
        return read_dump(path)[0]
    return read_signoff(path)[0]


# =============================================================================
# Classification
# =============================================================================

Pin = collections.namedtuple("Pin", "name kind level slice instance pin base unit")


def describe(name, view, gates):
    slice_index = None
    local = name
    if view == "flat":
        match = SLICE_PREFIX.match(name)
        if match:
            slice_index = int(match.group(1))
            local = match.group(2)
    level = "slice" if view == "slice" or slice_index is not None else "top"
    if "/" not in local:
        return Pin(name, "port", level, slice_index, None, None, base_name(local), None)
    instance, pin = local.rsplit("/", 1)
    if "/" in instance:
        fail(f"{name}: a hierarchical instance that the {view} view does not have")
    if view == "top" and SLICE_INSTANCE.match(instance):
        return Pin(name, "block", "top", int(SLICE_INSTANCE.match(instance).group(1)), instance, pin,
                   base_name(pin), "hga_slice")
    unit = unit_of(instance, level)
    pin_base = base_name(pin)
    if instance.split(".")[-1] == SRAM_INSTANCE:
        if pin_base == SRAM_DATA:
            kind = "sram_out"
        elif pin_base in SRAM_WRITE | SRAM_ADDRESS:
            kind = "sram_in"
        else:
            fail(f"{name}: unknown SRAM pin")
    elif pin == GATE_ENABLE:
        kind = "gate"
        if "." not in instance and not instance.startswith("u_"):
            if gates is None:
                fail(f"{name}: no netlist to find the unit of clock gate {instance}")
            if instance not in gates:
                fail(f"{name}: clock gate {instance} is not in the netlist")
            unit = gates[instance]
    elif pin in FLOP_INPUTS:
        kind = "flop_in"
    elif pin in FLOP_OUTPUTS:
        kind = "flop_out"
    else:
        fail(f"{name}: unknown pin {pin}")
    return Pin(name, kind, level, slice_index, instance, pin, pin_base, unit)


def is_scan_port(pin):
    return pin.kind in ("port", "block") and pin.base in SCAN_PORTS


def classify(view, endpoint, gates):
    end = describe(endpoint.end, view, gates)
    start = describe(endpoint.start, view, gates)
    if endpoint.check == "output setup" and end.kind != "port":
        fail(f"{endpoint.end}: an output check on a pin that is no port")

    # Unit of the register that closes the path, or else of the one that opens it
    if end.kind not in ("port", "block"):
        unit = end.unit
    elif start.kind not in ("port", "block"):
        unit = start.unit
    else:
        unit = LEVEL_NAMES[end.level]

    def result(key):
        return unit, key, end, start

    if end.kind == "flop_in" and end.pin == "SI":
        return result("scan-chain")
    if is_scan_port(end) or is_scan_port(start):
        return result("scan-port")
    if endpoint.start_clock and endpoint.end_clock and endpoint.start_clock != endpoint.end_clock:
        return result("crossing")
    if view != "slice" and start.kind == "port" and start.level == "top" and start.base in RESET_PORTS:
        return result("crossing")

    # Slice boundary, seen from the slice, from the top or flat
    if view == "slice":
        if start.kind == "port":
            if start.base == READY_PORT:
                return result("ready")
            if start.base in BROADCAST_PORTS:
                return result("broadcast")
            return result("boundary-in")
        if end.kind == "port":
            return result("boundary-out")
    elif view == "top":
        if end.kind == "block" and start.kind == "block":
            fail(f"{endpoint.start} to {endpoint.end}: a path from one slice pin to another")
        if end.kind == "block":
            if end.base == READY_PORT:
                return result("ready")
            if end.base in BROADCAST_PORTS:
                return result("broadcast")
            return result("boundary-in")
        if start.kind == "block":
            return result("boundary-out")
    else:
        if start.level == "slice" and end.level == "slice" and start.slice != end.slice:
            fail(f"{endpoint.start} to {endpoint.end}: a path from one slice into another")
        if start.level == "top" and end.level == "slice":
            if start.unit == ARBITER_UNIT:
                return result("ready")
            if start.unit == BROADCAST_UNIT:
                return result("broadcast")
            return result("boundary-in")
        if start.level == "slice" and end.level == "top":
            return result("boundary-out")

    if start.kind == "port" or end.kind == "port":
        return result("port")

    # Inside one level
    if end.kind == "gate" and start.kind in ("flop_out", "sram_out"):
        return result("gate")
    if start.kind == "sram_out" and end.kind == "flop_in":
        return result("sram-read")
    if end.kind == "sram_in" and start.kind == "flop_out":
        return result("sram-write" if end.base in SRAM_WRITE else "sram-address")
    if start.kind == "flop_out" and end.kind == "flop_in":
        if ENGINE_UNIT.match(end.unit) and register_name(end.instance) in LOOP_REGISTERS:
            return result("loop")
        return result("inside" if start.unit == end.unit else "between")
    fail(f"{endpoint.start} ({start.kind}) to {endpoint.end} ({end.kind}): no class for this path")


# =============================================================================
# Tables
# =============================================================================

class Tally:
    def __init__(self):
        self.endpoints = 0
        self.failing = 0
        self.total_negative = 0.0
        self.worst = None

    def add(self, endpoint):
        self.endpoints += 1
        if endpoint.slack < 0:
            self.failing += 1
            self.total_negative += endpoint.slack
        if self.worst is None or endpoint.slack < self.worst.slack:
            self.worst = endpoint


def table(header, rows):
    columns = list(zip(*([header] + rows)))
    widths = [max(len(str(cell)) for cell in column) for column in columns]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def ps(slack_ns):
    return f"{slack_ns * 1000:+.1f}"


def ns(total_ns):
    return f"{total_ns:.3f}"


def tally_rows(tallies, order):
    rows = []
    for key, title in order:
        tally = tallies.get(key)
        if tally is None:
            continue
        rows.append([title, f"{tally.endpoints:,}", f"{tally.failing:,}", ns(tally.total_negative),
                     ps(tally.worst.slack)])
    return rows


# =============================================================================
# Full path reports
# =============================================================================

POINT = re.compile(r"^\s*(?:(\d+)\s+)?(?:(-?[\d.]+)\s+)?(?:(-?[\d.]+)\s+)?(-?[\d.]+)\s+(-?[\d.]+)\s+([\^v])\s+(\S+)"
                   r"(?:\s+\((\S+)\))?\s*$")
LABEL = re.compile(r"^\s*(-?[\d.]+)?\s+(-?[\d.]+)\s+(?:[\^v]\s+)?(.+?)\s*$")


def read_path_report(path):
    if not os.path.isfile(path):
        fail(f"no path report: {path}")
    sections = []
    current = None
    warnings = []
    with open(path) as handle:
        for line_number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if line.startswith("[ERROR"):
                fail(f"{path}:{line_number}: {line}")
            if line.startswith("[WARNING"):
                warnings.append(line)
            elif line.startswith("class "):
                current = {"class": line.split()[1], "lines": [], "first": line_number}
                sections.append(current)
            elif current is not None:
                current["lines"].append((line_number, line))
    if not sections:
        fail(f"{path}: no path")
    return [split_path(path, section) for section in sections], warnings


def split_path(path, section):
    where = f"{path}:{section['first']}"
    lines = section["lines"]
    start = end = None
    for _, line in lines:
        if line.startswith("Startpoint: "):
            start = line.split()[1]
        elif line.startswith("Endpoint: "):
            end = line.split()[1]
    if start is None or end is None:
        fail(f"{where}: class {section['class']} has no path (no startpoint or endpoint)")

    # Points of the arrival and of the required side, and their labelled lines
    arrival, required, labels = [], [], {}
    side = arrival
    slack = None
    for line_number, line in lines:
        text = line.strip()
        if not text or text.startswith(("Startpoint", "Endpoint", "Path Group", "Path Type", "Corner",
                                        "Fanout", "---", "(rising", "(falling")):
            continue
        if text.endswith("data arrival time"):
            side = required
            continue
        if text.endswith("data required time"):
            continue
        if text.endswith(("(VIOLATED)", "(MET)")):
            slack = float(text.split()[0])
            continue
        point = POINT.match(line)
        if point and point.group(7) is not None:
            delay, time = float(point.group(4)), float(point.group(5))
            side.append((point.group(7), point.group(8), delay, time, line_number))
            continue
        label = LABEL.match(line)
        if label:
            name = label.group(3)
            if name.endswith("(in)") or name.endswith("(out)"):
                fail(f"{path}:{line_number}: cannot parse: {text}")
            delay = float(label.group(1)) if label.group(1) is not None else 0.0
            labels.setdefault(("arrival" if side is arrival else "required", name), (delay, float(label.group(2))))
            continue
        fail(f"{path}:{line_number}: cannot parse: {text}")
    if slack is None:
        fail(f"{where}: class {section['class']} has no slack line")

    # Launch: the clock pin of the start register, or the input port itself
    names = [entry[0] for entry in arrival]
    start_pins = [index for index, name in enumerate(names) if name == start or name.rsplit("/", 1)[0] == start]
    if not start_pins:
        fail(f"{where}: the start point {start} is not on the arrival side")
    first = start_pins[0]
    if "/" in start and not arrival[first][1]:
        fail(f"{where}: no cell on the start point")
    if names[first] == start:
        # input port: the data path starts here and its delay is the port's own
        launch = arrival[first][3] - arrival[first][2]
        data = arrival[first:]
        external = labels.get(("arrival", "input external delay"), (0.0, 0.0))[0]
        launch -= external
    else:
        # register or macro: the first point of the start instance is its clock pin
        launch = arrival[first][3]
        data = arrival[first + 1:]
        external = 0.0

    # A point on the cell of the point before it closes a cell arc (an
    # adder's CON to SN as well), and any other point closes a net. A net
    # always leaves a cell arc or the start point, and the path ends on one.
    cell = wire = 0.0
    cells = set()
    previous = None
    after_net = False
    for index, (name, _, delay, _, line_number) in enumerate(data):
        instance = name.rsplit("/", 1)[0] if "/" in name else None
        if index == 0 or (instance is not None and instance == previous):
            cell += delay
            after_net = False
            if instance is not None:
                cells.add(instance)
        else:
            if after_net:
                fail(f"{path}:{line_number}: {name} follows a net, not a cell")
            wire += delay
            after_net = True
        previous = instance
    if not after_net:
        fail(f"{where}: the data path does not end on a net")
    stages = len(cells)
    arrival_time = data[-1][3]

    # Capture: the last clock pin on the required side, which is the end
    # register's, the slice's in the top view, or the reference pin of an
    # output delay. A bound set with -ignore_clock_latency has none.
    edge = labels.get(("required", f"clock {section_clock(lines)} (rise edge)"),
                      labels.get(("required", "max_delay")))
    if edge is None:
        fail(f"{where}: no capture edge or delay bound")
    edge = edge[1]
    capture = required[-1][3] - edge if required else 0.0
    uncertainty = labels.get(("required", "clock uncertainty"), (0.0, 0.0))[0]
    pessimism = labels.get(("required", "clock reconvergence pessimism"), (0.0, 0.0))[0]
    setup = labels.get(("required", "library setup time"), labels.get(("required", "output external delay")))
    if setup is None:
        fail(f"{where}: no setup time or output delay on the required side")
    setup = setup[0]
    required_time = edge + capture + uncertainty + pessimism + setup
    computed = required_time - arrival_time
    if abs(computed - slack) > 0.01:
        fail(f"{where}: the split gives a slack of {computed:.4f} ps against {slack:.4f} ps in the report")
    return {
        "class": section["class"], "start": start, "end": end, "slack": slack,
        "launch": launch, "external": external, "cell": cell, "wire": wire, "stages": stages,
        "capture": capture, "pessimism": pessimism, "uncertainty": uncertainty, "setup": setup,
        "period": edge,
    }


def section_clock(lines):
    for _, line in lines:
        match = re.search(r"clock (\S+) \(rise edge\)", line)
        if match:
            return match.group(1)
    return "core_clk"


# =============================================================================
# Report
# =============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--view", choices=("slice", "top", "flat"), required=True)
    parser.add_argument("--signoff", help="sign-off's sta.tsv of the view")
    parser.add_argument("--dump", help="endpoint list of the project's own session")
    parser.add_argument("--compare", help="endpoint list of the same view at the other grade, of either kind")
    parser.add_argument("--netlist", help="slice netlist, for the units of its clock gates")
    parser.add_argument("--worst-paths", help="file to take the worst path of each class")
    parser.add_argument("--path-report", help="full reports of the worst paths, to split their delay")
    args = parser.parse_args()

    try:
        if (args.signoff is None) == (args.dump is None):
            fail("give exactly one of --signoff and --dump")
        gates, shared = read_gates(args.netlist) if args.netlist else (None, {})
        if args.signoff:
            endpoints, worst, session = *read_signoff(args.signoff), None
            source = args.signoff
        else:
            endpoints, worst, session = read_dump(args.dump)
            source = args.dump

        by_unit, by_class, by_pair = {}, {}, {}
        for endpoint in endpoints:
            unit, key, _, _ = classify(args.view, endpoint, gates)
            for tallies, index in ((by_unit, unit), (by_class, key), (by_pair, (unit, key))):
                tallies.setdefault(index, Tally()).add(endpoint)
        lowest = min(endpoint.slack for endpoint in endpoints)
        if abs(lowest - worst) > 1e-6:
            fail(f"{source}: the worst endpoint has {lowest:.6f} ns, the list's worst record {worst:.6f} ns")

        compared = {}
        if args.compare:
            other = read_any(args.compare)
            for endpoint in other:
                _, key, _, _ = classify(args.view, endpoint, gates)
                compared.setdefault(key, Tally()).add(endpoint)

        splits, warnings = read_path_report(args.path_report) if args.path_report else ([], [])
        if splits and {split["class"] for split in splits} != set(by_class):
            fail(f"{args.path_report}: the classes reported are not those of the endpoints")
        for split in splits:
            listed = by_class[split["class"]].worst.slack * 1000
            if abs(listed - split["slack"]) > AGREEMENT_PS:
                fail(f"{args.path_report}: class {split['class']} has {split['slack']:+.2f} ps in the path report "
                     f"against {listed:+.2f} ps in the list")
    except Failure as error:
        sys.exit(f"path_classes: {error}")

    failing = [endpoint for endpoint in endpoints if endpoint.slack < 0]
    print(f"path classes, {args.view} view, {source}")
    if session:
        print(f"session {' '.join(session)}")
    for gate, units in sorted(shared.items()):
        print(f"clock gate {gate} counts to {units.most_common(1)[0][0]}, clocking "
              + ", ".join(f"{count} registers of {unit}" for unit, count in units.most_common()))
    print(f"endpoints {len(endpoints):,}, failing {len(failing):,}, "
          f"total negative slack {ns(sum(endpoint.slack for endpoint in failing))} ns, worst {ps(worst)} ps")
    print()

    print("By unit")
    print()
    units = sorted(by_unit, key=lambda unit: by_unit[unit].worst.slack)
    print(table(["Unit", "Endpoints", "Failing", "TNS (ns)", "Worst (ps)"],
                tally_rows(by_unit, [(unit, unit) for unit in units])))
    print()

    print("By class")
    print()
    header = ["Class", "Endpoints", "Failing", "TNS (ns)", "Worst (ps)"]
    rows = tally_rows(by_class, CLASSES)
    if args.compare:
        header.append("Worst, other grade (ps)")
        for row, (key, _) in zip(rows, [item for item in CLASSES if item[0] in by_class]):
            row.append(ps(compared[key].worst.slack) if key in compared else "-")
    print(table(header, rows))
    print()

    print("Failing endpoints by unit and class")
    print()
    pairs = sorted((pair for pair in by_pair if by_pair[pair].failing), key=lambda pair: by_pair[pair].worst.slack)
    rows = [[unit, TITLES[key], f"{by_pair[(unit, key)].failing:,}", ns(by_pair[(unit, key)].total_negative),
             ps(by_pair[(unit, key)].worst.slack)] for unit, key in pairs]
    print(table(["Unit", "Class", "Failing", "TNS (ns)", "Worst (ps)"], rows) if rows else "none")
    print()

    print("Worst path of each class")
    print()
    rows = []
    worst_paths = []
    for key, title in CLASSES:
        if key in by_class:
            endpoint = by_class[key].worst
            rows.append([title, ps(endpoint.slack), endpoint.start, endpoint.end])
            worst_paths.append(f"{key}\t{endpoint.end}\t{endpoint.start}")
    print(table(["Class", "Slack (ps)", "Start point", "Endpoint"], rows))
    if args.worst_paths:
        with open(args.worst_paths, "w") as handle:
            handle.write("\n".join(worst_paths) + "\n")

    if splits:
        print()
        print("Delay of the worst path of each class (ps)")
        print()
        for warning in sorted(set(warnings)):
            print(f"path report: {warning}")
        rows = []
        for split in splits:
            skew = split["capture"] - split["launch"]
            rows.append([TITLES[split["class"]], f"{split['slack']:+.1f}", str(split["stages"]),
                         f"{split['cell']:.1f}", f"{split['wire']:.1f}", f"{split['external']:.1f}",
                         f"{split['launch']:.1f}", f"{split['capture']:.1f}", f"{skew:+.1f}",
                         f"{split['pessimism']:+.1f}", f"{skew + split['pessimism']:+.1f}",
                         f"{-split['setup']:.1f}"])
        print(table(["Class", "Slack", "Stages", "Cell", "Wire", "Input delay", "Launch clock", "Capture clock",
                     "Skew", "Credit", "Skew with credit", "Setup or output delay"], rows))


if __name__ == "__main__":
    main()
