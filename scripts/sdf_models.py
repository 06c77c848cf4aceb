#!/usr/bin/env python3
"""Fit the timer's SDF to the kit's simulation models of the memories, and leave out the checks of
the synchronizers' first flops.

Usage: sdf_models.py TIMER_SDF CROSSINGS OUT_SDF LEFT_OUT

The kit's timed memory models differ from the memories' Liberty in three ways, and each row that
they do not take would keep the model's own placeholder of 1 ns:

- The Liberty gives the read delay from the port clock only (A_CLK to A_DOUT); the model has a
  second path from the BIST clock (A_BIST_CLK to A_DOUT), which the design ties to the same clock.
  The BIST clock's path gets the port clock's delays.
- The Liberty puts each check's condition (sdf_cond) on both events; the model's checks carry it on
  the clock event alone. The condition is kept on the clock event. Checks without a condition (the
  memory enables) are taken as they are.
- The Liberty conditions the mask checks on every access (*_RW_ACCESS), the model on writes
  (*_W_ACCESS). The model's condition is taken; the design ties every mask pin.

CROSSINGS lists the pins that paths from another clock reach, one "pin from to" a line.
Those on a synchronizer's flops, which trk_sync and trk_reset_sync name meta and held, lose the
checks of that pin: their data (or reset) is asynchronous by design. The other crossing pins,
whose data stands still while it crosses, keep their checks.

A wire into one of the top's own ports whose every value is zero is left out, and listed in
LEFT_OUT, one row a line. Such a row is meaningless: a port's wire has no delay unless a row gives
it one, so a row of zero changes nothing. The simulator, which times in picoseconds, builds no wire
for it and counts it as not applied (seen with values of 0 and 0.0004 ns; 0.0005 ns applied). The
timer writes zero where the wire's delay is under half a picosecond, as on an output port whose
driver sits at the pin, and then one value for both edges. Zero rows into cells' pins are kept:
they are applied.
"""

import gzip
import re
import sys

SYNCHRONIZER = re.compile(r"\.(meta|held)(\[\d+\])?\$")
# A check's first event: an edge of a pin, or the pin alone
CHECK_PIN = re.compile(
    r"^\s*\((?:SETUP|HOLD|SETUPHOLD|RECOVERY|REMOVAL|RECREM) (?:\((?:posedge|negedge) ([\w\[\]]+)\)|([\w\[\]]+)) ")
MACRO_IOPATH = re.compile(r"^(\s*)\(IOPATH ([AB])_CLK (\S+) (.*)\)$")
PLAIN_CHECK = re.compile(r"^\s*\((SETUP|HOLD) \((posedge|negedge) [\w\[\]]+\) \(posedge \w+\) \(.*\)\)$")
# The data event is an edge of a pin, or the pin alone where both edges have one limit
MACRO_CHECK = re.compile(
    r"^(\s*)\((SETUP|HOLD) \(COND (\w+) (\((?:posedge|negedge) ([\w\[\]]+)\)|([\w\[\]]+))\) "
    r"\(COND (\w+) \((posedge [AB]_(?:BIST_)?CLK)\)\) (\(.*\))\)$")
# A wire: source pin, destination pin and the values; a destination without an unescaped divider
# is a port of the top
INTERCONNECT = re.compile(r"^\s*\(INTERCONNECT (\S+) (\S+) (.*)\)$")
DIVIDER = re.compile(r"(?<!\\)/")
NUMBER = re.compile(r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?")


def zero_port_wire(line):
    """Return whether a row is a wire into a port of the top whose every value is zero."""
    match = INTERCONNECT.match(line.rstrip("\n"))
    if not match or DIVIDER.search(match.group(2)):
        return False
    values = NUMBER.findall(match.group(3))
    return bool(values) and all(float(value) == 0 for value in values)


def unescape(name):
    return name.replace("\\", "")


def read_crossings(path):
    """Return {instance: set of pins} of the synchronizers' crossing pins, and the others' count."""
    synchronizers = {}
    others = 0
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            instance, pin = fields[0].rsplit("/", 1)
            if SYNCHRONIZER.search(instance):
                synchronizers.setdefault(instance, set()).add(pin)
            else:
                others += 1
    return synchronizers, others


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: sdf_models.py TIMER_SDF CROSSINGS OUT_SDF LEFT_OUT")
    timer_sdf, crossings_file, out_sdf, left_out_file = sys.argv[1:]
    synchronizers, others = read_crossings(crossings_file)

    counts = {"macros": 0, "bist paths": 0, "macro checks": 0, "mask checks": 0, "dropped checks": 0}
    seen_synchronizers = set()
    celltype = None
    instance = None
    macro = False
    problems = []
    left_out = []

    opener = gzip.open if timer_sdf.endswith(".gz") else open
    with opener(timer_sdf, "rt") as source, open(out_sdf, "w") as out:
        for line in source:
            stripped = line.strip()
            if stripped.startswith("(INTERCONNECT "):
                # A zero wire into a port of the top delays by nothing: see the module's notes
                if zero_port_wire(line):
                    left_out.append(stripped)
                    continue
            elif stripped.startswith("(CELLTYPE "):
                celltype = stripped.split('"')[1]
                macro = celltype.startswith("RM_IHPSG13_")
                if macro:
                    counts["macros"] += 1
            elif stripped.startswith("(INSTANCE"):
                instance = unescape(stripped[len("(INSTANCE"):].rstrip(")").strip())
            elif macro and stripped.startswith("(IOPATH "):
                match = MACRO_IOPATH.match(line.rstrip("\n"))
                if match:
                    indent, port, output, values = match.groups()
                    out.write(line)
                    out.write(f"{indent}(IOPATH {port}_BIST_CLK {output} {values})\n")
                    counts["bist paths"] += 1
                    continue
            elif macro and (stripped.startswith("(SETUP ") or stripped.startswith("(HOLD ")):
                if PLAIN_CHECK.match(line):
                    out.write(line)
                    continue
                match = MACRO_CHECK.match(line.rstrip("\n"))
                if not match:
                    problems.append(f"{instance}: check not in the expected form: {stripped}")
                    out.write(line)
                    continue
                indent, kind, data_cond, data_event, edge_pin, bare_pin, clock_cond, clock_event, value = \
                    match.groups()
                pin = edge_pin or bare_pin
                if data_cond != clock_cond:
                    problems.append(f"{instance}: check with two conditions: {stripped}")
                if re.match(r"[AB]_(BIST_)?BM\[", pin):
                    clock_cond = clock_cond.replace("_RW_ACCESS", "_W_ACCESS")
                    counts["mask checks"] += 1
                out.write(f"{indent}({kind} {data_event} (COND {clock_cond} ({clock_event})) {value})\n")
                counts["macro checks"] += 1
                continue
            elif instance in synchronizers:
                match = CHECK_PIN.match(line)
                if match and (match.group(1) or match.group(2)) in synchronizers[instance]:
                    seen_synchronizers.add(instance)
                    counts["dropped checks"] += 1
                    continue
            out.write(line)

    with open(left_out_file, "w") as handle:
        for row in left_out:
            handle.write(row + "\n")

    missing = sorted(set(synchronizers) - seen_synchronizers)
    for name in missing:
        problems.append(f"synchronizer {name} has no check of {', '.join(sorted(synchronizers[name]))}")
    if counts["macros"] == 0 or counts["bist paths"] == 0:
        problems.append("no memory with a read delay was found")

    print(f"Memories: {counts['macros']}, BIST clock read paths added: {counts['bist paths']}, "
          f"checks with the condition on the clock event: {counts['macro checks']} "
          f"({counts['mask checks']} mask checks on writes)")
    print(f"Synchronizer pins without checks: {sum(len(p) for p in synchronizers.values())} on "
          f"{len(synchronizers)} flops ({counts['dropped checks']} checks left out); other crossing pins "
          f"keep their checks: {others}")
    print(f"Wires of zero delay into the top's ports left out: {len(left_out)}, listed in {left_out_file}")
    for problem in problems[:20]:
        print(f"ERROR: {problem}")
    if problems:
        sys.exit(f"{len(problems)} problems; {out_sdf} is not fit for the models")
    print(f"Wrote {out_sdf}")


if __name__ == "__main__":
    main()
