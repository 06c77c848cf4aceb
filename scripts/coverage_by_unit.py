#!/usr/bin/env python3
"""Line and branch coverage of each RTL file, from the coverage data of sign-off's testbench runs"""

import argparse
import pathlib
import shutil
import subprocess
import sys
import tempfile


def read_info(path):
    units = {}
    unit = None
    for line in path.read_text().splitlines():
        if line.startswith("SF:"):
            unit = units.setdefault(line[3:], {"lines": {}, "branches": {}})
        elif line.startswith("DA:"):
            number, hits = line[3:].split(",")[:2]
            unit["lines"][int(number)] = max(unit["lines"].get(int(number), 0), int(hits))
        elif line.startswith("BRDA:"):
            number, block, branch, hits = line[5:].split(",")
            key = (int(number), block, branch)
            taken = 0 if hits == "-" else int(hits)
            unit["branches"][key] = max(unit["branches"].get(key, 0), taken)
        elif line.startswith(("TN:", "FN:", "FNDA:", "FNF:", "FNH:", "LF:", "LH:", "BRF:", "BRH:")) \
                or line == "end_of_record" or not line:
            continue
        else:
            sys.exit(f"coverage_by_unit: unparsed line in {path}: {line}")
    return units


def percent(hit, total):
    return f"{100.0 * hit / total:.2f}%" if total else "none"


def unit_rows(folder):
    data = sorted(pathlib.Path(folder).glob("line0/*.dat"))
    if not data:
        sys.exit(f"coverage_by_unit: no run's coverage data in {folder}/line0")
    print(f"Reading {len(data)} runs' coverage data from {folder}", file=sys.stderr)

    # Merge the runs into one trace file
    with tempfile.TemporaryDirectory() as work:
        info = pathlib.Path(work) / "merged.info"
        subprocess.run(["verilator_coverage", "--write-info", str(info)] + [str(path) for path in data],
                       check=True, stdout=subprocess.DEVNULL)
        units = read_info(info)

    # Keep the RTL, one row a file
    rows = {}
    for name, unit in units.items():
        if "/rtl/" not in name:
            continue
        lines = unit["lines"]
        branches = unit["branches"]
        rows[pathlib.Path(name).stem] = (len(lines), sum(1 for hits in lines.values() if hits),
                                         len(branches), sum(1 for hits in branches.values() if hits))
    if not rows:
        sys.exit(f"coverage_by_unit: no RTL file in the coverage data of {folder}")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", help="sign-off's coverage folder of one level, earlier run")
    parser.add_argument("after", help="the same of the later run")
    args = parser.parse_args()
    if not shutil.which("verilator_coverage"):
        sys.exit("coverage_by_unit: verilator_coverage is not on the path")
    before = unit_rows(args.before)
    after = unit_rows(args.after)

    # Add the totals of each run
    for rows in (before, after):
        rows["all"] = tuple(sum(row[k] for row in rows.values()) for k in range(4))
    names = sorted((set(before) | set(after)) - {"all"}) + ["all"]
    empty = (0, 0, 0, 0)

    # Write one row a unit: lines and branches, each reached before and after
    header = ("Unit", "Lines", "Reached before", "Reached after", "Branches", "Taken before", "Taken after")
    table = [header]
    for name in names:
        old = before.get(name, empty)
        new = after.get(name, empty)
        table.append((name, f"{new[0]}" if old[0] == new[0] else f"{old[0]} / {new[0]}",
                      f"{old[1]} ({percent(old[1], old[0])})", f"{new[1]} ({percent(new[1], new[0])})",
                      f"{new[2]}" if old[2] == new[2] else f"{old[2]} / {new[2]}",
                      f"{old[3]} ({percent(old[3], old[2])})", f"{new[3]} ({percent(new[3], new[2])})"))
    widths = [max(len(row[k]) for row in table) for k in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    for index, row in enumerate(table):
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
        if index == 0:
            print(rule)
    print(rule)


if __name__ == "__main__":
    main()
