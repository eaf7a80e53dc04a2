#!/usr/bin/env python3
# ------------------------------------------------------------------------------
#  power_units.py : register and clock power by unit
# ------------------------------------------------------------------------------
"""Splits the sign-off per-instance power into registers and clock network,
unit by unit.

A register belongs to the unit of its instance name. A clock network cell
(buffer, inverter or clock gate between a clock port and the register and
macro clock pins) belongs to the unit that owns most of the sinks below it,
or to 'trunk' where no unit owns three quarters of them.

    python3 scripts/power_units.py INSTANCES.tsv NETLIST.v [--depth N]

INSTANCES.tsv is power/instances.tsv of a sign-off run, NETLIST.v the final
flat netlist that the run read. Exits 1 on a missing file, an unparsed line
or an instance of the netlist that has no power row.
"""

import argparse
import re
import sys
from collections import Counter, defaultdict

CLOCK_PORTS = ("core_clk", "line_clk", "apb_clk")
REGISTER = re.compile(r"sg13g2_(sdfrbpq|dfrbpq|dllrq)")
PASSING = re.compile(r"sg13g2_(buf|inv|slgcp|lgcp)")
CLOCK_PINS = {"CLK", "A_CLK", "B_CLK", "GATE_N"}
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\);\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\(([^()]*)\)")


def fail(message):
    print(f"power_units: {message}", file=sys.stderr)
    sys.exit(1)


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_power(path):
    power = {}
    try:
        with open(path) as table:
            header = table.readline().rstrip("\n").split("\t")
            if header[:2] != ["instance", "cell"] or "total_w" not in header:
                fail(f"{path}: unexpected header {header}")
            column = header.index("total_w")
            for number, line in enumerate(table, 2):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != len(header):
                    fail(f"{path}:{number}: unparsed line")
                power[fields[0]] = (fields[1], float(fields[column]))
    except OSError as error:
        fail(str(error))
    return power


def read_netlist(path):
    """Instances with their pins, and the loads of every net."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(str(error))
    body = text.split(";")
    instances = {}
    loads = defaultdict(list)
    for statement in body:
        statement = statement.strip()
        if not statement or statement.split()[0] in (
                "module", "input", "output", "inout", "wire", "assign", "endmodule"):
            continue
        match = INSTANCE.match(statement + ";")
        if not match:
            fail(f"{path}: unparsed statement '{statement[:60]}'")
        master, name, pins = match.group(1), clean(match.group(2)), match.group(3)
        connections = {pin: clean(net) for pin, net in CONNECTION.findall(pins) if net.strip()}
        instances[name] = (master, connections)
        for pin, net in connections.items():
            if pin not in ("X", "Y", "Q", "GCLK", "L_HI", "L_LO") and not pin.endswith("DOUT"):
                loads[net].append((name, pin))
    return instances, loads


def output_net(master, connections):
    for pin in ("X", "Y", "GCLK"):
        if pin in connections:
            return connections[pin]
    return None


def unit_of(name, depth):
    parts = name.split(".")
    if len(parts) == 1:
        return "(top)"
    return ".".join(parts[:min(depth, len(parts) - 1)])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("instances")
    parser.add_argument("netlist")
    parser.add_argument("--depth", type=int, default=1)
    args = parser.parse_args()

    power = read_power(args.instances)
    instances, loads = read_netlist(args.netlist)
    missing = [name for name in instances if name not in power]
    if missing:
        fail(f"{len(missing)} netlist instances have no power row, such as {missing[0]}")

    # Clock network: walk from each clock port through buffers and gates
    sinks_below = {}

    def walk(net, seen):
        sinks = Counter()
        for name, pin in loads.get(net, []):
            master, connections = instances[name]
            if PASSING.match(master) and pin in ("A", "CLK") and name not in seen:
                seen.add(name)
                below = walk(output_net(master, connections), seen)
                sinks_below[name] = below
                sinks.update(below)
            elif pin in CLOCK_PINS:
                sinks[unit_of(name, args.depth)] += 1
        return sinks

    for port in CLOCK_PORTS:
        walk(port, set())

    registers = defaultdict(lambda: [0, 0.0])
    clock = defaultdict(lambda: [0, 0.0])
    for name, (master, _) in instances.items():
        if REGISTER.match(master):
            entry = registers[unit_of(name, args.depth)]
            entry[0] += 1
            entry[1] += power[name][1]
    for name, below in sinks_below.items():
        total = sum(below.values())
        unit, count = below.most_common(1)[0] if total else ("trunk", 0)
        owner = unit if total and count >= 0.75 * total else "trunk"
        entry = clock[owner]
        entry[0] += 1
        entry[1] += power[name][1]

    units = sorted(set(registers) | set(clock),
                   key=lambda unit: -(registers[unit][1] + clock[unit][1]))
    print(f"{'unit':<24}{'registers':>10}{'reg_mW':>10}{'clock_cells':>12}{'clock_mW':>10}")
    for unit in units:
        print(f"{unit:<24}{registers[unit][0]:>10}{registers[unit][1] * 1e3:>10.3f}"
              f"{clock[unit][0]:>12}{clock[unit][1] * 1e3:>10.3f}")
    print(f"{'total':<24}{sum(v[0] for v in registers.values()):>10}"
          f"{sum(v[1] for v in registers.values()) * 1e3:>10.3f}"
          f"{sum(v[0] for v in clock.values()):>12}{sum(v[1] for v in clock.values()) * 1e3:>10.3f}")


if __name__ == "__main__":
    main()
