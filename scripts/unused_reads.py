#!/usr/bin/env python3
"""Memory reads that no output uses: the runs to make, and the comparison of their logs.

'runs DESIGN_JSON' prints one line of plusargs for each run of the level's testbench, with the
first clock's period as sign-off adds it. 'compare FOLDER' reads, for each run N, N.base.log and
N.extra.log, written by the testbench tb_unused_reads without and with the extra reads. It passes
when every run passed its testbench both times and printed the same output changes both times, and
the extra reads took place: no run read the macro less often with them, and some run more often.
"""

import argparse
import json
import re
import sys
from pathlib import Path

OUTPUT = re.compile(r"^OUT \d+\.\d \S+$")
CHANGES = re.compile(r"^OUTPUT CHANGES (\d+)$")
READS = re.compile(r"^MACRO READS (\d+)$")
FAILURE = re.compile(r"^(BENCH FAIL|ERROR( at |: ))")


def print_runs(design_json):
    with open(design_json) as handle:
        design = json.load(handle)
    period = design["clocks"][0]["period_ns"]
    runs = design["bench"]["plusargs"]
    if not runs:
        sys.exit(f"{design_json}: the bench lists no runs")
    for plusargs in runs:
        print(f"{plusargs} +period_ns={period}")


def read_log(path):
    """The output lines, the count the testbench printed, the macro reads and the verdict."""
    outputs = []
    changes = None
    reads = None
    passed = False
    failed = False
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if line.startswith("OUT "):
                if not OUTPUT.match(line):
                    sys.exit(f"{path}: output line not understood: {line}")
                outputs.append(line)
            elif line.startswith("OUTPUT CHANGES"):
                match = CHANGES.match(line)
                if not match:
                    sys.exit(f"{path}: line not understood: {line}")
                changes = int(match.group(1))
            elif line.startswith("MACRO READS"):
                match = READS.match(line)
                if not match:
                    sys.exit(f"{path}: line not understood: {line}")
                reads = int(match.group(1))
            elif line == "BENCH PASS":
                passed = True
            elif FAILURE.match(line):
                failed = True
    if changes is None or reads is None:
        sys.exit(f"{path}: the run did not reach its end (no output count or read count)")
    if changes != len(outputs):
        sys.exit(f"{path}: {len(outputs)} output lines, but the testbench counted {changes}")
    if not outputs:
        sys.exit(f"{path}: no output changed")
    return outputs, reads, passed and not failed


def compare(folder):
    folder = Path(folder)
    runs = sorted(folder.glob("*.base.log"), key=lambda path: int(path.name.split(".")[0]))
    if not runs:
        sys.exit(f"{folder}: no runs")
    problems = []
    more_reads = 0
    for base_path in runs:
        number = base_path.name.split(".")[0]
        extra_path = folder / f"{number}.extra.log"
        if not extra_path.exists():
            sys.exit(f"{extra_path}: missing")
        base, base_reads, base_passed = read_log(base_path)
        extra, extra_reads, extra_passed = read_log(extra_path)
        state = []
        if not base_passed:
            problems.append(f"run {number}: the testbench failed without the extra reads")
        if not extra_passed:
            problems.append(f"run {number}: the testbench failed with the extra reads")
        if base != extra:
            first = next((i for i, (a, b) in enumerate(zip(base, extra)) if a != b), min(len(base), len(extra)))
            shown_base = base[first] if first < len(base) else "(none)"
            shown_extra = extra[first] if first < len(extra) else "(none)"
            problems.append(f"run {number}: outputs differ at change {first}: {shown_base} against {shown_extra}")
            state.append("outputs differ")
        if extra_reads < base_reads:
            problems.append(f"run {number}: fewer macro reads with the extra reads ({extra_reads} < {base_reads})")
        if extra_reads > base_reads:
            more_reads += 1
        print(f"run {number}: {len(base)} output changes, macro reads {base_reads} without and "
              f"{extra_reads} with the extra reads{': ' + ', '.join(state) if state else ''}")
    if more_reads == 0:
        problems.append("no run read the macro more often with the extra reads, so nothing was compared")
    for problem in problems:
        print(f"ERROR: {problem}")
    if problems:
        print(f"FAIL: {len(problems)} problems in {len(runs)} runs")
        sys.exit(1)
    print(f"PASS: outputs equal in {len(runs)} runs, {more_reads} of them with extra macro reads")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    runs = commands.add_parser("runs", help="print the plusargs of each testbench run")
    runs.add_argument("design_json")
    check = commands.add_parser("compare", help="compare the runs with and without the extra reads")
    check.add_argument("folder")
    args = parser.parse_args()
    if args.command == "runs":
        print_runs(args.design_json)
    else:
        compare(args.folder)


if __name__ == "__main__":
    main()
