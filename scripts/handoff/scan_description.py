#!/usr/bin/env python3
"""Scan chain description of the top for the tester."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "checks"))
from scan_chains import INVERTERS, LATCHES, REPEATERS, SCAN_FLOP, Design, bits, read_netlist  # noqa: E402

CLOCK_GATES = re.compile(r"^ICG")


def say(message):
    print(f"scan: {message}", flush=True)


class Level:
    """One module of the netlist with driver lookups for clock tracing."""

    def __init__(self, modules, name):
        self.design = Design(modules, name)
        self.module = self.design.module
        self.drivers = {}
        for cell, instance, pins in self.module.instances:
            for pin in pins:
                if pin in ("Y", "Q", "QN", "GCLK") or (cell in modules and modules[cell].ports.get(re.sub(r"\[\d+\]$", "", pin)) == "output"):
                    net = self.design.outputs.get((instance, pin))
                    if net is None:
                        for net_bit in bits(pins[pin], self.module.widths):
                            self.drivers[self.design.find(net_bit)] = (cell, instance, pin)
                    else:
                        self.drivers[net] = (cell, instance, pin)
        self.clock_of_net = {}

    def clock_source(self, net):
        """Follow a clock net back through buffers, inverters and gates to a port."""
        start = net
        for _ in range(200):
            if net in self.clock_of_net:
                break
            ports = self.design.port_nets.get(net, [])
            inputs = [port for port in ports if self.module.ports.get(re.sub(r"\[\d+\]$", "", port)) == "input"]
            if inputs:
                self.clock_of_net[start] = inputs[0]
                return inputs[0]
            driver = self.drivers.get(net)
            if driver is None:
                return None
            cell, instance, pin = driver
            if CLOCK_GATES.match(cell):
                net = self.design.net_of(instance, "CLK")
            elif REPEATERS.match(cell) or INVERTERS.match(cell):
                net = self.design.net_of(instance, "A")
            else:
                return None
        self.clock_of_net[start] = self.clock_of_net.get(net)
        return self.clock_of_net[start]


def walk(level, in_port, out_port, segments):
    """List a chain's elements from its scan-in port to its scan-out port."""
    design = level.design
    elements = []
    net = design.port_net(in_port)
    parity = 0
    seen = set()
    while True:
        if net in seen:
            raise ValueError(f"the chain from {in_port} loops at {net}")
        seen.add(net)
        steps = []
        ends = []
        pending = [(net, parity)]
        visited = set()
        latches = []
        while pending:
            current, current_parity = pending.pop()
            if current in visited:
                continue
            visited.add(current)
            for port in design.port_nets.get(current, []):
                if port == out_port:
                    ends.append(current_parity)
            for cell, name, pin in design.loads.get(current, []):
                if pin == "SI" and SCAN_FLOP.match(cell):
                    steps.append(("flop", cell, name, current_parity, design.net_of(name, "QN"), current_parity ^ 1))
                elif cell in segments and pin in segments[cell]:
                    inner_out, inversion, inner = segments[cell][pin]
                    steps.append(("segment", cell, name, current_parity, design.net_of(name, inner_out), current_parity ^ inversion, inner))
                elif LATCHES.match(cell) and pin == "D":
                    latches.append((cell, name))
                    pending.append((design.net_of(name, "Q"), current_parity))
                elif (REPEATERS.match(cell) or INVERTERS.match(cell)) and pin == "A":
                    pending.append((design.net_of(name, "Y"), current_parity ^ (1 if INVERTERS.match(cell) else 0)))
        for cell, name in latches:
            elements.append(("lockup", name, cell, None, None))
        if len(steps) > 1:
            raise ValueError(f"the chain from {in_port} forks into {[step[2] for step in steps]}")
        if not steps:
            if not ends:
                raise ValueError(f"the chain from {in_port} ends after {len(elements)} elements away from {out_port}")
            return elements, ends[0]
        step = steps[0]
        if step[0] == "flop":
            clock = level.clock_source(design.net_of(step[2], "CLK"))
            elements.append(("flop", step[2], step[1], step[3], clock))
        else:
            clock = level.clock_source(design.net_of(step[2], "clk"))
            for kind, name, cell, inversion, _ in step[6]:
                inner_parity = None if inversion is None else step[3] ^ inversion
                elements.append((kind, f"{step[2]}/{name}", cell, inner_parity, clock))
        if step[4] is None:
            raise ValueError(f"{step[2]} has no scan output net")
        net = step[4]
        parity = step[5]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", required=True, help="module of the hardened block that the chains pass")
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--block-chain", action="append", required=True, help="IN:OUT segment of the block")
    parser.add_argument("--chains", type=int, required=True, help="top chains scan_in[i] to scan_out[i]")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        say(f"reading {' '.join(args.netlist)}")
        modules = read_netlist(args.netlist)
        for name in (args.top, args.block):
            if name not in modules:
                raise ValueError(f"no module {name}")

        # Trace the block's own segments first
        block = Level(modules, args.block)
        segments = {args.block: {}}
        for pair in args.block_chain:
            in_port, out_port = pair.split(":")
            elements, inversion = walk(block, in_port, out_port, {})
            segments[args.block][in_port] = (out_port, inversion, elements)
            flops = sum(element[0] == "flop" for element in elements)
            say(f"{args.block} segment {in_port} -> {out_port}: {flops} flops")

        top = Level(modules, args.top)
        lines = ["# scan chains of %s" % args.top,
                 "# chain  index  scan_in  scan_out  clock  length  inverting  lockups",
                 "# flop   index  position  instance  cell  inversion  clock",
                 "# lockup index  after_position  instance  cell"]
        for index in range(args.chains):
            in_port, out_port = f"scan_in[{index}]", f"scan_out[{index}]"
            elements, inversion = walk(top, in_port, out_port, segments)
            flops = [element for element in elements if element[0] == "flop"]
            clocks = sorted({element[4] or "none" for element in flops})
            lockups = sum(element[0] == "lockup" for element in elements)
            lines.append("\t".join(["chain", str(index), in_port, out_port, ",".join(clocks), str(len(flops)), str(inversion), str(lockups)]))
            position = 0
            for kind, name, cell, parity, clock in elements:
                if kind == "flop":
                    position += 1
                    lines.append("\t".join(["flop", str(index), str(position), name, cell, str(parity), clock or "none"]))
                else:
                    lines.append("\t".join(["lockup", str(index), str(position), name, cell]))
            say(f"chain {index} {in_port} -> {out_port}: {len(flops)} flops on {','.join(clocks)}, "
                f"{'inverting' if inversion else 'not inverting'}, {lockups} lockup latches")
            if "none" in clocks:
                raise ValueError(f"chain {index} has flops whose clock reaches no port")
    except (OSError, ValueError, KeyError) as error:
        say(f"FAIL cannot describe the chains: {error}")
        return 1
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    say(f"PASS {args.chains} chains written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
