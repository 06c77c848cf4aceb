#!/usr/bin/env python3
"""Split a flat synthesized netlist's cells and area by RTL unit.

Registers, clock gates and macros carry their unit in their instance names (u_generator.x[3]...);
the combinational cells that synthesis names by number do not. Each of those is given to the unit
of the first register, clock gate, macro or output port that it feeds, found by walking the fan-in
cones back from every such endpoint, in the order of the endpoints' names, through combinational
cells only. A cell that feeds nothing is left in "unread". The unit is the instance name up to its
second dot-separated level (u_fit.g_lane[0]...) or its first (u_generator...); a register of the
level's own logic (no u_ prefix) counts as "top level". Cell sizes come from the cells' LEF.

Prints each unit's registers, cells and cell area (macros apart), with the totals, and writes them
to --csv. Fails where the netlist holds a cell that the LEF does not size or whose pins it does not
give directions, or no module.

Usage: unit_area.py --lef CELLS.lef --csv OUT NETLIST.v [--depth N]
"""

import argparse
import csv
import re
import sys
from collections import defaultdict

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\(\s*$")
PIN = re.compile(r"^\s*\.(\w+)\((.*)\),?\s*$")
SEQUENTIAL = re.compile(r"^sg13g2_(s?dfr|dll|dlh|sdf|s?lgcp|sighold)")


def read_lef(path):
    text = open(path).read()
    cells = {}
    for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
        body = match.group(2)
        size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
        outputs = set(re.findall(r"PIN (\S+)\s+DIRECTION OUTPUT", body))
        inputs = set(re.findall(r"PIN (\S+)\s+DIRECTION INPUT", body))
        cells[match.group(1)] = (float(size.group(1)) * float(size.group(2)) if size else 0.0, outputs, inputs)
    return cells


def unit_of(name, depth):
    name = name.lstrip("\\")
    if not name.startswith("u_"):
        return "top level"
    parts = name.split(".")
    keep = parts[:depth] if len(parts) > depth else parts[:-1]
    unit = ".".join(keep) if keep else parts[0]
    return re.sub(r"\[\d+\]", "[*]", unit)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--csv", required=True)
    parser.add_argument("--depth", type=int, default=1)
    parser.add_argument("netlist")
    args = parser.parse_args()
    try:
        library = read_lef(args.lef)
        lines = open(args.netlist).read().splitlines()
    except OSError as error:
        print(f"FAIL: {error}")
        return 2
    if not any(line.startswith("module ") for line in lines):
        print(f"FAIL: {args.netlist} has no module")
        return 2
    instances = {}
    current = None
    for line in lines:
        match = INSTANCE.match(line)
        if match and not line.strip().startswith(("module", "input", "output", "wire", "assign")):
            current = (match.group(2), match.group(1))
            instances[current[0]] = (current[1], {})
            continue
        if current:
            pin = PIN.match(line)
            if pin:
                instances[current[0]][1][pin.group(1)] = pin.group(2).strip()
            elif line.strip() == ");":
                current = None
    driver = {}
    for name, (master, pins) in instances.items():
        if master in library:
            outputs = library[master][1]
        elif master.startswith("sg13g2_"):
            print(f"FAIL: cell {master} of {name} is not in the LEF")
            return 2
        else:
            outputs = set()
        for pin, net in pins.items():
            if pin in outputs:
                driver[net] = name
    ports = [m.group(1) for line in lines for m in [re.match(r"^\s*output\s+(?:\[\d+:\d+\]\s+)?(\w+);", line)] if m]
    owner = {}
    endpoints = []
    for name, (master, pins) in instances.items():
        if not master.startswith("sg13g2_") or SEQUENTIAL.match(master):
            endpoints.append((unit_of(name, args.depth), name))
    def claim(stack, unit):
        """Give every combinational cell in the fan-in of the nets on STACK, not yet owned, to UNIT."""
        while stack:
            cell = driver.get(stack.pop())
            if cell is None or cell in owner:
                continue
            master = instances[cell][0]
            if not master.startswith("sg13g2_") or SEQUENTIAL.match(master):
                continue
            owner[cell] = unit
            stack.extend(net for pin, net in instances[cell][1].items() if pin in library[master][2])

    for unit, name in sorted(endpoints, key=lambda item: item[1]):
        owner[name] = unit
        claim([net for pin, net in instances[name][1].items()
               if instances[name][0] not in library or pin in library[instances[name][0]][2]], unit)
    for port in ports:
        claim([port] + [f"{port}[{i}]" for i in range(256)], "ports")
    totals = defaultdict(lambda: [0, 0, 0.0])
    for name, (master, pins) in instances.items():
        if not master.startswith("sg13g2_"):
            continue
        unit = owner.get(name, "unread")
        totals[unit][1] += 1
        totals[unit][2] += library[master][0]
        if SEQUENTIAL.match(master) and "lgcp" not in master:
            totals[unit][0] += 1
    rows = [{"unit": unit, "registers": values[0], "cells": values[1], "cell_area_um2": round(values[2])}
            for unit, values in sorted(totals.items(), key=lambda item: -item[1][2])]
    rows.append({"unit": "total", "registers": sum(r["registers"] for r in rows), "cells": sum(r["cells"] for r in rows),
                 "cell_area_um2": sum(r["cell_area_um2"] for r in rows)})
    with open(args.csv, "w", newline="") as stream:
        writer = csv.DictWriter(stream, fieldnames=list(rows[0]))
        writer.writeheader()
        writer.writerows(rows)
    print(f"{'unit':<40} {'registers':>9} {'cells':>7} {'area um2':>9}")
    for row in rows:
        print(f"{row['unit']:<40} {row['registers']:>9} {row['cells']:>7} {row['cell_area_um2']:>9}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
