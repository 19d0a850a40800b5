#!/usr/bin/env python3
"""Join release 1.1's new logic to release 1.0's routed netlist.

The new registers are those of the patched synthesis that release 1.0 lacks.
Their fan-in cones are copied from the patched synthesis as far back as
registers, named cells of release 1.0 and ports, where they join release 1.0's
nets. The terms that change release 1.0's logic come from their own synthesis
and join where their table says. The result is a set of tables that the
layout's join step reads.
"""

import argparse
import collections
import gzip
import json
import re
import sys

# Synthesis names the cells of logic by number, so equal names mean nothing.
GENERATED = re.compile(r'_\d+_')
CELL_PINS = collections.defaultdict(dict)


def read_lef(path):
    opener = gzip.open if path.endswith('.gz') else open
    macro = pin = None
    with opener(path, 'rt') as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == 'MACRO':
                macro = base_name(words[1])
            elif words[0] == 'PIN' and macro:
                pin = words[1]
            elif words[0] == 'DIRECTION' and macro and pin:
                CELL_PINS[macro][pin] = words[1]
            elif words[0] == 'END' and len(words) > 1 and words[1] == macro:
                macro = None


def base_name(master):
    return re.sub(r'_ASAP7_75t_(R|L|SL|SRAM)$', '', master)


def is_output(master, pin):
    return CELL_PINS.get(base_name(master), {}).get(pin) == 'OUTPUT'


def clean(name):
    name = name.strip()
    if name.startswith('\\'):
        name = name[1:]
    return name.strip()


class Netlist:
    """A flat structural Verilog netlist: instances, their pins and the ports."""

    def __init__(self, path):
        text = open(path).read()
        text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
        text = re.sub(r'//[^\n]*', '', text)
        self.cells = {}
        self.ports = {}
        self.alias = {}
        body = text[text.index(';') + 1:text.rindex('endmodule')]
        for statement in self.statements(body):
            words = statement.split(None, 1)
            if not words:
                continue
            keyword = words[0]
            if keyword in ('input', 'output', 'inout'):
                self.declare_ports(keyword, words[1])
            elif keyword in ('wire', 'reg', 'supply0', 'supply1'):
                continue
            elif keyword == 'assign':
                left, right = words[1].split('=', 1)
                self.alias[clean(left)] = clean(right)
            else:
                match = re.match(r'(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$', statement, re.S)
                if not match:
                    sys.exit(f'join: cannot read the statement "{statement[:80]}"')
                master, name, pins = match.groups()
                connections = {}
                for pin, net in re.findall(r'\.(\w+)\s*\(\s*((?:\\\S+\s)|[^()\s]*)\s*\)', pins):
                    if net.strip():
                        connections[pin] = clean(net)
                self.cells[clean(name)] = (master, connections)
        self.resolve_aliases()
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, (master, connections) in self.cells.items():
            for pin, net in connections.items():
                if is_output(master, pin):
                    if net in self.driver:
                        sys.exit(f'join: net {net} has two drivers')
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    @staticmethod
    def statements(body):
        statement = []
        for line in body.split('\n'):
            statement.append(line)
            if line.rstrip().endswith(';'):
                yield ' '.join(statement).strip().rstrip(';').strip()
                statement = []

    def declare_ports(self, direction, text):
        match = re.match(r'\[(\d+):(\d+)\]\s*(.*)', text.strip())
        if match:
            high, low, names = int(match.group(1)), int(match.group(2)), match.group(3)
            for name in names.split(','):
                for bit in range(min(high, low), max(high, low) + 1):
                    self.ports[f'{clean(name)}[{bit}]'] = direction
        else:
            for name in text.split(','):
                self.ports[clean(name)] = direction

    def resolve_aliases(self):
        # Nets that an assign joins are one net, named by its right-hand side.
        def root(net):
            seen = set()
            while net in self.alias and net not in seen:
                seen.add(net)
                net = self.alias[net]
            return net
        self.port_net = {port: root(port) for port in self.ports}
        for name, (master, connections) in self.cells.items():
            for pin in connections:
                connections[pin] = root(connections[pin])


def expand(text):
    """u_x.bits[3:0] -> u_x.bits[3] .. u_x.bits[0]"""
    match = re.match(r'(.*)\[(\d+):(\d+)\](.*)$', text)
    if not match:
        return [text]
    start, high, low, end = match.group(1), int(match.group(2)), int(match.group(3)), match.group(4)
    step = -1 if high >= low else 1
    return [f'{start}[{bit}]{end}' for bit in range(high, low + step, step)]


def register_cell(netlist, register):
    """The cell of a register named as in the RTL, whatever the synthesis suffix."""
    found = [name for name in netlist.cells if name == register or name.startswith(register + '$')]
    if len(found) != 1:
        sys.exit(f'join: register {register} matches {len(found)} cells')
    return found[0]


def scan_master(master):
    match = re.match(r'DFFHQNx(\d)_ASAP7_75t_(R|L|SL)$', master)
    if not match:
        sys.exit(f'join: no scan twin for {master}')
    return f'SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--patched', required=True, help='netlist of the whole patched RTL')
    parser.add_argument('--routed', required=True, help="release 1.0's routed netlist")
    parser.add_argument('--terms', required=True, help='netlist of the added terms')
    parser.add_argument('--term-joins', required=True, help='where each port of the terms joins')
    parser.add_argument('--lef', nargs='+', required=True)
    parser.add_argument('--out', required=True, help='prefix of the tables')
    args = parser.parse_args()

    for path in args.lef:
        read_lef(path)
    patched = Netlist(args.patched)
    routed = Netlist(args.routed)
    terms = Netlist(args.terms)

    # NEW REGISTERS
    new_registers = sorted(name for name, (master, _) in patched.cells.items()
                           if master.startswith('DFF') and name not in routed.cells)
    if not new_registers:
        sys.exit('join: the patched netlist has no new register')

    # Release 1.0's net at a cell's pin, or after the input buffer of a port
    def routed_pin_net(cell, pin):
        if cell not in routed.cells:
            sys.exit(f'join: release 1.0 has no cell {cell}')
        net = routed.cells[cell][1].get(pin)
        if net is None:
            sys.exit(f'join: {cell} has no connected pin {pin} in release 1.0')
        return net

    def routed_input_net(port):
        net = routed.port_net.get(port)
        if net is None or routed.ports.get(port) != 'input':
            sys.exit(f'join: release 1.0 has no input port {port}')
        loads = routed.loads.get(net, [])
        if len(loads) == 1 and base_name(routed.cells[loads[0][0]][0]).startswith('BUF'):
            buffer = loads[0][0]
            return routed.cells[buffer][1]['Y']
        return net

    # CONES
    patched_port_of = {net: port for port, net in patched.port_net.items()}
    cone = set()
    joins = {}                        # patched net -> release 1.0 net
    pending = [patched.cells[name][1]['D'] for name in new_registers]
    while pending:
        net = pending.pop()
        if net in joins or net.startswith('eco:'):
            continue
        if re.fullmatch(r"1'b[01]", net):
            sys.exit(f'join: a cone reads the constant {net}; the join step has no tie cells')
        port = patched_port_of.get(net)
        if port is not None and patched.ports[port] == 'input':
            joins[net] = routed_input_net(port)
            continue
        if net not in patched.driver:
            sys.exit(f'join: net {net} of a cone has no driver')
        cell, pin = patched.driver[net]
        if cell in new_registers:
            continue
        if cell in routed.cells and not GENERATED.fullmatch(cell):
            joins[net] = routed_pin_net(cell, pin)
            continue
        master = patched.cells[cell][0]
        if master.startswith(('DFF', 'SDF', 'ICG', 'DHL', 'DLL')):
            sys.exit(f'join: the cone reaches register {cell}, which release 1.0 lacks')
        if cell in cone:
            continue
        cone.add(cell)
        for input_pin, input_net in patched.cells[cell][1].items():
            if not is_output(master, input_pin):
                pending.append(input_net)

    # NEW CELLS AND NETS
    cells = []                        # (name, master, role)
    pins = []                         # (cell, pin, net)
    replaced = []                     # (release 1.0 cell, pin, new net)

    def new_net(net):
        return joins.get(net, 'eco' + net if net.startswith('_') else 'eco_' + net)

    # The layout database keeps the brackets of flat register names escaped.
    def layout_name(name):
        return name.replace('[', '\\[').replace(']', '\\]')

    for name in new_registers:
        master, connections = patched.cells[name]
        cells.append((layout_name(name), scan_master(master), 'register'))
        for pin in ('D', 'QN'):
            pins.append((layout_name(name), pin, new_net(connections[pin])))
    for name in sorted(cone):
        master, connections = patched.cells[name]
        cells.append(('eco' + name if name.startswith('_') else 'eco_' + name, master, 'cone'))
        for pin, net in sorted(connections.items()):
            pins.append((cells[-1][0], pin, new_net(net)))

    # TERMS
    term_ports = {}
    for line in open(args.term_joins):
        words = line.split()
        if not words or words[0].startswith('#'):
            continue
        port, kind, target = words[0], words[1], words[2:]
        ports = expand(port)
        if kind == 'register':
            registers = expand(target[0])
            for bit, register in zip(ports, registers, strict=True):
                if register_cell(patched, register) in new_registers:
                    term_ports[bit] = new_net(patched.cells[register_cell(patched, register)][1][target[1]])
                else:
                    term_ports[bit] = routed_pin_net(register_cell(routed, register), target[1])
        elif kind == 'cell':
            term_ports[ports[0]] = routed_pin_net(target[0], target[1])
        elif kind == 'port':
            for bit, name in zip(ports, expand(target[0]), strict=True):
                term_ports[bit] = routed_input_net(name)
        elif kind == 'replace':
            # The input takes the old net at the pin, and the output takes the pin.
            outputs = expand(target[2])
            registers = expand(target[0])
            for bit, register, output in zip(ports, registers, outputs, strict=True):
                cell = register_cell(routed, register)
                term_ports[bit] = routed_pin_net(cell, target[1])
                term_ports[output] = 'eco_term_' + output.replace('[', '_').replace(']', '')
                replaced.append((cell, target[1], term_ports[output]))
        elif kind == 'replace_output':
            # The same at the buffer that drives an output port
            port_net = routed.port_net[target[0]]
            buffer, _ = routed.driver[port_net]
            term_ports[ports[0]] = routed_pin_net(buffer, 'A')
            output = target[1]
            term_ports[output] = 'eco_term_' + output.replace('[', '_').replace(']', '')
            replaced.append((buffer, 'A', term_ports[output]))
        else:
            sys.exit(f'join: unknown join kind {kind}')
    missing = sorted(set(terms.ports) - set(term_ports))
    if missing:
        sys.exit(f'join: term ports without a join: {missing}')
    for name, (master, connections) in sorted(terms.cells.items()):
        cell = 'eco_term' + name if name.startswith('_') else 'eco_term_' + name
        cells.append((cell, master, 'term'))
        for pin, net in sorted(connections.items()):
            port = next((port for port, value in terms.port_net.items() if value == net), None)
            pins.append((cell, pin, term_ports[port] if port else 'eco_term' + net))
    for port, net in terms.port_net.items():
        if terms.ports[port] == 'output' and net in terms.port_net.values() and terms.ports.get(
                next(p for p, v in terms.port_net.items() if v == net)) == 'input':
            sys.exit(f'join: term output {port} is a plain copy of an input; the join step has no feedthrough')

    # TABLES
    with open(args.out + 'cells.tsv', 'w') as table:
        for cell in cells:
            table.write('\t'.join(cell) + '\n')
    with open(args.out + 'pins.tsv', 'w') as table:
        for pin in pins:
            table.write('\t'.join(pin) + '\n')
    with open(args.out + 'replaced.tsv', 'w') as table:
        for pin in replaced:
            table.write('\t'.join(pin) + '\n')
    summary = {
        'new_registers': len(new_registers),
        'cone_cells': len(cone),
        'term_cells': sum(1 for cell in cells if cell[2] == 'term'),
        'joined_nets': len(set(joins.values()) | {net for port, net in term_ports.items()
                                                   if not net.startswith('eco')}),
        'replaced_pins': len(replaced),
    }
    json.dump(summary, open(args.out + 'summary.json', 'w'), indent=2)
    print('join: ' + ', '.join(f'{key} {value}' for key, value in summary.items()))


if __name__ == '__main__':
    main()
