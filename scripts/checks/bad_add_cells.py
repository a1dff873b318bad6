#!/usr/bin/env python3
"""Bad inputs for the own checks: a copy of a DEF with cells added.

Adds COUNT components of MASTER, named PREFIX followed by a number, at the
origin, and raises the COMPONENTS count to match. The hold buffer share
check is seen to fail on such copies (run records, own checks on bad
inputs).
"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--count", type=int, required=True)
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--master", required=True)
    args = parser.parse_args()

    text = open(args.def_path).read()
    header = re.search(r"^COMPONENTS (\d+) ;\n", text, re.M)
    if header is None:
        print(f"bad inputs: {args.def_path} has no COMPONENTS section", file=sys.stderr)
        return 1
    count = int(header.group(1))
    added = "".join(f"    - {args.prefix}{9000000 + index} {args.master} + PLACED ( 0 0 ) N ;\n"
                    for index in range(args.count))
    text = text[:header.start()] + f"COMPONENTS {count + args.count} ;\n" + added + text[header.end():]
    open(args.out, "w").write(text)
    print(f"bad inputs: {args.out} has {args.count} more {args.master} named {args.prefix}N")
    return 0


if __name__ == "__main__":
    sys.exit(main())
