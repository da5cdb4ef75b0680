#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# refer_to_mean.py : top hand-off SDC with port delays from the mean
# -----------------------------------------------------------------------------

import argparse
import collections
import re
import sys

DELAY = re.compile(r"^(set_(input|output)_delay) (-?[\d.]+) (-clock \[get_clocks \{(\S+)\}\] .*)"
                   r"-reference_pin \[get_pins \{(.+?)\}\] (.*)$")


def read_arrivals(path):
    arrivals = collections.defaultdict(dict)
    with open(path) as table:
        for line in table:
            clock, pin, arrival, _ = line.rstrip("\n").split("\t")
            arrivals[clock][pin] = float(arrival)
    return arrivals


# The register whose offset from the clock's mean changes least from corner
# to corner, to the tenth of a picosecond, and the correction that centres
# that offset. Ties go to the smaller correction, then to the name.
def reference(by_corner):
    means = {corner: sum(pins.values()) / len(pins) for corner, pins in by_corner.items()}
    common = set.intersection(*(set(pins) for pins in by_corner.values()))
    ranked = []
    for pin in common:
        offsets = [by_corner[corner][pin] - means[corner] for corner in by_corner]
        correction = round((max(offsets) + min(offsets)) / 2, 1)
        ranked.append((round((max(offsets) - min(offsets)) / 2, 1), abs(correction), pin, correction))
    _, _, pin, correction = min(ranked)
    offsets = {corner: by_corner[corner][pin] - means[corner] for corner in by_corner}
    return pin, correction, means, offsets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--raw", required=True, help="constraints as the timer writes them")
    parser.add_argument("--arrivals", nargs="+", required=True, metavar="CORNER=TABLE")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    tables = dict(item.split("=", 1) for item in args.arrivals)
    arrivals = {corner: read_arrivals(path) for corner, path in tables.items()}
    clocks = set.intersection(*(set(table) for table in arrivals.values()))

    with open(args.raw) as raw:
        lines = raw.read().splitlines()

    referenced = {DELAY.match(line).group(5) for line in lines if DELAY.match(line)}
    if not referenced:
        sys.exit(f"{args.raw}: no port delay with a reference pin")
    if referenced - clocks:
        sys.exit(f"{args.raw}: no arrivals for {', '.join(sorted(referenced - clocks))}")

    chosen = {clock: reference({corner: arrivals[corner][clock] for corner in arrivals})
              for clock in sorted(referenced)}

    # Inputs arrive the correction earlier and outputs are required the
    # correction later, so that both count from the mean
    written = []
    count = 0
    for line in lines:
        match = DELAY.match(line)
        if not match:
            written.append(line)
            continue
        command, direction, value, clock_part, clock, _, rest = match.groups()
        pin, correction, _, _ = chosen[clock]
        delay = float(value) - correction if direction == "input" else float(value) + correction
        written.append(f"{command} {delay:.4f} {clock_part}-reference_pin [get_pins {{{pin}}}] {rest}")
        count += 1

    header = ["# Port delays count from the mean clock arrival at the top's registers.",
              "# Each clock's delays name one reference register and take out its",
              "# offset from that mean: inputs less the correction, outputs plus it."]
    for clock, (pin, correction, means, offsets) in chosen.items():
        header.append(f"# {clock}: reference {pin}, correction {correction:+.1f} ps")
        for corner in tables:
            header.append(f"#   {corner}: mean {means[corner]:.1f} ps, reference {offsets[corner]:+.2f} ps "
                          f"from it, {offsets[corner] - correction:+.2f} ps after the correction")

    with open(args.output, "w") as output:
        output.write("\n".join(header + written) + "\n")
    for line in header[3:]:
        print(line[2:])
    print(f"{count} port delays written to {args.output}")


if __name__ == "__main__":
    main()
