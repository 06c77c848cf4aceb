#!/usr/bin/env python3
# Decoupling capacitance of a finished level and where it lies
#
# Usage: decoupling.py DEF --cap MASTER=FF... [--lef LEF]... [--near UM] [--tiles NXxNY] [--csv FILE]
# Reads a placed level's DEF (UNITS, DIEAREA, ROW, COMPONENTS and NETS) and the cell sizes of the
# platform's standard-cell LEF plus any --lef (memories, sub-blocks). The decap cells' capacitance in
# fF comes from --cap, one for each decap master, as the decap characterization prints it. Prints:
#   the count and capacitance of each decap master and the total in pF;
#   the part of it whose cell lies within --near um (edge to edge) of a clock-tree cell, that is a
#   buffer, inverter, delay buffer or clock gate with a pin on a net of USE CLOCK;
#   a table over NX x NY tiles of the DIEAREA: the share of the tile in standard-cell rows and under
#   macros, the logic density (placed standard-cell area without decap and filler cells, of the tile
#   and of its rows; cell area split at tile edges) and the count and capacitance in pF of the decaps
#   whose centre lies in the tile.
# --csv writes the table as CSV too. The DEF is read as a stream, one line at a time. Exits non-zero
# on a missing file, a DEF without COMPONENTS, a COMPONENTS line it cannot read, a master that no LEF
# describes, a decap master without --cap and a decap that is not placed.

import argparse
import csv
import gzip
import math
import os
import re
import sys
from collections import defaultdict

DECAP = re.compile(r"^sg13g2_decap_\d+$")
FILLER = re.compile(r"^sg13g2_fill_\d+$")
# Cells that can sit in a clock tree: buffers, inverters, delay buffers and the clock gates
CLOCK_CELL = re.compile(r"^sg13g2_(buf|inv|dlygate\w+|lgcp|slgcp)_\d+$")
MACRO_CLASSES = ("BLOCK", "PAD", "RING", "COVER")
SWAPPED = ("E", "W", "FE", "FW")        # orientations that turn the cell by 90 degrees
ORIENTS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")


class CheckError(Exception):
    pass


def open_text(path):
    if not os.path.isfile(path):
        raise CheckError(f"missing file: {path}")
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def read_lef(path, macros, sites):
    """MACRO name -> (width um, height um, class) and SITE name -> (width um, height um)."""
    macro = site = None
    with open_text(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split("#")[0].split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) == 2:
                macro = [words[1], None, None, None]
            elif words[0] == "SITE" and len(words) == 2 and macro is None:
                site = [words[1], None, None]
            elif words[0] == "END" and len(words) == 2 and macro is not None and words[1] == macro[0]:
                if macro[1] is None:
                    raise CheckError(f"{path}:{number}: MACRO {macro[0]} has no SIZE")
                macros[macro[0]] = (macro[1], macro[2], macro[3] or "CORE")
                macro = None
            elif words[0] == "END" and len(words) == 2 and site is not None and words[1] == site[0]:
                if site[1] is not None:
                    sites[site[0]] = (site[1], site[2])
                site = None
            elif words[0] == "SIZE" and (macro is not None or site is not None):
                if len(words) != 5 or words[2] != "BY" or words[4] != ";":
                    raise CheckError(f"{path}:{number}: unread SIZE: {line.strip()}")
                target = macro if macro is not None else site
                target[1], target[2] = float(words[1]), float(words[3])
            elif words[0] == "CLASS" and macro is not None and macro[3] is None and len(words) >= 3:
                macro[3] = words[1]
            elif words[0] == "PIN" and macro is not None and macro[3] is None:
                macro[3] = "CORE"


def statement_tokens(first, lines):
    """Tokens of one DEF statement that starts with the line 'first' and ends with ';'."""
    tokens = first.split()
    while not tokens or tokens[-1] != ";":
        line = next(lines, None)
        if line is None:
            raise CheckError("DEF ends inside a statement")
        tokens += line.split()
    return tokens


def parse_component(tokens):
    """'- name master [+ PLACED|FIXED|COVER ( x y ) orient | + UNPLACED] [+ ...] ;' or None."""
    if len(tokens) < 4 or tokens[0] != "-" or tokens[-1] != ";":
        return None
    name, master = tokens[1], tokens[2]
    place = None
    index = 3
    while index < len(tokens) - 1:
        if tokens[index] != "+":
            index += 1
            continue
        keyword = tokens[index + 1] if index + 1 < len(tokens) else ""
        if keyword in ("PLACED", "FIXED", "COVER"):
            part = tokens[index + 2:index + 7]
            if len(part) != 5 or part[0] != "(" or part[3] != ")" or part[4] not in ORIENTS:
                return None
            try:
                place = (int(round(float(part[1]))), int(round(float(part[2]))), part[4])
            except ValueError:
                return None
            index += 7
        elif keyword == "UNPLACED":
            place = "unplaced"
            index += 2
        else:
            index += 2
    return name, master, place


def read_def(path, clock_candidate):
    """Stream the DEF; return its units, die box, rows, components and the clock-tree cells."""
    design = {"name": os.path.basename(path), "units": None, "die": None, "rows": [], "components": [],
              "declared": None, "clock_cells": set(), "clock_nets": 0}
    candidates = {}
    section = None
    with open_text(path) as stream:
        position = [0]

        def numbered():
            for text in stream:
                position[0] += 1
                yield text

        def where():
            return f"{path}:{position[0]}"
        lines = numbered()
        for line in lines:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            head = words[0]
            if section is None:
                if head == "DESIGN" and len(words) >= 2:
                    design["name"] = words[1]
                elif head == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                    try:
                        design["units"] = float(words[3])
                    except (IndexError, ValueError):
                        raise CheckError(f"{where()}: unread UNITS: {line.strip()}")
                elif head == "DIEAREA":
                    tokens = statement_tokens(line, lines)
                    numbers = [float(word) for word in tokens if re.fullmatch(r"-?\d+(\.\d*)?", word)]
                    if len(numbers) < 4 or len(numbers) % 2:
                        raise CheckError(f"{where()}: unread DIEAREA: {' '.join(tokens)}")
                    xs, ys = numbers[0::2], numbers[1::2]
                    design["die"] = (min(xs), min(ys), max(xs), max(ys))
                elif head == "ROW":
                    design["rows"].append(statement_tokens(line, lines))
                elif head == "COMPONENTS":
                    if design["units"] is None:
                        raise CheckError(f"{where()}: COMPONENTS before UNITS DISTANCE MICRONS")
                    try:
                        design["declared"] = int(words[1])
                    except (IndexError, ValueError):
                        raise CheckError(f"{where()}: unread COMPONENTS line: {line.strip()}")
                    section = "COMPONENTS"
                elif head == "NETS":
                    section = "NETS"
                elif head in ("SPECIALNETS", "VIAS", "PINS", "BLOCKAGES", "REGIONS", "GROUPS", "FILLS",
                              "NONDEFAULTRULES", "PROPERTYDEFINITIONS", "STYLES", "SLOTS", "SCANCHAINS",
                              "PINPROPERTIES"):
                    section = "SKIP " + head
            elif section.startswith("SKIP "):
                if head == "END" and len(words) > 1 and words[1] == section[5:]:
                    section = None
            elif section == "COMPONENTS":
                if head == "END":
                    section = None
                    continue
                tokens = statement_tokens(line, lines)
                parsed = parse_component(tokens)
                if parsed is None:
                    raise CheckError(f"{where()}: unread COMPONENTS line: {' '.join(tokens)[:200]}")
                design["components"].append(parsed[1:])
                if clock_candidate(parsed[1]):
                    candidates[parsed[0]] = len(design["components"]) - 1
            elif section == "NETS":
                if head == "END":
                    section = None
                    continue
                if head != "-":
                    raise CheckError(f"{where()}: unread NETS line: {line.strip()[:200]}")
                read_net(line, lines, design, candidates)
    if design["declared"] is None:
        raise CheckError(f"{path}: no COMPONENTS section")
    if not design["components"]:
        raise CheckError(f"{path}: COMPONENTS holds no component")
    if design["declared"] != len(design["components"]):
        raise CheckError(f"{path}: COMPONENTS declares {design['declared']}, holds {len(design['components'])}")
    if design["die"] is None:
        raise CheckError(f"{path}: no DIEAREA")
    return design


def read_net(first, lines, design, candidates):
    """One net: its connections come before the first '+', its USE anywhere up to the ';'."""
    tokens = first.split()[2:]
    connections, clock, in_head, after_use = [], False, True, False
    while True:
        for index, token in enumerate(tokens):
            if after_use:
                clock = clock or token == "CLOCK"
                after_use = False
            elif token == "USE":
                after_use = True
            elif token == ";":
                if clock:
                    design["clock_nets"] += 1
                    for component in connections:
                        if component in candidates:
                            design["clock_cells"].add(candidates[component])
                return
            elif in_head:
                if token == "+":
                    in_head = False
                elif token == "(" and index + 1 < len(tokens):
                    connections.append(tokens[index + 1])
        line = next(lines, None)
        if line is None:
            raise CheckError("DEF ends inside a net")
        # Routing lines are many: split only those that can hold the USE or the end
        tokens = line.split() if (in_head or after_use or ";" in line or "USE" in line) else ()


def build_rects(design, macros, caps):
    """Placed rectangle (dbu) and kind of every component; unplaced ones are counted apart."""
    units = design["units"]
    masters = {master for master, _ in design["components"]}
    missing = sorted(master for master in masters if master not in macros)
    if missing:
        raise CheckError(f"no LEF describes master(s) {' '.join(missing[:10])}; add their LEF with --lef")
    no_cap = sorted(master for master in masters if DECAP.match(master) and master not in caps)
    if no_cap:
        raise CheckError(f"decap master(s) {' '.join(no_cap)} have no --cap")
    rects, unplaced = [], defaultdict(int)
    for master, place in design["components"]:
        width, height, lef_class = macros[master]
        if master in caps or DECAP.match(master):
            kind = "decap"
        elif FILLER.match(master):
            kind = "filler"
        elif lef_class in MACRO_CLASSES:
            kind = "macro"
        else:
            kind = "logic"
        if not isinstance(place, tuple):
            unplaced[kind] += 1
            rects.append(None)
            continue
        x, y, orient = place
        w, h = round(width * units), round(height * units)
        if orient in SWAPPED:
            w, h = h, w
        rects.append((kind, master, x, y, x + w, y + h))
    return rects, unplaced


def row_rects(design, sites):
    rects = []
    for tokens in design["rows"]:
        try:
            site, x, y = tokens[2], float(tokens[3]), float(tokens[4])
            nx = ny = 1
            sx = sy = 0.0
            if "DO" in tokens:
                at = tokens.index("DO")
                nx, ny = int(tokens[at + 1]), int(tokens[at + 3])
            if "STEP" in tokens:
                at = tokens.index("STEP")
                sx, sy = float(tokens[at + 1]), float(tokens[at + 2])
        except (IndexError, ValueError):
            raise CheckError(f"unread ROW: {' '.join(tokens)}")
        if site not in sites:
            raise CheckError(f"ROW {tokens[1]}: no LEF describes SITE {site}")
        width, height = (round(v * design["units"]) for v in sites[site])
        if tokens[5] in SWAPPED:
            width, height = height, width
        rects.append((x, y, x + (nx - 1) * sx + width, y + (ny - 1) * sy + height))
    return rects


def spread(box, die, nx, ny, add, point=False):
    """Call add(col, row, overlap area) for each tile that the box overlaps (the one tile of a point)."""
    x0, y0, x1, y1 = die
    tw, th = (x1 - x0) / nx, (y1 - y0) / ny
    c0 = max(0, min(nx - 1, int((box[0] - x0) // tw)))
    c1 = max(0, min(nx - 1, int((box[2] - x0 - 1e-9) // tw)))
    r0 = max(0, min(ny - 1, int((box[1] - y0) // th)))
    r1 = max(0, min(ny - 1, int((box[3] - y0 - 1e-9) // th)))
    if point:
        add(c0, r0, 0.0)
        return
    for col in range(c0, c1 + 1):
        for row in range(r0, r1 + 1):
            dx = min(box[2], x0 + (col + 1) * tw) - max(box[0], x0 + col * tw)
            dy = min(box[3], y0 + (row + 1) * th) - max(box[1], y0 + row * th)
            if dx > 0 and dy > 0:
                add(col, row, dx * dy)


def near_clock(rects, clock_cells, reach, units):
    """Indexes of decaps whose box lies within reach (dbu, edge to edge) of a clock-tree cell."""
    step = max(2 * reach, 20.0 * units)
    bins = defaultdict(list)
    for index in clock_cells:
        _, _, x0, y0, x1, y1 = rects[index]
        for bx in range(int(x0 // step), int(x1 // step) + 1):
            for by in range(int(y0 // step), int(y1 // step) + 1):
                bins[bx, by].append(rects[index][2:])
    near = set()
    for index, rect in enumerate(rects):
        if rect is None or rect[0] != "decap":
            continue
        _, _, x0, y0, x1, y1 = rect
        found = False
        for bx in range(int((x0 - reach) // step), int((x1 + reach) // step) + 1):
            for by in range(int((y0 - reach) // step), int((y1 + reach) // step) + 1):
                for cx0, cy0, cx1, cy1 in bins.get((bx, by), ()):
                    dx = max(cx0 - x1, x0 - cx1, 0)
                    dy = max(cy0 - y1, y0 - cy1, 0)
                    if math.hypot(dx, dy) <= reach:
                        found = True
                        break
                if found:
                    break
            if found:
                break
        if found:
            near.add(index)
    return near


def parse_caps(items):
    caps = {}
    for item in items or ():
        master, _, value = item.partition("=")
        try:
            farads = float(value)
        except ValueError:
            raise CheckError(f"--cap {item}: not MASTER=FF")
        if not master or not math.isfinite(farads) or farads <= 0:
            raise CheckError(f"--cap {item}: not MASTER=FF with a positive capacitance")
        caps[master] = farads
    return caps


def main():
    parser = argparse.ArgumentParser(description="Decoupling capacitance of a finished level and where it lies")
    parser.add_argument("def_file", metavar="DEF", help="placed or routed DEF of the level (may be .gz)")
    parser.add_argument("--cap", action="append", metavar="MASTER=FF", help="capacitance of a decap master in fF")
    parser.add_argument("--lef", action="append", default=[], help="LEF read after the platform's standard-cell LEF")
    parser.add_argument("--near", type=float, default=10.0, help="reach around the clock-tree cells in um (default 10)")
    parser.add_argument("--tiles", default="4x4", help="tile grid over the DIEAREA, columns x rows (default 4x4)")
    parser.add_argument("--csv", help="write the tile table to this CSV file")
    args = parser.parse_args()
    try:
        caps = parse_caps(args.cap)
        grid = re.fullmatch(r"(\d+)x(\d+)", args.tiles)
        if not grid or int(grid.group(1)) < 1 or int(grid.group(2)) < 1:
            raise CheckError(f"--tiles {args.tiles}: not NXxNY")
        nx, ny = int(grid.group(1)), int(grid.group(2))
        if not math.isfinite(args.near) or args.near < 0:
            raise CheckError(f"--near {args.near}: not a distance")
        lefs = list(args.lef)
        if os.environ.get("FLOW_HOME"):
            lefs.insert(0, os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef", "sg13g2_stdcell.lef"))
        if not lefs:
            raise CheckError("no LEF: set FLOW_HOME or give --lef")
        macros, sites = {}, {}
        for lef in lefs:
            read_lef(lef, macros, sites)

        design = read_def(args.def_file, lambda master: bool(CLOCK_CELL.match(master)))
        units = design["units"]
        rects, unplaced = build_rects(design, macros, caps)
        if unplaced.get("decap"):
            raise CheckError(f"{unplaced['decap']} decap cells are not placed")
        clock_cells = {index for index in design["clock_cells"] if rects[index] is not None}
        near = near_clock(rects, clock_cells, args.near * units, units)
        rows = row_rects(design, sites)
        die = design["die"]
        area_um2 = 1.0 / (units * units)

        # Totals per decap master, near the clock tree, and over the tiles
        count, near_count = defaultdict(int), defaultdict(int)
        tiles = defaultdict(lambda: {"rows": 0.0, "macro": 0.0, "logic": 0.0, "decap_ff": 0.0, "decaps": 0})
        logic_area = decap_area = filler_area = 0.0
        fillers = 0
        for index, rect in enumerate(rects):
            if rect is None:
                continue
            kind, master, x0, y0, x1, y1 = rect
            area = (x1 - x0) * (y1 - y0)
            if kind == "decap":
                count[master] += 1
                decap_area += area
                if index in near:
                    near_count[master] += 1
                # A decap goes to the tile of its centre: cells are a few um, tiles hundreds
                cx, cy = (x0 + x1) / 2, (y0 + y1) / 2

                def add(col, row, part, cap=caps[master]):
                    tiles[col, row]["decap_ff"] += cap
                    tiles[col, row]["decaps"] += 1
                spread((cx, cy, cx, cy), die, nx, ny, add, point=True)
            elif kind == "filler":
                fillers += 1
                filler_area += area
            elif kind in ("logic", "macro"):
                if kind == "logic":
                    logic_area += area

                def add(col, row, part, kind=kind):
                    tiles[col, row][kind] += part
                spread(rect[2:], die, nx, ny, add)
        for box in rows:
            def add(col, row, part):
                tiles[col, row]["rows"] += part
            spread(box, die, nx, ny, add)

        total_ff = sum(caps[master] * number for master, number in count.items())
        near_ff = sum(caps[master] * number for master, number in near_count.items())
        die_w, die_h = (die[2] - die[0]) / units, (die[3] - die[1]) / units
        row_um2 = sum((b[2] - b[0]) * (b[3] - b[1]) for b in rows) * area_um2
        placed = sum(1 for rect in rects if rect is not None)
        print(f"Decoupling of {design['name']}")
        print(f"DEF {args.def_file}: {units:g} units per um, die {die_w:.2f} x {die_h:.2f} um, "
              f"{len(rects)} components ({placed} placed), {len(rows)} rows of {row_um2:.0f} um2")
        if sum(unplaced.values()):
            print("Unplaced (left out): " + ", ".join(f"{n} {k}" for k, n in sorted(unplaced.items())))
        for master in sorted(set(caps) | set(count)):
            print(f"Decap {master}: {count[master]} x {caps[master]:.2f} fF = "
                  f"{count[master] * caps[master] / 1000:.3f} pF")
        print(f"Decap total: {sum(count.values())} cells, {total_ff / 1000:.3f} pF over {decap_area * area_um2:.0f} um2"
              + (f", {total_ff / row_um2:.3f} fF/um2 of row area" if row_um2 else ""))
        share = f" ({100 * near_ff / total_ff:.1f} %)" if total_ff else ""
        print(f"Clock tree: {len(clock_cells)} cells on {design['clock_nets']} clock nets; within "
              f"{args.near:g} um of them: {sum(near_count.values())} decaps, {near_ff / 1000:.3f} pF{share}")
        print(f"Filler: {fillers} cells, {filler_area * area_um2:.0f} um2")
        print(f"Logic: {logic_area * area_um2:.0f} um2 of standard cells without decap and filler"
              + (f", {100 * logic_area * area_um2 / row_um2:.1f} % of the row area" if row_um2 else ""))

        # Tile table: column from the west, row from the south
        header = ["col", "row", "x0_um", "y0_um", "x1_um", "y1_um", "rows_pct", "macro_pct",
                  "logic_pct", "logic_of_rows_pct", "decaps", "decap_pf"]
        table = []
        tw, th = (die[2] - die[0]) / nx, (die[3] - die[1]) / ny
        for row in range(ny - 1, -1, -1):
            for col in range(nx):
                tile = tiles[col, row]
                area = tw * th
                table.append([col, row, f"{(die[0] + col * tw) / units:.2f}", f"{(die[1] + row * th) / units:.2f}",
                              f"{(die[0] + (col + 1) * tw) / units:.2f}", f"{(die[1] + (row + 1) * th) / units:.2f}",
                              f"{100 * tile['rows'] / area:.1f}", f"{100 * tile['macro'] / area:.1f}",
                              f"{100 * tile['logic'] / area:.1f}",
                              f"{100 * tile['logic'] / tile['rows']:.1f}" if tile["rows"] else "-",
                              tile["decaps"], f"{tile['decap_ff'] / 1000:.4f}"])
        print(f"Tiles: {nx} x {ny} over the DIEAREA, each {tw / units:.2f} x {th / units:.2f} um; "
              f"logic % is of the tile, logic/rows % of its row area")
        print(f"{'col':>3} {'row':>3} {'x um':>17} {'y um':>17} {'rows %':>6} {'macro %':>7} {'logic %':>7} "
              f"{'logic/rows %':>12} {'decaps':>8} {'decap pF':>9}")
        for line in table:
            print(f"{line[0]:>3} {line[1]:>3} {line[2] + '-' + line[4]:>17} {line[3] + '-' + line[5]:>17} "
                  f"{line[6]:>6} {line[7]:>7} {line[8]:>7} {line[9]:>12} {line[10]:>8} {line[11]:>9}")
        if args.csv:
            with open(args.csv, "w", newline="") as stream:
                writer = csv.writer(stream)
                writer.writerow(header)
                writer.writerows(table)
    except (CheckError, OSError, StopIteration) as failure:
        print(f"decoupling: {failure}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
