#!/usr/bin/env python3
# Check that the hand-off's views agree
#
# Usage: compare_views.py HANDOFF --map MAP --kit-slow LIB... --kit-typ LIB... --kit-fast LIB...
#        --engine-kit-slow LIB... --engine-kit-typ LIB... --engine-kit-fast LIB... [--work FOLDER]
#        [--optimistic-ps PS] [--pessimistic-ps PS] [--jobs N]
#        [--only manifest,parasitics,pins,sdc,timing]
#
# Reads the folder as the chip would, with the kit's cell and memory views, and compares for the top
# (bracken_trk) and the partition (trk_engine):
#   pins     the abstract's pins against the stream's pin shapes and labels (name, layer, box), and
#            against the pin order; the timing views' and the abstract's pins against the netlist's
#            ports (name, direction)
#   sdc      every mode's constraints read by the timer on the netlist, without a message
#   timing   each timing view's interface arcs (input setup and hold, clock to output, late and
#            early) against the same arcs on the netlist with that corner's extracted wires, under the
#            functional constraints, at the slow, typical and fast corners; the timer measures both sides
#            with one script, the view wrapped as a netlist's one cell (scripts/view_timing.tcl)
#   manifest the manifest's checksums against the files
#   parasitics each corner's SPEF against the file of the sign-off run that the manifest names for it
#            (same checksum), and that run's report: it judged the level's stream of the hand-off
#            and passed
# Prints one PASS or FAIL line per comparison and exits 1 on any mismatch, unread line or missing
# file.

import argparse
import concurrent.futures
import csv
import hashlib
import json
import os
import re
import subprocess
import sys

LEVELS = ("bracken_trk", "trk_engine")
MODES = ("func", "shift", "mbist")
CORNERS = ("slow", "typ", "fast")
TIMING_SCRIPT = "scripts/view_timing.tcl"


class ReadError(Exception):
    """A file that is missing or holds a line that is not read."""


def need(path):
    if not os.path.isfile(path):
        raise ReadError(f"{path} is missing")
    return path


# ---------------------------------------------------------------------------
# LEF abstract
# ---------------------------------------------------------------------------

LEF_SKIP = re.compile(r"^(ANTENNA\w+|SHAPE|FOREIGN|ORIGIN|SITE|PROPERTY)\b")


def read_lef(path):
    """Return the macro's name, size and pins: {name: {direction, use, rects [(layer, box)]}}."""
    macro = None
    size = None
    pins = {}
    pin = None
    layer = None
    section = None
    with open(need(path)) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split("#")[0].split()
            if not words:
                continue
            where = f"{path}:{number}"
            key = words[0]
            if section == "units":
                if words == ["END", "UNITS"]:
                    section = None
                elif words[:2] == ["DATABASE", "MICRONS"] and len(words) == 4:
                    pass
                else:
                    raise ReadError(f"{where}: unread line: {line.strip()}")
                continue
            if key in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR") and words[-1] == ";":
                continue
            if words == ["UNITS"]:
                section = "units"
            elif key == "MACRO" and len(words) == 2 and macro is None:
                macro = words[1]
            elif key == "CLASS" and macro and pin is None:
                continue
            elif key == "SYMMETRY" and macro and pin is None:
                continue
            elif key == "SIZE" and len(words) == 5 and words[2] == "BY" and words[4] == ";":
                size = (um(words[1], where), um(words[3], where))
            elif LEF_SKIP.match(key) and words[-1] == ";":
                continue
            elif key == "PIN" and len(words) == 2 and pin is None and section is None:
                pin = words[1]
                if pin in pins:
                    raise ReadError(f"{where}: pin {pin} is stated twice")
                pins[pin] = {"direction": None, "use": "SIGNAL", "rects": []}
            elif key == "DIRECTION" and pin and len(words) == 3:
                pins[pin]["direction"] = words[1]
            elif key == "USE" and pin and len(words) == 3:
                pins[pin]["use"] = words[1]
            elif words == ["PORT"] and pin:
                section = "port"
            elif words == ["OBS"] and pin is None:
                section = "obs"
            elif key == "LAYER" and section in ("port", "obs") and len(words) == 3 and words[2] == ";":
                layer = words[1]
            elif key == "RECT" and section in ("port", "obs") and len(words) == 6 and words[5] == ";" and layer:
                if section == "port":
                    box = tuple(um(value, where) for value in words[1:5])
                    pins[pin]["rects"].append((layer, normal_box(box)))
            elif words == ["END"] and section in ("port", "obs"):
                section = None
                layer = None
            elif key == "END" and len(words) == 2 and pin == words[1] and section is None:
                pin = None
            elif key == "END" and len(words) == 2 and words[1] == macro and pin is None and section is None:
                continue
            elif words == ["END", "LIBRARY"]:
                continue
            else:
                raise ReadError(f"{where}: unread line: {line.strip()}")
    if macro is None or size is None:
        raise ReadError(f"{path}: no MACRO with a SIZE")
    for name, data in pins.items():
        if not data["rects"] or data["direction"] is None:
            raise ReadError(f"{path}: pin {name} has no shape or no direction")
    return macro, size, pins


def um(text, where):
    """A length in um as whole nanometres."""
    try:
        value = float(text)
    except ValueError:
        raise ReadError(f"{where}: {text} is no number")
    nm = round(value * 1000)
    if abs(nm - value * 1000) > 1e-6:
        raise ReadError(f"{where}: {text} is off the 1 nm grid")
    return nm


def normal_box(box):
    x1, y1, x2, y2 = box
    return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


def show_box(box):
    return "(" + " ".join(f"{value / 1000:g}" for value in box) + ")"


# ---------------------------------------------------------------------------
# Stream pins and labels
# ---------------------------------------------------------------------------

def read_map(path):
    """Return {(gds layer, datatype): (layer name, 'pin' or 'label')} from a stream layer map."""
    found = {}
    with open(need(path)) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split("#")[0].split()
            if not words:
                continue
            if len(words) != 4 or not words[2].isdigit() or not words[3].isdigit():
                raise ReadError(f"{path}:{number}: unread line: {line.strip()}")
            name, purposes, layer, datatype = words[0], words[1].split(","), int(words[2]), int(words[3])
            if name == "NAME" and purposes[0].endswith("/PIN"):
                found[layer, datatype] = (purposes[0][:-len("/PIN")], "label")
            elif purposes == ["PIN", "LEFPIN"]:
                found[layer, datatype] = (name, "pin")
    if not found:
        raise ReadError(f"{path}: no pin or label layers")
    return found


def read_gds_pins(path, layer_map, cell_name):
    """Return the top cell's bounding box, pin shapes [(layer, box)] and labels [(name, layer, x, y)]."""
    import klayout.db as db

    layout = db.Layout()
    layout.read(need(path))
    if round(layout.dbu * 1000, 9) != 1:
        raise ReadError(f"{path}: database unit {layout.dbu} um, not 1 nm")
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [cell_name]:
        raise ReadError(f"{path}: top cells {tops}, not {cell_name}")
    top = layout.cell(cell_name)
    shapes = []
    labels = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        kind = layer_map.get((info.layer, info.datatype))
        if kind is None:
            continue
        name, purpose = kind
        for shape in top.shapes(index).each():
            if purpose == "label" and shape.is_text():
                text = shape.text
                labels.append((text.string, name, text.x, text.y))
            elif purpose == "pin" and (shape.is_box() or shape.is_polygon()):
                polygon = shape.polygon
                if not polygon.is_box():
                    raise ReadError(f"{path}: pin shape on {name} at {polygon.bbox()} is no rectangle")
                box = polygon.bbox()
                shapes.append((name, (box.left, box.bottom, box.right, box.top)))
            else:
                raise ReadError(f"{path}: unexpected shape {shape} on the {purpose} layer of {name}")
    bbox = top.bbox()
    return (bbox.left, bbox.bottom, bbox.right, bbox.top), shapes, labels


def compare_lef_gds(level, lef, gds):
    """Mismatches between the abstract's pins and the stream's pin shapes and labels."""
    macro, size, pins = lef
    bbox, shapes, labels = gds
    problems = []
    if macro != level:
        problems.append(f"abstract names macro {macro}")
    if bbox != (0, 0) + size:
        problems.append(f"stream's extent {show_box(bbox)} is not the abstract's size {show_box((0, 0) + size)}")
    owner = {}
    for name, data in pins.items():
        for layer, box in data["rects"]:
            owner.setdefault((layer, box), []).append(name)
    drawn = {}
    for layer, box in shapes:
        drawn[layer, box] = drawn.get((layer, box), 0) + 1
    for (layer, box), names in sorted(owner.items()):
        if len(names) > 1:
            problems.append(f"pins {', '.join(names)} share {layer} {show_box(box)}")
        if (layer, box) not in drawn:
            problems.append(f"pin {names[0]}: {layer} {show_box(box)} is no pin shape in the stream")
    for (layer, box), count in sorted(drawn.items()):
        if (layer, box) not in owner:
            problems.append(f"stream pin shape {layer} {show_box(box)} is no pin of the abstract")
        elif count > 1:
            problems.append(f"stream pin shape {layer} {show_box(box)} is drawn {count} times")
    labelled = set()
    for text, layer, x, y in labels:
        holders = [box for (shape_layer, box) in drawn if shape_layer == layer
                   and box[0] <= x <= box[2] and box[1] <= y <= box[3]]
        if len(holders) != 1:
            problems.append(f"label {text} on {layer} at ({x / 1000:g} {y / 1000:g}) lies in {len(holders)} pin shapes")
            continue
        names = owner.get((layer, holders[0]), [])
        if text not in pins:
            problems.append(f"label {text} names no pin of the abstract")
        elif text not in names:
            problems.append(f"label {text} lies in {layer} {show_box(holders[0])}, which the abstract gives to "
                            f"{', '.join(names) or 'no pin'}")
        else:
            labelled.add(text)
    for name in sorted(set(pins) - labelled):
        problems.append(f"pin {name} has no label in the stream")
    return problems, f"{len(pins)} pins, {len(shapes)} pin shapes, {len(labels)} labels"


def read_pin_order(path):
    """Return {(pin, layer, box)} from a pin order file, checking each edge's places run 1, 2, ..."""
    rows = set()
    places = {}
    header = ["pin", "net", "direction", "use", "edge", "place", "layer", "x1_um", "y1_um", "x2_um", "y2_um"]
    with open(need(path), newline="") as stream:
        reader = csv.reader(stream)
        if next(reader, None) != header:
            raise ReadError(f"{path}: header is not {','.join(header)}")
        for number, row in enumerate(reader, 2):
            if len(row) != len(header):
                raise ReadError(f"{path}:{number}: unread line: {','.join(row)}")
            where = f"{path}:{number}"
            box = tuple(um(value, where) for value in row[7:11])
            rows.add((row[0], row[6], box))
            places.setdefault(row[4], []).append(int(row[5]))
    for edge, seen in places.items():
        if seen != list(range(1, len(seen) + 1)):
            raise ReadError(f"{path}: the places along the {edge} edge do not run 1, 2, ...")
    return rows


def compare_lef_pin_order(lef, order):
    _, _, pins = lef
    stated = {(name, layer, box) for name, data in pins.items() for layer, box in data["rects"]}
    problems = [f"pin {name} {layer} {show_box(box)} is in the abstract, not in the pin order"
                for name, layer, box in sorted(stated - order)]
    problems += [f"pin {name} {layer} {show_box(box)} is in the pin order, not in the abstract"
                 for name, layer, box in sorted(order - stated)]
    return problems


# ---------------------------------------------------------------------------
# Netlist ports
# ---------------------------------------------------------------------------

VERILOG_TOKEN = re.compile(r"""
    (?P<space>\s+) | (?P<comment>//[^\n]*|/\*.*?\*/) | (?P<attribute>\(\*.*?\*\)) |
    (?P<escaped>\\\S+) | (?P<number>\d+'[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+) | (?P<name>[A-Za-z_][\w$]*) |
    (?P<punct>[()\[\]:;,.={}])
""", re.X | re.S)


def verilog_tokens(path):
    with open(need(path)) as stream:
        text = stream.read()
    tokens = []
    position = 0
    for match in VERILOG_TOKEN.finditer(text):
        if match.start() != position:
            break
        position = match.end()
        kind = match.lastgroup
        if kind in ("space", "comment", "attribute"):
            continue
        value = match.group()
        tokens.append(("name" if kind == "escaped" else kind, value[1:] if kind == "escaped" else value,
                       match.start()))
    if position != len(text):
        line = text.count("\n", 0, position) + 1
        raise ReadError(f"{path}:{line}: unread text: {text[position:position + 40]!r}")
    return tokens, text


def read_netlist_ports(path, module):
    """Return {port bit: direction} of a module, reading every statement of the netlist."""
    tokens, text = verilog_tokens(path)

    def where(index):
        return f"{path}:{text.count(chr(10), 0, tokens[min(index, len(tokens) - 1)][2]) + 1}"

    ports = None
    directions = {}
    found = False
    index = 0
    current = None
    while index < len(tokens):
        kind, value, _ = tokens[index]
        statement_end = index
        while statement_end < len(tokens) and tokens[statement_end][1] != ";" and \
                not (tokens[statement_end][1] == "endmodule" and statement_end == index):
            statement_end += 1
        words = [token[1] for token in tokens[index:statement_end]]
        if value == "endmodule":
            if current is None:
                raise ReadError(f"{where(index)}: endmodule outside a module")
            current = None
            index += 1
            continue
        if statement_end >= len(tokens):
            raise ReadError(f"{where(index)}: statement without its ';'")
        if value == "module":
            if current is not None or len(words) < 2:
                raise ReadError(f"{where(index)}: unread module header")
            current = words[1]
            names = [word for word in words[2:] if word not in ("(", ")", ",")]
            if words[2:] and (words[2] != "(" or words[-1] != ")"):
                raise ReadError(f"{where(index)}: unread port list of {current}")
            if current == module:
                found = True
                ports = names
        elif current is None:
            raise ReadError(f"{where(index)}: statement outside a module: {' '.join(words[:6])}")
        elif value in ("input", "output", "inout", "wire"):
            rest = words[1:]
            bits = [None]
            if rest[:1] == ["["]:
                if len(rest) < 5 or rest[2] != ":" or rest[4] != "]" or not rest[1].isdigit() or not rest[3].isdigit():
                    raise ReadError(f"{where(index)}: unread range: {' '.join(words)}")
                high, low = int(rest[1]), int(rest[3])
                step = -1 if high >= low else 1
                bits = list(range(high, low + step, step))
                rest = rest[5:]
            names = rest[0::2]
            if not names or any(comma != "," for comma in rest[1::2]) or \
                    any(not re.match(r"^\S+$", name) for name in names):
                raise ReadError(f"{where(index)}: unread declaration: {' '.join(words)}")
            if value != "wire" and current == module:
                for name in names:
                    for bit in bits:
                        directions[name if bit is None else f"{name}[{bit}]"] = value
                        directions.setdefault(("declared", name), True)
        elif value == "assign":
            if "=" not in words:
                raise ReadError(f"{where(index)}: unread assign: {' '.join(words)}")
        elif kind == "name" and len(words) >= 4 and tokens[index + 1][0] == "name" and words[2] == "(" \
                and words[-1] == ")":
            pass
        else:
            raise ReadError(f"{where(index)}: unread statement: {' '.join(words[:8])}")
        index = statement_end + 1
    if current is not None:
        raise ReadError(f"{path}: module {current} has no endmodule")
    if not found:
        raise ReadError(f"{path}: no module {module}")
    undeclared = [name for name in ports if ("declared", name) not in directions]
    if undeclared:
        raise ReadError(f"{path}: ports without a direction: {', '.join(undeclared[:5])}")
    return {name: direction for name, direction in directions.items() if isinstance(name, str)}


# ---------------------------------------------------------------------------
# Liberty timing views
# ---------------------------------------------------------------------------

LIBERTY_TOKEN = re.compile(r"""
    (?P<space>[ \t\r\n]+) | (?P<continuation>\\\r?\n) | (?P<comment>/\*.*?\*/) |
    (?P<string>"(?:[^"\\\n]|\\.)*") | (?P<punct>[(){}:;,]) | (?P<word>[^\s(){}:;,"\\]+)
""", re.X | re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def read_liberty(path):
    """Parse a Liberty file, reading every statement, into its library group."""
    with open(need(path)) as stream:
        text = stream.read()
    tokens = []
    position = 0
    for match in LIBERTY_TOKEN.finditer(text):
        if match.start() != position:
            break
        position = match.end()
        if match.lastgroup in ("space", "continuation", "comment"):
            continue
        value = match.group()
        if match.lastgroup == "string":
            value = value[1:-1]
        tokens.append((match.lastgroup, value, match.start()))
    if position != len(text):
        raise ReadError(f"{path}:{text.count(chr(10), 0, position) + 1}: unread text: {text[position:position + 40]!r}")

    def where(index):
        return f"{path}:{text.count(chr(10), 0, tokens[min(index, len(tokens) - 1)][2]) + 1}"

    def statement(index, parent):
        kind, name, _ = tokens[index]
        if kind != "word":
            raise ReadError(f"{where(index)}: unread statement at {name!r}")
        mark = tokens[index + 1][1] if index + 1 < len(tokens) else None
        if mark == ":":
            value = tokens[index + 2]
            if value[0] not in ("word", "string") or tokens[index + 3][1] != ";":
                raise ReadError(f"{where(index)}: unread attribute {name}")
            parent.attributes[name] = value[1]
            return index + 4
        if mark == "(":
            args = []
            index += 2
            while tokens[index][1] != ")":
                if tokens[index][0] not in ("word", "string"):
                    raise ReadError(f"{where(index)}: unread arguments of {name}")
                args.append(tokens[index][1])
                index += 1
                if tokens[index][1] == ",":
                    index += 1
                elif tokens[index][1] != ")":
                    raise ReadError(f"{where(index)}: unread arguments of {name}")
            index += 1
            if tokens[index][1] == ";":
                parent.complex.setdefault(name, []).append(args)
                return index + 1
            if tokens[index][1] == "{":
                group = Group(name, args)
                index += 1
                while tokens[index][1] != "}":
                    index = statement(index, group)
                parent.groups.append(group)
                return index + 1
        raise ReadError(f"{where(index)}: unread statement {name}")

    root = Group("file", [])
    index = 0
    try:
        while index < len(tokens):
            index = statement(index, root)
    except IndexError:
        raise ReadError(f"{path}: the file ends inside a statement")
    libraries = root.find("library")
    if len(libraries) != 1 or root.attributes or root.complex or len(root.groups) != 1:
        raise ReadError(f"{path}: not one library group")
    return libraries[0]


def liberty_cell(library, name, path):
    cells = library.find("cell")
    if [cell.args for cell in cells] != [[name]]:
        raise ReadError(f"{path}: cells {[cell.args for cell in cells]}, not {name} alone")
    cell = cells[0]
    if cell.find("bundle"):
        raise ReadError(f"{path}: bundle groups are not read")
    types = {group.args[0]: group for group in library.find("type")}
    for bus in cell.find("bus"):
        name = bus.args[0]
        kind = types.get(bus.attributes.get("bus_type"))
        if kind is None or kind.attributes.get("base_type") != "array":
            raise ReadError(f"{path}: bus {name} has no array type")
        high, low = int(kind.attributes["bit_from"]), int(kind.attributes["bit_to"])
        bits = {f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)}
        members = [pin.args[0] for pin in bus.find("pin")]
        if sorted(members) != sorted(bits) or bus.groups != bus.find("pin"):
            raise ReadError(f"{path}: bus {name} does not hold one pin for each of its bits")
        for pin in bus.find("pin"):
            pin.attributes.setdefault("direction", bus.attributes.get("direction"))
    return cell


def cell_pins(cell):
    """Every pin group of a cell, inside its buses too."""
    return cell.find("pin") + [pin for bus in cell.find("bus") for pin in bus.find("pin")]


def liberty_pins(cell):
    return {pin.args[0]: pin.attributes.get("direction") for pin in cell_pins(cell)}


CHECK_TYPES = {"setup_rising": ("setup", "rise"), "setup_falling": ("setup", "fall"),
               "recovery_rising": ("setup", "rise"), "recovery_falling": ("setup", "fall"),
               "hold_rising": ("hold", "rise"), "hold_falling": ("hold", "fall"),
               "removal_rising": ("hold", "rise"), "removal_falling": ("hold", "fall")}
DELAY_TYPES = {"rising_edge": "rise", "falling_edge": "fall"}
OTHER_TYPES = ("min_pulse_width", "minimum_period", "min_clock_tree_path", "max_clock_tree_path")


def other_arcs(cell, path):
    """Count the view's arcs of the types that are not compared, and stop on a type that is not read."""
    others = {}
    for pin in cell_pins(cell):
        for number, timing in enumerate(pin.find("timing"), 1):
            kind = timing.attributes.get("timing_type", "combinational")
            if kind in OTHER_TYPES:
                others[kind] = others.get(kind, 0) + 1
            elif kind not in CHECK_TYPES and kind not in DELAY_TYPES:
                raise ReadError(f"{path}: pin {pin.args[0]}, timing group {number}: timing type {kind} is not read")
            elif len(timing.attributes.get("related_pin", "").split()) != 1:
                raise ReadError(f"{path}: pin {pin.args[0]}, timing group {number}: not one related pin")
    return others


# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------

SDC_COMMANDS = {"current_design", "create_clock", "create_generated_clock", "set_clock_uncertainty",
                "set_propagated_clock", "set_max_delay", "set_min_delay", "set_false_path",
                "set_multicycle_path", "set_case_analysis", "set_timing_derate", "set_load",
                "set_input_delay", "set_output_delay", "set_max_transition", "set_max_capacitance",
                "set_max_fanout", "set_clock_groups", "set_disable_timing"}


def read_sdc(path):
    """Read a written constraints file, stopping on a command that is not read; return its derates
    and its output loads in pF."""
    with open(need(path)) as stream:
        text = stream.read()
    derates = {"early": 1.0, "late": 1.0}
    loads = {}
    for number, command in enumerate(text.replace("\\\n", " ").split("\n"), 1):
        command = command.strip()
        if not command or command.startswith("#"):
            continue
        words = command.split()
        if words[0] not in SDC_COMMANDS:
            raise ReadError(f"{path}: unread command: {command[:80]}")
        if words[0] == "set_timing_derate":
            match = re.fullmatch(r"set_timing_derate -(early|late)((?: -(?:cell_delay|net_delay))*) ([\d.]+)", command)
            if not match:
                raise ReadError(f"{path}: unread derate: {command}")
            if derates[match.group(1)] not in (1.0, float(match.group(3))):
                raise ReadError(f"{path}: derates differ between cells and nets: {command}")
            derates[match.group(1)] = float(match.group(3))
        elif words[0] == "set_load":
            match = re.fullmatch(r"set_load -pin_load ([\d.]+) \[get_ports \{(\S+)\}\]", command)
            if not match:
                raise ReadError(f"{path}: unread load: {command}")
            loads[match.group(2)] = float(match.group(1))
    return derates, loads


# ---------------------------------------------------------------------------
# Timer sessions
# ---------------------------------------------------------------------------

def run_session(script, env, log):
    """Run one timer session; return its exit status and the log's lines."""
    with open(log, "w") as stream:
        status = subprocess.run(["sta", "-no_init", "-exit", script], env={**os.environ, **env},
                                stdout=stream, stderr=subprocess.STDOUT).returncode
    with open(log) as stream:
        return status, stream.read().splitlines()


def read_arcs(path):
    header = ["kind", "port", "clock", "clock_edge", "port_edge", "value_ns", "through"]
    arcs = {}
    through = {}
    with open(need(path), newline="") as stream:
        reader = csv.reader(stream)
        if next(reader, None) != header:
            raise ReadError(f"{path}: header is not {','.join(header)}")
        for number, row in enumerate(reader, 2):
            if len(row) != len(header):
                raise ReadError(f"{path}:{number}: unread line: {','.join(row)}")
            key = tuple(row[:5])
            if key in arcs:
                raise ReadError(f"{path}:{number}: arc stated twice")
            try:
                arcs[key] = float(row[5])
            except ValueError:
                raise ReadError(f"{path}:{number}: {row[5]} is no number")
            through[key] = row[6]
    return arcs, through


# The side on which a view's arc is pessimistic: a larger setup, hold or late clock-to-output, or a
# smaller early clock-to-output, costs the chip margin and hides no violation
PESSIMISTIC_SIGN = {"setup": 1, "hold": 1, "clock_to_output_late": 1, "clock_to_output_early": -1}


def compare_arcs(view, measured, through, optimistic_ps, pessimistic_ps):
    """Mismatches where a view's arc is more optimistic or more pessimistic against the netlist's
    than the tolerances allow, the optimistic ones first and each side largest first, and a summary."""
    problems = []
    sides = {"optimistic": [0, 0.0], "pessimistic": [0, 0.0]}
    for key in sorted(set(view) | set(measured)):
        label = f"{key[0]} {key[1]} ({key[4]}) to {key[2]} ({key[3]})"
        if key not in measured:
            problems.append((0, 0.0, f"{label}: in the view ({view[key]:.4f} ns), not found on the netlist"))
            continue
        if key not in view:
            problems.append((0, 0.0, f"{label}: found on the netlist ({measured[key]:.4f} ns, {through[key]}), "
                                     "not in the view"))
            continue
        pessimism = (view[key] - measured[key]) * PESSIMISTIC_SIGN[key[0]] * 1000
        side = "optimistic" if pessimism < 0 else "pessimistic"
        if pessimism < -optimistic_ps or pessimism > pessimistic_ps:
            sides[side][0] += 1
            problems.append((1 if side == "optimistic" else 2, -abs(pessimism),
                             f"{label}: view {view[key]:.4f} ns, netlist {measured[key]:.4f} ns ({through[key]}), "
                             f"{abs(pessimism):.1f} ps {side}"))
        sides[side][1] = max(sides[side][1], abs(pessimism))
    summary = (f"largest {sides['optimistic'][1]:.1f} ps optimistic, {sides['pessimistic'][1]:.1f} ps pessimistic; "
               f"{sides['optimistic'][0]} arcs over the optimistic limit, {sides['pessimistic'][0]} over the "
               "pessimistic limit")
    return [text for _, _, text in sorted(problems)], summary


# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

class Report:
    def __init__(self):
        self.failed = 0

    def result(self, name, problems, note="", limit=12):
        if problems:
            self.failed += 1
            print(f"FAIL {name}: {len(problems)} mismatches{'; ' + note if note else ''}")
            for problem in problems[:limit]:
                print(f"  {problem}")
            if len(problems) > limit:
                print(f"  ... and {len(problems) - limit} more")
        else:
            print(f"PASS {name}{': ' + note if note else ''}")
        sys.stdout.flush()

    def error(self, name, error):
        self.failed += 1
        print(f"FAIL {name}: {error}")
        sys.stdout.flush()


def check_manifest(folder, report):
    path = os.path.join(folder, "MANIFEST.csv")
    try:
        listed = {}
        with open(need(path), newline="") as stream:
            reader = csv.reader(stream)
            header = next(reader, None)
            if not header or header[:3] != ["file", "view", "sha256"]:
                raise ReadError(f"{path}: header does not start file,view,sha256")
            for number, row in enumerate(reader, 2):
                if len(row) != len(header):
                    raise ReadError(f"{path}:{number}: unread line")
                listed[row[0]] = row[2]
        problems = []
        present = set()
        for root, _, files in os.walk(folder):
            for name in files:
                relative = os.path.relpath(os.path.join(root, name), folder)
                if relative != "MANIFEST.csv":
                    present.add(relative)
        for name in sorted(present - set(listed)):
            problems.append(f"{name} is not in the manifest")
        for name, digest in sorted(listed.items()):
            if name not in present:
                problems.append(f"{name} is in the manifest, not in the folder")
                continue
            hasher = hashlib.sha256()
            with open(os.path.join(folder, name), "rb") as stream:
                for block in iter(lambda: stream.read(1 << 20), b""):
                    hasher.update(block)
            if hasher.hexdigest() != digest:
                problems.append(f"{name}: checksum differs from the manifest")
        report.result("manifest", problems, f"{len(listed)} files")
    except ReadError as error:
        report.error("manifest", error)


SIGNOFF_CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}


def check_parasitics(folder, level, report):
    """Each SPEF of the level is the file of the sign-off run that the manifest names for it, and that
    run judged the level's stream of the hand-off."""
    name = f"parasitics {level}"
    try:
        path = os.path.join(folder, "MANIFEST.csv")
        with open(need(path), newline="") as stream:
            rows = {row["file"]: row for row in csv.DictReader(stream)}
        stream_file = os.path.join(folder, f"{level}.gds")
        need(stream_file)
        problems = []
        for corner, signoff_corner in SIGNOFF_CORNERS.items():
            file = f"{level}_{corner}.spef"
            row = rows.get(file)
            if row is None or "run" not in row or "source" not in row:
                problems.append(f"{file}: the manifest names no source and run for it")
                continue
            run = row["run"].split(" (")[0]
            if not run:
                problems.append(f"{file}: the manifest names no sign-off run for it")
                continue
            want = os.path.join(run, "parasitics", f"{signoff_corner}.spef")
            if os.path.normpath(row["source"]) != os.path.normpath(want):
                problems.append(f"{file}: source {row['source']} is not {want}")
                continue
            if not os.path.isfile(want):
                problems.append(f"{file}: sign-off's file {want} is missing")
                continue
            if file_sha256(want) != file_sha256(need(os.path.join(folder, file))):
                problems.append(f"{file}: differs from sign-off's file {want}")
            report_path = os.path.join(run, "report.json")
            try:
                with open(report_path) as handle:
                    judged = json.load(handle)
                streams = [value for key, value in judged["inputs"].items() if key.endswith(f"/{level}.gds")]
                verdict = judged["verdict"]
            except (OSError, ValueError, KeyError) as error:
                problems.append(f"{file}: sign-off's report {report_path} cannot be read: {error}")
                continue
            if streams != [file_sha256(stream_file)]:
                problems.append(f"{file}: sign-off run {run} judged another stream than {level}.gds")
            if verdict != "PASS":
                problems.append(f"{file}: sign-off run {run} ended {verdict}")
        report.result(name, problems, f"{len(SIGNOFF_CORNERS)} corners from sign-off's runs")
    except ReadError as error:
        report.error(name, error)


def file_sha256(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def check_pins(folder, level, layer_map, report):
    lef = gds = None
    try:
        lef = read_lef(os.path.join(folder, f"{level}.lef"))
    except ReadError as error:
        report.error(f"pins {level} abstract", error)
        return
    try:
        gds = read_gds_pins(os.path.join(folder, f"{level}.gds"), layer_map, level)
        problems, note = compare_lef_gds(level, lef, gds)
        report.result(f"pins {level} abstract against stream", problems, note)
    except ReadError as error:
        report.error(f"pins {level} abstract against stream", error)
    try:
        order = read_pin_order(os.path.join(folder, f"{level}_pins.csv"))
        report.result(f"pins {level} abstract against pin order", compare_lef_pin_order(lef, order),
                      f"{len(order)} pin shapes")
    except ReadError as error:
        report.error(f"pins {level} abstract against pin order", error)
    try:
        ports = read_netlist_ports(os.path.join(folder, f"{level}.v"), level)
    except ReadError as error:
        report.error(f"pins {level} netlist", error)
        return
    want = {name: direction.upper() for name, direction in ports.items()}
    _, _, pins = lef
    stated = {name: data["direction"] for name, data in pins.items() if data["use"] == "SIGNAL"}
    report.result(f"pins {level} abstract against netlist", port_problems(stated, want, "abstract"),
                  f"{len(want)} ports")
    supplies = {name for name, data in pins.items() if data["use"] in ("POWER", "GROUND")}
    for corner in ("slow", "fast", "typ"):
        name = f"pins {level} {corner} timing view against netlist"
        try:
            path = os.path.join(folder, f"{level}_{corner}.lib")
            cell = liberty_cell(read_liberty(path), level, path)
            found = {pin: (direction or "").upper() for pin, direction in liberty_pins(cell).items()}
            problems = port_problems(found, want, "timing view")
            power = {group.args[0] for group in cell.find("pg_pin")}
            if power != supplies:
                problems.append(f"supply pins {sorted(power)} differ from the abstract's {sorted(supplies)}")
            report.result(name, problems, f"{len(found)} pins")
        except ReadError as error:
            report.error(name, error)


def port_problems(found, want, view):
    problems = []
    for name in sorted(set(want) - set(found)):
        problems.append(f"port {name} is in the netlist, not in the {view}")
    for name in sorted(set(found) - set(want)):
        problems.append(f"pin {name} is in the {view}, not in the netlist")
    for name in sorted(set(found) & set(want)):
        if found[name] != want[name]:
            problems.append(f"pin {name} is {found[name]} in the {view}, {want[name]} in the netlist")
    return problems


def level_libs(args, folder, level, corner):
    if level == "bracken_trk":
        return getattr(args, f"kit_{corner}") + [os.path.join(folder, f"trk_engine_{corner}.lib")]
    return getattr(args, f"engine_kit_{corner}")


def write_wrapper(cell, level, path):
    """Write a netlist whose one cell is the level's timing view, each port on the pin of its name."""
    buses = {}
    singles = []
    for pin in cell.find("pin"):
        singles.append((pin.args[0], pin.attributes.get("direction")))
    for bus in cell.find("bus"):
        bits = [int(re.search(r"\[(\d+)\]$", pin.args[0]).group(1)) for pin in bus.find("pin")]
        buses[bus.args[0]] = (max(bits), min(bits), bus.attributes.get("direction"))
    names = [name for name, _ in singles] + list(buses)
    lines = [f"module {level}_view ({', '.join(escape(name) for name in names)});"]
    for name, direction in singles:
        lines.append(f"  {direction} {escape(name)};")
    for name, (high, low, direction) in buses.items():
        lines.append(f"  {direction} [{high}:{low}] {escape(name)};")
    connections = ", ".join(f".{escape(name)}({escape(name)})" for name in names)
    lines += [f"  {level} u_view ({connections});", "endmodule", ""]
    with open(path, "w") as stream:
        stream.write("\n".join(lines))


def escape(name):
    return name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else f"\\{name} "


def submit_sdc_sessions(folder, args, report, pool):
    """Read every mode's constraints on each level's netlist; any message fails."""
    jobs = {}
    for level in LEVELS:
        for mode in MODES:
            name = f"sdc {level} {mode}"
            sdc = os.path.join(folder, f"{level}_{mode}.sdc")
            netlist = os.path.join(folder, f"{level}.v")
            if not os.path.isfile(sdc) or not os.path.isfile(netlist):
                report.error(name, f"{sdc} or {netlist} is missing")
                continue
            out = os.path.join(args.work, "sdc", f"{level}_{mode}")
            os.makedirs(out, exist_ok=True)
            script = os.path.join(out, "read.tcl")
            with open(script, "w") as stream:
                stream.write(
                    "foreach lib $::env(VIEW_LIBS) { read_liberty $lib }\n"
                    "read_verilog $::env(VIEW_NETLIST)\n"
                    "link_design $::env(VIEW_TOP)\n"
                    "with_output_to_variable messages [list read_sdc $::env(VIEW_SDC)]\n"
                    "if {[string trim $messages] ne \"\"} { puts $messages; puts \"Error: messages\"; exit 1 }\n"
                    "puts \"Read [llength [all_clocks]] clocks\"\n")
            env = {"VIEW_LIBS": " ".join(level_libs(args, folder, level, "slow")),
                   "VIEW_NETLIST": netlist, "VIEW_TOP": level, "VIEW_SDC": sdc}
            jobs[name] = (pool.submit(run_session, script, env, os.path.join(out, "read.log")), sdc)
    return jobs


def collect_sdc_sessions(jobs, report):
    for name, (job, sdc) in jobs.items():
        status, lines = job.result()
        clocks = [line for line in lines if line.startswith("Read ") and line.endswith(" clocks")]
        try:
            read_sdc(sdc)
        except ReadError as error:
            report.error(name, error)
            continue
        messages = [line for line in lines if line.startswith(("Error", "Warning"))]
        if status != 0 or not clocks or messages:
            report.result(name, messages or [f"the timer stopped with status {status}"])
        else:
            report.result(name, [], clocks[0][5:])


def submit_timing(folder, args, report, pool):
    """Time each level's netlist with its wires, and its timing view wrapped as a netlist's one cell."""
    jobs = {}
    for level in LEVELS:
        for corner in CORNERS:
            name = f"timing {level} {corner}"
            try:
                path = os.path.join(folder, f"{level}_{corner}.lib")
                library = read_liberty(path)
                cell = liberty_cell(library, level, path)
                for needed in (f"{level}.v", f"{level}_{corner}.spef", f"{level}_func.sdc"):
                    need(os.path.join(folder, needed))
            except ReadError as error:
                report.error(name, error)
                continue
            sides = {}
            for side in ("netlist", "view"):
                out = os.path.join(args.work, "timing", f"{level}_{corner}_{side}")
                os.makedirs(out, exist_ok=True)
                env = {"VIEW_SDC": os.path.join(folder, f"{level}_func.sdc"), "VIEW_OUT": out}
                if side == "netlist":
                    env.update({"VIEW_TOP": level, "VIEW_LIBS": " ".join(level_libs(args, folder, level, corner)),
                                "VIEW_NETLISTS": os.path.join(folder, f"{level}.v"),
                                "VIEW_SPEF": os.path.join(folder, f"{level}_{corner}.spef")})
                else:
                    wrapper = os.path.join(out, f"{level}_view.v")
                    write_wrapper(cell, level, wrapper)
                    env.update({"VIEW_TOP": f"{level}_view", "VIEW_LIBS": path, "VIEW_NETLISTS": wrapper,
                                "VIEW_SPEF": ""})
                sides[side] = (pool.submit(run_session, args.timing_script, env, os.path.join(out, "timing.log")), out)
            jobs[name] = (sides, library, cell, path)
    return jobs


def collect_timing(jobs, args, report):
    for name, (sides, library, cell, path) in jobs.items():
        arcs = {}
        failed = False
        for side, (job, out) in sides.items():
            status, lines = job.result()
            if status != 0 or any(line.startswith("Error") for line in lines):
                report.result(name, [f"{side}: {line}" for line in lines if line.startswith(("Error", "Warning"))]
                              or [f"{side}: the timer stopped with status {status}"])
                failed = True
                break
            try:
                arcs[side] = read_arcs(os.path.join(out, "arcs.csv"))
            except ReadError as error:
                report.error(name, error)
                failed = True
                break
        if failed:
            continue
        try:
            others = other_arcs(cell, path)
        except ReadError as error:
            report.error(name, error)
            continue
        view, _ = arcs["view"]
        measured, through = arcs["netlist"]
        problems, summary = compare_arcs(view, measured, through, args.optimistic_ps, args.pessimistic_ps)
        kinds = {}
        for key in view:
            kinds[key[0]] = kinds.get(key[0], 0) + 1
        note = (f"{len(view)} arcs ({', '.join(f'{count} {kind}' for kind, count in sorted(kinds.items()))}), "
                f"{summary}; "
                f"not compared: {', '.join(f'{count} {kind}' for kind, count in sorted(others.items()))}")
        report.result(name, problems, note)


def main():
    parser = argparse.ArgumentParser(description="Check that the hand-off's views agree.")
    parser.add_argument("handoff", help="folder holding only the hand-off")
    parser.add_argument("--map", required=True, help="the kit's stream layer map")
    parser.add_argument("--kit-slow", nargs="+", required=True, help="kit Liberty files of the top, slow")
    parser.add_argument("--kit-typ", nargs="+", required=True, help="kit Liberty files of the top, typical")
    parser.add_argument("--kit-fast", nargs="+", required=True, help="kit Liberty files of the top, fast")
    parser.add_argument("--engine-kit-slow", nargs="+", required=True, help="kit Liberty files of the engine, slow")
    parser.add_argument("--engine-kit-typ", nargs="+", required=True, help="kit Liberty files of the engine, typical")
    parser.add_argument("--engine-kit-fast", nargs="+", required=True, help="kit Liberty files of the engine, fast")
    parser.add_argument("--work", help="folder for the timer's files (default: beside the hand-off)")
    parser.add_argument("--optimistic-ps", type=float, default=10.0,
                        help="how far a view's arc may be optimistic against the netlist's, ps")
    parser.add_argument("--pessimistic-ps", type=float, default=50.0,
                        help="how far a view's arc may be pessimistic against the netlist's, ps")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timing-script", default=TIMING_SCRIPT)
    parser.add_argument("--only", default="manifest,parasitics,pins,sdc,timing",
                        help="comparisons to run, of manifest, parasitics, pins, sdc and timing")
    args = parser.parse_args()
    folder = args.handoff
    args.work = args.work or os.path.join(os.path.dirname(os.path.abspath(folder)), "work")
    args.timing_script = os.path.abspath(args.timing_script)
    report = Report()
    if not os.path.isdir(folder):
        print(f"FAIL: {folder} is missing")
        return 1
    for path in (args.kit_slow + args.kit_typ + args.kit_fast + args.engine_kit_slow + args.engine_kit_typ
                 + args.engine_kit_fast + [args.timing_script]):
        if not os.path.isfile(path):
            print(f"FAIL: {path} is missing")
            return 1
    print(f"Tolerance for timing arcs: {args.optimistic_ps:g} ps optimistic, {args.pessimistic_ps:g} ps pessimistic")
    only = set(args.only.split(","))
    if not only or only - {"manifest", "parasitics", "pins", "sdc", "timing"}:
        parser.error(f"--only {args.only} names no comparison or an unknown one")
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        timing = submit_timing(folder, args, report, pool) if "timing" in only else {}
        sessions = submit_sdc_sessions(folder, args, report, pool) if "sdc" in only else {}
        if "manifest" in only:
            check_manifest(folder, report)
        if "parasitics" in only:
            for level in LEVELS:
                check_parasitics(folder, level, report)
        if "pins" in only:
            try:
                layer_map = read_map(args.map)
                for level in LEVELS:
                    check_pins(folder, level, layer_map, report)
            except ReadError as error:
                report.error("pins", error)
        collect_sdc_sessions(sessions, report)
        collect_timing(timing, args, report)
    if report.failed:
        print(f"FAIL: {report.failed} comparisons failed")
        return 1
    print("PASS: the hand-off's views agree")
    return 0


if __name__ == "__main__":
    sys.exit(main())
