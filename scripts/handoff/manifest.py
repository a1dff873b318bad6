#!/usr/bin/env python3
"""Manifest of the hand-off folder."""

import argparse
import hashlib
import json
import os
import subprocess
import sys
import time


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def commit():
    head = subprocess.check_output(["git", "rev-parse", "HEAD"], text=True).strip()
    dirty = subprocess.check_output(["git", "status", "--porcelain", "--untracked-files=no"], text=True).strip()
    return head + ("-dirty" if dirty else "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True)
    parser.add_argument("--file", action="append", required=True, help="NAME=LEVEL[=SOURCE], SOURCE being the path the run judged")
    parser.add_argument("--report", action="append", required=True, help="LEVEL=report.json")
    parser.add_argument("--check", help="figures of the views' check, one line each: NAME, PASS or FAIL, text")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    reports = {}
    for item in args.report:
        level, path = item.split("=", 1)
        try:
            report = json.load(open(path))
        except (OSError, ValueError) as error:
            print(f"manifest: FAIL cannot read the sign-off report {path}: {error}")
            return 1
        stamp = report.get("started") or report.get("time") or report.get("timestamp")
        reports[level] = (path, report.get("verdict", "none"), stamp or "none", report.get("inputs", {}))

    head = commit()
    lines = [f"# commit {head}"]
    for level, (path, verdict, stamp, _) in sorted(reports.items()):
        modified = time.strftime("%Y-%m-%d %H:%M:%S UTC", time.gmtime(os.path.getmtime(path)))
        lines.append(f"# run {level} {path} verdict {verdict}, run time stamp {stamp}, report written {modified}")
    if args.check:
        try:
            figures = [line.rstrip("\n").split("\t") for line in open(args.check) if line.strip()]
        except OSError as error:
            print(f"manifest: FAIL cannot read the views' check {args.check}: {error}")
            return 1
        if not figures or any(len(fields) < 3 or fields[1] not in ("PASS", "FAIL") for fields in figures):
            print(f"manifest: FAIL cannot parse the views' check {args.check}")
            return 1
        failed = [fields for fields in figures if fields[1] == "FAIL"]
        verdict = "FAIL" if failed else "PASS"
        lines.append(f"# views check {verdict}, {len(figures) - len(failed)} of {len(figures)} figures passed ({args.check})")
        for name, _, text in failed:
            lines.append(f"# views check FAIL {name}: {text}")
    lines.append("\t".join(["file", "bytes", "sha256", "commit", "run", "verdict", "judged"]))
    faults = []
    for item in args.file:
        name, level, *source = item.split("=")
        path = os.path.join(args.dir, name)
        if not os.path.isfile(path):
            faults.append(f"{name} is missing")
            continue
        value = digest(path)
        report_path, verdict, _, inputs = reports[level]
        judged = "-"
        if source:
            recorded = inputs.get(source[0])
            if recorded is None:
                judged = f"{source[0]} not among the run's inputs"
                faults.append(f"{name}: {judged}")
            elif recorded != value:
                judged = f"differs from the {source[0]} that the run judged"
                faults.append(f"{name}: {judged}")
            else:
                judged = f"same as {source[0]}"
        lines.append("\t".join([name, str(os.path.getsize(path)), value, head, report_path, verdict, judged]))
        print(f"manifest: {name} {os.path.getsize(path)} bytes, {judged}")
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    for fault in faults:
        print(f"manifest: FAIL {fault}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
