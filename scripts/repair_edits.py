#!/usr/bin/env python3
"""Count the repairs of each layout stage from the stages' logs.

For each stage log given as STAGE=LOG, sums the buffers that the repairs inserted (design and
timing repair, hold buffers and port buffers), the instances that they resized, and reads the
stage's closing summary (cells and cell area, spares aside). Prints one table row for each stage
with the area added since the stage before, and writes the rows to --csv.

Fails where a log is missing or has no closing summary.

Usage: repair_edits.py --csv OUT STAGE=LOG...
"""

import argparse
import csv
import re
import sys

INSERTED = re.compile(r"Inserted (\d+) (?:\S+ )?(?:hold |input |output )?buffers")
RESIZED = re.compile(r"Resized (\d+) instances")
SUMMARY = re.compile(r"^slow setup WNS (\S+) ns TNS \S+ ns, fast hold WNS (\S+) ns; (\d+) cells of (\d+) um2", re.M)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--csv", required=True)
    parser.add_argument("stages", nargs="+")
    args = parser.parse_args()
    rows = []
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
    print(f"{'stage':<8} {'buffers':>8} {'resized':>8} {'cells':>7} {'area um2':>9} {'added':>7} {'setup':>7} {'hold':>7}")
    for row in rows:
        print(f"{row['stage']:<8} {row['buffers_inserted']:>8} {row['cells_resized']:>8} {row['cells']:>7} "
              f"{row['cell_area_um2']:>9} {str(row['area_added_um2']):>7} {row['setup_ns']:>7} {row['hold_ns']:>7}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
