#!/usr/bin/env python3
"""Paths under the spare-fix guard of scripts/grade_timing.tcl, by class, in every mode."""

import argparse
import collections
import os
import re
import sys

MODES = ("func", "shift", "capture")
GUARD_NS = 1.1
RESETS = {"rst_n", "reg_rst_n"}
NAMED = ("resampler_luma", "resampler_chroma", "matcher_sums", "reset_rst_n", "reset_reg_rst_n", "crossing_clk_reg",
         "crossing_reg_clk", "sram_read", "sram_write", "port_vin", "port_vout", "port_register_in",
         "port_register_out")
PIN = re.compile(r"^\s*((?:-?\d+\.\d+\s+|\d+\s+)*)([\^v])\s+(\S+)\s+\(([^)]*)\)\s*$")
CLOCKED = re.compile(r"clocked by (\w+)")


class ParseError(Exception):
    pass


def unit_of(name):
    """Hierarchy of an instance or pin, without the leaf and the inner names of RTL units."""
    if "/" in name:
        name = name.rsplit("/", 1)[0]
    parts = name.split(".")
    return ".".join(parts[:-1]) if len(parts) > 1 else ""


def parse(path):
    paths = []
    current = None
    state = None
    with open(path) as handle:
        lines = handle.read().splitlines()
    for number, line in enumerate(lines, 1):
        if line.startswith("Startpoint: "):
            current = {"start": line.split()[1], "pins": [], "file": path, "line": number}
            state = "start"
        elif current is None:
            continue
        elif line.startswith("Endpoint: "):
            current["end"] = line.split()[1]
            state = "end"
        elif state in ("start", "end") and CLOCKED.search(line):
            current[state + "_clock"] = CLOCKED.search(line).group(1)
        elif line.strip().startswith("(") and state in ("start", "end"):
            current[state + "_kind"] = line.strip()
        elif line.startswith("Path Group: "):
            current["group"] = line.split(": ", 1)[1].strip()
            state = "table"
        elif state == "table" and line.strip().endswith("data arrival time"):
            state = "required"
        elif state == "table":
            match = PIN.match(line)
            if match:
                numbers = match.group(1).split()
                # output pins carry fanout and capacitance, input pins slew only
                current["pins"].append({"numbers": [float(n) for n in numbers], "pin": match.group(3),
                                        "cell": match.group(4), "output": len(numbers) >= 5})
        elif state == "required" and "slack (" in line:
            current["slack"] = float(line.split()[0])
            if not current["pins"]:
                raise ParseError(f"{path}:{current['line']}: a path without pins")
            paths.append(current)
            current = None
            state = None
    if current is not None:
        raise ParseError(f"{path}: the last path has no slack line")
    return paths


BUFFER = re.compile(r"sky130_fd_sc_hd__(buf|clkbuf|bufinv|dlygate|dlymetal)")


def delays(path):
    """Launch time, cells and logic levels after the launch, and their cell and wire delays."""
    pins = path["pins"]
    launch = pins[0]["numbers"][-1]
    logic = wire = 0.0
    cells = depth = 0
    # the first pin is the launching register's clock pin or the input port
    for index, pin in enumerate(pins[1:], 1):
        delay = pin["numbers"][-2]
        if pin["output"]:
            logic += delay
            # the launching register's clock-to-output is logic delay but no cell of the path
            if index == 1 and "/" in pins[0]["pin"]:
                continue
            cells += 1
            depth += 0 if BUFFER.match(pin["cell"]) else 1
        else:
            wire += delay
    return launch, cells, depth, logic, wire


def classify(path):
    start, end = path["start"], path["end"]
    start_cell = path["pins"][0]["cell"]
    end_cell = path["pins"][-1]["cell"]
    end_pin = path["pins"][-1]["pin"].rsplit("/", 1)[-1]
    if start in RESETS:
        return "reset port to recovery check" if end_pin in ("RESET_B", "SET_B") else "reset port to data pin"
    if path["group"] == "asynchronous" or end_pin in ("RESET_B", "SET_B"):
        return f"reset distribution from {unit_of(start) or start}"
    if "/" not in path["pins"][0]["pin"] or start_cell in ("in", "inout"):
        return "port in: " + re.sub(r"\[.*", "", start).rstrip("_0123456789")
    if end_cell in ("out", "inout") or "/" not in path["pins"][-1]["pin"]:
        return "port out: " + re.sub(r"\[.*", "", end).rstrip("_0123456789")
    if path.get("start_clock") and path.get("end_clock") and path["start_clock"] != path["end_clock"]:
        return f"crossing {path['start_clock']} to {path['end_clock']}"
    if start_cell.startswith("sky130_sram"):
        return "SRAM read"
    if end_cell.startswith("sky130_sram"):
        return "SRAM write or address"
    if end_cell.startswith("sky130_fd_sc_hd__sdlclkp"):
        return f"clock gate enable in {unit_of(end) or 'top'}"
    return f"{unit_of(start) or 'top'} to {unit_of(end) or 'top'}"


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="the folder of MODE.paths and MODE.figures")
    parser.add_argument("--guard", type=float, default=GUARD_NS)
    arguments = parser.parse_args(argv)

    classes = collections.OrderedDict()
    print(f"{'mode':8} {'setup_ss':>9} {'hold_ff':>8} {'failing':>8} {'under_guard':>12}")
    for mode in MODES:
        figures_path = os.path.join(arguments.folder, f"{mode}.figures")
        paths_path = os.path.join(arguments.folder, f"{mode}.paths")
        for needed in (figures_path, paths_path):
            if not os.path.isfile(needed):
                print(f"FAIL: no {needed}", file=sys.stderr)
                return 1
        figures = dict(line.split() for line in open(figures_path) if line.strip())
        try:
            paths = parse(paths_path)
        except ParseError as error:
            print(f"FAIL: {error}", file=sys.stderr)
            return 1
        if len(paths) != int(figures["endpoints_under_guard"]):
            print(f"FAIL: {paths_path} holds {len(paths)} paths, the figures "
                  f"{figures['endpoints_under_guard']} endpoints under the guard", file=sys.stderr)
            return 1
        print(f"{mode:8} {float(figures['setup_ss_ns']):9.3f} {float(figures['hold_ff_ns']):8.3f} "
              f"{figures['endpoints_failing']:>8} {figures['endpoints_under_guard']:>12}")
        for path in paths:
            entry = classes.setdefault(classify(path), {"modes": set(), "ends": set(), "worst": None})
            entry["modes"].add(mode)
            entry["ends"].add(path["end"])
            if entry["worst"] is None or path["slack"] < entry["worst"]["slack"]:
                entry["worst"] = dict(path, mode=mode)

    print()
    print(f"{'class':50} {'ends':>4} {'worst':>6} {'short':>5} {'launch':>6} {'cells':>5} {'depth':>5} {'logic':>5}"
          f" {'wire':>5}  modes; worst path")
    for name, entry in sorted(classes.items(), key=lambda item: item[1]["worst"]["slack"]):
        worst = entry["worst"]
        launch, cells, depth, logic, wire = delays(worst)
        shortfall = max(0.0, arguments.guard - worst["slack"])
        modes = ",".join(mode for mode in MODES if mode in entry["modes"])
        print(f"{name:50} {len(entry['ends']):4d} {worst['slack']:6.3f} {shortfall:5.3f} {launch:6.2f} {cells:5d} {depth:5d}"
              f" {logic:5.2f} {wire:5.2f}  {modes}; {worst['start']} -> {worst['end']}")

    # The worst path of each named class in any mode, under the guard or not
    print()
    print(f"{'named class':18} {'mode':8} {'worst':>6} {'short':>5} {'launch':>6} {'cells':>5} {'depth':>5} {'logic':>5}"
          f" {'wire':>5}  worst path")
    for name in NAMED:
        worst = None
        for mode in MODES:
            named_path = os.path.join(arguments.folder, f"{mode}.class_{name}.paths")
            if not os.path.isfile(named_path):
                print(f"FAIL: no {named_path}", file=sys.stderr)
                return 1
            try:
                paths = parse(named_path)
            except ParseError as error:
                print(f"FAIL: {error}", file=sys.stderr)
                return 1
            for path in paths:
                if worst is None or path["slack"] < worst["slack"]:
                    worst = dict(path, mode=mode)
        if worst is None:
            print(f"{name:18} {'-':8} no path in any mode")
            continue
        launch, cells, depth, logic, wire = delays(worst)
        shortfall = max(0.0, arguments.guard - worst["slack"])
        print(f"{name:18} {worst['mode']:8} {worst['slack']:6.3f} {shortfall:5.3f} {launch:6.2f} {cells:5d} {depth:5d}"
              f" {logic:5.2f} {wire:5.2f}  {worst['start']} -> {worst['end']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
