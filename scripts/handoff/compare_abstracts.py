#!/usr/bin/env python3
"""Comparison of two abstracts of one block."""

import argparse
import re
import sys


def say(message):
    print(f"abstract: {message}", flush=True)


def nanometres(text):
    return round(float(text) * 1000)


def describe(shape):
    layer, (left, bottom, right, top) = shape
    return f"{layer} {left / 1000:g} {bottom / 1000:g} {right / 1000:g} {top / 1000:g}"


def shapes(text):
    """Shapes of a PORT or OBS body as a set of (layer, rectangle in nm)."""
    found = set()
    layer = None
    for statement in text.split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            numbers = words[1:]
            if len(numbers) != 4:
                raise ValueError(f"unparsed rectangle '{statement.strip()}'")
            found.add((layer, tuple(nanometres(number) for number in numbers)))
        elif words[0] not in ("END", "PORT", "CLASS"):
            raise ValueError(f"unparsed shape statement '{statement.strip()}'")
    return found


def read_abstract(path, macro):
    text = open(path).read()
    block = re.search(r"^MACRO\s+%s\s*$(.*?)^END\s+%s\s*$" % (re.escape(macro), re.escape(macro)), text, re.S | re.M)
    if not block:
        raise ValueError(f"{path} has no macro {macro}")
    body = block.group(1)

    pins = {}
    for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        name = pin.group(1).replace("\\", "")
        direction = re.search(r"\bDIRECTION\s+(\w+)", pin.group(2))
        use = re.search(r"\bUSE\s+(\w+)", pin.group(2))
        ports = re.findall(r"^\s*PORT\s*$(.*?)^\s*END\s*$", pin.group(2), re.S | re.M)
        if not ports:
            raise ValueError(f"{path}: pin {name} has no PORT")
        geometry = set()
        for port in ports:
            geometry |= shapes(port)
        pins[name] = (direction.group(1) if direction else "none", use.group(1) if use else "none", frozenset(geometry))

    outside = re.sub(r"^\s*PIN\s+(\S+)\s*$.*?^\s*END\s+\1\s*$", "", body, flags=re.S | re.M)
    obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", outside, re.S | re.M)
    outside = re.sub(r"^\s*OBS\s*$.*?^\s*END\s*$", "", outside, flags=re.S | re.M)

    outline = {}
    for key in ("CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY"):
        match = re.search(r"^\s*%s\s+([^;]*);" % key, outside, re.M)
        outline[key] = " ".join(match.group(1).split()) if match else "none"
    if outline["SIZE"] == "none":
        raise ValueError(f"{path}: macro {macro} has no SIZE")
    return outline, pins, frozenset(shapes(obstruction.group(1))) if obstruction else frozenset()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--macro", required=True)
    parser.add_argument("--reference", required=True, help="abstract that the other must match")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--figures", required=True)
    args = parser.parse_args()

    rows = []

    def add(key, passed, text):
        rows.append((key, "PASS" if passed else "FAIL", text))
        say(f"{'PASS' if passed else 'FAIL'} {key}: {text}")

    try:
        say(f"reading {args.reference} and {args.lef}")
        reference = read_abstract(args.reference, args.macro)
        other = read_abstract(args.lef, args.macro)

        # Outline and macro header
        differences = [f"{key} {other[0][key]} against {value}" for key, value in reference[0].items() if other[0][key] != value]
        origin = "" if other[0]["ORIGIN"] == "none" else f" at {other[0]['ORIGIN']}"
        add("abstract_outline", not differences,
            "; ".join(differences) if differences else f"SIZE {other[0]['SIZE']}{origin}, as in the reference")

        # Pins, with their direction, use and every shape
        faults = []
        for name in sorted(set(reference[1]) | set(other[1])):
            if name not in other[1]:
                faults.append(f"{name} missing")
            elif name not in reference[1]:
                faults.append(f"{name} extra")
            else:
                old, new = reference[1][name], other[1][name]
                if old[:2] != new[:2]:
                    faults.append(f"{name} {' '.join(new[:2])} against {' '.join(old[:2])}")
                if old[2] != new[2]:
                    example = "".join(f", {label} {describe(shape)}" for label, shape in
                                      (("now", min(new[2] - old[2], default=None)), ("was", min(old[2] - new[2], default=None))) if shape)
                    faults.append(f"{name} shapes differ ({len(new[2] ^ old[2])} of {len(old[2] | new[2])}{example})")
        count = sum(len(pin[2]) for pin in other[1].values())
        add("abstract_pins", not faults,
            f"{len(other[1])} pins with {count} shapes against the reference's {len(reference[1])}"
            + (f": {'; '.join(faults[:4])}" if faults else ", every name, direction, use and shape equal"))

        # Blockages that the chip routes around
        add("abstract_obstructions", reference[2] == other[2],
            f"{len(other[2])} shapes against the reference's {len(reference[2])}"
            + (", equal" if reference[2] == other[2] else f", {len(reference[2] ^ other[2])} differ"))
    except (OSError, ValueError) as error:
        add("abstract", False, f"the comparison could not run: {error}")

    with open(args.figures, "w") as out:
        for row in rows:
            out.write("\t".join(row) + "\n")
    failed = any(row[1] == "FAIL" for row in rows)
    say(f"{'FAIL' if failed else 'PASS'} {sum(row[1] == 'PASS' for row in rows)} of {len(rows)} figures, in {args.figures}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
