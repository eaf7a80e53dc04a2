#!/usr/bin/env python3
# ------------------------------------------------------------------------------
#  gate_rates.py : clock gate enable rates with their registers
# ------------------------------------------------------------------------------
"""Tabulates the enabled cycles that scripts/gate_rates.sv prints for every
clock gate in a workload run, with the registers each gate clocks in the
synthesized netlist, grouped by gate name with indices folded.

    python3 scripts/gate_rates.py WORKLOAD.log SYNTH.v

Exits 1 where the run did not pass, printed no gate, or a gate has no
registers in the netlist.
"""

import re
import sys
from collections import defaultdict

GATE_LINE = re.compile(r"^GATE (\S+)\.u_rate (\d+) (\d+)$")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\(([^()]*)\)")


def fail(message):
    print(f"gate_rates: {message}")
    sys.exit(1)


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def main():
    if len(sys.argv) != 3:
        fail("usage: gate_rates.py WORKLOAD.log SYNTH.v")
    log_path, netlist_path = sys.argv[1:]
    try:
        lines = open(log_path).read().splitlines()
        netlist = open(netlist_path).read()
    except OSError as error:
        fail(str(error))
    if "BENCH PASS" not in lines:
        fail(f"{log_path}: the workload run did not pass")

    rates = {}
    for line in lines:
        match = GATE_LINE.match(line)
        if match:
            path = match.group(1).split(".", 2)[2]
            rates[path] = (int(match.group(2)), int(match.group(3)))
    if not rates:
        fail(f"{log_path}: no gate printed its count")

    # Registers on each gated clock net of the netlist
    gated_net = {}
    clock_loads = defaultdict(int)
    for statement in netlist.split(";"):
        match = INSTANCE.match(statement.strip())
        if not match:
            continue
        master, name = match.group(1), clean(match.group(2))
        pins = dict((pin, clean(net)) for pin, net in CONNECTION.findall(match.group(3)))
        if master == "sg13g2_slgcp_1":
            gated_net[name] = pins.get("GCLK")
        elif re.match(r"sg13g2_s?dfrbpq", master) and "CLK" in pins:
            clock_loads[pins["CLK"]] += 1

    groups = defaultdict(lambda: [0, 0, 0, 0])
    for path, (enabled, cycles) in rates.items():
        instance = path + ".u_gate"
        if instance not in gated_net:
            fail(f"gate {instance} is not in {netlist_path}")
        registers = clock_loads.get(gated_net[instance], 0)
        if registers == 0:
            fail(f"gate {instance} clocks no register in {netlist_path}")
        group = re.sub(r"\[\d+\]", "[*]", path)
        entry = groups[group]
        entry[0] += 1
        entry[1] += registers
        entry[2] += enabled
        entry[3] += cycles

    print(f"{'gate':<44}{'gates':>6}{'registers':>10}{'enabled_pct':>12}")
    for group in sorted(groups):
        gates, registers, enabled, cycles = groups[group]
        print(f"{group:<44}{gates:>6}{registers:>10}{100.0 * enabled / cycles:>12.2f}")


if __name__ == "__main__":
    main()
