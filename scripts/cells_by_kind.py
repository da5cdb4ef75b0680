#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# cells_by_kind.py : routed cells of one level counted by kind
# -----------------------------------------------------------------------------

import argparse
import collections
import re
import sys

# =============================================================================
# Kinds
# =============================================================================

# A component takes the first kind whose instance name and master both match.
# Names follow the flow: synthesis keeps register names from the RTL (with a
# "$_" cell suffix) and numbers the rest (_123_), and each layout step names
# the buffers that it inserts. A component that matches no kind stops the
# count, so a new step of the flow cannot slip into the wrong line.
REGISTER = r".*\$_.*"
STANDARD = r".*_ASAP7_75t_(R|L|SL)"
BUFFER = r"(BUF|INV|HB|CKINVDC)\S*_ASAP7_75t_(R|L|SL)"

KINDS = [
    # kind                   instance name                                           master
    ("fill",                 r"FILLER_\d+(_\d+)*",                                   r"FILLER\S*"),
    ("taps and end caps",    r"(TAP_TAPCELL_ROW_\d+(_\d+)*|PHY_EDGE_ROW_\S+)",       r"TAPCELL\S*"),
    ("SRAM macros",          r"\S+\.u_sram\.u_macro",                                r"fakeregfile_128x64"),
    ("slices",               r"u_slice_[0-7]",                                       r"hga_slice"),
    ("spare cells",          r"spare_\d+_(\d+|low\d+)",                             STANDARD),
    ("tie cells",            r"\S+",                                                 r"TIE(HI|LO)\S*"),
    ("synthesis logic",      r"_\d+_",                                               STANDARD),
    ("scan flops",           REGISTER,                                               r"SDF\S*"),
    ("clock gates",          r"(\S+\.u_icg|clockgate\$_\d+)",                        r"ICG\S*"),
    ("clock tree buffers",   r"(clkbuf_\S+|clk_(root|centre|branch_east|branch_west)\d+"
                             r"|clk_leaf_u_slice_\d+)",                              BUFFER),
    ("hold buffers",         r"hold\d+",                                             BUFFER),
    ("port buffers",         r"(input|output|port_buffer)\d+",                       BUFFER),
    ("repair buffers",       r"(rebuffer|load_slew|max_length|split|wire)\d+",       BUFFER),
    ("late-change repeaters", r"eco_(north|channel|port)\d+",                         BUFFER),
]

# Kinds that make up the placed count, in the report's order. Spare cells
# are counted on a line of their own, and fill, taps, macros and slices are
# listed apart.
PLACED_KINDS = ["synthesis logic", "scan flops", "clock gates", "tie cells", "clock tree buffers",
                "hold buffers", "port buffers", "repair buffers", "late-change repeaters"]

COMPILED = [(kind, re.compile(name), re.compile(master)) for kind, name, master in KINDS]


def kind_of(name, master):
    for kind, name_pattern, master_pattern in COMPILED:
        if name_pattern.fullmatch(name) and master_pattern.fullmatch(master):
            return kind
    return None


# =============================================================================
# DEF components
# =============================================================================

def components(path):
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS "):
                inside = True
            elif line.startswith("END COMPONENTS"):
                return
            elif inside:
                words = line.split()
                if len(words) >= 3 and words[0] == "-":
                    yield words[1].replace("\\", ""), words[2]
    sys.exit(f"{path}: no COMPONENTS section")


# =============================================================================
# Count
# =============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    args = parser.parse_args()

    counts = collections.Counter()
    masters = collections.defaultdict(collections.Counter)
    unknown = collections.Counter()
    for name, master in components(args.def_file):
        kind = kind_of(name, master)
        if kind is None:
            pattern = re.sub(r"\d+", "N", name)
            unknown[(pattern, master)] += 1
            continue
        counts[kind] += 1
        masters[kind][re.sub(r"x[0-9p]+[A-Za-z]*_ASAP7_75t_(R|L|SL)$", "", master)] += 1

    if unknown:
        for (pattern, master), count in unknown.most_common(20):
            print(f"unclassified: {count:8d}  {pattern}  {master}", file=sys.stderr)
        sys.exit(f"{args.def_file}: {sum(unknown.values())} components match no kind")

    placed = sum(counts[kind] for kind in PLACED_KINDS)
    print(f"routed cells by kind, {args.def_file}")
    print()
    print(f"{'kind':<22} {'cells':>9} {'share':>7}   masters")
    for kind in PLACED_KINDS:
        share = 100.0 * counts[kind] / placed if placed else 0.0
        common = ", ".join(f"{master} {count}" for master, count in masters[kind].most_common(4))
        print(f"{kind:<22} {counts[kind]:>9} {share:>6.1f}%   {common}")
    print(f"{'placed cells':<22} {placed:>9}")
    spares = counts["spare cells"]
    common = ", ".join(f"{master} {count}" for master, count in sorted(masters["spare cells"].items()))
    print(f"{'spare cells':<22} {spares:>9} {100.0 * spares / placed if placed else 0.0:>6.1f}%   {common}")
    print(f"{'placed with spares':<22} {placed + spares:>9}")
    print()
    print("not counted")
    for kind, _, _ in KINDS:
        if kind not in PLACED_KINDS and kind != "spare cells" and counts[kind]:
            print(f"{kind:<22} {counts[kind]:>9}")


if __name__ == "__main__":
    main()
