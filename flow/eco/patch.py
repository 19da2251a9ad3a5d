#!/usr/bin/env python3
"""Functional ECO patch from two gate-level netlists.

We simulate the routed base netlist and the netlist synthesized from the
patched RTL on the same random register states, port values and SRAM read
data, and compare every endpoint (flop data pins, clock-gate enables, macro
inputs and output ports). Where they differ, the base is rectified at the
smallest point we can find: first by moving all loads of one base net to a
net of the new netlist, then by moving the loads of a base net that lead
only to endpoints still wrong, and last by driving the endpoint itself from
the new netlist. The new nets are copied from the new netlist with their
fan-in cones, down to nets that the base already has with the same function.
Base cells left without loads are removed. New registers are copied as well.

The result is a JSON edit list for the layout stage and a text report.
"""

import argparse
import collections
import fnmatch
import gzip
import json
import random
import re
import sys

WIDTH = 8192
MASK = (1 << WIDTH) - 1

# Liberty functions

def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        with opener(path, 'rt') as handle:
            text = handle.read()
        for match in re.finditer(r'\n\s*cell\s*\(\s*"?([\w]+)"?\s*\)\s*\{', text):
            name = match.group(1)
            start = match.end()
            depth = 1
            index = start
            while depth:
                next_open = text.find('{', index)
                next_close = text.find('}', index)
                if next_open != -1 and next_open < next_close:
                    depth += 1
                    index = next_open + 1
                else:
                    depth -= 1
                    index = next_close + 1
            body = text[start:index]
            pins = {}
            for pin in re.finditer(r'\n\s*pin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
                chunk = body[pin.end():pin.end() + 4000]
                direction = re.search(r'direction\s*:\s*"?(\w+)"?', chunk)
                function = re.search(r'function\s*:\s*"([^"]*)"', chunk.split('timing')[0])
                pins[pin.group(1)] = (direction.group(1) if direction else 'input',
                                      function.group(1) if function else None)
            sequential = bool(re.search(r'\n\s*(ff|latch)\s*\(', body))
            clock_gate = 'clock_gating_integrated_cell' in body
            next_state = re.search(r'next_state\s*:\s*"([^"]*)"', body)
            cells[name] = {'pins': pins, 'sequential': sequential, 'clock_gate': clock_gate,
                           'next_state': next_state.group(1) if next_state else None}
    return cells


def compile_function(expression):
    text = expression.replace('!', ' ~').replace('*', ' & ').replace('+', ' | ').replace('^', ' ^ ').strip()
    text = re.sub(r'\b1\b', 'MASK', text)
    text = re.sub(r'\b0\b', '0', text)
    names = sorted(set(re.findall(r'[A-Za-z_]\w*', text)) - {'MASK'})
    code = compile(text, expression, 'eval')
    return names, code

# Netlists

def split_nets(value):
    value = value.strip()
    if value.startswith('{'):
        return [part.strip() for part in value[1:-1].split(',')]
    return [value]


def clean(name):
    name = name.strip()
    if name.startswith('\\'):
        name = name[1:]
    return name.strip()


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r'//.*', '', text)
    header_end = text.index(');') + 2
    body = text[header_end:]
    ports = {}
    for match in re.finditer(r'^\s*(input|output)\s*(\[(\d+):(\d+)\])?\s*([\w\\\[\]\.$]+)\s*;', body, re.M):
        direction, _, high, low, name = match.groups()
        name = clean(name)
        if high is None:
            ports[name] = direction
        else:
            for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                ports[f'{name}[{bit}]'] = direction
    instances = {}
    pattern = re.compile(r'^\s*([A-Za-z_]\w*)\s+(\\\S+|[\w\[\]\.$]+)\s*\((.*?)\);', re.S | re.M)
    for match in pattern.finditer(body):
        cell, name, connections = match.group(1), clean(match.group(2)), match.group(3)
        if cell in ('input', 'output', 'wire', 'assign', 'module', 'endmodule'):
            continue
        pins = {}
        for pin in re.finditer(r'\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,\s*\.|$)', connections, re.S):
            pins[pin.group(1)] = [clean(net) for net in split_nets(pin.group(2))]
        instances[name] = (cell, pins)
    aliases = {}
    for match in re.finditer(r'^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;', body, re.M):
        aliases[clean(match.group(1))] = clean(match.group(2))
    return ports, instances, aliases


def register_key(name):
    return name.split('$')[0]


class Design:
    """A netlist with its drivers, loads and simulated values."""

    def __init__(self, path, library):
        self.ports, self.instances, self.aliases = read_netlist(path)
        self.library = library
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.registers = {}
        self.macro_outputs = {}
        for name, (cell, pins) in self.instances.items():
            info = library.get(cell)
            for pin, nets in pins.items():
                direction = self.pin_direction(cell, pin)
                for bit, net in enumerate(reversed(nets)):
                    if direction == 'output':
                        self.driver[net] = (name, pin, bit)
                    else:
                        self.loads[net].append((name, pin, bit))
            if info and info['sequential'] and not info['clock_gate']:
                self.registers[register_key(name)] = name
        for net, source in self.aliases.items():
            self.loads[source].append(('=alias', net, 0))

    def pin_direction(self, cell, pin):
        info = self.library.get(cell)
        if info and pin in info['pins']:
            return info['pins'][pin][0]
        if cell.startswith('fakeram'):
            return 'output' if pin.endswith('_out') else 'input'
        return 'input'

    def endpoints(self):
        """Endpoint key -> (instance, pin, bit) or ('=port', name)."""
        result = {}
        for name, (cell, pins) in self.instances.items():
            info = self.library.get(cell)
            if info is None:
                if cell.startswith('fakeram'):
                    for pin, nets in pins.items():
                        if pin.endswith('_in') and pin != 'clk':
                            for bit, net in enumerate(reversed(nets)):
                                result[('macro', name, pin, bit)] = (name, pin, bit)
                continue
            if info['clock_gate']:
                result[('gate', name, 'ENA', 0)] = (name, 'ENA', 0)
            elif info['sequential']:
                result[('register', register_key(name), 'D', 0)] = (name, 'D', 0)
        for port, direction in self.ports.items():
            if direction == 'output':
                result[('port', port)] = ('=port', port, 0)
        return result

    def endpoint_net(self, endpoint):
        name, pin, bit = endpoint
        if name == '=port':
            return pin
        nets = self.instances[name][1][pin]
        return list(reversed(nets))[bit]


class Simulator:
    """Bit-parallel values of every net, with overrides for trial edits."""

    def __init__(self, design, leaves):
        self.design = design
        self.leaves = leaves
        self.values = {}
        self.functions = {}

    def leaf_value(self, net):
        design = self.design
        if net in ("1'b0", "1'h0"):
            return 0
        if net in ("1'b1", "1'h1"):
            return MASK
        if net in design.ports and design.ports[net] == 'input':
            return self.leaves.value(('port', net))
        return None

    def cell_function(self, cell, pin):
        key = (cell, pin)
        if key not in self.functions:
            expression = self.design.library[cell]['pins'][pin][1]
            self.functions[key] = compile_function(expression) if expression else None
        return self.functions[key]

    def value(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            leaf = self.leaf_value(current)
            if leaf is not None:
                self.values[current] = leaf
                stack.pop()
                continue
            source = self.design.driver.get(current)
            if source is None:
                alias = self.design.aliases.get(current)
                if alias is not None:
                    if alias in self.values:
                        self.values[current] = self.values[alias]
                        stack.pop()
                    else:
                        stack.append(alias)
                    continue
                self.values[current] = self.leaves.value(('undriven', current))
                stack.pop()
                continue
            name, pin, bit = source
            cell, pins = self.design.instances[name]
            info = self.design.library.get(cell)
            if info is None:
                self.values[current] = self.leaves.value(('macro', name, pin, bit))
                stack.pop()
                continue
            if info['clock_gate']:
                self.values[current] = self.leaves.value(('clock', name))
                stack.pop()
                continue
            if info['sequential']:
                state = self.leaves.value(('register', register_key(name)))
                expression = info['pins'][pin][1] or pin
                self.values[current] = (MASK ^ state) if ('N' in pin or expression.startswith('!')) else state
                stack.pop()
                continue
            compiled = self.cell_function(cell, pin)
            if compiled is None:
                self.values[current] = self.leaves.value(('undriven', current))
                stack.pop()
                continue
            names, code = compiled
            inputs = {}
            missing = False
            for input_pin in names:
                input_net = pins[input_pin][0]
                if input_net in self.values:
                    inputs[input_pin] = self.values[input_net]
                else:
                    stack.append(input_net)
                    missing = True
            if missing:
                if len(stack) > len(self.design.driver) + 10:
                    raise RecursionError(f'combinational loop through {current}')
                continue
            inputs['MASK'] = MASK
            self.values[current] = eval(code, {}, inputs) & MASK
            stack.pop()
        return self.values[net]


class Leaves:
    """Random values of registers, ports and SRAM outputs.

    A quarter of the vectors are dense (nearly all ones) and a quarter sparse,
    the same vectors for every leaf, so that long carry chains and wide
    decodes, which need many equal bits at once, are exercised too.
    """

    def __init__(self, seed):
        self.seed = seed
        self.cache = {}
        generator = random.Random(f'{seed}:modes')
        first = generator.getrandbits(WIDTH)
        second = generator.getrandbits(WIDTH)
        self.dense = first & second
        self.sparse = first & (MASK ^ second)
        self.uniform = MASK ^ first

    def value(self, key):
        if key not in self.cache:
            generator = random.Random(f'{self.seed}:{key}')
            uniform = generator.getrandbits(WIDTH)
            dense = 0
            sparse = MASK
            for _ in range(5):
                dense |= generator.getrandbits(WIDTH)
                sparse &= generator.getrandbits(WIDTH)
            self.cache[key] = (uniform & self.uniform) | (dense & self.dense) | (sparse & self.sparse)
        return self.cache[key]


def tcl_word(value):
    if isinstance(value, dict):
        return '{' + ' '.join(tcl_word(str(k)) + ' ' + tcl_word(v) for k, v in value.items()) + '}'
    if isinstance(value, (list, tuple)):
        return '{' + ' '.join(tcl_word(v) for v in value) + '}'
    if value is None:
        return '{}'
    text = str(value)
    if any(c in text for c in '{}\\ \n"'):
        raise SystemExit(f'cannot quote {text!r}')
    return '{' + text + '}'


def popcount(value):
    return bin(value).count('1')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--base', required=True, help='routed base netlist')
    parser.add_argument('--new', required=True, help='netlist synthesized from the patched RTL')
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--json', required=True)
    parser.add_argument('--tcl', required=True, help='the edit list as a Tcl dictionary')
    parser.add_argument('--report', required=True)
    parser.add_argument('--prefix', default='eco_')
    parser.add_argument('--seed', default='1')
    parser.add_argument('--anchor', required=True,
                        help='base register whose clock leaf and scan chain the new registers join')
    parser.add_argument('--inserted', nargs='*', default=[],
                        help='output ports that the layout adds or rewires, such as scan outputs')
    arguments = parser.parse_args()

    library = read_liberty(arguments.liberty)
    base = Design(arguments.base, library)
    new = Design(arguments.new, library)
    leaves = Leaves(arguments.seed)
    base_sim = Simulator(base, leaves)
    new_sim = Simulator(new, leaves)

    base_endpoints = base.endpoints()
    new_endpoints = new.endpoints()
    common = [key for key in new_endpoints if key in base_endpoints
              and not (key[0] == 'port' and any(fnmatch.fnmatch(key[1], p) for p in arguments.inserted))]
    added_registers = [key for key in new_endpoints if key not in base_endpoints and key[0] == 'register']
    missing = [key for key in base_endpoints if key not in new_endpoints]
    lines = []
    lines.append(f'base: {arguments.base}, {len(base.instances)} instances')
    lines.append(f'new: {arguments.new}, {len(new.instances)} instances')
    lines.append(f'endpoints: {len(common)} in both, {len(added_registers)} new registers, '
                 f'{len(missing)} only in the base')
    if missing:
        for key in missing[:20]:
            lines.append(f'  only in base: {key}')

    target = {key: new_sim.value(new.endpoint_net(new_endpoints[key])) for key in common}

    # Values of the new netlist's nets, for matching against the base
    new_by_value = {}
    for net in new.driver:
        new_by_value.setdefault(new_sim.value(net), net)
    for port, direction in new.ports.items():
        if direction == 'input':
            new_by_value.setdefault(new_sim.value(port), port)

    base_value_index = {}

    def index_base():
        base_value_index.clear()
        for net in list(base.driver) + [p for p, d in base.ports.items() if d == 'input']:
            value = base_sim.value(net)
            name = base.driver.get(net)
            # Prefer the first driver in a buffer chain: a net driven by a
            # register or logic cell rather than by an added buffer
            if value not in base_value_index:
                base_value_index[value] = net

    index_base()
    new_nets = [net for net, value in ((n, new_sim.value(n)) for n in new.driver)
                if value not in base_value_index and (MASK ^ value) not in base_value_index]
    lines.append(f'new nets without a base equivalent: {len(new_nets)}')

    # Endpoint bookkeeping on the base, with overrides
    override = {}   # base load (instance, pin, bit) -> new net

    def base_endpoint_value(key):
        endpoint = base_endpoints[key]
        return sim_with_overrides.value(base.endpoint_net(endpoint), endpoint)

    class OverrideSim:
        """Base values with some loads fed from new nets."""

        def __init__(self):
            self.cache = {}

        def reset(self):
            self.cache = {}

        def net_value(self, net, edits):
            if net in self.cache:
                return self.cache[net]
            stack = [net]
            while stack:
                current = stack[-1]
                if current in self.cache:
                    stack.pop()
                    continue
                source = base.driver.get(current)
                if source is None or current in base.ports:
                    self.cache[current] = base_sim.value(current)
                    stack.pop()
                    continue
                name, pin, bit = source
                cell, pins = base.instances[name]
                info = library.get(cell)
                if info is None or info['sequential'] or info['clock_gate']:
                    self.cache[current] = base_sim.value(current)
                    stack.pop()
                    continue
                compiled = base_sim.cell_function(cell, pin)
                if compiled is None:
                    self.cache[current] = base_sim.value(current)
                    stack.pop()
                    continue
                names, code = compiled
                inputs = {}
                pending = False
                for input_pin in names:
                    load = (name, input_pin, 0)
                    if load in edits:
                        inputs[input_pin] = edits[load]
                        continue
                    input_net = pins[input_pin][0]
                    if input_net in self.cache:
                        inputs[input_pin] = self.cache[input_net]
                    elif not touched.get(input_net, False):
                        inputs[input_pin] = base_sim.value(input_net)
                    else:
                        stack.append(input_net)
                        pending = True
                if pending:
                    continue
                inputs['MASK'] = MASK
                self.cache[current] = eval(code, {}, inputs) & MASK
                stack.pop()
            return self.cache[net]

    touched = {}

    def fanout_nets(loads):
        """Nets whose value can change when these loads change."""
        seen = set()
        work = list(loads)
        endpoints_hit = set()
        while work:
            name, pin, bit = work.pop()
            if name == '=alias':
                continue
            cell, pins = base.instances[name]
            info = library.get(cell)
            if info is None:
                endpoints_hit.add(('macro', name, pin, bit))
                continue
            if info['clock_gate']:
                if pin == 'ENA':
                    endpoints_hit.add(('gate', name, 'ENA', 0))
                continue
            if info['sequential']:
                if pin == 'D':
                    endpoints_hit.add(('register', register_key(name), 'D', 0))
                continue
            for output_pin, (direction, _) in info['pins'].items():
                if direction != 'output':
                    continue
                for net in pins.get(output_pin, []):
                    if net in seen:
                        continue
                    seen.add(net)
                    if net in base.ports and base.ports[net] == 'output':
                        endpoints_hit.add(('port', net))
                    work.extend(base.loads.get(net, []))
        return seen, endpoints_hit

    reach_cache = {}

    def reach(load):
        if load not in reach_cache:
            reach_cache[load] = fanout_nets([load])[1]
        return reach_cache[load]

    committed = {}   # load -> (new net, inverted)

    def evaluate(edits, endpoints_hit, nets):
        simulator = OverrideSim()
        touched.clear()
        for net in nets:
            touched[net] = True
        values = {}
        for key in endpoints_hit:
            if key[0] == 'port':
                net = key[1]
                values[key] = simulator.net_value(net, edits) if base.driver.get(net) else base_sim.value(net)
                continue
            endpoint = base_endpoints.get(key)
            if endpoint is None:
                continue
            name, pin, bit = endpoint
            load = (name, pin, bit)
            if load in edits:
                values[key] = edits[load]
            else:
                values[key] = simulator.net_value(base.endpoint_net(endpoint), edits)
        return values

    def all_edits():
        return {load: (MASK ^ new_sim.value(net)) if inverted else new_sim.value(net)
                for load, (net, inverted) in committed.items()}

    def current_wrong():
        edits = all_edits()
        loads = list(edits)
        nets, hit = fanout_nets(loads)
        changed_values = evaluate(edits, hit, nets) if loads else {}
        wrong = set()
        for key in common:
            value = changed_values.get(key)
            if value is None:
                endpoint = base_endpoints[key]
                value = base_sim.value(base.endpoint_net(endpoint)) if endpoint[0] != '=port' else base_sim.value(key[1])
            if value != target[key]:
                wrong.add(key)
        return wrong

    wrong = current_wrong()
    lines.append(f'endpoints that differ before the patch: {len(wrong)}')
    for key in sorted(wrong, key=str)[:40]:
        lines.append(f'  {key}')

    def cone_nets(keys):
        """Base nets in the fan-in of the given endpoints, through logic only."""
        nets = set()
        work = []
        for key in keys:
            endpoint = base_endpoints[key]
            work.append(base.endpoint_net(endpoint))
        while work:
            net = work.pop()
            if net in nets:
                continue
            nets.add(net)
            source = base.driver.get(net)
            if source is None:
                continue
            name, pin, bit = source
            cell, pins = base.instances[name]
            info = library.get(cell)
            if info is None or info['sequential'] or info['clock_gate']:
                continue
            for input_pin, (direction, _) in info['pins'].items():
                if direction == 'input' and input_pin in pins:
                    work.extend(pins[input_pin])
        return nets

    candidate_cache = {}

    def candidates(value, limit=3):
        if value in candidate_cache:
            return candidate_cache[value]
        candidate_cache[value] = find_candidates(value, limit)
        return candidate_cache[value]

    def find_candidates(value, limit):
        scored = []
        for net in new_nets:
            other = new_sim.value(net)
            scored.append((popcount(other ^ value), net, False))
            scored.append((popcount((MASK ^ other) ^ value), net, True))
        scored.sort()
        return [entry for entry in scored[:limit] if entry[0] < WIDTH // 8]

    new_reach_cache = {}

    def new_reach(net):
        """Endpoints in the fan-out of a net of the new netlist."""
        if net in new_reach_cache:
            return new_reach_cache[net]
        seen = set()
        hit = set()
        work = [net]
        while work:
            current = work.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in new.ports and new.ports[current] == 'output':
                hit.add(('port', current))
            for name, pin, bit in new.loads.get(current, []):
                if name == '=alias':
                    work.append(pin)
                    continue
                cell, pins = new.instances[name]
                info = library.get(cell)
                if info is None:
                    hit.add(('macro', name, pin, bit))
                elif info['clock_gate']:
                    if pin == 'ENA':
                        hit.add(('gate', name, 'ENA', 0))
                elif info['sequential']:
                    if pin == 'D':
                        hit.add(('register', register_key(name), 'D', 0))
                else:
                    for output_pin, (direction, _) in info['pins'].items():
                        if direction == 'output':
                            work.extend(pins.get(output_pin, []))
        new_reach_cache[net] = hit
        return hit

    def try_move(loads, new_net, inverted, wrong_now):
        trial = dict(committed)
        for load in loads:
            trial[load] = (new_net, inverted)
        saved = dict(committed)
        committed.clear()
        committed.update(trial)
        wrong_after = current_wrong()
        committed.clear()
        committed.update(saved)
        fixed = wrong_now - wrong_after
        broken = wrong_after - wrong_now
        return fixed, broken, trial

    # Phase 1 and 2: moves of all loads of a net, then of its loads that lead
    # only to endpoints that are still wrong
    for phase in ('net', 'loads'):
        improved = True
        while improved and wrong:
            improved = False
            region = cone_nets(wrong)
            best = None
            for net in sorted(region):
                if net in base.ports:
                    continue
                loads = [load for load in base.loads.get(net, []) if load[0] != '=alias' and load not in committed]
                if not loads:
                    continue
                if phase == 'loads':
                    loads = [load for load in loads if reach(load) and reach(load) <= wrong]
                    if not loads or len(loads) == len(base.loads.get(net, [])):
                        continue
                for distance, new_net, inverted in candidates(base_sim.value(net)):
                    if not new_reach(new_net) & wrong:
                        continue
                    fixed, broken, trial = try_move(loads, new_net, inverted, wrong)
                    # The patch follows the new netlist: an endpoint counts as
                    # fixed only where the new net drives it there too, so that
                    # no path gains logic that the new netlist keeps apart.
                    if fixed and not broken and fixed <= new_reach(new_net):
                        score = (len(fixed), -len(loads), -distance)
                        if best is None or score > best[0]:
                            best = (score, trial, net, new_net, inverted, len(loads), fixed)
            if best:
                score, trial, net, new_net, inverted, count, fixed = best
                committed.clear()
                committed.update(trial)
                wrong = wrong - fixed
                lines.append(f'{phase} move: {count} loads of {net} to new net {new_net}'
                             f'{" inverted" if inverted else ""}, {len(fixed)} endpoints fixed, {len(wrong)} left')
                improved = True

    # Phase 3: endpoints driven straight from the new netlist
    for key in sorted(wrong, key=str):
        endpoint = base_endpoints[key]
        new_net = new.endpoint_net(new_endpoints[key])
        if endpoint[0] == '=port':
            lines.append(f'endpoint {key}: output port, driven from new net {new_net}')
            committed[('=port', key[1], 0)] = (new_net, False)
        else:
            committed[endpoint] = (new_net, False)
            lines.append(f'endpoint {key}: driven from new net {new_net}')
    final_wrong = current_wrong() if not any(load[0] == '=port' for load in committed) else set()
    lines.append(f'endpoints that differ after the patch: {len(final_wrong)}')

    # Base nets downstream of a moved load take new values, so they can't
    # stand in for a net of the new netlist
    moved_loads_now = [load for load in committed if load[0] != '=port']
    downstream, _ = fanout_nets(moved_loads_now)
    for value in [v for v, n in base_value_index.items() if n in downstream]:
        del base_value_index[value]
    for net in base.driver:
        if net in downstream:
            continue
        base_value_index.setdefault(base_sim.value(net), net)

    # Copies of the new nets with their cones, down to base equivalents
    created_cells = {}
    created_nets = {}
    inverters = {}

    def base_equivalent(net):
        value = new_sim.value(net)
        if value in base_value_index:
            return base_value_index[value], False
        if (MASK ^ value) in base_value_index:
            return base_value_index[MASK ^ value], True
        return None, False

    def copy_net(net):
        if net in created_nets:
            return created_nets[net]
        equivalent, inverted = base_equivalent(net)
        if equivalent is not None and not inverted:
            created_nets[net] = equivalent
            return equivalent
        source = new.driver.get(net)
        if source is None or (library.get(new.instances[source[0]][0]) or {}).get('sequential') \
                and register_key(source[0]) in base.registers:
            if equivalent is not None:
                key = equivalent
                if key not in inverters:
                    inverter_name = f'{arguments.prefix}inv_{len(inverters)}'
                    output_net = f'{arguments.prefix}net_inv_{len(inverters)}'
                    created_cells[inverter_name] = {'master': 'INVx2_ASAP7_75t_R',
                                                    'pins': {'A': key, 'Y': output_net}}
                    inverters[key] = output_net
                created_nets[net] = inverters[key]
                return inverters[key]
            raise SystemExit(f'no source for new net {net}')
        name, pin, bit = source
        cell, pins = new.instances[name]
        copy_name = f'{arguments.prefix}{len(created_cells)}'
        if (library.get(cell) or {}).get('sequential'):
            copy_name = name
        output_net = f'{arguments.prefix}net_{len(created_nets)}'
        created_nets[net] = output_net
        entry = {'master': cell, 'pins': {}}
        created_cells[copy_name] = entry
        for cell_pin, nets in pins.items():
            direction = new.pin_direction(cell, cell_pin)
            if direction == 'output':
                entry['pins'][cell_pin] = output_net if nets[0] == net else None
            elif (library.get(cell) or {}).get('sequential') and cell_pin not in ('D',):
                entry['pins'][cell_pin] = {'like': cell_pin}
            else:
                entry['pins'][cell_pin] = copy_net(nets[0])
        return output_net

    moves = []
    for load, (net, inverted) in sorted(committed.items(), key=str):
        target_net = copy_net(net)
        if inverted:
            base_like = target_net
            if base_like not in inverters:
                inverter_name = f'{arguments.prefix}inv_{len(inverters)}'
                output_net = f'{arguments.prefix}net_inv_{len(inverters)}'
                created_cells[inverter_name] = {'master': 'INVx2_ASAP7_75t_R',
                                                'pins': {'A': base_like, 'Y': output_net}}
                inverters[base_like] = output_net
            target_net = inverters[base_like]
        name, pin, bit = load
        moves.append({'instance': name, 'pin': pin, 'net': target_net})

    # New registers and their cones
    new_registers = []
    for key in added_registers:
        name = new.registers[key[1]]
        cell, pins = new.instances[name]
        data_net = copy_net(pins['D'][0])
        output_pin = [p for p in pins if new.pin_direction(cell, p) == 'output'][0]
        output_net = created_nets.get(pins[output_pin][0])
        if output_net is None:
            output_net = f'{arguments.prefix}net_{len(created_nets)}'
            created_nets[pins[output_pin][0]] = output_net
        new_registers.append({'name': name, 'master': cell, 'data': data_net,
                              'output_pin': output_pin, 'output': output_net})
        created_cells.pop(name, None)

    # Base cells left without loads
    moved_loads = {(move['instance'], move['pin']) for move in moves}
    removed = []
    lost = collections.Counter()
    remaining = {}
    for net, loads in base.loads.items():
        remaining[net] = len([l for l in loads if (l[0], l[1]) not in moved_loads])
    # The copies read base nets too, which must keep their drivers
    for entry in created_cells.values():
        for pin, net in entry['pins'].items():
            if isinstance(net, str) and new.pin_direction(entry['master'], pin) != 'output':
                remaining[net] = remaining.get(net, 0) + 1
    for register in new_registers:
        remaining[register['data']] = remaining.get(register['data'], 0) + 1
    for move in moves:
        remaining[move['net']] = remaining.get(move['net'], 0) + 1
    work = [net for net in remaining if remaining[net] == 0 and base.loads.get(net)]
    while work:
        net = work.pop()
        source = base.driver.get(net)
        if source is None or net in base.ports:
            continue
        name = source[0]
        cell, pins = base.instances[name]
        info = library.get(cell)
        if info is None or info['sequential'] or info['clock_gate'] or name in removed:
            continue
        outputs = [n for p, nets in pins.items() if base.pin_direction(cell, p) == 'output' for n in nets]
        if any(remaining.get(n, 0) for n in outputs):
            continue
        removed.append(name)
        for input_pin, nets in pins.items():
            if base.pin_direction(cell, input_pin) != 'output':
                for input_net in nets:
                    remaining[input_net] = remaining.get(input_net, 0) - 1
                    if remaining[input_net] == 0:
                        work.append(input_net)

    # A moved load on a cell that went with the sweep moves nowhere
    moves = [move for move in moves if move['instance'] not in removed]

    cells = [{'name': name, 'master': entry['master'], 'pins': entry['pins']}
             for name, entry in created_cells.items()]

    # The patched base, built cell by cell and simulated from scratch, must
    # give the new netlist's value at every endpoint
    patched = Design.__new__(Design)
    patched.ports = base.ports
    patched.library = library
    patched.aliases = base.aliases
    patched.instances = {name: (cell, {pin: list(nets) for pin, nets in pins.items()})
                         for name, (cell, pins) in base.instances.items() if name not in removed}
    for cell in cells:
        patched.instances[cell['name']] = (cell['master'], {pin: [net] for pin, net in cell['pins'].items()
                                                            if isinstance(net, str)})
    for register in new_registers:
        patched.instances[register['name']] = (register['master'], {'D': [register['data']],
                                                                    register['output_pin']: [register['output']]})
    for move in moves:
        if move['instance'] == '=port':
            continue
        cell, pins = patched.instances[move['instance']]
        nets = list(reversed(pins[move['pin']]))
        nets[[load for load in committed if load[0] == move['instance'] and load[1] == move['pin']][0][2]] = move['net']
        pins[move['pin']] = list(reversed(nets))
    patched.driver = {}
    patched.loads = collections.defaultdict(list)
    for name, (cell, pins) in patched.instances.items():
        for pin, nets in pins.items():
            for bit, net in enumerate(reversed(nets)):
                if patched.pin_direction(cell, pin) == 'output':
                    if net in patched.driver:
                        raise SystemExit(f'net {net} has two drivers')
                    patched.driver[net] = (name, pin, bit)
    patched_sim = Simulator(patched, leaves)
    patched_endpoints = patched.endpoints()
    mismatched = []
    for key, endpoint in new_endpoints.items():
        if key not in patched_endpoints or key not in common and key not in added_registers:
            continue
        expected = new_sim.value(new.endpoint_net(endpoint))
        try:
            value = patched_sim.value(patched.endpoint_net(patched_endpoints[key]))
        except RecursionError:
            value = None
        if value != expected:
            mismatched.append(key)
    lines.append(f'patched base simulated anew: {len(mismatched)} endpoints differ from the new netlist')
    for key in mismatched[:20]:
        lines.append(f'  differs: {key}')
    final_wrong = set(mismatched)
    if arguments.anchor not in base.registers:
        raise SystemExit(f'no base register {arguments.anchor}')
    result = {'anchor': base.registers[arguments.anchor], 'cells': cells, 'registers': new_registers, 'moves': moves, 'removed': removed,
              'wrong_after': len(final_wrong)}
    with open(arguments.json, 'w') as handle:
        json.dump(result, handle, indent=1)
    with open(arguments.tcl, 'w') as handle:
        handle.write('# generated by flow/eco/patch.py\n')
        handle.write('set patch ' + tcl_word(result) + '\n')
    lines.append(f'cells added: {len(cells)} logic, {len(new_registers)} registers; '
                 f'loads moved: {len(moves)}; cells removed: {len(removed)}')
    for cell in cells:
        lines.append(f'  add {cell["name"]} {cell["master"]}')
    for register in new_registers:
        lines.append(f'  add register {register["name"]} {register["master"]}')
    for name in removed:
        lines.append(f'  remove {name} {base.instances[name][0]}')
    with open(arguments.report, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')
    print('\n'.join(lines[:60]))
    if final_wrong:
        sys.exit(1)


if __name__ == '__main__':
    main()
