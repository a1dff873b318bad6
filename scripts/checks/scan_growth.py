#!/usr/bin/env python3
"""Scan chains of a changed top against those of its release."""

import argparse
import fnmatch
import re
import sys

CELL = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*_ASAP7_75t_[A-Z]+)\s+(\\\S+|\S+)\s*\(", re.M)


def say(message):
    print(f"scan: {message}", flush=True)


def read_chains(path):
    lengths = {}
    for line in open(path):
        words = line.split()
        if words and words[0] == "chain":
            lengths[int(words[1])] = int(words[4])
    if not lengths:
        raise ValueError(f"no chains in {path}")
    return lengths


def flops(path, excluded):
    """Scan flops, and plain flops outside the excluded instances."""
    scan = 0
    plain = []
    kept = 0
    for master, name in CELL.findall(open(path).read()):
        name = name.lstrip("\\")
        if master.startswith("SDF"):
            scan += 1
        elif re.match(r"^(ASYNC_)?DFF", master):
            if any(fnmatch.fnmatchcase(name, pattern) for pattern in excluded):
                kept += 1
            else:
                plain.append(name)
    return scan, plain, kept


def chain_range(text):
    first, _, last = text.partition("-")
    return list(range(int(first), int(last or first) + 1))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base-chains", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--base-netlist", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--unchanged", required=True, help="chains that must keep their length, as FIRST-LAST")
    parser.add_argument("--balanced", action="append", default=[], help="chains of one clock, as FIRST-LAST")
    parser.add_argument("--exclude", action="append", default=[], help="instances kept off the chains")
    parser.add_argument("--figures", required=True)
    args = parser.parse_args()

    rows = []

    def figure(key, passed, text):
        verdict = "PASS" if passed else "FAIL"
        say(f"{verdict} {key}  {text}")
        rows.append(f"{key}\t{verdict}\t{text}")

    try:
        base = read_chains(args.base_chains)
        changed = read_chains(args.chains)
        base_scan, base_plain, base_kept = flops(args.base_netlist, args.exclude)
        scan, plain, kept = flops(args.netlist, args.exclude)
    except (OSError, ValueError) as error:
        say(f"FAIL cannot read the chains or netlists: {error}")
        with open(args.figures, "w") as out:
            out.write(f"scan_targets_inputs\tFAIL\t{error}\n")
        return 1
    say(f"release: {len(base)} chains, {base_scan} scan flops; changed: {len(changed)} chains, {scan} scan flops")

    # Same chains, the row chains untouched; a chain of length 0 could not
    # be traced
    untraced = sorted(chain for chain, length in changed.items() if length == 0)
    if untraced:
        figure("scan_targets_traced", False, f"chains {untraced} of the changed top cannot be traced from scan_in to scan_out")
    changed = {chain: length for chain, length in changed.items() if length > 0}
    if set(changed) | set(untraced) != set(base):
        figure("scan_targets_chains", False, f"chains {sorted(changed)} against the release's {sorted(base)}")
    else:
        growth = {chain: changed[chain] - base[chain] for chain in sorted(changed)}
        for chain, added in growth.items():
            if added:
                say(f"chain {chain}: {base[chain]} -> {changed[chain]} flops ({added:+d})")
        moved = [chain for chain in chain_range(args.unchanged) if growth.get(chain)]
        added = sum(growth.values())
        grown = ", ".join(f"{chain} by {count}" for chain, count in growth.items() if count)
        text = (f"chains {args.unchanged} unchanged{' but ' + str(moved) if moved else ''}; chains grew by "
                f"{added} flops in all ({grown or 'none'}), against {scan - base_scan} scan flops added to the netlist")
        if untraced:
            text += f", chains {untraced} left out"
        figure("scan_targets_chains", not untraced and not moved and added == scan - base_scan and added > 0, text)

    # Chains of one clock within one flop of each other
    for group in args.balanced:
        missing = [chain for chain in chain_range(group) if chain not in changed]
        lengths = [changed[chain] for chain in chain_range(group) if chain in changed]
        if missing or not lengths:
            figure(f"scan_targets_balance_{group}", False, f"chains {missing} of {group} not traced")
            continue
        figure(f"scan_targets_balance_{group}", max(lengths) - min(lengths) <= 1,
               f"chains {group} hold {min(lengths)} to {max(lengths)} flops, target within one flop of each other")

    # Every flop a scan flop but those kept off the chains
    figure("scan_targets_plain_flops", not plain and kept == base_kept,
           f"{len(plain)} plain flops outside {' '.join(args.exclude)}"
           f"{' (first ' + plain[0] + ')' if plain else ''}; {kept} kept off the chains there, {base_kept} in the release")

    with open(args.figures, "w") as out:
        out.write("\n".join(rows) + "\n")
    return 0 if all("\tPASS\t" in row for row in rows) else 1


if __name__ == "__main__":
    sys.exit(main())
