#!/usr/bin/env python3
# ------------------------------------------------------------------------------
#  eco_spares.py : edit list that builds new logic from spare cells
# ------------------------------------------------------------------------------

import argparse
import json
import re
import sys

from eco_cone import Netlist, read_liberty, read_places


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--mapped', required=True, help='new logic in spare cell types')
    parser.add_argument('--cone', required=True, help='JSON of scripts/eco_cone.py')
    parser.add_argument('--layout', required=True, help='netlist of the layout')
    parser.add_argument('--def', dest='def_file', required=True, help='DEF of the layout')
    parser.add_argument('--spares', required=True, help='spare list of the layout')
    parser.add_argument('--liberty', required=True)
    parser.add_argument('--unit', help='take spares only from clusters near the registers of this instance')
    parser.add_argument('--radius', type=float, default=300.0, help='of those clusters from the unit, um')
    parser.add_argument('--prefix', default='eco_cut')
    parser.add_argument('--edits', required=True)
    parser.add_argument('--report', required=True)
    arguments = parser.parse_args()

    cells = read_liberty(arguments.liberty)
    cone = json.load(open(arguments.cone))
    mapped = Netlist(arguments.mapped, cells)
    layout = Netlist(arguments.layout, cells)
    places = read_places(arguments.def_file)

    # Spares whose output drives nothing in the layout
    loaded = set()
    for name, (master, pins) in layout.instances.items():
        cell = cells.get(master)
        if cell is None:
            continue
        for pin in cell['inputs']:
            if pin in pins:
                loaded.add(pins[pin][0])
    loaded.update(bit for bit, direction in layout.port_bits().items() if direction == 'output')
    entries = []
    for line in open(arguments.spares):
        if line.startswith('#') or not line.strip():
            continue
        name, master, cluster, x, y = line.split()[:5]
        if master.startswith('sg13g2_tie'):
            continue
        entry = {'name': name, 'master': master, 'cluster': cluster, 'x': float(x), 'y': float(y)}
        _, pins = layout.instances[name]
        outputs = [pins[pin][0] for pin in cells[master]['outputs'] if pin in pins]
        if any(net in loaded for net in outputs):
            continue
        entries.append(entry)

    # Clusters within the radius of the middle of the unit's registers
    clusters = None
    if arguments.unit:
        registers = [places[name] for name, (master, _) in layout.instances.items()
                     if name.startswith(arguments.unit + '.') and cells.get(master, {}).get('state') and name in places]
        if not registers:
            raise SystemExit(f'eco_spares: no register of {arguments.unit} in the layout')
        middle = (sum(x for x, _ in registers) / len(registers), sum(y for _, y in registers) / len(registers))
        centres = {}
        for entry in entries:
            centres.setdefault(entry['cluster'], []).append((entry['x'], entry['y']))
        clusters = sorted(cluster for cluster, points in centres.items()
                          if abs(sum(x for x, _ in points) / len(points) - middle[0])
                          + abs(sum(y for _, y in points) / len(points) - middle[1]) <= arguments.radius)
        print(f'eco_spares: {len(clusters)} clusters within {arguments.radius:.0f} um of the middle of '
              f'{len(registers)} registers of {arguments.unit}: {", ".join(clusters)}')
    spares = {}
    for entry in entries:
        if clusters is None or entry['cluster'] in clusters:
            spares.setdefault(entry['master'], []).append(entry)

    # Layout drivers of the input nets
    drivers = {}
    for name, (master, pins) in layout.instances.items():
        cell = cells.get(master)
        if cell is None:
            continue
        for pin in cell['outputs']:
            if pin in pins:
                drivers[pins[pin][0]] = name

    inputs = {port: entry['net'] for port, entry in cone['inputs'].items()}
    outputs = {}
    existing = {}
    for sink, entry in cone['outputs'].items():
        if 'port' in entry:
            outputs.setdefault(entry['port'], []).append(sink)
        elif entry.get('net'):
            existing[sink] = entry['net']

    # Every cell type in the spares at hand
    needed = {}
    for name, (master, _) in mapped.instances.items():
        needed[master] = needed.get(master, 0) + 1
    short = {master: (count, len(spares.get(master, []))) for master, count in needed.items()
             if count > len(spares.get(master, []))}
    print(f'eco_spares: {sum(needed.values())} mapped cells: '
          + ', '.join(f'{count} {master}' for master, count in sorted(needed.items())))
    if short:
        for master, (count, free) in sorted(short.items()):
            print(f'eco_spares: {count} {master} needed, {free} free in the clusters')
        raise SystemExit('eco_spares: the free spares cannot hold the new logic')

    def place_of_net(net, assigned):
        if net in inputs:
            driver = drivers.get(inputs[net])
            return places.get(driver)
        for gate, spare in assigned.items():
            if net in gate_outputs[gate]:
                return (spare['x'], spare['y'])
        return None

    # Gates in order from the inputs
    gate_outputs = {}
    gate_inputs = {}
    for name, (master, pins) in mapped.instances.items():
        if master not in spares:
            raise SystemExit(f'eco_spares: {name} is a {master}, which no cluster holds')
        gate_outputs[name] = [pins[pin][0] for pin in cells[master]['outputs'] if pin in pins]
        gate_inputs[name] = [pins[pin][0] for pin in cells[master]['inputs'] if pin in pins]
    produced = {net: gate for gate, nets in gate_outputs.items() for net in nets}
    order = []
    done = set()

    def visit(gate):
        if gate in done:
            return
        done.add(gate)
        for net in gate_inputs[gate]:
            if net in produced:
                visit(produced[net])
        order.append(gate)

    for gate in sorted(mapped.instances):
        visit(gate)

    # Nearest free spare of each gate's master to the middle of its inputs,
    # and of its register for a gate that drives one
    assigned = {}
    for gate in order:
        master, pins = mapped.instances[gate]
        points = [place_of_net(net, assigned) for net in gate_inputs[gate]]
        for net in gate_outputs[gate]:
            for port, sinks in outputs.items():
                if mapped.aliases.get(port) == net or port == net:
                    points.extend(places.get(sink.rsplit('/', 1)[0]) for sink in sinks)
        points = [point for point in points if point]
        if not points:
            raise SystemExit(f'eco_spares: no place for {gate}')
        x = sum(point[0] for point in points) / len(points)
        y = sum(point[1] for point in points) / len(points)
        free = spares[master]
        best = min(free, key=lambda spare: abs(spare['x'] - x) + abs(spare['y'] - y))
        free.remove(best)
        best = dict(best, distance=abs(best['x'] - x) + abs(best['y'] - y))
        assigned[gate] = best

    # Edit list
    port_of = {}
    for port in outputs:
        port_of[mapped.aliases.get(port, port)] = port

    def layout_net(net):
        if net in inputs:
            return inputs[net]
        if net in port_of:
            return f'{arguments.prefix}_{port_of[net].replace("eco_", "")}'
        return f'{arguments.prefix}_{net.strip("_").replace("$", "_").replace(".", "_")}'

    lines = []
    created = set()
    for gate in order:
        master, pins = mapped.instances[gate]
        for net in gate_outputs[gate]:
            name = layout_net(net)
            if name not in created:
                lines.append(f'create   {name}')
                created.add(name)
    lines.append('')
    for gate in order:
        master, pins = mapped.instances[gate]
        spare = assigned[gate]
        for pin in cells[master]['inputs'] + list(cells[master]['outputs']):
            if pin not in pins:
                continue
            net = pins[pin][0]
            if net.startswith("1'b"):
                raise SystemExit(f'eco_spares: {gate}/{pin} is tied to {net}')
            lines.append(f'connect  {spare["name"]}/{pin:<6} {layout_net(net)}')
    lines.append('')
    for port, sinks in sorted(outputs.items()):
        for sink in sinks:
            lines.append(f'connect  {sink:<40} {layout_net(mapped.aliases.get(port, port))}')
    for sink, net in sorted(existing.items()):
        lines.append(f'connect  {sink:<40} {net}')

    with open(arguments.edits, 'w') as edits:
        edits.write('# Generated by scripts/eco_spares.py (make cut-edits) from the new logic of scripts/eco_cone.py\n\n')
        edits.write('\n'.join(lines) + '\n')

    # Clusters used and spares left near the registers
    used = {}
    for gate, spare in assigned.items():
        used.setdefault(spare['cluster'], []).append(spare)
    report = {
        'gates': len(assigned),
        'clusters': {cluster: [spare['name'] for spare in items] for cluster, items in sorted(used.items())},
        'largest_distance_um': max(spare['distance'] for spare in assigned.values()),
        'left': {master: len(free) for master, free in spares.items()},
    }
    with open(arguments.report, 'w') as handle:
        json.dump(report, handle, indent=1)
    print(f'eco_spares: {len(assigned)} spares in {len(used)} clusters: '
          + ', '.join(f'{cluster} {len(items)}' for cluster, items in sorted(used.items())))
    print(f'eco_spares: largest distance from a spare to its inputs {report["largest_distance_um"]:.1f} um')
    return 0


if __name__ == '__main__':
    sys.exit(main())
