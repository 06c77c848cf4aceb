#!/usr/bin/env python3
"""Compare the flow's endpoint slacks with sign-off's, endpoint by endpoint.

Takes the worst COUNT setup endpoints at the slow corner and the worst COUNT hold endpoints at
the fast corner of the flow's own session (scripts/timing_correlation.tcl), and reads the same
endpoints in sign-off's timing tables of the main mode (timing/MODE/CORNER/sta.tsv, its 'slack'
rows). A second flow session on sign-off's own parasitics (--flow-on-signoff-wires) splits each
difference into two parts: the wires (the flow's extraction and its corner factors against
sign-off's) and the session (constraints, clocks and the timer). Where the flow read one nominal
extraction at both corners, a third session on that extraction with each corner's factor
(--flow-on-corner-wires) splits the wires again: the corner factor and the extraction itself.
Each endpoint's largest part names its class.

Writes every compared endpoint to --csv, prints the worst --worst rows of each side as a table,
and the mean and largest difference by side. With --limit-ps, endpoints whose difference is
larger are listed with their class, and the run fails if any is larger than --fail-ps, or if the
wires part of any compared endpoint is larger than --wires-fail-ps.

The flow's session reads the flow's constraints, which leave the test controls free; sign-off's
main mode holds some of them, and so does not time some endpoints. Endpoints that sign-off's table
lacks and whose pin matches a --mode-only pattern, or whose worst path in the flow starts at a pin
that matches a --mode-start pattern (a register that the main mode holds), are counted and listed
apart, and the COUNT are taken from the rest.

Fails on a missing file, a line it cannot read, a side with fewer than COUNT endpoints, or an
endpoint that sign-off's table or the second session lacks and no pattern names.
"""

import argparse
import csv
import fnmatch
import statistics
import sys

ROLES = {"max": {"setup", "output setup"}, "min": {"hold", "output hold"}}
CORNERS = {"max": "slow", "min": "fast"}


class Unreadable(Exception):
    pass


def read_flow(path):
    """Flow session lines: side, corner, check, slack, endpoint, startpoint."""
    table = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6 or fields[0] not in ROLES:
                raise Unreadable(f"{path}:{number}: not a line of the flow's endpoint table: {line.strip()!r}")
            side, corner, role, slack, end, start = fields
            try:
                value = float(slack)
            except ValueError:
                raise Unreadable(f"{path}:{number}: slack {slack!r} is not a number")
            if role not in ROLES[side] or corner != CORNERS[side]:
                continue
            key = (side, end)
            if key not in table or value < table[key][0]:
                table[key] = (value, start, role)
    return table


def read_signoff(path, side):
    """Sign-off's 'slack' rows of one side: slack, side, check, port, slack, endpoint, startpoint."""
    table = {}
    rows = 0
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) != 7 or fields[1] not in ROLES:
                raise Unreadable(f"{path}:{number}: not a slack row: {line.strip()!r}")
            rows += 1
            _, row_side, role, _, slack, end, start = fields
            if row_side != side or role not in ROLES[side]:
                continue
            try:
                value = float(slack)
            except ValueError:
                raise Unreadable(f"{path}:{number}: slack {slack!r} is not a number")
            key = (side, end)
            if key not in table or value < table[key][0]:
                table[key] = (value, start, role)
    if rows == 0:
        raise Unreadable(f"{path} holds no slack row")
    return table


def classify(parts):
    """Name the largest part of a difference, or none where every part rounds to 0.0 ps."""
    name, value = max(parts.items(), key=lambda item: abs(item[1]))
    return name if round(value, 1) else "none"


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--level", required=True)
    parser.add_argument("--flow", required=True, help="the flow's session on its own parasitics")
    parser.add_argument("--flow-on-signoff-wires", required=True, help="the flow's session on sign-off's parasitics")
    parser.add_argument("--flow-on-corner-wires", help="the flow's session on its extraction with each corner's factor")
    parser.add_argument("--signoff-slow", required=True, help="sign-off's sta.tsv of the main mode at the slow corner")
    parser.add_argument("--signoff-fast", required=True, help="sign-off's sta.tsv of the main mode at the fast corner")
    parser.add_argument("--count", type=int, default=200)
    parser.add_argument("--worst", type=int, default=20)
    parser.add_argument("--csv", required=True)
    parser.add_argument("--limit-ps", type=float, help="list endpoints whose difference is larger")
    parser.add_argument("--fail-ps", type=float, help="fail if a difference is larger")
    parser.add_argument("--wires-fail-ps", type=float, help="fail if the wires part of a difference is larger")
    parser.add_argument("--mode-only", action="append", default=[],
                        help="pattern of endpoints that the flow's constraints time and sign-off's main mode does not")
    parser.add_argument("--mode-start", action="append", default=[],
                        help="pattern of startpoints that sign-off's main mode holds constant")
    args = parser.parse_args()

    try:
        flow = read_flow(args.flow)
        flow_signoff_wires = read_flow(args.flow_on_signoff_wires)
        flow_corner_wires = read_flow(args.flow_on_corner_wires) if args.flow_on_corner_wires else None
        signoff = {**read_signoff(args.signoff_slow, "max"), **read_signoff(args.signoff_fast, "min")}
    except (OSError, Unreadable) as error:
        print(f"FAIL: {error}")
        return 2

    rows = []
    failed = []
    mode_only = {"max": [], "min": []}
    for side in ("max", "min"):
        ends = sorted((value[0], key[1]) for key, value in flow.items() if key[0] == side)
        kept = []
        for slack, end in ends:
            if len(kept) == args.count:
                break
            start = flow[(side, end)][1]
            held = any(fnmatch.fnmatchcase(end, pattern) for pattern in args.mode_only) \
                or any(fnmatch.fnmatchcase(start, pattern) for pattern in args.mode_start)
            if (side, end) not in signoff and held:
                mode_only[side].append((slack, end))
            else:
                kept.append((slack, end))
        ends = kept
        if len(ends) < args.count:
            failed.append(f"{side}: the flow timed {len(ends)} endpoints, fewer than {args.count}")
        for rank, (slack, end) in enumerate(ends, 1):
            key = (side, end)
            if key not in signoff:
                failed.append(f"{side} {end}: not in sign-off's table")
                continue
            if key not in flow_signoff_wires:
                failed.append(f"{side} {end}: not in the flow's session on sign-off's wires")
                continue
            if flow_corner_wires is not None and key not in flow_corner_wires:
                failed.append(f"{side} {end}: not in the flow's session on its corner wires")
                continue
            theirs = signoff[key][0]
            middle = flow_signoff_wires[key][0]
            difference = (slack - theirs) * 1000.0
            wires = (slack - middle) * 1000.0
            session = (middle - theirs) * 1000.0
            parts = {"wires": wires, "session": session}
            if flow_corner_wires is not None:
                scaled = flow_corner_wires[key][0]
                parts = {"corner factor": (slack - scaled) * 1000.0, "extraction": (scaled - middle) * 1000.0,
                         "session": session}
            rows.append({
                "level": args.level, "side": "setup" if side == "max" else "hold", "corner": CORNERS[side],
                "rank": rank, "endpoint": end, "startpoint": flow[key][1], "flow_ns": f"{slack:.4f}",
                "signoff_ns": f"{theirs:.4f}", "difference_ps": f"{difference:.1f}", "wires_ps": f"{wires:.1f}",
                "session_ps": f"{session:.1f}",
                "corner_factor_ps": f"{parts['corner factor']:.1f}" if "corner factor" in parts else "",
                "extraction_ps": f"{parts['extraction']:.1f}" if "extraction" in parts else "",
                "class": classify(parts),
            })
    if failed:
        for line in failed[:20]:
            print(f"FAIL: {line}")
        print(f"FAIL: {len(failed)} endpoints could not be compared")
        return 2

    with open(args.csv, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=list(rows[0]))
        writer.writeheader()
        writer.writerows(rows)

    over = 0
    worst_difference = 0.0
    for side in ("setup", "hold"):
        picked = [row for row in rows if row["side"] == side]
        differences = [float(row["difference_ps"]) for row in picked]
        largest = max(differences, key=abs)
        worst_difference = max(worst_difference, abs(largest))
        classes = {}
        for row in picked:
            classes[row["class"]] = classes.get(row["class"], 0) + 1
        print(f"{args.level} {side} at the {picked[0]['corner']} corner, {len(picked)} endpoints: flow minus sign-off "
              f"mean {statistics.mean(differences):+.1f} ps, largest {largest:+.1f} ps; larger part "
              + ", ".join(f"{name} {count}" for name, count in sorted(classes.items())))
        skipped = mode_only["max" if side == "setup" else "min"]
        if skipped:
            print(f"{args.level} {side}: {len(skipped)} endpoints among the flow's worst are not timed in sign-off's "
                  f"main mode (worst {skipped[0][0]:.4f} ns at {skipped[0][1]})")
        split = bool(picked[0]["corner_factor_ps"])
        print(f"{'rank':>4} {'flow ns':>8} {'sign-off':>8} {'diff ps':>8} {'wires':>7} "
              + (f"{'corner':>7} {'extract':>7} " if split else "") + f"{'session':>7}  endpoint <- startpoint")
        for row in picked[:args.worst]:
            print(f"{row['rank']:>4} {row['flow_ns']:>8} {row['signoff_ns']:>8} {row['difference_ps']:>8} {row['wires_ps']:>7} "
                  + (f"{row['corner_factor_ps']:>7} {row['extraction_ps']:>7} " if split else "")
                  + f"{row['session_ps']:>7}  {row['endpoint']} <- {row['startpoint']}")
        if args.limit_ps is not None:
            larger = [row for row in picked if abs(float(row["difference_ps"])) > args.limit_ps]
            over += len(larger)
            print(f"{args.level} {side}: {len(larger)} endpoints differ by more than {args.limit_ps:g} ps"
                  + "".join(f"\n  {row['difference_ps']} ps ({row['class']}) {row['endpoint']}" for row in larger[:40]))
    failed_limit = False
    if args.fail_ps is not None and worst_difference > args.fail_ps:
        print(f"FAIL: {args.level}: a difference of {worst_difference:.1f} ps is over {args.fail_ps:g} ps")
        failed_limit = True
    if args.wires_fail_ps is not None:
        wide = [row for row in rows if abs(float(row["wires_ps"])) > args.wires_fail_ps]
        worst = max(rows, key=lambda row: abs(float(row["wires_ps"])))
        print(f"{args.level}: wires part of the {len(rows)} compared endpoints at most {worst['wires_ps']} ps "
              f"({worst['side']} {worst['endpoint']}); {len(wide)} over {args.wires_fail_ps:g} ps")
        if wide:
            for row in wide[:20]:
                print(f"FAIL: {args.level} {row['side']} {row['endpoint']}: wires part {row['wires_ps']} ps")
            failed_limit = True
    return 1 if failed_limit else 0


if __name__ == "__main__":
    sys.exit(main())
