#!/usr/bin/env python3
"""Find the registers whose next state differs between two gate netlists.

Both netlists are simulated on the same random values of their inputs, the
flip-flops' states and the macros' outputs, matched by name, and every
compare point (a flip-flop's next state, a clock gate's enable, a macro or
port input) is compared. For each changed point the new function is then
written over the old point and the signals that only the new cone reads, as
a truth table. Simulation finds the change; the proof is the equivalence
check of the patched layout against the patched synthesis.
"""

import argparse
import json
import random
import re
import sys

WORDS = 4096


def liberty_cells(path):
    text = open(path).read()
    cells = {}
    for match in re.finditer(r'\n\s*cell\s*\(\s*"?([\w]+)"?\s*\)\s*\{', text):
        name = match.group(1)
        start = match.end()
        depth = 1
        index = start
        while depth:
            brace = text.find("{", index)
            close = text.find("}", index)
            if brace != -1 and brace < close:
                depth += 1
                index = brace + 1
            else:
                depth -= 1
                index = close + 1
        cells[name] = text[start:index]
    return cells


def cell_model(body):
    pins = {}
    for match in re.finditer(r'\n\s*pin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
        start = match.end()
        end = body.find("\n        }", start)
        section = body[start:end if end > 0 else len(body)]
        direction = re.search(r'direction\s*:\s*"?(\w+)"?', section)
        function = re.search(r'\bfunction\s*:\s*"([^"]*)"', section)
        pins[match.group(1)] = (direction.group(1) if direction else None,
                                function.group(1) if function else None)
    model = {"pins": pins}
    ff = re.search(r'\bff\s*\(\s*"?(\w+)"?\s*,\s*"?(\w+)"?\s*\)\s*\{([^}]*)\}', body)
    if ff:
        next_state = re.search(r'next_state\s*:\s*"([^"]*)"', ff.group(3))
        model["ff"] = (ff.group(1), ff.group(2), next_state.group(1))
    latch = re.search(r'\blatch\s*\(', body)
    if latch:
        model["latch"] = True
    if re.search(r'clock_gating_integrated_cell', body):
        model["clock_gate"] = True
    return model


TOKEN = re.compile(r"\s*(\(|\)|!|'|&|\*|\||\+|\^|[A-Za-z_]\w*|1|0)")


def compile_function(text):
    """Liberty function to a Python expression over the dict v, with mask m."""
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            if text[position:].strip() == "":
                break
            raise ValueError("cannot read function %r" % text)
        tokens.append(match.group(1))
        position = match.end()

    def parse_or(index):
        left, index = parse_xor(index)
        while index < len(tokens) and tokens[index] in ("|", "+"):
            right, index = parse_xor(index + 1)
            left = "(%s|%s)" % (left, right)
        return left, index

    def parse_xor(index):
        left, index = parse_and(index)
        while index < len(tokens) and tokens[index] == "^":
            right, index = parse_and(index + 1)
            left = "(%s^%s)" % (left, right)
        return left, index

    def parse_and(index):
        left, index = parse_unary(index)
        while index < len(tokens) and (tokens[index] in ("&", "*") or tokens[index] in ("(", "!") or
                                       re.match(r"[A-Za-z_01]", tokens[index])):
            if tokens[index] in ("&", "*"):
                index += 1
            right, index = parse_unary(index)
            left = "(%s&%s)" % (left, right)
        return left, index

    def parse_unary(index):
        if tokens[index] == "!":
            inner, index = parse_unary(index + 1)
            value = "(m^%s)" % inner
        elif tokens[index] == "(":
            value, index = parse_or(index + 1)
            if tokens[index] != ")":
                raise ValueError("unbalanced function %r" % text)
            index += 1
        elif tokens[index] == "1":
            value, index = "m", index + 1
        elif tokens[index] == "0":
            value, index = "0", index + 1
        else:
            value, index = "v[%r]" % tokens[index], index + 1
        while index < len(tokens) and tokens[index] == "'":
            value = "(m^%s)" % value
            index += 1
        return value, index

    expression, index = parse_or(0)
    if index != len(tokens):
        raise ValueError("cannot read function %r" % text)
    return expression


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    module = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*)\bendmodule", text, re.S)
    body = module.group(3)
    widths = {}
    ports = {"input": [], "output": []}
    for match in re.finditer(r"^\s*(input|output|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)\s*;", body, re.M):
        kind, high, low, name = match.groups()
        name = name.lstrip("\\")
        bits = [f"{name}[{i}]" for i in range(int(low), int(high) + 1)] if high else [name]
        widths[name] = list(reversed(bits))
        if kind in ports:
            ports[kind].extend(bits)

    def net_list(expression):
        expression = expression.strip()
        if not expression:
            return []
        if expression.startswith("{"):
            parts = re.findall(r"\\\S+|[^,{}\s]+", expression[1:-1])
            result = []
            for part in parts:
                result.extend(net_list(part))
            return result
        if re.fullmatch(r"\d+'b[01]+", expression):
            return ["1'b" + bit for bit in expression.split("'b")[1]]
        name = expression.lstrip("\\").strip()
        if name in widths and len(widths[name]) > 1:
            return widths[name]
        return [name]

    instances = []
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    for match in pattern.finditer(body):
        cell, name, connections = match.groups()
        if cell in ("input", "output", "wire", "assign"):
            continue
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", connections):
            pins[pin.group(1)] = net_list(pin.group(2))
        instances.append((cell, name.lstrip("\\"), pins))
    if re.search(r"^\s*assign\b", body, re.M):
        sys.exit("eco_diff: %s has assign statements, which this reader does not take" % path)
    return ports, instances


class Netlist:
    def __init__(self, path, models):
        self.path = path
        self.ports, self.instances = read_netlist(path)
        self.driver = {}
        self.points = {}
        self.sources = set(self.ports["input"])
        for cell, name, pins in self.instances:
            model = models.get(cell)
            if model is None:
                for pin, nets in pins.items():
                    if pin.startswith(("dout",)):
                        for bit, net in enumerate(reversed(nets)):
                            self.driver[net] = ("source", f"{name}/{pin}[{bit}]")
                    else:
                        for bit, net in enumerate(reversed(nets)):
                            self.points[f"{name}/{pin}[{bit}]"] = ("net", net)
                continue
            if "ff" in model:
                state, state_n, next_state = model["ff"]
                for pin, (direction, function) in model["pins"].items():
                    if direction == "output" and pin in pins:
                        inverted = function.strip() == state_n
                        self.driver[pins[pin][0]] = ("state", name, inverted)
                inputs = {pin: pins[pin][0] for pin, (direction, _) in model["pins"].items()
                          if direction == "input" and pin in pins}
                self.points[name] = ("next", next_state, state, inputs)
                continue
            if model.get("clock_gate") or model.get("latch"):
                for pin, (direction, _) in model["pins"].items():
                    if direction == "output" and pin in pins:
                        self.driver[pins[pin][0]] = ("source", f"{name}/{pin}")
                    elif direction == "input" and pin in pins and pin not in ("CLK",):
                        self.points[f"{name}/{pin}"] = ("net", pins[pin][0])
                continue
            for pin, (direction, function) in model["pins"].items():
                if direction == "output" and pin in pins:
                    inputs = {p: pins[p][0] for p, (d, _) in model["pins"].items() if d == "input" and p in pins}
                    self.driver[pins[pin][0]] = ("gate", cell, name, function, inputs)
        for net in self.ports["output"]:
            self.points[f"port/{net}"] = ("net", net)
        self.cache = {}
        self.support_cache = {}

    def value(self, net, inputs, m, compiled):
        if net in self.cache:
            return self.cache[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.cache:
                stack.pop()
                continue
            if current in ("1'b0",):
                self.cache[current] = 0
                stack.pop()
                continue
            if current in ("1'b1",):
                self.cache[current] = m
                stack.pop()
                continue
            source = self.driver.get(current)
            if source is None:
                if current not in inputs:
                    inputs[current] = random.getrandbits(WORDS)
                self.cache[current] = inputs[current]
                stack.pop()
                continue
            if source[0] == "source":
                self.cache[current] = inputs.setdefault(source[1], random.getrandbits(WORDS))
                stack.pop()
                continue
            if source[0] == "state":
                value = inputs.setdefault(source[1], random.getrandbits(WORDS))
                self.cache[current] = (m ^ value) if source[2] else value
                stack.pop()
                continue
            _, cell, _, function, pins = source
            missing = [n for n in pins.values() if n not in self.cache]
            if missing:
                stack.extend(missing)
                continue
            key = (cell, function)
            if key not in compiled:
                compiled[key] = eval("lambda v, m: " + compile_function(function))
            self.cache[current] = compiled[key]({p: self.cache[n] for p, n in pins.items()}, m)
            stack.pop()
        return self.cache[net]

    def point_value(self, point, inputs, m, compiled):
        kind = self.points[point]
        if kind[0] == "net":
            return self.value(kind[1], inputs, m, compiled)
        _, next_state, state, pins = kind
        values = {p: self.value(n, inputs, m, compiled) for p, n in pins.items()}
        values[state] = inputs.setdefault(point, random.getrandbits(WORDS))
        return eval("lambda v, m: " + compile_function(next_state))(values, m)

    def support(self, point):
        """Inputs, states and macro outputs that a compare point reads."""
        kind = self.points[point]
        nets = [kind[1]] if kind[0] == "net" else list(kind[3].values())
        found = set()
        seen = set()
        while nets:
            net = nets.pop()
            if net in seen:
                continue
            seen.add(net)
            source = self.driver.get(net)
            if source is None:
                if not net.startswith("1'b"):
                    found.add(net)
            elif source[0] in ("source", "state"):
                found.add(source[1])
            else:
                nets.extend(source[4].values())
        if kind[0] == "next":
            found.add(point)
        return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("old", help="the frozen synthesis")
    parser.add_argument("new", help="the synthesis of the patched RTL")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--output", required=True, help="JSON: the changed points and their new functions")
    args = parser.parse_args()

    random.seed(args.seed)
    models = {}
    for path in args.liberty:
        for name, body in liberty_cells(path).items():
            if name.startswith("sky130_fd_sc_hd__"):
                models[name] = cell_model(body)

    old = Netlist(args.old, models)
    new = Netlist(args.new, models)
    m = (1 << WORDS) - 1
    inputs = {}
    compiled = {}
    only_old = sorted(set(old.points) - set(new.points))
    only_new = sorted(set(new.points) - set(old.points))
    if only_old or only_new:
        sys.exit("eco_diff: compare points differ by name: %s old only, %s new only"
                 % (only_old[:5], only_new[:5]))

    changed = []
    for point in sorted(old.points):
        if old.point_value(point, inputs, m, compiled) != new.point_value(point, inputs, m, compiled):
            changed.append(point)
    print("eco_diff: %d compare points, %d changed: %s" % (len(old.points), len(changed), ", ".join(changed)))

    results = []
    for point in changed:
        extra = sorted(new.support(point) - old.support(point))
        if not extra:
            sys.exit("eco_diff: %s changed without a new signal in its cone" % point)
        old_value = old.point_value(point, inputs, m, compiled)
        new_value = new.point_value(point, inputs, m, compiled)
        columns = [old_value] + [inputs[name] for name in extra]
        table = {}
        for bit in range(WORDS):
            row = tuple((column >> bit) & 1 for column in columns)
            value = (new_value >> bit) & 1
            if table.setdefault(row, value) != value:
                sys.exit("eco_diff: %s is no function of its old value and %s" % (point, extra))
        rows = 1 << len(columns)
        if len(table) != rows:
            sys.exit("eco_diff: %s: only %d of %d rows of its new function were seen" % (point, len(table), rows))
        truth = [table[tuple((index >> (len(columns) - 1 - k)) & 1 for k in range(len(columns)))]
                 for index in range(rows)]
        print("eco_diff: %s = f(old, %s), truth table %s" % (point, ", ".join(extra), "".join(map(str, truth))))
        results.append({"point": point, "inputs": ["old"] + extra, "truth": truth})

    with open(args.output, "w") as handle:
        json.dump({"old": args.old, "new": args.new, "vectors": WORDS, "changed": results}, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
