#!/usr/bin/env python3
"""Count the cells of each layout stage by what put them in, from the stages' DEF files.

The router names the cells that its steps insert by the step: clock tree buffers (clkbuf), hold
cells (hold), the timing buffers of timing-driven placement and setup repair (rebuffer), logic that
setup repair rebuilt (remap), the limit repairs' buffers (fanout, load_slew, max_cap, max_length,
split, wire), port buffers (input, output); the flow names the antenna diodes (antenna), the spares
(spare_c) and the buffers that delay and trim the engines' clocks at the top (u_engineN_clock_...). Every other cell
is the synthesized netlist's, at whatever size the repairs left it. Filler and decap cells, tap
cells and macros are left out. For each stage given as STAGE=DEF, in flow order, prints the count
and area of each class and the change from the stage before, and writes them to --csv.

Fails where a DEF is missing or has no components, or a cell's master has no size in the LEF.

Usage: repair_classes.py --lef CELLS.lef --csv OUT STAGE=DEF...
"""

import argparse
import csv
import re
import sys

CLASSES = [
    ("clock tree buffers", ("clkbuf", "clkload")),
    ("hold cells", ("hold",)),
    ("timing buffers (placement, setup)", ("rebuffer",)),
    ("rebuilt logic (setup)", ("remap",)),
    ("limit buffers", ("fanout", "load_slew", "max_cap", "max_length", "split", "wire")),
    ("port buffers", ("input", "output")),
    ("antenna diodes", ("antenna", "ANTENNA")),
    ("spares and their ties", ("spare_c",)),
]
OTHER = "synthesized netlist"
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)", re.M)


def read_sizes(path):
    text = open(path).read()
    sizes = {}
    for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
        size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
        if size:
            sizes[match.group(1)] = float(size.group(1)) * float(size.group(2))
    if not sizes:
        raise ValueError(f"{path}: no cell sizes")
    return sizes


def class_of(name):
    if re.match(r"u_engine\d_clock_(delay|trim)", name):
        return "engine clock trims"
    for label, prefixes in CLASSES:
        if name.startswith(prefixes):
            return label
    return OTHER


def read_stage(path, sizes):
    text = open(path).read()
    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS")
    if start < 0 or end < 0:
        raise ValueError(f"{path}: no COMPONENTS section")
    counts = {}
    for name, master in COMPONENT.findall(text[start:end]):
        if master.startswith(("sg13g2_fill", "sg13g2_decap")) or not master.startswith("sg13g2_"):
            continue
        if master not in sizes:
            raise ValueError(f"{path}: master {master} of {name} has no size")
        count, area = counts.get(class_of(name), (0, 0.0))
        counts[class_of(name)] = (count + 1, area + sizes[master])
    if not counts:
        raise ValueError(f"{path}: no core cells")
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--csv", required=True)
    parser.add_argument("stages", nargs="+")
    args = parser.parse_args()
    try:
        sizes = read_sizes(args.lef)
        stages = []
        for entry in args.stages:
            stage, _, path = entry.partition("=")
            if not path:
                raise ValueError(f"{entry}: give STAGE=DEF")
            stages.append((stage, read_stage(path, sizes)))
    except (OSError, ValueError) as error:
        print(f"FAIL: {error}")
        return 2
    labels = [label for label, _ in CLASSES] + ["engine clock trims", OTHER]
    rows = []
    before = {}
    for stage, counts in stages:
        for label in labels:
            count, area = counts.get(label, (0, 0.0))
            was_count, was_area = before.get(label, (0, 0.0))
            rows.append({"stage": stage, "class": label, "cells": count, "area_um2": round(area),
                         "cells_added": count - was_count if before else "",
                         "area_added_um2": round(area - was_area) if before else ""})
        before = counts
    with open(args.csv, "w", newline="") as stream:
        writer = csv.DictWriter(stream, fieldnames=list(rows[0]))
        writer.writeheader()
        writer.writerows(rows)
    print(f"{'stage':<8} {'class':<36} {'cells':>7} {'area um2':>9} {'added':>7} {'area added':>10}")
    for row in rows:
        print(f"{row['stage']:<8} {row['class']:<36} {row['cells']:>7} {row['area_um2']:>9} {str(row['cells_added']):>7} "
              f"{str(row['area_added_um2']):>10}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
