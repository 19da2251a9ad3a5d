#!/usr/bin/env python3
"""Shows that a level's scan inputs reach only scan flops' SI pins whose SE
follows scan_en, so that holding scan_en low leaves them unread."""
import re
import sys
from collections import defaultdict

INSTANCE = re.compile(r'^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);', re.S | re.M)
PIN = re.compile(r'\.([A-Za-z0-9_]+)\s*\(\s*([^()]*?)\s*\)')
OUTPUTS = {'Y', 'QN', 'Q', 'CON', 'SN', 'GCLK'}


def fail(message):
    print(f"scan inputs: FAIL {message}")
    sys.exit(1)


def main():
    if len(sys.argv) != 2:
        fail("usage: scan_in_loads.py NETLIST")
    try:
        text = open(sys.argv[1]).read()
    except OSError as error:
        fail(str(error))
    body = text[text.find(');', text.find('module')) + 2:]
    loads = defaultdict(list)
    driver = {}
    for cell, name, pins in INSTANCE.findall(body):
        if cell in ('module', 'input', 'output', 'wire', 'assign'):
            continue
        for pin, net in PIN.findall(pins):
            net = net.strip()
            if not net:
                continue
            if pin in OUTPUTS:
                driver[net] = (cell, name, pins)
            else:
                loads[net].append((cell, name, pin, pins))
    if not loads:
        fail("no instance read")

    def pin_net(pins, wanted):
        for pin, net in PIN.findall(pins):
            if pin == wanted:
                return net.strip()
        return None

    def follows_scan_en(net):
        inverted = 0
        for _ in range(64):
            if net == 'scan_en':
                return inverted % 2 == 0
            if net not in driver:
                return False
            cell, _, pins = driver[net]
            if cell.startswith(('BUF', 'HB')):
                pass
            elif cell.startswith('INV'):
                inverted += 1
            else:
                return False
            net = pin_net(pins, 'A')
        return False

    ports = sorted(set(re.findall(r'\b(scan_in\[\d+\])', text)), key=lambda p: int(p[8:-1]))
    if not ports:
        fail("no scan_in port")
    sinks = 0
    for port in ports:
        frontier = [port]
        seen = set()
        while frontier:
            net = frontier.pop()
            if net in seen:
                continue
            seen.add(net)
            for cell, name, pin, pins in loads.get(net, []):
                if cell.startswith(('BUF', 'HB', 'INV')) and pin == 'A':
                    frontier.append(pin_net(pins, 'Y'))
                elif cell.startswith('SDF') and pin == 'SI':
                    if not follows_scan_en(pin_net(pins, 'SE')):
                        fail(f"{port} reaches {name.strip()} whose SE does not follow scan_en")
                    sinks += 1
                else:
                    fail(f"{port} reaches {cell} {name.strip()} pin {pin}")
    print(f"scan inputs: PASS, {len(ports)} ports reach {sinks} SI pins, each deselected while scan_en is low")


if __name__ == '__main__':
    main()
