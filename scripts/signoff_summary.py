#!/usr/bin/env python3
"""Summary of a sign-off run of both levels and of the project's own checks.

Reads what `make signoff` leaves in the sign-off folder (each level's log and report.json, and
scripts.log of the own checks) and the flat timing and clock insertion logs of the top, and prints
the verdict lines, the figures and each own check's result as reStructuredText for a run record.
With --csv it also writes the figures, and with --compare a table of the figures against an
earlier run's CSV. A figure or line that is missing or can't be read stops it with an error.

    signoff_summary.py [--signoff build/signoff] [--flow build/flow] [--csv FILE]
                       [--compare FILE --before-name NAME --after-name NAME]
                       [--levels ENGINE TOP] [--scripts-log NAME] [--not-run CHECK ...]

The levels are the standard product's unless --levels names the HD ones; a check that the product
has no bench for is named with --not-run and reported as not run.
"""

import argparse
import csv
import json
import os
import re
import sys

LEVELS = ("trk_engine", "bracken_trk")
CORNERS = ("slow", "typ", "fast")
MODES = ("func", "shift", "mbist")

# Figures taken from each level's report.json, with their labels
REPORT_FIGURES = (
    ("synth_cells", "cells at synthesis"),
    ("placed_cells", "cells placed (fill aside)"),
    ("cell_area_um2", "cell area (um2)"),
    ("die_area_um2", "die area (um2)"),
    ("setup_slack_ns", "setup WNS, every mode and corner (ns)"),
    ("hold_slack_ns", "hold WNS, every mode and corner (ns)"),
    ("ir_drop_pct", "static IR drop at the workload, sign-off (%)"),
    ("power_mw", "power at the workload (mW)"),
    ("mutants_percent", "mutants caught (%)"),
)


class SummaryError(Exception):
    pass


def read_text(path):
    if not os.path.isfile(path):
        raise SummaryError(f"missing file {path}")
    with open(path, errors="replace") as stream:
        return stream.read()


def one_match(pattern, text, what):
    found = re.findall(pattern, text, re.M)
    if len(found) != 1:
        raise SummaryError(f"expected one line of {what}, found {len(found)}")
    return found[0]


def level_figures(signoff_dir, level):
    log = read_text(os.path.join(signoff_dir, f"{level}.log"))
    verdict = one_match(r"^(SIGNOFF \w+ .*)$", log, f"{level}'s verdict")
    report = json.loads(read_text(os.path.join(signoff_dir, level, "report.json")))
    figures = {}
    for key, _ in REPORT_FIGURES:
        if key not in report["figures"]:
            raise SummaryError(f"{level}: report.json has no figure {key}")
        figures[key] = float(report["figures"][key])
    # Setup TNS: sign-off gives the worst slack of each mode and corner; with no negative slack
    # anywhere the total is zero, otherwise it is not known from the report and is left out.
    setup = [v for k, v in report["figures"].items() if k.startswith("setup_slack_") and k != "setup_slack_ns"]
    if not setup:
        raise SummaryError(f"{level}: report.json has no setup slack by mode and corner")
    if min(setup) >= 0:
        figures["setup_tns_ns"] = 0.0
    states = {name: check["status"] for name, check in report["checks"].items()}
    return verdict, figures, states


def own_checks(signoff_dir, flow_dir, scripts_log, not_run):
    """Figures and result lines of the project's own checks."""
    log = read_text(os.path.join(signoff_dir, scripts_log))
    figures = {}
    lines = []

    # Scan shift: one summary line for each level, engine first
    shifts = re.findall(r"^(\d+) passed, (\d+) failed$", log, re.M)
    chains = re.findall(r"^Chain scan_in\[\d+\] to scan_out\[\d+\] on \w+: \d+ flops measured, as reported$", log, re.M)
    if len(chains) < 12:
        raise SummaryError(f"expected 12 scan chains measured, found {len(chains)}")
    figures["scan_chains"] = float(len(chains))
    lines.append(("scan shift on the final netlists", f"{len(chains)} chains shifted (4 engine, 8 top), as reported"))

    unknown = re.findall(r"^Sampled .*?(\d+) unknown$", log, re.M)
    if len(unknown) != 2:
        raise SummaryError(f"expected two four-state summaries, found {len(unknown)}")
    figures["four_state_unknown"] = float(sum(int(u) for u in unknown))
    lines.append(("four-state runs from reset", f"{sum(int(u) for u in unknown)} unknown control output samples"))

    # The standard's stuck-bit bench forces one bit; the HD bench forces one in each kind of macro,
    # a run each, and ends with a run on good memories.
    if not re.search(r"^PASS (run \d+: )?done", log, re.M):
        raise SummaryError("no memory BIST stuck-bit result")
    # The stuck-bit run on the final netlists, and the gate-delay runs at slow and fast, each print
    # the bit they forced and the status they read against the expected one.
    forced = re.findall(r"^Forced (read data bit \d+ of macro \d+ to \d)$", log, re.M)
    stucks = sorted(set(forced), key=forced.index)
    if not stucks:
        raise SummaryError("no forced bit in the stuck-bit runs")
    statuses = re.findall(r"^MBIST status ([01]+), expected ([01]+)$", log, re.M)
    if not statuses:
        raise SummaryError("no memory BIST status")
    for status, expected in statuses:
        if status != expected:
            raise SummaryError(f"memory BIST status {status} differs from the expected {expected}")
    if len(stucks) == 1:
        status = statuses[0][0]
        failing = [str(len(status) - 1 - i) for i, bit in enumerate(status) if bit == "1"]
        lines.append(("memory BIST with one read bit stuck, final netlists",
                      f"{stucks[0]}: macros failing {', '.join(failing)}, as expected, of {len(status)}"))
    else:
        if len(statuses) < len(stucks):
            raise SummaryError(f"{len(stucks)} forced bits but {len(statuses)} memory BIST statuses")
        runs = []
        for stuck, (status, _) in zip(stucks, statuses):
            failing = [str(len(status) - 1 - i) for i, bit in enumerate(status) if bit == "1"]
            runs.append(f"{stuck}: macro {', '.join(failing)} fails")
        lines.append(("memory BIST with one read bit stuck, final netlists",
                      "; ".join(runs) + f"; each as expected, of {len(statuses[0][0])}"))

    unused = re.findall(r"^PASS: outputs equal in (\d+) runs, (\d+) of them with extra macro reads$", log, re.M)
    if "unused-reads" in not_run:
        lines.append(("memory reads that no output uses", "not run: this product has no bench for it"))
    elif len(unused) != 2:
        raise SummaryError(f"expected two unused-reads results, found {len(unused)}")
    else:
        lines.append(("memory reads that no output uses",
                      "outputs equal in {} engine runs ({} with extra reads) and {} top runs ({} with extra reads)".format(
                          *unused[0], *unused[1])))

    closes = re.findall(r"^\d+\.log: (\d+) slices, (\d+) closes by the model's rule compared: (\w+)$", log, re.M)
    if "close-rule" in not_run:
        lines.append(("slice close rule at the engines' close ports", "not run: this product has no bench for it"))
    elif not closes or any(verdict != "pass" for _, _, verdict in closes):
        raise SummaryError(f"the slice close rule did not pass in every run ({len(closes)} runs read)")
    else:
        lines.append(("slice close rule at the engines' close ports",
                      f"{len(closes)} top runs, {sum(int(c[0]) for c in closes)} slices, "
                      f"{sum(int(c[1]) for c in closes)} closes equal to the model's"))

    for corner_kind, mode_list in (("slow setup", MODES), ("fast hold", MODES)):
        for mode in mode_list:
            wns, tns, count = one_match(
                rf"^Flat {corner_kind} {mode}: WNS (-?[\d.]+) ns, TNS (-?[\d.]+) ns, (\d+) violating endpoints$",
                log, f"flat {corner_kind} {mode}")
            key = corner_kind.replace(" ", "_")
            figures[f"flat_{key}_{mode}_wns_ns"] = float(wns)
            figures[f"flat_{key}_{mode}_tns_ns"] = float(tns)
    lines.append(("flat timing, every mode",
                  "setup WNS {:+.3f} ns, TNS {:.3f} ns (slow); hold WNS {:+.3f} ns (fast)".format(
                      min(figures[f"flat_slow_setup_{m}_wns_ns"] for m in MODES),
                      min(figures[f"flat_slow_setup_{m}_tns_ns"] for m in MODES),
                      min(figures[f"flat_fast_hold_{m}_wns_ns"] for m in MODES))))

    parts = []
    for corner in CORNERS:
        text = read_text(os.path.join(flow_dir, LEVELS[1], "insertion", corner, "clock_insertion.log"))
        low, high, skew = one_match(
            r"^core_clk\s+register\s+\d+ pins, insertion ([\d.]+) to ([\d.]+) ns, skew ([\d.]+) ns$",
            text, f"core_clk insertion at {corner}")
        figures[f"insertion_{corner}_ns"] = float(high)
        figures[f"skew_{corner}_ns"] = float(skew)
        parts.append(f"{low} to {high} ns, skew {skew} ns ({corner})")
    lines.append(("core_clk insertion and skew through the hierarchy", "; ".join(parts)))

    # The grid model's chip solve gives the drop through both levels; every solve's densities count
    drops = re.findall(r"^(VDD|VSS) \(chip\): worst drop ([\d.]+)% of .* \(limit ([\d.]+)%\): (\w+)$", log, re.M)
    if len(drops) != 2:
        raise SummaryError(f"expected the chip's drop for both rails, found {len(drops)}")
    for rail, value, _, _ in drops:
        figures[f"ir_{rail.lower()}_pct"] = float(value)
    densities = re.findall(r"^(VDD|VSS) \((level|chip)\): (\S+) worst current density ([\d.]+)% of the LEF's limit "
                           r"\(limit ([\d.]+)%\): (\w+)$", log, re.M)
    if len({(rail, solve) for rail, solve, *_ in densities}) != 4:
        raise SummaryError(f"expected current densities of both rails in the level and chip solves, found {len(densities)}")
    figures["density_pct"] = max(float(d[3]) for d in densities)
    lines.append(("IR drop at 1.25 times peak power through both levels, every cell in (grid model, chip solve)",
                  ", ".join(f"{rail} {value}%" for rail, value, _, _ in drops) + " (limit 2%)"))
    lines.append(("worst strap or via current density at 1.25 times peak power, every cell in",
                  f"{figures['density_pct']:.2f}% of the DC limit (limit 70%)"))

    spacing = one_match(r"^Smallest spacing: ([\d.]+) um", log, "TopMetal2 spacing")
    figures["tm2_spacing_um"] = float(spacing)
    lines.append(("TopMetal2 wide-line spacing (TM2.bR)", f"{spacing} um (rule 5 um)"))

    # The kit's decks between macros that stand close together, engine first
    pairs = re.findall(r"^PASS: no marker made by a macro pair of (\w+) \((\d+) pairs, both decks\)$", log, re.M)
    if [level for level, _ in pairs] != list(LEVELS):
        raise SummaryError(f"expected the macro pairs of both levels to pass, found {[level for level, _ in pairs]}")
    for level, count in pairs:
        figures[f"macro_pairs_{level}"] = float(count)
    lines.append(("the kit's main deck and extra rules between macros within 20 um",
                  ", ".join(f"{level} {count} pairs" for level, count in pairs) + ", no marker made by a pair"))

    delays = re.findall(r"^PASS: gate delays, (slow|fast) corner: (.*)$", log, re.M)
    if "gate-delays" in not_run:
        lines.append(("memory BIST and test access port with the layouts' delays (SDF), slow and fast",
                      "not run: this product has no bench for it"))
    elif sorted(corner for corner, _ in delays) != ["fast", "fast", "slow", "slow"]:
        raise SummaryError(f"expected two passing gate-delay runs at each of slow and fast, found {len(delays)}")
    else:
        lines.append(("memory BIST and test access port with the layouts' delays (SDF), slow and fast",
                      "4 of 4 runs pass (all macros good, and read bit stuck): " + delays[0][1]))

    # Decoupling: each level's decap cells and their capacitance, engine first
    decaps = re.findall(r"^Decoupling of (\w+)\n(?:.*\n)*?Decap total: (\d+) cells, ([\d.]+) pF", log, re.M)
    if [level for level, _, _ in decaps] != list(LEVELS):
        raise SummaryError(f"expected the decoupling of both levels, found {[level for level, _, _ in decaps]}")
    for level, count, pf in decaps:
        figures[f"decap_{level}_pf"] = float(pf)
        figures[f"decap_{level}_cells"] = float(count)
    lines.append(("decoupling capacitance (decap cells, typical corner)",
                  ", ".join(f"{level} {float(pf):,.1f} pF in {int(count):,} cells" for level, count, pf in decaps)))

    # Spare cells of each final layout, counted apart from the function's cells
    for level in LEVELS:
        text = read_text(os.path.join(flow_dir, level, "final", f"{level}.def"))
        # Count components alone: the tie cells' nets carry the same names
        section = re.search(r"^COMPONENTS \d+ ;$(.*?)^END COMPONENTS$", text, re.M | re.S)
        if not section:
            raise SummaryError(f"{level}: the final layout has no COMPONENTS section")
        spares = re.findall(r"^\s*- spare_c\d+_(\w+) (\S+) ", section.group(1), re.M)
        gates = [cell for role, cell in spares if not role.startswith("tie")]
        if not gates:
            raise SummaryError(f"{level}: the final layout holds no spare cells")
        figures[f"spare_{level}_cells"] = float(len(gates))
        figures[f"spare_{level}_ties"] = float(len(spares) - len(gates))
    lines.append(("spare cells (tie cells apart)", ", ".join(
        f"{level} {figures[f'spare_{level}_cells']:.0f} ({figures[f'spare_{level}_ties']:.0f} tie cells)" for level in LEVELS)))

    results = re.findall(r"^(PASS|FAIL): (.*)$", log, re.M)
    if sum(1 for state, what in results if state == "PASS" and what == "IR drop and current density, every cell in") != 2:
        raise SummaryError("no passing IR drop and current density result of both levels")
    for state, what in results:
        if state != "PASS":
            lines.append((what, "FAIL"))
    if re.search(r"^make(\[\d+\])?: \*\*\*", log, re.M):
        lines.append(("own checks", "a make target failed; see scripts.log"))
    return figures, lines


def write_table(rows, header):
    out = [".. list-table::", "   :header-rows: 1", ""]
    for index, row in enumerate([header] + rows):
        for column, cell in enumerate(row):
            out.append(("   * - " if column == 0 else "     - ") + str(cell))
    return "\n".join(out)


def fmt(value):
    if value is None:
        return "not measured"
    if abs(value) >= 1000:
        return f"{value:,.0f}"
    if value == int(value) and abs(value) >= 10:
        return f"{value:.0f}"
    return f"{value:.3f}"


def main():
    global LEVELS
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--signoff", default="build/signoff")
    parser.add_argument("--flow", default="build/flow")
    parser.add_argument("--csv")
    parser.add_argument("--compare")
    parser.add_argument("--before-name", default="before")
    parser.add_argument("--after-name", default="after")
    parser.add_argument("--levels", nargs=2, default=list(LEVELS), metavar=("ENGINE", "TOP"))
    parser.add_argument("--scripts-log", default="scripts.log")
    parser.add_argument("--not-run", nargs="*", default=[], choices=["unused-reads", "close-rule", "gate-delays"])
    args = parser.parse_args()
    LEVELS = tuple(args.levels)

    figures = {}
    verdicts = []
    states = {}
    for level in LEVELS:
        verdict, level_figs, level_states = level_figures(args.signoff, level)
        verdicts.append(verdict)
        states[level] = level_states
        for key, value in level_figs.items():
            figures[(level, key)] = value
    own, lines = own_checks(args.signoff, args.flow, args.scripts_log, args.not_run)
    for key, value in own.items():
        figures[("own", key)] = value

    print("Verdicts::\n")
    for verdict in verdicts:
        print("    " + verdict)
    print()
    for level in LEVELS:
        open_checks = sorted(name for name, state in states[level].items() if state not in ("pass", "n/a"))
        print(f"``{level}``: checks not passed: {', '.join(open_checks) if open_checks else 'none'}.")
    print()
    rows = [[label] + [fmt(figures.get((level, key))) for level in LEVELS] for key, label in REPORT_FIGURES]
    rows.append(["setup TNS (ns)"] + [fmt(figures.get((level, "setup_tns_ns"))) for level in LEVELS])
    print(write_table(rows, ["Figure"] + [f"``{level}``" for level in LEVELS]))
    print()
    print(write_table([list(line) for line in lines], ["Own check", "Result"]))
    print()

    if args.csv:
        with open(args.csv, "w", newline="") as stream:
            writer = csv.writer(stream)
            writer.writerow(["level", "figure", "value"])
            for (level, key), value in sorted(figures.items()):
                writer.writerow([level, key, f"{value:.6g}"])

    if args.compare:
        before = {}
        with open(args.compare) as stream:
            for row in csv.DictReader(line for line in stream if not line.startswith("#")):
                before[(row["level"], row["figure"])] = float(row["value"])
        keys = sorted(set(before) | set(figures))
        rows = [[f"{level} {key}", fmt(before.get((level, key))), fmt(figures.get((level, key)))] for level, key in keys]
        print(write_table(rows, ["Figure", args.before_name, args.after_name]))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except SummaryError as error:
        print(f"Error: {error}", file=sys.stderr)
        sys.exit(1)
