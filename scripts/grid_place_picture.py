#!/usr/bin/env python3
"""Draw one place of a supply net: its layout shapes and the static IR solver's resistors on top.

What it draws, in a window of the die (plan view, PNG):
  - the net's special wiring from the DEF (SPECIALNETS): rails, straps, via arrays with their cuts;
    Metal1 filled, the via arrays' pads and the upper metals as outlines;
  - every placed cell's pin shapes of the net (the LEF pin rectangles placed by the cell's DEF location
    and orientation), decap cells (master name matching --decap, default sg13g2_decap_*) highlighted,
    and the cells' outlines;
  - the solver's resistors from the grid netlist that OpenROAD's write_pg_spice writes (R lines between
    Node_/ITermNode_/BPinNode_LAYER_X_Y names in DEF database units), as line segments coloured and
    weighted by their current, with the nodes as dots and the instance-terminal nodes as squares;
    the nodes of Metal2..Metal5 are drawn shifted north by --explode um per level above Metal1, so that
    the via pieces of a stack, whose ends lie at the same x and y, show as short lines;
  - a legend, a colour scale, a scale bar, a label at the most loaded Via1 array in the window and an
    arrow toward the net's nearest top-level pin (the tap).
Currents: when scipy is importable the script solves the whole grid netlist itself (voltage sources held,
current sinks fed into a ground net or drawn from a supply net) to get every resistor's signed current,
including the instance-terminal links that the solver's em csv leaves out, and checks the solve against
the em csv; without scipy it takes the em csv's magnitudes and draws the links it lacks in grey.

Inputs: the DEF, the technology and cell LEFs, the grid netlist (.sp), the solver's em csv (NET.em.csv),
the window in um and the output path.

Example:
  python3 grid_place_picture.py --def bracken_trk.def --lef sg13g2_tech.lef --lef sg13g2_stdcell.lef \
    --grid VSS.grid.sp --em VSS.em.csv --window 1721.2 2810.4 1751.2 2825.4 --out grid_place.png
"""

import argparse
import csv
import fnmatch
import math
import re
import struct
import sys
import zlib

import numpy as np
import klayout.db as db

LAYER_ORDER = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5",
               "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
METAL_LEVEL = {"Metal1": 0, "Metal2": 1, "Metal3": 2, "Metal4": 3, "Metal5": 4}
SUB = 16  # sub-units per pixel in the raster space


# ----------------------------------------------------------------------------------------------
# LEF and DEF reading
# ----------------------------------------------------------------------------------------------

def read_lefs(paths):
    """Macros (size and pin rectangles by pin name) and fixed vias (rectangles by layer)."""
    macros, vias = {}, {}
    for path in paths:
        macro = pin = via = None
        layer = None
        with open(path) as stream:
            for raw in stream:
                words = raw.split("#")[0].replace(";", " ; ").split()
                if not words:
                    continue
                key = words[0]
                if key == "MACRO" and len(words) >= 2:
                    macro = {"name": words[1], "size": (0.0, 0.0), "pins": {}}
                    macros[words[1]] = macro
                    pin = None
                elif key == "VIA" and len(words) >= 2 and macro is None:
                    via = {"rects": []}
                    vias[words[1]] = via
                elif macro is not None and key == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif macro is not None and key == "PIN" and len(words) >= 2:
                    pin = macro["pins"].setdefault(words[1], [])
                elif key == "LAYER" and len(words) >= 2 and (pin is not None or via is not None):
                    layer = words[1]
                elif key == "RECT" and layer is not None and (pin is not None or via is not None):
                    numbers = [float(w) for w in words[1:] if re.match(r"^-?[\d.]+$", w)]
                    if words[1] == "MASK":
                        numbers = numbers[1:]
                    rect = (layer, *numbers[:4])
                    (pin if pin is not None else via["rects"]).append(rect)
                elif key == "END" and len(words) >= 2:
                    if macro is not None and words[1] == macro["name"]:
                        macro = pin = None
                        layer = None
                    elif pin is not None and macro is not None and words[1] in macro["pins"]:
                        pin = None
                        layer = None
                    elif via is not None and words[1] in vias:
                        via = None
                        layer = None
                elif key == "OBS" and macro is not None:
                    pin = None
                    layer = None
    return macros, vias


def def_statements(stream, end_word):
    """Yield the ';'-terminated statements of a DEF section up to its END line."""
    buf = []
    for line in stream:
        if line.strip().startswith("END " + end_word):
            return
        buf.append(line)
        if ";" in line:
            yield " ".join(buf)
            buf = []


def via_from_rule(words):
    """Rectangles (layer, x1, y1, x2, y2 in DEF units) of a DEF via generated from a via rule."""
    get = lambda key, count: [words[words.index(key) + 1 + i] for i in range(count)] if key in words else None
    cut = [int(v) for v in get("CUTSIZE", 2)]
    bottom, cut_layer, top = get("LAYERS", 3)
    spacing = [int(v) for v in get("CUTSPACING", 2)]
    enclosure = [int(v) for v in get("ENCLOSURE", 4)]
    rows, cols = [int(v) for v in (get("ROWCOL", 2) or ["1", "1"])]
    origin = [int(v) for v in (get("ORIGIN", 2) or ["0", "0"])]
    offset = [int(v) for v in (get("OFFSET", 4) or ["0", "0", "0", "0"])]
    width = cols * cut[0] + (cols - 1) * spacing[0]
    height = rows * cut[1] + (rows - 1) * spacing[1]
    x0, y0 = origin[0] - width // 2, origin[1] - height // 2
    rects = [(bottom, x0 - enclosure[0] + offset[0], y0 - enclosure[1] + offset[1],
              x0 + width + enclosure[0] + offset[0], y0 + height + enclosure[1] + offset[1]),
             (top, x0 - enclosure[2] + offset[2], y0 - enclosure[3] + offset[3],
              x0 + width + enclosure[2] + offset[2], y0 + height + enclosure[3] + offset[3])]
    for row in range(rows):
        for col in range(cols):
            cx = x0 + col * (cut[0] + spacing[0])
            cy = y0 + row * (cut[1] + spacing[1])
            rects.append((cut_layer, cx, cy, cx + cut[0], cy + cut[1]))
    return rects


def read_def(path, net, window_dbu_margin, lef_vias):
    """Units, vias, the net's special wiring, the net's pins, and the components near the window."""
    units = 1000
    vias = {}
    wires, via_insts, pins, comps = [], [], [], []
    wx1, wy1, wx2, wy2 = window_dbu_margin
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
                wx1, wy1, wx2, wy2 = [int(v * units) for v in window_dbu_margin]
            elif words[0] == "VIAS":
                for statement in def_statements(stream, "VIAS"):
                    w = statement.replace(";", " ").split()
                    name = w[1]
                    if "VIARULE" in w:
                        vias[name] = via_from_rule(w)
                    else:
                        rects = []
                        for m in re.finditer(r"\+\s*RECT\s+(\S+)\s+(?:\+\s*MASK\s+\d+\s+)?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement):
                            x1, y1, x2, y2 = (int(m.group(i)) for i in range(2, 6))
                            rects.append((m.group(1), min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
                        vias[name] = rects
            elif words[0] == "COMPONENTS":
                for statement in def_statements(stream, "COMPONENTS"):
                    m = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)",
                                  statement, re.S)
                    if not m:
                        continue
                    x, y = int(m.group(3)), int(m.group(4))
                    # keep cells whose origin lies within 200 um of the window; the bounding box is checked later
                    if wx1 - 200 * units <= x <= wx2 + 200 * units and wy1 - 200 * units <= y <= wy2 + 200 * units:
                        comps.append((m.group(1), m.group(2), x, y, m.group(5)))
            elif words[0] == "PINS":
                for statement in def_statements(stream, "PINS"):
                    if not re.search(r"\+\s*NET\s+" + re.escape(net) + r"\b", statement):
                        continue
                    # each PORT (or the pin itself) has its own layer shapes and placement
                    for port in re.split(r"\+\s*PORT\b", statement):
                        place = re.search(r"\+\s*(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", port)
                        for m in re.finditer(r"\+\s*LAYER\s+(\S+)\s+(?:MASK\s+\d+\s+)?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", port):
                            x1, y1, x2, y2 = (int(m.group(i)) for i in range(2, 6))
                            px, py = (int(place.group(1)), int(place.group(2))) if place else (0, 0)
                            code = {"N": 0, "W": 1, "S": 2, "E": 3, "FN": 6, "FW": 7, "FS": 4, "FE": 5}.get(
                                place.group(3) if place else "N", 0)
                            box = db.Trans(code % 4, code >= 4, px, py) * db.Box(x1, y1, x2, y2)
                            pins.append((m.group(1), box.left, box.bottom, box.right, box.top))
            elif words[0] == "SPECIALNETS":
                for statement in def_statements(stream, "SPECIALNETS"):
                    if not re.match(r"\s*-\s+" + re.escape(net) + r"\s", statement):
                        continue
                    read_special_net(statement, vias, lef_vias, units, wires, via_insts)
    return units, wires, via_insts, pins, comps


def read_special_net(statement, vias, lef_vias, units, wires, via_insts):
    tokens = statement.replace("(", " ( ").replace(")", " ) ").replace(";", " ").split()
    i = tokens.index("+") if "+" in tokens else len(tokens)  # skip the net's connection list
    layer = None
    width = 0
    last = None
    while i < len(tokens):
        t = tokens[i]
        if t in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD") and i + 2 < len(tokens):
            if t == "SHIELD":
                i += 1
            layer, width = tokens[i + 1], int(tokens[i + 2])
            last = None
            i += 3
            continue
        if t == "RECT" and i + 1 < len(tokens) and tokens[i - 1] == "+":
            rl = tokens[i + 1]
            j = i + 2
            if tokens[j] == "+":
                j += 3
            x1, y1, x2, y2 = int(tokens[j + 1]), int(tokens[j + 2]), int(tokens[j + 5]), int(tokens[j + 6])
            wires.append((rl, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2), "RECT"))
            i = j + 8
            continue
        if t == "SHAPE" and i + 1 < len(tokens):
            shape = tokens[i + 1]
            i += 2
            continue
        if t == "(":
            x = tokens[i + 1]
            y = tokens[i + 2]
            x = last[0] if x == "*" else int(x)
            y = last[1] if y == "*" else int(y)
            j = i + 3
            if tokens[j] != ")":
                j += 1  # extension value
            point = (x, y)
            if last is not None and layer is not None:
                half = width // 2
                x1, x2 = sorted((last[0], x))
                y1, y2 = sorted((last[1], y))
                if y1 == y2:
                    wires.append((layer, x1, y1 - half, x2, y2 + half, "WIRE"))
                elif x1 == x2:
                    wires.append((layer, x1 - half, y1, x2 + half, y2, "WIRE"))
            last = point
            i = j + 1
            continue
        if last is not None and (t in vias or t in lef_vias):
            rects = vias.get(t)
            if rects is None:
                rects = [(r[0], int(round(r[1] * units)), int(round(r[2] * units)), int(round(r[3] * units)),
                          int(round(r[4] * units))) for r in lef_vias[t]]
            via_insts.append((t, last[0], last[1], [(r[0], r[1] + last[0], r[2] + last[1], r[3] + last[0], r[4] + last[1])
                                                   for r in rects]))
            i += 1
            continue
        i += 1


def place_rect(rect, size_dbu, x, y, orient):
    """Place a cell-local rectangle (DEF units) by the cell's location and orientation."""
    code = {"N": 0, "W": 1, "S": 2, "E": 3, "FS": 4, "FE": 5, "FN": 6, "FW": 7}[orient]
    trans = db.Trans(code % 4, code >= 4, 0, 0)
    cell = trans * db.Box(0, 0, size_dbu[0], size_dbu[1])
    shift = db.Trans(x - cell.left, y - cell.bottom)
    return (shift * trans) * db.Box(*rect)


# ----------------------------------------------------------------------------------------------
# Grid netlist and currents
# ----------------------------------------------------------------------------------------------

NODE_RE = re.compile(r"^(ITermNode|BPinNode|Node)_(\w+?)_(-?\d+)_(-?\d+)$")


def read_grid(path):
    names, index = [], {}
    ra, rb, res, rname = [], [], [], []
    vnodes, vvals, inodes, ivals = [], [], [], []

    def nid(name):
        i = index.get(name)
        if i is None:
            i = len(names)
            index[name] = i
            names.append(name)
        return i

    with open(path) as stream:
        for line in stream:
            c = line[:1]
            if c == "R":
                f = line.split()
                rname.append(f[0])
                ra.append(nid(f[1]))
                rb.append(nid(f[2]))
                res.append(float(f[3].split("=", 1)[1]))
            elif c == "V":
                f = line.split()
                vnodes.append(nid(f[1]))
                vvals.append(float(f[4]))
            elif c == "I":
                f = line.split()
                inodes.append(nid(f[1]))
                ivals.append(float(f[4]))
    kinds, layers, xs, ys = [], [], [], []
    for name in names:
        m = NODE_RE.match(name)
        if not m:
            raise SystemExit(f"unread node name in {path}: {name}")
        kinds.append(m.group(1))
        layers.append(m.group(2))
        xs.append(int(m.group(3)))
        ys.append(int(m.group(4)))
    return dict(names=names, kind=np.array(kinds), layer=np.array(layers), x=np.array(xs), y=np.array(ys),
                ra=np.array(ra), rb=np.array(rb), r=np.array(res), rname=rname,
                vnodes=np.array(vnodes, int), vvals=np.array(vvals), inodes=np.array(inodes, int), ivals=np.array(ivals))


def solve_grid(g):
    """Signed current of every resistor (node a to node b), in A; None without scipy."""
    try:
        import scipy.sparse as sp
        import scipy.sparse.linalg as spl
    except ImportError:
        return None
    n = len(g["names"])
    cond = 1.0 / g["r"]
    ra, rb = g["ra"], g["rb"]
    matrix = sp.coo_matrix((np.concatenate([cond, cond, -cond, -cond]),
                            (np.concatenate([ra, rb, ra, rb]), np.concatenate([ra, rb, rb, ra]))), shape=(n, n)).tocsr()
    ground = bool(np.all(g["vvals"] == 0.0))
    rhs = np.zeros(n)
    # a ground net takes the sinks' current in and leads it to the sources; a supply net gives it out
    np.add.at(rhs, g["inodes"], g["ivals"] if ground else -g["ivals"])
    fixed = np.zeros(n, bool)
    fixed[g["vnodes"]] = True
    free = np.where(~fixed)[0]
    v = np.zeros(n)
    v[g["vnodes"]] = g["vvals"]
    rhs_free = rhs[free] - matrix[free][:, np.where(fixed)[0]] @ v[fixed]
    v[free] = spl.spsolve(matrix[free][:, free].tocsc(), rhs_free)
    return (v[ra] - v[rb]) / g["r"]


def read_em(path, units):
    em = {}
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        next(reader)
        for row in reader:
            a = (row[0], int(round(float(row[1]) * units)), int(round(float(row[2]) * units)))
            b = (row[3], int(round(float(row[4]) * units)), int(round(float(row[5]) * units)))
            em[(a, b)] = abs(float(row[6]))
    return em


# ----------------------------------------------------------------------------------------------
# Raster drawing
# ----------------------------------------------------------------------------------------------

class Canvas:
    def __init__(self, width, height):
        self.w, self.h = width, height
        self.img = np.ones((height, width, 3))
        self.texts = []

    def text(self, text, x_px, y_px, height_px, anchor="left", color=(0, 0, 0)):
        """Queue a label; (x_px, y_px) is the start (or centre or end) of its baseline."""
        self.texts.append((text, x_px, y_px, height_px, color, anchor))

    def fill(self, region, color, alpha=1.0):
        """Blend a region (in raster sub-units, y downward) into the image."""
        if region.is_empty():
            return
        box = region.bbox()
        x0 = max(0, box.left // SUB)
        y0 = max(0, box.bottom // SUB)
        x1 = min(self.w, box.right // SUB + 1)
        y1 = min(self.h, box.top // SUB + 1)
        if x1 <= x0 or y1 <= y0:
            return
        cover = np.array(region.rasterize(db.Point(x0 * SUB, y0 * SUB), db.Vector(SUB, SUB), db.Vector(SUB, SUB),
                                          x1 - x0, y1 - y0)) / float(SUB * SUB)
        a = (np.clip(cover, 0, 1) * alpha)[:, :, None]
        self.img[y0:y1, x0:x1] = self.img[y0:y1, x0:x1] * (1 - a) + np.array(color)[None, None, :] * a

    def save(self, path):
        """Write the PNG; labels go through ImageMagick with a TrueType font where it is installed,
        else they are drawn with KLayout's built-in stick font (capitals only)."""
        import os
        import shutil
        import subprocess
        import tempfile
        tool = shutil.which("magick") or shutil.which("convert")
        font = None
        for candidate in ("/usr/share/fonts/truetype/dejavu/DejaVuSans.ttf",
                          "/usr/share/fonts/dejavu/DejaVuSans.ttf"):
            if os.path.exists(candidate):
                font = candidate
                break
        if tool and font and self.texts:
            base = tempfile.NamedTemporaryFile(suffix=".png", delete=False).name
            self.save_png(base)
            command = [tool, base, "-font", font, "-density", "72"]
            for text, x, y, size, color, anchor in self.texts:
                # DejaVu Sans: about 0.55 em a character on average
                width = 0.55 * size * len(text)
                x0 = x - {"left": 0, "centre": width / 2, "right": width}[anchor]
                rgb = "rgb(%d,%d,%d)" % tuple(int(255 * c) for c in color)
                command += ["-fill", rgb, "-pointsize", "%.1f" % size, "-annotate",
                            "+%d+%d" % (int(x0), int(y)), text.replace("%", "%%").replace("\\", "\\\\")]
            command.append(path)
            subprocess.run(command, check=True)
            os.unlink(base)
            return
        for text, x, y, size, color, anchor in self.texts:
            self.fill(text_region(text, x, y, size * 0.8, anchor), color)
        self.save_png(path)

    def save_png(self, path):
        data = (np.clip(self.img, 0, 1) * 255 + 0.5).astype(np.uint8)
        raw = b"".join(b"\x00" + data[row].tobytes() for row in range(self.h))

        def chunk(kind, body):
            return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body) & 0xffffffff)

        with open(path, "wb") as stream:
            stream.write(b"\x89PNG\r\n\x1a\n")
            stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", self.w, self.h, 8, 2, 0, 0, 0)))
            stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
            stream.write(chunk(b"IEND", b""))


TEXT_GEN = db.TextGenerator.default_generator()


def text_region(text, x_px, y_px, height_px, anchor="left"):
    """Text polygons in raster sub-units; (x_px, y_px) is the baseline start (or centre/right end)."""
    region = TEXT_GEN.text(text, 0.001, 1.0)
    design = TEXT_GEN.dheight() * 1000.0
    mag = height_px * SUB / design
    width = region.bbox().width() * mag
    dx = {"left": 0, "centre": -width / 2, "right": -width}[anchor]
    # mirror about the x axis: the raster's y runs downward
    trans = db.ICplxTrans(mag, 0, True, int(x_px * SUB + dx), int(y_px * SUB))
    return region.transformed(trans)


def line_region(p, q, width_px):
    path = db.Path([db.Point(int(p[0] * SUB), int(p[1] * SUB)), db.Point(int(q[0] * SUB), int(q[1] * SUB))],
                   max(SUB, int(width_px * SUB)), 0, 0, True)
    return db.Region(path.polygon())


def disc(p, radius_px, points=16):
    r = radius_px * SUB
    return db.Region(db.Polygon.ellipse(db.Box(int(p[0] * SUB - r), int(p[1] * SUB - r),
                                                int(p[0] * SUB + r), int(p[1] * SUB + r)), points))


def square(p, half_px):
    h = half_px * SUB
    return db.Region(db.Box(int(p[0] * SUB - h), int(p[1] * SUB - h), int(p[0] * SUB + h), int(p[1] * SUB + h)))


def arrow_head(p, direction, size_px):
    dx, dy = direction
    norm = math.hypot(dx, dy) or 1.0
    dx, dy = dx / norm, dy / norm
    tip = (p[0] + dx * size_px * 0.6, p[1] + dy * size_px * 0.6)
    back = (p[0] - dx * size_px * 0.4, p[1] - dy * size_px * 0.4)
    left = (back[0] - dy * size_px * 0.45, back[1] + dx * size_px * 0.45)
    right = (back[0] + dy * size_px * 0.45, back[1] - dx * size_px * 0.45)
    pts = [db.Point(int(a * SUB), int(b * SUB)) for a, b in (tip, left, right)]
    return db.Region(db.Polygon(pts))


def colormap(t):
    """0..1 to a blue-cyan-green-yellow-red scale."""
    stops = [(0.0, (0.19, 0.25, 0.75)), (0.25, (0.10, 0.65, 0.85)), (0.5, (0.20, 0.72, 0.25)),
             (0.75, (0.95, 0.75, 0.10)), (1.0, (0.85, 0.05, 0.05))]
    t = min(1.0, max(0.0, t))
    for (t0, c0), (t1, c1) in zip(stops, stops[1:]):
        if t <= t1:
            f = (t - t0) / (t1 - t0)
            return tuple(a + (b - a) * f for a, b in zip(c0, c1))
    return stops[-1][1]


# ----------------------------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Draw a place of a supply net with the IR solver's resistors.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then cell LEFs")
    parser.add_argument("--grid", required=True, help="grid netlist written by write_pg_spice")
    parser.add_argument("--em", required=True, help="the solver's per-piece currents, NET.em.csv")
    parser.add_argument("--window", nargs=4, type=float, required=True, metavar=("X1", "Y1", "X2", "Y2"))
    parser.add_argument("--out", required=True)
    parser.add_argument("--net", default="VSS")
    parser.add_argument("--pin", default=None, help="cell pin name of the net (default: the net name)")
    parser.add_argument("--decap", default="sg13g2_decap_*")
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--explode", type=float, default=0.7, help="um north per metal level above Metal1 for nodes")
    parser.add_argument("--cut-limit", type=float, default=None, help="Via1 DC limit in mA/um2 (read from the first LEF)")
    parser.add_argument("--title", default=None)
    parser.add_argument("--note", nargs=5, action="append", default=[], metavar=("X", "Y", "LX", "LY", "TEXT"),
                        help="a label at (LX, LY) um with a leader to (X, Y) um; '|' breaks lines")
    args = parser.parse_args()

    wx1, wy1, wx2, wy2 = args.window
    pin_name = args.pin or args.net
    macros, lef_vias = read_lefs(args.lef)
    cut_limit = args.cut_limit
    if cut_limit is None:
        text = open(args.lef[0]).read()
        m = re.search(r"LAYER\s+Via1\b.*?DCCURRENTDENSITY\s+AVERAGE\s+([\d.]+)", text, re.S)
        cut_limit = float(m.group(1)) if m else None
    units, wires, via_insts, pins, comps = read_def(args.def_file, args.net, (wx1, wy1, wx2, wy2), lef_vias)
    u = float(units)

    # raster geometry
    margin_l, margin_r, margin_t = 70, 230, 70
    legend_h = 290
    plot_w = args.width - margin_l - margin_r
    scale = plot_w / (wx2 - wx1)  # px per um
    plot_h = int(round((wy2 - wy1) * scale))
    height = margin_t + plot_h + legend_h
    canvas = Canvas(args.width, height)

    def px(x_um, y_um):
        return (margin_l + (x_um - wx1) * scale, margin_t + (wy2 - y_um) * scale)

    def rect_region(x1, y1, x2, y2):
        a = px(x1, y2)
        b = px(x2, y1)
        return db.Region(db.Box(int(a[0] * SUB), int(a[1] * SUB), int(b[0] * SUB), int(b[1] * SUB)))

    plot_box = rect_region(wx1, wy1, wx2, wy2)

    def outline(region, color, width_px=1.5, alpha=1.0, clip=True):
        w = int(width_px * SUB)
        ring = region.sized(w // 2) - region.sized(-(w - w // 2))
        if clip:
            ring = ring & plot_box
        canvas.fill(ring, color, alpha)

    # --- layout shapes -------------------------------------------------------------------------
    styles = {  # fill colour, fill alpha, outline colour
        "Metal1": ((0.62, 0.62, 0.62), 0.55, (0.35, 0.35, 0.35)),
        "Metal2": (None, 0, (0.30, 0.45, 0.80)),
        "Metal3": (None, 0, (0.30, 0.65, 0.65)),
        "Metal4": (None, 0, (0.55, 0.45, 0.25)),
        "Metal5": (None, 0, (0.55, 0.30, 0.55)),
        "TopMetal1": ((0.55, 0.80, 0.55), 0.10, (0.15, 0.55, 0.15)),
        "TopMetal2": ((0.80, 0.70, 0.90), 0.10, (0.45, 0.25, 0.60)),
    }
    by_layer = {}
    for layer, x1, y1, x2, y2, _ in wires:
        by_layer.setdefault(layer, db.Region()).insert(rect_region(x1 / u, y1 / u, x2 / u, y2 / u))
    cut_regions = {}
    for name, x, y, rects in via_insts:
        for layer, x1, y1, x2, y2 in rects:
            if layer in styles:
                by_layer.setdefault(layer, db.Region()).insert(rect_region(x1 / u, y1 / u, x2 / u, y2 / u))
            else:
                cut_regions.setdefault(layer, db.Region()).insert(rect_region(x1 / u, y1 / u, x2 / u, y2 / u))
    for layer in ("TopMetal2", "TopMetal1"):
        if layer in by_layer:
            region = by_layer[layer].merged() & plot_box
            canvas.fill(region, styles[layer][0], styles[layer][1])
            outline(region, styles[layer][2], 2.5, 0.9)

    # cells: outlines and pin shapes
    decap_pins, other_pins, cell_boxes, decap_boxes = db.Region(), db.Region(), db.Region(), db.Region()
    decap_count = other_count = 0
    for name, master, x, y, orient in comps:
        macro = macros.get(master)
        if macro is None:
            continue
        size = (int(round(macro["size"][0] * u)), int(round(macro["size"][1] * u)))
        cell = place_rect((0, 0, size[0], size[1]), size, x, y, orient)
        if cell.right / u < wx1 or cell.left / u > wx2 or cell.top / u < wy1 or cell.bottom / u > wy2:
            continue
        is_decap = fnmatch.fnmatch(master, args.decap)
        (decap_boxes if is_decap else cell_boxes).insert(rect_region(cell.left / u, cell.bottom / u, cell.right / u, cell.top / u))
        for layer, x1, y1, x2, y2 in macro["pins"].get(pin_name, []):
            if layer != "Metal1" and layer not in styles:
                continue
            box = place_rect((int(round(x1 * u)), int(round(y1 * u)), int(round(x2 * u)), int(round(y2 * u))), size, x, y, orient)
            (decap_pins if is_decap else other_pins).insert(rect_region(box.left / u, box.bottom / u, box.right / u, box.top / u))
        if is_decap:
            decap_count += 1
        else:
            other_count += 1
    for box in decap_boxes.each():
        outline(db.Region(box), (0.80, 0.60, 0.35), 1.0, 0.7)
    for box in cell_boxes.each():
        outline(db.Region(box), (0.45, 0.55, 0.80), 1.0, 0.7)
    if "Metal1" in by_layer:
        m1 = by_layer["Metal1"].merged() & plot_box
        canvas.fill(m1, styles["Metal1"][0], styles["Metal1"][1])
    canvas.fill(decap_pins.merged() & plot_box, (0.98, 0.62, 0.22), 0.45)
    canvas.fill(other_pins.merged() & plot_box, (0.35, 0.55, 0.95), 0.45)
    for box in decap_pins.each():
        outline(db.Region(box) & plot_box, (0.80, 0.40, 0.05), 1.0, 0.8)
    if "Metal1" in by_layer:
        outline(by_layer["Metal1"].merged() & plot_box, styles["Metal1"][2], 1.5, 0.9)
    for layer in ("Metal2", "Metal3", "Metal4", "Metal5"):
        if layer in by_layer:
            outline(by_layer[layer].merged() & plot_box, styles[layer][2], 1.0, 0.8)
    cut_styles = {"Via1": (0.10, 0.10, 0.10), "TopVia1": (0.40, 0.20, 0.50), "TopVia2": (0.20, 0.45, 0.20)}
    for layer, region in cut_regions.items():
        if layer == "Via1":
            canvas.fill(region.merged() & plot_box, cut_styles["Via1"], 0.45)
        elif layer in cut_styles:
            outline(region.merged() & plot_box, cut_styles[layer], 1.2, 0.8)

    # --- solver pieces ---------------------------------------------------------------------------
    print("reading the grid netlist", file=sys.stderr)
    grid = read_grid(args.grid)
    em = read_em(args.em, units)
    currents = solve_grid(grid)
    kind, layer_of, xs, ys = grid["kind"], grid["layer"], grid["x"] / u, grid["y"] / u

    def draw_pos(i):
        dy = args.explode * METAL_LEVEL.get(layer_of[i], 0) if kind[i] == "Node" else 0.0
        return px(xs[i], ys[i] + dy)

    inside = (xs >= wx1) & (xs <= wx2) & (ys >= wy1) & (ys <= wy2)
    ra, rb = grid["ra"], grid["rb"]
    sel = np.where(inside[ra] | inside[rb])[0]
    worst_dev = 0.0
    checked = 0
    pieces = []
    for k in sel:
        a, b = ra[k], rb[k]
        key = ((layer_of[a], grid["x"][a], grid["y"][a]), (layer_of[b], grid["x"][b], grid["y"][b]))
        em_amps = em.get(key)
        if em_amps is None:
            em_amps = em.get((key[1], key[0]))
        if currents is not None:
            amps = currents[k]
            if em_amps is not None and max(em_amps, abs(amps)) > 1e-9:
                worst_dev = max(worst_dev, abs(abs(amps) - em_amps) / max(em_amps, 1e-9))
                checked += 1
        else:
            amps = em_amps if em_amps is not None else float("nan")
        pieces.append((k, a, b, amps))
    if currents is not None:
        print(f"own solve checked against the em csv on {checked} pieces in the window: worst relative difference "
              f"{worst_dev:.2e}", file=sys.stderr)

    lo, hi = -4.0, 1.5  # log10 mA range of the colour scale

    def style(amps):
        if amps != amps:
            return (0.6, 0.6, 0.6), 1.5
        ma = abs(amps) * 1e3
        t = (math.log10(max(ma, 10 ** lo)) - lo) / (hi - lo)
        return colormap(t), 1.2 + 5.0 * min(1.0, max(0.0, t))

    # terminal links first, then the other pieces, each group from small to large current
    order = sorted(pieces, key=lambda p: (not (kind[p[1]] == "ITermNode" or kind[p[2]] == "ITermNode"),
                                          abs(p[3]) if p[3] == p[3] else 0))
    for k, a, b, amps in order:
        p, q = draw_pos(a), draw_pos(b)
        color, width = style(amps)
        is_link = kind[a] == "ITermNode" or kind[b] == "ITermNode"
        if is_link:
            canvas.fill(line_region(p, q, width + 3.0) & plot_box, (0.75, 0.10, 0.65), 0.35)
        canvas.fill(line_region(p, q, width) & plot_box, color, 0.95)
        length = math.hypot(q[0] - p[0], q[1] - p[1])
        # the em csv's currents are unsigned, so directions are drawn only from the own solve
        if currents is not None and amps == amps and abs(amps) * 1e3 > 0.005 and length > 22:
            direction = (q[0] - p[0], q[1] - p[1]) if amps > 0 else (p[0] - q[0], p[1] - q[1])
            mid = ((p[0] + q[0]) / 2, (p[1] + q[1]) / 2)
            canvas.fill(arrow_head(mid, direction, width * 1.6 + 6) & plot_box, (0.05, 0.05, 0.05), 0.8)
    drawn = set()
    for k, a, b, amps in pieces:
        for i in (a, b):
            if i in drawn or not inside[i]:
                continue
            drawn.add(i)
            p = draw_pos(i)
            if kind[i] == "ITermNode":
                canvas.fill(square(p, 4.0) & plot_box, (0.75, 0.10, 0.65), 1.0)
            elif kind[i] == "BPinNode":
                canvas.fill(square(p, 5.0) & plot_box, (0.10, 0.55, 0.10), 1.0)
            else:
                canvas.fill(disc(p, 2.8) & plot_box, (0.0, 0.0, 0.0), 1.0)
    for i in grid["vnodes"]:
        if inside[i]:
            canvas.fill(disc(draw_pos(i), 6) & plot_box, (0.10, 0.60, 0.10), 1.0)

    # rows of the exploded view
    if args.explode > 0:
        rails = sorted({round(ys[i], 3) for k, a, b, amps in pieces for i in (a, b)
                        if inside[i] and kind[i] == "Node" and layer_of[i] == "Metal1"})
        for y in rails:
            for layer, level in METAL_LEVEL.items():
                if level == 0:
                    continue
                p = px(wx2, y + args.explode * level)
                canvas.text(f"{layer} nodes (+{args.explode * level:.1f} um)", p[0] + 6, p[1] + 5, 12, color=(0.25, 0.25, 0.25))

    # --- labels -----------------------------------------------------------------------------------
    def label_box(x0, y_base, text, size):
        width = 0.55 * size * len(text) + 14
        canvas.fill(db.Region(db.Box(int(x0 * SUB), int((y_base - size - 4) * SUB), int((x0 + width) * SUB),
                                     int((y_base + 7) * SUB))), (1, 1, 1), 0.88)
        outline(db.Region(db.Box(int(x0 * SUB), int((y_base - size - 4) * SUB), int((x0 + width) * SUB),
                                 int((y_base + 7) * SUB))), (0.2, 0.2, 0.2), 1.0, 1.0, False)
        canvas.text(text, x0 + 7, y_base, size)
        return width

    # the most loaded Via1 array in the window: its Via1 pieces are those whose Metal1 node lies in its Metal1 pad
    best = None
    for name, x, y, rects in via_insts:
        cuts = [r for r in rects if r[0] == "Via1"]
        if not cuts or not (wx1 <= x / u <= wx2 and wy1 <= y / u <= wy2):
            continue
        bottom = [r for r in rects if r[0] == "Metal1"][0]
        total = 0.0
        for k, a, b, amps in pieces:
            la, lb = layer_of[a], layer_of[b]
            if {la, lb} == {"Metal1", "Metal2"} and amps == amps:
                m1 = a if la == "Metal1" else b
                if (bottom[1] / u - 0.01 <= xs[m1] <= bottom[3] / u + 0.01
                        and bottom[2] / u - 0.01 <= ys[m1] <= bottom[4] / u + 0.01):
                    total += abs(amps)
        area = (cuts[0][3] - cuts[0][1]) * (cuts[0][4] - cuts[0][2]) / u / u
        if best is None or total > best[0]:
            best = (total, x / u, y / u, len(cuts), area, bottom)
    if best and best[0] > 0:
        total, x, y, count, area, bottom = best
        density = total * 1e3 / (count * area)
        line1 = f"Via1..Via4 stack at ({x:.2f}, {y:.2f}), {count} cuts of {area:.4f} um2 per array"
        line2 = f"Via1 carries {total * 1e3:.4f} mA = {density:.4f} mA/um2"
        if cut_limit:
            line2 += f" = {100 * density / cut_limit:.2f}% of the {cut_limit:g} mA/um2 limit"
        corner = px(bottom[1] / u, bottom[2] / u)
        w1 = 0.58 * 15 * max(len(line1), len(line2)) + 14
        lx0 = max(margin_l + 12, corner[0] - w1 - 60)
        ly0 = corner[1] + 0.42 * (px(wx1, y - 7.56)[1] - corner[1]) if y - 7.56 > wy1 else corner[1] + 80
        ly0 = min(max(ly0, margin_t + 40), margin_t + plot_h - 40)
        canvas.fill(line_region((lx0 + w1 - 40, ly0 - 19), corner, 2.0), (0, 0, 0), 0.9)
        canvas.fill(arrow_head(corner, (corner[0] - lx0 - w1 + 40, corner[1] - ly0 + 19), 14), (0, 0, 0), 0.9)
        canvas.fill(db.Region(db.Box(int(lx0 * SUB), int((ly0 - 19) * SUB), int((lx0 + w1) * SUB), int((ly0 + 30) * SUB))),
                    (1, 1, 1), 0.9)
        outline(db.Region(db.Box(int(lx0 * SUB), int((ly0 - 19) * SUB), int((lx0 + w1) * SUB), int((ly0 + 30) * SUB))),
                (0.2, 0.2, 0.2), 1.0, 1.0, False)
        canvas.text(line1, lx0 + 7, ly0, 15)
        canvas.text(line2, lx0 + 7, ly0 + 22, 15)

    # free notes
    for x_um, y_um, lx_um, ly_um, text in args.note:
        point = px(float(x_um), float(y_um))
        at = px(float(lx_um), float(ly_um))
        lines = text.split("|")
        w = 0.58 * 14 * max(len(t) for t in lines) + 14
        h = 20 * len(lines) + 8
        target = (min(max(point[0], at[0]), at[0] + w), at[1] if point[1] < at[1] else at[1] + h)
        canvas.fill(line_region(target, point, 1.6), (0.1, 0.1, 0.1), 0.9)
        canvas.fill(disc(point, 5.0) - disc(point, 3.0), (0.1, 0.1, 0.1), 0.9)
        region = db.Region(db.Box(int(at[0] * SUB), int(at[1] * SUB), int((at[0] + w) * SUB), int((at[1] + h) * SUB)))
        canvas.fill(region, (1, 1, 0.92), 0.92)
        outline(region, (0.2, 0.2, 0.2), 1.0, 1.0, False)
        for j, t in enumerate(lines):
            canvas.text(t, at[0] + 7, at[1] + 19 + 20 * j, 14)

    # arrow toward the nearest top-level pin of the net
    if pins:
        cx, cy = (wx1 + wx2) / 2, (wy1 + wy2) / 2

        def dist(p):
            return math.hypot(max(p[1] / u - cx, 0, cx - p[3] / u), max(p[2] / u - cy, 0, cy - p[4] / u))
        tap = min(pins, key=dist)
        tx = min(max((tap[1] + tap[3]) / 2 / u, wx1 + 1), wx2 - 1)
        ty = min(max((tap[2] + tap[4]) / 2 / u, wy1 + 1), wy2 - 1)
        gap = dist(tap)
        if tap[2] / u >= wy2 or tap[4] / u <= wy1:
            edge = margin_t + 6 if tap[2] / u >= wy2 else margin_t + plot_h - 6
            tip = (px(tx, wy2)[0], edge)
            tail = (tip[0], tip[1] + (46 if tap[2] / u >= wy2 else -46))
            where = "north" if tap[2] / u >= wy2 else "south"
        else:
            edge = margin_l + plot_w - 6 if tap[1] / u >= wx2 else margin_l + 6
            tip = (edge, px(wx1, ty)[1])
            tail = (tip[0] + (-46 if tap[1] / u >= wx2 else 46), tip[1])
            where = "east" if tap[1] / u >= wx2 else "west"
        canvas.fill(line_region(tail, tip, 5), (0.10, 0.50, 0.10), 1.0)
        canvas.fill(arrow_head(tip, (tip[0] - tail[0], tip[1] - tail[1]), 22), (0.10, 0.50, 0.10), 1.0)
        label = (f"to the {args.net} tap, {gap:.1f} um {where}: {tap[0]} pin x {tap[1] / u:.1f}..{tap[3] / u:.1f}, "
                 f"y {tap[2] / u:.2f}..{tap[4] / u:.2f} um")
        label_w = 0.55 * 14 * len(label) + 14
        lx1 = min(tip[0] + 16, margin_l + plot_w - label_w - 4)
        label_box(lx1, tip[1] + 36, label, 14)

    # frame and axes ticks
    outline(plot_box, (0, 0, 0), 1.5)
    step = 5.0
    t = math.ceil(wx1 / step) * step
    while t <= wx2:
        p = px(t, wy1)
        canvas.fill(line_region((p[0], p[1]), (p[0], p[1] + 6), 1.2), (0, 0, 0))
        canvas.text(f"{t:.0f}", p[0], p[1] + 22, 13, "centre")
        t += step
    t = math.ceil(wy1 / step) * step
    while t <= wy2:
        p = px(wx1, t)
        canvas.fill(line_region((p[0] - 6, p[1]), (p[0], p[1]), 1.2), (0, 0, 0))
        canvas.text(f"{t:.0f}", p[0] - 8, p[1] + 5, 13, "right")
        t += step
    title = args.title or (f"{args.net} grid, x {wx1:g}..{wx2:g}, y {wy1:g}..{wy2:g} um: "
                           f"layout shapes (DEF, LEF) and the solver's resistors")
    canvas.text(title, margin_l, 30, 19)
    canvas.text(f"grid netlist {args.grid.split('/')[-1]}: {len(grid['r'])} resistors; in the window {len(pieces)} "
                f"pieces, {decap_count} decap cells, {other_count} other cells"
                + ("; currents from an own solve of the netlist, matching the em csv" if currents is not None
                   else "; currents from the em csv (unsigned)"), margin_l, 54, 13, color=(0.25, 0.25, 0.25))

    # --- legend -----------------------------------------------------------------------------------
    ly = margin_t + plot_h + 52
    lx = margin_l
    canvas.text("current in a resistor, mA (colour and width)", lx, ly, 14)
    bar_w, bar_h = 520, 16
    for i in range(bar_w):
        tt = i / (bar_w - 1)
        canvas.fill(db.Region(db.Box(int((lx + i) * SUB), int((ly + 10) * SUB), int((lx + i + 1) * SUB),
                                     int((ly + 10 + bar_h) * SUB))), colormap(tt))
    for e in range(int(lo), int(math.floor(hi)) + 1):
        xx = lx + (e - lo) / (hi - lo) * (bar_w - 1)
        canvas.fill(line_region((xx, ly + 10 + bar_h), (xx, ly + 16 + bar_h), 1.2), (0, 0, 0))
        canvas.text(f"{10.0 ** e:g}", xx, ly + 32 + bar_h, 13, "centre")
    for j, ma in enumerate((0.001, 0.01, 0.1, 1.0)):
        color, width = style(ma * 1e-3)
        yy = ly + 80 + j * 22
        canvas.fill(line_region((lx, yy), (lx + 50, yy), width), color)
        canvas.text(f"{ma:g} mA", lx + 60, yy + 5, 13)
    sym_x = lx + 170
    canvas.fill(arrow_head((sym_x, ly + 80), (1, 0), 12), (0.05, 0.05, 0.05), 0.8)
    canvas.text("direction of the current (pieces over 0.005 mA)", sym_x + 14, ly + 85, 13)
    canvas.fill(disc((sym_x, ly + 102), 2.8), (0, 0, 0))
    canvas.text("solver node (Node_LAYER_X_Y)", sym_x + 14, ly + 107, 13)
    canvas.fill(square((sym_x, ly + 124), 4), (0.75, 0.10, 0.65))
    canvas.text("instance terminal node (ITermNode), one per cell pin", sym_x + 14, ly + 129, 13)
    canvas.fill(line_region((sym_x - 10, ly + 146), (sym_x + 8, ly + 146), 5), (0.75, 0.10, 0.65), 0.35)
    canvas.text("terminal link: 1 mOhm in the netlist, not in the em csv", sym_x + 14, ly + 151, 13)
    if args.explode > 0:
        canvas.text(f"Metal2..Metal5 nodes are drawn {args.explode:g} um north per level above Metal1 (exploded stack);",
                    lx, ly + 180, 13, color=(0.2, 0.2, 0.2))
        canvas.text("TopMetal1, TopMetal2 and terminal nodes are drawn at their own places.", lx, ly + 198, 13,
                    color=(0.2, 0.2, 0.2))

    kx = margin_l + 700
    items = [
        ("fill", (0.62, 0.62, 0.62), 0.55, "Metal1 special wire of the net (DEF rail, FOLLOWPIN)"),
        ("fill", (0.98, 0.62, 0.22), 0.45, "decap cells: pin shapes of the net (LEF rects placed), outline"),
        ("fill", (0.35, 0.55, 0.95), 0.45, "other cells: pin shapes of the net, outline"),
        ("fill", (0.10, 0.10, 0.10), 0.45, "Via1 cuts of the via arrays (DEF VIAS)"),
        ("line", (0.30, 0.45, 0.80), 1.0, "Metal2..Metal5 pads of the via arrays (outlines)"),
        ("line", (0.15, 0.55, 0.15), 1.0, "TopMetal1 strap, TopVia2 cuts (outlines)"),
        ("line", (0.45, 0.25, 0.60), 1.0, "TopMetal2 strap and tap stub, TopVia1 cuts (outlines)"),
    ]
    for j, (mode, color, alpha, text) in enumerate(items):
        yy = ly - 4 + j * 22
        box = db.Region(db.Box(int(kx * SUB), int((yy - 8) * SUB), int((kx + 34) * SUB), int((yy + 8) * SUB)))
        if mode == "fill":
            canvas.fill(box, color, alpha)
        else:
            outline(box, color, 2.5, 1.0, False)
        canvas.text(text, kx + 44, yy + 5, 13)
    # scale bar
    sb_um = 5.0
    sx, sy = kx, ly + 172
    canvas.fill(db.Region(db.Box(int(sx * SUB), int(sy * SUB), int((sx + sb_um * scale) * SUB), int((sy + 6) * SUB))), (0, 0, 0))
    canvas.text(f"{sb_um:g} um", sx + sb_um * scale / 2, sy + 24, 14, "centre")
    canvas.text("north is up; coordinates in um", sx + sb_um * scale + 20, sy + 10, 13, color=(0.2, 0.2, 0.2))

    canvas.save(args.out)
    print(f"wrote {args.out} ({args.width} x {height} px)", file=sys.stderr)


if __name__ == "__main__":
    main()
