#!/usr/bin/env python3
"""Netlist cells as Tcl lists"""

import argparse
import re
import sys

PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_][\w$]*)\s*;")
CELL = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\($")
PIN = re.compile(r"^\s*\.(\w+)\((.*)\),?$")


def tcl_word(text):
    if re.search(r"[{}\\\s]", text):
        raise ValueError(f"name not representable in braces: {text!r}")
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--module", required=True)
    parser.add_argument("--tcl", required=True)
    args = parser.parse_args()

    ports = []
    cells = []
    module_seen = False
    current = None
    with open(args.netlist) as source:
        for number, line in enumerate(source, 1):
            line = line.rstrip("\n")
            if line.startswith("module "):
                module_seen = line.split()[1].split("(")[0] == args.module
                continue
            if not module_seen:
                continue

            # Read the ports and their widths
            match = PORT.match(line)
            if match:
                direction, high, low, name = match.groups()
                width = int(high) - int(low) + 1 if high is not None else 1
                if high is not None and int(low) != 0:
                    sys.exit(f"netlist: {name} does not start at bit 0 (line {number})")
                ports.append((name, direction, width))
                continue

            # Read each cell and its connections
            match = CELL.match(line)
            if match and current is None:
                master, name = match.groups()
                current = [name.lstrip("\\"), master, []]
                continue
            if current is not None:
                if line.strip() == ");":
                    cells.append(current)
                    current = None
                    continue
                match = PIN.match(line)
                if not match:
                    sys.exit(f"netlist: unread line {number}: {line.strip()}")
                pin, net = match.groups()
                net = net.strip()
                if not net:
                    continue
                if net.startswith("{") or "'" in net:
                    sys.exit(f"netlist: constant or concatenation on {current[0]}/{pin} (line {number})")
                current[2].append((pin, net.lstrip("\\").strip()))
                continue
            if line.strip().startswith("assign"):
                sys.exit(f"netlist: assign statement at line {number}, which the change cannot place")

    if not ports or not cells:
        sys.exit(f"netlist: no module {args.module} with ports and cells in {args.netlist}")

    with open(args.tcl, "w") as out:
        out.write(f"# Cells of {args.module}, written by scripts/eco/netlist_cells.py from {args.netlist}\n")
        out.write("set unit_ports {\n")
        for name, direction, width in ports:
            out.write(f"  {{{name} {direction} {width}}}\n")
        out.write("}\nset unit_cells {\n")
        for name, master, pins in cells:
            connections = " ".join(f"{pin} {tcl_word(net)}" for pin, net in pins)
            out.write(f"  {{{tcl_word(name)} {master} {{{connections}}}}}\n")
        out.write("}\n")
    print(f"netlist: {args.module} has {len(ports)} ports and {len(cells)} cells")


if __name__ == "__main__":
    main()
