#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# activity_by_unit.py : register and pixel activity of each unit
# -----------------------------------------------------------------------------

import argparse
import collections
import os
import re
import sys

from power_breakdown import (FLOP_PREFIXES, Failure, clock_period_ns, fail, pin_activity, port_duty,
                             read_activity, read_instances, read_report, unit_of)

# Own valid register of a statistics unit: the registered update request of
# an engine, the first valid stage of the preparation, and the accumulate
# flag of the frame statistics. Every other unit takes the pixel input's.
UNIT_VALID = ("r0_valid", "valid_pipe[0]", "accumulate_q")

OUTPUT_PINS = ("Q", "QN")
CLOCK_PIN = "CLK"

# Synthesis names a register mapped with an enable $_DFFE_, $_SDFFE_ or
# $_SDFFCE_, and these are the ones that it can clock gate
ENABLED = re.compile(r"\$_[A-Z]*DFF[A-Z]*E_")


def output_rate(activity, name):
    rates = [activity[f"{name}.{pin}"][0] for pin in OUTPUT_PINS if f"{name}.{pin}" in activity]
    if not rates:
        fail(f"no activity for the output of {name}")
    return max(rates)


# Share of time that a register holds 1, from Q or else from QN
def register_duty(activity, name):
    if f"{name}.Q" in activity:
        return activity[f"{name}.Q"][1]
    return 1.0 - pin_activity(activity, f"{name}.QN")[1]


def unit_valid(activity, flops, unit):
    for register in UNIT_VALID:
        pattern = re.compile(re.escape(f"{unit}.{register}") + r"(\$\S*)?")
        found = sorted(name for name in flops if pattern.fullmatch(name))
        if found:
            return register_duty(activity, found[0]), register
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--depth", type=int, default=2)
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--valid-port", default="pix_valid")
    args = parser.parse_args()

    try:
        report = read_report(args.signoff)
        frequency = 1.0 / (clock_period_ns(report, args.clock) * 1e-9)
        table = read_instances(os.path.join(args.signoff, "power", "instances.tsv"))
        activity = read_activity(os.path.join(args.signoff, "activity", "activity.tcl"))
        pixel_share = port_duty(activity, args.valid_port)

        units = collections.defaultdict(list)
        for name, (cell, _, _, _) in table.items():
            if not cell.startswith(FLOP_PREFIXES):
                continue
            unit = unit_of(name, "sequential", report["top"], args.depth)
            changes = output_rate(activity, name) / frequency
            clocked = pin_activity(activity, f"{name}.{CLOCK_PIN}")[0] / (2.0 * frequency)
            units[unit].append((name, changes, clocked))
        if not units:
            fail(f"no flops in the instance table of {report['name']}")

        rows = []
        for unit, flops in units.items():
            names = [name for name, _, _ in flops]
            changes = [value for _, value, _ in flops]
            clocked = [value for _, _, value in flops]
            valid = unit_valid(activity, names, unit) or (pixel_share, f"{args.valid_port} port")
            rows.append((unit, len(flops), sum(1 for name in names if ENABLED.search(name)) / len(flops),
                         sum(changes) / len(flops), max(changes),
                         sum(1 for value in changes if value == 0.0) / len(flops),
                         sum(clocked) / len(flops), valid[0], valid[1]))
    except Failure as error:
        sys.exit(f"activity_by_unit: {error}")

    spares = [row for row in rows if row[0] == "spare cells"]
    rows = sorted((row for row in rows if row[0] != "spare cells"), key=lambda row: -row[1])
    flops = sum(row[1] for row in rows)
    print(f"activity of {report['name']}, sign-off run {args.signoff}")
    print(f"clock       {args.clock} at {frequency / 1e9:.4f} GHz")
    print(f"workload_ns {report['figures']['workload_ns']:.3f}")
    print(f"valid share {pixel_share:.4f} ({args.valid_port} duty)")
    print()
    print("Flops with a synthesis enable; share of cycles in which a flop takes a new value (Q or QN")
    print("transitions a second over the clock frequency), in the mean over the unit and in its busiest")
    print("flop; flops that never change; clock edges reaching the flops; share of cycles with a valid pixel")
    print()
    print(f"{'unit':<30} {'flops':>6} {'enabled':>8} {'new value':>10} {'busiest':>8} {'never':>7} "
          f"{'clocked':>8} {'valid':>7}   valid from")
    for unit, count, enabled, mean, busiest, never, clocked, valid, source in rows:
        print(f"{unit:<30} {count:>6} {enabled:>8.1%} {mean:>10.4f} {busiest:>8.4f} {never:>7.1%} "
              f"{clocked:>8.3f} {valid:>7.4f}   {source}")

    def weighted(column):
        return sum(row[1] * row[column] for row in rows) / flops

    print(f"{'all':<30} {flops:>6} {weighted(2):>8.1%} {weighted(3):>10.4f} {max(row[4] for row in rows):>8.4f} "
          f"{weighted(5):>7.1%} {weighted(6):>8.3f}")
    if spares:
        print()
        print(f"{spares[0][1]} spare flops are left out.")


if __name__ == "__main__":
    main()
