#!/usr/bin/env python3
"""Check of the top's hand-off views."""

import argparse
import csv
import os
import re
import subprocess
import sys

CORNER_TAGS = {"slow": "SS", "typical": "TT", "fast": "FF"}

# Ports bounded by a maximum delay that ignores the clock latency, which a
# timing view cannot carry
UNBUDGETED = {"rst_n", "reg_rst_n"}


def say(message):
    print(f"views: {message}", flush=True)


class Figures:
    def __init__(self, path):
        self.path = path
        self.rows = []

    def add(self, key, passed, text):
        self.rows.append((key, "PASS" if passed else "FAIL", text))
        say(f"{'PASS' if passed else 'FAIL'} {key}: {text}")

    def write(self):
        with open(self.path, "w") as out:
            for row in self.rows:
                out.write("\t".join(row) + "\n")

    def failed(self):
        return any(row[1] == "FAIL" for row in self.rows)


# Pins of each view as {name: (direction, width)}

def lef_pins(path, macro):
    text = open(path).read()
    block = re.search(r"^MACRO\s+%s\b(.*?)^END\s+%s\b" % (re.escape(macro), re.escape(macro)), text, re.S | re.M)
    if not block:
        raise ValueError(f"{path} has no macro {macro}")
    bits = {}
    for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", block.group(1), re.S | re.M):
        name = pin.group(1).replace("\\", "")
        use = re.search(r"\bUSE\s+(\w+)", pin.group(2))
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        direction = re.search(r"\bDIRECTION\s+(\w+)", pin.group(2))
        bits[name] = direction.group(1).lower() if direction else "none"
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", block.group(1), re.M)
    origin = re.search(r"^\s*ORIGIN\s+(\S+)\s+(\S+)\s*;", block.group(1), re.M)
    outline = (float(origin.group(1)) if origin else 0.0, float(origin.group(2)) if origin else 0.0,
               float(size.group(1)), float(size.group(2)))
    return group_bits(bits), outline


def group_bits(bits):
    """Gather single-bit pins into buses of their width."""
    pins = {}
    for name, direction in bits.items():
        match = re.match(r"^(.*)\[(\d+)\]$", name)
        base, index = (match.group(1), int(match.group(2))) if match else (name, None)
        entry = pins.setdefault(base, [direction, set()])
        if entry[0] != direction:
            entry[0] = "mixed"
        entry[1].add(index)
    grouped = {}
    for base, (direction, indexes) in pins.items():
        if indexes == {None}:
            grouped[base] = (direction, 1)
        elif None in indexes or indexes != set(range(max(indexes) + 1)):
            grouped[base] = (direction, f"bits {sorted(i for i in indexes if i is not None)}")
        else:
            grouped[base] = (direction, len(indexes))
    return grouped


def netlist_pins(path, module):
    text = open(path).read()
    block = re.search(r"\bmodule\s+%s\s*\((.*?)\);(.*?)\bendmodule\b" % re.escape(module), text, re.S)
    if not block:
        raise ValueError(f"{path} has no module {module}")
    order = [name.strip() for name in block.group(1).split(",")]
    pins = {}
    for declaration in re.finditer(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", block.group(2), re.M):
        width = abs(int(declaration.group(2)) - int(declaration.group(3))) + 1 if declaration.group(2) else 1
        for name in declaration.group(4).split(","):
            pins[name.strip()] = (declaration.group(1), width)
    if set(order) != set(pins):
        raise ValueError(f"{path}: the port list and the declarations of {module} differ")
    return pins, order


def liberty_pins(path, cell):
    text = open(path).read()
    start = re.search(r"\bcell\s*\(\s*\"?%s\"?\s*\)\s*\{" % re.escape(cell), text)
    if not start:
        raise ValueError(f"{path} has no cell {cell}")
    widths = {}
    for bus_type in re.finditer(r"type\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\}", text, re.S):
        width = re.search(r"bit_width\s*:\s*(\d+)", bus_type.group(2))
        if width:
            widths[bus_type.group(1)] = int(width.group(1))
    body = text[start.end():]
    pins = {}
    depth = 1
    position = 0
    stack = []
    pattern = re.compile(r"(\b(?:bus|pin)\s*\(\s*\"?([^\")]+)\"?\s*\)\s*\{)|(\{)|(\})|(\bdirection\s*:\s*(\w+))|(\bbus_type\s*:\s*\"?(\w+)\"?)")
    while depth > 0:
        match = pattern.search(body, position)
        if not match:
            raise ValueError(f"{path}: cell {cell} does not close")
        position = match.end()
        if match.group(1):
            kind = "bus" if match.group(1).lstrip().startswith("bus") else "pin"
            stack.append([kind, match.group(2), None, None, depth])
            depth += 1
        elif match.group(3):
            depth += 1
        elif match.group(4):
            depth -= 1
            if stack and stack[-1][4] == depth:
                kind, name, direction, bus_type = stack.pop()[:4]
                outer_bus = any(entry[0] == "bus" for entry in stack)
                if kind == "bus":
                    width = widths.get(bus_type, f"type {bus_type}")
                    pins[name] = (direction, width)
                elif not outer_bus:
                    pins[name] = (direction, 1)
        elif match.group(5) and stack and stack[-1][2] is None:
            stack[-1][2] = match.group(6)
        elif match.group(7) and stack:
            stack[-1][3] = match.group(8)
    return pins


def compare_pins(reference, other):
    faults = []
    for name in sorted(set(reference) | set(other)):
        if name not in other:
            faults.append(f"{name} missing")
        elif name not in reference:
            faults.append(f"{name} extra")
        elif reference[name] != other[name]:
            faults.append(f"{name} {other[name][0]} x{other[name][1]} against {reference[name][0]} x{reference[name][1]}")
    return faults


# Slacks of the sign-off run's endpoints that start or end at a port

def signoff_port_slacks(path):
    slacks = {}
    with open(path) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or len(fields) < 7:
                continue
            check, value, endpoint, startpoint = fields[2], float(fields[4]) * 1000.0, fields[5], fields[6]
            if check in ("output setup", "output hold"):
                key = (endpoint, check.split()[1])
            elif check in ("setup", "hold") and "/" not in startpoint:
                key = (startpoint, check)
            else:
                continue
            slacks[key] = min(value, slacks.get(key, value))
    return slacks


def write_wrapper(path, order, pins):
    lines = ["module rne_top_wrapper (%s);" % ", ".join(order)]
    for name in order:
        direction, width = pins[name]
        lines.append(f" {direction} {'[%d:0] ' % (width - 1) if width > 1 else ''}{name};")
    lines.append(" rne_top u_block (%s);" % ", ".join(f".{name}({name})" for name in order))
    lines.append("endmodule")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def check_slacks(figures, args, corner, pins, order):
    key = f"views_slack_{corner}"
    work = os.path.join(args.work, corner)
    os.makedirs(work, exist_ok=True)
    wrapper = os.path.join(work, "wrapper.v")
    write_wrapper(wrapper, order, pins)
    table = os.path.join(work, "ports.tsv")
    if os.path.exists(table):
        os.remove(table)
    environment = dict(os.environ, PORT_CORNER=corner, PORT_OUT=table, PORT_LEF=args.lef,
                       PORT_LIB=args.liberty[corner], PORT_WRAPPER=wrapper, PORT_CLOCKS=args.clocks,
                       PORT_SDC=args.sdc)
    say(f"timing the {corner} view in its wrapper, log in {work}/timing.log")
    with open(os.path.join(work, "timing.log"), "w") as log:
        status = subprocess.call(args.timer.split() + [args.port_script], stdout=log, stderr=subprocess.STDOUT, env=environment)
    if status != 0 or not os.path.exists(table):
        figures.add(key, False, f"the wrapper's timing ended with exit {status}, see {work}/timing.log")
        return
    view = {row["port"]: row for row in csv.DictReader(open(table), delimiter="\t")}
    signoff = signoff_port_slacks(os.path.join(args.signoff_timing, CORNER_TAGS[corner], "sta.tsv"))
    compared = 0
    considered = 0
    worst = (0.0, "")
    misses = []
    for (port, check), value in sorted(signoff.items()):
        if port in UNBUDGETED:
            continue
        considered += 1
        if port not in view or view[port][f"{check}_ps"] == "-":
            misses.append(f"{port} {check} has no path in the view")
            continue
        difference = float(view[port][f"{check}_ps"]) - value
        compared += 1
        if abs(difference) > abs(worst[0]):
            worst = (difference, f"{port} {check}")
        if abs(difference) > args.tolerance:
            misses.append(f"{port} {check} {float(view[port][f'{check}_ps']):.1f} ps against {value:.1f} ps")
    if compared == 0:
        figures.add(key, False, "no port slack of the sign-off run was found to compare")
    elif misses:
        figures.add(key, False, f"{len(misses)} of {considered} port slacks beyond {args.tolerance:g} ps, "
                    f"first {'; '.join(misses[:3])}")
    else:
        figures.add(key, True, f"{compared} port slacks within {args.tolerance:g} ps of the sign-off run, "
                    f"worst {worst[0]:+.1f} ps at {worst[1]}")


def check_gds(figures, args, outline):
    import klayout.db as db
    layout = db.Layout()
    layout.read(args.gds)
    tops = [cell.name for cell in layout.top_cells()]
    figures.add("views_gds_top", tops == [args.macro], f"top cells {', '.join(tops)}, LEF macro {args.macro}")
    if args.macro not in tops:
        return
    layer, datatype = (int(value) for value in args.outline_layer.split("/"))
    index = layout.find_layer(layer, datatype)
    box = layout.cell(args.macro).dbbox_per_layer(index) if index is not None else db.DBox()
    if box.empty():
        figures.add("views_gds_outline", False, f"nothing on the outline layer {args.outline_layer}")
    else:
        x, y, width, height = outline
        found = (box.left, box.bottom, box.width(), box.height())
        matched = all(abs(a - b) < 0.0005 for a, b in zip(found, (x, y, width, height)))
        figures.add("views_gds_outline", matched,
                    f"GDS {found[2]:.3f} x {found[3]:.3f} um at ({found[0]:.3f}, {found[1]:.3f}), "
                    f"LEF {width:.3f} x {height:.3f} um at ({x:.3f}, {y:.3f})")

    # Every placed block must come with its layout merged in
    for name in args.merged:
        cell = layout.cell(name)
        shapes = 0 if cell is None else sum(cell.shapes(index).size() for index in layout.layer_indexes())
        figures.add(f"views_gds_merged_{name}", shapes > 0,
                    f"{name} holds {shapes} shapes of its own in the top's GDS")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--macro", default="rne_top")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", action="append", required=True, help="CORNER=FILE")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--outline-layer", default="235/0")
    parser.add_argument("--merged", action="append", default=[], help="block whose layout the GDS must hold")
    parser.add_argument("--clocks", required=True, help="clock figures of the hand-off")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--signoff-timing", required=True, help="the sign-off run's timing folder of the mode")
    parser.add_argument("--tolerance", type=float, required=True, help="ps")
    parser.add_argument("--timer", required=True)
    parser.add_argument("--port-script", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--figures", required=True)
    args = parser.parse_args()
    args.liberty = dict(item.split("=", 1) for item in args.liberty)

    figures = Figures(args.figures)
    try:
        os.makedirs(args.work, exist_ok=True)
        say(f"reading the pins of {args.lef}, {args.netlist} and {len(args.liberty)} Liberty views")
        lef, outline = lef_pins(args.lef, args.macro)
        netlist, order = netlist_pins(args.netlist, args.macro)
        faults = compare_pins(netlist, lef)
        figures.add("views_pins_lef", not faults,
                    f"{len(lef)} pins against the netlist's {len(netlist)}" + (f": {'; '.join(faults[:4])}" if faults else ""))
        for corner in CORNER_TAGS:
            if corner not in args.liberty:
                figures.add(f"views_pins_liberty_{corner}", False, "no Liberty view of this corner was given")
                continue
            faults = compare_pins(netlist, liberty_pins(args.liberty[corner], args.macro))
            figures.add(f"views_pins_liberty_{corner}", not faults,
                        f"{len(netlist)} pins match the netlist" if not faults else "; ".join(faults[:4]))
        for corner in CORNER_TAGS:
            if corner in args.liberty:
                check_slacks(figures, args, corner, netlist, order)
        say(f"reading {args.gds}")
        check_gds(figures, args, outline)
    except (OSError, ValueError, KeyError, ImportError) as error:
        figures.add("views", False, f"the check could not run: {error}")
    figures.write()
    say(f"{'FAIL' if figures.failed() else 'PASS'} {sum(row[1] == 'PASS' for row in figures.rows)} of {len(figures.rows)} figures, in {args.figures}")
    return 1 if figures.failed() else 0


if __name__ == "__main__":
    sys.exit(main())
