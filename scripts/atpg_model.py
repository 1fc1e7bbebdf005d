#!/usr/bin/env python3
"""Stuck-at test model of one level of the block from its routed netlist."""

import argparse
import collections
import os
import re
import sys


class ModelError(Exception):
    pass


# Liberty reader

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[A-Za-z_]\w*\[\d+(?::\d+)?\]|\n|[(){}:;,]|[^\s(){}:;,"]+')


def liberty_tokens(text):
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = text.replace('\\\n', ' ')
    return LIBERTY_TOKEN.findall(text)


def parse_liberty_group(tokens, pos):
    """Body of a group after its '{'; returns (items, position after '}')."""
    items = []
    while True:
        token = tokens[pos]
        if token == '}':
            return items, pos + 1
        if token in (';', '\n'):
            pos += 1
            continue
        name = token
        pos += 1
        while tokens[pos] == '\n':
            pos += 1
        if tokens[pos] == ':':
            # Some kit files end simple attributes at the line end, without a semicolon
            value = []
            pos += 1
            while tokens[pos] not in (';', '}', '\n'):
                value.append(tokens[pos])
                pos += 1
            items.append(('attr', name, ' '.join(unquote(v) for v in value)))
        elif tokens[pos] == '(':
            args = []
            pos += 1
            while tokens[pos] != ')':
                if tokens[pos] not in (',', '\n'):
                    args.append(unquote(tokens[pos]))
                pos += 1
            pos += 1
            while pos < len(tokens) and tokens[pos] == '\n':
                pos += 1
            if pos < len(tokens) and tokens[pos] == '{':
                body, pos = parse_liberty_group(tokens, pos + 1)
                items.append(('group', name, args, body))
            else:
                items.append(('complex', name, args))
        else:
            raise ModelError(f'Liberty: unexpected token {token!r} after {name!r}')


def unquote(token):
    if token.startswith('"') and token.endswith('"'):
        return token[1:-1]
    return token


def read_liberty(path):
    tokens = [token for token in liberty_tokens(open(path).read())]
    while tokens and tokens[0] == '\n':
        tokens.pop(0)
    if not tokens or tokens[0] != 'library':
        raise ModelError(f'{path}: not a Liberty library')
    pos = tokens.index('{') + 1
    items, _ = parse_liberty_group(tokens, pos)
    cells = {}
    for item in items:
        if item[0] == 'group' and item[1] == 'cell':
            cells[item[2][0]] = item[3]
    return cells


def attribute(body, name):
    for item in body:
        if item[0] == 'attr' and item[1] == name:
            return item[2]
    return None


def groups(body, name):
    return [item for item in body if item[0] == 'group' and item[1] == name]


def bus_bits(args):
    """Pin names of a Liberty pin group argument such as A_DOUT[31:0]."""
    names = []
    for arg in args:
        match = re.fullmatch(r'(\w+)\[(\d+):(\d+)\]', arg)
        if match:
            high, low = int(match.group(2)), int(match.group(3))
            step = -1 if high >= low else 1
            names += [f'{match.group(1)}[{bit}]' for bit in range(high, low + step, step)]
        else:
            names.append(arg)
    return names


# Liberty boolean functions

EXPRESSION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[()!'*&+|^])")


def parse_function(text):
    tokens = []
    pos = 0
    text = text.strip()
    while pos < len(text):
        match = EXPRESSION_TOKEN.match(text, pos)
        if not match:
            raise ModelError(f'Liberty function {text!r}: cannot read at {text[pos:]!r}')
        tokens.append(match.group(1))
        pos = match.end()
        while pos < len(text) and text[pos].isspace():
            pos += 1
    tree, pos = parse_or(tokens, 0)
    if pos != len(tokens):
        raise ModelError(f'Liberty function {text!r}: trailing tokens')
    return tree


def parse_or(tokens, pos):
    terms = []
    tree, pos = parse_and(tokens, pos)
    terms.append(tree)
    while pos < len(tokens) and tokens[pos] in ('+', '|'):
        tree, pos = parse_and(tokens, pos + 1)
        terms.append(tree)
    return (terms[0] if len(terms) == 1 else ('or', terms)), pos


def parse_and(tokens, pos):
    terms = []
    tree, pos = parse_xor(tokens, pos)
    terms.append(tree)
    while pos < len(tokens) and tokens[pos] not in ('+', '|', ')'):
        if tokens[pos] in ('*', '&'):
            pos += 1
        tree, pos = parse_xor(tokens, pos)
        terms.append(tree)
    return (terms[0] if len(terms) == 1 else ('and', terms)), pos


def parse_xor(tokens, pos):
    terms = []
    tree, pos = parse_unary(tokens, pos)
    terms.append(tree)
    while pos < len(tokens) and tokens[pos] == '^':
        tree, pos = parse_unary(tokens, pos + 1)
        terms.append(tree)
    return (terms[0] if len(terms) == 1 else ('xor', terms)), pos


def parse_unary(tokens, pos):
    if pos >= len(tokens):
        raise ModelError('Liberty function ends early')
    token = tokens[pos]
    if token == '!':
        tree, pos = parse_unary(tokens, pos + 1)
        tree = ('not', tree)
    elif token == '(':
        tree, pos = parse_or(tokens, pos + 1)
        if pos >= len(tokens) or tokens[pos] != ')':
            raise ModelError('Liberty function: unbalanced parentheses')
        pos += 1
    elif token in ('0', '1'):
        tree, pos = ('const', int(token)), pos + 1
    elif token in (')', '*', '&', '+', '|', '^', "'"):
        raise ModelError(f'Liberty function: unexpected {token!r}')
    else:
        tree, pos = ('var', token), pos + 1
    while pos < len(tokens) and tokens[pos] == "'":
        tree = ('not', tree)
        pos += 1
    return tree, pos


def function_inputs(tree, found=None):
    found = [] if found is None else found
    if tree[0] == 'var':
        if tree[1] not in found:
            found.append(tree[1])
    elif tree[0] == 'not':
        function_inputs(tree[1], found)
    elif tree[0] in ('and', 'or', 'xor'):
        for term in tree[1]:
            function_inputs(term, found)
    return found


class Cell:
    """What the model needs of one library cell."""

    def __init__(self, name, kind):
        self.name = name
        self.kind = kind            # comb, tie, flop, icg, sink, macro, none
        self.inputs = []
        self.outputs = []
        self.functions = {}         # output pin -> tree
        self.next_state = None
        self.clear = None
        self.clock = None
        self.enable = None          # icg: tree over its enable pins
        self.clock_out = None
        self.clock_inputs = []      # macros
        self.scan_enables = []      # flops and clock gates: pins that select shift


def library_cells(stdcell_liberty, macro_liberties):
    cells = {}
    for name, body in read_liberty(stdcell_liberty).items():
        pins = {}
        for group in groups(body, 'pin'):
            for pin in bus_bits(group[2]):
                pins[pin] = group[3]
        inputs = [pin for pin, pin_body in pins.items() if attribute(pin_body, 'direction') == 'input']
        outputs = [pin for pin, pin_body in pins.items() if attribute(pin_body, 'direction') == 'output']
        flops = groups(body, 'ff')
        if attribute(body, 'clock_gating_integrated_cell'):
            cell = Cell(name, 'icg')
            clock = [pin for pin in inputs if attribute(pins[pin], 'clock_gate_clock_pin') == 'true']
            gclk = [pin for pin in outputs if attribute(pins[pin], 'clock_gate_out_pin') == 'true']
            tables = groups(body, 'statetable')
            if len(clock) != 1 or len(gclk) != 1 or len(tables) != 1:
                cell.kind = 'undefined'
            else:
                cell.clock = clock[0]
                cell.clock_out = gclk[0]
                cell.scan_enables = [pin for pin in inputs
                                     if attribute(pins[pin], 'clock_gate_test_pin') == 'true']
                cell.enable = icg_enable(name, tables[0], clock[0])
        elif flops:
            cell = Cell(name, 'flop')
            ff = flops[0][3]
            next_state = attribute(ff, 'next_state')
            clocked_on = attribute(ff, 'clocked_on')
            state = flops[0][2][0]
            if next_state is None or clocked_on is None:
                cell.kind = 'undefined'
            else:
                cell.next_state = parse_function(next_state)
                cell.clock = clocked_on.strip()
                cell.scan_enables = [pin for pin in inputs
                                     if attribute(pins[pin], 'nextstate_type') == 'scan_enable']
                clear = attribute(ff, 'clear')
                cell.clear = parse_function(clear) if clear else None
                if attribute(ff, 'preset'):
                    cell.kind = 'undefined'
                for pin in outputs:
                    function = attribute(pins[pin], 'function')
                    if function is None or function.strip() != state:
                        cell.kind = 'undefined'
        elif groups(body, 'latch') or groups(body, 'statetable'):
            cell = Cell(name, 'undefined')
        elif not outputs and inputs:
            cell = Cell(name, 'sink')
        elif not outputs and not inputs:
            cell = Cell(name, 'none')
        else:
            cell = Cell(name, 'comb')
            for pin in outputs:
                function = attribute(pins[pin], 'function')
                if function is None:
                    cell.kind = 'undefined'
                    continue
                tree = parse_function(function)
                cell.functions[pin] = tree
                if tree[0] == 'const':
                    cell.kind = 'tie'
                for used in function_inputs(tree):
                    if used not in inputs:
                        cell.kind = 'undefined'
        cell.inputs = inputs
        cell.outputs = outputs
        cells[name] = cell
    for path in macro_liberties:
        for name, body in read_liberty(path).items():
            cell = Cell(name, 'macro')
            for group in groups(body, 'pin') + groups(body, 'bus'):
                direction = attribute(group[3], 'direction')
                if group[1] == 'bus':
                    members = []
                    for sub in groups(group[3], 'pin'):
                        members += bus_bits(sub[2])
                    bits = [pin for pin in members if re.fullmatch(r'\w+\[\d+\]', pin)]
                    bits = list(dict.fromkeys(bits))
                    bits.sort(key=lambda pin: -int(pin.split('[')[1][:-1]))
                else:
                    bits = bus_bits(group[2])
                for pin in bits:
                    if direction == 'input':
                        cell.inputs.append(pin)
                    elif direction == 'output':
                        cell.outputs.append(pin)
                clock_pin = attribute(group[3], 'clock') == 'true'
                if clock_pin:
                    cell.clock_inputs += bits
            cells[name] = cell
    return cells


def icg_enable(name, table, clock):
    """Enable of a latch-based clock gate, from its statetable rows at clock low."""
    columns = table[2][0].split()
    rows = attribute(table[3], 'table')
    if rows is None:
        raise ModelError(f'{name}: statetable without a table')
    terms = []
    for row in rows.split(','):
        fields = [field.split() for field in row.split(':')]
        if len(fields) != 3 or len(fields[0]) != len(columns):
            raise ModelError(f'{name}: cannot read statetable row {row!r}')
        values = dict(zip(columns, fields[0]))
        if values[clock] != 'L':
            continue
        if fields[2] != ['H']:
            continue
        literals = []
        for column, value in values.items():
            if column == clock or value == '-':
                continue
            literals.append(('var', column) if value == 'H' else ('not', ('var', column)))
        terms.append(('and', literals) if len(literals) > 1 else literals[0])
    if not terms:
        raise ModelError(f'{name}: statetable never enables the clock')
    tree = ('or', terms) if len(terms) > 1 else terms[0]
    return simplest(tree)


def truth_value(tree, assignment):
    kind = tree[0]
    if kind == 'var':
        return assignment[tree[1]]
    if kind == 'const':
        return tree[1]
    if kind == 'not':
        return 1 - truth_value(tree[1], assignment)
    values = [truth_value(term, assignment) for term in tree[1]]
    if kind == 'and':
        return int(all(values))
    if kind == 'or':
        return int(any(values))
    return sum(values) % 2


def simplest(tree):
    """A plain OR or AND of the inputs where the function is one, else the tree as written."""
    names = function_inputs(tree)
    rows = []
    for row in range(1 << len(names)):
        assignment = {name: (row >> bit) & 1 for bit, name in enumerate(names)}
        rows.append((assignment, truth_value(tree, assignment)))
    for kind, test in (('or', any), ('and', all)):
        if all(value == int(test(assignment.values())) for assignment, value in rows):
            return (kind, [('var', name) for name in names])
    return tree


# Verilog netlist reader

VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[(){}\[\]:;,.#=]")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []             # (bit name, direction)
        self.vectors = {}           # vector name -> bit names, most significant first
        self.instances = []         # (cell, name, {pin: [nets]})


def read_verilog(path):
    text = open(path).read()
    text = re.sub(r'//[^\n]*', ' ', text)
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    tokens = VERILOG_TOKEN.findall(text)
    modules = {}
    pos = 0
    while pos < len(tokens):
        if tokens[pos] != 'module':
            pos += 1
            continue
        module = Module(tokens[pos + 1])
        pos = tokens.index(';', pos) + 1
        while tokens[pos] != 'endmodule':
            keyword = tokens[pos]
            end = tokens.index(';', pos)
            statement = tokens[pos:end + 1]
            if keyword in ('input', 'output', 'inout', 'wire'):
                declare(module, statement)
                pos = end + 1
            elif keyword == 'assign':
                raise ModelError(f'{path}: assign statements are not read ({" ".join(statement)})')
            else:
                pos = instance(module, tokens, pos, path)
        modules[module.name] = module
        pos += 1
    return modules


def declare(module, statement):
    keyword = statement[0]
    rest = statement[1:-1]
    bits_of = None
    if rest and rest[0] == '[':
        high, low = int(rest[1]), int(rest[3])
        step = -1 if high >= low else 1
        bits_of = list(range(high, low + step, step))
        rest = rest[5:]
    for name in (token for token in rest if token != ','):
        name = name.lstrip('\\')
        bits = [f'{name}[{bit}]' for bit in bits_of] if bits_of is not None else [name]
        if bits_of is not None:
            module.vectors[name] = bits
        if keyword in ('input', 'output', 'inout'):
            if keyword == 'inout':
                raise ModelError(f'{module.name}: inout port {name} is not modelled')
            module.ports += [(bit, keyword) for bit in bits]


def instance(module, tokens, pos, path):
    cell = tokens[pos]
    name = tokens[pos + 1].lstrip('\\')
    if tokens[pos + 2] != '(':
        raise ModelError(f'{path}: cannot read instance statement at {" ".join(tokens[pos:pos + 6])}')
    pos += 3
    connections = {}
    while tokens[pos] != ')':
        if tokens[pos] == ',':
            pos += 1
            continue
        if tokens[pos] != '.':
            raise ModelError(f'{path}: {name}: positional connections are not read')
        pin = tokens[pos + 1].lstrip('\\')
        depth = 0
        expression = []
        pos += 2
        while True:
            token = tokens[pos]
            if token == '(':
                depth += 1
                if depth == 1:
                    pos += 1
                    continue
            elif token == ')':
                depth -= 1
                if depth == 0:
                    pos += 1
                    break
            expression.append(token)
            pos += 1
        connections[pin] = net_bits(module, expression, path, name)
    if tokens[pos + 1] != ';':
        raise ModelError(f'{path}: {name}: missing semicolon')
    module.instances.append((cell, name, connections))
    return pos + 2


def net_bits(module, expression, path, name):
    """Net names of a connection, most significant first."""
    if not expression:
        return []
    if expression[0] == '{':
        parts = []
        current = []
        for token in expression[1:-1]:
            if token == ',':
                parts.append(current)
                current = []
            else:
                current.append(token)
        parts.append(current)
        bits = []
        for part in parts:
            bits += net_bits(module, part, path, name)
        return bits
    if re.fullmatch(r"\d+'[bB][01]+", expression[0]) and len(expression) == 1:
        return ['1\'b' + bit for bit in expression[0].split("'")[1][1:]]
    base = expression[0].lstrip('\\')
    if len(expression) == 1:
        return list(module.vectors.get(base, [base]))
    if len(expression) == 4 and expression[1] == '[' and expression[3] == ']':
        return [f'{base}[{expression[2]}]']
    if len(expression) == 6 and expression[1] == '[' and expression[3] == ':':
        high, low = int(expression[2]), int(expression[4])
        step = -1 if high >= low else 1
        return [f'{base}[{bit}]' for bit in range(high, low + step, step)]
    raise ModelError(f'{path}: {name}: cannot read connection {" ".join(expression)}')


# Flat netlist of a level

class Instance:
    __slots__ = ('name', 'cell', 'pins')

    def __init__(self, name, cell, pins):
        self.name = name
        self.cell = cell
        self.pins = pins            # pin -> net or None


class Level:
    def __init__(self):
        self.instances = []
        self.inputs = []            # port bits
        self.outputs = []
        self.boundary = []          # (partition instance, port bit, direction, net)


def pin_map(cell, name, connections, module_name):
    """Connections of one instance, bit by bit, checked against the library's pins."""
    pins = {}
    known = set(cell.inputs) | set(cell.outputs)
    for pin, nets in connections.items():
        if pin in known:
            if len(nets) > 1:
                raise ModelError(f'{module_name}: {name}: pin {pin} takes {len(nets)} nets')
            pins[pin] = nets[0] if nets else None
            continue
        members = [candidate for candidate in cell.inputs + cell.outputs
                   if candidate.startswith(pin + '[')]
        if not members:
            raise ModelError(f'{module_name}: {name}: cell {cell.name} has no pin {pin}')
        if nets and len(nets) != len(members):
            raise ModelError(f'{module_name}: {name}: bus {pin} has {len(members)} bits, '
                             f'connected to {len(nets)} nets')
        for member, net in zip(members, nets or [None] * len(members)):
            pins[member] = net
    for pin in cell.inputs + cell.outputs:
        pins.setdefault(pin, None)
    return pins


def flatten(modules, top_name, cells, partition_name, flatten_partitions):
    top = modules[top_name]
    level = Level()
    level.inputs = [bit for bit, direction in top.ports if direction == 'input']
    level.outputs = [bit for bit, direction in top.ports if direction == 'output']
    for cell_name, name, connections in top.instances:
        if cell_name == partition_name:
            partition = modules.get(partition_name)
            if partition is None:
                raise ModelError(f'{top_name}: {name}: no netlist of {partition_name} was read')
            ports = dict(partition.ports)
            bound = {}
            for port, nets in connections.items():
                bits = partition.vectors.get(port, [port])
                if nets and len(nets) != len(bits):
                    raise ModelError(f'{top_name}: {name}: port {port} width mismatch')
                for bit, net in zip(bits, nets or [None] * len(bits)):
                    bound[bit] = net
            if not flatten_partitions:
                for bit, direction in partition.ports:
                    level.boundary.append((name, bit, direction, bound.get(bit)))
                continue
            prefix = name + '/'

            def inner(net, bound=bound, prefix=prefix):
                if net is None:
                    return None
                if net.startswith("1'b"):
                    return net
                if net in bound:
                    return bound[net]
                return prefix + net
            for port_bit, direction in partition.ports:
                if bound.get(port_bit) is None:
                    raise ModelError(f'{top_name}: {name}: port {port_bit} is unconnected')
            for inner_cell, inner_name, inner_connections in partition.instances:
                cell = cells.get(inner_cell)
                if cell is None or cell.kind == 'undefined':
                    raise undefined(inner_cell, partition_name, inner_name, cell)
                pins = pin_map(cell, inner_name, inner_connections, partition_name)
                pins = {pin: inner(net) for pin, net in pins.items()}
                level.instances.append(Instance(prefix + inner_name, cell, pins))
            continue
        cell = cells.get(cell_name)
        if cell is None or cell.kind == 'undefined':
            raise undefined(cell_name, top_name, name, cell)
        level.instances.append(Instance(name, cell, pin_map(cell, name, connections, top_name)))
    return level


def undefined(cell_name, module, name, cell):
    if cell is None:
        return ModelError(f'{module}: instance {name}: cell {cell_name} is not defined in the Liberty')
    return ModelError(f'{module}: instance {name}: cell {cell_name} has no function the model can use')


# Model

ONE = 'vdd'
ZERO = 'gnd'


class Model:
    def __init__(self):
        self.nodes = []             # (op, [signals]); a signal is a node index, ('i', k) or ONE/ZERO
        self.inputs = []            # (role, name, capture value, shift value)
        self.outputs = []           # (role, name, signal)
        self.sites = []             # (instance, pin, node or None, flags)
        self.critical = []          # (node, instance, pin, scan or reset)
        self.chains = []
        self.links = []
        self.notes = []

    def add(self, op, deps):
        self.nodes.append((op, deps))
        return len(self.nodes) - 1

    def input(self, role, name, capture='-', shift='-'):
        self.inputs.append((role, name, capture, shift))
        return ('i', len(self.inputs) - 1)


def build_tree(model, tree, pins, root):
    """Gates of a Liberty function over the given pin signals; root asks for a node of its own."""
    kind = tree[0]
    if kind == 'var':
        signal = pins[tree[1]]
        return model.add('BUF', [signal]) if root else signal
    if kind == 'const':
        return model.add('VDD' if tree[1] else 'GND', [])
    if kind == 'not':
        inner = tree[1]
        if inner[0] in ('and', 'or', 'xor'):
            terms = [build_tree(model, term, pins, False) for term in inner[1]]
            return model.add({'and': 'NAND', 'or': 'NOR', 'xor': 'XNOR'}[inner[0]], terms)
        if inner[0] == 'not':
            return build_tree(model, inner[1], pins, root)
        return model.add('NOT', [build_tree(model, inner, pins, False)])
    terms = [build_tree(model, term, pins, False) for term in tree[1]]
    return model.add({'and': 'AND', 'or': 'OR', 'xor': 'XOR'}[kind], terms)


def single_input(instance):
    """For a buffer or inverter: (input pin, output pin, inverting); otherwise None."""
    cell = instance.cell
    if cell.kind != 'comb' or len(cell.inputs) != 1 or len(cell.outputs) != 1:
        return None
    tree = cell.functions[cell.outputs[0]]
    if tree == ('var', cell.inputs[0]):
        return cell.inputs[0], cell.outputs[0], 0
    if tree == ('not', ('var', cell.inputs[0])):
        return cell.inputs[0], cell.outputs[0], 1
    return None


class Config:
    def __init__(self, held, clocks, unknown, unobserved):
        self.held = held                # port -> (capture, shift)
        self.clocks = clocks
        self.unknown = unknown          # regular expressions of ports unknown at capture
        self.unobserved = unobserved


def port_matches(patterns, port):
    return any(re.fullmatch(pattern, port) for pattern in patterns)


def build_model(level, config, partition_ports):
    model = Model()
    drivers = {}                # net -> ('port', bit) | ('pin', instance, pin) | ('boundary', inst, bit)
    sinks = collections.defaultdict(list)

    def drive(net, driver):
        if net is None:
            return
        if net in drivers:
            raise ModelError(f'net {net} has two drivers: {drivers[net]} and {driver}')
        drivers[net] = driver

    for bit in level.inputs:
        drive(bit, ('port', bit))
    for instance in level.instances:
        for pin in instance.cell.outputs:
            drive(instance.pins.get(pin), ('pin', instance, pin))
        for pin in instance.cell.inputs:
            net = instance.pins.get(pin)
            if net is not None:
                sinks[net].append((instance, pin))
    for inst, bit, direction, net in level.boundary:
        if direction == 'output':
            drive(net, ('boundary', inst, bit))
        elif net is not None:
            sinks[net].append((('boundary', inst), bit))
    for bit in level.outputs:
        sinks[bit].append((('port',), bit))
    for net in list(sinks):
        if net not in drivers and not net.startswith("1'b"):
            raise ModelError(f'net {net} has sinks but no driver (first sink {describe(sinks[net][0])})')

    # Clock network
    clock_sinks = []
    for instance in level.instances:
        cell = instance.cell
        if cell.kind in ('flop', 'icg'):
            clock_sinks.append((instance, cell.clock))
        elif cell.kind == 'macro':
            for pin in cell.clock_inputs:
                clock_sinks.append((instance, pin))
    for inst, bit, direction, net in level.boundary:
        if direction == 'input' and bit in partition_ports.get('clocks', ()):
            clock_sinks.append((('boundary', inst), bit))
    clock_cells = {}            # instance name -> set of sink kinds
    gates_of = {}               # (sink id) -> list of clock gate instances on its path
    inverted_clock = []

    clock_nets = set()

    def trace_clock(net, seen_kind, path_gates, parity, sink_label):
        while True:
            clock_nets.add(net)
            driver = drivers.get(net)
            if driver is None:
                raise ModelError(f'clock pin {sink_label} is not driven')
            if driver[0] == 'port':
                if driver[1] not in config.clocks:
                    raise ModelError(f'clock pin {sink_label} is driven from port {driver[1]}, not a clock')
                if parity:
                    inverted_clock.append(sink_label)
                return path_gates
            if driver[0] == 'boundary':
                raise ModelError(f'clock pin {sink_label} is driven from partition pin {driver[1]}')
            instance, pin = driver[1], driver[2]
            clock_cells.setdefault(instance.name, set()).add(seen_kind)
            if instance.cell.kind == 'icg' and pin == instance.cell.clock_out:
                path_gates = path_gates + [instance]
                net = instance.pins[instance.cell.clock]
                continue
            through = single_input(instance)
            if through is None:
                raise ModelError(f'clock pin {sink_label} is driven through {instance.name} '
                                 f'({instance.cell.name}), which is no buffer, inverter or clock gate')
            parity ^= through[2]
            net = instance.pins[through[0]]

    for sink, pin in clock_sinks:
        if isinstance(sink, Instance):
            kind = 'macro' if sink.cell.kind == 'macro' else 'flop'
            label = f'{sink.name}/{pin}'
            net = sink.pins.get(pin)
        else:
            kind = 'flop'
            label = f'{sink[1]}/{pin}'
            net = [n for i, b, d, n in level.boundary if i == sink[1] and b == pin][0]
        if net is None:
            raise ModelError(f'clock pin {label} is unconnected')
        gates_of[label] = trace_clock(net, kind, [], 0, label)
    if inverted_clock:
        raise ModelError(f'{len(inverted_clock)} clock pins see an inverted clock, first {inverted_clock[0]}')
    for instance in level.instances:
        if instance.cell.kind == 'icg' and instance.name not in clock_cells:
            clock_cells[instance.name] = set()

    # Dummy loads that the clock tree builder hangs on clock nets
    clock_loads = set()
    for instance in level.instances:
        if instance.name in clock_cells or instance.cell.kind not in ('comb', 'sink'):
            continue
        on_clock = [pin for pin in instance.cell.inputs if instance.pins.get(pin) in clock_nets]
        if not on_clock:
            continue
        if any(instance.pins.get(pin) is not None for pin in instance.cell.outputs):
            raise ModelError(f'{instance.name} ({instance.cell.name}) takes clock net '
                             f'{instance.pins[on_clock[0]]} as data')
        clock_loads.add(instance.name)

    # Signals of nets, in topological order
    net_signal = {"1'b0": ZERO, "1'b1": ONE}
    for bit in level.inputs:
        if bit in config.clocks:
            continue
        if bit in config.held:
            capture, shift = config.held[bit]
            net_signal[bit] = model.input('held', bit, capture, shift)
        elif port_matches(config.unknown, bit):
            net_signal[bit] = model.input('xin', bit)
        else:
            net_signal[bit] = model.input('pi', bit)
    for inst, bit, direction, net in level.boundary:
        if direction == 'output' and net is not None:
            net_signal[net] = model.input('part_out', f'{inst}/{bit}')

    by_name = {instance.name: instance for instance in level.instances}
    is_clock_cell = lambda instance: (instance.name in clock_cells and instance.cell.kind != 'icg')
    flops = [instance for instance in level.instances if instance.cell.kind == 'flop']
    flop_input = {}
    for instance in flops:
        flop_input[instance.name] = model.input('flop', instance.name)
    for instance in level.instances:
        if instance.cell.kind == 'macro':
            for pin in instance.cell.outputs:
                signal = model.input('macro_out', f'{instance.name}/{pin}')
                node = model.add('BUF', [signal])
                model.sites.append((instance.name, pin, node, ''))
                if instance.pins.get(pin) is not None:
                    net_signal[instance.pins[pin]] = node
    for instance in flops:
        cell = instance.cell
        for pin in cell.outputs:
            node = model.add('BUF', [flop_input[instance.name]])
            model.sites.append((instance.name, pin, node, ''))
            if instance.pins.get(pin) is not None:
                net_signal[instance.pins[pin]] = node

    def pin_node(instance, pin, flags=''):
        net = instance.pins.get(pin)
        if net is None:
            model.sites.append((instance.name, pin, None, 'unconnected'))
            return None
        if net not in net_signal:
            raise ModelError(f'{instance.name}/{pin}: net {net} has no value in the model')
        node = model.add('BUF', [net_signal[net]])
        model.sites.append((instance.name, pin, node, flags))
        return node

    # Combinational cells by Kahn's order
    combinational = [instance for instance in level.instances
                     if instance.cell.kind in ('comb', 'tie') and not is_clock_cell(instance)
                     and instance.name not in clock_loads]
    waiting = {}
    users = collections.defaultdict(list)
    for instance in combinational:
        count = 0
        for pin in instance.cell.inputs:
            net = instance.pins.get(pin)
            driver = drivers.get(net) if net is not None else None
            if driver and driver[0] == 'pin' and driver[1].cell.kind in ('comb', 'tie') \
                    and not is_clock_cell(driver[1]):
                count += 1
                users[driver[1].name].append(instance)
        waiting[instance.name] = count
    ready = collections.deque(instance for instance in combinational if waiting[instance.name] == 0)
    done = 0
    while ready:
        instance = ready.popleft()
        done += 1
        cell = instance.cell
        pins = {}
        for pin in cell.inputs:
            pins[pin] = pin_node(instance, pin)
        for pin in cell.outputs:
            net = instance.pins.get(pin)
            tree = cell.functions[pin]
            for used in function_inputs(tree):
                if pins[used] is None:
                    raise ModelError(f'{instance.name}: input {used} is unconnected')
            node = build_tree(model, tree, pins, True)
            if cell.kind == 'tie':
                model.sites.append((instance.name, pin, node, f'tie={tree[1]}'))
            else:
                model.sites.append((instance.name, pin, node, '' if net is not None else 'unconnected'))
            if net is not None:
                net_signal[net] = node
        for user in users[instance.name]:
            waiting[user.name] -= 1
            if waiting[user.name] == 0:
                ready.append(user)
    if done != len(combinational):
        stuck = [instance.name for instance in combinational if waiting[instance.name] > 0]
        raise ModelError(f'combinational loop through {len(stuck)} cells, first {stuck[0]}')

    # Clock gates and flops
    gate_enable = {}
    for instance in level.instances:
        if instance.cell.kind != 'icg':
            continue
        cell = instance.cell
        pins = {pin: (None if pin == cell.clock else pin_node(instance, pin)) for pin in cell.inputs}
        gate_enable[instance.name] = build_tree(model, cell.enable, pins, False)
        for pin in cell.scan_enables:
            model.critical.append((pins[pin], instance.name, pin, 'scan'))
        model.sites.append((instance.name, cell.clock, None, 'clock'))
        model.sites.append((instance.name, cell.clock_out, None, 'clock'))
    for instance in flops:
        cell = instance.cell
        pins = {}
        for pin in cell.inputs:
            if pin == cell.clock:
                model.sites.append((instance.name, pin, None, 'clock'))
                continue
            pins[pin] = pin_node(instance, pin)
            if pins[pin] is None:
                raise ModelError(f'{instance.name}: pin {pin} is unconnected')
        data = build_tree(model, cell.next_state, pins, False)
        gates = gates_of[f'{instance.name}/{cell.clock}']
        if gates:
            enables = [gate_enable[gate.name] for gate in gates]
            enable = enables[0] if len(enables) == 1 else model.add('AND', enables)
            data = model.add('MUX', [enable, data, flop_input[instance.name]])
        if cell.clear is not None:
            clear = build_tree(model, cell.clear, pins, False)
            data = model.add('AND', [data, model.add('NOT', [clear])])
            for pin in function_inputs(cell.clear):
                model.critical.append((pins[pin], instance.name, pin, 'reset'))
        for pin in cell.scan_enables:
            model.critical.append((pins[pin], instance.name, pin, 'scan'))
        model.outputs.append(('next', instance.name, data))

    # Macro inputs and sinks
    for instance in level.instances:
        cell = instance.cell
        if cell.kind == 'macro':
            for pin in cell.inputs:
                if pin in cell.clock_inputs:
                    model.sites.append((instance.name, pin, None, 'clock-macro'))
                    continue
                node = pin_node(instance, pin)
                if node is not None:
                    model.outputs.append(('macro_in', f'{instance.name}/{pin}', node))
        elif cell.kind == 'sink' or instance.name in clock_loads:
            for pin in cell.inputs + cell.outputs:
                model.sites.append((instance.name, pin, None, 'unused'))

    # Clock tree cells
    for instance in level.instances:
        if is_clock_cell(instance):
            kinds = clock_cells[instance.name]
            flag = 'clock' if 'flop' in kinds else 'clock-macro'
            for pin in instance.cell.inputs + instance.cell.outputs:
                model.sites.append((instance.name, pin, None, flag))
    for instance in level.instances:
        if instance.cell.kind == 'icg':
            kinds = clock_cells[instance.name]
            if 'flop' not in kinds:
                model.notes.append(f'clock gate {instance.name} drives no flop')

    # Ports and partition pins
    for bit in level.outputs:
        driver = drivers.get(bit)
        if driver is None:
            raise ModelError(f'output port {bit} is not driven')
        signal = net_signal.get(bit)
        if signal is None:
            raise ModelError(f'output port {bit} has no value in the model')
        role = 'so' if port_matches(config.unobserved, bit) else 'po'
        model.outputs.append((role, bit, signal))
    for inst, bit, direction, net in level.boundary:
        if direction == 'input' and bit not in partition_ports.get('clocks', ()):
            if net is None:
                raise ModelError(f'{inst}/{bit} is unconnected')
            model.outputs.append(('part_in', f'{inst}/{bit}', net_signal[net]))

    model.level = level
    model.drivers = drivers
    model.sinks = sinks
    model.by_name = by_name
    model.net_signal = net_signal
    model.flops = flops
    model.gates_of = gates_of
    return model


def describe(sink):
    instance, pin = sink
    if isinstance(instance, Instance):
        return f'{instance.name}/{pin}'
    return f'{"/".join(str(part) for part in instance[1:])}/{pin}'.lstrip('/')


# Scan chains traced from the netlist

def trace_chains(model, scan_pairs):
    """Chains from each scan out port back to its scan in port, through buffers and inverters."""
    drivers = model.drivers
    chains = []
    on_chain = {}
    scan_sites = set()
    for chain, (scan_in, scan_out) in enumerate(scan_pairs):
        flops = []
        net = scan_out
        parity = 0
        segments = []
        while True:
            driver = drivers.get(net)
            if driver is None:
                raise ModelError(f'chain {chain}: net {net} is not driven')
            if driver[0] == 'port':
                if driver[1] != scan_in:
                    raise ModelError(f'chain {chain}: reaches port {driver[1]}, not {scan_in}')
                break
            if driver[0] == 'boundary':
                inst, bit = driver[1], driver[2]
                match = re.fullmatch(r'scan_out\[(\d+)\]', bit)
                if not match:
                    raise ModelError(f'chain {chain}: reaches partition pin {inst}/{bit}')
                flops.append(('partition', inst, int(match.group(1))))
                net = [n for i, b, d, n in model.level.boundary
                       if i == inst and b == f'scan_in[{match.group(1)}]'][0]
                continue
            instance, pin = driver[1], driver[2]
            scan_sites.add((instance.name, pin))
            if instance.cell.kind == 'flop':
                flops.append(('flop', instance.name, parity))
                if instance.name in on_chain:
                    raise ModelError(f'flop {instance.name} is on chains {on_chain[instance.name]} and {chain}')
                on_chain[instance.name] = chain
                scan_sites.add((instance.name, 'SCD'))
                net = instance.pins['SCD']
                continue
            through = single_input(instance)
            if through is None:
                raise ModelError(f'chain {chain}: scan path passes {instance.name} ({instance.cell.name})')
            scan_sites.add((instance.name, through[0]))
            parity ^= through[2]
            net = instance.pins[through[0]]
        flops.reverse()
        chains.append(flops)
    off = [instance.name for instance in model.flops if instance.name not in on_chain]
    if off:
        raise ModelError(f'{len(off)} flops are on no scan chain, first {off[0]}')
    return chains, scan_sites


def read_chain_map(path):
    chains = collections.defaultdict(list)
    for line in open(path):
        if line.startswith('#') or not line.strip():
            continue
        fields = line.split()
        if len(fields) != 4:
            raise ModelError(f'{path}: cannot read line {line.strip()!r}')
        chains[int(fields[0])].append((int(fields[1]), fields[2]))
    result = {}
    for chain, entries in chains.items():
        entries.sort()
        if [position for position, _ in entries] != list(range(1, len(entries) + 1)):
            raise ModelError(f'{path}: chain {chain} positions are not 1 to {len(entries)}')
        result[chain] = [name for _, name in entries]
    return result


# Checks by three-valued evaluation

def evaluate(model, values_of_inputs):
    values = [2] * len(model.nodes)

    def value(signal):
        if signal == ONE:
            return 1
        if signal == ZERO:
            return 0
        if isinstance(signal, tuple):
            return values_of_inputs[signal[1]]
        return values[signal]

    for index, (op, deps) in enumerate(model.nodes):
        inputs = [value(dep) for dep in deps]
        values[index] = gate_value(op, inputs)
    return values, value


def gate_value(op, inputs):
    if op == 'BUF':
        return inputs[0]
    if op == 'NOT':
        return 2 if inputs[0] == 2 else 1 - inputs[0]
    if op == 'VDD':
        return 1
    if op == 'GND':
        return 0
    if op in ('AND', 'NAND', 'OR', 'NOR'):
        control = 0 if op in ('AND', 'NAND') else 1
        if control in inputs:
            result = control
        elif 2 in inputs:
            return 2
        else:
            result = 1 - control
        return result if op in ('AND', 'OR') else 1 - result
    if op in ('XOR', 'XNOR'):
        if 2 in inputs:
            return 2
        result = sum(inputs) % 2
        return result if op == 'XOR' else 1 - result
    if op == 'MUX':
        select, high, low = inputs
        if select == 1:
            return high
        if select == 0:
            return low
        return high if high == low and high != 2 else 2
    raise ModelError(f'unknown gate {op}')


def check_modes(model):
    """Every flop's reset inactive, scan enables as the mode asks, with all state unknown."""
    failures = []
    for mode, column in (('capture', 2), ('shift', 3)):
        inputs = [int(entry[column]) if entry[0] == 'held' else 2 for entry in model.inputs]
        values, value = evaluate(model, inputs)
        for node, instance, pin, kind in model.critical:
            wanted = 0 if kind == 'scan' and mode == 'capture' else 1
            if values[node] != wanted:
                shown = 'X' if values[node] == 2 else values[node]
                failures.append(f'{mode}: {instance}/{pin} is {shown}, not {wanted}')
    return failures


# Topological order kept by the generator's reader

def reader_order(model):
    """Order in which quaigh's topo_sort would place the nodes."""
    count = len(model.nodes)
    uses = [0] * count
    node_deps = [[dep for dep in deps if isinstance(dep, int)] for _, deps in model.nodes]
    for deps in node_deps:
        for dep in deps:
            uses[dep] += 1
    visited = [False] * count
    stack = [index for index in range(count) if uses[index] == 0]
    reverse = []
    while stack:
        node = stack.pop()
        if visited[node]:
            continue
        visited[node] = True
        reverse.append(node)
        for dep in node_deps[node]:
            uses[dep] -= 1
            if uses[dep] == 0:
                stack.append(dep)
    if len(reverse) != count:
        raise ModelError('combinational loop in the model')
    reverse.reverse()
    return reverse


def renumber(model, order):
    new_index = [0] * len(order)
    for new, old in enumerate(order):
        new_index[old] = new

    def remap(signal):
        return new_index[signal] if isinstance(signal, int) else signal

    model.nodes = [(model.nodes[old][0], [remap(dep) for dep in model.nodes[old][1]]) for old in order]
    model.outputs = [(role, name, remap(signal)) for role, name, signal in model.outputs]
    model.sites = [(inst, pin, remap(node) if node is not None else None, flags)
                   for inst, pin, node, flags in model.sites]
    model.critical = [(remap(node), inst, pin, kind) for node, inst, pin, kind in model.critical]


def keep_reader_order(model):
    """Renumber until the reader's sort leaves the order as written."""
    for attempt in range(20):
        order = reader_order(model)
        if all(new == old for new, old in enumerate(order)):
            return attempt
        renumber(model, order)
    raise ModelError('no node order found that the bench reader keeps')


# Output files

def signal_name(signal):
    if isinstance(signal, int):
        return f'n{signal}'
    if isinstance(signal, tuple):
        return f'i{signal[1]}'
    return signal


def write_bench(path, model, title):
    with open(path, 'w') as out:
        out.write(f'# {title}\n')
        for index in range(len(model.inputs)):
            out.write(f'INPUT(i{index})\n')
        for _, _, signal in model.outputs:
            out.write(f'OUTPUT({signal_name(signal)})\n')
        for index, (op, deps) in enumerate(model.nodes):
            if op in ('VDD', 'GND'):
                out.write(f'n{index} = {op.lower() if op == "VDD" else "gnd"}\n')
            else:
                out.write(f'n{index} = {op}({", ".join(signal_name(dep) for dep in deps)})\n')


def write_generator_bench(path, model, title):
    """Held ports as constants, macro inputs and scan outputs unobserved, dead logic left out."""
    observed = [(role, name, signal) for role, name, signal in model.outputs
                if role in ('po', 'next', 'part_in')]
    live = [False] * len(model.nodes)
    stack = [signal for _, _, signal in observed if isinstance(signal, int)]
    while stack:
        node = stack.pop()
        if live[node]:
            continue
        live[node] = True
        stack.extend(dep for dep in model.nodes[node][1] if isinstance(dep, int))
    input_index = {}
    for index, entry in enumerate(model.inputs):
        if entry[0] != 'held':
            input_index[index] = len(input_index)
    node_index = {}
    for index in range(len(model.nodes)):
        if live[index]:
            node_index[index] = len(node_index)

    def name(signal):
        if isinstance(signal, int):
            return f'n{node_index[signal]}'
        if isinstance(signal, tuple):
            entry = model.inputs[signal[1]]
            if entry[0] == 'held':
                return ONE if entry[2] == '1' else ZERO
            return f'i{input_index[signal[1]]}'
        return signal

    with open(path, 'w') as out:
        out.write(f'# {title}\n')
        for index in range(len(input_index)):
            out.write(f'INPUT(i{index})\n')
        for _, _, signal in observed:
            out.write(f'OUTPUT({name(signal)})\n')
        for index, (op, deps) in enumerate(model.nodes):
            if not live[index]:
                continue
            if op in ('VDD', 'GND'):
                out.write(f'{name(index)} = {"vdd" if op == "VDD" else "gnd"}\n')
            else:
                out.write(f'{name(index)} = {op}({", ".join(name(dep) for dep in deps)})\n')
    return input_index, sum(live), len(observed)


def write_map(path, model, level_name, input_index, chains, chain_map_chains, feeds, title):
    with open(path, 'w') as out:
        out.write(f'# {title}\n')
        out.write(f'level {level_name}\n')
        out.write(f'nodes {len(model.nodes)}\n')
        out.write(f'inputs {len(model.inputs)}\n')
        for index, (role, name, capture, shift) in enumerate(model.inputs):
            generator = input_index.get(index, '-')
            out.write(f'input {index} {role} {name} {capture} {shift} {generator}\n')
        out.write(f'outputs {len(model.outputs)}\n')
        for index, (role, name, signal) in enumerate(model.outputs):
            out.write(f'output {index} {role} {name}\n')
        out.write(f'sites {len(model.sites)}\n')
        for instance, pin, node, flags in model.sites:
            out.write(f'site {instance} {pin} {node if node is not None else "-"} {flags or "-"}\n')
        for node, instance, pin, _ in model.critical:
            out.write(f'critical {node} {instance} {pin}\n')
        for chain, flops in zip(chain_map_chains, chains):
            out.write(f'chain {chain} {len(flops)}\n')
            for position, entry in enumerate(flops, 1):
                out.write(f'link {chain} {position} {" ".join(str(field) for field in entry)}\n')
        for entry in feeds:
            out.write('feed ' + ' '.join(str(field) for field in entry) + '\n')


def trace_register(model, net):
    """Register or port behind a net through buffers and inverters: (kind, name, parity)."""
    parity = 0
    while True:
        driver = model.drivers.get(net)
        if driver is None:
            return ('none', net, parity)
        if driver[0] == 'port':
            return ('port', driver[1], parity)
        if driver[0] == 'boundary':
            return ('partition', f'{driver[1]}/{driver[2]}', parity)
        instance = driver[1]
        if instance.cell.kind == 'flop':
            return ('flop', instance.name, parity)
        if instance.cell.kind == 'tie':
            return ('tie', str(instance.cell.functions[driver[2]][1]), parity)
        through = single_input(instance)
        if through is None:
            return ('logic', instance.name, parity)
        parity ^= through[2]
        net = instance.pins[through[0]]


LEVELS = {
    'mfi_part': Config(
        held={'test_mode': ('1', '1'), 'scan_en': ('0', '1'), 'rst_n': ('1', '1')},
        clocks={'clk'}, unknown=[r'scan_in\[\d+\]'], unobserved=[r'scan_out\[\d+\]']),
    'mfi_top': Config(
        held={'test_mode': ('1', '1'), 'test_scan_en': ('0', '1'), 'rst_n': ('1', '1'),
              'presetn': ('1', '1')},
        clocks={'clk', 'pclk'}, unknown=[r'test_scan_in\[\d+\]'], unobserved=[r'test_scan_out\[\d+\]']),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--level', required=True, choices=['mfi_part', 'mfi_top', 'block'])
    parser.add_argument('--part-netlist', required=True)
    parser.add_argument('--top-netlist')
    parser.add_argument('--liberty', required=True)
    parser.add_argument('--macro-liberty', action='append', default=[])
    parser.add_argument('--chain-map', required=True)
    parser.add_argument('--out', required=True, help='folder for the model files')
    args = parser.parse_args()

    try:
        cells = library_cells(args.liberty, args.macro_liberty)
        modules = read_verilog(args.part_netlist)
        if args.level != 'mfi_part':
            if not args.top_netlist:
                raise ModelError('--top-netlist is needed for this level')
            top_modules = read_verilog(args.top_netlist)
            modules.update({name: module for name, module in top_modules.items() if name != 'mfi_part'})
        chain_map = read_chain_map(args.chain_map)

        if args.level == 'mfi_part':
            level = flatten(modules, 'mfi_part', cells, 'mfi_part', False)
            config = LEVELS['mfi_part']
            scan_pairs = [(f'scan_in[{j}]', f'scan_out[{j}]') for j in range(2)]
            map_chains = [0, 1]
            partition_ports = {}
        else:
            level = flatten(modules, 'mfi_top', cells, 'mfi_part', args.level == 'block')
            config = LEVELS['mfi_top']
            scan_pairs = [(f'test_scan_in[{c}]', f'test_scan_out[{c}]') for c in range(10)]
            map_chains = list(range(10))
            partition_ports = {'clocks': {'clk'}}
        model = build_model(level, config, partition_ports)
        chains, scan_sites = trace_chains(model, scan_pairs)

        # Chains of the netlist against the chain map
        for chain, flops in zip(map_chains, chains):
            names = []
            for entry in flops:
                if entry[0] == 'flop':
                    names.append(entry[1])
                else:
                    names.append(entry)
            if args.level == 'mfi_part':
                reference = [name.split('/', 1)[1] for name in chain_map[chain + 2]]
                expected_names = [entry[1] for entry in flops]
            elif args.level == 'block':
                reference = chain_map[chain]
                expected_names = [entry[1] for entry in flops]
            else:
                reference = [name for name in chain_map[chain] if not name.startswith('u_part')]
                expected_names = [entry[1] for entry in flops if entry[0] == 'flop']
            if reference != expected_names:
                first = next((position for position, (a, b) in
                              enumerate(zip(reference, expected_names), 1) if a != b),
                             min(len(reference), len(expected_names)) + 1)
                raise ModelError(f'chain {chain}: netlist order differs from the chain map '
                                 f'at position {first} ({len(expected_names)} flops traced, '
                                 f'{len(reference)} in the map)')
        mapped = {name for names in chain_map.values() for name in names}
        if args.level == 'mfi_part':
            mapped = {name.split('/', 1)[1] for name in mapped if name.startswith('u_part0/')}
        missing = [instance.name for instance in model.flops if instance.name not in mapped]
        if missing:
            raise ModelError(f'{len(missing)} flops are not in the chain map, first {missing[0]}')

        # Scan path sites
        model.sites = [(inst, pin, node, ('scan' if flags in ('', '-') else flags + ',scan')
                        if (inst, pin) in scan_sites else flags)
                       for inst, pin, node, flags in model.sites]
        inverted = sum(1 for flops in chains for entry in flops if entry[0] == 'flop' and entry[2])

        failures = check_modes(model)
        if failures:
            for failure in failures[:20]:
                print(f'atpg_model: {failure}', file=sys.stderr)
            raise ModelError(f'{len(failures)} reset or scan enable pins are not constant as the mode asks')

        feeds = []
        if args.level == 'mfi_top':
            for inst, bit, direction, net in level.boundary:
                if direction == 'input' and bit != 'clk':
                    feeds.append((f'{inst}/{bit}',) + trace_register(model, net))
        if args.level == 'mfi_part':
            for bit in level.outputs:
                feeds.append((bit,) + trace_register(model, bit))

        renumbered = keep_reader_order(model)
        os.makedirs(args.out, exist_ok=True)
        name = args.level
        generator = 'scripts/atpg_model.py'
        write_bench(os.path.join(args.out, f'{name}.bench'), model,
                    f'Test model of {name}, all inputs free, every observation point; written by {generator}')
        input_index, live, observed = write_generator_bench(
            os.path.join(args.out, f'{name}_gen.bench'), model,
            f'Test generator model of {name}, held ports as constants; written by {generator}')
        write_map(os.path.join(args.out, f'{name}.map'), model, name, input_index, chains, map_chains, feeds,
                  f'Names and roles of the test model of {name}; written by {generator}')
        roles = collections.Counter(entry[0] for entry in model.inputs)
        output_roles = collections.Counter(entry[0] for entry in model.outputs)
        print(f'atpg_model: {name}: {len(level.instances)} cells, {len(model.flops)} flops, '
              f'{len(model.nodes)} nodes ({live} in the generator model), '
              f'{len(model.sites)} pin sites, inputs {dict(roles)}, outputs {dict(output_roles)}, '
              f'{inverted} flops behind an inverting scan path, '
              f'{renumbered} renumbering passes for the reader order')
        for note in model.notes:
            print(f'atpg_model: note: {note}')
    except ModelError as error:
        print(f'atpg_model: ERROR: {error}', file=sys.stderr)
        sys.exit(1)


if __name__ == '__main__':
    main()
