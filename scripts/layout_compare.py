#!/usr/bin/env python3
# Compare two DEF layouts
#
#   layout_compare.py A.def B.def [--lef LEF]...
#   layout_compare.py A.def B.def --changes [--lef LEF]... [--csv FILE] [--allow-layers LAYER,...]
#
# The default asks for the same layout, item by item and wire by wire, with comments, headers and
# order left out: exit 0 when equal, 1 when not. --changes lists the cells and nets that a
# metal-only change touched and the layers of the changed wiring; --allow-layers then fails on any
# other layer, or on a cell added, removed, moved or resized. Exit 2 when a file can't be read.

import argparse
import bisect
import csv
import gzip
import os
import re
import sys
import time
import traceback
from collections import Counter

ORIENTATIONS = frozenset(("N", "S", "E", "W", "FN", "FS", "FE", "FW"))
PLACE_STATUS = frozenset(("PLACED", "FIXED", "COVER"))
HEADER_IGNORED = frozenset(("VERSION", "DIVIDERCHAR", "BUSBITCHARS"))
# Single statements first, then sections, in DEF order
SECTION_ORDER = ("DESIGN", "TECHNOLOGY", "UNITS", "HISTORY", "DIEAREA", "ROW", "TRACKS", "GCELLGRID",
                 "PROPERTYDEFINITIONS", "VIAS", "NONDEFAULTRULES", "REGIONS", "COMPONENTS", "PINS",
                 "BLOCKAGES", "GROUPS", "SPECIALNETS", "NETS")
SECTIONS_READ = frozenset(("PROPERTYDEFINITIONS", "VIAS", "NONDEFAULTRULES", "REGIONS", "COMPONENTS",
                           "PINS", "BLOCKAGES", "GROUPS", "SPECIALNETS", "NETS"))
SECTION_LABELS = {"DESIGN": "Design name", "TECHNOLOGY": "Technology", "UNITS": "Units",
                  "HISTORY": "History", "DIEAREA": "Die", "ROW": "Rows", "TRACKS": "Tracks",
                  "GCELLGRID": "Grid", "PROPERTYDEFINITIONS": "Property definitions",
                  "VIAS": "Via definitions", "NONDEFAULTRULES": "Non-default rules", "REGIONS": "Regions",
                  "PINS": "Pins", "BLOCKAGES": "Blockages", "GROUPS": "Groups"}
NET_VALUE_ATTRIBUTES = frozenset(("SOURCE", "ORIGINAL", "USE", "PATTERN", "ESTCAP", "WEIGHT",
                                  "NONDEFAULTRULE", "XTALK", "SHIELDNET", "FREQUENCY", "VOLTAGE"))
# Words that cannot be a via name in a wiring path
WIRING_WORDS = frozenset(("(", ")", "*", "+", ";", "NEW", "MASK", "RECT", "VIRTUAL", "DO", "BY", "STEP",
                          "ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD", "TAPER", "TAPERRULE",
                          "STYLE", "SHAPE"))
SHAPES = frozenset(("RING", "PADRING", "BLOCKRING", "STRIPE", "FOLLOWPIN", "IOWIRE", "COREWIRE",
                    "BLOCKWIRE", "BLOCKAGEWIRE", "FILLWIRE", "FILLWIREOPC", "DRCFILL"))
PIN_ANTENNA = frozenset(("ANTENNAPINPARTIALMETALAREA", "ANTENNAPINPARTIALMETALSIDEAREA",
                         "ANTENNAPINPARTIALCUTAREA", "ANTENNAPINDIFFAREA", "ANTENNAMODEL",
                         "ANTENNAPINGATEAREA", "ANTENNAPINMAXAREACAR", "ANTENNAPINMAXSIDEAREACAR",
                         "ANTENNAPINMAXCUTCAR"))
QUOTED = re.compile(r'"[^"]*"|\S+')
INTEGER = re.compile(r"-?[0-9]+")
NUMBER = re.compile(r"-?([0-9]+\.?[0-9]*|\.[0-9]+)([eE][-+]?[0-9]+)?")


class DefError(Exception):
    pass


def progress(text):
    print(text, file=sys.stderr, flush=True)


def open_text(path):
    if not os.path.isfile(path):
        raise DefError(f"{path}: missing file")
    try:
        return gzip.open(path, "rt") if path.endswith(".gz") else open(path, encoding="utf-8")
    except OSError as error:
        raise DefError(f"{path}: unreadable: {error}")


def integer(word):
    if INTEGER.fullmatch(word) is None:
        raise ValueError(f"not an integer: {word}")
    return int(word)


def number_text(word):
    """Canonical text of a DEF number."""
    if INTEGER.fullmatch(word):
        return str(int(word))
    if NUMBER.fullmatch(word):
        return repr(float(word))
    raise ValueError(f"not a number: {word}")


def line_tokens(line):
    """Words of one line without its comment; a quoted string stays one word."""
    if "#" in line:
        # Cut at a '#' that starts a word outside quotes; names may hold one
        quoted = False
        for place, character in enumerate(line):
            if character == '"':
                quoted = not quoted
            elif character == "#" and not quoted and (place == 0 or line[place - 1] in " \t"):
                line = line[:place]
                break
    if '"' in line:
        return QUOTED.findall(line)
    return line.split()


class Statement:
    """Words of one statement and the line each of its lines starts at."""
    __slots__ = ("tokens", "starts", "lines")

    def __init__(self, tokens, starts, lines):
        self.tokens = tokens
        self.starts = starts
        self.lines = lines

    def line(self, index):
        return self.lines[max(0, bisect.bisect_right(self.starts, index) - 1)]


def read_statements(path):
    """Yield the statements of a DEF: each ends with ';', but for 'END name' and PROPERTYDEFINITIONS."""
    tokens, starts, lines = [], [], []
    number = 0
    with open_text(path) as stream:
        try:
            for number, text in enumerate(stream, 1):
                words = line_tokens(text)
                if not words:
                    continue
                # Yield the statements without ';'
                if not tokens and words == ["PROPERTYDEFINITIONS"]:
                    yield Statement(words, [0], [number])
                    continue
                if not tokens and words[0] == "END" and ";" not in words:
                    if len(words) != 2:
                        raise DefError(f"{path}:{number}: unread END line: {text.strip()[:120]}")
                    yield Statement(words, [0], [number])
                    continue
                # Gather lines up to a ';'
                starts.append(len(tokens))
                lines.append(number)
                tokens.extend(words)
                if words[-1] == ";" and words.count(";") == 1 and tokens[0] != "END":
                    yield Statement(tokens, starts, lines)
                    tokens, starts, lines = [], [], []
                    continue
                if ";" not in words:
                    continue
                # Split a line that ends several statements
                begin = index = 0
                while index < len(tokens):
                    if tokens[index] == "END" and index == begin and index + 1 < len(tokens) \
                            and tokens[index + 1] != ";":
                        end = index + 2
                    elif tokens[index] == ";":
                        end = index + 1
                    else:
                        index += 1
                        continue
                    piece_starts = [0] + [start - begin for start in starts if begin < start < end]
                    piece_lines = [lines[bisect.bisect_right(starts, begin) - 1]] + \
                        [line for start, line in zip(starts, lines) if begin < start < end]
                    yield Statement(tokens[begin:end], piece_starts, piece_lines)
                    begin = index = end
                tokens = tokens[begin:]
                starts, lines = ([0], [number]) if tokens else ([], [])
                if tokens == ["END"]:
                    raise DefError(f"{path}:{number}: END without a name")
        except UnicodeDecodeError as error:
            raise DefError(f"{path}:{number + 1}: unreadable text: {error}")
    if tokens:
        raise DefError(f"{path}:{lines[0]}: file ends inside the statement that starts here")


def read_points(tokens, index, count=None):
    """Points '( x y )' from tokens[index] as text, and the index after them."""
    points = []
    while index < len(tokens) and tokens[index] == "(" and (count is None or len(points) < count):
        if tokens[index + 3] != ")":
            raise ValueError("point not closed")
        points.append(f"({number_text(tokens[index + 1])},{number_text(tokens[index + 2])})")
        index += 4
    if count is not None and len(points) != count:
        raise ValueError(f"{count} points needed")
    return points, index


def split_groups(tokens, begin, end):
    """Attribute groups '+ KEYWORD ...' of tokens[begin:end], without the '+'."""
    groups = []
    for word in tokens[begin:end]:
        if word == "+":
            groups.append([])
        elif not groups:
            raise ValueError(f"'{word}' before the first '+'")
        else:
            groups[-1].append(word)
    if any(not group for group in groups):
        raise ValueError("empty attribute")
    return groups


def property_group(group):
    """'PROPERTY name value ...' as text with its pairs sorted."""
    words = group[1:]
    if not words or len(words) % 2:
        raise ValueError("PROPERTY needs name and value pairs")
    pairs = sorted(f"{words[place]}={words[place + 1]}" for place in range(0, len(words), 2))
    return "PROPERTY " + " ".join(pairs)


def placement(group, section):
    """'PLACED ( x y ) orientation' and its like as a tuple."""
    if len(group) != 6 or group[1] != "(" or group[4] != ")" or group[5] not in ORIENTATIONS:
        raise ValueError(f"{section} {group[0]}")
    return (group[0], integer(group[2]), integer(group[3]), group[5])


class ViaLibrary:
    """The VIA definitions of the LEF files, and the LEF layers' kinds and order."""

    def __init__(self):
        self.vias = {}
        self.layer_kind = {}
        self.layer_order = {}

    def read_lef(self, path):
        progress(f"reading LEF {path}")
        block = ending = outer = via = None
        statement = False
        with open_text(path) as stream:
            for number, text in enumerate(stream, 1):
                words = line_tokens(text)
                if not words:
                    continue
                head = words[0].upper()
                if block is not None:
                    # Close a block
                    if head == "END" and len(words) == 2 and words[1] == ending:
                        if block == "VIA":
                            if not via[1]:
                                raise DefError(f"{path}:{number}: VIA {via[0]} names no layer")
                            self.vias[via[0]] = tuple(via[1])
                        # Return to the non-default rule a via was defined in
                        block, ending = outer if outer is not None else (None, None)
                        outer = via = None
                    # Note a layer's kind
                    elif block == "LAYER" and head == "TYPE" and len(words) >= 2:
                        self.layer_kind[ending] = words[1].upper()
                    # Open a via inside a rule
                    elif block == "NONDEFAULTRULE" and head == "VIA" and len(words) >= 2:
                        outer = (block, ending)
                        block, ending, via = "VIA", words[1], (words[1], [])
                    # Gather a via's layers
                    elif block == "VIA" and head == "LAYER":
                        if len(words) != 3 or words[2] != ";":
                            raise DefError(f"{path}:{number}: unread via LAYER line: {text.strip()}")
                        if words[1] not in via[1]:
                            via[1].append(words[1])
                    elif block == "VIA" and head == "LAYERS":
                        if len(words) != 5 or words[4] != ";":
                            raise DefError(f"{path}:{number}: unread via LAYERS line: {text.strip()}")
                        via[1].extend(word for word in words[1:4] if word not in via[1])
                    continue
                # Skip the rest of a statement
                if statement:
                    statement = words[-1] != ";"
                    continue
                # Open a block
                if head in ("LAYER", "VIA", "VIARULE", "SITE", "MACRO", "NONDEFAULTRULE", "ARRAY"):
                    if len(words) < 2:
                        raise DefError(f"{path}:{number}: unread {head} line: {text.strip()}")
                    block, ending = head, words[1]
                    if head == "LAYER" and ending not in self.layer_order:
                        self.layer_order[ending] = len(self.layer_order)
                    if head == "VIA":
                        via = (words[1], [])
                elif head in ("UNITS", "PROPERTYDEFINITIONS", "SPACING"):
                    block, ending = head, head
                elif head == "BEGINEXT":
                    block, ending = head, "ENDEXT"
                elif head == "END" and len(words) == 2 and words[1].upper() == "LIBRARY":
                    break
                else:
                    statement = words[-1] != ";"
        if block is not None:
            raise DefError(f"{path}: file ends inside {block} {ending}")


class Layout:
    """The content of one DEF, section by section."""

    def __init__(self, path, library):
        self.path = path
        self.library = library
        self.sections = {}
        self.where = {}
        self.vias = {}
        self.unknown_vias = set()
        self.next_layers = {}
        self.elements = 0

    def error(self, statement, index, message):
        return DefError(f"{self.path}:{statement.line(index)}: {message}")

    def section(self, name, kind, statement):
        if name not in self.sections:
            self.sections[name] = {} if kind == "dict" else Counter() if kind == "multiset" else None
            self.where[name] = statement.lines[0]
        return self.sections[name]

    def put(self, name, key, value, statement):
        table = self.section(name, "dict", statement)
        if key in table:
            raise self.error(statement, 0, f"{name}: duplicate name {key}")
        table[key] = value

    def single(self, name, value, statement):
        if name in self.sections:
            raise self.error(statement, 0, f"second {name} statement")
        self.section(name, "single", statement)
        self.sections[name] = value

    def routing_layers(self, layers):
        kinds = self.library.layer_kind
        if not kinds:
            return None
        return [layer for layer in layers if kinds.get(layer) not in ("CUT", None)] or None

    def next_layer(self, via, layer, statement, index):
        """Layer a wiring path goes on in after 'via', entered from 'layer'."""
        key = (via, layer)
        if key in self.next_layers:
            return self.next_layers[key]
        definition = self.vias.get(via)
        if definition is not None:
            routing = definition["routing"]
        else:
            known = self.library.vias.get(via)
            routing = self.routing_layers(known) if known else None
        # Name an unknown layer by how it was reached; the check of changes refuses it
        if routing is None:
            result = f"{layer}>{via}"
        elif len(routing) == 2 and layer in routing:
            result = routing[1] if layer == routing[0] else routing[0]
        else:
            raise self.error(statement, index, f"via {via} does not join layer {layer} to one other layer")
        self.next_layers[key] = result
        return result

    def check_via(self, name, statement, index):
        if name in self.vias or name in self.library.vias:
            return
        if self.library.vias:
            raise self.error(statement, index, f"via {name} is defined neither in VIAS nor in a LEF")
        self.unknown_vias.add(name)

    def read(self):
        started = time.time()
        size = os.path.getsize(self.path) if os.path.isfile(self.path) else 0
        progress(f"reading {self.path} ({size / 1e6:.1f} MB)")
        current = None
        declared = None
        items = 0
        ended = False
        readers = {"PROPERTYDEFINITIONS": self.read_property_definition, "VIAS": self.read_via,
                   "NONDEFAULTRULES": self.read_rule, "REGIONS": self.read_region,
                   "COMPONENTS": self.read_component, "PINS": self.read_pin,
                   "BLOCKAGES": self.read_blockage, "GROUPS": self.read_group,
                   "SPECIALNETS": self.read_special_net, "NETS": self.read_net}
        for statement in read_statements(self.path):
            tokens = statement.tokens
            head = tokens[0]
            if ended:
                raise self.error(statement, 0, f"statement after END DESIGN: {' '.join(tokens)[:120]}")
            # Read an item of a section
            if current is not None:
                if head == "END":
                    if tokens[1] != current:
                        raise self.error(statement, 0, f"END {tokens[1]} inside {current}")
                    if declared is not None and items != declared:
                        raise self.error(statement, 0, f"{current} declares {declared} items, holds {items}")
                    progress(f"  {current}: {items}")
                    current = None
                    continue
                try:
                    readers[current](statement)
                except (IndexError, ValueError) as error:
                    raise self.error(statement, 0, f"unread {current} statement ({error}): "
                                                   f"{' '.join(tokens)[:160]}")
                items += 1
                continue
            if head == "END":
                if tokens[1] != "DESIGN":
                    raise self.error(statement, 0, f"END {tokens[1]} outside its section")
                ended = True
                continue
            # Open a section or read a single statement
            try:
                if head in SECTIONS_READ:
                    if head == "PROPERTYDEFINITIONS" and len(tokens) == 1:
                        declared = None
                    elif len(tokens) != 3 or tokens[2] != ";":
                        raise ValueError("section header")
                    else:
                        declared = integer(tokens[1])
                    if head in self.sections:
                        raise self.error(statement, 0, f"second {head} section")
                    self.section(head, "multiset" if head == "BLOCKAGES" else "dict", statement)
                    current, items = head, 0
                elif head not in HEADER_IGNORED:
                    self.read_single(statement)
            except (IndexError, ValueError) as error:
                raise self.error(statement, 0, f"unread statement ({error}): {' '.join(tokens)[:160]}")
        if current is not None:
            raise DefError(f"{self.path}: file ends inside {current}")
        if not ended:
            raise DefError(f"{self.path}: no END DESIGN (file cut short?)")
        # Sort each net's wiring to compare it as a multiset
        for name in ("NETS", "SPECIALNETS"):
            for record in (self.sections.get(name) or {}).values():
                record[2].sort()
        counts = ", ".join(f"{len(self.sections[name])} {label}" for name, label in
                           (("COMPONENTS", "components"), ("PINS", "pins"), ("SPECIALNETS", "special nets"),
                            ("NETS", "nets")) if name in self.sections)
        progress(f"  {counts}, {self.elements} wiring elements, {time.time() - started:.1f} s")

    def read_single(self, statement):
        tokens = statement.tokens
        head = tokens[0]
        if tokens[-1] != ";":
            raise ValueError("no ';'")
        body = tokens[1:-1]
        if head == "DESIGN" and len(body) == 1:
            self.single("DESIGN", body[0], statement)
        elif head == "TECHNOLOGY" and len(body) == 1:
            self.single("TECHNOLOGY", body[0], statement)
        elif head == "UNITS" and len(body) == 3 and body[:2] == ["DISTANCE", "MICRONS"]:
            self.single("UNITS", integer(body[2]), statement)
        elif head == "HISTORY":
            self.section("HISTORY", "multiset", statement)[" ".join(body)] += 1
        elif head == "DIEAREA":
            points, index = read_points(body, 0)
            if index != len(body) or len(points) < 2:
                raise ValueError("DIEAREA points")
            self.single("DIEAREA", " ".join(points), statement)
        elif head == "ROW":
            self.read_row(statement, body)
        elif head == "TRACKS":
            self.read_tracks(statement, body)
        elif head == "GCELLGRID":
            if len(body) != 6 or body[0] not in ("X", "Y") or body[2] != "DO" or body[4] != "STEP":
                raise ValueError("GCELLGRID")
            text = f"{body[0]} {integer(body[1])} DO {integer(body[3])} STEP {integer(body[5])}"
            self.section("GCELLGRID", "multiset", statement)[text] += 1
        else:
            raise self.error(statement, 0, f"statement not understood: {' '.join(tokens)[:160]}")

    def read_row(self, statement, body):
        """ROW name site x y orientation [DO nx BY ny [STEP sx sy]] [+ PROPERTY ...]"""
        name, site = body[0], body[1]
        if body[4] not in ORIENTATIONS:
            raise ValueError("ROW orientation")
        words = [site, str(integer(body[2])), str(integer(body[3])), body[4]]
        index = 5
        if index < len(body) and body[index] == "DO":
            if body[index + 2] != "BY":
                raise ValueError("ROW DO")
            words += ["DO", str(integer(body[index + 1])), "BY", str(integer(body[index + 3]))]
            index += 4
            if index < len(body) and body[index] == "STEP":
                words += ["STEP", number_text(body[index + 1]), number_text(body[index + 2])]
                index += 3
        attributes = []
        for group in split_groups(body, index, len(body)):
            if group[0] != "PROPERTY":
                raise ValueError(f"ROW attribute {group[0]}")
            attributes.append(property_group(group))
        self.put("ROW", name, (" ".join(words), tuple(sorted(attributes))), statement)

    def read_tracks(self, statement, body):
        """TRACKS [MASK n [SAMEMASK]] X|Y start DO n STEP s [MASK n [SAMEMASK]] [LAYER name...]"""
        words = []
        index = 0
        if body[0] == "MASK":
            words += ["MASK", str(integer(body[1]))]
            index = 2
            if body[index] == "SAMEMASK":
                words.append("SAMEMASK")
                index += 1
        if body[index] not in ("X", "Y") or body[index + 2] != "DO" or body[index + 4] != "STEP":
            raise ValueError("TRACKS")
        words += [body[index], str(integer(body[index + 1])), "DO", str(integer(body[index + 3])),
                  "STEP", str(integer(body[index + 5]))]
        index += 6
        if index < len(body) and body[index] == "MASK":
            words += ["MASK", str(integer(body[index + 1]))]
            index += 2
            if index < len(body) and body[index] == "SAMEMASK":
                words.append("SAMEMASK")
                index += 1
        if index < len(body):
            if body[index] != "LAYER" or index + 1 == len(body):
                raise ValueError("TRACKS LAYER")
            words += body[index:]
        self.section("TRACKS", "multiset", statement)[" ".join(words)] += 1

    @staticmethod
    def item_name(tokens):
        if tokens[0] != "-" or len(tokens) < 3 or tokens[-1] != ";":
            raise ValueError("an item starts with '-' and ends with ';'")
        return tokens[1]

    def read_property_definition(self, statement):
        tokens = statement.tokens
        if len(tokens) < 4 or tokens[-1] != ";":
            raise ValueError("property definition")
        self.put("PROPERTYDEFINITIONS", f"{tokens[0]} {tokens[1]}", " ".join(tokens[2:-1]), statement)

    def read_via(self, statement):
        tokens = statement.tokens
        name = self.item_name(tokens)
        words = []
        layers = []
        routing = None
        arity = {"VIARULE": 1, "CUTSIZE": 2, "LAYERS": 3, "CUTSPACING": 2, "ENCLOSURE": 4, "ROWCOL": 2,
                 "ORIGIN": 2, "OFFSET": 4, "PATTERN": 1}
        for group in split_groups(tokens, 2, len(tokens) - 1):
            keyword = group[0]
            if keyword in arity:
                if len(group) != arity[keyword] + 1:
                    raise ValueError(f"VIAS {keyword}")
                if keyword == "LAYERS":
                    layers += group[1:]
                    routing = [group[1], group[3]]
                if keyword in ("VIARULE", "PATTERN", "LAYERS"):
                    words.append(" ".join(group))
                else:
                    words.append(keyword + " " + " ".join(number_text(word) for word in group[1:]))
            elif keyword in ("RECT", "POLYGON"):
                points, end = read_points(group, 2)
                if end != len(group):
                    raise ValueError(f"VIAS {keyword} points")
                layers.append(group[1])
                words.append(" ".join([keyword, group[1]] + points))
            elif keyword == "MASK" and words and words[-1].split()[0] in ("RECT", "POLYGON") \
                    and len(words[-1].split()) == 2:
                # '+ RECT layer + MASK n ( ) ( )' puts the points after the mask
                points, end = read_points(group, 2)
                if end != len(group):
                    raise ValueError("VIAS MASK points")
                words[-1] += f" MASK {integer(group[1])} " + " ".join(points)
            elif keyword == "PROPERTY":
                words.append(property_group(group))
            else:
                raise ValueError(f"VIAS attribute {keyword}")
        if not layers:
            raise ValueError("via without layers")
        unique = tuple(dict.fromkeys(layers))
        self.vias[name] = {"layers": unique, "routing": routing or self.routing_layers(unique)}
        self.put("VIAS", name, tuple(sorted(words)), statement)

    def read_rule(self, statement):
        tokens = statement.tokens
        name = self.item_name(tokens)
        words = []
        for group in split_groups(tokens, 2, len(tokens) - 1):
            keyword = group[0]
            if keyword == "HARDSPACING" and len(group) == 1:
                words.append(keyword)
            elif keyword == "LAYER":
                text = [keyword, group[1]]
                index = 2
                while index < len(group):
                    if group[index] not in ("WIDTH", "DIAGWIDTH", "SPACING", "WIREEXT"):
                        raise ValueError(f"NONDEFAULTRULES LAYER {group[index]}")
                    text += [group[index], number_text(group[index + 1])]
                    index += 2
                words.append(" ".join(text))
            elif keyword in ("VIA", "VIARULE") and len(group) == 2:
                words.append(" ".join(group))
            elif keyword == "MINCUTS" and len(group) == 3:
                words.append(f"MINCUTS {group[1]} {integer(group[2])}")
            elif keyword == "PROPERTY":
                words.append(property_group(group))
            else:
                raise ValueError(f"NONDEFAULTRULES attribute {keyword}")
        self.put("NONDEFAULTRULES", name, tuple(sorted(words)), statement)

    def read_region(self, statement):
        tokens = statement.tokens
        name = self.item_name(tokens)
        points, index = read_points(tokens, 2)
        if not points or len(points) % 2:
            raise ValueError("REGIONS points")
        boxes = sorted(f"{points[place]} {points[place + 1]}" for place in range(0, len(points), 2))
        words = []
        for group in split_groups(tokens, index, len(tokens) - 1):
            if group[0] == "TYPE" and len(group) == 2 and group[1] in ("FENCE", "GUIDE"):
                words.append(" ".join(group))
            elif group[0] == "PROPERTY":
                words.append(property_group(group))
            else:
                raise ValueError(f"REGIONS attribute {group[0]}")
        self.put("REGIONS", name, (tuple(boxes), tuple(sorted(words))), statement)

    def read_group(self, statement):
        tokens = statement.tokens
        name = self.item_name(tokens)
        index = 2
        members = []
        while tokens[index] not in ("+", ";"):
            members.append(tokens[index])
            index += 1
        words = []
        for group in split_groups(tokens, index, len(tokens) - 1):
            if group[0] == "REGION" and len(group) == 2:
                words.append(" ".join(group))
            elif group[0] == "PROPERTY":
                words.append(property_group(group))
            else:
                raise ValueError(f"GROUPS attribute {group[0]}")
        self.put("GROUPS", name, (tuple(sorted(members)), tuple(sorted(words))), statement)

    def read_component(self, statement):
        tokens = statement.tokens
        name = self.item_name(tokens)
        master = tokens[2]
        place = None
        words = []
        for group in split_groups(tokens, 3, len(tokens) - 1):
            keyword = group[0]
            if keyword in PLACE_STATUS and place is None:
                place = placement(group, "COMPONENTS")
            elif keyword == "UNPLACED" and len(group) == 1 and place is None:
                place = ("UNPLACED",)
            elif keyword in ("SOURCE", "WEIGHT", "EEQMASTER", "REGION", "MASKSHIFT") and len(group) == 2:
                words.append(" ".join(group))
            elif (keyword == "HALO" and len(group) in (5, 6)) or (keyword == "ROUTEHALO" and len(group) == 4):
                words.append(" ".join(group))
            elif keyword == "PROPERTY":
                words.append(property_group(group))
            else:
                raise ValueError(f"COMPONENTS attribute {keyword}")
        self.put("COMPONENTS", name, (master, place, tuple(sorted(words))), statement)

    def read_pin(self, statement):
        tokens = statement.tokens
        name = self.item_name(tokens)
        words = []
        ports = []
        shapes = []
        place = None
        started = False
        for group in split_groups(tokens, 2, len(tokens) - 1):
            keyword = group[0]
            # Close the port before a new one
            if keyword == "PORT" and len(group) == 1:
                if started:
                    ports.append((tuple(sorted(shapes)), place))
                shapes, place, started = [], None, True
            elif keyword in ("LAYER", "POLYGON"):
                text = [keyword, group[1]]
                index = 2
                while group[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    text += [group[index], number_text(group[index + 1])]
                    index += 2
                points, end = read_points(group, index)
                if end != len(group) or (keyword == "LAYER" and len(points) != 2) or len(points) < 2:
                    raise ValueError(f"PINS {keyword} points")
                shapes.append(" ".join(text + points))
                started = True
            elif keyword == "VIA":
                text = ["VIA", group[1]]
                index = 2
                if group[index] == "MASK":
                    text += ["MASK", str(integer(group[index + 1]))]
                    index += 2
                points, end = read_points(group, index, 1)
                if end != len(group):
                    raise ValueError("PINS VIA")
                shapes.append(" ".join(text + points))
                started = True
            elif keyword in PLACE_STATUS and place is None:
                place = placement(group, "PINS")
                started = True
            elif keyword in ("NET", "DIRECTION", "USE", "NETEXPR", "SUPPLYSENSITIVITY",
                             "GROUNDSENSITIVITY") and len(group) == 2:
                words.append(" ".join(group))
            elif keyword == "SPECIAL" and len(group) == 1:
                words.append(keyword)
            elif keyword in PIN_ANTENNA and len(group) in (2, 4):
                words.append(" ".join(group))
            else:
                raise ValueError(f"PINS attribute {keyword}")
        if started:
            ports.append((tuple(sorted(shapes)), place))
        self.put("PINS", name, (tuple(sorted(words)), tuple(sorted(ports, key=repr))), statement)

    def read_blockage(self, statement):
        tokens = statement.tokens
        if tokens[0] != "-" or tokens[-1] != ";":
            raise ValueError("a blockage starts with '-' and ends with ';'")
        if tokens[1] == "LAYER":
            words = ["LAYER", tokens[2]]
            index = 3
        elif tokens[1] == "PLACEMENT":
            words = ["PLACEMENT"]
            index = 2
        else:
            raise ValueError(f"blockage kind {tokens[1]}")
        # Read the options, then the shapes
        options = []
        while tokens[index] == "+":
            keyword = tokens[index + 1]
            if keyword in ("SLOTS", "FILLS", "PUSHDOWN", "EXCEPTPGNET", "SOFT"):
                options.append(keyword)
                index += 2
            elif keyword in ("COMPONENT", "SPACING", "DESIGNRULEWIDTH", "MASK", "PARTIAL"):
                options.append(f"{keyword} {tokens[index + 2]}")
                index += 3
            else:
                raise ValueError(f"blockage attribute {keyword}")
        shapes = []
        while tokens[index] != ";":
            keyword = tokens[index]
            if keyword == "RECT":
                points, index = read_points(tokens, index + 1, 2)
            elif keyword == "POLYGON":
                points, index = read_points(tokens, index + 1)
                if len(points) < 3:
                    raise ValueError("blockage POLYGON")
            else:
                raise ValueError(f"blockage shape {keyword}")
            shapes.append(keyword + " " + " ".join(points))
        key = " ".join(words + sorted(options) + sorted(shapes))
        self.section("BLOCKAGES", "multiset", statement)[key] += 1

    def read_net(self, statement):
        self.read_any_net(statement, "NETS", False)

    def read_special_net(self, statement):
        self.read_any_net(statement, "SPECIALNETS", True)

    def read_any_net(self, statement, section, special):
        tokens = statement.tokens
        name = self.item_name(tokens)
        index = 2
        # Read the connections
        if name == "MUSTJOIN":
            if tokens[2] != "(" or tokens[5] != ")":
                raise ValueError("MUSTJOIN")
            name = f"MUSTJOIN {tokens[3]} {tokens[4]}"
        connections = []
        while tokens[index] == "(":
            if tokens[index + 3] == ")":
                connections.append(f"{tokens[index + 1]} {tokens[index + 2]}")
                index += 4
            elif tokens[index + 3:index + 6] == ["+", "SYNTHESIZED", ")"]:
                connections.append(f"{tokens[index + 1]} {tokens[index + 2]} SYNTHESIZED")
                index += 6
            else:
                raise ValueError("connection")
        # Read the attributes and wiring
        words = []
        elements = []
        while True:
            word = tokens[index]
            if word == ";":
                if index != len(tokens) - 1:
                    raise self.error(statement, index, f"{section} {name}: text after ';'")
                break
            if word != "+":
                raise self.error(statement, index, f"{section} {name}: '{word}' where '+' or ';' belongs")
            keyword = tokens[index + 1]
            if keyword in ("ROUTED", "FIXED", "COVER") or (keyword == "NOSHIELD" and not special):
                index = self.read_wiring(statement, index + 2, keyword, special, elements)
            elif keyword == "SHIELD" and special:
                index = self.read_wiring(statement, index + 3, f"SHIELD {tokens[index + 2]}", special,
                                         elements)
            elif special and keyword in ("RECT", "POLYGON", "VIA"):
                index = self.read_special_shape(statement, index + 1, elements)
            elif keyword in NET_VALUE_ATTRIBUTES:
                value = tokens[index + 2]
                if value in ("+", ";"):
                    raise self.error(statement, index, f"{section} {name}: {keyword} without a value")
                words.append(f"{keyword} {value}")
                index += 3
            elif keyword == "FIXEDBUMP":
                words.append(keyword)
                index += 2
            elif keyword == "PROPERTY":
                end = index + 2
                while tokens[end] not in ("+", ";"):
                    end += 1
                words.append(property_group(tokens[index + 1:end]))
                index = end
            else:
                raise self.error(statement, index + 1, f"{section} {name}: attribute {keyword} not understood")
        self.elements += len(elements)
        self.put(section, name, (tuple(sorted(connections)), tuple(sorted(words)), elements), statement)

    def read_special_shape(self, statement, index, elements):
        """'RECT layer [+ MASK n] pt pt', 'POLYGON layer [+ MASK n] pt...' or 'VIA name [+ MASK n] [orient] pt...'"""
        tokens = statement.tokens
        keyword, name = tokens[index], tokens[index + 1]
        index += 2
        mask = ""
        if tokens[index] == "+" and tokens[index + 1] == "MASK":
            mask = f" MASK {integer(tokens[index + 2])}"
            index += 3
        if keyword == "RECT":
            points, index = read_points(tokens, index, 2)
            elements.append(f"B {name} {' '.join(points)}{mask}")
        elif keyword == "POLYGON":
            points, index = read_points(tokens, index)
            if len(points) < 3:
                raise self.error(statement, index, "POLYGON with fewer than three points")
            elements.append(f"G {name} {' '.join(points)}{mask}")
        else:
            self.check_via(name, statement, index)
            orientation = ""
            if tokens[index] in ORIENTATIONS:
                orientation = " " + tokens[index]
                index += 1
            points, index = read_points(tokens, index)
            if not points:
                raise self.error(statement, index, f"VIA {name} without a point")
            for point in points:
                elements.append(f"V {name} - {point}{orientation}{mask}")
        return index

    def read_wiring(self, statement, index, status, special, elements):
        """Cut the wiring from tokens[index], a layer, into elements; return the index after it.

        Element texts start with a kind and a layer: W wire, R patch, X virtual step, P lone point;
        a via's (V) give its name first and then the layer the path enters it from.
        """
        tokens = statement.tokens
        append = elements.append
        try:
            while True:
                # Read the path's layer, width and options
                layer = tokens[index]
                if layer in WIRING_WORDS:
                    raise self.error(statement, index, f"'{layer}' where a layer belongs")
                index += 1
                head = [status]
                if special:
                    head.append(str(integer(tokens[index])))
                    index += 1
                while True:
                    word = tokens[index]
                    if word == "TAPER":
                        head.append(word)
                        index += 1
                    elif word in ("TAPERRULE", "STYLE"):
                        head.append(f"{word} {tokens[index + 1]}")
                        index += 2
                    elif word == "+" and tokens[index + 1] in ("SHAPE", "STYLE", "MASK"):
                        option = tokens[index + 1]
                        value = tokens[index + 2]
                        if option == "SHAPE" and value not in SHAPES:
                            raise self.error(statement, index, f"unknown SHAPE {value}")
                        head.append(f"{option} {value}")
                        index += 3
                    else:
                        break
                prefix = " ".join(head)
                # Read the first point
                if tokens[index] != "(":
                    raise self.error(statement, index, f"'{tokens[index]}' where a path's first point belongs")
                x = integer(tokens[index + 1])
                y = integer(tokens[index + 2])
                if tokens[index + 3] == ")":
                    extension = ""
                    index += 4
                else:
                    extension = f",{integer(tokens[index + 3])}"
                    if tokens[index + 4] != ")":
                        raise self.error(statement, index, "point not closed")
                    index += 5
                written = 0
                mask = ""
                pending_via = None
                # Cut the rest of the path
                while True:
                    word = tokens[index]
                    if word == "(":
                        if pending_via is not None:
                            layer = self.next_layer(pending_via, layer, statement, index)
                            pending_via = None
                        first = tokens[index + 1]
                        second = tokens[index + 2]
                        closing = tokens[index + 3]
                        new_x = x if first == "*" else integer(first)
                        new_y = y if second == "*" else integer(second)
                        if closing == ")":
                            new_extension = ""
                            index += 4
                        else:
                            new_extension = f",{integer(closing)}"
                            if tokens[index + 4] != ")":
                                raise self.error(statement, index, "point not closed")
                            index += 5
                        # Order the ends so a wire reads the same both ways
                        one = (x, y, extension)
                        other = (new_x, new_y, new_extension)
                        if other < one:
                            one, other = other, one
                        append(f"W {layer} {prefix} ({one[0]},{one[1]}{one[2]}) "
                               f"({other[0]},{other[1]}{other[2]}){mask}")
                        x, y, extension = new_x, new_y, new_extension
                        mask = ""
                        written += 1
                    elif word == "NEW" or word == ";" or word == "+":
                        if mask:
                            raise self.error(statement, index, "MASK without what it masks")
                        if not written:
                            append(f"P {layer} {prefix} ({x},{y}{extension})")
                        break
                    elif word == "MASK":
                        mask = f" MASK {integer(tokens[index + 1])}"
                        index += 2
                    elif word == "RECT":
                        if pending_via is not None:
                            layer = self.next_layer(pending_via, layer, statement, index)
                            pending_via = None
                        if tokens[index + 1] != "(" or tokens[index + 6] != ")":
                            raise self.error(statement, index, "RECT needs ( dx1 dy1 dx2 dy2 )")
                        left = x + integer(tokens[index + 2])
                        bottom = y + integer(tokens[index + 3])
                        right = x + integer(tokens[index + 4])
                        top = y + integer(tokens[index + 5])
                        append(f"R {layer} {prefix} ({min(left, right)},{min(bottom, top)},"
                               f"{max(left, right)},{max(bottom, top)}){mask}")
                        mask = ""
                        written += 1
                        index += 7
                    elif word == "VIRTUAL":
                        if pending_via is not None:
                            layer = self.next_layer(pending_via, layer, statement, index)
                            pending_via = None
                        if tokens[index + 1] != "(" or tokens[index + 4] != ")":
                            raise self.error(statement, index, "VIRTUAL needs ( x y )")
                        first = tokens[index + 2]
                        second = tokens[index + 3]
                        new_x = x if first == "*" else integer(first)
                        new_y = y if second == "*" else integer(second)
                        one, other = sorted(((x, y), (new_x, new_y)))
                        append(f"X {layer} {prefix} ({one[0]},{one[1]}) ({other[0]},{other[1]})")
                        x, y, extension = new_x, new_y, ""
                        written += 1
                        index += 5
                    else:
                        # Take any other word for a via at the current point
                        if word in WIRING_WORDS or word[0] in "-0123456789":
                            raise self.error(statement, index, f"'{word}' where a via name belongs")
                        if pending_via is not None:
                            layer = self.next_layer(pending_via, layer, statement, index)
                        self.check_via(word, statement, index)
                        index += 1
                        orientation = ""
                        if tokens[index] in ORIENTATIONS:
                            orientation = " " + tokens[index]
                            index += 1
                        array = ""
                        if tokens[index] == "DO":
                            if tokens[index + 2] != "BY" or tokens[index + 4] != "STEP":
                                raise self.error(statement, index, "via array needs DO n BY n STEP x y")
                            array = (f" DO {integer(tokens[index + 1])} BY {integer(tokens[index + 3])}"
                                     f" STEP {integer(tokens[index + 5])} {integer(tokens[index + 6])}")
                            index += 7
                        append(f"V {word} {layer} {prefix} ({x},{y}){orientation}{array}{mask}")
                        mask = ""
                        written += 1
                        pending_via = word
                if tokens[index] != "NEW":
                    return index
                index += 1
        except (IndexError, ValueError) as error:
            raise self.error(statement, min(index, len(tokens) - 1),
                             f"unread wiring ({error}) near: {' '.join(tokens[index:index + 8])}")


def element_layers(layout, element):
    """Layers an element lies on; a via's are those of its definition and the layer it is entered from."""
    kind, name, entry = (element.split(" ", 3) + [""])[:3]
    if kind != "V":
        entry = name
        layers = ()
    else:
        definition = layout.vias.get(name)
        layers = definition["layers"] if definition is not None else layout.library.vias.get(name)
        if layers is None:
            raise DefError(f"{layout.path}: via {name} is defined neither in VIAS nor in a LEF; give --lef")
    if ">" in entry:
        raise DefError(f"{layout.path}: the layer after via {entry.split('>')[1]} is unknown; give the "
                       f"LEF that defines the via with --lef")
    return layers if entry == "-" or entry in layers else layers + (entry,)


def multiset_difference(first, second):
    """Items of sorted lists 'first' and 'second' that the other lacks."""
    if first == second:
        return [], []
    left = Counter(first)
    right = Counter(second)
    return list((left - right).elements()), list((right - left).elements())


def compare_values(name, first, second):
    """Count compared, differing keys and a note, for one section of both layouts."""
    if isinstance(first, dict):
        keys = first.keys() | second.keys()
        differing = sorted(key for key in keys if first.get(key) != second.get(key))
        note = ""
        if name in ("NETS", "SPECIALNETS") and differing:
            kinds = Counter()
            for key in differing:
                one, other = first.get(key), second.get(key)
                if one is None or other is None:
                    kinds["only in one"] += 1
                    continue
                kinds["connections"] += one[0] != other[0]
                kinds["attributes"] += one[1] != other[1]
                kinds["wiring"] += one[2] != other[2]
            note = " (" + ", ".join(f"{kind} {kinds[kind]}" for kind in
                                   ("connections", "wiring", "attributes", "only in one") if kinds[kind]) + ")"
        return len(keys), differing, note
    if isinstance(first, Counter):
        differing = sorted(set(((first - second) + (second - first)).keys()))
        return sum((first | second).values()), differing, ""
    return 1, ([f"{first} / {second}"] if first != second else []), ""


def shorten(text, size=60):
    return text if len(text) <= size else text[:size - 3] + "..."


def listing(names, every=False):
    if not names:
        return ""
    if every or len(names) <= 10:
        return " (" + " ".join(shorten(name) for name in names) + ")"
    return " (" + " ".join(shorten(name) for name in names[:10]) + f" ... and {len(names) - 10} more)"


def sort_layers(library, layers):
    order = library.layer_order
    return sorted(layers, key=lambda layer: (order.get(layer, len(order)), layer))


def read_layouts(arguments):
    library = ViaLibrary()
    for path in arguments.lef:
        library.read_lef(path)
    if arguments.lef:
        progress(f"  {len(library.vias)} vias, {len(library.layer_kind)} layers")
    layouts = []
    for path in arguments.layouts:
        layout = Layout(path, library)
        layout.read()
        layouts.append(layout)
    first, second = layouts
    # Refuse a section that only one file has
    for name in SECTION_ORDER:
        if (name in first.sections) != (name in second.sections):
            has, lacks = (first, second) if name in first.sections else (second, first)
            raise DefError(f"{lacks.path}: no {name}, which {has.path}:{has.where[name]} has")
    for layout in layouts:
        if layout.unknown_vias:
            names = sorted(layout.unknown_vias)
            progress(f"warning: {layout.path}: {len(names)} via names are defined in no VIAS and no LEF "
                     f"(no --lef given), e.g. {' '.join(names[:4])}")
    return first, second


def identity(arguments):
    first, second = read_layouts(arguments)
    print(f"Comparing {first.path} with {second.path}")
    different = 0
    for name in SECTION_ORDER:
        if name not in first.sections:
            continue
        compared, differing, note = compare_values(name, first.sections[name], second.sections[name])
        line = f"{name:20} compared {compared:7} differing {len(differing)}{note}"
        if differing:
            line += ": " + ", ".join(shorten(text) for text in differing[:5])
            line += ", ..." if len(differing) > 5 else ""
            different += 1
        print(line)
    print("IDENTICAL" if not different else f"DIFFERENT in {different} sections")
    return 0 if not different else 1


def net_changes(first, second, section):
    """Changed net name -> kind, pins removed, pins added, elements removed, elements added."""
    before = first.sections.get(section, {})
    after = second.sections.get(section, {})
    changed = {}
    for name in sorted(before.keys() | after.keys()):
        old, new = before.get(name), after.get(name)
        if old == new:
            continue
        if old is None:
            changed[name] = ("added", [], list(new[0]), [], new[2])
            continue
        if new is None:
            changed[name] = ("removed", list(old[0]), [], old[2], [])
            continue
        removed_pins, added_pins = multiset_difference(list(old[0]), list(new[0]))
        removed, added = multiset_difference(old[2], new[2])
        if removed_pins or added_pins:
            kind = "reconnected"
        elif removed or added:
            kind = "rerouted"
        else:
            kind = "attributes"
        changed[name] = (kind, removed_pins, added_pins, removed, added)
    return changed


def place_text(place):
    return " ".join(str(part) for part in place) if place else "none"


def changes(arguments):
    first, second = read_layouts(arguments)
    library = first.library
    allowed = None
    if arguments.allow_layers is not None:
        allowed = {layer for layer in arguments.allow_layers.split(",") if layer}
        unknown = sorted(layer for layer in allowed if library.layer_order and layer not in library.layer_order)
        if unknown:
            raise DefError(f"--allow-layers names layers that no LEF defines: {' '.join(unknown)}")
    rows = []

    # Classify the cells
    before = first.sections.get("COMPONENTS", {})
    after = second.sections.get("COMPONENTS", {})
    cells = {"added": [], "removed": [], "moved": [], "resized": [], "changed otherwise": []}
    for name in sorted(before.keys() | after.keys()):
        old, new = before.get(name), after.get(name)
        if old == new:
            continue
        if old is None:
            cells["added"].append(name)
            rows.append(("cell added", name, "", f"{new[0]} {place_text(new[1])}"))
            continue
        if new is None:
            cells["removed"].append(name)
            rows.append(("cell removed", name, f"{old[0]} {place_text(old[1])}", ""))
            continue
        old_spot = old[1][1:] if old[1] else None
        new_spot = new[1][1:] if new[1] else None
        if old_spot != new_spot:
            cells["moved"].append(name)
            rows.append(("cell moved", name, place_text(old[1]), place_text(new[1])))
        if old[0] != new[0]:
            cells["resized"].append(name)
            rows.append(("cell resized", name, old[0], new[0]))
        if old_spot == new_spot and old[0] == new[0]:
            cells["changed otherwise"].append(name)
            rows.append(("cell changed", name, f"{place_text(old[1])} {' '.join(old[2])}",
                         f"{place_text(new[1])} {' '.join(new[2])}"))

    # Classify the nets
    net_report = []
    for section, label in (("SPECIALNETS", "special net"), ("NETS", "net")):
        for name, (kind, removed_pins, added_pins, removed, added) in net_changes(first, second, section).items():
            layers = set()
            for element in removed:
                layers.update(element_layers(first, element))
            for element in added:
                layers.update(element_layers(second, element))
            net_report.append((section, name, kind, removed_pins, added_pins, len(removed), len(added), layers))
            rows.append((f"{label} {kind}", name, " ".join(removed_pins), " ".join(added_pins),
                         " ".join(sort_layers(library, layers)), len(removed), len(added)))
    special = [entry for entry in net_report if entry[0] == "SPECIALNETS"]
    regular = [entry for entry in net_report if entry[0] == "NETS"]
    all_layers = set().union(*(entry[7] for entry in net_report))

    # Compare the other sections whole
    others = {}
    for name in SECTION_ORDER:
        if name in ("COMPONENTS", "NETS", "SPECIALNETS") or name not in first.sections:
            continue
        others[name] = compare_values(name, first.sections[name], second.sections[name])[1]
        for key in others[name]:
            rows.append((f"{SECTION_LABELS[name].lower()} changed", key, "", ""))
            # Count the layers of a changed via definition
            if name == "VIAS":
                for layout in (first, second):
                    if key in layout.vias:
                        all_layers.update(layout.vias[key]["layers"])

    # Print one line a figure
    print(f"Changes from {first.path} to {second.path}")
    for kind in ("added", "removed", "moved", "resized", "changed otherwise"):
        print(f"Cells {kind} {len(cells[kind])}" + listing(cells[kind]))
    for kind, title in (("added", "Nets added"), ("removed", "Nets removed"), ("reconnected", "Nets reconnected"),
                        ("rerouted", "Nets rerouted"), ("attributes", "Nets with other attributes changed")):
        names = [entry[1] for entry in regular if entry[2] == kind]
        print(f"{title} {len(names)}" + listing(names, every=kind == "rerouted"))
    print(f"Special nets changed {len(special)}" + listing([entry[1] for entry in special]))
    for name, differing in others.items():
        print(f"{SECTION_LABELS[name]} changed {len(differing)}" + listing(differing))
    print("Layers changed " + (" ".join(sort_layers(library, all_layers)) or "none"))
    if net_report:
        print("Changed nets (name, kind, pins removed and added, elements removed and added, layers):")
        for section, name, kind, removed_pins, added_pins, removed, added, layers in net_report:
            label = "special " if section == "SPECIALNETS" else ""
            print(f"  {name}  {label}{kind}  pins -{len(removed_pins)} +{len(added_pins)}  "
                  f"elements -{removed} +{added}  {' '.join(sort_layers(library, layers)) or '-'}")

    # Write the table
    if arguments.csv:
        with open(arguments.csv, "w", newline="") as stream:
            writer = csv.writer(stream)
            writer.writerow(("change", "name", "before", "after", "layers", "elements removed", "elements added"))
            for row in rows:
                writer.writerow(tuple(row) + ("",) * (7 - len(row)))
        progress(f"wrote {arguments.csv} ({len(rows)} rows)")

    # Judge a metal-only change
    if allowed is None:
        return 0
    reasons = [f"cells {kind} {len(cells[kind])}" for kind in ("added", "removed", "moved", "resized")
               if cells[kind]]
    if special:
        reasons.append(f"special nets changed {len(special)}")
    reasons += [f"{SECTION_LABELS[name].lower()} changed {len(differing)}" for name, differing in others.items()
                if differing and name != "VIAS"]
    outside = all_layers - allowed
    if outside:
        nets = [entry[1] for entry in net_report if entry[7] - allowed]
        reasons.append(f"layers outside {','.join(sort_layers(library, allowed))}: "
                       f"{' '.join(sort_layers(library, outside))}"
                       + (f" (nets {' '.join(nets[:8])}{' ...' if len(nets) > 8 else ''})" if nets else ""))
    if reasons:
        print("Metal-only check FAIL: " + "; ".join(reasons))
        return 1
    print("Metal-only check PASS")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Compare two DEF layouts of one design.")
    parser.add_argument("layouts", nargs=2, metavar="DEF")
    parser.add_argument("--lef", action="append", default=[], help="LEF with VIA definitions (repeatable)")
    parser.add_argument("--changes", action="store_true", help="report the changes of a metal-only change")
    parser.add_argument("--csv", help="with --changes: write the changes to this CSV file")
    parser.add_argument("--allow-layers", help="with --changes: the layers a change may touch, comma-separated")
    arguments = parser.parse_args()
    if (arguments.csv or arguments.allow_layers is not None) and not arguments.changes:
        parser.error("--csv and --allow-layers need --changes")
    try:
        return changes(arguments) if arguments.changes else identity(arguments)
    except (DefError, OSError) as error:
        print(f"layout_compare: error: {error}", file=sys.stderr)
        return 2
    except Exception:
        # Count a fault of this script as unread input, never as a difference
        traceback.print_exc()
        print("layout_compare: error: internal fault", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
