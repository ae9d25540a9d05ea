"""Endpoints whose logic differs between two synthesized netlists.

Both netlists are simulated on the same random values at their leaves
(input ports, register states, macro outputs), and every endpoint (register
input, macro input, output port) is compared.  Registers and macros match
by instance name, so the comparison holds across renamed gates and nets.
"""
import gzip
import random
import re
import sys

WIDTH = 1 << 16
spare_prefix = 'spare_'


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        with opener(path, 'rt') as handle:
            text = handle.read()
        for match in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)', text):
            name = match.group(1)
            start = match.end()
            end = text.find('\n  cell (', start)
            body = text[start:end if end > 0 else len(text)]
            pins = {}
            for pin in re.finditer(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
                chunk = body[pin.end():pin.end() + 4000]
                direction = re.search(r'direction\s*:\s*"?(\w+)', chunk)
                function = re.search(r'function\s*:\s*"([^"]*)"', chunk.split('pin (')[0])
                pins[pin.group(1)] = (direction.group(1) if direction else None,
                                      function.group(1) if function else None)
            cells[name] = {'pins': pins, 'sequential': re.search(r'\bff\s*\(', body) is not None}
    return cells


def python_expression(function):
    expression = function.replace('!', ' ~ ').replace('*', ' & ').replace('+', ' | ')
    return re.sub(r'\b([A-Za-z_]\w*)\b', r'v["\1"]', expression)


def net_key(text):
    text = text.strip()
    if text.startswith('\\'):
        text = text[1:]
    return text.replace(' ', '')


def split_connection(text):
    text = text.strip()
    if text.startswith('{'):
        parts = re.findall(r"\\\S+\s|[^,{}\s]+", text[1:-1])
    else:
        parts = [text]
    nets = []
    for part in parts:
        select = re.fullmatch(r'(\w+)\[(\d+):(\d+)\]', part.strip())
        if select:
            name, high, low = select.group(1), int(select.group(2)), int(select.group(3))
            step = -1 if high >= low else 1
            nets.extend(f'{name}[{bit}]' for bit in range(high, low + step, step))
        else:
            nets.append(net_key(part))
    return nets


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    body = text[text.index(');', text.index('module ')) + 2:]
    instances = []
    for match in re.finditer(r'\n\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', body, re.S):
        cell, name, ports = match.group(1), net_key(match.group(2)), match.group(3)
        if cell in ('input', 'output', 'wire', 'inout', 'assign'):
            continue
        pins = {}
        for pin in re.finditer(r'\.(\w+)\(\s*(\{[^}]*\}|[^()]*?)\s*\)', ports, re.S):
            if pin.group(2).strip():
                pins[pin.group(1)] = split_connection(pin.group(2))
        instances.append((cell, name, pins))
    inputs, outputs = [], []
    for kind, width, names in re.findall(r'\n\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);', text):
        for name in names.split(','):
            name = net_key(name)
            bits = [name] if not width else [f'{name}[{i}]' for i in range(*_range(width))]
            (inputs if kind == 'input' else outputs).extend(bits)
    return instances, inputs, outputs


def _range(width):
    high, low = map(int, width[1:-1].split(':'))
    return (low, high + 1) if high >= low else (high, low + 1)


def register_key(name):
    return name.split('$')[0]


def read_change(path):
    edits = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split('#')[0].split()
            if fields and fields[0] == 'connect':
                if len(fields) < 5:
                    raise SystemExit(f'{path}:{number}: connect needs instance, pin, old and new net')
                edits.append(fields[1:5])
    return edits


def apply_change(instances, edits):
    by_name = {name: pins for cell, name, pins in instances}
    for instance, pin, old, new in edits:
        if instance not in by_name:
            raise SystemExit(f'change: no instance {instance}')
        pins = by_name[instance]
        current = pins.get(pin, ['-'])[0] if pins.get(pin) else '-'
        if current != net_key(old):
            raise SystemExit(f'change: {instance}/{pin} is on {current}, not {old}')
        pins[pin] = [net_key(new)]


def evaluate(path, cells, leaf_value, held, edits=()):
    instances, inputs, outputs = read_netlist(path)
    apply_change(instances, edits)
    driver = {}
    endpoints = {}
    macro_pins = []
    values = {'1\'h0': 0, '1\'h1': (1 << WIDTH) - 1, "1'b0": 0, "1'b1": (1 << WIDTH) - 1}
    for name in inputs:
        values[name] = held.get(name, leaf_value('port:' + name))
    readers = {}
    for cell, name, pins in instances:
        for pin, nets in pins.items():
            for net in nets:
                readers.setdefault(net, []).append((cell, pin, pins))

    # an unnamed register takes the name of the first named net that it
    # drives through buffers and inverters
    def register_name(name, pins):
        if not name.startswith('_'):
            return register_key(name)
        frontier = [nets[0] for pin, nets in pins.items() if pin.startswith('Q')]
        for depth in range(4):
            named = sorted(net for net in frontier if not net.startswith('_'))
            if named:
                return 'drives:' + named[0]
            frontier = [other[0] for net in frontier for cell, pin, other_pins in readers.get(net, [])
                        if cell in cells and len(other_pins) == 2
                        for other in [other_pins[p] for p in other_pins if p != pin]]
        return name

    for cell, name, pins in instances:
        library = cells.get(cell)
        if library and not library['sequential']:
            for pin, nets in pins.items():
                direction, function = library['pins'].get(pin, (None, None))
                if direction == 'output':
                    driver[nets[0]] = (cell, name, pins, function)
            continue
        if name.startswith(spare_prefix):
            continue
        key = register_name(name, pins) if library else register_key(name)
        for pin, nets in pins.items():
            direction = library['pins'].get(pin, (None, None))[0] if library else None
            if library:
                if direction == 'output':
                    state = leaf_value('state:' + key)
                    values[nets[0]] = (~state & ((1 << WIDTH) - 1)) if pin.startswith('QN') else state
                elif pin in ('D', 'ENA'):
                    endpoints[f'{key}/{pin}'] = nets
            else:
                macro_pins.append((key, pin, nets))
    for key, pin, nets in macro_pins:
        if any(net in driver or net in values for net in nets):
            endpoints[f'{key}/{pin}'] = nets
        else:
            for bit, net in enumerate(reversed(nets)):
                values[net] = leaf_value(f'macro:{key}/{pin}[{bit}]')
    sys.setrecursionlimit(100000)
    mask = (1 << WIDTH) - 1

    def value(net):
        if net in values:
            return values[net]
        if net not in driver:
            values[net] = leaf_value('open:' + net)
            return values[net]
        cell, name, pins, function = driver[net]
        v = {pin: value(nets[0]) for pin, nets in pins.items()
             if cells[cell]['pins'].get(pin, (None,))[0] == 'input'}
        if function.strip() in ('0', '1'):
            result = mask if function.strip() == '1' else 0
        else:
            result = eval(python_expression(function)) & mask
        values[net] = result
        return result

    results = {}
    for endpoint, nets in endpoints.items():
        results[endpoint] = tuple(value(net) for net in nets)
    for name in outputs:
        results['port:' + name] = (value(name),)
    return results


def main():
    arguments = sys.argv[1:]
    held = {}
    edits = []
    while arguments[0].startswith('--'):
        option = arguments.pop(0)
        if option.startswith('--hold='):
            port, level = option[7:].split('=')
            held[port] = (1 << WIDTH) - 1 if level == '1' else 0
        elif option.startswith('--change='):
            edits = read_change(option[9:])
        else:
            raise SystemExit(f'unknown option {option}')
    base, changed = arguments[0], arguments[1]
    cells = read_liberty(arguments[2:])
    seeds = {}

    def leaf_value(name):
        if name not in seeds:
            seeds[name] = random.Random(name).getrandbits(WIDTH)
        return seeds[name]

    old = evaluate(base, cells, leaf_value, held)
    new = evaluate(changed, cells, leaf_value, held, edits)
    differ = 0
    for endpoint in sorted(set(old) | set(new)):
        if endpoint not in old:
            print(f'added {endpoint}')
            differ += 1
        elif endpoint not in new:
            print(f'removed {endpoint}')
            differ += 1
        elif old[endpoint] != new[endpoint]:
            print(f'changed {endpoint}')
            differ += 1
    print(f'endpoints: {len(old)} base, {len(new)} changed, {differ} differ')


main()
