#!/usr/bin/env python3
"""Scan chains of the slice and the top, traced through their netlists.

usage: scan_chains.py SLICE.v TOP.v REPORT
"""

import re
import sys

GENERATOR = "flow/handoff/scan_chains.py"

# Cells that a chain may pass between flops: buffers, hold buffers, inverters
LINK = re.compile(r"^(BUF|HB|INV)\w*_ASAP7_75t_\w+$")
FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_\w+$")


def name(token):
    token = token.strip()
    return token[1:].strip() if token.startswith("\\") else token


def read_module(path, module):
    """Instances as (cell, {pin: [nets]}), and ports as {name: [bit nets, index 0 first]}."""
    with open(path) as handle:
        text = handle.read()
    start = re.search(rf"^module {module} \(", text, re.M)
    if not start:
        sys.exit(f"scan chains: no module {module} in {path}")
    body = text[start.end():text.index("endmodule", start.end())]
    ports = {}
    instances = {}
    aliases = {}
    for statement in re.split(r";\s*\n", body):
        statement = statement.strip()
        declared = re.match(r"^(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)$", statement)
        if declared:
            _, high, low, port = declared.groups()
            if high is None:
                ports[port] = [port]
            else:
                step = 1 if int(high) >= int(low) else -1
                ports[port] = [f"{port}[{index}]" for index in range(int(low), int(high) + step, step)]
            continue
        assigned = re.match(r"^assign\s+(.+?)\s*=\s*(.+)$", statement, re.S)
        if assigned:
            aliases[name(assigned.group(1))] = name(assigned.group(2))
            continue
        placed = re.match(r"^(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)$", statement, re.S)
        if not placed or placed.group(1) in ("wire", "input", "output"):
            continue
        cell, instance, connections = placed.group(1), name(placed.group(2)), placed.group(3)
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\(((?:[^()]|\([^()]*\))*)\)", connections):
            net = net.strip()
            if net.startswith("{"):
                # A concatenation gives the most significant bit first
                bits = [name(bit) for bit in re.findall(r"\\\S+\s|[^,{}\s]+", net[1:-1])]
                pins[pin] = list(reversed(bits))
            elif net:
                pins[pin] = [name(net)]
        instances[instance] = (cell, pins)
    return ports, instances, aliases


class Module:
    def __init__(self, path, module):
        self.ports, self.instances, aliases = read_module(path, module)
        self.loads = {}
        self.root = {}
        for net, other in aliases.items():
            self.root[net] = self.find(other)
        for instance, (cell, pins) in self.instances.items():
            for pin, nets in pins.items():
                for bit, net in enumerate(nets):
                    self.loads.setdefault(self.find(net), []).append((instance, pin, bit))

    def find(self, net):
        while net in self.root:
            net = self.root[net]
        return net

    def port_bits(self, port):
        return {self.find(net): index for index, net in enumerate(self.ports.get(port, []))}


def next_steps(module, net, chain_ends, blocks):
    """The scan elements that net reaches through buffers and inverters, with the inversions on the way."""
    found = []
    frontier = [(module.find(net), 0, 0)]
    while frontier:
        net, inversions, depth = frontier.pop()
        if net in chain_ends:
            found.append(("end", chain_ends[net], inversions))
        for instance, pin, bit in module.loads.get(net, []):
            cell, pins = module.instances[instance]
            if FLOP.match(cell) and pin == "SI":
                found.append(("flop", instance, inversions))
            elif cell in blocks and pin == "scan_in":
                found.append(("block", (instance, bit), inversions))
            elif LINK.match(cell) and pin == "A" and depth < 16:
                inverted = cell.startswith("INV")
                frontier.append((module.find(pins["Y"][0]), inversions + inverted, depth + 1))
    return found


def trace(module, blocks):
    """Each chain from scan_in[i]: flops, inversions, and where it ends."""
    starts = module.ports["scan_in"]
    chain_ends = module.port_bits("scan_out")
    chains = []
    for index, start in enumerate(starts):
        flops = 0
        inversions = 0
        net = start
        seen = set()
        parts = []
        while True:
            steps = next_steps(module, net, chain_ends, blocks)
            if len(steps) != 1:
                sys.exit(f"scan chains: chain {index} forks or stops after {flops} flops ({len(steps)} ways on)")
            kind, where, inverted = steps[0]
            inversions += inverted
            if kind == "end":
                chains.append({"index": index, "flops": flops, "inversions": inversions, "out": where, "parts": parts})
                break
            if kind == "flop":
                if where in seen:
                    sys.exit(f"scan chains: chain {index} loops at {where}")
                seen.add(where)
                flops += 1
                inversions += 1
                pins = module.instances[where][1]
                net = pins["QN"][0] if "QN" in pins else pins["Q"][0]
                inversions -= 0 if "QN" in pins else 1
            else:
                instance, bit = where
                inner = blocks[module.instances[instance][0]][bit]
                flops += inner["flops"]
                inversions += inner["inversions"]
                parts.append(f"{instance} chain {bit}")
                net = module.instances[instance][1]["scan_out"][bit]
    return chains


def main():
    slice_path, top_path, report_path = sys.argv[1:4]
    slice_module = Module(slice_path, "lrm_slice")
    slice_chains = trace(slice_module, {})
    top_module = Module(top_path, "lrm_top")
    top_chains = trace(top_module, {"lrm_slice": slice_chains})

    lines = [f"# generated by {GENERATOR} from lrm_slice.v and lrm_top.v",
             "scan chains: scan flops from scan_in[i] to scan_out[i], inversions counted from the pin"]
    for level, chains in (("lrm_slice", slice_chains), ("lrm_top", top_chains)):
        lines.append(f"{level}: {len(chains)} chains, {sum(chain['flops'] for chain in chains)} scan flops")
        lines.append(f"{'chain':>6} {'out':>4} {'flops':>6} {'inverted':>9}  through")
        for chain in chains:
            if chain["out"] != chain["index"]:
                sys.exit(f"scan chains: {level} chain {chain['index']} ends at scan_out[{chain['out']}]")
            lines.append(f"{chain['index']:>6} {chain['out']:>4} {chain['flops']:>6} "
                         f"{'yes' if chain['inversions'] % 2 else 'no':>9}  {', '.join(chain['parts']) or '-'}")
    with open(report_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[1:]))


if __name__ == "__main__":
    main()
