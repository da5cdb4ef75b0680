#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# mutate.py : mutated RTL copies for the mutant proofs
# -----------------------------------------------------------------------------

import argparse
import pathlib
import sys

# =============================================================================
# Mutants
# =============================================================================

# Each entry is written as module <name>_mutant. A name starting with c is the
# control of the proof of the same number, a change that the proof must see.

STEPS_SITE = "    logic [STEP_BITS-1:0]      steps_left;\n"
STEPS_REGISTER = """    always_ff @(posedge clk) begin
        if (start) begin
            steps_stored <= STEP_BITS'(QUOTIENT_WIDTH - 1);
        end else if (running) begin
            steps_stored <= steps_left - 1'b1;
        end else begin
            steps_stored <= steps_left;
        end
    end

    assign quotient = shift;"""


def inverted_step_bit(mask):
    # The flop's Q is inverted for every reader, the hold path included
    return [
        (STEPS_SITE,
         STEPS_SITE + "    logic [STEP_BITS-1:0]      steps_stored;\n"
         f"    assign steps_left = steps_stored ^ STEP_BITS'({mask});\n"),
        ("            steps_left <= STEP_BITS'(QUOTIENT_WIDTH - 1);\n", ""),
        ("            steps_left <= steps_left - 1'b1;\n", ""),
        ("    assign quotient = shift;", STEPS_REGISTER),
    ]


CLEAR_START = """            end else if (start_clear) begin
                phase       <= PHASE_CLEAR;
                beat_index <= '0;
"""

OVERFLOW = "assign overflow        = dividend_wide >= divisor_shifted;"


def overflow_bit_low(bit):
    return [(OVERFLOW, f"assign overflow        = (dividend_wide & ~(WIDE'(1) << {bit})) >= divisor_shifted;")]


MUTANTS = {
    "m5": ("hga_color_matrix", [
        ("            s8_valid  <= 1'b0;\n", "            s8_valid  <= s7_valid;\n"),
    ]),
    "m6": ("hga_divider", overflow_bit_low(4)),
    "c6": ("hga_divider", overflow_bit_low(20)),
    "m17": ("hga_slice_input", [
        ("pix_valid & start_of_frame & apply_pending & ~rst;", "pix_valid & start_of_frame & apply_pending;"),
    ]),
    # start_clear no longer restarts the beat index, which falls through to
    # the branches below it
    "m91": ("hga_readout_engine", [
        (CLEAR_START, """            end else if (start_clear) begin
                phase       <= PHASE_CLEAR;
                if (clearing) begin
                    beat_index <= beat_index + 1'b1;
                end else if (request) begin
                    beat_index <= beat_index + 1'b1;
                end
"""),
    ]),
    "c91": ("hga_readout_engine", [
        (CLEAR_START, """            end else if (start_clear) begin
                phase       <= PHASE_CLEAR;
                beat_index <= 10'd1;
"""),
    ]),
    "m93": ("hga_divider", inverted_step_bit(8)),
    "c93": ("hga_divider", inverted_step_bit(1)),
}

# =============================================================================
# Substitution
# =============================================================================


def substitute(label, text, old, new):
    count = text.count(old)
    if count != 1:
        sys.exit(f"mutate: {label}: pattern found {count} times, expected once:\n{old}")
    return text.replace(old, new)


def write_mutant(name, rtl_dir, out_dir):
    module, edits = MUTANTS[name]
    text = (rtl_dir / f"{module}.sv").read_text()
    for old, new in edits:
        text = substitute(name, text, old, new)
    text = substitute(name, text, f"module {module} ", f"module {module}_mutant ")
    (out_dir / f"{name}.sv").write_text(text)


# The mutant core differs from the reference core only in its readout engine
def write_core(formal_dir, out_dir):
    text = (formal_dir / "core_reference.sv").read_text()
    text = substitute("core", text, "module core_reference ", "module core_mutant ")
    text = substitute("core", text, "hga_readout_engine u_readout", "hga_readout_engine_mutant u_readout")
    (out_dir / "core_mutant.sv").write_text(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", type=pathlib.Path, required=True)
    parser.add_argument("--out", type=pathlib.Path, required=True)
    arguments = parser.parse_args()

    formal_dir = pathlib.Path(__file__).resolve().parent
    arguments.out.mkdir(parents=True, exist_ok=True)
    for name in MUTANTS:
        write_mutant(name, arguments.rtl, arguments.out)
    write_core(formal_dir, arguments.out)


if __name__ == "__main__":
    main()
