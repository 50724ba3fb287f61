#!/usr/bin/env python3
"""Count the spare gates that each A1 change uses, from the A0 and A1 netlists.

usage: count_a1_spares.py A0_NETLIST A1_NETLIST [--limit 30]
"""
import argparse
import re
import sys

# A spare joins the change whose registers its logic reads or drives.
CHANGE_REGISTERS = {
    'reserve': ['u_tracker.permit', 'u_tracker.free_entries', 'u_lookup.c_tc'],
    'flag': ['u_tracker.ev_poisoned_discarded', 'u_regs.word_held', 'u_regs.read_hold'],
}
SPARE = re.compile(r'^spare_(\d+)_([a-z0-9]+)$')
INSTANCE = re.compile(r'^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;', re.M | re.S)
PIN = re.compile(r'\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)')
SCAN_PINS = {'SI', 'SE', 'CLK'}


def fail(message):
    print(f'FAIL {message}')
    sys.exit(1)


def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f'cannot read {path}: {error}')
    body = text.split('endmodule')[0]
    instances = {}
    for match in INSTANCE.finditer(body):
        cell, name, pins = match.groups()
        if cell in ('module', 'input', 'output', 'wire', 'inout', 'assign'):
            continue
        name = name.strip().lstrip('\\')
        instances[name] = (cell, {pin: net.strip().lstrip('\\') for pin, net in PIN.findall(pins)})
    if not instances:
        fail(f'no instances read from {path}')
    return instances


def register_name(name):
    name = re.sub(r'\$_[A-Z0-9_]+_$', '', name.replace('\\', ''))
    return re.sub(r'\[\d+\]$', '', name)


def is_flop(cell):
    return cell.startswith(('SDF', 'DFF'))


def is_output(cell, pin):
    return pin in ('Y', 'QN', 'Q', 'L', 'H', 'GCLK')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('a0')
    parser.add_argument('a1')
    parser.add_argument('--limit', type=int, default=30)
    args = parser.parse_args()
    a0 = read_netlist(args.a0)
    a1 = read_netlist(args.a1)

    # SPARES USED
    used = {}
    spares = 0
    for name, (cell, pins) in a1.items():
        match = SPARE.match(name)
        if not match or match.group(2) == 'tie':
            continue
        spares += 1
        if name not in a0:
            fail(f'{name} is in A1 but not in A0')
        if a0[name][0] != cell:
            fail(f'{name} is {a0[name][0]} in A0 and {cell} in A1')
        tie = f'spare_{match.group(1)}_tie_low'

        def in_use(netlist_pins):
            for pin, net in netlist_pins.items():
                if pin in SCAN_PINS or (match.group(2) == 'flop' and pin == 'QN'):
                    continue
                if is_output(cell, pin) and net:
                    return True
                if not is_output(cell, pin) and net != tie:
                    return True
            return False

        if in_use(a0[name][1]):
            fail(f'{name} is already connected in A0')
        if in_use(pins):
            used[name] = (cell, match.group(2), pins)
    if spares == 0:
        fail(f'no spare cells in {args.a1}')

    # DRIVERS AND LOADS
    drivers = {}
    loads = {}
    for name, (cell, pins) in a1.items():
        for pin, net in pins.items():
            if not net or pin in SCAN_PINS:
                continue
            if is_output(cell, pin):
                drivers[net] = name
            else:
                loads.setdefault(net, []).append(name)

    def source_register(name, depth=0):
        cell = a1[name][0]
        if is_flop(cell):
            return register_name(name)
        if depth < 32 and re.match(r'(BUF|HB)', cell):
            driver = drivers.get(a1[name][1].get('A', ''))
            if driver:
                return source_register(driver, depth + 1)
        return None

    # CHANGES
    # Used spares that share a net they drive form one piece of logic.
    group = {name: name for name in used}

    def root(name):
        while group[name] != name:
            group[name] = group[group[name]]
            name = group[name]
        return name

    for name, (cell, role, pins) in used.items():
        for pin, net in pins.items():
            if not net or pin in SCAN_PINS or not is_output(cell, pin):
                continue
            for load in loads.get(net, []):
                if load in used:
                    group[root(load)] = root(name)

    members = {}
    for name in used:
        members.setdefault(root(name), []).append(name)

    counts = {change: {'gates': [], 'flops': []} for change in CHANGE_REGISTERS}
    for piece in members.values():
        registers = set()
        for name in piece:
            cell, role, pins = used[name]
            for pin, net in pins.items():
                if not net or pin in SCAN_PINS or net.endswith('_tie_low'):
                    continue
                neighbours = loads.get(net, []) + ([drivers[net]] if net in drivers else [])
                for other in neighbours:
                    if other in used or other == name:
                        continue
                    register = source_register(other) if not is_flop(a1[other][0]) else register_name(other)
                    if register:
                        registers.add(register)
        changes = [change for change, names in CHANGE_REGISTERS.items() if registers & set(names)]
        if len(changes) != 1:
            fail(f'spares {sorted(piece)} touch registers {sorted(registers)}, which name {len(changes)} changes')
        for name in piece:
            kind = 'flops' if used[name][1] == 'flop' else 'gates'
            counts[changes[0]][kind].append(name)

    # REPORT
    print(f'{"change":10} {"gates":>5} {"flops":>5}  spares')
    failed = []
    for change, kinds in counts.items():
        gates = len(kinds['gates'])
        print(f'{change:10} {gates:5} {len(kinds["flops"]):5}  {" ".join(sorted(kinds["gates"] + kinds["flops"]))}')
        if gates == 0:
            failed.append(f'{change} uses no spare gate')
        elif gates > args.limit:
            failed.append(f'{change} uses {gates} spare gates, more than {args.limit}')
    if failed:
        fail('; '.join(failed))
    print(f'PASS each change uses at most {args.limit} spare gates')


main()
