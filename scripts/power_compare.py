#!/usr/bin/env python3
"""Power before and after, by the register groups of the specification's Power section"""

import argparse
import csv
import re
import sys

# Groups of each level, as in the specification's table of clock gates
ROWS = {
    "trk_engine": [
        ("generator windows", r"u_generator\.u_station[123]\.(entry|base|fill|flight|next_read|remaining)\b"),
        ("current station 1 hit", r"u_generator\.a_(x|y|index|t_low|t_high|x_low|x_high|y_low|y_high)\b"),
        ("pair stage data", r"u_generator\.u_match\.pair_(?!valid)"),
        ("box stage and match data", r"u_generator\.u_match\.(box_(?!valid)|match_)"),
        ("drain's held data", r"u_generator\.u_drain\.held_"),
        ("drain's buffer", r"u_generator\.u_drain\.slot\b"),
        ("resolver's used flags", r"u_resolver\.used\b"),
        ("read queue", r"u_candidate_store\.queue\b"),
        ("skid word", r"u_output\.skid_word\b"),
        ("setup capture", r"sampled\b"),
        ("hit stores' write address and data", r"u_store[123]\.write_(addr|data)_q\b"),
        ("candidate store's address, data and mask", r"u_candidates\.(addr|data|mask)_q\b"),
        ("read data", r"u_(store[123]|candidates)\.rd_data\b"),
    ],
    "bracken_trk": [
        ("link FIFO words", r"u_link[123]\.storage\b"),
        ("track inbox entries", r"u_inbox[0-3]\.entry_"),
        ("merger stages", r"u_merger\.stage\b"),
        ("history valid flags", r"u_merger\.history_valid\b"),
        ("finished slices", r"u_merger\.(finished_slice|no_start_overlap)\b"),
        ("bank owners", r"u_merger\.bank_owner\b"),
        ("dealer's start fields and configuration copy", r"u_dealer\.(ld_start_ts|ld_length|ld_overlap|cf_)"),
        ("dealer's load words", r"u_dealer\.ld_data\b"),
        ("track buffer's queue words", r"u_track_buffer\.queue\b"),
        ("track buffer's output stage", r"u_track_buffer\.(trk_data|second_data)\b"),
        ("memory wrappers' registers", r"u_(history|buffer)\.(addr_q|data_q|mask_q|rd_data)\b"),
        ("configuration registers", r"u_config\."),
        ("BIST status, BIST results, error counts", r"(u_mbist\.status|engine_fails|u_error_count\.(counts|copy_hold|copy_acknowledge))\b"),
    ],
}

FLOP = re.compile(r"sg13g2_(s?dfrbp|sdfrbpq|dfrbpq|sdfbbp|dllr)")
CLOCK_TREE = re.compile(r"(clkbuf_|clkload|.*_band\d+_buffer$|engine_clock_)")


def read_table(path):
    """Instance, master and watts from a stage reading (csv) or sign-off's instances.tsv"""
    with open(path, newline="") as stream:
        dialect = "excel-tab" if path.endswith(".tsv") else "excel"
        rows = list(csv.DictReader(stream, dialect=dialect))
    if not rows:
        sys.exit(f"ERROR: {path} holds no instance")
    keys = rows[0].keys()
    master = "master" if "master" in keys else "cell"
    watts = "watts" if "watts" in keys else "total_w"
    for column in ("instance", master, watts):
        if column not in keys:
            sys.exit(f"ERROR: {path}: no column {column}")
    table = []
    for number, row in enumerate(rows, 2):
        try:
            value = float(row[watts])
        except (TypeError, ValueError):
            sys.exit(f"ERROR: {path}:{number}: unreadable power {row[watts]!r}")
        table.append((row["instance"].replace("\\", ""), row[master], value))
    return table


def classify(table, rows):
    """Power and flop count of each group, the clock tree, the gates and the rest"""
    patterns = [(name, re.compile(pattern)) for name, pattern in rows]
    names = [name for name, _ in rows] + ["other flops", "clock tree", "clock gates", "memory macros",
                                          "engines", "other cells"]
    totals = {name: [0, 0.0] for name in names}
    for instance, master, watts in table:
        if FLOP.match(master):
            group = next((name for name, pattern in patterns if pattern.match(instance)), "other flops")
        elif "lgcp" in master:
            group = "clock gates"
        elif CLOCK_TREE.match(instance):
            group = "clock tree"
        elif master == "trk_engine":
            group = "engines"
        elif master.startswith("RM_"):
            group = "memory macros"
        else:
            group = "other cells"
        totals[group][0] += 1 if FLOP.match(master) else 0
        totals[group][1] += watts
    return names, totals


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=sorted(ROWS))
    parser.add_argument("before", help="instances of the earlier layout")
    parser.add_argument("after", help="instances of the later layout")
    parser.add_argument("--title", default="Power by register group")
    args = parser.parse_args()

    print(f"Comparing {args.before} with {args.after}", file=sys.stderr)
    names, before = classify(read_table(args.before), ROWS[args.level])
    _, after = classify(read_table(args.after), ROWS[args.level])
    total_before = sum(value[1] for value in before.values())
    total_after = sum(value[1] for value in after.values())
    for name in names[:len(ROWS[args.level])]:
        if before[name][0] == 0 or after[name][0] == 0:
            sys.exit(f"ERROR: no flop of group '{name}' in one of the tables")

    print(f".. list-table:: {args.title}")
    print("   :header-rows: 1")
    print()
    print("   * - Group\n     - Flops\n     - Before (mW)\n     - After (mW)\n     - Saved (mW)")
    for name in names:
        flops = f"{before[name][0]:,}" if before[name][0] == after[name][0] else f"{before[name][0]:,} / {after[name][0]:,}"
        print(f"   * - {name}\n     - {flops}\n     - {before[name][1] * 1e3:.3f}\n     - {after[name][1] * 1e3:.3f}"
              f"\n     - {(before[name][1] - after[name][1]) * 1e3:.3f}")
    print(f"   * - total\n     -\n     - {total_before * 1e3:.3f}\n     - {total_after * 1e3:.3f}"
          f"\n     - {(total_before - total_after) * 1e3:.3f}")


if __name__ == "__main__":
    main()
