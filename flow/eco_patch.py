#!/usr/bin/env python3
# =============================================================
# eco_patch.py  Spare-cell patch from a resynthesised netlist
# =============================================================

import argparse
import collections
import hashlib
import json
import math
import os
import random
import re
import subprocess
import sys

# -------------------------------------------------------------
# Spare kinds
# -------------------------------------------------------------

SPARE_NAME = re.compile(r'^spare_(core|smp|cfg)_(\d\d)_([a-z0-9]+)$')
SPARE_TIE = re.compile(r'^spare_(core|smp|cfg)_(\d\d)_tie$')
SPARE_FLOP_KIND = 'dfrtp'

# Clock roots of the domains, as synthesis names them
DOMAIN_ROOTS = {
    'u_occ_core.u_mux.u_cell': 'core',
    'u_occ_smp.u_mux.u_cell':  'smp',
    'u_cfg_clk_mux.u_cell':    'cfg',
}

SIGNATURE_BITS = 2048
HELD_PORTS = {'scan_en': 0}


class EcoError(Exception):
    pass


# -------------------------------------------------------------
# Liberty
# -------------------------------------------------------------

class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}          # pin -> direction
        self.functions = {}     # output pin -> expression
        self.state = None       # ('ff' or 'latch', attributes)
        self.area = 0.0


def read_liberty(paths):
    cells = {}
    header = re.compile(r'^\s*(\w+)\s*\(([^)]*)\)\s*\{')
    attribute = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')
    for path in paths:
        stack = []
        cell = None
        with open(path) as handle:
            for line in handle:
                match = header.match(line)
                if match:
                    group, name = match.groups()
                    name = name.split(',')[0].strip().strip('"')
                    stack.append((group, name))
                    if group == 'cell' and len(stack) == 2:
                        cell = Cell(name)
                        cells[name] = cell
                    elif cell and len(stack) == 3 and group in ('ff', 'latch'):
                        cell.state = (group, {})
                    if line.count('}') and not line.rstrip().endswith('{'):
                        stack.pop()
                    continue
                if '}' in line:
                    for _ in range(line.count('}')):
                        if stack:
                            stack.pop()
                    if len(stack) < 2:
                        cell = None
                    continue
                if not cell:
                    continue
                match = attribute.match(line)
                if not match:
                    continue
                key, value = match.groups()
                depth = len(stack)
                if depth == 2 and key == 'area':
                    cell.area = float(value)
                elif depth == 3 and stack[-1][0] == 'pin':
                    pin = stack[-1][1]
                    if key == 'direction':
                        cell.pins[pin] = value
                    elif key == 'function':
                        cell.functions[pin] = value
                elif depth == 3 and stack[-1][0] in ('ff', 'latch') and cell.state:
                    cell.state[1][key] = value
    return cells


def compile_expression(text):
    """Liberty boolean expression to a Python expression over v[...] and M."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'&*|+^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == '!':
            return '(M^%s)' % primary_postfix()
        if token == '(':
            inner = disjunction()
            take()
            return inner
        if token == '0':
            return '0'
        if token == '1':
            return 'M'
        return 'v[%r]' % token

    def primary_postfix():
        value = primary()
        while peek() == "'":
            take()
            value = '(M^%s)' % value
        return value

    def conjunction():
        value = primary_postfix()
        while peek() is not None and peek() not in ('|', '+', '^', ')'):
            if peek() in ('&', '*'):
                take()
            value = '(%s&%s)' % (value, primary_postfix())
        return value

    def exclusive():
        value = conjunction()
        while peek() == '^':
            take()
            value = '(%s^%s)' % (value, conjunction())
        return value

    def disjunction():
        value = exclusive()
        while peek() in ('|', '+'):
            take()
            value = '(%s|%s)' % (value, exclusive())
        return value

    result = disjunction()
    if position != len(tokens):
        raise EcoError('cannot read Liberty expression %r' % text)
    return result


def expression_inputs(text):
    return sorted(set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", text)))


class Functions:
    def __init__(self):
        self.cache = {}

    def get(self, text):
        if text not in self.cache:
            code = compile_expression(text)
            self.cache[text] = eval('lambda v, M: ' + code)
        return self.cache[text]


# -------------------------------------------------------------
# Netlists
# -------------------------------------------------------------

class Netlist:
    def __init__(self):
        self.instances = {}     # name -> master
        self.pins = {}          # name -> {pin: net}
        self.ports = {}         # port bit -> (direction, net)
        self.places = {}        # name -> (x, y) in um
        self.status = {}
        self.raw_names = {}     # name -> name as the file writes it


def unescape_def(name):
    return name.replace('\\', '')


def read_def(path):
    netlist = Netlist()
    section = None
    net = None
    in_header = False
    component = re.compile(r'^\s*-\s+(\S+)\s+(\S+)(.*)$')
    placement = re.compile(r'\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)')
    connection = re.compile(r'\(\s*(\S+)\s+(\S+)\s*\)')
    units = 1000.0
    pending_port = None
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if section is None:
                if stripped.startswith('UNITS DISTANCE MICRONS'):
                    units = float(stripped.split()[3])
                elif stripped.startswith('COMPONENTS '):
                    section = 'components'
                elif stripped.startswith('PINS '):
                    section = 'pins'
                elif stripped.startswith('NETS '):
                    section = 'nets'
                continue
            if stripped.startswith('END '):
                section = None
                continue
            if section == 'components':
                match = component.match(line)
                if match:
                    raw, master, rest = match.groups()
                    name = unescape_def(raw)
                    netlist.instances[name] = master
                    netlist.pins[name] = {}
                    netlist.raw_names[name] = raw
                    where = placement.search(rest)
                    if where:
                        netlist.status[name] = where.group(1)
                        netlist.places[name] = (int(where.group(2)) / units, int(where.group(3)) / units)
            elif section == 'pins':
                if stripped.startswith('- '):
                    words = stripped.split()
                    pending_port = [unescape_def(words[1]), unescape_def(words[4]), None]
                if pending_port and '+ DIRECTION' in stripped:
                    pending_port[2] = stripped.split('+ DIRECTION')[1].split()[0].lower()
                    netlist.ports[pending_port[0]] = (pending_port[2], pending_port[1])
            elif section == 'nets':
                if stripped.startswith('- '):
                    raw = stripped.split()[1]
                    net = unescape_def(raw)
                    netlist.raw_names['net:' + net] = raw
                    in_header = True
                    body = stripped[2 + len(raw):]
                elif in_header:
                    body = stripped
                else:
                    continue
                if in_header:
                    cut = body.find('+')
                    if cut >= 0:
                        body = body[:cut]
                        in_header = False
                    if body.rstrip().endswith(';'):
                        in_header = False
                    for inst, pin in connection.findall(body):
                        if inst == 'PIN':
                            continue
                        inst = unescape_def(inst)
                        if inst in netlist.pins:
                            netlist.pins[inst][pin] = net
    return netlist


def read_verilog(path):
    netlist = Netlist()
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
    text = re.sub(r'//[^\n]*', '', text)
    identifier = r'(?:\\\S+\s|[A-Za-z_][A-Za-z0-9_$]*)'
    for kind, width, names in re.findall(r'\b(input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);', text):
        for name in names.split(','):
            name = name.strip().lstrip('\\').strip()
            if width:
                high, low = map(int, width[1:-1].split(':'))
                for bit in range(min(high, low), max(high, low) + 1):
                    netlist.ports['%s[%d]' % (name, bit)] = (kind, '%s[%d]' % (name, bit))
            else:
                netlist.ports[name] = (kind, name)
    if re.search(r'\bassign\b', text):
        raise EcoError('%s: assign statements are not read' % path)
    instance = re.compile(r'(sky130_\w+)\s+(' + identifier + r')\s*\((.*?)\)\s*;', re.S)
    pin = re.compile(r'\.(\w+)\s*\(\s*(' + identifier + r'(?:\s*\[\d+\])?|\d+\'b[01])?\s*\)')
    for master, name, body in instance.findall(text):
        name = name.lstrip('\\').strip()
        netlist.instances[name] = master
        netlist.raw_names[name] = name
        connections = {}
        for pin_name, net in pin.findall(body):
            net = net.strip()
            if not net:
                continue
            net = re.sub(r'\s+\[', '[', net).lstrip('\\').strip()
            if net in ("1'b0", "1'b1"):
                net = 'const:' + net[-1]
            connections[pin_name] = net
        netlist.pins[name] = connections
    return netlist


def read_registers(path):
    """RTL register bit -> instance, for the bits that synthesis kept."""
    registers = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith('#'):
                continue
            fields = line.rstrip('\n').split('\t')
            if len(fields) >= 3 and fields[1] == 'kept':
                registers[fields[2]] = fields[0]
    return registers


# -------------------------------------------------------------
# Logic graph
# -------------------------------------------------------------

class Graph:
    """Combinational view of a netlist between state, ports and macros."""

    def __init__(self, netlist, cells, functions, register_names, label):
        self.netlist = netlist
        self.cells = cells
        self.functions = functions
        self.label = label
        self.driver = {}            # net -> (instance, pin)
        self.loads = collections.defaultdict(list)
        self.source = {}            # net -> source name, for nets driven from state, ports or macros
        self.registers = {}         # rtl name -> instance
        self.state_of = {}          # instance -> state source name
        for inst, master in netlist.instances.items():
            cell = cells.get(master)
            for pin, net in netlist.pins[inst].items():
                if net.startswith('const:'):
                    continue
                direction = cell.pins.get(pin) if cell else None
                if direction == 'output':
                    self.driver[net] = (inst, pin)
                elif direction == 'input':
                    self.loads[net].append((inst, pin))
            if cell and cell.state:
                rtl = register_names.get(inst)
                if rtl is not None:
                    self.registers[rtl] = inst
                    self.state_of[inst] = 'state:' + rtl
                else:
                    self.state_of[inst] = 'state:%s/%s' % (label, inst)
        for port, (direction, net) in netlist.ports.items():
            if direction == 'input':
                self.source[net] = 'port:' + port
            else:
                self.loads[net].append(('PORT', port))

    def is_buffer(self, inst):
        cell = self.cells.get(self.netlist.instances[inst])
        return cell is not None and not cell.state and list(cell.functions.values()) == ['A']

    def cell(self, inst):
        return self.cells.get(self.netlist.instances[inst])

    def evaluate(self, values_of_source, mask):
        values = {}
        cells = self.cells
        functions = self.functions
        instances = self.netlist.instances
        pins_of = self.netlist.pins
        state_values = {}

        def state_value(inst):
            name = self.state_of[inst]
            if name not in state_values:
                state_values[name] = values_of_source(name)
            return state_values[name]

        def value(net):
            if net in values:
                return values[net]
            stack = [net]
            while stack:
                current = stack[-1]
                if current in values:
                    stack.pop()
                    continue
                if current.startswith('const:'):
                    values[current] = mask if current == 'const:1' else 0
                    stack.pop()
                    continue
                if current in self.source:
                    port = self.source[current][5:]
                    if port in HELD_PORTS:
                        values[current] = mask if HELD_PORTS[port] else 0
                    else:
                        values[current] = values_of_source(self.source[current])
                    stack.pop()
                    continue
                driver = self.driver.get(current)
                if driver is None:
                    values[current] = 0
                    stack.pop()
                    continue
                inst, pin = driver
                cell = cells.get(instances[inst])
                if cell is None:
                    values[current] = values_of_source('macro:%s/%s' % (inst, pin))
                    stack.pop()
                    continue
                function = cell.functions.get(pin)
                if function is None and not cell.state:
                    values[current] = values_of_source('latch:%s/%s' % (inst, pin))
                    stack.pop()
                    continue
                if cell.state:
                    state = state_value(inst)
                    if function in (None, 'IQ'):
                        values[current] = state
                    elif function == 'IQ_N':
                        values[current] = mask ^ state
                    else:
                        values[current] = values_of_source('latch:%s/%s' % (inst, pin))
                    stack.pop()
                    continue
                inputs = expression_inputs(function)
                missing = [pins_of[inst].get(name) for name in inputs
                           if pins_of[inst].get(name) is not None and pins_of[inst].get(name) not in values]
                if missing:
                    if len(stack) > 200000:
                        raise EcoError('%s: combinational loop near %s' % (self.label, current))
                    stack.extend(missing)
                    continue
                local = {name: values.get(pins_of[inst].get(name), 0) if pins_of[inst].get(name) else 0
                         for name in inputs}
                values[current] = functions.get(function)(local, mask)
                stack.pop()
            return values[net]

        return value, state_values


def state_next(graph, inst, value, state_value, mask):
    """Next-state, clear and preset values of a register, with scan_en held."""
    cell = graph.cell(inst)
    kind, attributes = cell.state
    pins = graph.netlist.pins[inst]
    results = {}
    for key in ('next_state', 'clear', 'preset'):
        text = attributes.get(key)
        if not text:
            results[key] = None
            continue
        local = {}
        for name in expression_inputs(text):
            if name == 'IQ':
                local[name] = state_value
            elif name == 'IQ_N':
                local[name] = mask ^ state_value
            elif pins.get(name):
                local[name] = value(pins[name])
            else:
                local[name] = 0
        results[key] = graph.functions.get(text)(local, mask)
    return results


# -------------------------------------------------------------
# Signatures, supports and proofs
# -------------------------------------------------------------

def source_values(seed, bits):
    cache = {}

    def value(name):
        if name not in cache:
            digest = int.from_bytes(hashlib.sha256(('%d:%s' % (seed, name)).encode()).digest(), 'big')
            cache[name] = random.Random(digest).getrandbits(bits)
        return cache[name]
    return value


class Cones:
    """Cone walks of one graph: supports and BLIF of a net's logic."""

    def __init__(self, graph):
        self.graph = graph
        self.supports = {}

    def fanin(self, net):
        """Source name of a net, or its driver and input nets."""
        graph = self.graph
        if net.startswith('const:'):
            return net, None
        if net in graph.source:
            port = graph.source[net][5:]
            if port in HELD_PORTS:
                return 'const:%d' % HELD_PORTS[port], None
            return graph.source[net], None
        driver = graph.driver.get(net)
        if driver is None:
            return 'const:0', None
        inst, pin = driver
        cell = graph.cell(inst)
        if cell is None:
            return 'macro:%s/%s' % (inst, pin), None
        function = cell.functions.get(pin)
        if function is None and not cell.state:
            return 'latch:%s/%s' % (inst, pin), None
        if cell.state:
            if function == 'IQ_N':
                return '!' + graph.state_of[inst], None
            if function in (None, 'IQ'):
                return graph.state_of[inst], None
            return 'latch:%s/%s' % (inst, pin), None
        inputs = expression_inputs(function)
        nets = [graph.netlist.pins[inst].get(name, 'const:0') for name in inputs]
        return None, (inst, function, inputs, nets)

    def support(self, net):
        if net in self.supports:
            return self.supports[net]
        order = []
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen or current in self.supports:
                continue
            seen.add(current)
            order.append(current)
            source, gate = self.fanin(current)
            if gate:
                stack.extend(gate[3])
        for current in reversed(order):
            if current in self.supports:
                continue
            source, gate = self.fanin(current)
            if source is not None:
                name = source.lstrip('!')
                self.supports[current] = frozenset() if name.startswith('const:') else frozenset([name])
            else:
                result = set()
                for input_net in gate[3]:
                    result |= self.supports.get(input_net, frozenset())
                self.supports[current] = frozenset(result)
        # a second pass settles nets that the first met before their inputs
        for current in reversed(order):
            source, gate = self.fanin(current)
            if gate:
                result = set()
                for input_net in gate[3]:
                    result |= self.supports[input_net]
                self.supports[current] = frozenset(result)
        return self.supports[net]

    def blif(self, net, output, invert, prefix):
        """BLIF lines of the cone of net, inputs named by their sources."""
        lines = []
        inputs = set()
        seen = set()
        stack = [net]

        def name_of(current):
            source, gate = self.fanin(current)
            if source is not None:
                return source_signal(source)
            return prefix + signal_name(current)

        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            source, gate = self.fanin(current)
            if source is not None:
                bare = source.lstrip('!')
                if bare.startswith('const:'):
                    lines.append('.names %s\n%s' % (source_signal(source), '1' if bare == 'const:1' else ''))
                else:
                    inputs.add(source_signal(bare))
                    if source.startswith('!'):
                        lines.append('.names %s %s\n0 1' % (source_signal(bare), source_signal(source)))
                continue
            inst, function, names, nets = gate
            rows = truth_rows(function, names)
            lines.append('.names %s %s\n%s' % (' '.join(name_of(n) for n in nets), name_of(current),
                                               '\n'.join(rows)))
            stack.extend(nets)
        top = name_of(net)
        lines.append('.names %s %s\n%s 1' % (top, output, '0' if invert else '1'))
        return inputs, lines


def signal_name(text):
    return re.sub(r'[^A-Za-z0-9_]', lambda m: '_%02x' % ord(m.group(0)), text)


def source_signal(source):
    if source.startswith('!'):
        return 'n_' + signal_name(source[1:])
    if source.startswith('const:'):
        return 'c' + source[-1]
    return 's_' + signal_name(source)


def truth_rows(function, names):
    compiled = FUNCTIONS.get(function)
    rows = []
    for index in range(1 << len(names)):
        local = {name: (index >> (len(names) - 1 - k)) & 1 for k, name in enumerate(names)}
        if compiled(local, 1):
            rows.append(''.join(str(local[name]) for name in names) + ' 1')
    return rows


FUNCTIONS = Functions()


def prove_equal(new_cones, new_net, old_cones, old_net, invert, work):
    """Combinational proof with ABC that two nets are equal over shared sources."""
    files = []
    all_inputs = set()
    bodies = []
    for cones, net, flip, tag in ((new_cones, new_net, False, 'a'), (old_cones, old_net, invert, 'b')):
        inputs, lines = cones.blif(net, 'out', flip, tag + '_')
        all_inputs |= inputs
        bodies.append(lines)
    for tag, lines in zip('ab', bodies):
        path = os.path.join(work, 'cone_%s.blif' % tag)
        with open(path, 'w') as handle:
            handle.write('.model cone\n.inputs %s\n.outputs out\n' % ' '.join(sorted(all_inputs) or ['unused']))
            handle.write('\n'.join(lines) + '\n.end\n')
        files.append(path)
    result = subprocess.run(['yosys-abc', '-q', 'cec %s %s' % tuple(files)],
                            capture_output=True, text=True, timeout=300)
    text = result.stdout + result.stderr
    if 'Networks are equivalent' in text:
        return True
    if 'NOT EQUIVALENT' in text or 'are NOT' in text:
        return False
    raise EcoError('equality proof gave no answer for %s:\n%s' % (new_net, text[-2000:]))


class Matcher:
    """Old nets equal to new ones: signature, then support, then a proof."""

    def __init__(self, new_graph, new_value, old_graph, old_value, mask, work):
        self.new_cones = Cones(new_graph)
        self.old_cones = Cones(old_graph)
        self.new_value = new_value
        self.old_value = old_value
        self.old_graph = old_graph
        self.mask = mask
        self.work = work
        self.proofs = 0
        self.index = collections.defaultdict(list)
        self.representative = {}
        for net in set(old_graph.driver) | set(old_graph.source):
            signature = old_value(net)
            key = signature if not signature & 1 else mask ^ signature
            self.index[key].append(net)
        for net in list(old_graph.driver) + list(old_graph.source):
            self.representative[net] = self.buffer_root(net)
        self.proven = {}

    def buffer_root(self, net):
        graph = self.old_graph
        seen = 0
        while net in graph.driver and seen < 64:
            inst, pin = graph.driver[net]
            if not graph.is_buffer(inst):
                break
            upstream = graph.netlist.pins[inst].get('A')
            if upstream is None:
                break
            net = upstream
            seen += 1
        return net

    def equal_nets(self, new_net, limit=400):
        """Old nets proved equal to new_net, each with its polarity."""
        signature = self.new_value(new_net)
        key = signature if not signature & 1 else self.mask ^ signature
        candidates = self.index.get(key, [])
        if not candidates or len(candidates) > limit:
            return []
        support = self.new_cones.support(new_net)
        found = []
        for net in candidates:
            if self.old_cones.support(net) != support:
                continue
            invert = self.old_value(net) != signature
            root = self.representative.get(net, net)
            key = (new_net, root, invert)
            if key not in self.proven:
                self.proofs += 1
                self.proven[key] = prove_equal(self.new_cones, new_net, self.old_cones, root, invert, self.work)
            if self.proven[key]:
                found.append((net, invert))
        return found


# -------------------------------------------------------------
# Patch
# -------------------------------------------------------------

def clock_domain(graph, inst):
    """Domain of a register's clock, through buffers and inverters only."""
    net = graph.netlist.pins[inst].get('CLK')
    for _ in range(64):
        if net is None:
            return None, 'no clock'
        if net in graph.source:
            return None, 'clocked straight from %s' % graph.source[net]
        driver = graph.driver.get(net)
        if driver is None:
            return None, 'undriven clock'
        name = driver[0]
        if name in DOMAIN_ROOTS:
            return DOMAIN_ROOTS[name], None
        cell = graph.cell(name)
        if cell is None or cell.state or len(cell.functions) != 1 or \
                list(cell.functions.values())[0] not in ('A', '!A', "A'"):
            return None, 'clock passes %s (%s)' % (name, graph.netlist.instances[name])
        net = graph.netlist.pins[name].get('A')
    return None, 'clock path too deep'


def restricted_liberty(source, masters, path):
    """Copy of a Liberty file with only the given cells."""
    with open(source) as handle:
        text = handle.read()
    first = re.search(r'\n\s*cell\s*\(', text)
    parts = [text[:first.start()]]
    for master in masters:
        match = re.search(r'\n\s*cell\s*\(\s*"?%s"?\s*\)\s*\{' % re.escape(master), text)
        if not match:
            raise EcoError('%s has no cell %s' % (source, master))
        depth = 0
        position = match.end() - 1
        while True:
            character = text[position]
            if character == '{':
                depth += 1
            elif character == '}':
                depth -= 1
                if depth == 0:
                    break
            position += 1
        parts.append(text[match.start():position + 1])
    parts.append('\n}\n')
    with open(path, 'w') as handle:
        handle.write(''.join(parts))


def map_patch(gates, frontier, targets, liberty, work):
    """Maps the patch gates onto the spare masters with Yosys and ABC."""
    lines = ['module eco_patch (']
    inputs = sorted(set(v.lstrip('~') for v in frontier.values() if not v.startswith("1'b")))
    ports = ['input %s' % name for name in inputs] + ['output %s' % name for name, _ in targets]
    lines.append('  ' + ',\n  '.join(ports))
    lines.append(');')
    wires = set()
    for inst, pin, function, names, nets, output in gates:
        wires.add(output)
    for name in sorted(wires):
        lines.append('  wire %s;' % name)

    def operand(net):
        if net.startswith('const:'):
            return "1'b" + net[-1]
        return frontier.get(net) or 'w_' + signal_name(net)

    for inst, pin, function, names, nets, output in gates:
        expression = compile_verilog(function, {name: operand(net) for name, net in zip(names, nets)})
        lines.append('  assign %s = %s;' % (output, expression))
    for name, (function, names, nets) in targets:
        expression = compile_verilog(function, {n: operand(net) for n, net in zip(names, nets)})
        lines.append('  assign %s = %s;' % (name, expression))
    lines.append('endmodule')
    source = os.path.join(work, 'patch.v')
    with open(source, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')
    mapped = os.path.join(work, 'patch_mapped.json')
    script = ('read_verilog %s; hierarchy -top eco_patch; proc; flatten; opt -full; techmap; opt -full; '
              'abc -liberty %s; opt_clean -purge; stat -liberty %s; write_json %s; write_verilog -noattr %s'
              % (source, liberty, liberty, mapped, os.path.join(work, 'patch_mapped.v')))
    result = subprocess.run(['yosys', '-q', '-p', script], capture_output=True, text=True, timeout=600,
                            env=dict(os.environ, TMPDIR='/tmp'))
    with open(os.path.join(work, 'patch_map.log'), 'w') as handle:
        handle.write(result.stdout + result.stderr)
    if result.returncode != 0:
        raise EcoError('mapping of the patch failed:\n' + (result.stdout + result.stderr)[-2000:])
    with open(mapped) as handle:
        return json.load(handle)['modules']['eco_patch']


def compile_verilog(function, operands):
    def token(match):
        if match.group(1):
            return operands.get(match.group(1), "1'b0")
        return '(~' if match.group(0) == '(M^' else "1'b1"
    return re.sub(r"v\['(\w+)'\]|\(M\^|\bM\b", token, compile_expression(function))


# -------------------------------------------------------------
# Spares
# -------------------------------------------------------------

NOMINAL_SPARES = {
    'inv':   'sky130_fd_sc_hd__inv_2',
    'nand2': 'sky130_fd_sc_hd__nand2_2',
    'nor2':  'sky130_fd_sc_hd__nor2_2',
    'a21oi': 'sky130_fd_sc_hd__a21oi_2',
    'o21ai': 'sky130_fd_sc_hd__o21ai_2',
    'mux2':  'sky130_fd_sc_hd__mux2_2',
    'xor2':  'sky130_fd_sc_hd__xor2_2',
    'buf':   'sky130_fd_sc_hd__buf_2',
    'dfrtp': 'sky130_fd_sc_hd__dfrtp_1',
}


class Spare:
    def __init__(self, name, domain, cluster, kind, master, place):
        self.name = name
        self.domain = domain
        self.cluster = cluster
        self.kind = kind
        self.master = master
        self.place = place


def find_spares(graph, cells):
    """Free spares: every input on its cluster's tie nets, no output load."""
    netlist = graph.netlist
    ties = {}
    for inst, master in netlist.instances.items():
        match = SPARE_TIE.match(inst)
        if match:
            pins = netlist.pins[inst]
            ties[(match.group(1), match.group(2))] = (pins.get('LO'), pins.get('HI'))
    spares = []
    for inst, master in netlist.instances.items():
        match = SPARE_NAME.match(inst)
        if not match or inst not in netlist.places:
            continue
        domain, cluster, _ = match.groups()
        kind = re.sub(r'^sky130_fd_sc_hd__|_\d+$', '', master)
        tie_nets = set(ties.get((domain, cluster), (None, None))) - {None}
        cell = cells[master]
        free = True
        for pin, direction in cell.pins.items():
            net = netlist.pins[inst].get(pin)
            if direction == 'input' and pin != 'CLK' and net not in tie_nets:
                free = False
            if direction == 'output' and net is not None and graph.loads.get(net):
                free = False
        if free:
            spares.append(Spare(inst, domain, cluster, kind, master, netlist.places[inst]))
    return spares, ties


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def centroid(points):
    points = list(points)
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


# -------------------------------------------------------------
# Main
# -------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description='Spare-cell patch of a routed layout from a resynthesised netlist.')
    parser.add_argument('--start', required=True, help='routed DEF of the start layout')
    parser.add_argument('--start-registers', required=True, help='register record of the start layout synthesis')
    parser.add_argument('--netlist', required=True, help='netlist of the changed RTL')
    parser.add_argument('--registers', required=True, help='register record of that netlist')
    parser.add_argument('--liberty', action='append', required=True, help='cell Liberty, then macro Liberty')
    parser.add_argument('--reach', type=float, default=400.0, help='farthest spare from the patch, um')
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--out', required=True)
    args = parser.parse_args()
    try:
        return run(args)
    except EcoError as error:
        print('metal ECO failed: %s' % error)
        return 1


def run(args):
    os.makedirs(args.out, exist_ok=True)
    work = os.path.join(args.out, 'work')
    os.makedirs(work, exist_ok=True)
    cells = read_liberty(args.liberty)
    functions = FUNCTIONS
    old = read_def(args.start)
    new = read_verilog(args.netlist)
    old_names = read_registers(args.start_registers)
    new_names = read_registers(args.registers)
    old_graph = Graph(old, cells, functions, old_names, 'start')
    new_graph = Graph(new, cells, functions, new_names, 'new')
    unknown = sorted(set(m for m in new.instances.values() if m not in cells))
    if [m for m in unknown if 'sram' not in m]:
        raise EcoError('cells without a Liberty view: %s' % ', '.join(unknown))
    print('start layout: %d instances, %d registers by name; new netlist: %d instances, %d registers'
          % (len(old.instances), len(old_graph.registers), len(new.instances), len(new_graph.registers)))

    mask = (1 << SIGNATURE_BITS) - 1
    sources = source_values(args.seed, SIGNATURE_BITS)
    new_value, _ = new_graph.evaluate(sources, mask)
    old_value, _ = old_graph.evaluate(sources, mask)

    # ---------------------------------------------------------
    # Changed registers, ports and macro pins
    # ---------------------------------------------------------

    changed, added, problems = [], [], []
    for rtl in sorted(new_graph.registers):
        inst = new_graph.registers[rtl]
        state = sources('state:' + rtl)
        after = state_next(new_graph, inst, new_value, state, mask)
        if rtl not in old_graph.registers:
            added.append(rtl)
            continue
        before = state_next(old_graph, old_graph.registers[rtl], old_value, state, mask)
        if before['clear'] != after['clear'] or before['preset'] != after['preset']:
            problems.append('register %s changes its asynchronous reset or set' % rtl)
        elif before['next_state'] != after['next_state']:
            changed.append(rtl)
    removed = sorted(set(old_graph.registers) - set(new_graph.registers))
    for port, (direction, net) in new.ports.items():
        if direction != 'output' or port.startswith('scan_out'):
            continue
        if port not in old.ports:
            problems.append('port %s is new' % port)
        elif new_value(net) != old_value(old.ports[port][1]):
            problems.append('output %s changes outside a register' % port)
    for inst, master in new.instances.items():
        if master in cells or inst not in old.instances:
            continue
        for pin, net in new.pins[inst].items():
            if 'clk' in pin.lower() or pin not in old.pins[inst]:
                continue
            if new_value(net) != old_value(old.pins[inst][pin]):
                problems.append('macro pin %s/%s changes' % (inst, pin))
    print('registers changed: %s' % (', '.join(changed) or 'none'))
    print('registers added: %s' % (', '.join(added) or 'none'))
    print('registers removed: %s' % (', '.join(removed) or 'none'))
    if problems:
        raise EcoError('; '.join(problems[:10]))
    if not changed and not added:
        raise EcoError('the new netlist changes no register')

    # ---------------------------------------------------------
    # Targets
    # ---------------------------------------------------------

    def state_output(graph, inst):
        cell = graph.cell(inst)
        for pin, function in cell.functions.items():
            if function == 'IQ' and graph.netlist.pins[inst].get(pin):
                return graph.netlist.pins[inst][pin]
        return None

    targets = []
    new_states = {}
    for index, rtl in enumerate(added):
        inst = new_graph.registers[rtl]
        master = new.instances[inst]
        kind, attributes = cells[master].state
        clear = attributes.get('clear')
        if kind != 'ff' or attributes.get('clocked_on') != 'CLK' or attributes.get('preset') \
                or (clear and not re.fullmatch(r'!\s*\w+', clear)):
            raise EcoError('new register %s needs a %s (%s); no spare kind provides it, the spare '
                           'flip-flop is %s with an asynchronous active-low reset'
                           % (rtl, master, describe_state(kind, attributes), NOMINAL_SPARES[SPARE_FLOP_KIND]))
        domain, reason = clock_domain(new_graph, inst)
        if domain is None:
            raise EcoError('new register %s is not on a domain clock tree (%s), where the spare '
                           'flip-flops hang' % (rtl, reason))
        q_net = state_output(new_graph, inst)
        new_states[q_net] = 'q%d' % index
        reset_net = new.pins[inst].get(clear.lstrip('!').strip()) if clear else None
        targets.append({'register': rtl, 'instance': inst, 'domain': domain, 'reset_net': reset_net,
                        'output': 't%d' % len(targets), 'new': True})
    for rtl in changed:
        layout_inst = old_graph.registers[rtl]
        layout_cell = old_graph.cell(layout_inst)
        data_pins = set(expression_inputs(layout_cell.state[1]['next_state'])) - {'SCD', 'SCE', 'IQ', 'IQ_N'}
        if data_pins != {'D'}:
            raise EcoError('layout register %s (%s) takes its next state from %s, not from D alone'
                           % (rtl, old.instances[layout_inst], ', '.join(sorted(data_pins))))
        targets.append({'register': rtl, 'instance': new_graph.registers[rtl], 'layout': layout_inst,
                        'output': 't%d' % len(targets), 'new': False})

    # ---------------------------------------------------------
    # Cut points
    # ---------------------------------------------------------

    matcher = Matcher(new_graph, new_value, old_graph, old_value, mask, work)
    cones = matcher.new_cones
    frontier = {}
    equal = {}
    gates = []
    expanded = set()
    queue = collections.deque()
    target_functions = []
    for target in targets:
        inst = target['instance']
        attributes = new_graph.cell(inst).state[1]
        function = attributes['next_state']
        names = expression_inputs(function)
        nets = []
        for name in names:
            if name == 'IQ':
                nets.append(state_output(new_graph, inst))
            elif name == 'IQ_N':
                raise EcoError('register %s reads its own complement' % target['register'])
            else:
                nets.append(new.pins[inst].get(name, 'const:0'))
        target_functions.append((target['output'], (function, names, nets)))
        queue.extend(nets)
    while queue:
        net = queue.popleft()
        if net in expanded or net in frontier or net.startswith('const:'):
            continue
        if net in new_states:
            frontier[net] = new_states[net]
            continue
        source, gate = cones.fanin(net)
        if source is not None and source.startswith('const:'):
            frontier[net] = "1'b" + source[-1]
            continue
        found = matcher.equal_nets(net)
        if found:
            upright = [item for item in found if not item[1]]
            chosen = upright or found
            name = 'f%d' % len(equal)
            equal[name] = chosen
            frontier[net] = ('~' if not upright else '') + name
            continue
        if gate is None:
            raise EcoError('no net of the start layout equals %s (%s)' % (net, source))
        expanded.add(net)
        inst, function, names, nets = gate
        gates.append((inst, None, function, names, nets, 'w_' + signal_name(net)))
        if len(gates) > 400:
            raise EcoError('the patch exceeds 400 gates of the new netlist')
        queue.extend(nets)
    refuted = sum(1 for proven in matcher.proven.values() if not proven)
    print('cut points: %d nets of the start layout, %d gates of the new netlist above them, '
          '%d proofs of which %d refuted' % (len(equal), len(gates), matcher.proofs, refuted))

    for target in targets:
        if target.get('reset_net'):
            found = [item for item in matcher.equal_nets(target['reset_net']) if not item[1]]
            if not found:
                raise EcoError('no net of the start layout equals the reset of %s' % target['register'])
            target['reset_candidates'] = [net for net, _ in found]

    # ---------------------------------------------------------
    # Mapping onto the spare kinds
    # ---------------------------------------------------------

    spares, ties = find_spares(old_graph, cells)
    gate_masters = sorted(set(s.master for s in spares if s.kind != SPARE_FLOP_KIND))
    if not gate_masters:
        gate_masters = sorted(m for k, m in NOMINAL_SPARES.items() if k != SPARE_FLOP_KIND)
    liberty = os.path.join(work, 'spares.lib')
    restricted_liberty(args.liberty[0], gate_masters, liberty)
    module = map_patch(gates, frontier, target_functions, liberty, work)
    kind_of = {m: k for k, m in NOMINAL_SPARES.items()}
    kind_of.update({s.master: s.kind for s in spares})
    mapped = module['cells']
    needed = collections.Counter(kind_of.get(c['type'], c['type']) for c in mapped.values())
    needed[SPARE_FLOP_KIND] += len(added)
    print('patch: %s' % ', '.join('%d %s' % (count, kind) for kind, count in sorted(needed.items())))

    # ---------------------------------------------------------
    # Spare choice
    # ---------------------------------------------------------

    free = collections.defaultdict(list)
    for spare in spares:
        free[spare.kind].append(spare)
    print('free spares in the start layout: %s' % (', '.join(
        '%d %s' % (len(free[k]), k) for k in sorted(free)) or 'none'))
    anchors = [old.places[t['layout']] for t in targets if not t['new']]
    if not anchors:
        anchors = [old.places[net_place(old_graph, equal[name][0][0])] for name in equal
                   if net_place(old_graph, equal[name][0][0])]
    anchor = centroid(anchors)
    used = {}

    def take(kind, near, domain=None, what=''):
        pool = [s for s in free.get(kind, []) if s.name not in used and (domain is None or s.domain == domain)]
        if not pool:
            raise EcoError('the patch needs a %s%s%s and no free spare of that kind is left in the layout'
                           % (kind, ' of clk_' + domain if domain else '', what))
        best = min(pool, key=lambda s: distance(s.place, near))
        if distance(best.place, near) > args.reach:
            raise EcoError('the patch needs a %s%s near (%.0f, %.0f) um; the nearest free one, %s, '
                           'lies %.0f um away, beyond the reach of %.0f um'
                           % (kind, what, near[0], near[1], best.name, distance(best.place, near), args.reach))
        used[best.name] = best
        return best

    for kind, count in needed.items():
        if kind not in NOMINAL_SPARES and kind not in free:
            raise EcoError('the patch needs %d %s and no spare provides that kind' % (count, kind))
    for target in targets:
        if target['new']:
            target['spare'] = take(SPARE_FLOP_KIND, anchor, target['domain'], ' for ' + target['register'])
    anchor = centroid(anchors + [t['spare'].place for t in targets if t['new']])
    cell_spares = {}
    for name in sorted(mapped):
        cell_spares[name] = take(kind_of.get(mapped[name]['type'], mapped[name]['type']), anchor,
                                 what=' for the patch')

    # ---------------------------------------------------------
    # Connections
    # ---------------------------------------------------------

    bit_name = {}
    ports = module['ports']
    for name, port in ports.items():
        if port['direction'] == 'input':
            bit_name[port['bits'][0]] = ('input', name)
    edits = []
    new_nets = []
    touched = set()

    def new_net():
        name = 'eco_net_%d' % len(new_nets)
        new_nets.append(name)
        return name

    q_nets = {}
    for target in targets:
        if target['new']:
            q_nets[new_states[state_output(new_graph, target['instance'])]] = None
    net_of_bit = {}
    for name, cell in sorted(mapped.items()):
        for pin, bits in cell['connections'].items():
            direction = cells[cell['type']].pins.get(pin)
            if direction == 'output' and bits[0] not in net_of_bit:
                net_of_bit[bits[0]] = new_net()
    for q in q_nets:
        q_nets[q] = new_net()

    def consumer_places(bit):
        places = []
        for name, cell in mapped.items():
            for pin, bits in cell['connections'].items():
                if bits[0] == bit and cells[cell['type']].pins.get(pin) == 'input':
                    places.append(cell_spares[name].place)
        return places or [anchor]

    def resolve(bit, near):
        """Layout net for a bit of the mapped patch."""
        if bit in ('0', '1'):
            spare_near = min(ties, key=lambda key: distance(tie_place(old, key), near))
            return ties[spare_near][0 if bit == '0' else 1]
        if bit in net_of_bit:
            return net_of_bit[bit]
        kind, name = bit_name[bit]
        if name in q_nets:
            return q_nets[name]
        candidates = [net for net, _ in equal[name]]
        return min(candidates, key=lambda net: net_distance(old_graph, net, centroid(near)))

    chosen_inputs = {}
    for name, cell in sorted(mapped.items()):
        spare = cell_spares[name]
        for pin, bits in sorted(cell['connections'].items()):
            net = resolve(bits[0], [spare.place])
            edits.append(('connect', spare.name, pin, net))
            if bits[0] in bit_name:
                chosen_inputs.setdefault(bit_name[bits[0]][1], net)
    for target in targets:
        bit = ports[target['output']]['bits'][0]
        if target['new']:
            spare = target['spare']
            near = [spare.place]
            edits.append(('connect', spare.name, 'D', resolve(bit, near)))
            reset = None
            if target.get('reset_candidates'):
                reset = min(target['reset_candidates'], key=lambda net: net_distance(old_graph, net, spare.place))
                edits.append(('connect', spare.name, 'RESET_B', reset))
            q = q_nets[new_states[state_output(new_graph, target['instance'])]]
            edits.append(('connect', spare.name, 'Q', q))
            target['reset'] = reset
        else:
            near = [old.places[target['layout']]]
            edits.append(('connect', target['layout'], 'D', resolve(bit, near)))
    for kind, inst, pin, net in edits:
        touched.add(net)
        previous = old.pins.get(inst, {}).get(pin)
        if previous:
            touched.add(previous)

    # ---------------------------------------------------------
    # Results
    # ---------------------------------------------------------

    write_edits(os.path.join(args.out, 'edits.tcl'), old, edits, new_nets, touched, args)
    record = {
        'registers_changed': changed,
        'registers_added': added,
        'registers_removed': removed,
        'cut_points': {name: [net for net, _ in nets] for name, nets in equal.items()},
        'chosen_inputs': chosen_inputs,
        'patch_kinds': dict(needed),
        'spares': [{'name': s.name, 'kind': s.kind, 'x': s.place[0], 'y': s.place[1]}
                   for s in [t['spare'] for t in targets if t['new']] + [cell_spares[n] for n in sorted(mapped)]],
        'edits': edits,
        'nets_new': new_nets,
        'nets_touched': sorted(touched),
    }
    with open(os.path.join(args.out, 'patch.json'), 'w') as handle:
        json.dump(record, handle, indent=1)
    for spare in record['spares']:
        print('spare %-28s %-6s at (%.2f, %.2f) um' % (spare['name'], spare['kind'], spare['x'], spare['y']))
    for edit in edits:
        print('connect %s/%s to %s' % edit[1:])
    print('metal ECO patch: %d registers changed, %d added, %d spare cells, %d nets to route again'
          % (len(changed), len(added), len(record['spares']), len(touched)))
    return 0


def describe_state(kind, attributes):
    if kind != 'ff':
        return 'a latch'
    words = []
    if attributes.get('preset'):
        words.append('an asynchronous set')
    if attributes.get('clear') and not re.fullmatch(r'!\s*\w+', attributes['clear']):
        words.append('a clear of %s' % attributes['clear'])
    if attributes.get('clocked_on') != 'CLK':
        words.append('a clock of %s' % attributes.get('clocked_on'))
    return 'flip-flop with ' + ' and '.join(words) if words else 'flip-flop'


def tie_place(netlist, key):
    return netlist.places['spare_%s_%s_tie' % key]


def net_place(graph, net):
    driver = graph.driver.get(net)
    if driver and driver[0] in graph.netlist.places:
        return driver[0]
    return None


def net_distance(graph, net, point):
    places = []
    driver = graph.driver.get(net)
    if driver:
        places.append(driver[0])
    places.extend(inst for inst, _ in graph.loads.get(net, []) if inst != 'PORT')
    best = math.inf
    for inst in places:
        if inst in graph.netlist.places:
            best = min(best, distance(graph.netlist.places[inst], point))
    return best


def write_edits(path, netlist, edits, new_nets, touched, args):
    def quote(name):
        return '{%s}' % netlist.raw_names.get(name, name)

    def quote_net(name):
        return '{%s}' % netlist.raw_names.get('net:' + name, name)

    with open(path, 'w') as handle:
        handle.write('# Generated by flow/eco_patch.py from %s and %s; do not edit\n\n'
                     % (os.path.basename(args.netlist), os.path.basename(args.start)))
        handle.write('set eco_new_nets {%s}\n\n' % ' '.join(new_nets))
        handle.write('set eco_connections {\n')
        for kind, inst, pin, net in edits:
            handle.write('  {%s %s %s}\n' % (quote(inst), pin, quote_net(net)))
        handle.write('}\n\nset eco_touched_nets {\n')
        for net in sorted(touched):
            handle.write('  %s\n' % quote_net(net))
        handle.write('}\n')


if __name__ == '__main__':
    sys.exit(main())
