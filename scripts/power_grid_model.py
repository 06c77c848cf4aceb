#!/usr/bin/env python3
"""Static IR drop and current density of the supply grid, by the project's own grid model.

The model is a solver of the project's own, not a prepared input for the router's solver. That solver
gives every instance's supply terminal a node of its own and joins it with 1 mOhm links to the rail
wherever the pin's fingers meet it, which shorts the rail under each cell, and it reads the rail
pieces as wide as the rail with the fingers that join it; both are decided inside the solver from the
layout it reads, and no input short of changing that layout changes them. With the decap cells in,
this made it read 88.9% of the limit at the via stack next to the north VSS tap (run record R24).
The model builds its network from the layout's metal instead, each piece once:

- Overlapping shapes of one net on one layer are one conductor. Wires of one direction and one width
  that overlap or abut are merged into one; a shape inside another adds nothing; where two conductors
  cross, they share a node. A via array's metal on each layer is a plate that joins what lies on it.
- Each conductor is cut into pieces between its nodes (vias, sinks, taps, crossings). A piece has the
  technology LEF's sheet resistance times its length over its width; a via array has the LEF's
  resistance of one cut over its number of cuts.
- Every instance of the finished layout stays in, decap, filler, spare, antenna and tie cells
  included, each drawing its own current at its power (decaps and fillers their leakage). A standard
  cell's supply pin shapes lie on the rail or end inside the cell: the part on the rail is the rail,
  and the fingers carry only the cell's own current, so the cell's current enters the rail where its
  pin overlaps it most. A macro's or block's supply pins are conductors, and its current is spread
  evenly over the nodes on them.
- The taps are held at the supply: the top's pins, where each meets its feeding strap; the engine's
  pins, along their length at the top's strap pitch, or whole, as the option says.

The chip solve places each engine's own grid at each of its four placements in the top, joined
through the top's TopVia2 arrays on its TopMetal1 pins, so that the current density of both levels
is read as the chip sees it. Every strap piece is judged against its width and the LEF's limit in
mA per um, every via array against its cut count and the LEF's limit for the cut layer in mA per cut,
as sign-off's notes on the kit read the LEF's DCCURRENTDENSITY. Each array's current per um2 of cut
against the same value, as release 1.3's check read it, is written beside it. The technology LEF
states one average limit per layer and no temperature; that value is the limit.

Each level is also solved in the configurations it is compared in: fed as sign-off feeds it, at the
workload's power, to set its drop beside sign-off's; and with the decap cells left out, fed where the
router's solver was fed, to set its currents beside that solver's at every place listed. Each of these
is solved once more with the rail shorted under each cell as the router's solver shorts it, which
names the part of a difference that comes from that.

The script fails, and solves nothing, on an unread line, a via array that joins nothing on a layer, a
crossing of two conductors of adjacent layers over each other's whole width with no via array
between them, a cell whose supply pin meets no rail, an instance with power and no supply pin, a tap
that meets no wire, a wrong number of taps, or a part of the grid with load and no tap.
"""

import argparse
import csv
import json
import math
import os
import sys
from collections import defaultdict

import numpy as np
import scipy.sparse
import scipy.sparse.csgraph
import scipy.sparse.linalg

RAILS = ("VDD", "VSS")
BIN = 20000          # nm, spatial bins
SCALE = 1000         # nm per um
TOLERANCE = 2        # nm


class ModelError(Exception):
    pass


# ---------------------------------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------------------------------

def read_lef_layers(path):
    """Return the layers in order: name, type, sheet or cut resistance, DC limit."""
    layers = []
    current = None
    with open(path) as stream:
        for line in stream:
            words = line.split("#")[0].split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2 and current is None:
                current = {"name": words[1], "type": None, "resistance": None, "dc": None, "width": None}
            elif current is not None and words[0] == "TYPE":
                current["type"] = words[1].rstrip(";")
            elif current is not None and words[0] == "WIDTH" and len(words) == 3 and words[2] == ";":
                current["width"] = float(words[1])
            elif current is not None and words[0] == "RESISTANCE":
                if words[1] == "RPERSQ":
                    current["resistance"] = float(words[2])
                else:
                    current["resistance"] = float(words[1])
            elif current is not None and words[0] == "DCCURRENTDENSITY":
                if words[1] != "AVERAGE" or words[-1] != ";" or len(words) != 4:
                    raise ModelError(f"{path}: DCCURRENTDENSITY of {current['name']} is not one average value")
                current["dc"] = float(words[2])
            elif current is not None and words[0] == "END" and len(words) == 2 and words[1] == current["name"]:
                layers.append(current)
                current = None
    return layers


def read_power(path):
    settings = {}
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "peak_power_w" and len(words) == 3:
                settings["design"] = words[1]
                settings["peak_power_w"] = float(words[2])
            elif words[0] == "activity" and len(words) == 3:
                settings["activity"] = " ".join(words[1:])
            elif words[0] in ("decap_power_w", "power_scale", "supply_volts") and len(words) == 2:
                settings[words[0]] = float(words[1])
            else:
                raise ModelError(f"{path}: unread line: {line.strip()}")
    for key in ("design", "peak_power_w", "decap_power_w", "power_scale", "supply_volts"):
        if key not in settings:
            raise ModelError(f"{path}: no {key}")
    return settings


def read_instances(path):
    instances = {}
    with open(path, newline="") as stream:
        rows = csv.reader(stream)
        header = next(rows, None)
        if header != ["instance", "master", "class", "watts", "x", "y", "orient", "width", "height"]:
            raise ModelError(f"{path}: unread header")
        for row in rows:
            if len(row) != 9:
                raise ModelError(f"{path}: unread line: {','.join(row)}")
            instances[row[0].replace("\\", "")] = {"master": row[1], "class": row[2], "watts": float(row[3]),
                                 "x": round(float(row[4]) * SCALE), "y": round(float(row[5]) * SCALE),
                                 "orient": row[6], "width": round(float(row[7]) * SCALE),
                                 "height": round(float(row[8]) * SCALE)}
    if not instances:
        raise ModelError(f"{path}: no instance")
    return instances


def nm(values):
    return [round(float(value) * SCALE) for value in values]


def read_grid(path, routing, cuts):
    """Read one rail's grid as the layout script wrote it."""
    grid = {"wires": [], "vias": [], "pins": defaultdict(list), "taps": []}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            line = line.rstrip("\n")
            if number == 1 and line.startswith("# grid of "):
                continue
            fields = line.split(",")
            try:
                kind = fields[0]
                if kind == "wire" and len(fields) == 7 and fields[1] in routing:
                    grid["wires"].append((fields[1], *nm(fields[2:6]), fields[6]))
                elif kind == "via" and len(fields) == 18 and fields[1] in cuts and fields[8] in routing \
                        and fields[13] in routing:
                    grid["vias"].append({"cut": fields[1], "box": nm(fields[2:6]), "cuts": int(fields[6]),
                                         "cut_area": float(fields[7]), "bottom": fields[8],
                                         "bottom_box": nm(fields[9:13]), "top": fields[13],
                                         "top_box": nm(fields[14:18])})
                elif kind == "pin" and len(fields) == 7 and fields[2] in routing:
                    grid["pins"][fields[1].replace("\\", "")].append((fields[2], *nm(fields[3:7])))
                elif kind == "tap" and len(fields) == 6 and fields[1] in routing:
                    grid["taps"].append((fields[1], *nm(fields[2:6])))
                else:
                    raise ValueError
            except ValueError:
                raise ModelError(f"{path}:{number}: unread line: {line}")
    if not grid["wires"] or not grid["vias"]:
        raise ModelError(f"{path}: no wire or no via array")
    return grid


# ---------------------------------------------------------------------------------------------------
# Placement of a block's grid in its parent
# ---------------------------------------------------------------------------------------------------

def transform(instance):
    """Return a function mapping a box of the block into the parent, by DEF orientation."""
    x0, y0, width, height = instance["x"], instance["y"], instance["width"], instance["height"]
    orient = instance["orient"]
    if orient in ("R0", "N"):
        return lambda b: (x0 + b[0], y0 + b[1], x0 + b[2], y0 + b[3])
    if orient in ("MY", "FN"):
        return lambda b: (x0 + width - b[2], y0 + b[1], x0 + width - b[0], y0 + b[3])
    if orient in ("MX", "FS"):
        return lambda b: (x0 + b[0], y0 + height - b[3], x0 + b[2], y0 + height - b[1])
    if orient in ("R180", "S"):
        return lambda b: (x0 + width - b[2], y0 + height - b[3], x0 + width - b[0], y0 + height - b[1])
    raise ModelError(f"orientation {orient} of a block is not handled")


# ---------------------------------------------------------------------------------------------------
# The network
# ---------------------------------------------------------------------------------------------------

class Bins:
    """Boxes of one layer, binned for lookup."""

    def __init__(self):
        self.bins = defaultdict(list)

    def add(self, box, item):
        for column in range(box[0] // BIN, box[2] // BIN + 1):
            for row in range(box[1] // BIN, box[3] // BIN + 1):
                self.bins[column, row].append(item)

    def near(self, box):
        seen = set()
        for column in range(box[0] // BIN, box[2] // BIN + 1):
            for row in range(box[1] // BIN, box[3] // BIN + 1):
                for item in self.bins.get((column, row), ()):
                    if id(item) not in seen:
                        seen.add(id(item))
                        yield item


def overlap(a, b):
    return (max(a[0], b[0]) <= min(a[2], b[2]) + TOLERANCE and
            max(a[1], b[1]) <= min(a[3], b[3]) + TOLERANCE)


def inside(point, box):
    return (box[0] - TOLERANCE <= point[0] <= box[2] + TOLERANCE and
            box[1] - TOLERANCE <= point[1] <= box[3] + TOLERANCE)


def spans(box, conductor):
    """Whether an overlap box covers the whole width of a conductor."""
    if conductor.horizontal:
        return box[1] <= conductor.box[1] + TOLERANCE and box[3] >= conductor.box[3] - TOLERANCE
    return box[0] <= conductor.box[0] + TOLERANCE and box[2] >= conductor.box[2] - TOLERANCE


class Conductor:
    def __init__(self, layer, box, owner, kind):
        self.layer = layer
        self.box = list(box)
        self.owner = owner
        self.kind = kind
        self.horizontal = (box[2] - box[0]) >= (box[3] - box[1])
        self.points = []        # (position along the axis, node key)

    @property
    def width(self):
        return (self.box[3] - self.box[1]) if self.horizontal else (self.box[2] - self.box[0])

    def key_at(self, point):
        """Return the node key of a point moved onto the conductor's axis."""
        if self.horizontal:
            position = min(max(point[0], self.box[0]), self.box[2])
            return (self.layer, position, (self.box[1] + self.box[3]) // 2), position
        position = min(max(point[1], self.box[1]), self.box[3])
        return (self.layer, (self.box[0] + self.box[2]) // 2, position), position


class Network:
    """A resistor network of one rail built from shapes, each piece of metal once."""

    def __init__(self, layers, name):
        self.name = name
        self.layers = {layer["name"]: layer for layer in layers}
        order = [layer["name"] for layer in layers]
        self.routing = [name for name in order if self.layers[name]["type"] == "ROUTING"]
        self.cut_between = {}
        for index, name in enumerate(order):
            if self.layers[name]["type"] == "CUT" and 0 < index < len(order) - 1:
                self.cut_between[order[index - 1], order[index + 1]] = name
        self.parent = {}
        self.conductors = []
        self.bins = defaultdict(Bins)
        self.plates = defaultdict(Bins)
        self.vias = []
        self.sinks = defaultdict(float)          # key -> amperes
        self.sink_owner = {}
        self.spread = []                         # (conductors, amperes, owner)
        self.sources = []                        # (tap name, [keys])
        self.resistors = []                      # (key a, key b, ohms, place index)
        self.places = []
        self.faults = []
        self.joined_owners = set()
        self.tap_boxes = {}
        self.emulate_router = False

    # union-find of node keys
    def find(self, key):
        parent = self.parent
        root = key
        while parent.setdefault(root, root) != root:
            root = parent[root]
        while parent[key] != root:
            parent[key], key = root, parent[key]
        return root

    def join(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            self.parent[a] = b

    def fault(self, text):
        self.faults.append(text)

    # shapes
    def add_conductor(self, layer, box, owner, kind):
        conductor = Conductor(layer, box, owner, kind)
        self.conductors.append(conductor)
        return conductor

    def merge_conductors(self):
        """Make overlapping shapes of one layer one conductor, and join crossing conductors."""
        by_line = defaultdict(list)
        for conductor in self.conductors:
            box = conductor.box
            lateral = (box[1], box[3]) if conductor.horizontal else (box[0], box[2])
            by_line[conductor.layer, conductor.horizontal, lateral].append(conductor)
        merged = []
        for (layer, horizontal, lateral), group in by_line.items():
            axis = 0 if horizontal else 1
            group.sort(key=lambda c: c.box[axis])
            current = None
            for conductor in group:
                if current is not None and conductor.box[axis] <= current.box[axis + 2] + TOLERANCE:
                    current.box[axis + 2] = max(current.box[axis + 2], conductor.box[axis + 2])
                    # abutting macros' pins that touch end to end are one line of metal
                    if conductor.owner != current.owner:
                        self.joined_owners.add((current.owner, conductor.owner))
                    conductor.inside = current
                    continue
                current = conductor
                merged.append(conductor)
        # a shape inside another of its layer adds no metal; parallel shapes of different widths that
        # overlap in part cannot be one conductor in this model and stop it
        for conductor in merged:
            self.bins[conductor.layer].add(conductor.box, conductor)
        kept = []
        for conductor in merged:
            container = None
            for other in self.bins[conductor.layer].near(conductor.box):
                if other is conductor or not overlap(conductor.box, other.box):
                    continue
                b, o = conductor.box, other.box
                if o[0] <= b[0] and o[1] <= b[1] and o[2] >= b[2] and o[3] >= b[3] and \
                        (o != b or id(other) < id(conductor)):
                    container = other
                    break
            if container is not None:
                conductor.inside = container
            else:
                kept.append(conductor)
        self.conductors = kept
        self.bins = defaultdict(Bins)
        for conductor in kept:
            self.bins[conductor.layer].add(conductor.box, conductor)
        crossings = 0
        for conductor in kept:
            for other in self.bins[conductor.layer].near(conductor.box):
                if id(other) <= id(conductor) or not overlap(conductor.box, other.box):
                    continue
                if other.horizontal == conductor.horizontal:
                    self.fault(f"{conductor.layer} shapes of different widths overlap along their length near "
                               f"({conductor.box[0] / SCALE:.2f}, {conductor.box[1] / SCALE:.2f}) um")
                    continue
                box = (max(conductor.box[0], other.box[0]), max(conductor.box[1], other.box[1]),
                       min(conductor.box[2], other.box[2]), min(conductor.box[3], other.box[3]))
                centre = ((box[0] + box[2]) // 2, (box[1] + box[3]) // 2)
                a = self.attach(conductor, centre)
                b = self.attach(other, centre)
                self.join(a, b)
                crossings += 1
        return crossings

    def conductors_at(self, layer, point):
        return [c for c in self.bins[layer].near((point[0], point[1], point[0], point[1])) if inside(point, c.box)]

    def attach(self, conductor, point):
        key, position = conductor.key_at(point)
        conductor.points.append((position, key))
        self.find(key)
        return key

    def add_via(self, via, owner):
        cx = (via["box"][0] + via["box"][2]) // 2
        cy = (via["box"][1] + via["box"][3]) // 2
        bottom = ("plate", via["bottom"], cx, cy)
        top = ("plate", via["top"], cx, cy)
        via["owner"] = owner
        via["ends"] = (bottom, top)
        self.vias.append(via)
        self.plates[via["bottom"]].add(via["bottom_box"], (via, 0))
        self.plates[via["top"]].add(via["top_box"], (via, 1))

    def connect_vias(self):
        """Join each via array's ends to the conductors and plates on its layers."""
        reached = defaultdict(int)
        for via in self.vias:
            for end, layer in ((0, via["bottom"]), (1, via["top"])):
                key = via["ends"][end]
                self.find(key)
                centre = (key[2], key[3])
                box = via["bottom_box"] if end == 0 else via["top_box"]
                for conductor in self.conductors_at(layer, centre):
                    self.join(key, self.attach(conductor, centre))
                    reached[id(via), end] += 1
                for other, other_end in self.plates[layer].near(box):
                    if other is via or not overlap(box, other["bottom_box"] if other_end == 0 else other["top_box"]):
                        continue
                    self.join(key, other["ends"][other_end])
                    reached[id(via), end] += 1
            cut = via["cut"]
            ohms = self.layers[cut]["resistance"] / via["cuts"]
            place = self.add_place("via", cut, via["owner"], (via["box"][0] + via["box"][2]) / 2,
                                   (via["box"][1] + via["box"][3]) / 2, via["cuts"] * via["cut_area"],
                                   via["cuts"], via["box"])
            self.resistors.append((via["ends"][0], via["ends"][1], ohms, place))
        for via in self.vias:
            for end, layer in ((0, via["bottom"]), (1, via["top"])):
                if reached[id(via), end] == 0:
                    x, y = via["ends"][end][2:]
                    self.fault(f"via array of {via['cut']} at ({x / SCALE:.3f}, {y / SCALE:.3f}) um "
                               f"({via['owner']}) joins nothing on {layer}")

    def check_crossings(self):
        """Every crossing of two conductors on adjacent layers must hold a via array."""
        count = 0
        self.min_crossing = {cut: round(((self.layers[cut]["width"] or 0.0) + 0.2) * SCALE)
                             for cut in self.cut_between.values()}
        for (low, high), cut in self.cut_between.items():
            cut_bins = Bins()
            for via in self.vias:
                if via["cut"] == cut:
                    cut_bins.add(via["box"], via)
            for conductor in self.conductors:
                if conductor.layer != high:
                    continue
                for other in self.bins[low].near(conductor.box):
                    if not overlap(conductor.box, other.box):
                        continue
                    box = (max(conductor.box[0], other.box[0]), max(conductor.box[1], other.box[1]),
                           min(conductor.box[2], other.box[2]), min(conductor.box[3], other.box[3]))
                    # a crossing spans the width of both conductors; an end that stops on the other
                    # conductor, or an overlap that cannot hold one cut with its enclosures, is none
                    if min(box[2] - box[0], box[3] - box[1]) < self.min_crossing[cut]:
                        continue
                    if not all(spans(box, c) for c in (conductor, other)):
                        continue
                    count += 1
                    if not any(overlap(box, via["box"]) for via in cut_bins.near(box)):
                        self.fault(f"{other.layer} and {high} cross with no {cut} array at "
                                   f"({(box[0] + box[2]) / 2 / SCALE:.3f}, {(box[1] + box[3]) / 2 / SCALE:.3f}) um "
                                   f"({other.owner}, {conductor.owner})")
        return count

    def add_place(self, kind, layer, owner, x, y, size, cuts, box):
        self.places.append({"kind": kind, "layer": layer, "owner": owner, "x": x / SCALE, "y": y / SCALE,
                            "size": size, "cuts": cuts, "box": box})
        return len(self.places) - 1

    def add_cell_sink(self, name, shapes, amperes, owner):
        """Put a cell's current on the rail where its supply pin overlaps it most."""
        best = None
        for layer, *box in shapes:
            for conductor in self.bins[layer].near(box):
                if not overlap(box, conductor.box):
                    continue
                area = (min(box[2], conductor.box[2]) - max(box[0], conductor.box[0])) * \
                       (min(box[3], conductor.box[3]) - max(box[1], conductor.box[1]))
                if best is None or area > best[0]:
                    centre = ((max(box[0], conductor.box[0]) + min(box[2], conductor.box[2])) // 2,
                              (max(box[1], conductor.box[1]) + min(box[3], conductor.box[3])) // 2)
                    best = (area, conductor, centre)
        if best is None:
            layer, *box = shapes[0]
            self.fault(f"supply pin of {name} meets no rail or wire of {self.name} at "
                       f"({box[0] / SCALE:.3f}, {box[1] / SCALE:.3f}) um")
            return
        key = self.attach(best[1], best[2])
        self.sinks[key] += amperes
        self.sink_owner[key] = owner
        if self.emulate_router:
            # the router's solver ties a cell's terminal with 1 mOhm links to the rail where each of the
            # pin's fingers meets it, which shorts the rail between them: join those points (the band
            # along the rail itself adds none)
            conductor = best[1]
            along = [box for layer, *box in shapes if layer == conductor.layer and overlap(box, conductor.box)]
            longest = max((box[2] - box[0]) if conductor.horizontal else (box[3] - box[1]) for box in along)
            for box in along:
                length = (box[2] - box[0]) if conductor.horizontal else (box[3] - box[1])
                if length < longest:
                    self.join(key, self.attach(conductor, ((box[0] + box[2]) // 2, (box[1] + box[3]) // 2)))

    def add_tap(self, name, layer, box, feed):
        """Hold a tap at the supply: where it meets its wires, along them at a pitch, or whole."""
        conductors = [c for c in self.bins[layer].near(box) if overlap(box, c.box)]
        if not conductors:
            self.fault(f"tap {name} on {layer} at ({box[0] / SCALE:.3f}, {box[1] / SCALE:.3f}) um meets no wire")
            return
        keys = []
        for conductor in conductors:
            span = (max(box[0], conductor.box[0]), max(box[1], conductor.box[1]),
                    min(box[2], conductor.box[2]), min(box[3], conductor.box[3]))
            if feed == "whole":
                keys.append(("whole", conductor, span))
                continue
            along = (span[2] - span[0]) if conductor.horizontal else (span[3] - span[1])
            steps = 1 if feed is None else max(1, int(math.floor(along / feed)))
            step = along / steps
            for index in range(steps):
                offset = round(step * (index + 0.5))
                point = (span[0] + offset, (span[1] + span[3]) // 2) if conductor.horizontal else \
                    ((span[0] + span[2]) // 2, span[1] + offset)
                keys.append(self.attach(conductor, point))
        self.sources.append((name, keys))
        self.tap_boxes[name] = (layer, [value / SCALE for value in box])

    def add_source_points(self, name, layer, points):
        keys = []
        for point in points:
            conductors = self.conductors_at(layer, point)
            if not conductors:
                self.fault(f"source {name} at ({point[0] / SCALE:.3f}, {point[1] / SCALE:.3f}) um meets no wire")
                continue
            keys.append(self.attach(conductors[0], point))
        self.sources.append((name, keys))

    def spread_sink(self, conductors, amperes, owner, name):
        if not conductors:
            self.fault(f"supply pins of {name} meet no wire of {self.name}")
            return
        self.spread.append((conductors, amperes, owner, name))

    # solving
    def discretize(self):
        for conductor in self.conductors:
            if not conductor.points:
                continue
            conductor.points.sort()
            rsq = self.layers[conductor.layer]["resistance"]
            width = conductor.width
            previous = None
            for position, key in conductor.points:
                if previous is not None:
                    if position - previous[0] <= TOLERANCE:
                        self.join(key, previous[1])
                    else:
                        ohms = rsq * (position - previous[0]) / width
                        mid = (position + previous[0]) / 2
                        if conductor.horizontal:
                            x, y = mid, (conductor.box[1] + conductor.box[3]) / 2
                            box = (previous[0], conductor.box[1], position, conductor.box[3])
                        else:
                            x, y = (conductor.box[0] + conductor.box[2]) / 2, mid
                            box = (conductor.box[0], previous[0], conductor.box[2], position)
                        place = self.add_place("strap", conductor.layer, conductor.owner, x, y, width / SCALE,
                                               0, box)
                        self.resistors.append((previous[1], key, ohms, place))
                previous = (position, key)
        # whole taps: every node on the tap's span
        sources = []
        for name, keys in self.sources:
            expanded = []
            for key in keys:
                if key[0] == "whole":
                    _, conductor, span = key
                    expanded += [k for position, k in conductor.points if inside(
                        (k[1], k[2]), (span[0], span[1], span[2], span[3]))]
                else:
                    expanded.append(key)
            if not expanded:
                self.fault(f"tap {name} holds no node")
            sources.append((name, expanded))
        self.sources = sources
        for conductors, amperes, owner, name in self.spread:
            final = set()
            for conductor in conductors:
                while hasattr(conductor, "inside"):
                    conductor = conductor.inside
                final.add(conductor)
            keys = [key for conductor in final for _, key in conductor.points]
            if not keys:
                self.fault(f"supply pins of {name} hold no node of {self.name}")
                continue
            for key in keys:
                self.sinks[key] += amperes / len(keys)
                self.sink_owner[key] = owner

    def solve(self):
        if self.faults:
            for text in self.faults[:10]:
                print(f"{self.name}: {text}")
            raise ModelError(f"{self.name}: {len(self.faults)} faults in the grid")
        roots = {}
        for key in list(self.parent):
            root = self.find(key)
            if root not in roots:
                roots[root] = len(roots)
        count = len(roots)
        a = np.fromiter((roots[self.find(r[0])] for r in self.resistors), dtype=np.int64, count=len(self.resistors))
        b = np.fromiter((roots[self.find(r[1])] for r in self.resistors), dtype=np.int64, count=len(self.resistors))
        ohms = np.fromiter((r[2] for r in self.resistors), dtype=float, count=len(self.resistors))
        if np.any(ohms <= 0):
            raise ModelError(f"{self.name}: a piece of no resistance")
        g = 1.0 / ohms
        keep = a != b
        matrix = scipy.sparse.coo_matrix((np.concatenate([g[keep], g[keep], -g[keep], -g[keep]]),
                                          (np.concatenate([a[keep], b[keep], a[keep], b[keep]]),
                                           np.concatenate([a[keep], b[keep], b[keep], a[keep]]))),
                                         shape=(count, count)).tocsr()
        load = np.zeros(count)
        for key, amperes in self.sinks.items():
            load[roots[self.find(key)]] += amperes
        fixed = np.zeros(count, dtype=bool)
        tap_nodes = []
        for name, keys in self.sources:
            nodes = sorted({roots[self.find(key)] for key in keys})
            tap_nodes.append((name, nodes))
            fixed[nodes] = True
        if not fixed.any():
            raise ModelError(f"{self.name}: no tap")
        # every part of the grid with load must reach a tap
        parts, labels = scipy.sparse.csgraph.connected_components(matrix, directed=False)
        fed = np.zeros(parts, dtype=bool)
        fed[labels[fixed]] = True
        loaded = np.bincount(labels, weights=load, minlength=parts)
        islands = [(index, loaded[index]) for index in range(parts) if not fed[index] and loaded[index] > 0]
        if islands:
            raise ModelError(f"{self.name}: {len(islands)} parts of the grid draw current and reach no tap "
                             f"({sum(amps for _, amps in islands) * 1e3:.4f} mA)")
        free = ~fixed & fed[labels]
        index = np.flatnonzero(free)
        reduced = matrix[index][:, index].tocsc()
        drop = np.zeros(count)
        drop[index] = scipy.sparse.linalg.spsolve(reduced, load[index])
        residual = reduced @ drop[index] - load[index]
        if np.max(np.abs(residual)) > 1e-9 * max(1e-12, np.max(np.abs(load))):
            raise ModelError(f"{self.name}: the solve did not converge")
        current = (drop[a] - drop[b]) * g
        # each tap carries the current of the pieces that meet its nodes from free nodes
        taps = []
        for name, nodes in tap_nodes:
            node_set = np.zeros(count, dtype=bool)
            node_set[nodes] = True
            into = np.where(node_set[b] & ~fixed[a], current, 0.0).sum() - \
                np.where(node_set[a] & ~fixed[b], current, 0.0).sum()
            taps.append((name, into + load[nodes].sum()))
        self.result = {"drop": drop, "current": current, "roots": roots, "taps": taps,
                       "load": float(load.sum()), "nodes": count}
        return self.result

    def drop_at(self, key):
        return self.result["drop"][self.result["roots"][self.find(key)]]


# ---------------------------------------------------------------------------------------------------
# Building a level's or the chip's network
# ---------------------------------------------------------------------------------------------------

class Level:
    def __init__(self, folder, layers):
        self.folder = folder
        self.power = read_power(os.path.join(folder, "power.txt"))
        self.instances = read_instances(os.path.join(folder, "instances.csv"))
        routing = {layer["name"] for layer in layers if layer["type"] == "ROUTING"}
        cuts = {layer["name"] for layer in layers if layer["type"] == "CUT"}
        self.grids = {rail: read_grid(os.path.join(folder, f"{rail}.grid.csv"), routing, cuts) for rail in RAILS}
        self.design = self.power["design"]


def block_kind(info):
    return info["class"].startswith("BLOCK")


def build(layers, rail, top, engine=None, chip=False, decaps=True, feed=None, source_file=None,
          taps=None, scale=None, emulate_router=False):
    """Build one rail's network of a level, or of the chip with the engines' grids in place."""
    network = Network(layers, f"{top.design} {rail}")
    network.emulate_router = emulate_router
    volts = top.power["supply_volts"]
    scale = top.power["power_scale"] if scale is None else scale
    grid = top.grids[rail]
    # the level's own wires and vias, its macros' and blocks' pins
    for layer, *box, shape in grid["wires"]:
        network.add_conductor(layer, box, top.design, shape)
    block_pins = {}
    placements = []
    for name, shapes in grid["pins"].items():
        info = top.instances.get(name)
        if info is None:
            raise ModelError(f"{rail}: pin of {name}, which is no instance of {top.design}")
        if not block_kind(info):
            continue
        if chip and engine is not None and info["master"] == engine.design:
            placements.append((name, info, shapes))
            continue
        block_pins[name] = [network.add_conductor(layer, box, f"{top.design}:{name}", "pin") for layer, *box in shapes]
    for via in grid["vias"]:
        network.add_via(dict(via), top.design)
    # each engine's own grid at its placement, with its macros' pins
    engine_cells = []
    for name, info, shapes in placements:
        move = transform(info)
        egrid = engine.grids[rail]
        for layer, *box, shape in egrid["wires"]:
            network.add_conductor(layer, move(box), name, shape)
        for macro, macro_shapes in egrid["pins"].items():
            if block_kind(engine.instances[macro]):
                block_pins[f"{name}/{macro}"] = [network.add_conductor(layer, move(box), f"{name}:{macro}", "pin")
                                                 for layer, *box in macro_shapes]
        for via in egrid["vias"]:
            moved = dict(via)
            moved["box"], moved["bottom_box"], moved["top_box"] = move(via["box"]), move(via["bottom_box"]), \
                move(via["top_box"])
            network.add_via(moved, name)
        engine_cells.append((name, move, shapes))
    network.merge_conductors()
    network.connect_vias()
    # the block pins that an engine's own grid stands for must lie on its wires
    for name, move, shapes in engine_cells:
        for layer, *box in shapes:
            if not any(c.owner == name and c.box[0] <= box[0] + TOLERANCE and c.box[1] <= box[1] + TOLERANCE and
                       c.box[2] >= box[2] - TOLERANCE and c.box[3] >= box[3] - TOLERANCE
                       for c in network.bins[layer].near(box)):
                network.fault(f"pin of {name} on {layer} at ({box[0] / SCALE:.3f}, {box[1] / SCALE:.3f}) um lies "
                              f"on none of its own grid's wires")
    network.crossings_checked = network.check_crossings()
    # sinks
    def add_cells(level, owner, move, prefix):
        counted = 0.0
        for name, shapes in level.grids[rail]["pins"].items():
            info = level.instances[name]
            if not decaps and info["master"].startswith("sg13g2_decap_"):
                continue
            amperes = info["watts"] * scale / volts
            full = prefix + name
            if block_kind(info):
                if full in block_pins:
                    network.spread_sink(block_pins[full], amperes, owner, full)
                    counted += info["watts"]
                continue
            moved = [(layer, *move(box)) for layer, *box in shapes] if move else shapes
            network.add_cell_sink(full, moved, amperes, owner)
            counted += info["watts"]
        return counted
    drawn = add_cells(top, top.design, None, "")
    for name, move, _ in engine_cells:
        drawn += add_cells(engine, name, move, name + "/")
    # every instance with power draws it, or the model stops
    for name, info in top.instances.items():
        if info["watts"] > 0 and name not in grid["pins"]:
            network.fault(f"{name} draws {info['watts'] * 1e3:.6f} mW but has no {rail} pin")
    # taps
    if source_file:
        points = defaultdict(list)
        with open(source_file) as stream:
            for line in stream:
                fields = [field.strip() for field in line.split(",")]
                if len(fields) != 4:
                    raise ModelError(f"{source_file}: unread line: {line.strip()}")
                points[(fields[0], fields[1])] = nm(fields[:2])
        layer = grid["taps"][0][0]
        network.add_source_points("sources", layer, list(points.values()))
    else:
        if taps is not None and len(grid["taps"]) != taps:
            network.fault(f"{rail} has {len(grid['taps'])} taps, not {taps}")
        for index, (layer, *box) in enumerate(grid["taps"]):
            network.add_tap(f"tap{index}@({(box[0] + box[2]) / 2 / SCALE:.1f},{(box[1] + box[3]) / 2 / SCALE:.1f})",
                            layer, box, feed)
    network.discretize()
    network.drawn_watts = drawn
    return network


# ---------------------------------------------------------------------------------------------------
# Reading the results
# ---------------------------------------------------------------------------------------------------

def place_rows(network, layers, solve, rail, count=10, tap_reach=60.0):
    """The worst places of each layer, and each tap's stack, with their density against the limit."""
    by_name = {layer["name"]: layer for layer in layers}
    current = np.abs(network.result["current"]) * 1e3
    worst = {}
    rows = []
    place_current = np.zeros(len(network.places))
    for index, resistor in enumerate(network.resistors):
        place_current[resistor[3]] = max(place_current[resistor[3]], current[index])
    density = np.zeros(len(network.places))
    limits = np.zeros(len(network.places))
    per_area = np.zeros(len(network.places))
    for index, place in enumerate(network.places):
        limit = by_name[place["layer"]]["dc"]
        if limit is None:
            raise ModelError(f"{place['layer']} has no DCCURRENTDENSITY in the technology LEF")
        limits[index] = limit
        if place["kind"] == "via":
            density[index] = place_current[index] / place["cuts"]
            per_area[index] = place_current[index] / place["size"] / limit * 100
        else:
            density[index] = place_current[index] / place["size"]
    percent = density / limits * 100
    network.per_area = per_area
    for layer in sorted({place["layer"] for place in network.places}, key=lambda n: [l["name"] for l in layers].index(n)):
        indices = [i for i, place in enumerate(network.places) if place["layer"] == layer]
        indices.sort(key=lambda i: -percent[i])
        for rank, i in enumerate(indices[:count], 1):
            rows.append(row_of(network.places[i], solve, rail, f"worst {rank}", place_current[i], density[i],
                               limits[i], percent[i]))
        worst[layer] = (percent[indices[0]], network.places[indices[0]]) if indices else None
    overall = int(np.argmax(percent))
    rows.append(row_of(network.places[overall], solve, rail, "worst of rail", place_current[overall],
                       density[overall], limits[overall], percent[overall]))
    # each tap's stack: the via array of each cut layer with the most current near the tap
    for name, keys in network.sources:
        if not keys:
            continue
        xs = [key[1] if key[0] != "plate" else key[2] for key in keys]
        ys = [key[2] if key[0] != "plate" else key[3] for key in keys]
        tx, ty = sum(xs) / len(xs) / SCALE, sum(ys) / len(ys) / SCALE
        best = {}
        for i, place in enumerate(network.places):
            if place["kind"] != "via" or math.hypot(place["x"] - tx, place["y"] - ty) > tap_reach:
                continue
            if place["layer"] not in best or place_current[i] > place_current[best[place["layer"]]]:
                best[place["layer"]] = i
        for layer in sorted(best, key=lambda n: [l["name"] for l in layers].index(n)):
            i = best[layer]
            rows.append(row_of(network.places[i], solve, rail, f"stack of {name}", place_current[i], density[i],
                               limits[i], percent[i]))
    return rows, worst, percent, place_current


def row_of(place, solve, rail, what, milliamps, density, limit, percent):
    via = place["kind"] == "via"
    return {"solve": solve, "rail": rail, "layer": place["layer"], "kind": place["kind"], "what": what,
            "owner": place["owner"], "x_um": round(place["x"], 3), "y_um": round(place["y"], 3),
            "current_ma": milliamps, "width_um": "" if via else place["size"],
            "cuts": place["cuts"] if via else "", "cut_area_um2": place["size"] if via else "",
            "density": density, "unit": "mA/cut" if via else "mA/um", "limit": limit, "percent": percent,
            "percent_per_um2_of_cut": milliamps / place["size"] / limit * 100 if via else ""}


def worst_per_area(network):
    """Each cut layer's worst array read per um2 of cut, with its place."""
    worst = {}
    for index, place in enumerate(network.places):
        if place["kind"] == "via" and (place["layer"] not in worst or network.per_area[index] > worst[place["layer"]][0]):
            worst[place["layer"]] = (float(network.per_area[index]), place["owner"], place["x"], place["y"])
    return worst


def worst_drop(network, owners=None):
    best = None
    for key, owner in network.sink_owner.items():
        if owners is not None and owner not in owners:
            continue
        value = network.drop_at(key)
        if best is None or value > best[0]:
            best = (value, owner, key)
    return best


def key_xy(key):
    return (key[2], key[3]) if key[0] == "plate" else (key[1], key[2])


def read_router_pieces(path):
    """The router's solver's pieces of one rail: layer pair, middle point and current."""
    pieces = []
    with open(path, newline="") as stream:
        rows = csv.reader(stream)
        header = next(rows, None)
        if header is None or [cell.strip() for cell in header] != [
                "Node0 Layer", "Node0 X location", "Node0 Y location", "Node1 Layer", "Node1 X location",
                "Node1 Y location", "Current"]:
            raise ModelError(f"{path}: unread header")
        for row in rows:
            if len(row) != 7:
                raise ModelError(f"{path}: unread line: {','.join(row)}")
            pieces.append((row[0], row[3], round((float(row[1]) + float(row[4])) / 2 * SCALE),
                           round((float(row[2]) + float(row[5])) / 2 * SCALE),
                           round(float(row[1]) * SCALE), round(float(row[2]) * SCALE),
                           round(float(row[4]) * SCALE), round(float(row[5]) * SCALE), abs(float(row[6])) * 1e3))
    if not pieces:
        raise ModelError(f"{path}: no piece")
    return pieces


def router_at_places(network, pieces, wanted):
    """The router's current at each wanted place: a via array's pieces summed, a strap's largest."""
    via_bins = defaultdict(Bins)
    strap_bins = defaultdict(Bins)
    for index in wanted:
        place = network.places[index]
        box = place["box"]
        if place["kind"] == "via":
            via_bins[place["layer"]].add((box[0] - 5000, box[1] - 5000, box[2] + 5000, box[3] + 5000), index)
        else:
            strap_bins[place["layer"]].add(box, index)
    cut_of = network.cut_between
    found = defaultdict(float)
    hits = defaultdict(int)
    for layer0, layer1, x, y, x0, y0, x1, y1, milliamps in pieces:
        if layer0 != layer1:
            cut = cut_of.get((layer0, layer1)) or cut_of.get((layer1, layer0))
            best = None
            for index in via_bins[cut].near((x, y, x, y)):
                box = network.places[index]["box"]
                distance = math.hypot(max(box[0] - x, 0, x - box[2]), max(box[1] - y, 0, y - box[3]))
                if distance <= 5000 and (best is None or distance < best[0]):
                    best = (distance, index)
            if best:
                found[best[1]] += milliamps
                hits[best[1]] += 1
            continue
        # the router's piece that holds the middle of the model's piece
        extent = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
        for index in strap_bins[layer0].near(extent):
            place = network.places[index]
            box = place["box"]
            middle = (round(place["x"] * SCALE), round(place["y"] * SCALE))
            if not inside(middle, (extent[0], box[1], extent[2], box[3]) if extent[3] - extent[1] <= extent[2] - extent[0]
                          else (box[0], extent[1], box[2], extent[3])):
                continue
            if not overlap(extent, box):
                continue
            if index not in found or milliamps > found[index]:
                found[index] = milliamps
            hits[index] += 1
    return found, hits


# ---------------------------------------------------------------------------------------------------
# Solves and report
# ---------------------------------------------------------------------------------------------------

def summarize(network, layers, solve, rail, volts, owners_of_level=None):
    rows, worst, percent, place_current = place_rows(network, layers, solve, rail)
    result = network.result
    drop = worst_drop(network)
    summary = {"nodes": result["nodes"], "pieces": len(network.resistors), "load_ma": result["load"] * 1e3,
               "taps_ma": {name: amps * 1e3 for name, amps in result["taps"]},
               "taps": [{"name": name, "layer": network.tap_boxes[name][0], "box_um": network.tap_boxes[name][1],
                         "ma": amps * 1e3} for name, amps in result["taps"] if name in network.tap_boxes],
               "worst_drop_pct": drop[0] / volts * 100, "worst_drop_owner": drop[1],
               "worst_drop_xy_um": [v / SCALE for v in key_xy(drop[2])],
               "worst_density_pct": {layer: value[0] for layer, value in worst.items() if value},
               "worst_via_pct_per_um2_of_cut": worst_per_area(network),
               "crossings_checked": network.crossings_checked}
    if owners_of_level:
        for label, owners in owners_of_level.items():
            level_drop = worst_drop(network, owners)
            summary[f"worst_drop_pct_{label}"] = level_drop[0] / volts * 100
            summary[f"worst_drop_xy_um_{label}"] = [v / SCALE for v in key_xy(level_drop[2])]
            summary[f"worst_drop_owner_{label}"] = level_drop[1]
    return summary, rows


def solve_and_report(args, layers):
    level = Level(args.results, layers)
    engine = Level(args.engine, layers) if args.engine else None
    volts = level.power["supply_volts"]
    scale = level.power["power_scale"]
    summary = {"design": level.design, "peak_power_w": level.power["peak_power_w"], "power_scale": scale,
               "activity": level.power.get("activity", ""),
               "supply_volts": volts, "decap_power_w": level.power["decap_power_w"], "solves": {},
               "agreement": {}}
    rows = []
    feed = args.feed_pitch * SCALE if args.feed_pitch else None
    for rail in RAILS:
        # every cell in: the level alone
        network = build(layers, rail, level, taps=args.taps, feed=feed)
        network.solve()
        report, level_rows = summarize(network, layers, "level", rail, volts)
        summary["solves"].setdefault("level", {})[rail] = report
        rows += level_rows
        print_solve("level", rail, report, network, volts)
        # the level fed as sign-off feeds it (a block over the whole of each pin, the top at its taps)
        # at the workload's power, once as the model counts the metal and once with the rail shorted
        # under each cell as the router's solver, which sign-off runs, counts it
        feed_signoff = "whole" if args.signoff_feed else feed
        for label, emulate in (("signoff_feed_workload", False), ("signoff_feed_workload_router_links", True)):
            like = build(layers, rail, level, taps=args.taps, feed=feed_signoff, scale=1.0, emulate_router=emulate)
            like.solve()
            report_like, _ = summarize(like, layers, label, rail, volts)
            summary["solves"].setdefault(label, {})[rail] = report_like
            print(f"{rail}: fed as sign-off feeds it, at the workload's power{', rail shorted under each cell' if emulate else ''}: "
                  f"worst drop {report_like['worst_drop_pct']:.4f}%")
            del like
        # the decap cells left out, fed where the router's solver was fed, against its pieces: as the
        # model counts the metal, and with the rail shorted under each cell as that solver counts it
        for label, emulate in (("decaps_out", False), ("decaps_out_router_links", True)):
            bare = build(layers, rail, level, decaps=False, emulate_router=emulate,
                         source_file=os.path.join(args.results, f"{rail}.sources.csv"))
            bare.solve()
            report_bare, bare_rows = summarize(bare, layers, label, rail, volts)
            summary["solves"].setdefault(label, {})[rail] = report_bare
            rows += compare_with_router(bare, bare_rows, os.path.join(args.results, f"{rail}.em.csv"), summary, rail,
                                        label)
            del bare
        if engine is not None:
            chip = build(layers, rail, level, engine=engine, chip=True, taps=args.taps, feed=feed)
            chip.solve()
            engines = {name for name, info in level.instances.items() if info["master"] == engine.design}
            report_chip, chip_rows = summarize(chip, layers, "chip", rail, volts,
                                               {"top": {level.design}, "engines": engines})
            # each engine's own drop: its worst cell against the best-fed node on its pins
            summary["solves"].setdefault("chip", {})[rail] = report_chip
            rows += chip_rows
            print_solve("chip", rail, report_chip, chip, volts)
            del chip
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "model_places.csv"), "w", newline="") as stream:
        fields = list(rows[0].keys()) + [key for key in ("router_current_ma", "router_pieces", "difference_pct")
                                         if key not in rows[0]]
        writer = csv.DictWriter(stream, fieldnames=fields, restval="")
        writer.writeheader()
        for row in rows:
            writer.writerow({key: (f"{value:.6g}" if isinstance(value, float) else value) for key, value in row.items()})
    with open(os.path.join(args.out, "model.json"), "w") as stream:
        json.dump(summary, stream, indent=1, sort_keys=True)
    print(f"Wrote {os.path.join(args.out, 'model.json')} and model_places.csv ({len(rows)} places)")


def compare_with_router(network, rows, em_path, summary, rail, label):
    """Compare the decaps-out solve with the router's solver at every place the solve lists."""
    pieces = read_router_pieces(em_path)
    wanted = sorted({index for index, place in enumerate(network.places)
                     for row in rows if place["layer"] == row["layer"] and
                     abs(place["x"] - row["x_um"]) < 1e-3 and abs(place["y"] - row["y_um"]) < 1e-3 and
                     place["owner"] == row["owner"]})
    found, hits = router_at_places(network, pieces, wanted)
    current = np.abs(network.result["current"]) * 1e3
    model = defaultdict(float)
    for index, resistor in enumerate(network.resistors):
        model[resistor[3]] = max(model[resistor[3]], current[index])
    compared = []
    for row in rows:
        index = next(i for i in wanted if network.places[i]["layer"] == row["layer"] and
                     abs(network.places[i]["x"] - row["x_um"]) < 1e-3 and
                     abs(network.places[i]["y"] - row["y_um"]) < 1e-3 and network.places[i]["owner"] == row["owner"])
        router = found.get(index)
        ratio = None if not router else (model[index] - router) / router * 100
        out = dict(row)
        out["router_current_ma"] = "" if router is None else router
        out["router_pieces"] = hits.get(index, 0)
        out["difference_pct"] = "" if ratio is None else ratio
        compared.append(out)
    worst = max((abs(row["difference_pct"]) for row in compared if row["difference_pct"] != ""), default=None)
    missing = sum(1 for row in compared if row["difference_pct"] == "")
    summary["agreement"].setdefault(label, {})[rail] = {"places": len(compared), "worst_difference_pct": worst,
                                  "places_without_router_piece": missing,
                                  "over_1pct": sum(1 for row in compared if row["difference_pct"] != "" and
                                                   abs(row["difference_pct"]) > 1.0)}
    print(f"{rail}: {label}, against the router's solver at {len(compared)} places: worst difference "
          f"{worst if worst is None else round(worst, 2)}%, {summary['agreement'][label][rail]['over_1pct']} over 1%, "
          f"{missing} with no piece of the router's")
    for row in compared:
        row["solve"] = f"{label}, against the router's solver"
    return compared


def print_solve(solve, rail, report, network, volts):
    print(f"{rail} ({solve}): {report['nodes']} nodes, {report['pieces']} pieces, "
          f"{report['crossings_checked']} crossings of adjacent layers each with its via array; "
          f"sinks draw {report['load_ma']:.3f} mA; worst drop {report['worst_drop_pct']:.4f}% at "
          f"({report['worst_drop_xy_um'][0]:.1f}, {report['worst_drop_xy_um'][1]:.1f}) um in {report['worst_drop_owner']}")
    taps = report["taps_ma"]
    print(f"{rail} ({solve}): {len(taps)} taps carry {sum(taps.values()):.3f} mA: " +
          ", ".join(f"{name} {value:.3f}" for name, value in taps.items()))
    for layer, value in report["worst_density_pct"].items():
        print(f"{rail} ({solve}): {layer} worst {value:.2f}% of its limit")


def signoff_drop(folder, rail):
    """Sign-off's worst drop of one rail, in volts, and its power, from its solver's report."""
    path = os.path.join(folder, "ir", f"{rail}.log")
    drop = watts = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("Worstcase IR drop:"):
                drop = float(line.split(":")[1].split()[0])
            elif line.startswith("Total power"):
                watts = float(line.split(":")[1].split()[0])
    if drop is None or watts is None:
        raise ModelError(f"{path}: no worst drop or no total power")
    return drop, watts


def judge(args):
    with open(os.path.join(args.results, "model.json")) as stream:
        summary = json.load(stream)
    volts = summary["supply_volts"]
    scale = summary["power_scale"]
    passed = True
    print(f"{summary['design']}: peak power {summary['peak_power_w'] * 1e3:.3f} mW (decap cells "
          f"{summary['decap_power_w'] * 1e3:.4f} mW), analysed at {scale:g} times, every cell in")
    for solve, limit in (("level", args.drop_limit), ("chip", args.total_limit)):
        if solve == "chip" and limit is None:
            continue
        if solve not in summary["solves"]:
            raise ModelError(f"no {solve} solve in {args.results}")
        for rail in RAILS:
            report = summary["solves"][solve][rail]
            drop = report["worst_drop_pct"]
            ok = drop <= limit
            passed &= ok
            print(f"{rail} ({solve}): worst drop {drop:.4f}% of {volts:g} V at ({report['worst_drop_xy_um'][0]:.1f}, "
                  f"{report['worst_drop_xy_um'][1]:.1f}) um in {report['worst_drop_owner']} (limit {limit:g}%): "
                  f"{'ok' if ok else 'OVER'}")
            for label in ("top", "engines"):
                if f"worst_drop_pct_{label}" in report:
                    print(f"{rail} ({solve}): worst drop in the {label} {report[f'worst_drop_pct_{label}']:.4f}%")
            for layer, value in report["worst_density_pct"].items():
                ok = value < args.density_limit
                passed &= ok
                print(f"{rail} ({solve}): {layer} worst current density {value:.2f}% of the LEF's limit "
                      f"(limit {args.density_limit:g}%): {'ok' if ok else 'OVER'}")
            for layer, (value, owner, x, y) in report["worst_via_pct_per_um2_of_cut"].items():
                print(f"{rail} ({solve}): {layer} read per um2 of cut, not judged: {value:.2f}% at ({x:.1f}, {y:.1f}) um "
                      f"in {owner}")
            taps = sum(report["taps_ma"].values())
            expected = summary["peak_power_w"] * scale / volts * 1e3
            ok = abs(taps - expected) <= 1e-3 * expected
            passed &= ok
            print(f"{rail} ({solve}): {len(report['taps_ma'])} taps carry {taps:.3f} mA; {summary['peak_power_w'] * scale * 1e3:.3f} mW "
                  f"over {volts:g} V is {expected:.3f} mA: {'ok' if ok else 'DIFFERENT'} (0.1%)")
    for label, text in (("decaps_out", "as the model counts the metal"),
                        ("decaps_out_router_links", "with the rail shorted under each cell as the router's solver counts it")):
        for rail in RAILS:
            agreement = summary["agreement"][label][rail]
            print(f"{rail}: decap cells out, {text}, against the router's solver at {agreement['places']} listed "
                  f"places: worst difference {agreement['worst_difference_pct']:.2f}%, {agreement['over_1pct']} places "
                  f"over 1%, {agreement['places_without_router_piece']} where it has no piece (model_places.csv)")
    if args.signoff:
        for rail in RAILS:
            volts_drop, watts = signoff_drop(args.signoff, rail)
            theirs = volts_drop / volts * 100
            for label, text in (("signoff_feed_workload", "as the model counts the metal"),
                                ("signoff_feed_workload_router_links", "rail shorted under each cell")):
                model = summary["solves"][label][rail]["worst_drop_pct"]
                print(f"{rail}: fed as sign-off feeds the level, at the workload's power, {text}: worst drop "
                      f"{model:.4f}% against sign-off's {theirs:.4f}% at its own power of {watts * 1e3:.2f} mW: "
                      f"{(model - theirs) / theirs * 100:+.1f}% of sign-off's drop")
    print("PASS: IR drop and current density, every cell in" if passed else
          "FAIL: IR drop, current density or tap currents over their limits")
    return passed


def main():
    parser = argparse.ArgumentParser(description="Solve and judge the supply grid of a finished level by the project's model.")
    commands = parser.add_subparsers(dest="command", required=True)
    solve = commands.add_parser("solve", help="solve a level, and the chip at the top")
    solve.add_argument("results", help="folder of the layout script's grid, instances and power")
    solve.add_argument("tech_lef")
    solve.add_argument("--out", required=True, help="folder for the model's summary and places")
    solve.add_argument("--engine", help="the engine's folder, for the chip solve at the top")
    solve.add_argument("--taps", type=int, help="number of taps of each rail")
    solve.add_argument("--feed-pitch", type=float, help="feed each tap along its length at this pitch, um")
    solve.add_argument("--signoff-feed", action="store_true",
                       help="also solve fed over whole taps at the workload's power, as sign-off feeds a block")
    check = commands.add_parser("judge", help="judge a solved level against the limits")
    check.add_argument("results")
    check.add_argument("--drop-limit", type=float, required=True, help="worst drop of the level alone, %% of the supply")
    check.add_argument("--total-limit", type=float, help="worst drop of the chip solve, %% of the supply")
    check.add_argument("--density-limit", type=float, required=True, help="%% of the LEF's DC limit")
    check.add_argument("--signoff", help="sign-off's folder of the level, to compare the drop with")
    args = parser.parse_args()
    try:
        if args.command == "solve":
            layers = read_lef_layers(args.tech_lef)
            solve_and_report(args, layers)
            return 0
        return 0 if judge(args) else 1
    except (ModelError, OSError, ValueError, KeyError, IndexError) as error:
        print(f"FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
