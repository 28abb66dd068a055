#!/usr/bin/env python3
"""Write a copy of the register port whose done flag reaches reg_ack two reg_clk edges late.

Two more reg_clk flip-flops follow the done synchronizer, so an access made just before rst_n
asserts raises reg_ack on the fourth reg_clk edge after the assertion instead of the second.
"""

import argparse
import sys

CHANGES = [
    ("    logic        done_seen;\n",
     "    logic        done_seen;\n"
     "    logic        done_early;\n"
     "    logic        done_late;\n"),
    ("        .q     (done_seen)\n    );\n",
     "        .q     (done_early)\n    );\n"
     "\n"
     "    always_ff @(posedge reg_clk or negedge rst_reg_n) begin\n"
     "        if (!rst_reg_n) begin\n"
     "            done_late <= 1'b0;\n"
     "            done_seen <= 1'b0;\n"
     "        end else begin\n"
     "            done_late <= done_early;\n"
     "            done_seen <= done_late;\n"
     "        end\n"
     "    end\n"),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("source", help="rtl/register_port.sv")
    parser.add_argument("copy")
    arguments = parser.parse_args()

    with open(arguments.source) as handle:
        text = handle.read()
    for old, new in CHANGES:
        if text.count(old) != 1:
            sys.exit(f"error: {arguments.source} has not exactly one '{old.strip()}'")
        text = text.replace(old, new)
    with open(arguments.copy, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
