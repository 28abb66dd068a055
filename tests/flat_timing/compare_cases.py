#!/usr/bin/env python3
"""Session tables that scripts/flat_timing.py must reject, each with the failure it must print.

Usage: compare_cases.py FOLDER. Each case gets its own folder below FOLDER.
"""

import os
import subprocess
import sys

HEADER = "# {side} func ss_100C_1v60 top=top.v top_parasitics=extracted block=block\n"
GOOD = {
    ("vin_l_y[0]", "setup"): "vin\tvin_l_y[0]\tsetup\t{slack}\tu_receiver.l_y_out[0]$_DFF_P_/Q\t{end}\tclk>clk\tu_receiver\tclk",
    ("vout_l_y[0]", "hold"): "vout\tvout_l_y[0]\thold\t{slack}\t{start}\tu_formatter.l_y_out[0]$_DFF_P_/D\tclk>clk\tu_formatter\tclk",
}


def table(side, slacks, edit=None):
    rows = []
    for key, template in GOOD.items():
        row = template.format(slack=slacks[key], start="u_dbc/u_out.q_reg/Q", end="u_dbc/u_capture.cap_reg/D")
        rows.append(row)
    text = HEADER.format(side=side) + "\n".join(rows) + "\n"
    return edit(text) if edit else text


CASES = {
    "passes": (None, None, None),
    "model_better": (None, lambda text: text.replace("\t1.0000\t", "\t1.0200\t", 1),
                     "vin_l_y[0] setup: model slack 1.0200 is 20.0 ps better than flat 1.0000"),
    "no_flat_path": (lambda text: text.replace("\t1.0000\t", "\tnone\t", 1), None,
                     "vin_l_y[0] setup: no path on the flat side"),
    "pin_missing": (None, lambda text: "\n".join(line for line in text.splitlines() if "vout_l_y[0]" not in line) + "\n",
                    "vout_l_y[0] hold: checked on the flat side only"),
    "wrong_stage": (lambda text: text.replace("u_formatter.l_y_out", "u_host.l_y_out", 1), None,
                    "vout_l_y[0] hold: flat path runs to u_host.l_y_out[0]$_DFF_P_/D, not to u_formatter"),
    "wrong_clock": (lambda text: text.replace("clk>clk\tu_receiver", "reg_clk>clk\tu_receiver", 1), None,
                    "vin_l_y[0] setup: flat path is clocked reg_clk>clk, not clk>clk"),
    "unparsed": (lambda text: text + "vin\tvin_l_y[1]\tsetup\n", None, "unparsed line"),
}

folder = sys.argv[1]
slacks = {("vin_l_y[0]", "setup"): "1.0000", ("vout_l_y[0]", "hold"): "0.5000"}
failures = 0
for name, (flat_edit, model_edit, expected) in CASES.items():
    sessions = os.path.join(folder, name)
    os.makedirs(sessions, exist_ok=True)
    with open(os.path.join(sessions, "flat_func_ss_100C_1v60.tsv"), "w") as handle:
        handle.write(table("flat", slacks, flat_edit))
    with open(os.path.join(sessions, "model_func_ss_100C_1v60.tsv"), "w") as handle:
        handle.write(table("model", slacks, model_edit))
    result = subprocess.run([sys.executable, "scripts/flat_timing.py", "--sessions", sessions,
                             "--modes", "func", "--corners", "ss_100C_1v60",
                             "--table", os.path.join(sessions, "table.tsv"),
                             "--summary", os.path.join(sessions, "summary.txt")],
                            capture_output=True, text=True)
    if expected is None:
        passed = result.returncode == 0
    else:
        passed = result.returncode == 1 and any(
            line.startswith("FAIL") and expected in line for line in result.stdout.splitlines())
    print(f"{'ok  ' if passed else 'FAIL'} {name}")
    failures += not passed
sys.exit(1 if failures else 0)
