#!/usr/bin/env python3
"""Compare each layout stage's reading of setup and hold with the routed reading, endpoint by endpoint.

Reads the tables of scripts/stage_slacks.tcl, one for each stage (STAGE=TSV, in flow order), and
takes the last one as the routed reading. For setup at the slow corner and hold at the fast corner,
picks the COUNT endpoints with the least routed slack (data checks only: setup and hold) and gives,
for each stage, the stage's own worst slack over all endpoints, and over the picked endpoints that
the stage timed: the mean, median, least and largest of (stage slack - routed slack), and the mean
difference of its parts: the arrival at the path's start pin (the launching clock's latency and,
from a register, its clock to output), the data path from there, and the capturing clock's delay. A positive slack difference is a stage reading that routing then takes back. Writes the
rows to --csv.

Fails (exit 2) on a missing or empty table, a line that does not parse, a stage that timed none of
the picked endpoints, or a routed table without the side.

Usage: stage_slacks.py --csv OUT [--count N] STAGE=TSV...
"""

import argparse
import csv
import statistics
import sys

SIDES = {"max": ("slow", "setup"), "min": ("fast", "hold")}


def read_table(path):
    table = {"max": {}, "min": {}}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 8 or fields[0] not in SIDES:
                raise ValueError(f"{path}:{number}: not a line of a stage table: {line.strip()!r}")
            side, corner, check, slack, endpoint = fields[:5]
            if corner != SIDES[side][0]:
                raise ValueError(f"{path}:{number}: {side} read at {corner}")
            try:
                value, launch, arrival, capture = (float(field) for field in (slack, *fields[5:]))
            except ValueError:
                raise ValueError(f"{path}:{number}: a figure is no number: {line.strip()!r}") from None
            if check in ("setup", "hold") and (endpoint not in table[side] or value < table[side][endpoint][0]):
                table[side][endpoint] = (value, launch, arrival - launch, capture)
    if not table["max"] and not table["min"]:
        raise ValueError(f"{path}: no endpoint")
    return table


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--csv", required=True)
    parser.add_argument("--count", type=int, default=200)
    parser.add_argument("stages", nargs="+")
    args = parser.parse_args()
    tables = []
    try:
        for entry in args.stages:
            stage, _, path = entry.partition("=")
            if not path:
                raise ValueError(f"{entry}: give STAGE=TSV")
            tables.append((stage, read_table(path)))
    except (OSError, ValueError) as error:
        print(f"FAIL: {error}")
        return 2
    routed_stage, routed = tables[-1]
    rows = []
    for side, (corner, check) in SIDES.items():
        if not routed[side]:
            print(f"FAIL: the routed table ({routed_stage}) has no {check}")
            return 2
        picked = sorted(routed[side], key=lambda end: routed[side][end][0])[:args.count]
        for stage, table in tables:
            common = [end for end in picked if end in table[side]]
            if not common:
                print(f"FAIL: {stage} timed none of the {len(picked)} picked {check} endpoints")
                return 2
            differences = [table[side][end][0] - routed[side][end][0] for end in common]
            parts = [statistics.fmean(table[side][end][index] - routed[side][end][index] for end in common)
                     for index in (1, 2, 3)]
            rows.append({"check": check, "corner": corner, "stage": stage,
                         "stage_worst_ns": f"{min(value[0] for value in table[side].values()):.3f}",
                         "endpoints": len(common),
                         "mean_ns": f"{statistics.fmean(differences):+.3f}",
                         "median_ns": f"{statistics.median(differences):+.3f}",
                         "least_ns": f"{min(differences):+.3f}",
                         "largest_ns": f"{max(differences):+.3f}",
                         "start_mean_ns": f"{parts[0]:+.3f}",
                         "data_path_mean_ns": f"{parts[1]:+.3f}",
                         "capture_clock_mean_ns": f"{parts[2]:+.3f}"})
    with open(args.csv, "w", newline="") as stream:
        writer = csv.DictWriter(stream, fieldnames=list(rows[0]))
        writer.writeheader()
        writer.writerows(rows)
    print(f"Stage readings against {routed_stage} on the {args.count} worst {routed_stage} endpoints (stage - {routed_stage})")
    print(f"{'check':<6} {'stage':<8} {'worst':>7} {'ends':>5} {'mean':>7} {'median':>7} {'least':>7} {'largest':>7}"
          f" {'start':>7} {'data':>7} {'capture':>7}")
    for row in rows:
        print(f"{row['check']:<6} {row['stage']:<8} {row['stage_worst_ns']:>7} {row['endpoints']:>5} {row['mean_ns']:>7} "
              f"{row['median_ns']:>7} {row['least_ns']:>7} {row['largest_ns']:>7} {row['start_mean_ns']:>7} "
              f"{row['data_path_mean_ns']:>7} {row['capture_clock_mean_ns']:>7}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
