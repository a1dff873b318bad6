#!/usr/bin/env python3
"""Figures of the project's own checks against the pending list."""

import argparse
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pending", required=True)
    parser.add_argument("figures", nargs="+")
    args = parser.parse_args()

    # Read every figure; an unreadable file or line is a miss too
    rows = []
    for path in args.figures:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            rows.append((path, "FAIL", f"cannot read: {error}"))
            continue
        if not lines:
            rows.append((path, "FAIL", "no figure"))
        for line in lines:
            fields = line.split("\t")
            if len(fields) != 3 or fields[1] not in ("PASS", "FAIL"):
                rows.append((path, "FAIL", f"unreadable line: {line}"))
            else:
                rows.append(tuple(fields))

    # Own keys of the pending list have no colon
    pending = {}
    try:
        for line in open(args.pending):
            words = line.split(None, 1)
            if words and ":" not in words[0] and not words[0].startswith("#"):
                pending[words[0]] = words[1].strip() if len(words) > 1 else ""
    except FileNotFoundError:
        pass

    width = max(len(key) for key, _, _ in rows)
    for key, verdict, text in rows:
        print(f"own: {verdict} {key:{width}}  {text}")

    failing = {key for key, verdict, _ in rows if verdict == "FAIL"}
    passing = {key for key, verdict, _ in rows if verdict == "PASS"} - failing
    unlisted = sorted(failing - set(pending))
    stale = sorted(key for key in pending if key in passing)
    for key in unlisted:
        print(f"own: {key} fails and is not in {args.pending}")
    for key in stale:
        print(f"own: {key} passes and should leave {args.pending}")
    print(f"own: {len(passing)} passed, {len(failing)} failed")
    return 1 if failing else 0


if __name__ == "__main__":
    sys.exit(main())
