#!/usr/bin/env python3
"""Moves each net's activity in a SAIF file onto the pin that drives the net."""
import argparse
import re
import sys

ENTRY = re.compile(r"^\s*\((\S+)\s+(\(T0 .*\))\)\s*$")


def fail(message):
    print(f"POWER FAIL: {message}")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


def escaped(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


def read_nets(path, scope):
    """Header lines and the nets directly under scope, by plain name."""
    header = []
    nets = {}
    instances = []
    groups = []
    found = False
    try:
        file = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    with file:
        for line in file:
            text = line.strip()
            if text.startswith("(INSTANCE "):
                instances.append(text.split()[1])
                groups.append("instance")
            elif text == "(NET":
                groups.append("net")
                found = found or instances == scope
            elif text == ")":
                if groups and groups.pop() == "instance":
                    instances.pop()
            elif instances == scope and groups and groups[-1] == "net":
                entry = ENTRY.match(line)
                if not entry:
                    fail(f"{path}: cannot read '{text}'")
                nets[plain(entry.group(1))] = entry.group(2)
            elif not instances and text.startswith("(") and not text.startswith("(SAIFILE"):
                header.append(text)
    if not found:
        fail(f"{path} has no nets under {'/'.join(scope)}")
    return header, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--saif", required=True, help="net activity from the simulation")
    parser.add_argument("--scope", required=True, help="the design's instance in the simulation, as a/b/c")
    parser.add_argument("--drivers", required=True, help="net, driving instance and pin, or - and port")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    scope = args.scope.split("/")
    header, nets = read_nets(args.saif, scope)

    ports = []
    pins = {}
    missing = 0
    with open(args.drivers) as file:
        for line in file:
            net, instance, pin = (plain(name) for name in line.split())
            activity = nets.get(net)
            if activity is None:
                missing += 1
                continue
            if instance == "-":
                ports.append((pin, activity))
            else:
                pins.setdefault(instance, []).append((pin, activity))

    with open(args.output, "w") as file:
        file.write("(SAIFILE\n")
        for line in header:
            file.write(line + "\n")
        for level, name in enumerate(scope):
            file.write(" " * level + f"(INSTANCE {escaped(name)}\n")
        indent = " " * len(scope)
        file.write(indent + "(NET\n")
        for port, activity in ports:
            file.write(f"{indent} ({escaped(port)} {activity})\n")
        file.write(indent + ")\n")
        for instance, entries in pins.items():
            file.write(indent + f"(INSTANCE {escaped(instance)}\n{indent} (NET\n")
            for pin, activity in entries:
                file.write(f"{indent}  ({escaped(pin)} {activity})\n")
            file.write(indent + " )\n" + indent + ")\n")
        for level in reversed(range(len(scope))):
            file.write(" " * level + ")\n")
        file.write(")\n")

    driven = len(ports) + sum(len(entries) for entries in pins.values())
    print(f"saif nets {len(nets)}, moved to their drivers {driven}, driven nets not in the file {missing}")
    if driven == 0:
        fail(f"no net of {args.drivers} is in {args.saif}")


if __name__ == "__main__":
    main()
