#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# power_breakdown.py : sign-off power by group, kind and unit
# -----------------------------------------------------------------------------

import argparse
import collections
import json
import math
import os
import re
import statistics
import sys
import tomllib

from check_floorplan import SPARE
from layout_files import read_lef

COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
GROUPS = ("clock tree", "clock gates", "sequential", "combinational", "macro", "filler and taps")
TOLERANCE = 0.005

# A clock pin within 1% of a clock port's transition rate is taken as ungated
FULL_RATE_MARGIN = 0.01

# Logic behind the scan pins belongs to the chain, not to the unit
SCAN_PINS = {"SI", "SE"}

FLOP_PREFIXES = ("SDF", "DFF")
GATE_PREFIX = "ICG"


class Failure(Exception):
    pass


def fail(message):
    raise Failure(message)


def normal(name):
    return name.replace("\\", "").replace("/", ".")


# =============================================================================
# Sign-off run folder
# =============================================================================

def read_report(folder):
    path = os.path.join(folder, "report.json")
    if not os.path.isfile(path):
        fail(f"no report: {path}")
    try:
        with open(path) as handle:
            report = json.load(handle)
    except json.JSONDecodeError as error:
        fail(f"{path}: {error}")
    figures = report.get("figures", {})
    for key in ("power_mw", "macro_power_mw", "workload_ns"):
        if not isinstance(figures.get(key), (int, float)):
            fail(f"{path}: no figure {key}")
    if "name" not in report or "top" not in report:
        fail(f"{path}: no name or top")
    return report


def power_line(report):
    for item in report.get("checks", {}).get("power", {}).get("items", []):
        if item.get("name") == "total":
            return item.get("text", "")
    return ""


# A run of the power check alone has no timing figures, but its own item
# names the period that the mode signs the clock off at
def clock_period_ns(report, clock):
    figures = report["figures"]
    for key in (f"period_{clock}_ns", "period_ns"):
        if isinstance(figures.get(key), (int, float)) and figures[key] > 0:
            return figures[key]
    for item in report.get("checks", {}).get("power", {}).get("items", []):
        match = re.search(r"signs it off at ([\d.]+) ns", item.get("text", ""))
        if item.get("name") == f"period/{clock}" and match:
            return float(match.group(1))
    fail(f"report of {report['name']} gives no period of {clock}")


def read_instances(path):
    if not os.path.isfile(path):
        fail(f"no instance table: {path}")
    table = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        missing = [column for column in COLUMNS if column not in header]
        if missing:
            fail(f"{path}: no column {', '.join(missing)}")
        index = [header.index(column) for column in COLUMNS]
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if not line.endswith("\n") or len(fields) != len(header):
                fail(f"{path}:{number}: cannot parse: {line.strip()[:100]}")
            try:
                internal, switching, leakage, total = (float(fields[column]) for column in index[2:])
            except ValueError:
                fail(f"{path}:{number}: cannot parse: {line.strip()[:100]}")
            values = (internal, switching, leakage, total)
            if not all(math.isfinite(value) and value >= 0.0 for value in values):
                fail(f"{path}:{number}: a power below zero or not a number")
            if abs(internal + switching + leakage - total) > 1e-6 * total + 1e-15:
                fail(f"{path}:{number}: internal, switching and leakage do not add up to total_w")
            name = normal(fields[index[0]])
            if name in table:
                fail(f"{path}:{number}: instance {name} is listed twice")
            table[name] = (fields[index[1]], internal, switching, leakage)
    if not table:
        fail(f"{path}: no instances")
    return table


ACTIVITY_LINE = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}')


# Transitions a second and duty of each pin and port, as sign-off annotated them
def read_activity(path):
    if not os.path.isfile(path):
        fail(f"no activity: {path}")
    activity = {}
    applied = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if applied:
                if ACTIVITY_LINE.match(line):
                    fail(f"{path}:{number}: a pin follows the block that applies the activity")
                continue
            if line.startswith("foreach "):
                applied = True
                continue
            if not line.strip():
                continue
            match = ACTIVITY_LINE.fullmatch(line)
            if match is None:
                fail(f"{path}:{number}: cannot parse: {line[:100]}")
            try:
                rate, duty = float(match.group(2)), float(match.group(3))
            except ValueError:
                fail(f"{path}:{number}: cannot parse: {line[:100]}")
            activity[normal(re.sub(r"\\(.)", r"\1", match.group(1)))] = (rate, duty)
    if not applied:
        fail(f"{path}: ends before the block that applies the activity")
    if not activity:
        fail(f"{path}: no pins")
    return activity


def pin_activity(activity, name):
    if name not in activity:
        fail(f"no activity for {name}")
    return activity[name]


# Mean duty of a port or of all bits of a bus port
def port_duty(activity, port):
    pattern = re.compile(re.escape(port) + r"(\[\d+\])?")
    duties = [duty for name, (_, duty) in activity.items() if pattern.fullmatch(name)]
    if not duties:
        fail(f"no activity for port {port}")
    return sum(duties) / len(duties)


# =============================================================================
# Configuration
# =============================================================================

def merge(into, other):
    for key, value in other.items():
        if isinstance(value, dict) and isinstance(into.get(key), dict):
            merge(into[key], value)
        else:
            into[key] = value


# Included paths are taken from the project root, the folder above signoff/
def read_config(path):
    if not os.path.isfile(path):
        fail(f"no sign-off configuration: {path}")
    with open(path, "rb") as handle:
        try:
            data = tomllib.load(handle)
        except tomllib.TOMLDecodeError as error:
            fail(f"{path}: {error}")
    merged = {}
    root = os.path.dirname(os.path.dirname(os.path.abspath(path)))
    included = data.pop("include", [])
    for item in [included] if isinstance(included, str) else included:
        merge(merged, read_config(os.path.join(root, item)))
    merge(merged, data)
    return merged


def tcl_setting(script, name):
    match = re.search(r'^set ::so::' + name + r' (.*)$', script, re.M)
    return re.findall(r'"([^"]*)"', match.group(1)) if match else []


# =============================================================================
# Layout
# =============================================================================

def read_def(path):
    components = {}
    nets = {}
    section = None
    net = None
    connecting = False
    with open(path) as handle:
        for line in handle:
            # Routing lines carry nothing that is read here
            if (section == "NETS" and not connecting and "USE" not in line
                    and not line.lstrip().startswith(("-", "END")) and not line.rstrip().endswith(";")):
                continue
            words = line.split()
            if not words:
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section is None:
                if words[0] in ("COMPONENTS", "NETS"):
                    section = words[0]
                continue

            if section == "COMPONENTS":
                if words[0] == "-":
                    components[normal(words[1])] = words[2]
                continue

            start = 0
            if words[0] == "-":
                net = [[], "SIGNAL"]
                nets[normal(words[1])] = net
                connecting = True
                start = 2
            if net is None:
                fail(f"{path}: a net statement without a name")
            index = start
            while index < len(words):
                word = words[index]
                if connecting and word == "(" and index + 3 < len(words) and words[index + 3] == ")":
                    net[0].append((normal(words[index + 1]), words[index + 2].replace("\\", "")))
                    index += 4
                    continue
                if word == "+":
                    connecting = False
                elif word == "USE" and not connecting and index + 1 < len(words):
                    net[1] = words[index + 1]
                index += 1
            if words[-1].endswith(";"):
                net = None
                connecting = False
    if not components or not nets:
        fail(f"{path}: no components or no nets")
    return components, nets


class Layout:
    def __init__(self, def_path, lef_paths):
        for path in lef_paths:
            if not os.path.isfile(path):
                fail(f"no LEF: {path}")
        self.def_path = def_path
        self.masters = read_lef(lef_paths)
        self.components, nets = read_def(def_path)
        for name, master in self.components.items():
            if master not in self.masters:
                fail(f"{def_path}: master {master} of {name} is in no LEF")

        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.inputs = collections.defaultdict(list)
        self.outputs = collections.defaultdict(list)
        self.ports = collections.defaultdict(list)
        self.marked = set()
        for name, (pins, use) in nets.items():
            if use == "CLOCK":
                self.marked.add(name)
            for instance, pin in pins:
                if instance == "PIN":
                    self.ports[name].append(pin)
                    continue
                if instance not in self.components:
                    fail(f"{def_path}: net {name} reaches {instance}, which is no component")
                lef_pin = self.masters[self.components[instance]].pins.get(pin)
                if lef_pin is None:
                    fail(f"{def_path}: {self.components[instance]} has no pin {pin}")
                if lef_pin.direction == "OUTPUT":
                    self.driver[name] = (instance, pin)
                    self.outputs[instance].append((pin, name))
                else:
                    self.loads[name].append((instance, pin))
                    self.inputs[instance].append((pin, name))
        self.clock_nets = self.trace_clock()

    def master(self, instance):
        return self.masters[self.components[instance]]

    def clock_pins(self, instance):
        return [pin for pin, net in self.inputs[instance] if self.master(instance).pins[pin].use == "CLOCK"]

    # Nets from every clock pin back through gates, buffers and inverters to
    # a port or a cell with several inputs, added to the nets that the router
    # marks as clock. A walk that ends at a tie cell is a tied clock pin.
    def trace_clock(self):
        traced = set()
        for start in {net for instance in self.inputs for pin, net in self.inputs[instance]
                      if self.master(instance).pins[pin].use == "CLOCK"}:
            walk = []
            net = start
            while net is not None and net not in traced and net not in walk:
                walk.append(net)
                following = None
                if net in self.driver:
                    instance, _ = self.driver[net]
                    name = self.components[instance]
                    pins = self.inputs[instance]
                    if not pins:
                        walk = []
                        break
                    if name.startswith(GATE_PREFIX):
                        following = next((net for pin, net in pins
                                          if self.master(instance).pins[pin].use == "CLOCK"), None)
                    elif not name.startswith(FLOP_PREFIXES) and len(pins) == 1:
                        following = pins[0][1]
                elif not self.ports.get(net):
                    walk = []
                    break
                net = following
            traced.update(walk)
        self.traced = traced
        clock_nets = traced | self.marked
        if not clock_nets:
            fail(f"{self.def_path}: no net reaches a clock pin and none is marked USE CLOCK")
        return clock_nets


def layout_inputs(folder, root, config, lefs):
    export = os.path.join(folder, "layout", "export.tcl")
    script = ""
    if os.path.isfile(export):
        with open(export) as handle:
            script = handle.read()

    candidates = [os.path.join(folder, "layout", "final.def")]
    candidates += tcl_setting(script, "def")
    if "def" in config.get("files", {}):
        candidates.append(os.path.join(root, config["files"]["def"]))
    def_path = next((path for path in candidates if path and os.path.isfile(path)), None)
    if def_path is None:
        fail(f"no routed DEF: looked for {', '.join(candidates)}")

    lef_paths = lefs or tcl_setting(script, "lefs")
    if not lef_paths:
        fail(f"no LEF list in {export}; give --lef")
    return def_path, lef_paths


# =============================================================================
# Classification
# =============================================================================

def group_of(layout, instance):
    master = layout.master(instance)
    if master.kind.startswith("BLOCK"):
        return "macro"
    signals = [pin for pin in master.pins.values() if pin.use not in ("POWER", "GROUND")]
    if not signals or master.kind in ("CORE SPACER", "CORE WELLTAP", "ENDCAP"):
        return "filler and taps"
    if master.name.startswith(GATE_PREFIX):
        return "clock gates"
    if master.name.startswith(FLOP_PREFIXES):
        return "sequential"
    if any(pin.use == "CLOCK" for pin in signals):
        fail(f"{instance} ({master.name}) has a clock pin but is neither a flop nor a clock gate")
    if any(net in layout.clock_nets for _, net in layout.outputs[instance]):
        return "clock tree"
    return "combinational"


# A unit is the hierarchy prefix of a kept name, cut to the given depth.
# Registers of the top module itself take its name.
def unit_of(name, group, top, depth):
    if SPARE.fullmatch(name):
        return "spare cells"
    parts = name.split(".")
    if len(parts) > 1:
        return ".".join(parts[:-1][:depth])
    if group == "macro":
        return name
    if group == "sequential":
        return top
    return None


# Synthesis and layout give the logic flat names. Each such cell is charged
# to the unit of the nearest register or macro that it feeds, else to the
# unit of the nearest one that feeds it, else to the scan row if it feeds
# scan pins.
def attribute(layout, units, groups):
    pending = {instance for instance, unit in units.items() if unit is None}

    def seeds():
        return sorted(instance for instance, unit in units.items() if unit not in (None, "spare cells")
                      and groups[instance] in ("sequential", "macro", "combinational"))

    def spread(frontier, backward):
        while frontier:
            following = []
            for net, unit in frontier:
                if backward:
                    driver = layout.driver.get(net)
                    reached = [driver[0]] if driver else []
                else:
                    reached = [instance for instance, _ in layout.loads.get(net, [])]
                for instance in reached:
                    if instance not in pending:
                        continue
                    pending.discard(instance)
                    units[instance] = unit
                    nets = layout.inputs[instance] if backward else layout.outputs[instance]
                    following.extend((net, unit) for _, net in nets if net not in layout.clock_nets)
            frontier = following

    spread([(net, units[instance]) for instance in seeds() for pin, net in layout.inputs[instance]
            if pin not in SCAN_PINS and net not in layout.clock_nets], True)
    spread([(net, units[instance]) for instance in seeds() for _, net in layout.outputs[instance]], False)
    spread([(net, "scan") for instance in seeds() for pin, net in layout.inputs[instance]
            if pin in SCAN_PINS], True)
    for instance in pending:
        units[instance] = "unattributed"


# =============================================================================
# One run
# =============================================================================

class Run:
    def __init__(self, folder, args):
        self.folder = folder
        self.report = read_report(folder)
        self.name = self.report["name"]
        self.top = self.report["top"]
        self.figures = self.report["figures"]
        self.root = os.path.normpath(os.path.join(folder, "..", "..", ".."))
        config_path = args.config if args.config and folder == args.signoff else \
            os.path.join(self.root, "signoff", f"{self.name}.toml")
        self.config = read_config(config_path)

        self.table = read_instances(os.path.join(folder, "power", "instances.tsv"))
        def_path, lef_paths = layout_inputs(folder, self.root, self.config,
                                            args.lef if folder == args.signoff else None)
        self.layout = Layout(def_path, lef_paths)
        self.match_table()

        self.groups = {name: group_of(self.layout, name) for name in self.layout.components}
        self.units = {}
        for name, group in self.groups.items():
            if group in ("clock tree", "clock gates", "filler and taps"):
                self.units[name] = group
            else:
                self.units[name] = unit_of(name, group, self.top, args.depth)
        attribute(self.layout, self.units, self.groups)
        self.added = self.macro_figures(args)

    def match_table(self):
        components = self.layout.components
        missing = [name for name in components if name not in self.table]
        extra = [name for name in self.table if name not in components]
        if missing or extra:
            example = (missing or extra)[0]
            fail(f"{len(missing)} components of {self.layout.def_path} are not in the instance table "
                 f"and {len(extra)} rows of it are not in the layout (such as {example})")
        for name, master in components.items():
            if self.table[name][0] != master:
                fail(f"{name} is a {master} in the layout and a {self.table[name][0]} in the instance table")

    # Power that sign-off adds to each macro: the configured figure of a
    # memory, or a hardened block's own sign-off figure
    def macro_figures(self, args):
        configured = self.config.get("power", {}).get("macro_mw", {})
        levels = {item.get("name"): item.get("text", "")
                  for item in self.report.get("checks", {}).get("levels", {}).get("items", [])}
        counted = {}
        for note in self.report.get("checks", {}).get("power", {}).get("notes", []):
            match = re.match(r"each (\S+) counts with the ([\d.]+) mW of its own run", note)
            if match:
                counted[match.group(1)] = float(match.group(2))

        self.levels = {}
        added = {}
        for name, group in self.groups.items():
            if group != "macro":
                continue
            master = self.layout.components[name]
            if master in configured:
                added[name] = configured[master] * 1e-3
                continue
            if master not in self.levels:
                if master not in levels:
                    fail(f"no power figure for macro {master}: neither power.macro_mw nor a levels item")
                folder = os.path.dirname(os.path.join(self.root, levels[master].split()[0]))
                if args.level_run and os.path.realpath(folder) != os.path.realpath(args.level_run):
                    fail(f"{self.name} counted {master} from the run in {folder}, not from {args.level_run}")
                level = Run(folder, args)
                figure = level.figures["power_mw"]
                if master in counted and abs(round(figure, 2) - counted[master]) > 0.005:
                    fail(f"{folder} gives {figure:.2f} mW for {master}, and this run counted "
                         f"{counted[master]:.2f} mW; that level was signed off again since")
                self.levels[master] = level
            added[name] = self.levels[master].figures["power_mw"] * 1e-3
        return added

    # Watts of each group and kind, with the figure added to macros
    def by_group(self):
        rows = {group: [0, 0.0, 0.0, 0.0, 0.0] for group in GROUPS}
        for name, group in self.groups.items():
            _, internal, switching, leakage = self.table[name]
            row = rows[group]
            row[0] += 1
            row[1] += internal
            row[2] += switching
            row[3] += leakage
            row[4] += self.added.get(name, 0.0)
        return rows

    def by_unit(self):
        rows = collections.defaultdict(lambda: {"flops": 0, "cells": 0, "sequential": 0.0,
                                                "combinational": 0.0, "macro": 0.0, "other": 0.0})
        for name, group in self.groups.items():
            if group == "filler and taps":
                continue
            cell, internal, switching, leakage = self.table[name]
            row = rows[self.units[name]]
            row["cells"] += 1
            power = internal + switching + leakage + self.added.get(name, 0.0)
            if group in ("sequential", "combinational", "macro"):
                row[group] += power
            else:
                row["other"] += power
            if cell.startswith(FLOP_PREFIXES):
                row["flops"] += 1
        return rows

    def check_totals(self):
        rows = self.by_group()
        total = sum(sum(row[1:]) for row in rows.values()) * 1e3
        recorded = self.figures["power_mw"]
        if abs(total - recorded) > TOLERANCE * recorded:
            fail(f"the groups add up to {total:.3f} mW, and {self.name}'s report gives {recorded:.3f} mW")
        macro = sum(rows["macro"][1:]) * 1e3
        recorded_macro = self.figures["macro_power_mw"]
        if abs(macro - recorded_macro) > TOLERANCE * max(recorded_macro, 1e-9):
            fail(f"the macros add up to {macro:.3f} mW, and {self.name}'s report gives {recorded_macro:.3f} mW")
        return total

    # ------------------------------------------------------------------------
    # Part that follows the valid share
    # ------------------------------------------------------------------------

    # Each group splits into a fixed part (leakage, the macros' added figure,
    # the clock cells that switch at the full clock rate, and the clock-pin
    # power of flops on such a clock) and a part that follows the pixels
    def split(self, valid_port):
        activity = read_activity(os.path.join(self.folder, "activity", "activity.tcl"))
        self.valid_share = port_duty(activity, valid_port)
        if self.valid_share <= 0.0:
            fail(f"{valid_port} is never high in the workload of {self.name}")

        clock_rates = [pin_activity(activity, port)[0] for net in self.layout.clock_nets
                       for port in self.layout.ports.get(net, [])]
        clock_rates = [rate for rate in clock_rates if rate > 0.0]
        if not clock_rates:
            fail(f"no clock port of {self.name} toggles in the workload")

        def ungated(rate):
            return any(abs(rate - clock) <= FULL_RATE_MARGIN * clock for clock in clock_rates)

        def output_rate(name):
            rates = [pin_activity(activity, f"{name}.{pin}")[0] for pin, _ in self.layout.outputs[name]]
            return max(rates, default=0.0)

        def clock_rate(name):
            pins = self.layout.clock_pins(name)
            if not pins:
                fail(f"flop {name} has no clock pin on a net")
            return pin_activity(activity, f"{name}.{pins[0]}")[0]

        # Clock-pin energy of each flop master, from its flops that never
        # change, whose internal power is all clock pin
        energy = {}
        quiet = collections.defaultdict(list)
        every = collections.defaultdict(list)
        still = set()
        for name, group in self.groups.items():
            if group != "sequential":
                continue
            rate = clock_rate(name)
            if output_rate(name) == 0.0:
                still.add(name)
            if rate <= 0.0:
                continue
            per_transition = self.table[name][1] / rate
            every[self.layout.components[name]].append(per_transition)
            if name in still:
                quiet[self.layout.components[name]].append(per_transition)
        for master, values in every.items():
            energy[master] = statistics.median(quiet[master]) if quiet[master] else min(values)
        self.flop_energy = energy

        for level in self.levels.values():
            level.split(valid_port)

        parts = {group: [0.0, 0.0] for group in GROUPS}
        for name, group in self.groups.items():
            _, internal, switching, leakage = self.table[name]
            fixed = leakage
            follows = internal + switching
            if group in ("clock tree", "clock gates") and ungated(output_rate(name)):
                fixed += follows
                follows = 0.0
            elif group == "sequential":
                rate = clock_rate(name)
                clock_part = internal
                if name not in still:
                    clock_part = min(internal, energy.get(self.layout.components[name], 0.0) * rate)
                if ungated(rate):
                    fixed += clock_part
                    follows -= clock_part
            elif group == "macro":
                master = self.layout.components[name]
                if master in self.levels:
                    level_fixed, level_follows, level_share = self.levels[master].split_total
                    fixed += level_fixed
                    follows += level_follows * self.valid_share / level_share
                else:
                    fixed += self.added.get(name, 0.0)
            parts[group][0] += fixed
            parts[group][1] += follows
        self.parts = parts
        self.split_total = (sum(part[0] for part in parts.values()),
                            sum(part[1] for part in parts.values()),
                            self.valid_share)


# =============================================================================
# Report
# =============================================================================

def mw(watts):
    return f"{watts * 1e3:.3f}"


def print_groups(run, total):
    rows = run.by_group()
    figures = run.figures
    kinds = {"slices" if run.layout.components[name] in run.levels else "SRAMs" for name in run.added}
    labels = {"sequential": "sequential (flops)", "macro": f"macro ({' and '.join(sorted(kinds))})"}
    print("Power by group and kind, mW")
    print()
    print(f"{'group':<22} {'cells':>8} {'internal':>10} {'switching':>10} {'leakage':>9} "
          f"{'added':>9} {'total':>9} {'share':>7}")
    sums = [0, 0.0, 0.0, 0.0, 0.0]
    for group in GROUPS:
        row = rows[group]
        power = sum(row[1:])
        sums = [a + b for a, b in zip(sums, row)]
        print(f"{labels.get(group, group):<22} {row[0]:>8} {mw(row[1]):>10} {mw(row[2]):>10} {mw(row[3]):>9} "
              f"{mw(row[4]):>9} {mw(power):>9} {100.0 * power * 1e3 / total:>6.1f}%")
        if group == "clock gates":
            clock = [a + b for a, b in zip(rows["clock tree"], rows["clock gates"])]
            print(f"{'  clock network':<22} {clock[0]:>8} {mw(clock[1]):>10} {mw(clock[2]):>10} "
                  f"{mw(clock[3]):>9} {mw(clock[4]):>9} {mw(sum(clock[1:])):>9} "
                  f"{100.0 * sum(clock[1:]) * 1e3 / total:>6.1f}%")
    print(f"{'total':<22} {sums[0]:>8} {mw(sums[1]):>10} {mw(sums[2]):>10} {mw(sums[3]):>9} "
          f"{mw(sums[4]):>9} {mw(sum(sums[1:])):>9}   workload_ns {figures['workload_ns']:.3f}")
    print()
    recorded = figures["power_mw"]
    print(f"sign-off's figure (power_mw)   {recorded:9.3f} mW, groups differ by "
          f"{100.0 * (total - recorded) / recorded:+.3f}%")
    print(f"sign-off's macro_power_mw      {figures['macro_power_mw']:9.3f} mW, macro group "
          f"{mw(sum(rows['macro'][1:]))} mW")
    if run.levels:
        for master, level in run.levels.items():
            count = sum(1 for name in run.added if run.layout.components[name] == master)
            print(f"each {master} is added at {level.figures['power_mw']:.3f} mW, its own run's figure "
                  f"({level.folder}, {count} instances)")
    else:
        configured = run.config.get("power", {}).get("macro_mw", {})
        for master, figure in sorted(configured.items()):
            count = sum(1 for name in run.added if run.layout.components[name] == master)
            print(f"each {master} is added at {figure:.3f} mW (power.macro_mw, {count} instances)")
    print()

    print("Against sign-off's own groups, mW")
    print()
    clock = sum(rows["clock tree"][1:]) + sum(rows["clock gates"][1:])
    pairs = [("clock", clock, "clock_power_mw"),
             ("sequential", sum(rows["sequential"][1:]), "sequential_power_mw"),
             ("combinational", sum(rows["combinational"][1:]), "combinational_power_mw"),
             ("macro", sum(rows["macro"][1:]), "macro_power_mw")]
    print(f"{'group':<16} {'here':>10} {'sign-off':>10}")
    for label, here, key in pairs:
        theirs = figures.get(key)
        theirs_text = f"{theirs:.3f}" if isinstance(theirs, (int, float)) else "-"
        print(f"{label:<16} {mw(here):>10} {theirs_text:>10}")
    print()


def print_units(run, total):
    rows = run.by_unit()
    apart = ("clock tree", "clock gates", "scan", "spare cells", "unattributed")
    units = sorted((unit for unit in rows if unit not in apart),
                   key=lambda unit: -(rows[unit]["sequential"] + rows[unit]["combinational"]))
    print("Power by unit, mW (macro includes the added figure)")
    print()
    print(f"{'unit':<30} {'flops':>7} {'cells':>8} {'sequential':>11} {'combinational':>14} "
          f"{'clock':>8} {'macro':>9} {'total':>9} {'share':>7}")
    sums = collections.Counter()
    for unit in units + [unit for unit in apart if unit in rows]:
        row = rows[unit]
        power = row["sequential"] + row["combinational"] + row["macro"] + row["other"]
        for key, value in row.items():
            sums[key] += value
        print(f"{unit:<30} {row['flops']:>7} {row['cells']:>8} {mw(row['sequential']):>11} "
              f"{mw(row['combinational']):>14} {mw(row['other']):>8} {mw(row['macro']):>9} {mw(power):>9} "
              f"{100.0 * power * 1e3 / total:>6.1f}%")
    power = sums["sequential"] + sums["combinational"] + sums["macro"] + sums["other"]
    print(f"{'total':<30} {sums['flops']:>7} {sums['cells']:>8} {mw(sums['sequential']):>11} "
          f"{mw(sums['combinational']):>14} {mw(sums['other']):>8} {mw(sums['macro']):>9} {mw(power):>9}")
    print()


def print_estimate(run, duty, source):
    parts = run.parts
    share = run.valid_share
    print(f"Estimate at a valid share of {duty:.3f} ({source}; measured {share:.4f}), outside sign-off, mW")
    print()
    print(f"{'group':<22} {'measured':>10} {'fixed':>10} {'follows':>10} {'estimate':>10}")
    sums = [0.0, 0.0, 0.0, 0.0]
    for group in GROUPS:
        fixed, follows = parts[group]
        estimate = fixed + follows * duty / share
        row = [fixed + follows, fixed, follows, estimate]
        sums = [a + b for a, b in zip(sums, row)]
        print(f"{group:<22} " + " ".join(f"{mw(value):>10}" for value in row))
    print(f"{'total':<22} " + " ".join(f"{mw(value):>10}" for value in sums))
    for master, level in run.levels.items():
        fixed, follows, level_share = level.split_total
        print()
        print(f"each {master}: fixed {mw(fixed)} mW, follows {mw(follows)} mW at its own measured "
              f"share of {level_share:.4f}, so {mw(fixed + follows * duty / level_share)} mW at {duty:.3f}")
    print()
    print("Clock-pin energy of a flop a clock transition, from the flops that never change, fJ")
    print()
    for master, energy in sorted(run.flop_energy.items()):
        print(f"{master:<24} {energy * 1e15:>7.3f}")
    print()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--config")
    parser.add_argument("--lef", action="append")
    parser.add_argument("--depth", type=int, default=2)
    estimate = parser.add_mutually_exclusive_group()
    estimate.add_argument("--duty", type=float)
    estimate.add_argument("--pixel-rate", type=float, help="Mpixel/s on an active line, at the run's own clock")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--valid-port", default="pix_valid")
    parser.add_argument("--level-run", help="the hardened block's run that the top must have counted")
    args = parser.parse_args()

    try:
        run = Run(args.signoff, args)
        total = run.check_totals()
        duty = args.duty
        source = "given"
        if args.pixel_rate is not None:
            period_ns = clock_period_ns(run.report, args.clock)
            duty = args.pixel_rate * period_ns * 1e-3
            source = f"{args.pixel_rate:g} Mpixel/s at {1.0 / period_ns:.4f} GHz"
        if duty is not None:
            if not 0.0 < duty <= 1.0:
                fail(f"a valid share of {duty:.3f}: it must be above 0 and at most 1")
            run.split(args.valid_port)
        if args.level_run and not run.levels:
            fail(f"{run.name} counted no hardened block, and --level-run names {args.level_run}")
    except Failure as error:
        sys.exit(f"power_breakdown: {error}")

    layout = run.layout
    print(f"power of {run.name}, sign-off run {run.folder} (verdict {run.report.get('verdict', '-')})")
    print(f"layout      {layout.def_path}")
    print(f"clock nets  {len(layout.clock_nets)} ({len(layout.marked)} marked USE CLOCK, "
          f"{len(layout.traced)} traced from clock pins)")
    print(f"power       {power_line(run.report)}")
    print(f"workload_ns {run.figures['workload_ns']:.3f}")
    print()
    print_groups(run, total)
    print_units(run, total)
    if duty is not None:
        print_estimate(run, duty, source)


if __name__ == "__main__":
    main()
