#!/usr/bin/env python3
# ------------------------------------------------------------------------------
#  rename_registers.py : flip-flops of a netlist named as a layout's
# ------------------------------------------------------------------------------

import argparse
import re
import sys


def flop(text, name):
    """Instance name of the one flip-flop that holds a register."""
    pattern = r'^\s*sg13g2_s?df\w*\s+(\\' + re.escape(name) + r'\$\S*)\s'
    found = re.findall(pattern, text, flags=re.M)
    if len(found) != 1:
        raise SystemExit(f'rename_registers: {len(found)} flip-flops hold {name}')
    return found[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('netlist', help='synthesized netlist of the changed RTL')
    parser.add_argument('layout', help='netlist of the layout')
    parser.add_argument('names', help='file of new register names and the layout registers that hold them')
    parser.add_argument('output')
    arguments = parser.parse_args()

    text = open(arguments.netlist).read()
    layout = open(arguments.layout).read()
    pairs = [line.split()[:2] for line in open(arguments.names) if line.strip() and not line.startswith('#')]

    # Instance and output net of each register, with the escaped name's
    # closing space so that no longer name is caught
    for new, old in pairs:
        if re.search(r'\\' + re.escape(old) + r'[\s$]', text):
            raise SystemExit(f'rename_registers: {old} is in the netlist already')
        instance = flop(text, new)
        text = text.replace(instance + ' ', flop(layout, old) + ' ')
        count = text.count('\\' + new + ' ')
        if not count:
            raise SystemExit(f'rename_registers: no net {new}')
        text = text.replace('\\' + new + ' ', '\\' + old + ' ')
        print(f'rename_registers: {new} as {old}, {count} net names')

    with open(arguments.output, 'w') as output:
        output.write(text)
    return 0


if __name__ == '__main__':
    sys.exit(main())
