#!/usr/bin/env python3
"""Slice closes of the top's testbench runs against the reference model's close rule.

'check LOG ...' reads the logs of tb_close_rule, one for each run of the top's testbench. Each log
must end its run with BENCH PASS and a CLOSE RULE line without violations: the testbench's check of
the rule at the engines' close ports. The script then computes every slice's close again from the
run's CLOSE_TRACE lines with the model's close_cycles, which states the same rule of Bracken-TRK
interface ("When a slice closes" under "Engine ports"), and compares them with the closes seen at
the ports.
"""

import argparse
import re
import sys
from dataclasses import dataclass, field
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))
import trk_model as model  # noqa: E402

TRACE = re.compile(r"^CLOSE_TRACE (\d+) (CORE_RESET|LINK_RESET|HEAD|START|CLOSE)((?: \d+)*)$")
SUMMARY = re.compile(r"^CLOSE RULE .*; (\d+) violations$")
FAILURE = re.compile(r"^(BENCH FAIL|ERROR( at |: )|%Error)")


@dataclass
class Slice:
    engine: int
    cycle: int
    start: int
    end: int
    expected: int = None
    seen: int = None


@dataclass
class Epoch:
    """The slices and head words between two resets"""
    slices: list = field(default_factory=list)
    heads: list = field(default_factory=lambda: [[], [], []])
    link_reset: int = None
    core_reset: int = None


def read_log(path):
    """The epochs, the closes by engine, the last cycle, and the testbench's verdict and violations"""
    epochs = [Epoch()]
    closes = [[], [], [], []]
    last_cycle = 0
    passed = False
    failures = []
    violations = None
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if line.startswith("CLOSE_TRACE"):
                match = TRACE.match(line)
                if not match:
                    sys.exit(f"{path}: trace line not understood: {line}")
                cycle = int(match.group(1))
                kind = match.group(2)
                fields = [int(value) for value in match.group(3).split()]
                last_cycle = cycle
                if kind == "CORE_RESET":
                    epochs[-1].core_reset = cycle
                    epochs.append(Epoch())
                elif kind == "LINK_RESET":
                    epochs[-1].link_reset = cycle
                    epochs.append(Epoch())
                elif kind == "HEAD":
                    epochs[-1].heads[fields[0] - 1].append((cycle, fields[1]))
                elif kind == "START":
                    epochs[-1].slices.append(Slice(fields[0], cycle, fields[1], fields[2]))
                else:
                    closes[fields[0]].append(cycle)
            elif line == "BENCH PASS":
                passed = True
            elif FAILURE.match(line):
                failures.append(line)
            elif line.startswith("CLOSE RULE"):
                match = SUMMARY.match(line)
                if not match:
                    sys.exit(f"{path}: line not understood: {line}")
                violations = int(match.group(1))
    return epochs, closes, last_cycle, passed, failures, violations


def expect(epoch, last_cycle):
    """Set each slice's close by the model's rule, in the model's time"""
    if not epoch.slices:
        return
    origin = epoch.slices[0].start
    started = origin
    ends = []
    for opened in epoch.slices:
        started = model.unwrap(opened.start, started)
        ends.append(started + (opened.end - opened.start) % model.TIME_MODULUS)
    arrivals = []
    for station in epoch.heads:
        times = []
        previous = origin
        for cycle, stamp in station:
            previous = model.unwrap(stamp, previous)
            times.append((cycle, previous))
        arrivals.append(times)
    closes = model.close_cycles([(opened.cycle, end) for opened, end in zip(epoch.slices, ends)], arrivals,
                                epoch.link_reset)
    for opened, close in zip(epoch.slices, closes):
        # a core reset clears the open slices, and a close after the run's end is not seen
        cut = epoch.core_reset if epoch.core_reset is not None else last_cycle + 1
        opened.expected = close if close is not None and close < cut else None


def check(path):
    epochs, closes, last_cycle, passed, failures, violations = read_log(path)
    problems = []
    if not passed or failures:
        problems.append(f"the testbench run did not pass: {failures[0] if failures else 'no BENCH PASS'}")
    if violations is None:
        problems.append("no CLOSE RULE line")
    elif violations:
        problems.append(f"{violations} violations of the close rule at the ports")
    slices = [opened for epoch in epochs for opened in epoch.slices]
    for epoch in epochs:
        expect(epoch, last_cycle)

    # a slice's close is the first at its engine after its start and before the engine's next start
    for opened in slices:
        following = [other.cycle for other in slices if other.engine == opened.engine and other.cycle > opened.cycle]
        until = min(following) if following else last_cycle + 1
        opened.seen = next((cycle for cycle in closes[opened.engine] if opened.cycle <= cycle < until), None)
        if opened.seen != opened.expected:
            problems.append(f"slice started in cycle {opened.cycle} at engine {opened.engine}: closed in cycle "
                            f"{opened.seen}, the model's rule gives {opened.expected}")
    matched = {(opened.engine, opened.seen) for opened in slices if opened.seen is not None}
    stray = sum(len(cycles) for cycles in closes) - len(matched)
    if stray:
        problems.append(f"{stray} closes belong to no slice")
    checked = sum(1 for opened in slices if opened.expected is not None)
    return problems, len(slices), checked


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    checking = commands.add_parser("check", help="check the logs of tb_close_rule")
    checking.add_argument("logs", nargs="+", type=Path)
    arguments = parser.parse_args()

    failed = 0
    for path in arguments.logs:
        problems, slices, checked = check(path)
        verdict = "pass" if not problems else "FAIL"
        print(f"{path.name}: {slices} slices, {checked} closes by the model's rule compared: {verdict}")
        for problem in problems[:10]:
            print(f"  {problem}")
        if len(problems) > 10:
            print(f"  and {len(problems) - 10} more")
        failed += bool(problems)
    print(f"{len(arguments.logs) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
