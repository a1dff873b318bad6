#!/usr/bin/env python3
"""Scan chains of a gate-level netlist."""

import argparse
import re
import sys

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"
TOKEN = re.compile(r"\s*(" + IDENTIFIER + r"(?:\s*\[\s*\d+\s*(?::\s*\d+\s*)?\])?|\d*'[bhd][0-9a-fA-FxXzZ_]+|[{}(),.=;])")
REPEATERS = re.compile(r"^(BUF|HB|CKBUF)")
INVERTERS = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF")
LATCHES = re.compile(r"^D[HL]Lx")


def say(message):
    print(f"scan: {message}", flush=True)


def tokens(text):
    position = 0
    found = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            if text[position:].strip() == "":
                break
            raise ValueError(f"cannot read the netlist near '{text[position:position + 60]}'")
        found.append(match.group(1))
        position = match.end()
    return found


def plain(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return re.sub(r"\s+", "", name)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.assigns = []


def bits(expression, widths):
    """Expand a connection into single-bit net names, most significant first."""
    expanded = []
    for item in expression:
        if item in "{},":
            continue
        if re.match(r"^\d*'", item):
            expanded.append("1'b?")
            continue
        match = re.match(r"^(.*?)\s*\[\s*(\d+)\s*:\s*(\d+)\s*\]$", item)
        if match:
            base = plain(match.group(1))
            high, low = int(match.group(2)), int(match.group(3))
            step = -1 if high >= low else 1
            expanded.extend(f"{base}[{index}]" for index in range(high, low + step, step))
            continue
        match = re.match(r"^(.*?)\s*\[\s*(\d+)\s*\]$", item)
        if match and not item.startswith("\\"):
            expanded.append(f"{plain(match.group(1))}[{match.group(2)}]")
            continue
        name = plain(item)
        if name in widths:
            high, low = widths[name]
            step = -1 if high >= low else 1
            expanded.extend(f"{name}[{index}]" for index in range(high, low + step, step))
        else:
            expanded.append(name)
    return expanded


def read_netlist(paths):
    modules = {}
    for path in paths:
        text = open(path).read()
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        for block in re.finditer(r"\bmodule\s+(" + IDENTIFIER + r")(.*?)\bendmodule\b", text, flags=re.S):
            module = Module(plain(block.group(1)))
            body = block.group(2)
            statements = body.split(";")
            for statement in statements[1:]:
                statement = statement.strip()
                if not statement:
                    continue
                head = statement.split()[0]
                if head in ("input", "output", "inout", "wire"):
                    width = None
                    rest = statement[len(head):].strip()
                    match = re.match(r"^\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*(.*)$", rest, flags=re.S)
                    if match:
                        width = (int(match.group(1)), int(match.group(2)))
                        rest = match.group(3)
                    for name in re.findall(IDENTIFIER, rest):
                        name = plain(name)
                        if width:
                            module.widths[name] = width
                        if head != "wire":
                            module.ports[name] = head
                    continue
                words = tokens(statement)
                if head == "assign":
                    equal = words.index("=")
                    left = bits(words[1:equal], module.widths)
                    right = bits(words[equal + 1:], module.widths)
                    module.assigns.extend(zip(left, right))
                else:
                    cell = plain(head)
                    name = plain(words[1])
                    pins = {}
                    index = 2
                    while index < len(words):
                        if words[index] == ".":
                            pin = plain(words[index + 1])
                            depth = 0
                            expression = []
                            index += 2
                            while index < len(words):
                                word = words[index]
                                if word == "(":
                                    depth += 1
                                    if depth == 1:
                                        index += 1
                                        continue
                                elif word == ")":
                                    depth -= 1
                                    if depth == 0:
                                        break
                                expression.append(word)
                                index += 1
                            pins[pin] = expression
                        index += 1
                    module.instances.append((cell, name, pins))
            modules[module.name] = module
    return modules


class Design:
    """One module with its nets joined through assigns and its instances' bits."""

    def __init__(self, modules, top):
        self.modules = modules
        self.module = modules[top]
        self.parent = {}
        for left, right in self.module.assigns:
            self.join(left, right)
        self.loads = {}
        self.outputs = {}
        for cell, name, pins in self.module.instances:
            child = modules.get(cell)
            for pin, expression in pins.items():
                nets = bits(expression, self.module.widths)
                if child and pin in child.widths:
                    high, low = child.widths[pin]
                    step = -1 if high >= low else 1
                    pin_bits = [f"{pin}[{index}]" for index in range(high, low + step, step)]
                elif len(nets) > 1:
                    pin_bits = [f"{pin}[{index}]" for index in range(len(nets) - 1, -1, -1)]
                else:
                    pin_bits = [pin]
                if len(pin_bits) != len(nets):
                    raise ValueError(f"{name}.{pin}: {len(nets)} nets on {len(pin_bits)} bits")
                for pin_bit, net in zip(pin_bits, nets):
                    self.loads.setdefault(self.find(net), []).append((cell, name, pin_bit))
                    self.outputs[(name, pin_bit)] = self.find(net)
        self.port_nets = {}
        for port in self.module.ports:
            for net in bits([port], self.module.widths):
                self.port_nets.setdefault(self.find(net), []).append(net)

    def find(self, net):
        while self.parent.get(net, net) != net:
            net = self.parent[net]
        return net

    def join(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            self.parent[left] = right

    def net_of(self, name, pin):
        return self.outputs.get((name, pin))

    def port_net(self, port):
        return self.find(port)


def next_steps(design, net, segments):
    """Scan steps that a net reaches through buffers and inverters, and the
    output ports on the way, each with the inversions that lead there."""
    steps = []
    ports = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        current, parity = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        for port in design.port_nets.get(current, []):
            if design.module.ports.get(re.sub(r"\[\d+\]$", "", port)) == "output":
                ports.append((port, parity))
        for cell, name, pin in design.loads.get(current, []):
            if pin == "SI" and SCAN_FLOP.match(cell):
                steps.append(("flop", name, design.net_of(name, "QN"), parity ^ 1, 1))
            elif cell in segments and pin in segments[cell]:
                length, inversion, out_pin = segments[cell][pin]
                steps.append(("segment", name, design.net_of(name, out_pin), parity ^ inversion, length))
            elif LATCHES.match(cell) and pin == "D":
                # A lockup latch holds the bit for half a cycle and adds no stage
                output = design.net_of(name, "Q")
                if output is not None:
                    pending.append((output, parity))
            elif (REPEATERS.match(cell) or INVERTERS.match(cell)) and pin == "A":
                output = design.net_of(name, "Y")
                if output is not None:
                    pending.append((output, parity ^ (1 if INVERTERS.match(cell) else 0)))
    return steps, ports


def follow(design, start_net, out_port, segments):
    """Walk a chain from a net to its output port; give its flops and whether
    it inverts."""
    flops = 0
    parity = 0
    net = start_net
    seen = set()
    while True:
        if net in seen:
            raise ValueError(f"the chain loops at {net}")
        seen.add(net)
        steps, ports = next_steps(design, net, segments)
        if len(steps) > 1:
            raise ValueError(f"the chain forks after {flops} flops into {[step[1] for step in steps]}")
        if not steps:
            ends = [port for port in ports if port[0] == out_port]
            if not ends:
                raise ValueError(f"the chain ends after {flops} flops at {[port[0] for port in ports]}, not at {out_port}")
            return flops, parity ^ ends[0][1]
        kind, name, next_net, inversion, length = steps[0]
        flops += length
        parity ^= inversion
        if next_net is None:
            raise ValueError(f"{name} has no output net")
        net = next_net


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--chain", action="append", required=True, help="IN:OUT port pair, in chain order")
    parser.add_argument("--segments", help="chain file of a block that the chains pass through")
    parser.add_argument("--block", help="module name of that block")
    parser.add_argument("--out", required=True)
    parser.add_argument("--keep-going", action="store_true", help="write a chain that cannot be traced with length 0")
    args = parser.parse_args()

    try:
        say(f"reading {' '.join(args.netlist)}")
        modules = read_netlist(args.netlist)
        if args.top not in modules:
            raise ValueError(f"no module {args.top}")
        segments = {}
        if args.segments:
            segments[args.block] = {}
            for line in open(args.segments):
                words = line.split()
                if words and words[0] == "chain":
                    _, _, in_port, out_port, length, parity = words
                    segments[args.block][in_port] = (int(length), int(parity), out_port)
            if not segments[args.block]:
                raise ValueError(f"no chains in {args.segments}")
        design = Design(modules, args.top)
        rows = []
        for index, pair in enumerate(args.chain):
            in_port, out_port = pair.split(":")
            try:
                flops, parity = follow(design, design.port_net(in_port), out_port, segments)
            except ValueError as error:
                if not args.keep_going:
                    raise
                say(f"FAIL chain {index} {in_port} cannot be traced: {error}")
                rows.append(f"chain {index} {in_port} {out_port} 0 0")
                continue
            rows.append(f"chain {index} {in_port} {out_port} {flops} {parity}")
            say(f"chain {index} {in_port} -> {out_port}: {flops} flops, {'inverting' if parity else 'not inverting'}")
    except (OSError, ValueError, KeyError) as error:
        say(f"FAIL cannot trace the chains: {error}")
        return 1
    with open(args.out, "w") as out:
        out.write("\n".join(rows) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
