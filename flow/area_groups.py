#!/usr/bin/env python3
# ==============================================================================
# area_groups.py          Synthesized cells of one module by register group
# ==============================================================================
"""Usage: area_groups.py NETLIST MODULE GROUPS [--fold]

NETLIST is the hierarchical netlist of synthesis, MODULE a module name in it
(a prefix is enough) and GROUPS a file of lines "group  regex", matched in
order against register and port names.

A combinational cell belongs to the group whose registers, submodule inputs
or output ports it feeds. A cell that feeds several groups is listed under
the joined names. An inverter or buffer driven by a register belongs to that
register's group, because every ASAP7 flip-flop has an inverted output only.
--fold lists all such shared cells in one row.
"""

import gzip
import glob
import os
import re
import sys
from collections import Counter, defaultdict


# ------------------------------------------------------------------------------
# Liberty pin directions
# ------------------------------------------------------------------------------

def liberty_outputs(lib_dirs):
    outputs = {}
    for lib_dir in lib_dirs:
        for path in glob.glob(os.path.join(lib_dir, '*.lib*')):
            opener = gzip.open if path.endswith('.gz') else open
            with opener(path, 'rt') as handle:
                cell = None
                pin = None
                for line in handle:
                    found = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line)
                    if found:
                        cell = found.group(1)
                        outputs.setdefault(cell, set())
                        continue
                    found = re.match(r'\s*pin\s*\(\s*"?([\w]+)"?\s*\)', line)
                    if found:
                        pin = found.group(1)
                        continue
                    if cell and pin and re.match(r'\s*direction\s*:\s*"?output', line):
                        outputs[cell].add(pin)
    return outputs


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

def read_module(path, prefix):
    lines = []
    inside = False
    with open(path) as handle:
        for line in handle:
            if not inside:
                if line.startswith('module '):
                    name = line.split()[1].split('(')[0].lstrip('\\')
                    inside = name.startswith(prefix)
                    if inside:
                        module = name
                continue
            if line.startswith('endmodule'):
                break
            lines.append(line)
    if not inside:
        sys.exit(f'area_groups: module {prefix} not found in {path}')
    return module, ''.join(lines)


def module_ports(path):
    ports = {}
    current = None
    with open(path) as handle:
        for line in handle:
            if line.startswith('module '):
                current = line.split()[1].split('(')[0].lstrip('\\')
                ports[current] = set()
            found = re.match(r'\s*output\s+(?:\[[^\]]*\]\s*)?\\?(\S+?)\s*;', line)
            if current and found:
                ports[current].add(found.group(1))
    return ports


def split_bits(expression):
    expression = expression.strip()
    if expression.startswith('{'):
        return [part.strip() for part in expression[1:-1].split(',')]
    return [expression]


def net_key(token):
    token = token.strip().lstrip('\\').strip()
    return re.sub(r'\s+', '', token)


def base_name(token):
    return re.sub(r'\[\d+(:\d+)?\]$', '', net_key(token))


# ------------------------------------------------------------------------------
# Attribution
# ------------------------------------------------------------------------------

def main():
    if len(sys.argv) not in (4, 5) or sys.argv[4:] not in ([], ['--fold']):
        sys.exit(__doc__)
    netlist, prefix, groups_file = sys.argv[1:4]
    fold = len(sys.argv) == 5

    patterns = []
    with open(groups_file) as handle:
        for line in handle:
            line = line.split('#')[0].strip()
            if line:
                group, regex = line.split(None, 1)
                patterns.append((group, re.compile(regex)))

    def group_of(name):
        for group, regex in patterns:
            if regex.search(name):
                return group
        return 'other'

    platform = os.environ.get('PLATFORM_DIR', '/opt/orfs/flow/platforms/asap7')
    lib_outputs = liberty_outputs([os.path.join(platform, 'lib', 'NLDM')])
    sub_outputs = module_ports(netlist)
    module, text = read_module(netlist, prefix)

    alias = {}

    def find(net):
        while net in alias:
            net = alias[net]
        return net

    for left, right in re.findall(r'^\s*assign\s+(.+?)\s*=\s*(.+?);', text, re.M):
        left_bits = split_bits(left)
        right_bits = split_bits(right)
        if len(left_bits) == len(right_bits):
            for l_bit, r_bit in zip(left_bits, right_bits):
                a, b = find(net_key(l_bit)), find(net_key(r_bit))
                if a != b:
                    alias[a] = b

    instances = []
    for cell_type, name, body in re.findall(r'^\s*(\\?\S+)\s+(\\\S+|\S+)\s*\(\s*\n(.*?)\n\s*\);', text, re.M | re.S):
        if cell_type in ('input', 'output', 'wire', 'assign', 'module'):
            continue
        cell_type = cell_type.lstrip('\\')
        pins = {}
        for pin, expression in re.findall(r'\.(\w+)\((.*?)\)\s*,?\s*$', body, re.M):
            pins[pin] = [find(net_key(bit)) for bit in split_bits(expression) if bit.strip()]
        instances.append((cell_type, name.lstrip('\\'), pins))

    driver = {}
    readers = defaultdict(list)
    kinds = {}
    for index, (cell_type, name, pins) in enumerate(instances):
        if cell_type in lib_outputs:
            outputs = lib_outputs[cell_type]
            if cell_type.startswith(('DFF', 'SDF', 'ASYNC', 'DHL', 'DLL', 'ICG')):
                kinds[index] = 'register'
            else:
                kinds[index] = 'logic'
        else:
            outputs = sub_outputs.get(cell_type, set())
            kinds[index] = 'block'
        for pin, bits in pins.items():
            for bit in bits:
                if pin in outputs:
                    driver[bit] = index
                else:
                    readers[bit].append(index)

    # Labels of the endpoints
    labels = defaultdict(set)

    def walk(start_nets, label):
        stack = list(start_nets)
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            index = driver.get(net)
            if index is None or kinds[index] != 'logic':
                continue
            if label in labels[index]:
                continue
            labels[index].add(label)
            cell_type, name, pins = instances[index]
            for pin, bits in pins.items():
                if pin not in lib_outputs[cell_type]:
                    stack.extend(bits)

    outputs_of_module = re.findall(r'^\s*output\s+(?:\[[^\]]*\]\s*)?\\?(\S+?)\s*;', text, re.M)
    for port in outputs_of_module:
        port_nets = [find(net_key(port))] + [find(f'{port}[{i}]') for i in range(256)]
        walk([n for n in port_nets if n in driver], group_of(port))

    registers = Counter()
    register_group = {}
    for index, (cell_type, name, pins) in enumerate(instances):
        if kinds[index] == 'register':
            group = group_of(re.sub(r'\$_.*$', '', name))
            register_group[index] = group
            registers[group] += 1
            for pin, bits in pins.items():
                if pin not in lib_outputs[cell_type]:
                    walk(bits, group)
        elif kinds[index] == 'block':
            group = group_of(name)
            outputs = sub_outputs.get(cell_type, set())
            for pin, bits in pins.items():
                if pin not in outputs:
                    walk(bits, group)

    # Output inverters and buffers of a register
    for index, (cell_type, name, pins) in enumerate(instances):
        if kinds[index] == 'logic' and cell_type.startswith(('INV', 'BUF')):
            inputs = [bit for pin, bits in pins.items() if pin not in lib_outputs[cell_type] for bit in bits]
            source = driver.get(inputs[0]) if len(inputs) == 1 else None
            if source in register_group:
                labels[index] = {register_group[source]}

    logic = Counter()
    for index, kind in kinds.items():
        if kind == 'logic':
            names = sorted(labels[index]) or ['unread']
            if fold and len(names) > 1:
                names = ['shared by two or more groups']
            logic[' + '.join(names)] += 1

    print(f'module {module}')
    total_logic = sum(logic.values())
    total_registers = sum(registers.values())
    print(f'{"group":<44} {"flops":>7} {"logic":>7} {"cells":>7}')
    rows = set(registers) | set(logic)
    for group in sorted(rows, key=lambda g: -(registers[g] + logic[g])):
        print(f'{group:<44} {registers[group]:>7} {logic[group]:>7} {registers[group] + logic[group]:>7}')
    print(f'{"total":<44} {total_registers:>7} {total_logic:>7} {total_registers + total_logic:>7}')


if __name__ == '__main__':
    main()
