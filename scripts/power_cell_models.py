#!/usr/bin/env python3
"""Zero-delay Verilog models of the standard cells that a netlist uses, from the Liberty functions."""
import argparse
import re
import sys

TOKEN = re.compile(r'\\[ \t]*\n|\s+|/\*.*?\*/|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)
VERILOG_WORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def child(self, kind):
        found = self.children(kind)
        return found[0] if found else None


def tokens(text):
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token[0].isspace() or token.startswith("/*") or token.startswith("\\"):
            continue
        yield token[1:-1] if token.startswith('"') else token


def parse_group(stream, kind, args):
    group = Group(kind, args)
    for token in stream:
        if token == "}":
            return group
        following = next(stream)
        if following == ":":
            value = next(stream)
            group.attributes[token] = value
            if next(stream) != ";":
                raise ValueError(f"attribute {token} is not closed by ;")
        elif following == "(":
            values = []
            for item in stream:
                if item == ")":
                    break
                if item != ",":
                    values.append(item)
            after = next(stream)
            if after == "{":
                group.groups.append(parse_group(stream, token, values))
            elif after == ";":
                group.attributes[token] = values
            else:
                raise ValueError(f"unexpected {after} after {token} (...)")
        else:
            raise ValueError(f"unexpected {following} after {token}")
    raise ValueError(f"group {kind} {args} is not closed")


def read_cells(liberty_path, wanted):
    """The cell groups of the library that are in wanted, by name."""
    with open(liberty_path) as file:
        text = file.read()
    cells = {}
    for match in re.finditer(r'\n\s*cell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text):
        name = match.group(1)
        if name not in wanted:
            continue
        depth = 1
        position = match.end()
        while depth:
            brace = re.compile(r'[{}]').search(text, position)
            if brace is None:
                raise ValueError(f"cell {name} is not closed")
            depth += 1 if brace.group(0) == "{" else -1
            position = brace.end()
        stream = tokens(text[match.end():position])
        cells[name] = parse_group(stream, "cell", [name])
    return cells


def library_cell_names(liberty_path):
    with open(liberty_path) as file:
        return set(re.findall(r'\n\s*cell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', file.read()))


def netlist_cells(paths):
    names = set()
    for path in paths:
        with open(path) as file:
            for line in file:
                match = re.match(r'\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(', line)
                if match and match.group(1) not in VERILOG_WORDS:
                    names.add(match.group(1))
    return names


# Boolean functions: ' and ! (not), ^, & * or a space (and), | + (or)
class Expression:
    def __init__(self, text):
        self.items = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'^&*|+()]", text)
        self.position = 0
        self.tree = self.parse_or()
        if self.position != len(self.items):
            raise ValueError(f"cannot read function '{text}'")

    def peek(self):
        return self.items[self.position] if self.position < len(self.items) else None

    def take(self):
        item = self.peek()
        self.position += 1
        return item

    def parse_or(self):
        tree = self.parse_and()
        while self.peek() in ("|", "+"):
            self.take()
            tree = ("or", tree, self.parse_and())
        return tree

    def parse_and(self):
        tree = self.parse_xor()
        while True:
            item = self.peek()
            if item in ("&", "*"):
                self.take()
            elif item is None or item in ("|", "+", ")", "^", "'"):
                return tree
            tree = ("and", tree, self.parse_xor())

    def parse_xor(self):
        tree = self.parse_not()
        while self.peek() == "^":
            self.take()
            tree = ("xor", tree, self.parse_not())
        return tree

    def parse_not(self):
        if self.peek() == "!":
            self.take()
            return ("not", self.parse_not())
        tree = self.parse_primary()
        while self.peek() == "'":
            self.take()
            tree = ("not", tree)
        return tree

    def parse_primary(self):
        item = self.take()
        if item == "(":
            tree = self.parse_or()
            if self.take() != ")":
                raise ValueError("unbalanced parentheses")
            return tree
        if item in ("0", "1"):
            return ("const", int(item))
        if item is None or not re.match(r"[A-Za-z_]", item):
            raise ValueError(f"unexpected {item}")
        return ("var", item)


def parse_function(text):
    return Expression(text).tree


def verilog(tree):
    kind = tree[0]
    if kind == "var":
        return tree[1]
    if kind == "const":
        return f"1'b{tree[1]}"
    if kind == "not":
        return f"~{verilog(tree[1])}"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({verilog(tree[1])} {operator} {verilog(tree[2])})"


def evaluate(tree, values):
    """Three-valued: 0, 1 or None for unknown."""
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        value = evaluate(tree[1], values)
        return None if value is None else 1 - value
    left = evaluate(tree[1], values)
    right = evaluate(tree[2], values)
    if kind == "and":
        if left == 0 or right == 0:
            return 0
        return None if left is None or right is None else 1
    if kind == "or":
        if left == 1 or right == 1:
            return 1
        return None if left is None or right is None else 0
    return None if left is None or right is None else left ^ right


def variables(tree):
    if tree[0] == "var":
        return {tree[1]}
    return set().union(*(variables(branch) for branch in tree[1:] if isinstance(branch, tuple)))


class Cell:
    """What a model needs of one Liberty cell: pins, functions and its storage."""

    def __init__(self, group):
        self.name = group.args[0]
        self.inputs = []
        self.outputs = {}
        self.marked_clocks = set()
        for pin in group.children("pin"):
            name = pin.args[0]
            direction = pin.attributes.get("direction")
            if "true" in (pin.attributes.get("clock"), pin.attributes.get("clock_gate_clock_pin")):
                self.marked_clocks.add(name)
            if "three_state" in pin.attributes:
                raise ValueError(f"{self.name}: three-state pin {name}")
            if direction == "input":
                self.inputs.append(name)
            elif direction == "output":
                text = pin.attributes.get("function", pin.attributes.get("state_function"))
                if text is None:
                    raise ValueError(f"{self.name}: output {name} has no function")
                self.outputs[name] = parse_function(text)
            elif direction != "internal":
                raise ValueError(f"{self.name}: pin {name} is {direction}")
        storages = [child for child in group.groups if child.kind in ("ff", "latch", "statetable")]
        if len(storages) > 1:
            raise ValueError(f"{self.name}: more than one storage group")
        if storages:
            storage = storages[0]
            self.kind = storage.kind
            if self.kind == "statetable":
                self.table_inputs = storage.args[0].split()
                self.state_names = storage.args[1].split()
                if len(self.state_names) != 1:
                    raise ValueError(f"{self.name}: statetable of {len(self.state_names)} states")
                self.rows = self.read_table(storage.attributes["table"])
            else:
                self.state_names = storage.args[:2]
                self.functions = {key: parse_function(storage.attributes[key])
                                  for key in ("clocked_on", "next_state", "enable", "data_in", "clear", "preset")
                                  if key in storage.attributes}
                self.both = (storage.attributes.get("clear_preset_var1"), storage.attributes.get("clear_preset_var2"))
                if "clear" in self.functions and "preset" in self.functions and not set(self.both) <= {"L", "H"}:
                    raise ValueError(f"{self.name}: clear and preset together give {self.both}")
        else:
            self.kind = "logic"
        self.pins = sorted(self.inputs + list(self.outputs))

    def read_table(self, text):
        rows = []
        for row in text.split(","):
            parts = [part.split() for part in row.split(":")]
            if len(parts) != 3 or len(parts[0]) != len(self.table_inputs) or len(parts[1]) != 1 or len(parts[2]) != 1:
                raise ValueError(f"{self.name}: cannot read table row '{row}'")
            inputs, (current,), (following,) = parts
            if any(symbol not in "LH-" for symbol in inputs) or current not in "LH-" or following not in "LHN":
                raise ValueError(f"{self.name}: table row '{row}' uses edges or unknowns")
            rows.append((inputs, current, following))
        for index, (inputs, current, following) in enumerate(rows):
            for other_inputs, other_current, other_following in rows[index + 1:]:
                overlap = all(a == "-" or b == "-" or a == b for a, b in zip(inputs + [current], other_inputs + [other_current]))
                if overlap and following != other_following:
                    raise ValueError(f"{self.name}: table rows overlap with different next states")
        return rows

    def clock_pins(self):
        """Inputs that open the storage: a flip-flop's clock, a latch's enable or a clock gate's clock."""
        if self.kind in ("ff", "latch"):
            return variables(self.functions["clocked_on" if self.kind == "ff" else "enable"])
        if self.kind == "statetable":
            return self.marked_clocks
        return set()


def row_condition(cell, inputs, current):
    terms = [name if symbol == "H" else f"~{name}"
             for name, symbol in zip(cell.table_inputs + cell.state_names, inputs + [current]) if symbol != "-"]
    return " & ".join(terms) if terms else "1'b1"


def model_text(cell):
    lines = [f"module {cell.name} ("]
    ports = [f"    {'input ' if pin in cell.inputs else 'output'} wire {pin}" for pin in cell.pins]
    lines.append(",\n".join(ports))
    lines.append(");")
    if cell.kind in ("ff", "latch"):
        state, state_n = cell.state_names
        functions = cell.functions
        complement = any(state_n in variables(function) for function in cell.outputs.values())
        lines.append(f"    reg {state};")
        if complement:
            lines.append(f"    reg {state_n};")
        events = []
        if cell.kind == "ff":
            clock = functions["clocked_on"]
            if clock[0] != "var":
                lines.append(f"    wire clocked = {verilog(clock)};")
            events.append(f"posedge {clock[1] if clock[0] == 'var' else 'clocked'}")
        for key in ("clear", "preset"):
            if key in functions:
                lines.append(f"    wire {key}_active = {verilog(functions[key])};")
                events.append(f"posedge {key}_active")
        if cell.kind == "ff":
            lines.append(f"    always @({' or '.join(events)})")
            assign = "<="
        else:
            lines.append("    always_latch")
            assign = "="
        arms = []
        if "clear" in functions and "preset" in functions:
            values = ["1'b0" if symbol == "L" else "1'b1" for symbol in cell.both]
            arms.append(("clear_active & preset_active", values))
        if "clear" in functions:
            arms.append(("clear_active", ["1'b0", "1'b1"]))
        if "preset" in functions:
            arms.append(("preset_active", ["1'b1", "1'b0"]))
        if cell.kind == "ff":
            data = verilog(functions["next_state"])
            arms.append((None, [data, f"~{data}"]))
        else:
            data = verilog(functions["data_in"])
            arms.append((verilog(functions["enable"]), [data, f"~{data}"]))
        for index, (condition, (value, value_n)) in enumerate(arms):
            if condition is None:
                head = "        else begin" if index else "        begin"
            else:
                head = f"        {'else if' if index else 'if'} ({condition}) begin"
            lines.append(head)
            lines.append(f"            {state} {assign} {value};")
            if complement:
                lines.append(f"            {state_n} {assign} {value_n};")
            lines.append("        end")
    elif cell.kind == "statetable":
        state = cell.state_names[0]
        lines.append(f"    reg {state};")
        lines.append("    always_latch")
        first = True
        for inputs, current, following in cell.rows:
            if following == "N":
                continue
            lines.append(f"        {'if' if first else 'else if'} ({row_condition(cell, inputs, current)})")
            lines.append(f"            {state} = 1'b{0 if following == 'L' else 1};")
            first = False
    for pin, function in cell.outputs.items():
        lines.append(f"    assign {pin} = {verilog(function)};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--netlist", required=True, nargs="+")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    used = netlist_cells(args.netlist)
    library = library_cell_names(args.liberty)
    modeled = sorted(used & library)
    if not modeled:
        sys.exit(f"error: no cell of {args.liberty} in {' '.join(args.netlist)}")
    try:
        cells = [Cell(group) for group in read_cells(args.liberty, set(modeled)).values()]
    except (ValueError, KeyError, StopIteration) as error:
        sys.exit(f"error: {args.liberty}: {error}")

    with open(args.output, "w") as file:
        file.write(f"// Cell models from {args.liberty}, written by scripts/power_cell_models.py\n")
        file.write("`timescale 1ns / 1ps\n\n")
        for cell in sorted(cells, key=lambda cell: cell.name):
            file.write(model_text(cell) + "\n")
    others = sorted(used - library)
    print(f"{len(cells)} cell models written to {args.output}; other modules: {' '.join(others) or 'none'}")


if __name__ == "__main__":
    main()
