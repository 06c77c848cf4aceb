#!/usr/bin/env python3
# Masks that differ between two streams
#
#   gds_masks.py OLD.gds NEW.gds [--top NAME] [--allow MASK,...] [--layers LYP]
#   gds_masks.py OLD.gds --spoil-move OUT.gds [--top NAME]
#
# Exits 0 when only the masks in --allow differ, 1 when any other does and 2 when the streams
# can't be compared. Layer names come from the kit's layer properties, and a layer/datatype without
# a name is never allowed.

import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter, defaultdict

import klayout.db as db

DEFAULT_ALLOW = "Metal1,Via1,Metal2,Via2,Metal3,Via3,Metal4"
SITE_UM = 0.48
# Skip filler, decap and antenna cells
FILLER = re.compile(r"^sg13g2_(fill|decap|antennanp)")
EXAMPLES = 3


# Carry a reason the comparison can't run
class Stop(Exception):
    pass


# Print progress at once
def say(text):
    print(text, flush=True)


# Write numbers with thousands separators
def thousands(number):
    return f"{number:,}"


# Write a count with its noun
def plural(number, word):
    return f"{thousands(number)} {word}{'' if number == 1 else 's'}"


# Read the kit's layer names
def read_layer_names(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise Stop(f"cannot read the layer properties {path}: {error}")
    names = {}
    # Search every level, as groups nest their members
    for entry in root.iter():
        if entry.tag not in ("properties", "group-members"):
            continue
        name = (entry.findtext("name") or "").strip()
        source = re.search(r"(\d+)/(\d+)", entry.findtext("source") or "")
        if name and source:
            names.setdefault((int(source.group(1)), int(source.group(2))), name)
    if not names:
        raise Stop(f"no named layer in {path}")
    return names


# Name the mask of a layer/datatype
def mask_of(number, names):
    name = names.get(number)
    if name is None:
        return f"{number[0]}/{number[1]} (unnamed)"
    return name.split(".")[0]


# Read one stream
def read_stream(path):
    say(f"Reading {path}")
    start = time.time()
    if not os.path.isfile(path):
        raise Stop(f"{path} does not exist")
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:
        raise Stop(f"cannot read {path}: {error}")
    say(f"  {thousands(layout.cells())} cells, {len(layout.layer_indexes())} layers, "
        f"database unit {layout.dbu:g} um, {time.time() - start:.1f} s")
    return layout


# Find the top cell
def top_name(layout, path, wanted):
    if wanted:
        if not layout.has_cell(wanted):
            raise Stop(f"{path} has no cell {wanted}")
        return wanted
    tops = [cell.name for cell in layout.top_cells()]
    if len(tops) != 1:
        raise Stop(f"{path} has {len(tops)} top cells ({', '.join(tops[:5])}); name one with --top")
    return tops[0]


# Collect the cells below the top
def cells_below(layout, name):
    top = layout.cell(name)
    found = {name: top}
    for index in top.called_cells():
        cell = layout.cell(index)
        found[cell.name] = cell
    return found


# Collect the layers used below each cell
def layers_below(layout):
    numbers = {index: (layout.get_info(index).layer, layout.get_info(index).datatype)
               for index in layout.layer_indexes()}
    used = {}
    for cell_index in layout.each_cell_bottom_up():
        cell = layout.cell(cell_index)
        layers = {numbers[index] for index in numbers if not cell.shapes(index).is_empty()}
        for child in cell.each_child_cell():
            layers |= used[child]
        used[cell_index] = frozenset(layers)
    return used


# List a cell's shapes by layer/datatype
def shape_lists(layout, cell):
    lists = defaultdict(list)
    if cell is None:
        return lists
    for index in layout.layer_indexes():
        shapes = cell.shapes(index)
        if shapes.is_empty():
            continue
        info = layout.get_info(index)
        keys = lists[(info.layer, info.datatype)]
        before = len(keys)
        for shape in shapes.each():
            if shape.is_box():
                box = shape.box
                keys.append(("box", box.left, box.bottom, box.right, box.top))
            elif shape.is_path():
                keys.append(("path", str(shape.path)))
            elif shape.is_polygon() or shape.is_simple_polygon():
                keys.append(("polygon", str(shape.polygon)))
            elif shape.is_text():
                text = shape.text
                keys.append(("text", str(text), text.size, text.font, int(text.halign), int(text.valign)))
            else:
                keys.append(("other", str(shape)))
        # Check no shape was skipped
        if len(keys) - before != shapes.size():
            raise Stop(f"cell {cell.name}: {shapes.size()} shapes on {info.layer}/{info.datatype}, "
                       f"{len(keys) - before} read")
    for keys in lists.values():
        keys.sort()
    return lists


# List a cell's instances
def instance_list(layout, cell):
    keys = []
    if cell is None:
        return keys
    names = {}
    for instance in cell.each_inst():
        child = instance.cell_index
        if child not in names:
            names[child] = layout.cell(child).name
        if instance.is_complex():
            trans = instance.cplx_trans
            placement = (str(trans), repr(trans.angle), repr(trans.mag))
        else:
            placement = (str(instance.trans), "", "")
        array = ()
        if instance.is_regular_array():
            first, second = instance.a, instance.b
            array = (first.x, first.y, second.x, second.y, instance.na, instance.nb)
        keys.append((names[child],) + placement + (array,))
    keys.sort()
    return keys


# Find entries the other list lacks
def difference(old, new):
    old_count, new_count = Counter(old), Counter(new)
    return sorted((old_count - new_count).elements()), sorted((new_count - old_count).elements())


# Describe a shape or an instance
def describe_shape(key):
    if key[0] == "box":
        return f"box ({key[1]},{key[2]};{key[3]},{key[4]})"
    if key[0] == "text":
        return f"text {key[1]}"
    return f"{key[0]} {key[1]}"


def describe_instance(key):
    text = f"instance of {key[0]} at {key[1]}"
    if key[4]:
        first_x, first_y, second_x, second_y, first_count, second_count = key[4]
        text += f" array {first_count}x{second_count} a=({first_x},{first_y}) b=({second_x},{second_y})"
    return text


# Count differences by layer and cell
class Changes:

    def __init__(self):
        # Count shapes by layer/datatype and cell
        self.shapes = defaultdict(Counter)
        # Keep instances as cell, layers below the child and count
        self.instances = []
        self.examples = defaultdict(list)
        self.cells = []

    def add_shapes(self, number, cell, count):
        self.shapes[number][cell] += count

    def add_instances(self, layers, cell, count):
        self.instances.append((cell, layers, count))

    def numbers(self):
        found = set(self.shapes)
        for _, layers, _ in self.instances:
            found |= layers
        return found

    def note(self, cell, text):
        if len(self.examples[cell]) < EXAMPLES:
            self.examples[cell].append(text)


# Compare one cell of both streams
def compare_cell(name, old, new, changes):
    differs = False
    old_cell, new_cell = old["cells"].get(name), new["cells"].get(name)
    if old_cell is None or new_cell is None:
        changes.note(name, f"cell only in {'NEW' if old_cell is None else 'OLD'}")
        differs = True

    # Compare shapes layer by layer
    old_shapes = shape_lists(old["layout"], old_cell)
    new_shapes = shape_lists(new["layout"], new_cell)
    shape_count = 0
    for number in sorted(set(old_shapes) | set(new_shapes)):
        old_keys, new_keys = old_shapes.get(number, []), new_shapes.get(number, [])
        shape_count += len(old_keys) + len(new_keys)
        if old_keys == new_keys:
            continue
        only_old, only_new = difference(old_keys, new_keys)
        changes.add_shapes(number, name, len(only_old) + len(only_new))
        for side, keys in (("OLD", only_old), ("NEW", only_new)):
            for key in keys[:EXAMPLES]:
                changes.note(name, f"only in {side}: {number[0]}/{number[1]} {describe_shape(key)}")
        differs = True

    # Compare instances
    old_instances = instance_list(old["layout"], old_cell)
    new_instances = instance_list(new["layout"], new_cell)
    if old_instances != new_instances:
        only_old, only_new = difference(old_instances, new_instances)
        for side, keys in ((old, only_old), (new, only_new)):
            layout = side["layout"]
            for child, count in Counter(key[0] for key in keys).items():
                changes.add_instances(side["layers"][layout.cell(child).cell_index()], name, count)
        for side, keys in (("OLD", only_old), ("NEW", only_new)):
            for key in keys[:EXAMPLES]:
                changes.note(name, f"only in {side}: {describe_instance(key)}")
        differs = True
    if differs:
        changes.cells.append(name)
    return shape_count + len(old_instances) + len(new_instances)


# Describe where a mask differs
def mask_line(mask, numbers, changes):
    cells = Counter()
    shapes = 0
    for number in numbers:
        for cell, count in changes.shapes[number].items():
            shapes += count
            cells[cell] += count
    # Count an instance once per mask
    instances = 0
    for cell, layers, count in changes.instances:
        if layers & numbers:
            instances += count
            cells[cell] += count
    parts = []
    if shapes:
        parts.append(plural(shapes, "shape"))
    if instances:
        parts.append(plural(instances, "instance"))
    verb = "differs" if shapes + instances == 1 else "differ"
    ordered = sorted(cells, key=lambda cell: (-cells[cell], cell))
    if len(ordered) == 1:
        where = ordered[0]
    else:
        where = ", ".join(f"{cell} ({thousands(cells[cell])})" for cell in ordered[:5])
        if len(ordered) > 5:
            where += f" and {len(ordered) - 5} more cells"
    datatypes = ", ".join(f"{layer}/{datatype}" for layer, datatype in sorted(numbers))
    if "/" in mask:
        return f"Mask {mask}: {' and '.join(parts)} {verb} in {where}"
    return f"Mask {mask} ({datatypes}): {' and '.join(parts)} {verb} in {where}"


# Compare both streams
def compare(arguments):
    names = read_layer_names(arguments.layers)
    masks = {mask_of(number, names) for number in names}
    allowed = [mask.strip() for mask in arguments.allow.split(",") if mask.strip()]
    unknown = [mask for mask in allowed if mask not in masks]
    if unknown:
        raise Stop(f"--allow names masks that {arguments.layers} does not hold: {', '.join(unknown)}")
    say(f"Read {len(names)} layer names of {len(masks)} masks from {arguments.layers}")

    # Read both streams
    old = {"path": arguments.old, "layout": read_stream(arguments.old)}
    new = {"path": arguments.new, "layout": read_stream(arguments.new)}
    if abs(old["layout"].dbu - new["layout"].dbu) > 1e-12:
        raise Stop(f"database units differ: {old['layout'].dbu:g} and {new['layout'].dbu:g} um")
    top = top_name(old["layout"], arguments.old, arguments.top)
    top_name(new["layout"], arguments.new, top)
    for side in (old, new):
        cell = side["layout"].cell(top)
        if cell.is_empty():
            raise Stop(f"the top cell {top} of {side['path']} is empty")
        side["cells"] = cells_below(side["layout"], top)
        side["layers"] = layers_below(side["layout"])

    # Compare the cells below the top
    cell_names = sorted(set(old["cells"]) | set(new["cells"]))
    say(f"Comparing {plural(len(cell_names), 'cell')} below {top}")
    start = time.time()
    changes = Changes()
    objects = 0
    for count, name in enumerate(cell_names, 1):
        held = compare_cell(name, old, new, changes)
        objects += held
        if held > 100000:
            say(f"  {name}: {thousands(held)} shapes and instances in both streams")
        if count % 100 == 0 or count == len(cell_names):
            say(f"  {count}/{len(cell_names)} cells, {thousands(objects)} shapes and instances, "
                f"{time.time() - start:.1f} s")
    say(f"Cells that differ: {len(changes.cells)}")
    for name in changes.cells:
        say(f"  {name}")
        for text in changes.examples[name]:
            say(f"    {text}")

    # List the masks that differ
    by_mask = defaultdict(set)
    for number in changes.numbers():
        by_mask[mask_of(number, names)].add(number)
    differing = sorted(by_mask, key=lambda mask: min(by_mask[mask]))
    say("Masks that differ:" if differing else "Masks that differ: none")
    for mask in differing:
        say(mask_line(mask, by_mask[mask], changes))

    # Judge against the allowed masks
    others = [mask for mask in differing if mask not in allowed]
    if others:
        say(f"FAIL: masks outside {','.join(allowed)} differ: {', '.join(others)}")
        return 1
    if differing:
        say(f"PASS: only allowed masks differ: {', '.join(differing)}")
    else:
        say(f"PASS: no mask differs below {top}")
    return 0


# Write a copy with one standard cell moved
def spoil_move(arguments):
    layout = read_stream(arguments.old)
    top = layout.cell(top_name(layout, arguments.old, arguments.top))
    chosen = None
    for instance in top.each_inst():
        name = instance.cell.name
        if not name.startswith("sg13g2_") or FILLER.match(name) or instance.is_complex():
            continue
        place = (instance.trans.disp.y, instance.trans.disp.x, name)
        if chosen is None or place < chosen[0]:
            chosen = (place, instance)
    if chosen is None:
        raise Stop(f"{top.name} places no standard cell")
    instance = chosen[1]
    before = str(instance.trans)
    instance.transform(db.Trans(round(SITE_UM / layout.dbu), 0))
    say(f"Moved {instance.cell.name} in {top.name} from {before} to {instance.trans} by {SITE_UM:g} um")
    layout.write(arguments.spoil_move)
    say(f"Wrote {arguments.spoil_move}")
    return 0


# Read the arguments
def main():
    parser = argparse.ArgumentParser(description="List the masks that differ between two streams.")
    parser.add_argument("old", metavar="OLD.gds")
    parser.add_argument("new", metavar="NEW.gds", nargs="?")
    parser.add_argument("--top", help="top cell (default: the old stream's only top cell)")
    parser.add_argument("--allow", default=DEFAULT_ALLOW,
                        help=f"masks that may differ (default {DEFAULT_ALLOW})")
    parser.add_argument("--layers", help="KLayout layer properties (default: the kit's sg13g2.lyp)")
    parser.add_argument("--spoil-move", metavar="OUT.gds",
                        help="write a copy of OLD.gds with one standard cell moved by one site, and stop")
    arguments = parser.parse_args()
    try:
        if arguments.spoil_move:
            if arguments.new:
                raise Stop("--spoil-move takes one stream")
            return spoil_move(arguments)
        if not arguments.new:
            raise Stop("give OLD.gds and NEW.gds")
        if not arguments.layers:
            if not os.environ.get("PDK_ROOT"):
                raise Stop("PDK_ROOT is not set and no --layers is given")
            arguments.layers = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout",
                                            "tech", "sg13g2.lyp")
        return compare(arguments)
    except Stop as reason:
        say(f"ERROR: {reason}")
        return 2
    # Keep a fault of the script apart from a mask that differs
    except Exception as error:
        say(f"ERROR: {type(error).__name__}: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
