#!/usr/bin/env python3
"""Compare the trial top's boundary slacks, flat against through the block's models.

Reads the per-session tables of scripts/flat_timing.tcl (flat_MODE_CORNER.tsv and
model_MODE_CORNER.tsv in --sessions), writes one line per block pin, check, mode and
corner to --table and the worst of each group, mode and corner to --summary, and
exits 1 on any failure.
"""

import argparse
import collections
import os
import re
import sys

COLUMNS = 9
INPUT_GROUPS = ("vin", "reg_inputs")


def read_session(path, failures):
    """Header fields and {(pin, check): row} of one session table."""
    if not os.path.isfile(path):
        failures.append(f"{path}: no such table")
        return None, {}
    header = {}
    rows = {}
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or not lines[0].startswith("# "):
        failures.append(f"{path}: no header line")
        return None, {}
    words = lines[0][2:].split()
    header["side"], header["mode"], header["corner"] = words[:3]
    for word in words[3:]:
        key, _, value = word.partition("=")
        header[key] = value
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != COLUMNS:
            failures.append(f"{path}:{number}: unparsed line '{line}'")
            continue
        group, pin, check, slack, start, end, clocks, stage, clock = fields
        if slack != "none" and not re.fullmatch(r"-?\d+\.\d+", slack):
            failures.append(f"{path}:{number}: unparsed slack '{slack}'")
            continue
        if (pin, check) in rows:
            failures.append(f"{path}:{number}: {pin} {check} given twice")
            continue
        rows[(pin, check)] = dict(group=group, pin=pin, check=check,
                                  slack=None if slack == "none" else float(slack),
                                  start=start, end=end, clocks=clocks, stage=stage, clock=clock)
    if not rows:
        failures.append(f"{path}: no pin checks")
    return header, rows


def path_problem(row):
    """Why a path does not run between the block pin and its top stage, or None."""
    far = row["start"] if row["group"] in INPUT_GROUPS else row["end"]
    if not re.match(re.escape(row["stage"]) + r"[./]", far):
        side = "from" if row["group"] in INPUT_GROUPS else "to"
        return f"path runs {side} {far}, not {side} {row['stage']}"
    if row["clocks"] != f"{row['clock']}>{row['clock']}":
        return f"path is clocked {row['clocks']}, not {row['clock']}>{row['clock']}"
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sessions", required=True)
    parser.add_argument("--modes", required=True, nargs="+")
    parser.add_argument("--corners", required=True, nargs="+")
    parser.add_argument("--tolerance", type=float, default=0.010)
    parser.add_argument("--model-name", default="model", help="file prefix of the model sessions")
    parser.add_argument("--inputs", help="checksums of the files that the sessions read")
    parser.add_argument("--table", required=True)
    parser.add_argument("--summary", required=True)
    arguments = parser.parse_args()

    failures = []
    lines = []
    worst = {}
    parasitics = set()
    tops = set()
    for mode in arguments.modes:
        for corner in arguments.corners:
            flat_path = os.path.join(arguments.sessions, f"flat_{mode}_{corner}.tsv")
            model_path = os.path.join(arguments.sessions, f"{arguments.model_name}_{mode}_{corner}.tsv")
            flat_header, flat = read_session(flat_path, failures)
            model_header, model = read_session(model_path, failures)
            if flat_header is None or model_header is None:
                continue
            for header, path in ((flat_header, flat_path), (model_header, model_path)):
                if (header["mode"], header["corner"]) != (mode, corner):
                    failures.append(f"{path}: holds {header['mode']} {header['corner']}, not {mode} {corner}")
                parasitics.add(header.get("top_parasitics", "unknown"))
                tops.add(header.get("top", "unknown"))
            for key in sorted(set(flat) | set(model)):
                pin, check = key
                where = f"{mode} {corner} {pin} {check}"
                if key not in flat or key not in model:
                    failures.append(f"{where}: checked on the {'model' if key in model else 'flat'} side only")
                    continue
                flat_row, model_row = flat[key], model[key]
                group = flat_row["group"]
                verdict = "pass"
                difference = None
                if flat_row["slack"] is None and model_row["slack"] is None:
                    failures.append(f"{where}: no path on either side")
                    verdict = "FAIL no path"
                elif flat_row["slack"] is None or model_row["slack"] is None:
                    side = "flat" if flat_row["slack"] is None else "model"
                    failures.append(f"{where}: no path on the {side} side")
                    verdict = f"FAIL no {side} path"
                else:
                    for side, row in (("flat", flat_row), ("model", model_row)):
                        problem = path_problem(row)
                        if problem:
                            failures.append(f"{where}: {side} {problem}")
                            verdict = f"FAIL {side} path"
                    difference = model_row["slack"] - flat_row["slack"]
                    if difference > arguments.tolerance:
                        failures.append(f"{where}: model slack {model_row['slack']:.4f} is {difference * 1000:.1f} ps "
                                        f"better than flat {flat_row['slack']:.4f}")
                        verdict = "FAIL model better"
                lines.append("\t".join([
                    mode, corner, group, pin, check,
                    "none" if flat_row["slack"] is None else f"{flat_row['slack']:.4f}",
                    "none" if model_row["slack"] is None else f"{model_row['slack']:.4f}",
                    "-" if difference is None else f"{difference:.4f}",
                    verdict, flat_row["start"], flat_row["end"]]))

                entry = worst.setdefault((group, mode, corner, check), collections.Counter(
                    pins=0, failed=0, flat=float("inf"), model=float("inf"), difference=float("-inf")))
                entry["pins"] += 1
                entry["failed"] += verdict != "pass"
                if flat_row["slack"] is not None:
                    entry["flat"] = min(entry["flat"], flat_row["slack"])
                if model_row["slack"] is not None:
                    entry["model"] = min(entry["model"], model_row["slack"])
                if difference is not None and difference > entry["difference"]:
                    entry["difference"] = difference
                    entry["worst_pin"] = pin

    top_note = (f"top netlist {', '.join(sorted(tops)) or 'unknown'}, top parasitics "
                f"{', '.join(sorted(parasitics)) or 'unknown'}")
    development = "none" in parasitics or "unknown" in parasitics
    os.makedirs(os.path.dirname(arguments.table) or ".", exist_ok=True)
    with open(arguments.table, "w") as handle:
        handle.write(f"# {top_note}; slacks in ns, difference = model - flat, "
                     f"failure above {arguments.tolerance:.3f}\n")
        handle.write("mode\tcorner\tgroup\tpin\tcheck\tflat\tmodel\tdifference\tverdict\tflat_start\tflat_end\n")
        for line in lines:
            handle.write(line + "\n")

    summary = [f"Boundary slack of the trial top, flat against the block models ({top_note})"]
    if development:
        summary.append("Without the top's parasitics these are development figures, not a sign-off result.")
    summary.append("")
    summary.append(f"{'group':<12} {'mode':<8} {'corner':<13} {'check':<5} {'pins':>4} {'flat':>9} {'model':>9} "
                   f"{'worst diff':>10}  {'at pin':<14} failed")
    order = {name: index for index, name in enumerate(
        ["vin", "vout", "reg_inputs", "reg_outputs"] + arguments.modes + arguments.corners + ["setup", "hold"])}
    for (group, mode, corner, check), entry in sorted(
            worst.items(), key=lambda item: [order.get(name, len(order)) for name in item[0]]):
        difference = entry["difference"]
        summary.append(f"{group:<12} {mode:<8} {corner:<13} {check:<5} {entry['pins']:>4} "
                       f"{entry['flat']:>9.4f} {entry['model']:>9.4f} "
                       f"{difference if difference > float('-inf') else float('nan'):>10.4f}  "
                       f"{entry.get('worst_pin', '-'):<14} {entry['failed']}")
    if arguments.inputs:
        summary.append("")
        summary.append("Inputs (MD5):")
        if os.path.isfile(arguments.inputs):
            summary.extend("  " + line for line in open(arguments.inputs).read().splitlines())
        else:
            failures.append(f"{arguments.inputs}: no checksums of the inputs")
    summary.append("")
    for failure in failures:
        summary.append(f"FAIL {failure}")
    if failures:
        summary.append(f"flat timing: {len(failures)} failures")
    else:
        summary.append(f"flat timing: no model slack more than {arguments.tolerance * 1000:.0f} ps better than flat, "
                       f"{len(lines)} pin checks")
    with open(arguments.summary, "w") as handle:
        handle.write("\n".join(summary) + "\n")
    print("\n".join(summary))
    sys.exit(1 if failures else 0)


main()
