#!/usr/bin/env python3
# =============================================================================
# variant.py : copies of seq_plane_if.sv for the mutant proof
# =============================================================================

import argparse
import sys

RESET_LINE = "      cfg_valid_q  <= 1'b0;\n"
LOAD_LINE = "      cfg_valid_q  <= cfg_valid;\n"
ANCHOR = "  assign pump_granted = pump_grant_q;\n"
PLAIN_FLOP = (
    "  always_ff @(posedge clk) begin\n"
    "    cfg_valid_q <= cfg_valid;\n"
    "  end\n"
    "\n"
)

# original  the source as it is
# mutant    mutant 97: cfg_valid_q loses its reset and loads at every edge
# held      cfg_valid_q keeps its value through the reset
EDITS = {
    "original": [],
    "mutant": [(RESET_LINE, ""), (LOAD_LINE, ""), (ANCHOR, PLAIN_FLOP + ANCHOR)],
    "held": [(RESET_LINE, "")],
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("variant", choices=sorted(EDITS))
    parser.add_argument("source")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.source) as handle:
        text = handle.read()

    # Every edit must find its line exactly once
    for old, new in EDITS[args.variant]:
        count = text.count(old)
        if count != 1:
            sys.exit(f"variant.py: {old.strip()!r} found {count} times in {args.source}")
        text = text.replace(old, new)

    with open(args.output, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
