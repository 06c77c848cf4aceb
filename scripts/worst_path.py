#!/usr/bin/env python3
"""The worst setup path of a timing report, as a list of its instances for a layout picture.

    worst_path.py SETUP_RPT OUTPUT

Reads an OpenSTA full report of setup paths (report_checks -path_delay max -format
full_clock_expanded) and takes the path of least slack outside the asynchronous group (recovery and
removal checks). OUTPUT gets header lines starting with '# ' (startpoint, endpoint, path group,
slack, stages, clock tree cells left out, the report read), then one line for each instance of the
data path from the launch register to the capture register: INSTANCE CELL PIN DELAY_NS, where PIN
is the pin the report shows (the launch register's output, each cell's output, the capture
register's data input) and DELAY_NS the delay to it. The clock tree cells of the launch and capture
clocks are only counted.

Fails on a missing file, a report without a path outside the asynchronous group, a line of a data
path that is none of the known forms, or a path without instances.
"""

import re
import sys

# A pin of an instance: ... DELAY TIME EDGE INSTANCE/PIN (CELL); instance names keep $ [ ] . as read
PIN = re.compile(r"^\s*(?:-?[\d.]+\s+)*?(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]\s+(\S+)/([^/\s]+)\s+\(([^)]+)\)\s*$")
# The other lines of a path's arrival and clock sections
KNOWN = re.compile(r"^\s*(?:-?[\d.]+\s+)*(?:[\^v]\s+\S+ \((?:in|out)\)|[\^v]?\s*(?:input|output) external delay"
                   r"|clock \S+ \((?:rise|fall) edge\)|clock source latency|clock network delay \(\w+\)"
                   r"|time borrowed from endpoint)\s*$")
SLACK = re.compile(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", re.M)


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def read_paths(text):
    """Split the report into paths: [(header fields, table lines, slack, verdict)]."""
    paths = []
    for block in re.split(r"^(?=Startpoint: )", text, flags=re.M)[1:]:
        fields = dict(re.findall(r"^(Startpoint|Endpoint|Path Group): (\S+)", block, re.M))
        slack = SLACK.search(block)
        if len(fields) != 3 or not slack:
            fail(f"a path without its startpoint, endpoint, group or slack: {block.splitlines()[0]}")
        table = re.split(r"^-+$", block, maxsplit=1, flags=re.M)[-1].splitlines()
        paths.append((fields, table, float(slack.group(1)), slack.group(2)))
    return paths


def clock_cells(lines, register):
    """Count the clock tree cells before the register's clock pin; return the count and the rest."""
    count = 0
    for index, line in enumerate(lines):
        pin = PIN.match(line)
        if pin and pin.group(3) == register:
            return count, lines[index + 1:]
        if pin:
            count += 1
        elif not KNOWN.match(line):
            fail(f"unknown line in the clock path: {line.strip()}")
        if "external delay" in line:
            # A path from an input port: its data starts here
            return count, lines[index + 1:]
    fail(f"no clock pin of {register} in the clock path")


def data_path(fields, table):
    """Return the path's data instances [(instance, cell, pin, delay)] and its clock cell counts."""
    ends = [i for i, line in enumerate(table) if "data arrival time" in line]
    edges = [i for i, line in enumerate(table) if re.search(r"clock \S+ \((rise|fall) edge\)", line)]
    if not ends or len(edges) < 2:
        fail(f"the path to {fields['Endpoint']} has no arrival time or no capture clock")
    arrival = [line for line in table[:ends[0]] if line.strip()]
    launch, rest = clock_cells(arrival, fields["Startpoint"])
    stages = []
    for line in rest:
        pin = PIN.match(line)
        if pin:
            stages.append((pin.group(3), pin.group(5), pin.group(4), pin.group(1)))
        elif not KNOWN.match(line):
            fail(f"unknown line in the data path: {line.strip()}")
    # The capture clock starts at its edge, after the arrival time
    capture, _ = clock_cells([line for line in table[edges[-1]:] if line.strip()], fields["Endpoint"])
    return stages, launch, capture


def main():
    if len(sys.argv) != 3:
        fail("usage: worst_path.py SETUP_RPT OUTPUT")
    try:
        with open(sys.argv[1]) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read {sys.argv[1]}: {error.strerror}")
    paths = [path for path in read_paths(text) if path[0]["Path Group"] != "asynchronous"]
    if not paths:
        fail(f"{sys.argv[1]} has no setup path outside the asynchronous group")
    fields, table, slack, verdict = min(paths, key=lambda path: path[2])
    stages, launch, capture = data_path(fields, table)
    if not stages:
        fail(f"the path from {fields['Startpoint']} to {fields['Endpoint']} has no instances")

    # Stages are the cells between the registers (or ports) at the path's ends
    logic = [stage for stage in stages if stage[0] not in (fields["Startpoint"], fields["Endpoint"])]
    with open(sys.argv[2], "w") as out:
        out.write(f"# startpoint: {fields['Startpoint']}\n")
        out.write(f"# endpoint: {fields['Endpoint']}\n")
        out.write(f"# path group: {fields['Path Group']}\n")
        out.write(f"# slack: {slack:.4f} ns ({verdict})\n")
        out.write(f"# stages: {len(logic)} logic cells between the launch and capture registers\n")
        out.write(f"# clock tree cells left out: {launch} launch, {capture} capture\n")
        out.write(f"# report: {sys.argv[1]}\n")
        for instance, cell, pin, delay in stages:
            out.write(f"{instance} {cell} {pin} {delay}\n")
    print(f"Worst path {fields['Startpoint']} -> {fields['Endpoint']}: slack {slack:.4f} ns, "
          f"{len(logic)} stages, written to {sys.argv[2]}")


if __name__ == "__main__":
    main()
