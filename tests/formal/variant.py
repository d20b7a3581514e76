#!/usr/bin/env python3
# =============================================================================
# variant.py : copies of RTL sources for the mutant proofs
# =============================================================================

import argparse
import os
import sys

# seq_plane_if.sv
RESET_LINE = "      cfg_valid_q  <= 1'b0;\n"
LOAD_LINE = "      cfg_valid_q  <= cfg_valid;\n"
ANCHOR = "  assign pump_granted = pump_grant_q;\n"
PLAIN_FLOP = (
    "  always_ff @(posedge clk) begin\n"
    "    cfg_valid_q <= cfg_valid;\n"
    "  end\n"
    "\n"
)

# seq_regfile.sv
AGE_START = "      cfg_age <= 2'd1;\n"
AGE_START_STUCK = "      cfg_age <= 2'd3;\n"

# seq_fbc.sv
GATE_ENABLE = "    .en     (start_q | valid3_q | ~rst_n),\n"
GATE_ENABLE_STUCK = "    .en     (1'b0 | valid3_q | ~rst_n),\n"

# Edits of each source by variant
# original    the source as it is
# mutant      mutant 97: cfg_valid_q loses its reset and loads at every edge
# held        cfg_valid_q keeps its value through the reset
# start_gate  start_q stuck at 0 in the enable of the accumulate gate
# take_early  bit 1 of the plane access age stuck at 1 at its start, so a
#             plane commit counts as taken two edges before the SRAM write
EDITS = {
    "seq_plane_if.sv": {
        "original": [],
        "mutant": [(RESET_LINE, ""), (LOAD_LINE, ""), (ANCHOR, PLAIN_FLOP + ANCHOR)],
        "held": [(RESET_LINE, "")],
    },
    "seq_regfile.sv": {
        "original": [],
        "take_early": [(AGE_START, AGE_START_STUCK)],
    },
    "seq_fbc.sv": {
        "original": [],
        "start_gate": [(GATE_ENABLE, GATE_ENABLE_STUCK)],
    },
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("variant")
    parser.add_argument("source")
    parser.add_argument("output")
    args = parser.parse_args()

    variants = EDITS.get(os.path.basename(args.source), {})
    if args.variant not in variants:
        sys.exit(f"variant.py: no variant {args.variant!r} of {args.source}")

    with open(args.source) as handle:
        text = handle.read()

    # Every edit must find its line exactly once
    for old, new in variants[args.variant]:
        count = text.count(old)
        if count != 1:
            sys.exit(f"variant.py: {old.strip()!r} found {count} times in {args.source}")
        text = text.replace(old, new)

    with open(args.output, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
