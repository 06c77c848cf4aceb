#!/usr/bin/env python3
# Power grid description of the block for chip integration
#
# Usage: grid_description.py --top-def DEF --engine-def DEF --top-lef LEF --engine-lef LEF
#        --top-ir FOLDER --engine-ir FOLDER > GRID.rst
#
# Reads the final layouts of both levels and the static IR analysis of each, and writes, as
# reStructuredText: each supply pin (net, layer, box), each set of straps at both levels (net,
# layer, width, pitch, offset, extent), the layers that the parent may route over each level, and
# the current that each supply pin carries in the analysis at 1.25 times peak power. Exits 1 on any
# missing file or unread line.

import argparse
import collections
import json
import os
import re
import sys

RAILS = ("VDD", "VSS")


class ReadError(Exception):
    pass


def read_text(path):
    if not os.path.isfile(path):
        raise ReadError(f"{path} is missing")
    with open(path) as stream:
        return stream.read()


# ---------------------------------------------------------------------------
# Layouts
# ---------------------------------------------------------------------------

def read_def(path):
    """Return the DEF's scale, die, supply pins [(net, layer, box)] and supply wires
    [(net, layer, width, shape, (x1, y1), (x2, y2))], all in DEF units."""
    text = read_text(path)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    special = re.search(r"^SPECIALNETS (\d+) ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if not units or not die or not pins or not special:
        raise ReadError(f"{path}: no UNITS, DIEAREA, PINS or SPECIALNETS section")

    # Supply pins: shapes are placed at their port's placement, which carries no turn here
    supply_pins = []
    for statement in pins.group(1).split(";"):
        if "+ USE POWER" not in statement and "+ USE GROUND" not in statement:
            continue
        net = re.search(r"\+ NET (\S+)", statement).group(1)
        for port in re.split(r"\+ PORT", statement)[1:] or [statement]:
            shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            place = re.findall(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
            if len(place) != 1 or not shapes or place[0][2] != "N":
                raise ReadError(f"{path}: supply pin of {net} has a port that is not read")
            x, y = int(place[0][0]), int(place[0][1])
            for layer, x1, y1, x2, y2 in shapes:
                supply_pins.append((net, layer, (x + int(x1), y + int(y1), x + int(x2), y + int(y2))))

    # Supply wires of each special net
    wires = []
    fills = collections.Counter()
    vias = 0
    wire = re.compile(r"(?:\+ ROUTED|NEW) (\S+) (\d+) \+ SHAPE (\S+) \( (-?\d+) (-?\d+) \) "
                      r"(?:\( (-?\d+|\*) (-?\d+|\*) \)|(\S+))$")
    for statement in special.group(2).split(";"):
        lines = [line.strip() for line in statement.strip().splitlines() if line.strip()]
        if not lines:
            continue
        head = re.match(r"^- (\S+) .*\+ USE (POWER|GROUND)$", lines[0])
        if not head:
            raise ReadError(f"{path}: unread special net: {lines[0]}")
        net = head.group(1)
        for line in lines[1:]:
            match = wire.match(line)
            if not match:
                raise ReadError(f"{path}: unread special wire of {net}: {line}")
            layer, width, shape, x1, y1, x2, y2, via = match.groups()
            if via:
                vias += 1
                continue
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            if shape == "DRCFILL":
                fills[net, layer] += 1
                continue
            if shape not in ("STRIPE", "FOLLOWPIN"):
                raise ReadError(f"{path}: special wire of {net} with shape {shape} is not read")
            wires.append((net, layer, int(width), shape, (int(x1), int(y1)), (int(x2), int(y2))))
    return int(units.group(1)), tuple(int(value) for value in die.groups()), supply_pins, wires, fills, vias


def strap_sets(wires):
    """Group straps by net, layer, width and direction, and split each group into runs of one
    pitch, of three straps at least. Return [(net, layer, width, direction, shape, first, pitch, count, start, end, same)]
    with positions across the straps and extents along them."""
    groups = collections.defaultdict(list)
    for net, layer, width, shape, (x1, y1), (x2, y2) in wires:
        if y1 == y2 and x1 != x2:
            groups[net, layer, width, "horizontal", shape].append((y1, min(x1, x2), max(x1, x2)))
        elif x1 == x2 and y1 != y2:
            groups[net, layer, width, "vertical", shape].append((x1, min(y1, y2), max(y1, y2)))
        else:
            raise ReadError(f"supply wire of {net} on {layer} from ({x1}, {y1}) to ({x2}, {y2}) is not straight")
    sets = []
    for key, pieces in sorted(groups.items()):
        spans = collections.defaultdict(list)
        for position, start, end in pieces:
            spans[position].append((start, end))
        positions = sorted(spans)
        steps = collections.Counter(b - a for a, b in zip(positions, positions[1:]))
        pitch = steps.most_common(1)[0][0] if steps else 0
        runs = [[positions[0]]]
        for position in positions[1:]:
            if position - runs[-1][-1] == pitch:
                runs[-1].append(position)
            else:
                runs.append([position])
        # Two straps make no pitch: each of a shorter run stands alone. A run is then split where
        # its straps' pieces change, so that each set's straps have the same pieces.
        runs = [piece for run in runs for piece in ([run] if len(run) >= 3 else [[position] for position in run])]
        parts = []
        for run in runs:
            parts.append([run[0]])
            for position in run[1:]:
                if sorted(spans[position]) == sorted(spans[parts[-1][-1]]):
                    parts[-1].append(position)
                else:
                    parts.append([position])
        for run in parts:
            extents = sorted(spans[run[0]])
            start = min(span[0] for span in extents)
            end = max(span[1] for span in extents)
            sets.append(key + (run[0], pitch if len(run) > 1 else 0, len(run), start, end, len(extents) == 1,
                               len(extents)))
    return sets


def read_lef_obstructions(path, size_check=True):
    """Return the macro's size and {layer: [boxes]} of its obstructions, in nm."""
    text = read_text(path)
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", text, re.M)
    obs = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", text, re.M | re.S)
    if not size:
        raise ReadError(f"{path}: no SIZE")
    found = collections.defaultdict(list)
    layer = None
    for line in (obs.group(1) if obs else "").splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 3:
            layer = words[1]
        elif words[0] == "RECT" and len(words) == 6 and layer:
            found[layer].append(tuple(round(float(value) * 1000) for value in words[1:5]))
        else:
            raise ReadError(f"{path}: unread obstruction line: {line.strip()}")
    return (round(float(size.group(1)) * 1000), round(float(size.group(2)) * 1000)), found


def read_tech_layers(path):
    """Return the routing layers of the technology LEF in order."""
    layers = []
    current = None
    for line in read_text(path).splitlines():
        words = line.split("#")[0].split()
        if len(words) == 2 and words[0] == "LAYER" and current is None:
            current = words[1]
        elif current and words[:2] == ["TYPE", "ROUTING"]:
            layers.append(current)
        elif current and words == ["END", current]:
            current = None
    if not layers:
        raise ReadError(f"{path}: no routing layers")
    return layers


# ---------------------------------------------------------------------------
# Analysis
# ---------------------------------------------------------------------------

def read_analysis(folder, solve):
    """Return the grid model's settings and each rail's taps [(layer, box in um, amps)] of one solve."""
    path = os.path.join(folder, "model.json")
    try:
        summary = json.loads(read_text(path))
        settings = {key: summary[key] for key in ("peak_power_w", "power_scale", "supply_volts", "activity")}
        currents = {rail: [(tap["layer"], tap["box_um"], tap["ma"] / 1e3) for tap in summary["solves"][solve][rail]["taps"]]
                    for rail in RAILS}
    except (ValueError, KeyError, TypeError) as error:
        raise ReadError(f"{path}: no {solve} solve with its taps ({error})")
    for rail, taps in currents.items():
        if not taps:
            raise ReadError(f"{path}: no tap of {rail} in the {solve} solve")
    return settings, currents


def pin_currents(pins, currents, scale):
    """Each supply pin's current: the tap of the model that lies on it; every tap must lie on one pin
    of its net on its layer, and every pin must hold one tap."""
    totals = [0.0] * len(pins)
    counts = [0] * len(pins)
    for rail, taps in currents.items():
        for layer, box, amps in taps:
            x, y = (box[0] + box[2]) / 2 * scale, (box[1] + box[3]) / 2 * scale
            matches = [index for index, (net, pin_layer, pin) in enumerate(pins)
                       if net == rail and pin_layer == layer and pin[0] <= x <= pin[2] and pin[1] <= y <= pin[3]]
            if len(matches) != 1:
                raise ReadError(f"{rail} tap at ({box[0]}, {box[1]}) um on {layer} lies on {len(matches)} supply pins")
            totals[matches[0]] += amps
            counts[matches[0]] += 1
    for (net, layer, pin), count in zip(pins, counts):
        if count != 1:
            raise ReadError(f"{net} pin on {layer} at {pin} holds {count} taps of the model")
    return totals, counts


# ---------------------------------------------------------------------------
# Writing
# ---------------------------------------------------------------------------

def table(rows, header):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append("   * - " + str(row[0]))
        lines += ["     - " + str(cell) for cell in row[1:]]
    return lines + [""]


def um(value, scale):
    return f"{value / scale:.3f}".rstrip("0").rstrip(".")


def heading(text, mark):
    return [text, mark * len(text), ""]


def describe_level(name, layout, lef, analysis, routing_layers, parent_note, solve_note):
    scale, die, pins, wires, fills, vias = layout
    settings, currents = analysis
    lines = heading(f"``{name}``", "-")
    lines += [f"Die {um(die[2] - die[0], scale)} by {um(die[3] - die[1], scale)} um; positions are from "
              "its south-west corner.", ""]

    # Supply pins with the current each carries
    totals, counts = pin_currents(pins, currents, scale)
    lines += heading("Supply pins", "~")
    rows = []
    for (net, layer, box), amps, count in sorted(zip(pins, totals, counts), key=lambda item: (item[0][0], item[0][2])):
        rows.append([net, layer, ", ".join(um(value, scale) for value in box), count, f"{amps * 1e3:.2f}"])
    lines += [f"The box is x1, y1, x2, y2 in um. The current is what the pin carries in the project's grid "
              f"model, every cell of the layout in, at {settings['power_scale']:g} times the peak power of "
              f"{settings['peak_power_w'] * 1e3:.2f} mW ({settings['activity']}), at "
              f"{settings['supply_volts']:g} V; {solve_note}", ""]
    lines += table([row[:3] + row[4:] for row in rows], ["Net", "Layer", "Box (um)", "Current (mA)"])
    for rail in RAILS:
        drawn = sum(amps for net_amps, (net, _, _) in zip(totals, pins) if net == rail for amps in [net_amps])
        given = settings["peak_power_w"] * settings["power_scale"] / settings["supply_volts"]
        lines.append(f"- {rail}: the pins carry {drawn * 1e3:.2f} mA in all, against {given * 1e3:.2f} mA for "
                     f"{settings['peak_power_w'] * settings['power_scale'] * 1e3:.2f} mW at "
                     f"{settings['supply_volts']:g} V.")
    lines.append("")

    # Straps
    lines += heading("Straps", "~")
    lines += ["Each set is straps of one net, layer and width at one pitch, each strap cut into the same "
              "pieces. The offset is the first strap's centre line, across the straps, and the extent "
              "is along them, in um; where a strap is cut into pieces, the extent spans them all.", ""]
    rows = []
    for net, layer, width, direction, shape, first, pitch, count, start, end, same, pieces in strap_sets(wires):
        kind = "rail" if shape == "FOLLOWPIN" else "strap"
        extent = f"{um(start, scale)} to {um(end, scale)}" + ("" if same else f" in {pieces} pieces")
        rows.append([net, layer, um(width, scale), f"{direction} {kind}", um(pitch, scale) if count > 1 else "-",
                     um(first, scale), count, extent])
    lines += table(rows, ["Net", "Layer", "Width", "Kind", "Pitch", "Offset", "Count", "Extent"])
    if fills:
        lines += [f"Besides these, {sum(fills.values())} short fill pieces on "
                  f"{', '.join(sorted({layer for _, layer in fills}))} and {vias} vias belong to the supply nets.", ""]

    # Layers over the level
    size, obstructions = lef
    full = (0, 0) + size
    blocked = [layer for layer in routing_layers if full in obstructions.get(layer, [])]
    partial = [layer for layer in routing_layers if layer in obstructions and layer not in blocked]
    free = [layer for layer in routing_layers if layer not in obstructions]
    lines += heading("Layers over the block", "~")
    lines.append(f"The abstract obstructs {', '.join(blocked) or 'no layer'} over the whole die"
                 + (f", and {', '.join(partial)} in part" if partial else "") + ". "
                 + (f"The {parent_note} may route {', '.join(free)} over it." if free
                    else f"The {parent_note} may route no layer over it."))
    lines.append("")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Describe the block's power grid for chip integration.")
    for level in ("top", "engine"):
        parser.add_argument(f"--{level}-def", required=True)
        parser.add_argument(f"--{level}-lef", required=True)
        parser.add_argument(f"--{level}-ir", required=True)
    parser.add_argument("--tech-lef", required=True)
    args = parser.parse_args()
    try:
        routing = read_tech_layers(args.tech_lef)
        lines = heading("Power grid of bracken_trk", "=")
        lines += ["Written by ``scripts/grid_description.py`` from the final layouts of both levels and the "
                  "grid model's solves of them (``scripts/power_grid_model.py``). Sources:", ""]
        for level in ("top", "engine"):
            for kind in ("def", "lef", "ir"):
                lines.append(f"- {level} {kind}: ``{getattr(args, f'{level}_{kind}')}``")
        lines.append("")
        lines += describe_level("bracken_trk", read_def(args.top_def), read_lef_obstructions(args.top_lef),
                                read_analysis(args.top_ir, "chip"), routing, "chip",
                                "the chip solve, with each engine's own grid at its placement, fed at the five "
                                "taps of each rail.")
        lines += describe_level("trk_engine", read_def(args.engine_def), read_lef_obstructions(args.engine_lef),
                                read_analysis(args.engine_ir, "level"), routing, "top",
                                "the engine alone, each pin fed every 60 um along its length, where the top's "
                                "TopMetal2 straps cross it.")
    except ReadError as error:
        print(f"Error: {error}", file=sys.stderr)
        return 1
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
