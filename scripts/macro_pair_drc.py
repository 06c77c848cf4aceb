#!/usr/bin/env python3
"""The kit's rules between macros that stand close together.

Sign-off reads the kit's memories and the hardened partitions as black boxes, so a fault that only
two macros' own shapes make together, such as two stores' wells or Metal2 closer than the kit
allows, is not seen there. This check finds every pair of macro instances in a finished GDS, at
any depth of its hierarchy, whose drawn boxes stand within a given distance of each other, cuts
the window between them (and a margin into each) out of the layout, and runs the kit's main deck
(ihp-sg13g2.drc) and its extra rules (sg13g2_maximal.drc) on the window flat, three times: with
everything in it, without the first macro's shapes and without the second's. A marker that the
whole window has and neither of the other two is a fault that the pair makes, and fails the check.
Markers that the cut makes at the window's edges, and faults inside one macro or between a macro
and the wiring, show in at least one of the other two and are not counted; sign-off judges the
wiring against each macro's metal.

usage: macro_pair_drc.py GDS --macro NAME [NAME ...] [--partition NAME ...] --out DIR [--within UM]
                         [--margin UM] [--jobs N]

A macro is taken whole; a partition is a macro too, and the macros inside it are listed as well.

Exit 0 when no pair makes a marker, 1 on a marker, and 1 when a deck does not run to its end,
leaves no report, reads no rules or no macro is found.
"""

import argparse
import concurrent.futures
import math
import os
import subprocess
import sys

import klayout.db as db
import klayout.rdb as rdb

DRC_DIR = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.tech", "klayout", "tech", "drc")
DECKS = {
    "main": os.path.join(DRC_DIR, "ihp-sg13g2.drc"),
    "extra": os.path.join(DRC_DIR, "rule_decks", "sg13g2_maximal.drc"),
}
# Each deck's report names at least this many rules when it has run; fewer means that it did not
MIN_RULES = {"main": 100, "extra": 30}
DONE_LINE = {"main": "completed in", "extra": "completed in"}
WINDOW_CELL = "window"


class CheckError(Exception):
    pass


def find_macros(layout, top, macros, partitions):
    """Every instance of a macro cell under the top cell: (name, path, box in um)"""
    holds = {}

    def holds_macro(cell_index):
        """Whether the cell is a macro or a partition, or has one below it; a macro is not entered"""
        if cell_index not in holds:
            cell = layout.cell(cell_index)
            holds[cell_index] = (cell.name in macros or cell.name in partitions
                                 or any(holds_macro(child) for child in cell.each_child_cell()))
        return holds[cell_index]

    found = []

    def walk(cell, trans, path, label):
        for inst in cell.each_inst():
            child = layout.cell(inst.cell_index)
            if not holds_macro(inst.cell_index):
                continue
            array = inst.cell_inst
            for member in array.each_cplx_trans():
                member_trans = trans * member
                key = path + ((inst.cell_index, str(member)),)
                name = label + [f"{child.name}@{member.disp.x * layout.dbu:.3f},{member.disp.y * layout.dbu:.3f}"]
                if child.name in macros or child.name in partitions:
                    box = child.bbox().transformed(member_trans).to_dtype(layout.dbu)
                    found.append((" / ".join(name), key, box))
                if child.name not in macros:
                    walk(child, member_trans, key, name)

    walk(top, db.ICplxTrans(), (), [top.name])
    return found


def box_gap(a, b):
    dx = max(0.0, b.left - a.right, a.left - b.right)
    dy = max(0.0, b.bottom - a.top, a.bottom - b.top)
    return dx, dy


def close_pairs(macros, within):
    pairs = []
    for i in range(len(macros)):
        for j in range(i + 1, len(macros)):
            a, b = macros[i][2], macros[j][2]
            if a.contains(b.p1) and a.contains(b.p2) or b.contains(a.p1) and b.contains(a.p2):
                continue
            dx, dy = box_gap(a, b)
            distance = math.hypot(dx, dy)
            if distance <= within:
                pairs.append((macros[i], macros[j], distance))
    return pairs


def pair_window(a, b, margin):
    dx, dy = box_gap(a, b)
    grow = max(dx, dy) + margin
    return a.enlarged(grow, grow) & b.enlarged(grow, grow)


def under(elements, key):
    """Whether an iterator's instance path starts with a macro's path"""
    if len(elements) < len(key):
        return False
    for element, (cell_index, trans) in zip(elements, key):
        if element.cell_inst().cell_index != cell_index:
            return False
    return all(str(element.specific_cplx_trans()) == trans for element, (_, trans) in zip(elements, key))


def cut_window(layout, top, window, path_a, path_b, files):
    """Write the window's shapes flat in the top's coordinates: with both macros, without the first
    and without the second. Returns each variant's shape count."""
    window_i = window.to_itype(layout.dbu)
    clip = db.Region(window_i)
    variants = {"both": ("rest", "a", "b"), "without_a": ("rest", "b"), "without_b": ("rest", "a")}
    outs = {}
    for variant in variants:
        out = db.Layout()
        out.dbu = layout.dbu
        outs[variant] = (out, out.create_cell(WINDOW_CELL))
    counts = dict.fromkeys(variants, 0)
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        regions = {"rest": db.Region(), "a": db.Region(), "b": db.Region()}
        it = top.begin_shapes_rec_touching(index, window_i)
        while not it.at_end():
            shape = it.shape()
            polygon = None if shape.is_text() else shape.polygon
            if polygon is not None:
                elements = it.path()
                owner = "a" if under(elements, path_a) else "b" if under(elements, path_b) else "rest"
                regions[owner].insert(polygon.transformed(it.trans()))
            it.next()
        for owner in regions:
            regions[owner] = regions[owner] & clip
        for variant, owners in variants.items():
            out, cell = outs[variant]
            for owner in owners:
                if not regions[owner].is_empty():
                    cell.shapes(out.layer(info)).insert(regions[owner])
                    counts[variant] += regions[owner].count()
    for variant, (out, _) in outs.items():
        out.write(files[variant])
    return counts


def run_deck(deck, gds_file, report, log):
    # The decks write a relative report path below the input's folder, so every path is absolute
    gds_file, report, log = (os.path.abspath(path) for path in (gds_file, report, log))
    command = ["klayout", "-b", "-r", DECKS[deck], "-rd", f"input={gds_file}", "-rd", f"topcell={WINDOW_CELL}",
               "-rd", f"report={report}", "-rd", f"log={log}.deck", "-rd", "run_mode=flat", "-rd", "threads=1"]
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=3600)
    return result.returncode


def read_markers(deck, report, log):
    with open(log) as handle:
        text = handle.read()
    if DONE_LINE[deck] not in text:
        raise CheckError(f"{log}: the {deck} deck did not run to its end")
    if not os.path.exists(report):
        raise CheckError(f"{report}: no report")
    database = rdb.ReportDatabase("")
    database.load(report)
    rules = {category.rdb_id(): category.name() for category in database.each_category()}
    if len(rules) < MIN_RULES[deck]:
        raise CheckError(f"{report}: {len(rules)} rules, fewer than the {MIN_RULES[deck]} that the {deck} deck names")
    markers = set()
    for item in database.each_item():
        for value in item.each_value():
            markers.add((rules[item.category_id()], str(value)))
    return markers


def marker_place(text):
    """The first point of a marker's text, for the listing"""
    start = text.find("(")
    end = text.find(";", start)
    return text[start:end].strip("(") if start >= 0 and end > start else text[:40]


def main():
    parser = argparse.ArgumentParser(description="Run the kit's decks between macros that stand close together.")
    parser.add_argument("gds")
    parser.add_argument("--macro", nargs="+", required=True, help="cell names of macros, taken whole")
    parser.add_argument("--partition", nargs="*", default=[], help="cell names of partitions, entered too")
    parser.add_argument("--out", required=True)
    parser.add_argument("--within", type=float, default=20.0, help="distance in um up to which a pair is checked")
    parser.add_argument("--margin", type=float, default=10.0, help="um of each macro that the window takes in")
    parser.add_argument("--jobs", type=int, default=8)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    layout = db.Layout()
    try:
        layout.read(args.gds)
    except Exception as error:
        print(f"FAIL: cannot read {args.gds}: {error}")
        return 1
    top = layout.top_cell()
    macros = find_macros(layout, top, set(args.macro), set(args.partition))
    print(f"Macro pairs of {top.name} ({args.gds}): {len(macros)} instances of {' '.join(args.macro + args.partition)}")
    if not macros:
        print("FAIL: no macro instance found")
        return 1
    pairs = close_pairs(macros, args.within)
    print(f"{len(pairs)} pairs within {args.within:g} um; each window takes {args.margin:g} um of both macros in")

    jobs = []
    for number, ((name_a, path_a, box_a), (name_b, path_b, box_b), distance) in enumerate(pairs, 1):
        window = pair_window(box_a, box_b, args.margin)
        print(f"Pair {number}: {name_a} and {name_b}, {distance:.3f} um apart; window "
              f"{window.left:.3f} {window.bottom:.3f} {window.right:.3f} {window.top:.3f} um")
        files = {variant: os.path.join(args.out, f"pair{number}_{variant}.gds")
                 for variant in ("both", "without_a", "without_b")}
        counts = cut_window(layout, top, window, path_a, path_b, files)
        for variant, gds_file in files.items():
            if counts[variant] == 0 or counts[variant] == counts["both"] and variant != "both":
                print(f"FAIL: pair {number}: the window {variant} holds {counts[variant]} shapes, "
                      f"against {counts['both']} with both macros")
                return 1
            for deck in DECKS:
                stem = os.path.join(args.out, f"pair{number}_{variant}_{deck}")
                jobs.append((number, variant, deck, gds_file, stem + ".lyrdb", stem + ".log"))

    results = {}
    failed = False
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {pool.submit(run_deck, deck, gds_file, report, log): (number, variant, deck, report, log)
                   for number, variant, deck, gds_file, report, log in jobs}
        for future in concurrent.futures.as_completed(futures):
            number, variant, deck, report, log = futures[future]
            try:
                code = future.result()
                if code != 0:
                    raise CheckError(f"{log}: the {deck} deck exited with {code}")
                results[(number, variant, deck)] = read_markers(deck, report, log)
            except (CheckError, subprocess.TimeoutExpired, OSError, RuntimeError) as error:
                print(f"FAIL: pair {number}, {variant}, {deck} deck: {error}")
                failed = True
    if failed:
        return 1

    faults = 0
    for number in range(1, len(pairs) + 1):
        for deck in DECKS:
            both = results[(number, "both", deck)]
            alone = results[(number, "without_a", deck)] | results[(number, "without_b", deck)]
            made = sorted(both - alone)
            by_rule = {}
            for rule, text in made:
                by_rule.setdefault(rule, []).append(text)
            summary = ", ".join(f"{rule} {len(texts)}" for rule, texts in sorted(by_rule.items())) or "none"
            print(f"Pair {number}, {deck} deck: {len(both)} markers in the window, {len(made)} made by the pair: {summary}")
            for rule, texts in sorted(by_rule.items()):
                places = "; ".join(marker_place(text) for text in texts[:3])
                print(f"  {rule} at {places} um{' and more' if len(texts) > 3 else ''}")
            faults += len(made)
    if faults:
        print(f"FAIL: {faults} markers made by macro pairs of {top.name}")
        return 1
    print(f"PASS: no marker made by a macro pair of {top.name} ({len(pairs)} pairs, both decks)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
