#!/usr/bin/env python3
"""Write a copy of the extraction rules with every wire capacitance scaled for one corner.

Sign-off extracts each corner with the kit's nominal rules and scales the capacitance of the
result: 1.12 times at the slow corner (max RC) and 0.88 times at the fast corner (min RC), with
resistance nominal (the timing help's corners and parasitics). The router's repair extracts with
one rules file for every corner, so each corner's repair gets a copy made here.

A table row of the rules is a distance, then capacitances (coupling and to ground), then the
resistance per length in its last column; only the capacitances are scaled. Headings and counts
are kept. Any line that is neither a known heading nor a row of numbers stops the script.

Usage: corner_rules.py RULES SCALE OUTPUT
"""

import re
import sys

HEADING = re.compile(
    r"^(Extraction Rules for OpenRCX|DIAGMODEL (ON|OFF)|LayerCount \d+|DensityRate [\d ]+|DensityModel \d+"
    r"|Metal \d+ (RESOVER|OVER|UNDER|DIAGUNDER|OVERUNDER)( \d+)?( UNDER \d+)?"
    r"|WIDTH Table \d+ entries:(\s+[\d.eE+-]+)*|DIST count \d+ width [\d.eE+-]+|END DIST|END DensityModel \d+)$")
NUMBER = r"[-+]?(\d+\.?\d*|\.\d+)([eE][-+]?\d+)?"


def scale_rules(text, scale):
    lines = []
    rows = 0
    for number, line in enumerate(text.splitlines(), 1):
        stripped = line.strip()
        if stripped == "" or HEADING.match(stripped):
            lines.append(line)
            continue
        fields = stripped.split()
        if len(fields) < 3 or not all(re.fullmatch(NUMBER, field) for field in fields):
            raise SystemExit(f"corner_rules: line {number} is neither a heading nor a table row: {line!r}")
        values = [fields[0]] + [repr(float(field) * scale) for field in fields[1:-1]] + [fields[-1]]
        lines.append(" ".join(values))
        rows += 1
    if rows == 0:
        raise SystemExit("corner_rules: the rules hold no table row")
    return "\n".join(lines) + "\n", rows


def main():
    if len(sys.argv) != 4:
        raise SystemExit(__doc__)
    rules, scale, output = sys.argv[1], float(sys.argv[2]), sys.argv[3]
    if not 0.5 < scale < 2.0:
        raise SystemExit(f"corner_rules: scale {scale} is out of range")
    with open(rules) as handle:
        text, rows = scale_rules(handle.read(), scale)
    with open(output, "w") as handle:
        handle.write(text)
    print(f"Scaled the capacitance of {rows} rows by {scale} into {output}")


if __name__ == "__main__":
    main()
