#!/usr/bin/env python3
"""Mutant copies of the RTL for the control-draw survivors of the trial top's run tso1 and for
survivor 4 of the speed grade's draw."""

import argparse
import pathlib
import sys

# number: {file: [(old, new), ...]}
MUTANTS = {
    # Grade survivor 4: the first stage of the request synchronizer alone has no reset, so it keeps
    # sampling the request during rst_n, as the register without a reset that sign-off makes does.
    # The done synchronizer keeps the design's module.
    4: {
        "sync_2ff.sv": [
            ("module sync_2ff (", "module sync_2ff_request ("),
            ("    always_ff @(posedge clk or negedge rst_n) begin\n"
             "        if (!rst_n) begin\n"
             "            meta <= 1'b0;\n"
             "            q <= 1'b0;\n"
             "        end else begin\n"
             "            meta <= d;\n"
             "            q <= meta;\n"
             "        end\n"
             "    end\n",
             "    always_ff @(posedge clk) begin\n"
             "        meta <= d;\n"
             "    end\n"
             "\n"
             "    always_ff @(posedge clk or negedge rst_n) begin\n"
             "        if (!rst_n) begin\n"
             "            q <= 1'b0;\n"
             "        end else begin\n"
             "            q <= meta;\n"
             "        end\n"
             "    end\n"),
        ],
        "register_port.sv": [
            ("    sync_2ff u_request_sync (", "    sync_2ff_request u_request_sync ("),
        ],
    },
    92: {"decimator.sv": [
        ("            end else if (line_stop) begin\n"
         "                in_line <= 1'b0;\n",
         "            end else if (line_stop) begin\n"
         "                in_line <= 1'b1;\n"),
    ]},
    # The state keeps its value through a reset. Every input that moves it is quiet while the
    # units around it are in reset, so this is the register without a reset that sign-off makes.
    93: {"statistics.sv": [
        ("        if (!rst_n) begin\n"
         "            state <= CLEAR_BOTH;\n"
         "            fill_bank <= 1'b0;\n",
         "        if (!rst_n) begin\n"
         "            fill_bank <= 1'b0;\n"),
    ]},
    95: {"settings.sv": [
        ("assign write_edge_near = write & (acc_addr == ADDR_EDGE_NEAR);",
         "assign write_edge_near = write & 1'b0;"),
    ]},
    # Sign-off inverts the register's output, and its hold path reads that output too, so
    # the register toggles on every clock on which it does not load.
    101: {"loop_unit.sv": [
        ("                8'd5: begin\n"
         "                    jump_wanted <= automatic_mode && field_valid && (cut || pending);\n",
         "                8'd5: begin\n"),
        ("    assign withdraw = provisional && field_parity;\n",
         "    assign withdraw = provisional && field_parity;\n"
         "\n"
         "    logic jump_stored;\n"
         "\n"
         "    assign jump_wanted = !jump_stored;\n"
         "\n"
         "    always_ff @(posedge loop_clk) begin\n"
         "        if (state == TARGET && step == 8'd5) begin\n"
         "            jump_stored <= automatic_mode && field_valid && (cut || pending);\n"
         "        end else begin\n"
         "            jump_stored <= jump_wanted;\n"
         "        end\n"
         "    end\n"),
    ]},
    109: {"resampler.sv": [
        ("|| odd_stage[2] != odd_stage[3] ||",
         "|| odd_stage[2] == odd_stage[3] ||"),
    ]},
    # Segment 8 alone takes the changed segment, which the copy of flag_segment.sv holds
    # beside the original.
    111: {
        "flag_segment.sv": [
            ("module flag_segment #(", "module flag_segment_8 #("),
            ("assign timing_entering = h_before != h_stage[0] ||",
             "assign timing_entering = h_before != !h_stage[0] ||"),
        ],
        "flag_delay.sv": [
            ("    flag_segment #(\n        .LENGTH (16)\n    ) u_segment_8 (",
             "    flag_segment_8 #(\n        .LENGTH (16)\n    ) u_segment_8 ("),
        ],
    },
}

BESIDE_ORIGINAL = {(4, "sync_2ff.sv"), (111, "flag_segment.sv")}


def substitute(text, edits, name):
    for old, new in edits:
        found = text.count(old)
        if found != 1:
            sys.exit(f"{name}: {old.strip()!r} found {found} times, expected once")
        text = text.replace(old, new)
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("rtl", type=pathlib.Path)
    parser.add_argument("out", type=pathlib.Path)
    parser.add_argument("numbers", type=int, nargs="*")
    arguments = parser.parse_args()

    for number in arguments.numbers or sorted(MUTANTS):
        folder = arguments.out / f"mutant_{number}"
        folder.mkdir(parents=True, exist_ok=True)
        for name, edits in MUTANTS[number].items():
            text = (arguments.rtl / name).read_text()
            changed = substitute(text, edits, name)
            if (number, name) in BESIDE_ORIGINAL:
                changed = text + "\n" + changed
            (folder / name).write_text(changed)
        print(f"mutant {number}: {folder}")


if __name__ == "__main__":
    main()
