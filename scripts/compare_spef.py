#!/usr/bin/env python3
"""Compare two extractions of one layout net by net.

Reads the total capacitance of every net (its *D_NET line, times the file's capacitance unit) in
the flow's SPEF and in sign-off's of the same layout and corner, and fails where a net differs by
more than --percent of sign-off's value or --floor-ff, whichever is larger, or where a net is in one
file and not in the other. Prints the count of nets compared, the median ratio by size class and the
worst nets.

Exits 1 on a net over the limit and 2 on a missing file or a line that it cannot read.

Usage: compare_spef.py FLOW_SPEF SIGNOFF_SPEF [--percent 2] [--floor-ff 0.1] [--label TEXT]
"""

import argparse
import re
import statistics
import sys

UNITS = {"PF": 1e3, "FF": 1.0}


class Unreadable(Exception):
    pass


def read_nets(path):
    """{net name: total capacitance in fF}"""
    names = {}
    nets = {}
    scale = None
    in_map = False
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if line.startswith("*C_UNIT"):
                match = re.fullmatch(r"\*C_UNIT ([0-9.eE+-]+) (PF|FF)\s*", line)
                if not match:
                    raise Unreadable(f"{path}:{number}: unread capacitance unit: {line.strip()}")
                scale = float(match.group(1)) * UNITS[match.group(2)]
            elif line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and re.match(r"^\*\d+ ", line):
                key, name = line.split(None, 1)
                names[key] = name.strip()
            elif line.startswith("*D_NET"):
                in_map = False
                fields = line.split()
                if len(fields) != 3:
                    raise Unreadable(f"{path}:{number}: unread net line: {line.strip()}")
                if scale is None:
                    raise Unreadable(f"{path}:{number}: a net comes before the capacitance unit")
                name = names.get(fields[1], fields[1])
                try:
                    nets[name] = float(fields[2]) * scale
                except ValueError:
                    raise Unreadable(f"{path}:{number}: unread capacitance: {line.strip()}")
    if not nets:
        raise Unreadable(f"{path} holds no net")
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("flow")
    parser.add_argument("signoff")
    parser.add_argument("--percent", type=float, default=2.0)
    parser.add_argument("--floor-ff", type=float, default=0.1)
    parser.add_argument("--label", default="")
    args = parser.parse_args()
    label = f"{args.label}: " if args.label else ""
    print(f"{label}comparing the nets of {args.flow} with {args.signoff}")
    try:
        flow = read_nets(args.flow)
        signoff = read_nets(args.signoff)
    except (OSError, Unreadable) as error:
        print(f"FAIL: {error}")
        return 2

    problems = []
    for name in sorted(set(flow) ^ set(signoff)):
        problems.append(f"{name}: only in {'the flow' if name in flow else 'sign-off'}'s file")
    ratios = {}
    worst = []
    for name in set(flow) & set(signoff):
        theirs = signoff[name]
        ours = flow[name]
        allowed = max(args.percent / 100.0 * theirs, args.floor_ff)
        worst.append((abs(ours - theirs) / allowed, name, ours, theirs))
        if abs(ours - theirs) > allowed:
            problems.append(f"{name}: {ours:.4f} fF against sign-off's {theirs:.4f} fF")
        if theirs > 0:
            size = next(bound for bound in (1, 5, 20, 50, float("inf")) if theirs < bound)
            ratios.setdefault(size, []).append(ours / theirs)
    worst.sort(reverse=True)
    print(f"{label}{len(set(flow) & set(signoff))} nets in both files; median ratio by size: "
          + ", ".join(f"under {size:g} fF {statistics.median(values):.4f} ({len(values)})"
                      for size, values in sorted(ratios.items())))
    for share, name, ours, theirs in worst[:5]:
        print(f"  {name}: flow {ours:.4f} fF, sign-off {theirs:.4f} fF, {share:.2f} of the allowed difference")
    if problems:
        for line in problems[:20]:
            print(f"FAIL: {label}{line}")
        print(f"FAIL: {label}{len(problems)} nets differ by more than {args.percent:g}% or {args.floor_ff:g} fF")
        return 1
    print(f"{label}every net within {args.percent:g}% or {args.floor_ff:g} fF of sign-off's")
    return 0


if __name__ == "__main__":
    sys.exit(main())
