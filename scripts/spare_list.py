#!/usr/bin/env python3
"""List the spare cells of finished layouts for metal-only changes.

Reads each level's final DEF and writes one CSV row a spare cell: level, instance, cell (master),
cluster, role, x and y of the cell's lower-left corner in microns in that level's own frame,
orientation, state and pins. The flow names every spare spare_cNN_ROLE (flow/lib/spares.tcl); tie
cells are listed too, since a change that uses a spare input takes it off its tie. A gate is free
while every input is on its cluster's tie nets and every output is open, and used otherwise; a used
gate's pins give each pin's net. A tie cell's pins give the spare inputs it still holds. A spare
inside the engine lies in the engine's own layout, which all four copies share, so its location is
given in the engine's frame.

    spare_list.py LEVEL=DEF [LEVEL=DEF ...] > spares.csv

Fails on a missing file, a DEF without COMPONENTS or units, a spare line that cannot be read, a
spare that is not placed, a cluster that lacks a role that the others have, or a level without
spares.
"""

import csv
import re
import sys

SPARE = re.compile(r"^spare_c(\d+)_(\w+)$")
OUTPUTS = {"X", "Y", "Q", "Q_N"}
COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)(.*?);?$")
PLACED = re.compile(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")


class ListError(Exception):
    pass


def read_spares(level, path):
    """Return the spare rows of one DEF."""
    try:
        stream = open(path, errors="replace")
    except OSError as error:
        raise ListError(f"{level}: cannot read {path}: {error}")
    units = None
    in_components = False
    seen_components = False
    rows = []
    pending = ""
    in_nets = False
    pins = {}
    with stream:
        for raw in stream:
            line = raw.strip()
            if line.startswith("NETS "):
                in_nets = True
                continue
            if line.startswith("END NETS"):
                in_nets = False
                continue
            if in_nets:
                # Note the spare pins of each net from its connections
                if line.startswith("- "):
                    net = line.split()[1].replace("\\", "")
                if "spare_c" in line:
                    for instance, pin in re.findall(r"\(\s*(spare_c\S+)\s+(\S+)\s*\)", line):
                        pins[(instance.replace("\\", ""), pin)] = net
                continue
            if units is None:
                match = re.match(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", line)
                if match:
                    units = int(match.group(1))
            if line.startswith("COMPONENTS "):
                in_components = True
                seen_components = True
                continue
            if line.startswith("END COMPONENTS"):
                in_components = False
                continue
            if not in_components or not line:
                continue
            # A component may span lines; it ends with ';'
            pending = f"{pending} {line}".strip() if pending else line
            if not pending.endswith(";"):
                continue
            statement, pending = pending, ""
            match = COMPONENT.match(statement)
            if not match:
                raise ListError(f"{level}: unread COMPONENTS line: {statement[:120]}")
            name, master, rest = match.groups()
            name = name.replace("\\", "")
            spare = SPARE.match(name)
            if not spare:
                continue
            placed = PLACED.search(rest)
            if not placed:
                raise ListError(f"{level}: spare {name} is not placed")
            if units is None:
                raise ListError(f"{level}: {path} has no UNITS DISTANCE MICRONS before its components")
            _, x, y, orient = placed.groups()
            rows.append({
                "level": level, "instance": name, "cell": master, "cluster": f"c{spare.group(1)}",
                "role": spare.group(2), "x_um": f"{int(x) / units:.3f}", "y_um": f"{int(y) / units:.3f}",
                "orientation": orient,
            })
    if not seen_components:
        raise ListError(f"{level}: {path} has no COMPONENTS section")
    if pending:
        raise ListError(f"{level}: COMPONENTS ends inside a statement: {pending[:120]}")
    if not rows:
        raise ListError(f"{level}: {path} holds no spare cells")
    if not pins:
        raise ListError(f"{level}: {path} has no NETS section with spare pins")
    # Mark each gate free or used, and each tie cell with the inputs it holds
    for row in rows:
        mine = sorted((pin, net) for (instance, pin), net in pins.items() if instance == row["instance"])
        if row["role"].startswith("tie"):
            if len(mine) != 1:
                raise ListError(f"{level}: tie cell {row['instance']} is not on exactly one net")
            held = sorted(f"{instance}/{pin}" for (instance, pin), net in pins.items()
                          if net == mine[0][1] and instance != row["instance"])
            row["state"] = "tie"
            row["pins"] = " ".join(held)
            continue
        tied = re.compile(rf"^spare_{row['cluster']}_tie\d+_lo$")
        inputs = [(pin, net) for pin, net in mine if pin not in OUTPUTS]
        outputs = [(pin, net) for pin, net in mine if pin in OUTPUTS]
        if all(tied.match(net) for _, net in inputs) and not outputs:
            row["state"] = "free"
            row["pins"] = ""
        else:
            row["state"] = "used"
            row["pins"] = " ".join(f"{pin}={net}" for pin, net in mine)
    # Every cluster holds the same gates; tie cells may differ in number only if the mix changes
    roles = {}
    for row in rows:
        if not row["role"].startswith("tie"):
            roles.setdefault(row["cluster"], set()).add(row["role"])
    mixes = {frozenset(found) for found in roles.values()}
    if len(mixes) != 1:
        whole = max(mixes, key=len)
        broken = sorted(cluster for cluster, found in roles.items() if found != whole)
        raise ListError(f"{level}: spare clusters {', '.join(broken)} lack gates that the others have")
    return rows


def main(argv):
    if not argv:
        raise ListError("usage: spare_list.py LEVEL=DEF [LEVEL=DEF ...]")
    rows = []
    for argument in argv:
        if "=" not in argument:
            raise ListError(f"argument {argument} is not LEVEL=DEF")
        level, path = argument.split("=", 1)
        rows.extend(read_spares(level, path))
    fields = ["level", "instance", "cell", "cluster", "role", "x_um", "y_um", "orientation", "state", "pins"]
    print("# Spare cells for metal-only changes, generated by scripts/spare_list.py from the final layouts;")
    print("# locations are each cell's lower-left corner in its level's own frame (um)")
    writer = csv.DictWriter(sys.stdout, fieldnames=fields, lineterminator="\n")
    writer.writeheader()
    writer.writerows(rows)
    for level in dict.fromkeys(row["level"] for row in rows):
        mine = [row for row in rows if row["level"] == level]
        gates = sum(1 for row in mine if not row["role"].startswith("tie"))
        used = sum(1 for row in mine if row["state"] == "used")
        clusters = len({row["cluster"] for row in mine})
        print(f"{level}: {clusters} clusters, {gates} spare gates ({used} used, {gates - used} free), "
              f"{len(mine) - gates} tie cells", file=sys.stderr)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main(sys.argv[1:]))
    except ListError as error:
        print(f"Error: {error}", file=sys.stderr)
        sys.exit(1)
