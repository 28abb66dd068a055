#!/usr/bin/env python3
"""Check the power run's cell models against the Liberty functions and the kit's Verilog models."""
import argparse
import itertools
import os
import random
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from power_cell_models import Cell, evaluate, library_cell_names, netlist_cells, read_cells, variables  # noqa: E402

LEAST_STEPS = 400
MOST_STEPS = 20000
ASSERT_CHANCE = 0.15


class Reference:
    """The cell as its Liberty groups describe it, one input change at a time."""

    def __init__(self, cell):
        self.cell = cell
        self.state = {name: None for name in getattr(cell, "state_names", [])}
        self.clock = None

    def values(self, inputs):
        return {**inputs, **self.state}

    def apply(self, inputs):
        cell = self.cell
        if cell.kind in ("ff", "latch"):
            functions = cell.functions
            values = self.values(inputs)
            clear = evaluate(functions["clear"], values) if "clear" in functions else 0
            preset = evaluate(functions["preset"], values) if "preset" in functions else 0
            state, state_n = cell.state_names
            if cell.kind == "ff":
                clock = evaluate(functions["clocked_on"], values)
                opens = self.clock == 0 and clock == 1
                self.clock = clock
                data = evaluate(functions["next_state"], values)
            else:
                opens = evaluate(functions["enable"], values) == 1
                data = evaluate(functions["data_in"], values)
            if clear == 1 and preset == 1:
                self.state = {state: int(cell.both[0] == "H"), state_n: int(cell.both[1] == "H")}
            elif clear == 1:
                self.state = {state: 0, state_n: 1}
            elif preset == 1:
                self.state = {state: 1, state_n: 0}
            elif clear is None or preset is None:
                self.state = {state: None, state_n: None}
            elif opens:
                self.state = {state: data, state_n: None if data is None else 1 - data}
        elif cell.kind == "statetable":
            name = cell.state_names[0]
            for _ in range(4):
                current = self.state[name]
                following = current
                for row_inputs, row_current, row_next in cell.rows:
                    if any(symbol != "-" and inputs[pin] != (symbol == "H")
                           for pin, symbol in zip(cell.table_inputs, row_inputs)):
                        continue
                    if row_current != "-" and (current is None or current != (row_current == "H")):
                        continue
                    following = current if row_next == "N" else int(row_next == "H")
                    break
                if following == current:
                    break
                self.state[name] = following
        values = self.values(inputs)
        return [evaluate(cell.outputs[pin], values) for pin in sorted(cell.outputs)]


def stimulus(cell, rng):
    """Input values of each sample; a clock and the other inputs never change together."""
    inputs = cell.inputs
    if cell.kind == "logic":
        rows = [dict(zip(inputs, bits)) for bits in itertools.product((0, 1), repeat=len(inputs))]
        rows += rng.sample(rows, len(rows))
        return rows

    clocks = sorted(cell.clock_pins())
    asynchronous = set()
    for key in ("clear", "preset"):
        if key in getattr(cell, "functions", {}):
            asynchronous |= variables(cell.functions[key])
    data_pins = [pin for pin in inputs if pin not in clocks]
    edge_pins = sorted(variables(cell.functions["next_state"])) if cell.kind == "ff" else []

    def quiet(pin, values):
        # the level that leaves a clear or preset inactive, tried on a copy of the values
        for level in (0, 1):
            trial = {**values, pin: level}
            if all(evaluate(cell.functions[key], {**trial, **{name: 0 for name in cell.state_names}}) == 0
                   for key in ("clear", "preset") if key in cell.functions):
                return level
        return rng.randint(0, 1)

    def new_data(values):
        values = dict(values)
        for pin in data_pins:
            values[pin] = rng.randint(0, 1)
        for pin in asynchronous:
            if rng.random() >= ASSERT_CHANCE:
                values[pin] = quiet(pin, values)
        return values

    reference = Reference(cell)
    values = {pin: 0 for pin in inputs}
    samples = []
    seen_inputs = set()
    seen_edges = set()
    wanted_inputs = 2 ** len(inputs)
    wanted_edges = 2 ** len(edge_pins)
    step = 0
    while step < MOST_STEPS:
        step += 1
        values = new_data(values)
        samples.append(dict(values))
        reference.apply(values)
        rising = rng.random() < 0.8
        if rising:
            if cell.kind == "ff":
                sampled = tuple(values.get(pin, reference.state.get(pin)) for pin in edge_pins)
                held = any(evaluate(cell.functions[key], reference.values(values)) != 0
                           for key in ("clear", "preset") if key in cell.functions)
                if not held and None not in sampled:
                    seen_edges.add(sampled)
            for pin in clocks:
                values[pin] = 1
            samples.append(dict(values))
            reference.apply(values)
        values = new_data(values)
        samples.append(dict(values))
        reference.apply(values)
        if rising:
            for pin in clocks:
                values[pin] = 0
            samples.append(dict(values))
            reference.apply(values)
        for sample in samples[-4:]:
            seen_inputs.add(tuple(sample[pin] for pin in inputs))
        covered = len(seen_inputs) == wanted_inputs and (cell.kind != "ff" or len(seen_edges) == wanted_edges)
        if step >= LEAST_STEPS and covered:
            return samples
    raise ValueError(f"{cell.name}: {MOST_STEPS} random steps left input or edge combinations untried")


def vectors(cell, samples):
    """Lines of {inputs, expected, care}, inputs and outputs in pin order, last pin first."""
    reference = Reference(cell)
    lines = []
    for values in samples:
        expected = reference.apply(values)
        inputs = "".join(str(values[pin]) for pin in reversed(cell.inputs)) or "0"
        levels = "".join("0" if value is None else str(value) for value in reversed(expected))
        care = "".join("0" if value is None else "1" for value in reversed(expected))
        lines.append(f"{inputs}{levels}{care}")
    return lines


def bench_text(cells, counts, folder):
    lines = ["`timescale 1ns / 1ps", "module power_model_check;", "  int finished = 0;", ""]
    for index, cell in enumerate(cells):
        inputs = max(1, len(cell.inputs))
        outputs = len(cell.outputs)
        width = inputs + 2 * outputs
        ports = [f".{pin}(in_{index}[{cell.inputs.index(pin)}])" for pin in cell.inputs]
        # Each output on a net of its own: Verilator drops a pull-up onto a bit of a vector.
        output_nets = {side: [f"{side}_{index}_{position}" for position in range(outputs)] for side in ("kit", "model")}
        kit_ports = ports + [f".{pin}({net})" for pin, net in zip(sorted(cell.outputs), output_nets["kit"])]
        model_ports = ports + [f".{pin}({net})" for pin, net in zip(sorted(cell.outputs), output_nets["model"])]
        lines += [
            f"  // {cell.name}",
            f"  logic [{inputs - 1}:0] in_{index} = '0;",
            f"  wire {', '.join(output_nets['kit'] + output_nets['model'])};",
            f"  wire [{outputs - 1}:0] kit_{index} = {{{', '.join(reversed(output_nets['kit']))}}};",
            f"  wire [{outputs - 1}:0] model_{index} = {{{', '.join(reversed(output_nets['model']))}}};",
            f"  logic [{width - 1}:0] vector_{index} [0:{counts[index] - 1}];",
            f"  {cell.name} kit_cell_{index} ({', '.join(kit_ports)});",
            f"  model_{cell.name} model_cell_{index} ({', '.join(model_ports)});",
            "  initial begin",
            "    int kit_errors = 0;",
            "    int model_errors = 0;",
            f"    logic [{outputs - 1}:0] expected;",
            f"    logic [{outputs - 1}:0] care;",
            f"    $readmemb(\"{folder}/{index}.vec\", vector_{index});",
            f"    for (int k = 0; k < {counts[index]}; k++) begin",
            f"      {{expected, care}} = vector_{index}[k][{2 * outputs - 1}:0];",
            f"      in_{index} = vector_{index}[k][{width - 1}:{2 * outputs}];",
            "      #1;",
            f"      if (((kit_{index} ^ expected) & care) != 0) begin",
            "        if (kit_errors < 3)",
            f"          $display(\"MISMATCH {cell.name} kit step %0d inputs %b: %b, Liberty %b care %b\", k, in_{index}, kit_{index}, expected, care);",
            "        kit_errors++;",
            "      end",
            f"      if (((model_{index} ^ expected) & care) != 0) begin",
            "        if (model_errors < 3)",
            f"          $display(\"MISMATCH {cell.name} model step %0d inputs %b: %b, Liberty %b care %b\", k, in_{index}, model_{index}, expected, care);",
            "        model_errors++;",
            "      end",
            "      #1;",
            "    end",
            f"    $display(\"CELL {cell.name} samples {counts[index]} kit %0d model %0d\", kit_errors, model_errors);",
            "    finished++;",
            "  end",
            "",
        ]
    lines += [
        "  initial begin",
        f"    wait (finished == {len(cells)});",
        "    $display(\"CELLS DONE\");",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--kit", required=True, help="folder of the kit's primitives.v and cell models")
    parser.add_argument("--models", required=True)
    parser.add_argument("--netlist", required=True, nargs="+")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    def fail(message):
        print(f"CELL MODELS FAIL: {message}")
        sys.exit(1)

    with open(args.models) as file:
        text = file.read()
    modeled = set(re.findall(r"^module\s+(\w+)", text, re.M))
    used = netlist_cells(args.netlist) & library_cell_names(args.liberty)
    missing = sorted(used - modeled)
    if missing:
        fail(f"no model for {' '.join(missing)}")
    try:
        cells = [Cell(group) for group in sorted(read_cells(args.liberty, used).values(), key=lambda group: group.args[0])]
    except (ValueError, KeyError) as error:
        fail(f"{args.liberty}: {error}")
    silent = [cell.name for cell in cells if not cell.outputs]
    cells = [cell for cell in cells if cell.outputs]

    # Renamed models beside the kit's, so that both stand in one bench
    os.makedirs(args.out, exist_ok=True)
    renamed = os.path.join(args.out, "models.v")
    with open(renamed, "w") as file:
        file.write(re.sub(r"^module\s+(\w+)", r"module model_\1", text, flags=re.M))

    vector_folder = os.path.join(args.out, "vectors")
    os.makedirs(vector_folder, exist_ok=True)
    counts = []
    for index, cell in enumerate(cells):
        try:
            samples = stimulus(cell, random.Random(cell.name))
        except ValueError as error:
            fail(str(error))
        lines = vectors(cell, samples)
        counts.append(len(lines))
        with open(os.path.join(vector_folder, f"{index}.vec"), "w") as file:
            file.write("\n".join(lines) + "\n")
    bench = os.path.join(args.out, "power_model_check.sv")
    with open(bench, "w") as file:
        file.write(bench_text(cells, counts, os.path.abspath(vector_folder)))

    # Kit models as the gate runs take them
    build = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-j", str(args.threads),
             "-DFUNCTIONAL", "-DUNIT_DELAY=", "--timescale", "1ns/1ps", "--top-module", "power_model_check",
             "-Mdir", os.path.join(args.out, "verilator"), bench, renamed,
             "-v", os.path.join(args.kit, "primitives.v"), "-v", os.path.join(args.kit, "sky130_fd_sc_hd.v")]
    with open(os.path.join(args.out, "build.log"), "w") as log:
        if subprocess.run(build, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            fail(f"the check bench did not build, see {args.out}/build.log")
    run = subprocess.run([os.path.join(args.out, "verilator", "Vpower_model_check")], capture_output=True, text=True)
    with open(os.path.join(args.out, "run.log"), "w") as log:
        log.write(run.stdout + run.stderr)
    if run.returncode != 0 or "CELLS DONE" not in run.stdout:
        fail(f"the check bench did not finish, see {args.out}/run.log")

    results = dict(re.findall(r"^CELL (\S+) (samples \d+ kit \d+ model \d+)$", run.stdout, re.M))
    faults = []
    for cell in cells:
        result = results.get(cell.name)
        if result is None:
            faults.append(f"{cell.name} (no result)")
            continue
        tally = dict(zip(result.split()[::2], map(int, result.split()[1::2])))
        if tally["kit"] or tally["model"]:
            faults.append(f"{cell.name} (kit {tally['kit']}, model {tally['model']})")
    for line in run.stdout.splitlines():
        if line.startswith("MISMATCH"):
            print(line)
    samples = sum(int(results[name].split()[1]) for name in results)
    if faults:
        fail(f"{len(faults)} of {len(cells)} cells differ: {', '.join(faults)}")
    print(f"CELL MODELS PASS: {len(cells)} cells, {samples} samples, each model equal to Liberty and to the kit's model;"
          f" without outputs: {' '.join(silent) or 'none'}")


if __name__ == "__main__":
    main()
