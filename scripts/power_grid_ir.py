#!/usr/bin/env python3
# Static IR drop and current density

import argparse
import csv
import math
import os
import sys
from collections import defaultdict

RAILS = {"VDD": "supply", "VSS": "ground"}
BIN_UM = 20.0
TOLERANCE_UM = 0.002
VIA_REACH_UM = 5.0


class CheckError(Exception):
    pass


def read_lef_layers(path):
    """Return the layers in order, each with its type and DC current density."""
    layers = []
    current = None
    with open(path) as stream:
        for line in stream:
            words = line.split("#")[0].split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2 and current is None:
                current = {"name": words[1], "type": None, "dc": None}
            elif current is not None and words[0] == "TYPE":
                current["type"] = words[1].rstrip(";")
            elif current is not None and words[0] == "DCCURRENTDENSITY":
                if words[1] != "AVERAGE" or words[-1] != ";" or len(words) != 4:
                    raise CheckError(f"{path}: DCCURRENTDENSITY of {current['name']} is not one average value")
                current["dc"] = float(words[2])
            elif current is not None and words[0] == "END" and len(words) == 2 and words[1] == current["name"]:
                layers.append(current)
                current = None
    return layers


def read_settings(path):
    settings = {}
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "peak_power_w" and len(words) == 3:
                settings["peak_power_w"] = float(words[2])
            elif words[0] == "activity" and len(words) == 3 and words[1] in ("fixed", "workload"):
                settings["activity"] = " ".join(words[1:])
            elif len(words) == 2:
                settings[words[0]] = float(words[1])
            else:
                raise CheckError(f"{path}: unread line: {line.strip()}")
    for key in ("peak_power_w", "power_scale", "activity", "supply_volts"):
        if key not in settings:
            raise CheckError(f"{path}: no {key}")
    return settings


def read_csv(path, header):
    with open(path, newline="") as stream:
        rows = list(csv.reader(stream))
    if not rows or [cell.strip() for cell in rows[0]] != header:
        raise CheckError(f"{path}: header is not {','.join(header)}")
    if len(rows) < 2:
        raise CheckError(f"{path}: no rows")
    return rows[1:]


class Shapes:
    """Rectangles of one net, binned by layer for lookup."""

    def __init__(self, path):
        self.bins = defaultdict(list)
        for row in read_csv(path, ["kind", "layer", "x1", "y1", "x2", "y2", "cuts", "cut_area"]):
            kind, layer = row[0], row[1]
            x1, y1, x2, y2, cut_area = (float(value) for value in row[2:6] + [row[7]])
            shape = (kind, x1, y1, x2, y2, int(row[6]), cut_area)
            for column in range(int(x1 // BIN_UM), int(x2 // BIN_UM) + 1):
                for line in range(int(y1 // BIN_UM), int(y2 // BIN_UM) + 1):
                    self.bins[layer, column, line].append(shape)

    def holding(self, layer, points):
        x, y = points[0]
        for shape in self.bins.get((layer, int(x // BIN_UM), int(y // BIN_UM)), ()):
            _, x1, y1, x2, y2 = shape[:5]
            if all(x1 - TOLERANCE_UM <= px <= x2 + TOLERANCE_UM and y1 - TOLERANCE_UM <= py <= y2 + TOLERANCE_UM
                   for px, py in points):
                yield shape

    def nearest(self, layer, kind, points, reach):
        best = None
        for x, y in points:
            for column in range(int((x - reach) // BIN_UM), int((x + reach) // BIN_UM) + 1):
                for line in range(int((y - reach) // BIN_UM), int((y + reach) // BIN_UM) + 1):
                    for shape in self.bins.get((layer, column, line), ()):
                        if shape[0] != kind:
                            continue
                        _, x1, y1, x2, y2 = shape[:5]
                        distance = math.hypot(max(x1 - x, 0, x - x2), max(y1 - y, 0, y - y2))
                        if distance <= reach and (best is None or distance < best[0]):
                            best = (distance, shape)
        return best[1] if best else None


def judge_drop(folder, net, settings, limit_pct):
    faults = os.path.join(folder, f"{net}.errors.txt")
    if os.path.exists(faults) and os.path.getsize(faults) > 0:
        raise CheckError(f"{net}: the grid has connection faults, listed in {faults}")
    nominal = settings["supply_volts"] if RAILS[net] == "supply" else 0.0
    worst = None
    for row in read_csv(os.path.join(folder, f"{net}.voltage.csv"),
                        ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]):
        drop = abs(nominal - float(row[5]))
        if worst is None or drop > worst[0]:
            worst = (drop, row[0], row[1], float(row[3]), float(row[4]))
    drop, instance, terminal, x, y = worst
    percent = drop / settings["supply_volts"] * 100
    verdict = "" if limit_pct is None else f" (limit {limit_pct:g}%): {'ok' if percent <= limit_pct else 'OVER'}"
    print(f"{net}: worst drop {drop * 1e3:.2f} mV = {percent:.3f}% of {settings['supply_volts']:g} V "
          f"at {instance}/{terminal} ({x:.1f}, {y:.1f}) um{verdict}")
    return limit_pct is None or percent <= limit_pct, percent


def judge_density(folder, net, layers, limit_pct):
    by_name = {layer["name"]: index for index, layer in enumerate(layers)}
    shapes = Shapes(os.path.join(folder, f"{net}.shapes.csv"))
    strap_worst = {}
    via_current = defaultdict(float)
    pin_pieces = 0
    unmatched = []
    rows = read_csv(os.path.join(folder, f"{net}.em.csv"),
                    ["Node0 Layer", "Node0 X location", "Node0 Y location", "Node1 Layer", "Node1 X location",
                     "Node1 Y location", "Current"])
    for row in rows:
        layer0, layer1 = row[0], row[3]
        x0, y0, x1, y1, amps = (float(value) for value in (row[1], row[2], row[4], row[5], row[6]))
        milliamps = abs(amps) * 1e3
        if layer0 not in by_name or layer1 not in by_name:
            raise CheckError(f"{net}: layer {layer0} or {layer1} is not in the technology LEF")

        # Sum each via's pieces, which the solver splits over its cuts
        if layer0 != layer1:
            low, high = sorted((by_name[layer0], by_name[layer1]))
            cuts = [layer for layer in layers[low + 1:high] if layer["type"] == "CUT"]
            if high - low != 2 or len(cuts) != 1:
                raise CheckError(f"{net}: piece from {layer0} to {layer1} crosses more than one cut layer")
            cut = cuts[0]["name"]
            # The solver's via nodes can lie beside the via, so take the nearest via of the cut layer
            found = shapes.nearest(cut, "via", [(x0, y0), (x1, y1)], VIA_REACH_UM)
            if found:
                via_current[cut, found] += milliamps
            elif any(shape[0] == "pin" for layer, point in ((layer0, (x0, y0)), (layer1, (x1, y1)))
                     for shape in shapes.holding(layer, [point])):
                pin_pieces += 1
            else:
                unmatched.append(row)
            continue

        # Take a strap's width across the piece
        wires = [shape for shape in shapes.holding(layer0, [(x0, y0), (x1, y1)]) if shape[0] == "wire"]
        if not wires:
            # Pieces that join cell or macro pins to the rail lie in the pin at one end at least
            ends = [list(shapes.holding(layer0, [point])) for point in ((x0, y0), (x1, y1))]
            if all(ends) and any(shape[0] == "pin" for end in ends for shape in end):
                pin_pieces += 1
            else:
                unmatched.append(row)
            continue
        horizontal = abs(y1 - y0) <= abs(x1 - x0)
        width = max((shape[4] - shape[2]) if horizontal else (shape[3] - shape[1]) for shape in wires)
        density = milliamps / width
        if layer0 not in strap_worst or density > strap_worst[layer0][0]:
            strap_worst[layer0] = (density, milliamps, width, (x0 + x1) / 2, (y0 + y1) / 2)

    if unmatched:
        for row in unmatched[:5]:
            print(f"{net}: piece on no shape of the grid: {','.join(row)}")
        raise CheckError(f"{net}: {len(unmatched)} of {len(rows)} pieces lie on no wire, via or macro pin")

    passed = True
    worst_all = 0.0
    for layer, (density, milliamps, width, x, y) in sorted(strap_worst.items(), key=lambda item: by_name[item[0]]):
        limit = layers[by_name[layer]]["dc"]
        if limit is None:
            raise CheckError(f"{layer} has no DCCURRENTDENSITY in the technology LEF")
        percent = density / limit * 100
        worst_all = max(worst_all, percent)
        passed &= percent < limit_pct
        print(f"{net}: strap {layer}: {density:.4f} mA/um ({milliamps:.4f} mA in {width:g} um) = {percent:.2f}% "
              f"of {limit:g} mA/um at ({x:.1f}, {y:.1f}) um")

    # The LEF gives a cut layer's limit per square micron of cut
    via_worst = {}
    for (cut, shape), milliamps in via_current.items():
        _, x1, y1, x2, y2, count, area = shape
        density = milliamps / (count * area)
        if cut not in via_worst or density > via_worst[cut][0]:
            via_worst[cut] = (density, milliamps, count, area, (x1 + x2) / 2, (y1 + y2) / 2)
    for cut, (density, milliamps, count, area, x, y) in sorted(via_worst.items(), key=lambda item: by_name[item[0]]):
        limit = layers[by_name[cut]]["dc"]
        if limit is None:
            raise CheckError(f"{cut} has no DCCURRENTDENSITY in the technology LEF")
        percent = density / limit * 100
        worst_all = max(worst_all, percent)
        passed &= percent < limit_pct
        print(f"{net}: via {cut}: {density:.4f} mA/um2 ({milliamps:.4f} mA over {count} cuts of {area:.4f} um2, "
              f"{milliamps / count:.4f} mA a cut) = {percent:.2f}% of {limit:g} mA/um2 at ({x:.1f}, {y:.1f}) um")
    if not strap_worst or not via_worst:
        raise CheckError(f"{net}: no strap or no via current was read")
    print(f"{net}: {len(rows)} pieces, {pin_pieces} of them in cell or macro pins and not judged; "
          f"worst density {worst_all:.2f}% (limit {limit_pct:g}%): {'ok' if passed else 'OVER'}")
    return passed, worst_all


def main():
    parser = argparse.ArgumentParser(description="Judge the static IR drop and grid current density of a level.")
    parser.add_argument("results", help="folder of the analysis")
    parser.add_argument("tech_lef")
    parser.add_argument("--drop-limit", type=float, required=True, help="worst drop, % of the supply")
    parser.add_argument("--density-limit", type=float, default=70.0, help="% of the LEF's DC limit")
    parser.add_argument("--inner", help="folder of the same analysis of the hardened block inside this level")
    parser.add_argument("--total-limit", type=float, help="worst drop of this level and the block together, %")
    args = parser.parse_args()
    if (args.inner is None) != (args.total_limit is None):
        parser.error("--inner and --total-limit go together")

    try:
        settings = read_settings(os.path.join(args.results, "power.txt"))
        print(f"Peak power {settings['peak_power_w'] * 1e3:.2f} mW, activity {settings['activity']}, "
              f"analysed at {settings['power_scale']:g} times")
        layers = read_lef_layers(args.tech_lef)
        passed = True
        inner_settings = read_settings(os.path.join(args.inner, "power.txt")) if args.inner else None
        for net in RAILS:
            drop_ok, drop = judge_drop(args.results, net, settings, args.drop_limit)
            density_ok, _ = judge_density(args.results, net, layers, args.density_limit)
            passed &= drop_ok and density_ok

            # Add the block's own worst drop, wherever it lies, to this level's
            if inner_settings:
                print(f"{net}: drop inside the block, from {args.inner}:")
                _, inner_drop = judge_drop(args.inner, net, inner_settings, None)
                total = drop + inner_drop
                passed &= total <= args.total_limit
                print(f"{net}: worst drop of level and block together {total:.3f}% "
                      f"(limit {args.total_limit:g}%): {'ok' if total <= args.total_limit else 'OVER'}")
    except (CheckError, OSError, ValueError, IndexError) as error:
        print(f"FAIL: {error}")
        return 1
    print("PASS: IR drop and current density" if passed else "FAIL: IR drop or current density over its limit")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
