#!/usr/bin/env python3
"""Map the changes that eco_diff.py found onto spare cells of the routed layout.

Each changed register's new next state is a function of its old one and a few
other signals. The function is matched to the spare kinds with their inputs
on those signals or on the island's tie nets, one cell if one serves. The
island is the one that needs the fewest cells and the least new wire. A leg
longer than the reach of the specification (a drive-1 gate within the
transition limit at ss) gets a buf_4 spare as a repeater, and that buffer's
own leg stays within the reach that the same derivation gives a buf_4.
Every touched net is routed again on the fix's layers only, so a signal is
taken from a net whose wires already lie on them.
Writes the netlist edits as Tcl for the layout session and a JSON record.
"""

import argparse
import itertools
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_diff  # noqa: E402

PREFIX = "sky130_fd_sc_hd__"
GATE_KINDS = ["mux2_2", "nand2_2", "nor2_2", "a21oi_2", "o21ai_2", "xor2_2", "inv_2", "buf_4"]
BUFFERS = ("buf_", "clkbuf_")


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    start = text.index("\nCOMPONENTS")
    end = text.index("END COMPONENTS")
    components = {}
    for match in re.finditer(r"^\s+- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)",
                             text[start:end], re.M):
        components[match.group(1)] = (match.group(2), int(match.group(3)) / units, int(match.group(4)) / units)
    start = text.index("\nNETS")
    nets = {}
    tops = {}
    for match in re.finditer(r"^\s+- (\S+)((?:\s+\( \S+ \S+ \))+)([^;]*);", text[start:], re.M):
        nets[match.group(1)] = re.findall(r"\( (\S+) (\S+) \)", match.group(2))
        metals = [int(level) for level in re.findall(r"\bmet(\d)\b", match.group(3))]
        metals += [int(level) for level in re.findall(r"\bM\dM(\d)_", match.group(3))]
        tops[match.group(1)] = max(metals, default=0)
    return components, nets, tops


def cell_sizes(path):
    sizes = {}
    for match in re.finditer(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", open(path).read(), re.S):
        sizes[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    return sizes


def reach(path):
    match = re.search(r"SPARE_REACH\)\s+(\d+)", open(path).read())
    if not match:
        sys.exit("eco_map: no SPARE_REACH in %s" % path)
    return int(match.group(1))


def unescape(name):
    return name.replace("\\", "")


class Layout:
    def __init__(self, def_path, lef_path):
        self.components, self.nets, self.top_metal = read_def(def_path)
        self.sizes = cell_sizes(lef_path)
        self.net_of = {}
        for net, pins in self.nets.items():
            for instance, pin in pins:
                self.net_of[(unescape(instance), pin)] = net
        self.by_name = {unescape(name): name for name in self.components}

    def centre(self, instance):
        master, x, y = self.components[self.by_name[instance]]
        width, height = self.sizes.get(master, (0.0, 0.0))
        return x + width / 2, y + height / 2

    def pins(self, net):
        return [(unescape(instance), pin) for instance, pin in self.nets[net] if instance != "PIN"]

    def same_polarity(self, net):
        """The net and its copies behind non-inverting buffers and inverter pairs."""
        found = [net]
        frontier = [(net, False)]
        seen = {net}
        while frontier:
            current, inverted = frontier.pop()
            for instance, pin in self.pins(current):
                master = self.components[self.by_name[instance]][0].replace(PREFIX, "")
                if pin != "A":
                    continue
                if master.startswith(BUFFERS):
                    output, flip = "X", False
                elif master.startswith(("inv_", "clkinv_")):
                    output, flip = "Y", True
                else:
                    continue
                following = self.net_of.get((instance, output))
                if following and following not in seen:
                    seen.add(following)
                    if inverted != flip:
                        pass
                    else:
                        found.append(following)
                    frontier.append((following, inverted != flip))
        return found


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def kind_function(models, kind):
    pins = models[PREFIX + kind]["pins"]
    inputs = sorted(pin for pin, (direction, _) in pins.items() if direction == "input")
    output = [pin for pin, (direction, function) in pins.items() if direction == "output" and function]
    return inputs, output[0], eco_diff.compile_function(pins[output[0]][1])


def matches(models, truth, count):
    """Single spare cells that give the truth table, with pins on signals or ties."""
    found = []
    rows = len(truth)
    for kind in GATE_KINDS:
        inputs, output, expression = kind_function(models, kind)
        function = eval("lambda v, m: " + expression)
        for choice in itertools.product(list(range(count)) + ["LO", "HI"], repeat=len(inputs)):
            if len(set(c for c in choice if c not in ("LO", "HI"))) != count:
                continue
            table = []
            for row in range(rows):
                bits = [(row >> (count - 1 - k)) & 1 for k in range(count)]
                values = {pin: (bits[c] if c not in ("LO", "HI") else int(c == "HI"))
                          for pin, c in zip(inputs, choice)}
                table.append(function(values, 1) & 1)
            if table == truth:
                moved = sum(1 for c in choice if c != "LO")
                found.append((moved, kind, dict(zip(inputs, choice)), output))
    found.sort(key=lambda item: (item[0], GATE_KINDS.index(item[1]), sorted(item[2].items())))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("diff", help="JSON from eco_diff.py")
    parser.add_argument("--def", dest="def_path", required=True, help="the routed DEF")
    parser.add_argument("--lef", required=True, help="the cells' LEF")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--reach", required=True, help="spare_plan.tcl of the layout")
    parser.add_argument("--buffer-reach", required=True, help="spare_plan.py's output for a buf_4")
    parser.add_argument("--layers", required=True, help="the fix's settings, with its top routing layer")
    parser.add_argument("--prefix", default="spare_")
    parser.add_argument("--net-prefix", default="eco_")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    changes = json.load(open(args.diff))["changed"]
    if not changes:
        sys.exit("eco_map: the two netlists agree, so there is nothing to map")
    models = {name: eco_diff.cell_model(body) for name, body in eco_diff.liberty_cells(args.liberty).items()
              if name.startswith(PREFIX)}
    layout = Layout(args.def_path, args.lef)
    gate_reach = reach(args.reach)
    match = re.search(r"ECO_TOP_LAYER\)\s+met(\d)", open(args.layers).read())
    if not match:
        sys.exit("eco_map: no ECO_TOP_LAYER in %s" % args.layers)
    top_metal = int(match.group(1))
    buffer_reach = reach(args.buffer_reach)

    islands = {}
    for name, (master, _, _) in layout.components.items():
        name = unescape(name)
        match = re.match(re.escape(args.prefix) + r"(\w+?)_(%s)_\d+$" % "|".join(
            k.replace(PREFIX, "") for k in [PREFIX + k for k in GATE_KINDS] + [PREFIX + "dfxtp_1", PREFIX + "dfrtp_1", PREFIX + "dlclkp_1"]), name)
        if match:
            islands.setdefault(match.group(1), {}).setdefault(match.group(2), []).append(name)
    used = set()
    edits = []
    record = []

    for change in changes:
        register = change["point"]
        if register not in layout.by_name:
            sys.exit("eco_map: %s is not in the layout" % register)
        load = (register, "D")
        old_net = layout.net_of.get(load)
        if old_net is None:
            sys.exit("eco_map: %s has no D net" % register)
        signals = [[old_net]]
        for name in change["inputs"][1:]:
            source = layout.net_of.get((name, "Q"))
            if source is None:
                sys.exit("eco_map: the layout has no Q net of %s" % name)
            signals.append(layout.same_polarity(source))

        candidates = matches(models, change["truth"], len(signals))
        if not candidates:
            sys.exit("eco_map: no single spare gives %s; a two-cell map is not written" % change["truth"])
        moved, kind, pin_choice, output = candidates[0]

        def nearest(nets, point):
            best = None
            for net in nets:
                if layout.top_metal[net] > top_metal:
                    continue
                for instance, pin in layout.pins(net):
                    if (instance, pin) == load:
                        continue
                    length = distance(layout.centre(instance), point)
                    if best is None or length < best[0]:
                        best = (length, net, instance)
            return best

        def buffer_for(start, end):
            """The free buf_4 nearest the straight way from start to end, within the reach of start."""
            best = None
            for island, kinds in islands.items():
                for cell in kinds.get("buf_4", []):
                    if cell in used:
                        continue
                    where = layout.centre(cell)
                    first = distance(start, where)
                    second = distance(where, end)
                    if first <= gate_reach and second <= buffer_reach:
                        if best is None or first + second < best[0]:
                            best = (first + second, cell, first, second)
            return best

        plans = []
        for island, kinds in sorted(islands.items()):
            free = [cell for cell in kinds.get(kind, []) if cell not in used]
            if not free:
                continue
            cell = free[0]
            where = layout.centre(cell)
            legs = []
            cells = 1
            wire = 0.0
            feasible = True
            for index, nets in enumerate(signals):
                length, net, instance = nearest(nets, where)
                leg = {"signal": change["inputs"][index], "net": net, "from": instance, "length": length}
                if length > gate_reach:
                    repeater = buffer_for(layout.centre(instance), where)
                    if repeater is None:
                        feasible = False
                        break
                    leg["repeater"] = repeater[1]
                    leg["lengths"] = [repeater[2], repeater[3]]
                    cells += 1
                    wire += repeater[0]
                else:
                    wire += length
                legs.append(leg)
            if not feasible:
                continue
            length = distance(where, layout.centre(register))
            out_leg = {"signal": "new next state", "to": register, "length": length}
            if length > gate_reach:
                repeater = buffer_for(where, layout.centre(register))
                if repeater is None:
                    continue
                out_leg["repeater"] = repeater[1]
                out_leg["lengths"] = [repeater[2], repeater[3]]
                cells += 1
                wire += repeater[0]
            else:
                wire += length
            plans.append((cells, wire, island, cell, legs, out_leg))
        if not plans:
            sys.exit("eco_map: no island reaches %s with a free %s" % (register, kind))
        plans.sort(key=lambda plan: (plan[0], plan[1], plan[2]))
        cells, wire, island, cell, legs, out_leg = plans[0]
        used.add(cell)
        for leg in legs + [out_leg]:
            if "repeater" in leg:
                used.add(leg["repeater"])

        # netlist edits
        tie_low = layout.net_of[(cell, next(iter(pin_choice)))]
        base = args.net_prefix + re.sub(r"\W", "_", register.split("$")[0])
        lines = ["# %s: %s of the old next state and %s" % (register, kind, ", ".join(change["inputs"][1:]))]
        touched = {old_net}
        spares = [cell]
        for pin, choice in sorted(pin_choice.items()):
            if choice == "LO":
                continue
            if choice == "HI":
                net = tie_low.replace("_lo", "_hi")
            else:
                leg = legs[choice]
                net = leg["net"]
                if "repeater" in leg:
                    buffered = "%s_%s" % (base, pin.lower())
                    lines += ["set net [odb::dbNet_create $block %s]" % buffered,
                              "eco_move %s A %s" % (leg["repeater"], leg["net"]),
                              "eco_move %s X %s" % (leg["repeater"], buffered)]
                    touched.add(buffered)
                    spares.append(leg["repeater"])
                    net = buffered
            lines.append("eco_move %s %s %s" % (cell, pin, net))
            touched.add(net)
        touched.add(tie_low)
        next_net = base + "_next"
        lines += ["set net [odb::dbNet_create $block %s]" % next_net, "eco_move %s %s %s" % (cell, output, next_net)]
        touched.add(next_net)
        if "repeater" in out_leg:
            buffered = next_net + "_buffered"
            lines += ["set net [odb::dbNet_create $block %s]" % buffered,
                      "eco_move %s A %s" % (out_leg["repeater"], next_net),
                      "eco_move %s X %s" % (out_leg["repeater"], buffered),
                      "eco_move {%s} D %s" % (register, buffered)]
            touched.add(buffered)
            spares.append(out_leg["repeater"])
            touched.add(layout.net_of[(out_leg["repeater"], "A")])
        else:
            lines.append("eco_move {%s} D %s" % (register, next_net))
        for leg in legs:
            if "repeater" in leg:
                touched.add(layout.net_of[(leg["repeater"], "A")])
        high = [net for net in touched if net in layout.top_metal and layout.top_metal[net] > top_metal]
        if high:
            sys.exit("eco_map: %s must be routed again but has wires above met%d" % (", ".join(high), top_metal))
        edits.extend(lines)
        record.append({"register": register, "function": change["truth"], "inputs": change["inputs"],
                       "kind": kind, "pins": pin_choice, "island": island, "spares": spares,
                       "legs": legs + [out_leg], "cells": cells, "wire_um": round(wire, 1),
                       "nets": sorted(touched), "old_net": old_net})
        print("eco_map: %s -> %s in island %s, %d spares, %.0f um of new wire" % (register, kind, island, cells, wire))
        for leg in legs + [out_leg]:
            print("eco_map:   leg %s: %.0f um%s" % (leg["signal"], leg["length"],
                  " via %s (%.0f + %.0f um)" % (leg["repeater"], *leg["lengths"]) if "repeater" in leg else ""))

    header = ["# Generated by scripts/eco_map.py from %s; do not edit" % args.diff,
              "# eco_move INSTANCE PIN NET: the pin leaves its net (a tie or an old one) for NET"]
    with open(args.tcl, "w") as handle:
        handle.write("\n".join(header + edits) + "\n")
    with open(args.output, "w") as handle:
        json.dump({"reach_um": gate_reach, "buffer_reach_um": buffer_reach, "fixes": record,
                   "nets": sorted(set(n for r in record for n in r["nets"])),
                   "spares": sorted(set(s for r in record for s in r["spares"]))}, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
