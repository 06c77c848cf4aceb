#!/usr/bin/env python3
"""Count the repairs of each layout stage from the stages' logs.

For each stage log given as STAGE=LOG, sums the buffers that the repairs inserted (design and
timing repair, hold buffers and port buffers), the instances that they resized, and reads the
stage's closing summary (cells and cell area, spares aside). Prints one table row for each stage
with the area added since the stage before, and writes the rows to --csv.

With --commands OUT, also writes one row for each repair that the flow reports on its own line
("Repaired LABEL: ...", flow_repair in flow/lib/flow.tcl, from release 1.8): the buffers and
inverters, delay cells and other cells that it inserted and removed, the cells that it resized, the
cell area that it added, and the setup and hold before and after it. A stage log with none of these
lines (release 1.7 and earlier) gives no rows there.

Fails where a log is missing or has no closing summary, or a repair's line does not parse.

Usage: repair_edits.py --csv OUT [--commands OUT] STAGE=LOG...
"""

import argparse
import csv
import re
import sys

INSERTED = re.compile(r"Inserted (\d+) (?:\S+ )?(?:hold |input |output )?buffers")
RESIZED = re.compile(r"Resized (\d+) instances")
REPAIR = re.compile(r"^Repaired (.+?): (.*)$", re.M)
REPAIR_FIELDS = re.compile(
    r"^buffer inserted (\d+) \((\d+) um2\) removed (\d+) \((\d+) um2\), "
    r"delay inserted (\d+) \((\d+) um2\) removed (\d+) \((\d+) um2\), "
    r"other inserted (\d+) \((\d+) um2\) removed (\d+) \((\d+) um2\), "
    r"resized (\d+) \(([+-]\d+) um2\), area ([+-]\d+) um2; "
    r"setup (\S+) to (\S+) ns, hold (\S+) to (\S+) ns$")
COMMAND_COLUMNS = ["stage", "repair", "buffers_inserted", "buffer_area_um2", "buffers_removed", "buffer_area_removed_um2",
                   "delay_cells_inserted", "delay_area_um2", "delay_cells_removed", "delay_area_removed_um2",
                   "other_inserted", "other_area_um2", "other_removed", "other_area_removed_um2",
                   "cells_resized", "resized_area_um2", "area_added_um2",
                   "setup_before_ns", "setup_after_ns", "hold_before_ns", "hold_after_ns"]
SUMMARY = re.compile(r"^slow setup WNS (\S+) ns TNS \S+ ns, fast hold WNS (\S+) ns; (\d+) cells of (\d+) um2", re.M)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--csv", required=True)
    parser.add_argument("--commands")
    parser.add_argument("stages", nargs="+")
    args = parser.parse_args()
    rows = []
    commands = []
    before = None
    for entry in args.stages:
        stage, _, path = entry.partition("=")
        try:
            with open(path) as stream:
                text = stream.read()
        except OSError as error:
            print(f"FAIL: {stage}: {error}")
            return 2
        summaries = SUMMARY.findall(text)
        if not summaries:
            print(f"FAIL: {stage}: {path} has no closing summary")
            return 2
        for label, fields in REPAIR.findall(text):
            match = REPAIR_FIELDS.match(fields)
            if not match:
                print(f"FAIL: {stage}: the line of repair {label!r} does not parse: {fields}")
                return 2
            commands.append(dict(zip(COMMAND_COLUMNS, [stage, label, *match.groups()])))
        setup, hold, cells, area = summaries[-1]
        row = {"stage": stage, "buffers_inserted": sum(int(n) for n in INSERTED.findall(text)),
               "cells_resized": sum(int(n) for n in RESIZED.findall(text)), "cells": int(cells),
               "cell_area_um2": int(area), "area_added_um2": "" if before is None else int(area) - before,
               "setup_ns": setup, "hold_ns": hold}
        before = int(area)
        rows.append(row)
    with open(args.csv, "w", newline="") as stream:
        writer = csv.DictWriter(stream, fieldnames=list(rows[0]))
        writer.writeheader()
        writer.writerows(rows)
    if args.commands:
        with open(args.commands, "w", newline="") as stream:
            writer = csv.DictWriter(stream, fieldnames=COMMAND_COLUMNS)
            writer.writeheader()
            writer.writerows(commands)
        print(f"{'stage':<8} {'repair':<26} {'buffers':>12} {'delay':>10} {'other':>12} {'resized':>14} {'area':>8} {'setup':>15} {'hold':>15}")
        for row in commands:
            print(f"{row['stage']:<8} {row['repair']:<26} {row['buffers_inserted'] + '/-' + row['buffers_removed']:>12} "
                  f"{row['delay_cells_inserted']:>10} {row['other_inserted'] + '/-' + row['other_removed']:>12} "
                  f"{row['cells_resized'] + ' ' + row['resized_area_um2']:>14} {row['area_added_um2']:>8} "
                  f"{row['setup_before_ns'] + '>' + row['setup_after_ns']:>15} {row['hold_before_ns'] + '>' + row['hold_after_ns']:>15}")
    print(f"{'stage':<8} {'buffers':>8} {'resized':>8} {'cells':>7} {'area um2':>9} {'added':>7} {'setup':>7} {'hold':>7}")
    for row in rows:
        print(f"{row['stage']:<8} {row['buffers_inserted']:>8} {row['cells_resized']:>8} {row['cells']:>7} "
              f"{row['cell_area_um2']:>9} {str(row['area_added_um2']):>7} {row['setup_ns']:>7} {row['hold_ns']:>7}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
