#!/usr/bin/env python3
# ------------------------------------------------------------------------------
#  eco_cone.py : changed logic between a layout and a new netlist
# ------------------------------------------------------------------------------

import argparse
import fnmatch
import json
import os
import random
import re
import subprocess
import sys

WIDTH = 8192
BLOCK = 256
MASK = (1 << WIDTH) - 1
STATES = []

# ==============================================================================
#  Liberty functions
# ==============================================================================


def read_liberty(path):
    """Combinational output functions, and the outputs of flops and latches."""
    cells = {}
    text = open(path).read()
    for match in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
        name = match.group(1)
        start = match.end()
        depth = 1
        position = start
        while depth and position < len(text):
            character = text[position]
            if character == '{':
                depth += 1
            elif character == '}':
                depth -= 1
            position += 1
        body = text[start:position]
        state = re.search(r'\b(ff|latch|statetable)\s*\(', body) is not None
        gating = 'clock_gating_integrated_cell' in body
        outputs = {}
        inputs = []
        for pin in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
            pin_body = body[pin.end():pin.end() + 4000]
            direction = re.search(r'direction\s*:\s*"?(\w+)"?', pin_body)
            if not direction:
                continue
            if direction.group(1) == 'output':
                function = re.search(r'function\s*:\s*"([^"]*)"', pin_body.split('pin (')[0])
                outputs[pin.group(1)] = function.group(1) if function else None
            elif direction.group(1) == 'input':
                inputs.append(pin.group(1))
        cells[name] = {'state': state or gating, 'outputs': outputs, 'inputs': inputs}
    return cells


def compile_function(function, inputs):
    expression = function.replace('!', '~').replace('*', '&').replace('+', '|')
    for constant, value in (('0', 'ZERO'), ('1', 'ONE')):
        expression = re.sub(r'(?<![\w\]])' + constant + r'(?![\w\[])', value, expression)
    arguments = ', '.join(inputs)
    return eval(f'lambda {arguments}: ({expression}) & MASK',
                {'MASK': MASK, 'ZERO': 0, 'ONE': MASK})


def read_places(path):
    """Instance places of a DEF, in um."""
    places = {}
    inside = False
    for line in open(path):
        if line.startswith('COMPONENTS'):
            inside = True
            continue
        if line.startswith('END COMPONENTS'):
            break
        if not inside:
            continue
        match = re.match(r'\s*-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)', line)
        if match:
            name = match.group(1).replace('\\', '')
            places[name] = (int(match.group(3)) / 1000.0, int(match.group(4)) / 1000.0)
    return places


# ==============================================================================
#  Gate-level netlist
# ==============================================================================


class Netlist:
    def __init__(self, path, cells, boundaries=()):
        self.instances = {}
        self.buses = {}
        self.ports = {}
        self.aliases = {}
        self.boundaries = {}
        text = open(path).read()
        modules = {}
        for match in re.finditer(r'(?ms)^\s*module\s+(\\\S+|[\w$]+)(.*?)^\s*endmodule\b', text):
            modules[plain(match.group(1))] = 'module ' + match.group(1) + match.group(2)
        if len(modules) <= 1:
            self.read(text, cells)
            return
        self.flatten(modules, cells, set(boundaries))

    def flatten(self, texts, cells, boundaries):
        """One flat netlist from a top and the modules that it keeps."""
        modules = {}
        for name, text in texts.items():
            module = Netlist.__new__(Netlist)
            module.instances, module.buses, module.ports, module.aliases = {}, {}, {}, {}
            module.read(text, cells)
            modules[name] = module
        used = {master for module in modules.values() for master, _ in module.instances.values()}
        tops = [name for name in modules if name not in used]
        if len(tops) != 1:
            raise SystemExit(f'eco_cone: no single top among {", ".join(sorted(modules))}')
        top = modules[tops[0]]
        self.buses, self.ports = top.buses, top.ports

        def place(module, prefix, connections):
            def net(bit):
                if bit.startswith("1'b") or not prefix:
                    return bit
                return connections.get(bit, prefix + bit)

            for target, source in module.aliases.items():
                self.aliases[net(target)] = net(source)
            for name, (master, pins) in module.instances.items():
                if master not in modules:
                    self.instances[prefix + name] = (master, {pin: [net(bit) for bit in bits]
                                                              for pin, bits in pins.items()})
                    continue
                inner = modules[master]
                mapped = {}
                directions = {}
                for pin, bits in pins.items():
                    for formal, actual in zip(inner.bits(pin), bits):
                        mapped[formal] = net(actual)
                        directions[formal] = inner.ports.get(pin, 'wire')
                if prefix + name in boundaries:
                    self.boundaries[prefix + name] = {formal: (directions[formal], actual)
                                                      for formal, actual in mapped.items()}
                place(inner, prefix + name + '.', mapped)

        place(top, '', {})

    def rename(self, pairs, layout):
        """Registers of the new netlist named as the layout's flip-flops that hold them."""
        bases = {}
        for name in layout.instances:
            bases.setdefault(name.split('$', 1)[0], []).append(name)
        for new_base, layout_base in pairs:
            found = [name for name in self.instances if name.split('$', 1)[0] == new_base]
            targets = bases.get(layout_base, [])
            if len(found) != 1 or len(targets) != 1:
                raise SystemExit(f'eco_cone: rename {new_base} to {layout_base}: '
                                 f'{len(found)} registers in the new netlist, {len(targets)} in the layout')
            if targets[0] in self.instances:
                raise SystemExit(f'eco_cone: rename {new_base}: {targets[0]} is still in the new netlist')
            self.instances[targets[0]] = self.instances.pop(found[0])

    def match_names(self, layout, cells):
        """Registers named as the layout's where only the suffix of the cell kind differs."""
        def registers(netlist):
            return [name for name, (master, _) in netlist.instances.items()
                    if '$' in name and cells.get(master, {}).get('state')]

        bases = {}
        for name in registers(layout):
            bases.setdefault(name.split('$', 1)[0], []).append(name)
        renamed = 0
        for name in [name for name in registers(self) if name not in layout.instances]:
            targets = bases.get(name.split('$', 1)[0], [])
            if len(targets) == 1 and targets[0] not in self.instances:
                self.instances[targets[0]] = self.instances.pop(name)
                renamed += 1
        return renamed

    def bits(self, expression):
        expression = expression.strip()
        if expression.startswith('{'):
            result = []
            for part in split_concat(expression[1:-1]):
                result.extend(self.bits(part))
            return result
        constant = re.fullmatch(r"(\d+)'([bh])([0-9a-fA-FxXzZ_]+)", expression)
        if constant:
            width = int(constant.group(1))
            digits = constant.group(3).replace('_', '')
            value = int(digits, 2 if constant.group(2) == 'b' else 16) if not re.search('[xXzZ]', digits) else 0
            return [f"1'b{(value >> bit) & 1}" for bit in reversed(range(width))]
        name = expression
        select = None
        if not name.startswith('\\'):
            part = re.fullmatch(r'([\w$.]+)\s*\[(\d+)(?::(\d+))?\]', name)
            if part:
                name = part.group(1)
                select = (int(part.group(2)), int(part.group(3)) if part.group(3) else None)
        else:
            escaped = re.fullmatch(r'(\\\S+)\s*(?:\[(\d+)(?::(\d+))?\])?', name)
            name = escaped.group(1)
            if escaped.group(2) is not None:
                select = (int(escaped.group(2)), int(escaped.group(3)) if escaped.group(3) else None)
        name = plain(name)
        if select is None:
            if name in self.buses:
                high, low = self.buses[name]
                step = -1 if high >= low else 1
                return [f'{name}[{bit}]' for bit in range(high, low + step, step)]
            return [name]
        high, low = select
        if low is None:
            return [f'{name}[{high}]']
        step = -1 if high >= low else 1
        return [f'{name}[{bit}]' for bit in range(high, low + step, step)]

    def read(self, text, cells):
        text = re.sub(r'//[^\n]*', '', text)
        text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
        text = re.sub(r'\(\*.*?\*\)', '', text, flags=re.S)
        for statement in split_statements(text):
            words = statement.split(None, 1)
            if not words:
                continue
            keyword = words[0]
            if keyword in ('module', 'endmodule'):
                continue
            if keyword in ('input', 'output', 'inout', 'wire', 'reg'):
                declaration = re.fullmatch(r'\w+\s*(?:\[(\d+):(\d+)\])?\s*(.*)', statement, flags=re.S)
                names = [plain(name.strip()) for name in declaration.group(3).split(',') if name.strip()]
                for name in names:
                    if declaration.group(1) is not None:
                        self.buses[name] = (int(declaration.group(1)), int(declaration.group(2)))
                    if keyword != 'wire' and keyword != 'reg':
                        self.ports[name] = keyword
                continue
            if keyword == 'assign':
                left, right = statement[len('assign'):].split('=', 1)
                for target, source in zip(self.bits(left), self.bits(right)):
                    self.aliases[target] = source
                continue
            instance = re.fullmatch(r'(\S+)\s+(\\\S+|\S+)\s*\((.*)\)', statement, flags=re.S)
            if not instance:
                raise SystemExit(f'eco_cone: unparsed statement: {statement[:120]}')
            master, name, body = instance.groups()
            pins = {}
            for pin in re.finditer(r'\.(\w+)\s*\(', body):
                depth = 1
                position = pin.end()
                while depth:
                    if body[position] == '(':
                        depth += 1
                    elif body[position] == ')':
                        depth -= 1
                    position += 1
                connection = body[pin.end():position - 1].strip()
                if connection:
                    pins[pin.group(1)] = self.bits(connection)
            self.instances[plain(name)] = (master, pins)

    def port_bits(self):
        result = {}
        for name, direction in self.ports.items():
            if name in self.buses:
                for bit in self.bits(name):
                    result[bit] = direction
            else:
                result[name] = direction
        return result


def plain(name):
    return name[1:] if name.startswith('\\') else name


def split_statements(text):
    statements = []
    current = []
    escaped = False
    for character in text:
        if escaped:
            current.append(character)
            if character.isspace():
                escaped = False
            continue
        if character == '\\':
            escaped = True
            current.append(character)
            continue
        if character == ';':
            statements.append(''.join(current).strip())
            current = []
        else:
            current.append(character)
    tail = ''.join(current).strip()
    if tail and tail != 'endmodule':
        statements.append(tail)
    return [' '.join(statement.split()) if not statement.startswith('module') else statement
            for statement in statements]


def split_concat(text):
    parts = []
    depth = 0
    current = []
    escaped = False
    for character in text:
        if escaped:
            current.append(character)
            if character.isspace():
                escaped = False
            continue
        if character == '\\':
            escaped = True
        if character == '{':
            depth += 1
        elif character == '}':
            depth -= 1
        if character == ',' and depth == 0:
            parts.append(''.join(current))
            current = []
        else:
            current.append(character)
    parts.append(''.join(current))
    return [part.strip() for part in parts if part.strip()]


# ==============================================================================
#  Random simulation
# ==============================================================================


class Model:
    """Net values of one netlist under random start states, functional mode."""

    def __init__(self, netlist, cells, held):
        self.netlist = netlist
        self.cells = cells
        self.drivers = {}
        self.sinks = {}
        self.functions = {}
        unknown = []
        for name, (master, pins) in netlist.instances.items():
            cell = cells.get(master)
            if cell is None:
                unknown.append((name, pins))
                continue
            for pin, function in cell['outputs'].items():
                if pin not in pins:
                    continue
                net = pins[pin][0]
                if cell['state'] or function is None:
                    source = f'{name}/{pin}'
                    if function and function.strip().startswith('IQN'):
                        self.drivers[net] = ('inverted', f'{name}/Q')
                    else:
                        self.drivers[net] = ('source', f'{name}/Q' if function and 'IQ' in function else source)
                else:
                    inputs = [input_pin for input_pin in cell['inputs'] if re.search(r'\b' + input_pin + r'\b', function)]
                    key = (master, pin)
                    if key not in self.functions:
                        self.functions[key] = (compile_function(function, inputs), inputs)
                    self.drivers[net] = ('gate', name, pin)
            for pin in cell['inputs']:
                if pin in pins:
                    self.sinks.setdefault(pins[pin][0], []).append((name, pin))
        for bit, direction in netlist.port_bits().items():
            if direction == 'input':
                self.drivers.setdefault(bit, ('port', bit))

        # Macro outputs: every pin on a net that nothing else drives
        for name, pins in unknown:
            for pin, nets in pins.items():
                for index, net in enumerate(nets):
                    if not net.startswith("1'b"):
                        self.drivers.setdefault(net, ('source', f'{name}/{pin}[{len(nets) - 1 - index}]'))
        self.held = held
        self.values = {}


    def add_gate(self, name, master, pin, net):
        """A one-input gate of the library on a net, for logic that neither netlist has."""
        cell = self.cells[master]
        output = next(iter(cell['outputs']))
        wire = f'{name}_{output}'
        self.netlist.instances[name] = (master, {pin: [net], output: [wire]})
        function = cell['outputs'][output]
        key = (master, output)
        if key not in self.functions:
            self.functions[key] = (compile_function(function, [pin]), [pin])
        self.drivers[wire] = ('gate', name, output)
        self.sinks.setdefault(net, []).append((name, pin))
        return wire

    def source_value(self, key):
        """Random bits, in blocks of their own bias for each source.

        A condition that needs many register bits at once is seldom met by
        even odds, so each block gives each source a chance of a one from
        1/16 to 15/16.
        """
        if key in self.held:
            return MASK if self.held[key] else 0
        generator = random.Random(key)
        value = 0
        for block in range(WIDTH // BLOCK):
            depth = generator.choice((1, 1, 2, 2, 3, 4))
            bits = generator.getrandbits(BLOCK)
            if depth > 1:
                ones = generator.random() < 0.5
                for _ in range(depth - 1):
                    other = generator.getrandbits(BLOCK)
                    bits = bits | other if ones else bits & other
            value |= bits << (block * BLOCK)

        # Start states of counterexamples take the first patterns
        for index, state in enumerate(STATES):
            if key in state:
                value = (value & ~(1 << index)) | (state[key] << index)
        return value

    def value(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current == "1'b0":
                self.values[current] = 0
                stack.pop()
                continue
            if current == "1'b1":
                self.values[current] = MASK
                stack.pop()
                continue
            if current in self.netlist.aliases:
                source = self.netlist.aliases[current]
                if source in self.values:
                    self.values[current] = self.values[source]
                    stack.pop()
                else:
                    stack.append(source)
                continue
            driver = self.drivers.get(current)
            if driver is None:
                self.values[current] = 0
                stack.pop()
                continue
            if driver[0] == 'port':
                self.values[current] = self.source_value(driver[1])
                stack.pop()
                continue
            if driver[0] == 'source':
                self.values[current] = self.source_value(driver[1])
                stack.pop()
                continue
            if driver[0] == 'inverted':
                self.values[current] = ~self.source_value(driver[1]) & MASK
                stack.pop()
                continue
            _, name, pin = driver
            master, pins = self.netlist.instances[name]
            function, inputs = self.functions[(master, pin)]
            missing = [pins[input_pin][0] for input_pin in inputs
                       if input_pin in pins and pins[input_pin][0] not in self.values]
            if missing:
                stack.extend(missing)
                continue
            arguments = [self.values[pins[input_pin][0]] if input_pin in pins else 0 for input_pin in inputs]
            self.values[current] = function(*arguments)
            stack.pop()
        return self.values[net]


# ==============================================================================
#  Compare and extract
# ==============================================================================


def sink_pins(netlist, cells):
    """Register data and reset pins, clock-gate enables, macro inputs, outputs."""
    sinks = {}
    for name, (master, pins) in netlist.instances.items():
        cell = cells.get(master)
        if cell is None:
            for pin, nets in pins.items():
                for index, net in enumerate(nets):
                    sinks[f'{name}/{pin}[{len(nets) - 1 - index}]'] = net
            continue
        if not cell['state']:
            continue
        for pin in cell['inputs']:
            if pin in ('SCD', 'SCE', 'CLK', 'GATE_N') or pin not in pins:
                continue
            sinks[f'{name}/{pin}'] = pins[pin][0]
    for bit, direction in netlist.port_bits().items():
        if direction == 'output':
            sinks[f'port/{bit}'] = bit
    return sinks


# ==============================================================================
#  Proofs
# ==============================================================================


class Term:
    """A Boolean term in SMT-LIB, built by the operators of a Liberty function."""

    def __init__(self, text):
        self.text = text

    def __and__(self, other):
        return Term(f'(and {self.text} {other.text})')

    def __or__(self, other):
        return Term(f'(or {self.text} {other.text})')

    def __xor__(self, other):
        return Term(f'(xor {self.text} {other.text})')

    def __invert__(self):
        return Term(f'(not {self.text})')


class Prover:
    """Equalities of nets proved by a SAT solver, with the start states of
    counterexamples. Register outputs and ports are free, as in the random
    simulation, so a proof holds in every start state."""

    def __init__(self, cells, held):
        self.process = subprocess.Popen(['z3', '-in', '-smt2'], stdin=subprocess.PIPE,
                                        stdout=subprocess.PIPE, text=True)
        self.cells = cells
        self.held = held
        self.symbols = {}
        self.sources = {}
        self.functions = {}
        self.proofs = 0
        self.merges = 0
        self.state = {}
        self.candidates = None
        self.send('(set-option :produce-models true)')
        self.send('(set-option :timeout 60000)')

    def send(self, text):
        self.process.stdin.write(text + '\n')

    def ask(self, text):
        self.send(text)
        self.send('(echo "eco-end")')
        self.process.stdin.flush()
        lines = []
        while True:
            line = self.process.stdout.readline()
            if not line:
                raise SystemExit('eco_cone: the SAT solver stopped')
            if line.strip() == 'eco-end':
                return ' '.join(lines)
            lines.append(line.strip())

    def source(self, key):
        if key in self.held:
            return 'true' if self.held[key] else 'false'
        if key not in self.sources:
            self.sources[key] = f's{len(self.sources)}'
            self.send(f'(declare-const {self.sources[key]} Bool)')
        return self.sources[key]

    def function(self, master, pin):
        if (master, pin) not in self.functions:
            function = self.cells[master]['outputs'][pin]
            inputs = [name for name in self.cells[master]['inputs'] if re.search(r'\b' + name + r'\b', function)]
            expression = function.replace('!', '~').replace('*', '&').replace('+', '|')
            for constant, value in (('0', 'ZERO'), ('1', 'ONE')):
                expression = re.sub(r'(?<![\w\]])' + constant + r'(?![\w\[])', value, expression)
            self.functions[(master, pin)] = (eval(f'lambda {", ".join(inputs)}: {expression}',
                                                  {'ZERO': Term('false'), 'ONE': Term('true')}), inputs)
        return self.functions[(master, pin)]

    def net(self, tag, model, net, loads=None, after=None, base=None):
        """Symbol of a net of a model. Under loads, the given input pins
        read other symbols, and nets outside after are those of base."""
        stack = [net]
        while stack:
            current = stack[-1]
            key = (tag, current)
            if key in self.symbols:
                stack.pop()
                continue
            if after is not None and current not in after:
                self.symbols[key] = self.net(base, model, current)
                stack.pop()
                continue
            if current in ("1'b0", "1'b1"):
                self.symbols[key] = 'true' if current == "1'b1" else 'false'
                stack.pop()
                continue
            if current in model.netlist.aliases:
                source = model.netlist.aliases[current]
                if (tag, source) in self.symbols:
                    self.symbols[key] = self.symbols[(tag, source)]
                    stack.pop()
                else:
                    stack.append(source)
                continue
            driver = model.drivers.get(current)
            if driver is None:
                self.symbols[key] = 'false'
            elif driver[0] in ('port', 'source'):
                self.symbols[key] = self.source(driver[1])
            elif driver[0] == 'inverted':
                self.symbols[key] = f'(not {self.source(driver[1])})'
            else:
                _, name, pin = driver
                master, pins = model.netlist.instances[name]
                function, inputs = self.function(master, pin)
                arguments = []
                missing = []
                for input_pin in inputs:
                    if loads and (name, input_pin) in loads:
                        arguments.append(Term(loads[(name, input_pin)]))
                    elif input_pin not in pins:
                        arguments.append(Term('false'))
                    elif (tag, pins[input_pin][0]) in self.symbols:
                        arguments.append(Term(self.symbols[(tag, pins[input_pin][0])]))
                    else:
                        missing.append(pins[input_pin][0])
                if missing:
                    stack.extend(missing)
                    continue
                symbol = f'{tag}{len(self.symbols)}'
                self.send(f'(define-fun {symbol} () Bool {function(*arguments).text})')
                self.symbols[key] = self.merged(tag, current, symbol)
            stack.pop()
        return self.symbols[(tag, net)]

    def merged(self, tag, net, symbol):
        """The symbol of a net of the other netlist that is proved equal to
        this one, so that later proofs meet the same terms on both sides.
        Each proof is local, since the inputs were merged before."""
        if self.candidates is None or tag != self.candidates[0]:
            return symbol
        for candidate in self.candidates[1](net):
            other = candidate()
            self.send('(set-option :timeout 2000)')
            answer = self.ask(f'(push 1) (assert (not (= {symbol} {other}))) (check-sat)')
            self.send('(pop 1)')
            self.send('(set-option :timeout 60000)')
            if answer == 'unsat':
                self.merges += 1
                return other
        return symbol

    def equal(self, pairs):
        """None where every pair of symbols is equal, else the start state
        of a counterexample."""
        if not pairs:
            return None
        self.proofs += 1
        differ = ' '.join(f'(not (= {a} {b}))' for a, b in pairs)
        answer = self.ask(f'(push 1) (assert (or false {differ})) (check-sat)')
        if answer == 'unsat':
            self.send('(pop 1)')
            return None
        if answer != 'sat' or not self.sources:
            self.send('(pop 1)')
            return {}
        keys = list(self.sources)
        state = {}
        for start in range(0, len(keys), 2000):
            chunk = keys[start:start + 2000]
            text = self.ask(f'(get-value ({" ".join(self.sources[key] for key in chunk)}))')
            values = dict(re.findall(r'\((s\d+) (true|false)\)', text))
            for key in chunk:
                state[key] = 1 if values.get(self.sources[key]) == 'true' else 0
        self.send('(pop 1)')
        return state

    def differing(self, pairs):
        """Indices of the pairs that a counterexample tells apart, an empty
        list where every pair is equal, None where the solver gives up."""
        self.proofs += 1
        self.send('(push 1)')
        for index, (a, b) in enumerate(pairs):
            self.send(f'(define-fun differs{index} () Bool (not (= {a} {b})))')
        names = ' '.join(f'differs{index}' for index in range(len(pairs)))
        answer = self.ask(f'(assert (or false {names})) (check-sat)')
        if answer == 'unsat':
            self.send('(pop 1)')
            return []
        if answer != 'sat':
            self.send('(pop 1)')
            return None
        text = self.ask(f'(get-value ({names}))')
        values = dict(re.findall(r'\((differs\d+) (true|false)\)', text))
        if len(values) != len(pairs):
            raise SystemExit(f'eco_cone: unparsed model of the SAT solver: {text[:200]}')
        self.state = self.start_state()
        self.send('(pop 1)')
        return [index for index in range(len(pairs)) if values[f'differs{index}'] == 'true']

    def start_state(self):
        """Values of the sources in the model of the last satisfied check."""
        keys = list(self.sources)
        state = {}
        for start in range(0, len(keys), 2000):
            chunk = keys[start:start + 2000]
            text = self.ask(f'(get-value ({" ".join(self.sources[key] for key in chunk)}))')
            values = dict(re.findall(r'\((s\d+) (true|false)\)', text))
            for key in chunk:
                state[key] = 1 if values.get(self.sources[key]) == 'true' else 0
        return state


def prove_sinks(prover, pairs, size=64):
    """Sinks whose pair of symbols is not proved equal, and the start
    states of the counterexamples. A counterexample names the sinks that
    differ in it, and the rest of the group is proved again; a group that
    the solver gives up on is split."""
    failed = []
    states = []
    groups = [list(pairs)[start:start + size] for start in range(0, len(pairs), size)]
    done = 0
    while groups:
        group = groups.pop()
        done += 1
        if done % 10 == 0:
            print(f'eco_cone: {done} proofs, {len(groups)} groups left, {len(failed)} sinks told apart', flush=True)
        found = prover.differing([pairs[sink] for sink in group])
        if found is None:
            if len(group) == 1:
                failed.extend(group)
            else:
                groups.extend([group[:len(group) // 2], group[len(group) // 2:]])
            continue
        if not found:
            continue
        failed.extend(group[index] for index in found)
        states.append(prover.state)
        rest = [sink for index, sink in enumerate(group) if index not in found]
        if rest:
            groups.append(rest)
    return sorted(failed), states


def touching(model, prefixes, marked=()):
    """Nets whose fan-in, back to registers, ports and macros, holds an
    instance named with one of the prefixes or one of the marked nets."""
    netlist = model.netlist
    result = {}
    marked = set(marked)
    for root in list(model.drivers):
        stack = [root]
        while stack:
            current = stack[-1]
            if current in result:
                stack.pop()
                continue
            if current in marked:
                result[current] = True
                stack.pop()
                continue
            if current in netlist.aliases:
                source = netlist.aliases[current]
                if source in result:
                    result[current] = result[source]
                    stack.pop()
                else:
                    stack.append(source)
                continue
            driver = model.drivers.get(current)
            if driver is None or driver[0] == 'port':
                result[current] = False
                stack.pop()
                continue
            if driver[0] in ('source', 'inverted'):
                result[current] = driver[1].startswith(prefixes)
                stack.pop()
                continue
            _, name, pin = driver
            master, pins = netlist.instances[name]
            inputs = [pins[input_pin][0] for input_pin in model.functions[(master, pin)][1] if input_pin in pins]
            missing = [net for net in inputs if net not in result]
            if missing:
                stack.extend(missing)
                continue
            result[current] = name.startswith(prefixes) or any(result[net] for net in inputs)
            stack.pop()
    return result


# ==============================================================================
#  Entry points of the change
# ==============================================================================


class Patch:
    """Layout values with some nets driven by new logic."""

    def __init__(self, netlist, model, cells, sinks):
        self.model = model
        self.loads = {}
        self.outputs = {}
        for name, (master, pins) in netlist.instances.items():
            cell = cells.get(master)
            if cell is None or cell['state']:
                continue
            for pin, function in cell['outputs'].items():
                if pin in pins:
                    self.outputs.setdefault(name, []).append(pins[pin][0])
        for net, loads in model.sinks.items():
            self.loads[net] = [name for name, _ in loads if name in self.outputs]
        self.sinks = {}
        for sink, net in sinks.items():
            self.sinks.setdefault(net, []).append(sink)
        self.values = {}
        self.moved = {}

    def value(self, net):
        return self.values[net] if net in self.values else self.model.value(net)

    def cone(self, start):
        """Nets after the start nets, in order of evaluation."""
        order = []
        state = {}
        for root in start:
            stack = [(root, iter(self.loads.get(root, ())))]
            while stack:
                net, children = stack[-1]
                advanced = False
                for name in children:
                    for output in self.outputs[name]:
                        if output not in state and output not in start:
                            state[output] = 1
                            stack.append((output, iter(self.loads.get(output, ()))))
                            advanced = True
                            break
                    if advanced:
                        break
                if not advanced:
                    stack.pop()
                    if net not in start:
                        order.append(net)
        order.reverse()
        return order

    def evaluate(self, overrides, loads=None):
        """Values of the nets that the overrides and moved loads change."""
        result = dict(overrides)
        loads = {**self.moved, **(loads or {})}

        def compute(net):
            _, name, pin = self.model.drivers[net]
            master, pins = self.model.netlist.instances[name]
            function, inputs = self.model.functions[(master, pin)]
            arguments = []
            for input_pin in inputs:
                if (name, input_pin) in loads:
                    arguments.append(loads[(name, input_pin)])
                    continue
                if input_pin not in pins:
                    arguments.append(0)
                    continue
                source = pins[input_pin][0]
                while source in self.model.netlist.aliases:
                    source = self.model.netlist.aliases[source]
                arguments.append(result[source] if source in result else self.value(source))
            return function(*arguments)

        for name, _ in loads:
            for net in self.outputs.get(name, ()):
                if net not in result:
                    result[net] = compute(net)
        for net in self.cone(list(result)):
            result[net] = compute(net)
        return result

    def after(self, loads):
        """Nets that follow the given loads."""
        start = [net for name, _ in loads for net in self.outputs.get(name, ())]
        return set(start) | set(self.cone(start))


def source_moves(old, new, reference, reference_model, old_model, new_model, cells, by_value, drive, prover):
    """Loads of the layout nets that carry a changed output of a kept module.

    The reference is the old RTL built with the same kept modules, so each
    output of such a module has its old value there. Every layout net of
    that value, or of its complement, gives its loads to the new output,
    except a buffer or inverter whose output is one of those nets too.
    """
    seed = []
    inverters = {}
    for instance in drive:
        if instance not in new.boundaries or instance not in reference.boundaries:
            raise SystemExit(f'eco_cone: no kept instance {instance} in the new and reference netlists')
        changed = []
        for formal, (direction, net) in sorted(new.boundaries[instance].items()):
            if direction != 'output':
                continue
            if formal not in reference.boundaries[instance]:
                raise SystemExit(f'eco_cone: output {instance}/{formal} is not in the reference')
            value = new_model.value(net)
            old_value = reference_model.value(reference.boundaries[instance][formal][1])
            if value == old_value:
                continue
            # Only nets proved equal to the old output, or to its complement
            old_symbol = prover.net('r', reference_model, reference.boundaries[instance][formal][1])
            equal = [layout_net for layout_net in by_value.get(old_value, [])
                     if prover.equal([(prover.net('o', old_model, layout_net), old_symbol)]) is None]
            inverse = [layout_net for layout_net in by_value.get(~old_value & MASK, [])
                       if prover.equal([(prover.net('o', old_model, layout_net), f'(not {old_symbol})')]) is None]
            if old_value in (0, MASK) or not (equal or inverse):
                raise SystemExit(f'eco_cone: output {instance}/{formal} changed and no layout net holds its old value')
            family = set(equal) | set(inverse)
            loads = 0
            for layout_net in equal + inverse:
                target, target_value = net, value
                if layout_net in inverse:
                    if net not in inverters:
                        inverters[net] = new_model.add_gate(f'eco_not{len(inverters)}', 'sg13g2_inv_1', 'A', net)
                    target, target_value = inverters[net], ~value & MASK
                for name, pin in old_model.sinks.get(layout_net, ()):
                    master, pins = old.instances[name]
                    cell = cells[master]
                    follows = (not cell['state'] and len(cell['inputs']) == 1
                               and any(pins[output][0] in family for output in cell['outputs'] if output in pins))
                    if not follows:
                        seed.append(((name, pin), target, target_value))
                        loads += 1
            changed.append(f'{formal} ({len(equal)}+{len(inverse)} nets, {loads} loads)')
        print(f'eco_cone: {instance}: {len(changed)} outputs changed: {", ".join(changed)}')
    return seed


def entry_points(old, new, old_model, new_model, cells, by_value, old_sinks, new_sinks, changed, rounds,
                 seed=None):
    """Layout nets whose loads take a new net, chosen one at a time by the
    changed sinks that the move puts right, less those that it breaks."""
    patch = Patch(old, old_model, cells, old_sinks)
    wanted = {sink: new_model.value(new_sinks[sink]) for sink in old_sinks if sink in new_sinks}
    wrong = set(changed)

    # Pairs of a new net and the layout net nearest to it in value
    sample, chunk = 256, 16
    buckets = {}
    for net in old_model.drivers:
        if old_model.drivers[net][0] != 'gate':
            continue
        value = old_model.value(net)
        if value in (0, MASK):
            continue
        for index in range(sample // chunk):
            key = (value >> (index * chunk)) & 0xffff
            if key not in (0, 0xffff):
                buckets.setdefault((index, key), []).append(net)
    fixed_nets = set(old.port_bits())
    for name, (master, pins) in old.instances.items():
        if master not in cells:
            fixed_nets.update(net for nets in pins.values() for net in nets)
    pairs = []
    for net, driver in new_model.drivers.items():
        value = new_model.value(net)
        if driver[0] != 'gate' or value in by_value or value in (0, MASK):
            continue
        candidates = set()
        for index in range(sample // chunk):
            key = (value >> (index * chunk)) & 0xffff
            if key not in (0, 0xffff) and len(buckets.get((index, key), ())) < 2000:
                candidates.update(buckets.get((index, key), ()))
        ones = value.bit_count()
        for layout_net in candidates:
            distance = (old_model.value(layout_net) ^ value).bit_count()
            if distance < 0.5 * min(ones, WIDTH - ones) and layout_net not in fixed_nets:
                pairs.append((distance, net, layout_net))

    def fanin(netlist, model, start, depth):
        nets = set()
        layer = set(start)
        for _ in range(depth):
            following = set()
            for net in layer:
                while net in netlist.aliases:
                    net = netlist.aliases[net]
                driver = model.drivers.get(net)
                if net in nets or not driver or driver[0] != 'gate':
                    continue
                nets.add(net)
                master, pins = netlist.instances[driver[1]]
                following.update(pins[pin][0] for pin in cells[master]['inputs'] if pin in pins)
            layer = following
        return nets

    # Pairs near the sinks that are still wrong, nearest in value within the
    # fan-in of those sinks in both netlists
    def near_pairs():
        old_nets = [net for net in fanin(old, old_model, [old_sinks[sink] for sink in wrong], 10)
                    if net not in fixed_nets]
        found = []
        for net in fanin(new, new_model, [new_sinks[sink] for sink in wrong], 10):
            value = new_model.value(net)
            if value in by_value or value in (0, MASK):
                continue
            ones = value.bit_count()
            distance, layout_net = min(((patch.value(layout_net) ^ value).bit_count(), layout_net)
                                       for layout_net in old_nets)
            if distance < 0.9 * min(ones, WIDTH - ones):
                found.append((distance, net, layout_net))
        return found

    def score(result, loads):
        fixed = broken = 0
        for changed_net, value in result.items():
            for sink in patch.sinks.get(changed_net, ()):
                if sink in wanted:
                    if value == wanted[sink]:
                        fixed += sink in wrong
                    else:
                        broken += sink not in wrong
        for (name, pin), value in loads.items():
            sink = f'{name}/{pin}'
            if sink in wanted:
                if value == wanted[sink]:
                    fixed += sink in wrong
                else:
                    broken += sink not in wrong
        return fixed - broken

    def sink_value(sink):
        name, pin = sink.rsplit('/', 1)
        if (name, pin) in patch.moved:
            return patch.moved[(name, pin)]
        return patch.value(old_sinks[sink])

    moves = {}

    def accept(net, moved, result):
        for load in moved:
            moves[f'{load[0]}/{load[1]}'] = net
        patch.moved.update(moved)
        patch.values.update(result)
        touched = {sink for changed_net in result for sink in patch.sinks.get(changed_net, ())}
        touched.update(f'{name}/{pin}' for name, pin in moved)
        for sink in touched:
            if sink in wanted:
                if sink_value(sink) == wanted[sink]:
                    wrong.discard(sink)
                else:
                    wrong.add(sink)

    # Loads of the nets that carry a changed output of a kept module, one at
    # a time, where the move puts more sinks right than it breaks. Some nets
    # of the same value stand for other signals of the old RTL (the row write
    # that still holds a frame end, beside the cut it no longer always is).
    for _ in range(4):
        taken = 0
        for load, net, value in seed or ():
            if load in patch.moved:
                continue
            moved = {load: value}
            result = patch.evaluate({}, moved)
            if score(result, moved) > 0:
                accept(net, moved, result)
                taken += 1
        if not taken:
            break
        print(f'eco_cone: {taken} loads moved to the new outputs of kept modules, {len(wrong)} sinks left')
    widened = False
    for _ in range(rounds):
        if not wrong:
            break

        # Loads that lead to a wrong sink, which a move may take alone
        leading = set()
        for net in fanin(old, old_model, [old_sinks[sink] for sink in wrong], 12):
            leading.add(old_model.drivers[net][1])
        best = None
        tried = set()
        for distance, net, layout_net in sorted(pairs):
            if (net, layout_net) in tried:
                continue
            tried.add((net, layout_net))
            value = new_model.value(net)
            every = [(name, pin) for name, pin in old_model.sinks.get(layout_net, ())
                     if (name, pin) not in patch.moved]
            some = [(name, pin) for name, pin in every if name in leading or f'{name}/{pin}' in wrong]
            for loads in ([every, some] if some and len(some) < len(every) else [every]):
                if not loads:
                    continue
                moved = {load: value for load in loads}
                result = patch.evaluate({}, moved)
                gain = score(result, moved)
                if gain > 1 and (best is None or gain > best[0]):
                    best = (gain, net, layout_net, moved, result)
        if best is None and not widened:
            pairs = near_pairs()
            widened = True
            print(f'eco_cone: {len(pairs)} pairs in the fan-in of the {len(wrong)} sinks left')
            continue
        if best is None:
            break
        widened = False
        gain, net, layout_net, moved, result = best
        accept(net, moved, result)
        print(f'eco_cone: {len(moved)} loads of {layout_net} to {net}: {gain} sinks put right, {len(wrong)} left')
    for sink in sorted(wrong)[:20]:
        print(f'eco_cone: {sink} left for new logic')
    return moves, patch, sorted(wrong)


def patched_sinks(old, cells, held, rewires, new_model):
    """Model of the layout with the moved loads reading the new values."""
    patched = Netlist.__new__(Netlist)
    patched.buses = old.buses
    patched.ports = old.ports
    patched.aliases = old.aliases
    patched.instances = {name: (master, dict(pins)) for name, (master, pins) in old.instances.items()}
    values = {}
    for load, new_net in rewires.items():
        name, pin = load.rsplit('/', 1)
        wire = f'eco::{new_net}'
        patched.instances[name][1][pin] = [wire]
        values[wire] = new_model.value(new_net)
    model = Model(patched, cells, held)
    model.values.update(values)
    return model


def retry(states, arguments):
    """The counterexamples join the patterns, and the mapping runs again,
    so that the search for entry points sees the sinks that they tell apart."""
    kept = json.load(open(arguments.states)) if os.path.exists(arguments.states) else []
    json.dump(kept + states, open(arguments.states, 'w'))
    print(f'eco_cone: {len(states)} counterexamples added to {arguments.states}; the mapping runs again', flush=True)
    command = [sys.executable] + [word for word in sys.argv if not word.startswith('--tries=')]
    if '--tries' in command:
        index = command.index('--tries')
        command[index + 1] = str(arguments.tries - 1)
    else:
        command += ['--tries', str(arguments.tries - 1)]
    sys.stdout.flush()
    os.execv(sys.executable, command)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--old', required=True, help='netlist of the layout')
    parser.add_argument('--new', required=True, help='synthesized netlist of the changed RTL')
    parser.add_argument('--liberty', required=True)
    parser.add_argument('--hold', default='scan_en=0,scan_mode=0')
    parser.add_argument('--ignore', default='port/scan_out*', help='sinks that the layout adds')
    parser.add_argument('--module', required=True, help='Verilog of the new logic')
    parser.add_argument('--expressions', help='Verilog of the new logic as expressions')
    parser.add_argument('--cell-edits', help='edit list that adds the new logic as cells')
    parser.add_argument('--prefix', default='eco_cut', help='of added cells and nets')
    parser.add_argument('--def', dest='def_file', help='DEF of the layout, for the nearest equal nets')
    parser.add_argument('--max-fanout', type=int, default=8)
    parser.add_argument('--rewire', action=argparse.BooleanOptionalAction, default=True,
                        help='move layout loads where the change enters, not only register inputs')
    parser.add_argument('--rounds', type=int, default=40, help='of the search for entry points')
    parser.add_argument('--report', required=True, help='JSON of registers, inputs and gates')
    parser.add_argument('--reference', help='the old RTL synthesized as the new netlist, with the same kept modules')
    parser.add_argument('--drive', default='', help='kept instances whose changed outputs are driven anew at their source')
    parser.add_argument('--rename', help='file of new register names and the layout flip-flops that hold them')
    parser.add_argument('--patterns', type=int, default=8192, help='random start states, a multiple of 256')
    parser.add_argument('--states', help='JSON of counterexample start states, kept and extended by each run')
    parser.add_argument('--tries', type=int, default=1, help='runs with the counterexamples found')
    arguments = parser.parse_args()

    # Nets are taken as equal when they agree in every pattern, so rare
    # conditions need many patterns
    global WIDTH, MASK
    WIDTH = arguments.patterns
    MASK = (1 << WIDTH) - 1


    if arguments.states and os.path.exists(arguments.states):
        STATES.extend(json.load(open(arguments.states)))
    if len(STATES) > WIDTH // 2:
        raise SystemExit(f'eco_cone: {len(STATES)} counterexamples, no room among {WIDTH} patterns')
    if STATES:
        print(f'eco_cone: {len(STATES)} counterexample start states among the patterns')

    cells = read_liberty(arguments.liberty)
    held = {}
    for item in arguments.hold.split(','):
        name, value = item.split('=')
        held[name] = int(value)

    drive = [name for name in arguments.drive.split(',') if name]
    old = Netlist(arguments.old, cells)
    new = Netlist(arguments.new, cells, drive)
    if arguments.rename:
        pairs = [line.split()[:2] for line in open(arguments.rename) if line.strip() and not line.startswith('#')]
        new.rename(pairs, old)
        print(f'eco_cone: {len(pairs)} registers of the new netlist take the names of layout flip-flops')
    if drive:
        print(f'eco_cone: {new.match_names(old, cells)} registers of the new netlist renamed by their kind')
    old_model = Model(old, cells, held)
    new_model = Model(new, cells, held)
    prover = Prover(cells, held)

    # Registers and other sinks whose input differs
    old_sinks = sink_pins(old, cells)
    new_sinks = sink_pins(new, cells)
    changed = []
    missing = []
    for sink, net in sorted(new_sinks.items()):
        if any(fnmatch.fnmatchcase(sink, pattern) for pattern in arguments.ignore.split(',')):
            continue
        if sink not in old_sinks:
            missing.append(sink)
            continue
        if new_model.value(net) != old_model.value(old_sinks[sink]):
            changed.append(sink)
    if missing:
        for sink in missing[:20]:
            print(f'eco_cone: no pin {sink} in the layout netlist')
        raise SystemExit(f'eco_cone: {len(missing)} sinks of the new netlist are not in the layout')

    # Every net of the layout by value
    by_value = {}
    for net in list(old_model.drivers):
        value = old_model.value(net)
        by_value.setdefault(value, []).append(net)

    # Load pins of the layout to move. From each changed sink the two
    # netlists are walked back together while their drivers are the same
    # gate, so that the change enters the layout where it first differs and
    # the layout's own logic carries it on to the sinks.
    registers = list(changed)
    moves = {}
    register_sinks = set(changed)
    patched_by_value = by_value
    if arguments.rewire:
        seed = {}
        if drive:
            if not arguments.reference:
                raise SystemExit('eco_cone: --drive needs --reference')
            reference = Netlist(arguments.reference, cells, drive)
            print(f'eco_cone: {reference.match_names(old, cells)} registers of the reference renamed by their kind')
            seed = source_moves(old, new, reference, Model(reference, cells, held), old_model, new_model,
                                cells, by_value, drive, prover)
        moves, patch, wrong = entry_points(old, new, old_model, new_model, cells, by_value,
                                           old_sinks, new_sinks, changed, arguments.rounds, seed)

        # New logic reads no net after a moved one, so that it makes no loop
        after = patch.after(patch.moved)
        by_value = {}
        for net in old_model.drivers:
            if net not in after:
                by_value.setdefault(old_model.value(net), []).append(net)
        patched_by_value = {}
        for net in old_model.drivers:
            patched_by_value.setdefault(patch.value(net), []).append(net)
        register_sinks.difference_update(moves)
        rewires = dict(moves)
        for sink in wrong:
            rewires[sink] = new_sinks[sink]
            register_sinks.add(sink)

        # Sinks that the random states still show wrong take logic of their own
        check = patched_sinks(old, cells, held, rewires, new_model)
        check_sinks = sink_pins(check.netlist, cells)
        differ = [sink for sink in sorted(new_sinks) if sink in check_sinks and sink not in rewires
                  and not any(fnmatch.fnmatchcase(sink, pattern) for pattern in arguments.ignore.split(','))
                  and check.value(check_sinks[sink]) != new_model.value(new_sinks[sink])]
        for sink in differ:
            rewires[sink] = new_sinks[sink]
            register_sinks.add(sink)
        print(f'eco_cone: {len(differ)} sinks still differ with the moved loads and take logic of their own')
    else:
        rewires = {sink: new_sinks[sink] for sink in changed}
        patch = Patch(old, old_model, cells, old_sinks)

    # Every sink that the change can reach is proved, with the moved loads
    # reading the new netlist's nets. A sink that the proof tells apart
    # takes the new netlist's logic of its own. Sinks are register, macro
    # and port inputs, so such a sink changes no other sink's proof. A sink
    # that reads neither the driven units nor a moved load, in the layout
    # or in the new netlist, is built from RTL that the change leaves as it
    # is.
    # Nets of the new netlist take the symbols of layout nets that are proved
    # equal to them, first those that no moved load follows
    later = patch.after({tuple(load.rsplit('/', 1)): 0 for load in rewires
                         if load.rsplit('/', 1)[0] in old.instances})
    unmoved = {}
    for net in old_model.drivers:
        if net not in later and old_model.drivers[net][0] == 'gate':
            unmoved.setdefault(old_model.value(net), []).append(net)
    moved_values = {}
    for net in later:
        moved_values.setdefault(patch.value(net), []).append(net)

    def unmoved_candidates(net):
        value = new_model.value(net)
        if value in (0, MASK):
            return []
        return [lambda other=other: prover.net('o', old_model, other) for other in unmoved.get(value, [])[:3]]

    prover.candidates = ('n', unmoved_candidates)
    loads = {}
    for load, net in rewires.items():
        name, pin = load.rsplit('/', 1)
        if name in old.instances:
            loads[(name, pin)] = prover.net('n', new_model, net)

    def merge_candidates(net):
        value = new_model.value(net)
        if value in (0, MASK):
            return []
        found = [lambda other=other: prover.net('p', old_model, other, loads, later, 'o')
                 for other in moved_values.get(value, [])[:3]]
        return found + unmoved_candidates(net)

    prover.candidates = ('n', merge_candidates)
    prefixes = tuple(f'{instance}.' for instance in drive)
    boundary_nets = [net for instance in drive for _, net in new.boundaries.get(instance, {}).values()]
    old_reach = touching(old_model, prefixes, later) if prefixes else None
    new_reach = touching(new_model, prefixes, boundary_nets) if prefixes else None
    candidates = [sink for sink in sorted(old_sinks) if sink in new_sinks and sink not in rewires
                  and not any(fnmatch.fnmatchcase(sink, pattern) for pattern in arguments.ignore.split(','))]
    reached = [sink for sink in candidates
               if old_reach is None or old_sinks[sink] in later
               or old_reach.get(old_sinks[sink]) or new_reach.get(new_sinks[sink])]
    pairs = {sink: (prover.net('p', old_model, old_sinks[sink], loads, later, 'o'),
                    prover.net('n', new_model, new_sinks[sink])) for sink in reached}
    failed, states = prove_sinks(prover, pairs)
    print(f'eco_cone: {prover.merges} nets of the new netlist merged with layout nets proved equal')
    print(f'eco_cone: {len(reached)} of {len(candidates)} sinks reach the change and were proved, '
          f'{len(failed)} told apart and given logic of their own')
    if failed and arguments.states and arguments.tries > 1:
        retry(states, arguments)
    for sink in failed:
        rewires[sink] = new_sinks[sink]
        register_sinks.add(sink)
    for sink in failed[:20]:
        print(f'eco_cone:   {sink}')
    changed = sorted(rewires)
    new_sinks = dict(new_sinks, **rewires)

    # Cones: gates of the new netlist back to nets that the layout has
    gates = {}
    inputs = {}
    outputs = {}
    pools = {}
    proven = {}
    unproved = 0

    # Register inputs may take any layout net, moved loads only nets that do
    # not follow a moved one
    passes = [([sink for sink in changed if sink not in register_sinks], by_value),
              ([sink for sink in changed if sink in register_sinks], patched_by_value)]
    for starts, pool in passes:
        stack = [new_sinks[sink] for sink in starts]
        for sink in starts:
            pools[sink] = pool
        seen = set()
        while stack:
            net = stack.pop()
            while net in new.aliases:
                net = new.aliases[net]
            if net in seen:
                continue
            seen.add(net)
            if net in ("1'b0", "1'b1"):
                continue
            value = new_model.value(net)
            driver = new_model.drivers.get(net)
            if value in (0, MASK) and driver and driver[0] == 'port':
                continue

            # A net that is constant under every start state stands for logic
            # that the layout may have built otherwise, so its gates are taken
            # too rather than any constant net of the layout. Of the layout
            # nets of the same value, those proved equal are kept.
            if value in pool and value not in (0, MASK):
                if net not in proven:
                    target = prover.net('n', new_model, net)
                    found = []
                    for candidate in pool[value][:12]:
                        if pool is by_value:
                            symbol = prover.net('o', old_model, candidate)
                        else:
                            symbol = prover.net('p', old_model, candidate, loads, later, 'o')
                        if prover.equal([(symbol, target)]) is None:
                            found.append(candidate)
                    proven[net] = found
                    if not found:
                        unproved += 1
                if proven[net]:
                    if pool is by_value or net not in pools:
                        pools[net] = pool
                    continue
            if driver is None or driver[0] != 'gate':
                raise SystemExit(f'eco_cone: {net} has no gate driver and no equal in the layout')
            _, name, pin = driver
            master, pins = new.instances[name]
            gates[name] = (master, {pin_name: nets[0] for pin_name, nets in pins.items()})
            for input_pin in cells[master]['inputs']:
                if input_pin in pins:
                    stack.append(pins[input_pin][0])

    # Of the layout nets equal to an input, the one nearest the changed
    # registers whose driver keeps within the fanout limit with the new loads
    places = read_places(arguments.def_file) if arguments.def_file else {}
    targets = [places[sink.rsplit('/', 1)[0]] for sink in changed if sink.rsplit('/', 1)[0] in places]
    new_loads = {}
    for name, (master, pins) in gates.items():
        for pin in cells[master]['inputs']:
            if pin in pins:
                net = pins[pin][0]
                while net in new.aliases:
                    net = new.aliases[net]
                value = new_model.value(net)
                new_loads[value] = new_loads.get(value, 0) + 1

    def preference(candidate, value):
        driver = old_model.drivers.get(candidate)
        loads = len(old_model.sinks.get(candidate, []))
        over = loads + new_loads.get(value, 0) > arguments.max_fanout
        distance = 0.0
        if driver and driver[0] == 'gate' and driver[1] in places and targets:
            x, y = places[driver[1]]
            distance = min(abs(x - tx) + abs(y - ty) for tx, ty in targets)
        elif driver and driver[0] != 'gate':
            instance = driver[1].split('/')[0]
            if instance in places and targets:
                x, y = places[instance]
                distance = min(abs(x - tx) + abs(y - ty) for tx, ty in targets)
        return (over, distance, loads, candidate)

    # Names in the module: layout nets for inputs, new names for the rest
    names = {}
    produced = set()
    for name, (master, pins) in gates.items():
        produced.update(pins[pin] for pin in cells[master]['outputs'] if pin in pins)
    for name, (master, pins) in gates.items():
        for pin, net in pins.items():
            resolved = net
            while resolved in new.aliases:
                resolved = new.aliases[resolved]
            value = new_model.value(resolved)
            driver = new_model.drivers.get(resolved)
            pool = pools.get(resolved, by_value)
            if resolved in ("1'b0", "1'b1"):
                names[net] = resolved
            elif value in (0, MASK) and driver and driver[0] == 'port':
                names[net] = resolved
                inputs[resolved] = [resolved]
            elif proven.get(resolved) and resolved not in produced:
                candidates = sorted(proven[resolved], key=lambda candidate: preference(candidate, value))
                names[net] = candidates[0]
                inputs[candidates[0]] = candidates
            else:
                names[net] = None
    for sink in changed:
        net = new_sinks[sink]
        while net in new.aliases:
            net = new.aliases[net]
        value = new_model.value(net)
        pool = pools.get(sink, by_value)
        if proven.get(net) and net not in produced:
            outputs[sink] = {'net': proven[net][0], 'gates': 0}
        else:
            outputs[sink] = {'net': None}

    # Module of the new logic
    internal = {}

    def wire_name(net):
        if names.get(net) is not None:
            return names[net]
        if net not in internal:
            internal[net] = f'eco_n{len(internal)}'
        return internal[net]

    def identifier(name):
        return name if re.fullmatch(r'[A-Za-z_][\w$]*', name) else '\\' + name + ' '

    port_names = {}
    for index, net in enumerate(sorted(inputs)):
        port_names[net] = f'eco_in{index}'
    body = []
    for name, (master, pins) in sorted(gates.items()):
        connections = []
        for pin, net in sorted(pins.items()):
            wire = wire_name(net)
            connections.append(f'.{pin}({port_names.get(wire, wire)})')
        body.append(f'  {master} {identifier("eco_" + name.replace(".", "_").replace("$", "_"))} ({", ".join(connections)});')
    output_ports = {}
    for index, sink in enumerate(sorted(outputs)):
        if outputs[sink]['net'] is None:
            net = new_sinks[sink]
            while net in new.aliases:
                net = new.aliases[net]
            output_ports[sink] = (f'eco_out{index}', wire_name(net))
    with open(arguments.module, 'w') as module:
        module.write('// Generated by scripts/eco_cone.py: logic of the changed registers that the layout lacks\n')
        ports = [f'eco_in{index}' for index in range(len(port_names))] + [port for port, _ in output_ports.values()]
        module.write(f'module eco_logic ({", ".join(ports)});\n')
        for index in range(len(port_names)):
            module.write(f'  input eco_in{index};\n')
        for port, _ in output_ports.values():
            module.write(f'  output {port};\n')
        for wire in sorted(internal.values()):
            module.write(f'  wire {wire};\n')
        module.write('\n'.join(body) + '\n')
        for port, wire in output_ports.values():
            module.write(f'  assign {port} = {wire};\n')
        module.write('endmodule\n')

    # The same logic as expressions, for mapping onto other cells
    if arguments.expressions:
        with open(arguments.expressions, 'w') as module:
            module.write('// Generated by scripts/eco_cone.py: the new logic as expressions\n')
            ports = [f'eco_in{index}' for index in range(len(port_names))] + [port for port, _ in output_ports.values()]
            module.write(f'module eco_logic ({", ".join(ports)});\n')
            for index in range(len(port_names)):
                module.write(f'  input eco_in{index};\n')
            for port, _ in output_ports.values():
                module.write(f'  output {port};\n')
            for wire in sorted(internal.values()):
                module.write(f'  wire {wire};\n')
            for name, (master, pins) in sorted(gates.items()):
                for pin, function in cells[master]['outputs'].items():
                    if pin not in pins:
                        continue
                    expression = function.replace('!', '~').replace('*', '&').replace('+', '|')
                    for input_pin in sorted(cells[master]['inputs'], key=len, reverse=True):
                        if input_pin in pins:
                            wire = wire_name(pins[input_pin])
                            expression = re.sub(r'\b' + input_pin + r'\b', '@' + port_names.get(wire, wire) + '@', expression)
                    expression = re.sub(r'@([^@]*)@', r'\1', expression)
                    module.write(f'  assign {wire_name(pins[pin])} = {expression};\n')
            for port, wire in output_ports.values():
                module.write(f'  assign {port} = {wire};\n')
            module.write('endmodule\n')

    # Edit list that adds the new gates as cells of their own
    if arguments.cell_edits:
        prefix = arguments.prefix

        def layout_name(wire):
            return wire if wire in inputs else f'{prefix}_{wire.replace("eco_", "")}'

        lines = ['# Generated by scripts/eco_cone.py: the new logic as added cells', '']
        for wire in sorted(internal.values(), key=lambda name: int(name[5:])):
            lines.append(f'create   {layout_name(wire)}')
        lines.append('')
        ties = 0
        for name, (master, pins) in sorted(gates.items()):
            instance = f'{prefix}_{name.strip("_").replace(".", "_").replace("$", "_")}'
            lines.append(f'add      {instance:<28} {master}')
            for pin, net in sorted(pins.items()):
                wire = wire_name(net)
                if wire in ("1'b0", "1'b1"):
                    tie = f'{prefix}_tie{ties}'
                    ties += 1
                    cell, output = ('sg13g2_tiehi', 'L_HI') if wire == "1'b1" else ('sg13g2_tielo', 'L_LO')
                    lines.append(f'create   {tie}')
                    lines.append(f'add      {tie:<28} {cell}')
                    lines.append(f'connect  {tie + "/" + output:<30} {tie}')
                    wire = tie
                    lines.append(f'connect  {instance + "/" + pin:<30} {wire}')
                    continue
                lines.append(f'connect  {instance + "/" + pin:<30} {layout_name(wire)}')
        lines.append('')
        for sink, (port, wire) in sorted(output_ports.items()):
            lines.append(f'connect  {sink:<40} {layout_name(wire)}')
        for sink, entry in sorted(outputs.items()):
            if entry.get('net'):
                lines.append(f'connect  {sink:<40} {entry["net"]}')
        with open(arguments.cell_edits, 'w') as edits:
            edits.write('\n'.join(lines) + '\n')

    report = {
        'changed': registers,
        'moved': changed,
        'outputs': {sink: {'port': output_ports[sink][0]} if sink in output_ports else outputs[sink]
                    for sink in outputs},
        'inputs': {port_names[net]: {'net': net, 'equal': inputs[net][:20]} for net in sorted(inputs)},
        'gates': {name: master for name, (master, _) in sorted(gates.items())},
    }
    with open(arguments.report, 'w') as handle:
        json.dump(report, handle, indent=1)
    print(f'eco_cone: {len(registers)} changed register or output pins: {", ".join(registers[:10])}')
    print(f'eco_cone: {len(changed)} load pins of the layout moved: {", ".join(changed[:10])}')
    print(f'eco_cone: {len(gates)} new gates, {len(inputs)} inputs from the layout')
    print(f'eco_cone: {prover.proofs} proofs, {unproved} nets of a layout value not proved equal')
    return 0


if __name__ == '__main__':
    sys.exit(main())
