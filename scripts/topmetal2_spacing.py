#!/usr/bin/env python3
# TopMetal2 wide-line spacing

import argparse
import sys

import klayout.db as db

# The kit's rule TM2.bR keeps lines wider than 5 um 5 um apart where they run side by side for over 50 um
WIDE_UM = 5.0
RUN_UM = 50.0
SPACE_UM = 5.0

# Half a nanometre, so that "wider than" and "over" can be tested strictly on a 1 nm layout
DBU_UM = 0.0005


def read_layout(def_file, lef_files):
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.dbu = DBU_UM
    config.lef_files = lef_files
    config.read_lef_with_def = False
    config.produce_routing = True
    config.produce_special_routing = True
    config.produce_via_geometry = True
    config.produce_pins = True
    config.produce_lef_pins = True
    for setting in ("obstructions", "blockages", "cell_outlines", "placement_blockages", "regions",
                    "labels", "lef_labels", "pin_names", "net_names"):
        setattr(config, "produce_" + setting, False)
    layout = db.Layout()
    layout.read(def_file, options)
    return layout


def layer_region(layout, name):
    region = db.Region()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.name == name or info.name.startswith(name + "."):
            region.insert(layout.top_cell().begin_shapes_rec(index))
    return region.merged()


def main():
    parser = argparse.ArgumentParser(description="Measure TopMetal2 spacing between wide parallel lines.")
    parser.add_argument("def_file")
    parser.add_argument("lef_files", nargs="+", help="technology LEF first, then any macro LEFs")
    parser.add_argument("--search", type=float, default=40.0,
                        help="distance in um up to which the smallest spacing is looked for")
    args = parser.parse_args()

    # Read the layout
    print(f"Reading {args.def_file}")
    try:
        layout = read_layout(args.def_file, args.lef_files)
    except Exception as error:
        print(f"FAIL: cannot read {args.def_file}: {error}")
        return 1
    metal = layer_region(layout, "TopMetal2")
    if metal.is_empty():
        print(f"FAIL: no TopMetal2 shape in {args.def_file}")
        return 1
    to_dbu = lambda um: int(round(um / layout.dbu))
    to_um = lambda dbu: dbu * layout.dbu
    print(f"TopMetal2: {metal.count()} merged shapes, {to_um(to_um(metal.area())):.0f} um2")

    # Keep the parts wider than the rule's width
    half = to_dbu(WIDE_UM / 2) + 1
    wide = metal.sized(-half).sized(half) & metal
    print(f"Wider than {WIDE_UM:g} um: {wide.count()} shapes")
    if wide.is_empty():
        print("No wide TopMetal2 line, so the rule has nothing to measure")
        print("PASS: TopMetal2 wide-line spacing")
        return 0

    # Measure every facing pair that runs side by side for over the rule's length
    # A separation check between the lines and their own wide parts finds nothing where the two
    # overlap, so every pair is measured and kept where one of its edges lies on a wide line.
    wide_edges = wide.edges()
    pairs = metal.space_check(to_dbu(args.search), False, db.Region.Projection, None, to_dbu(RUN_UM) + 1, None)
    measured = []
    for pair in pairs.each():
        if any(not (db.Edges([edge]) & wide_edges).is_empty() for edge in (pair.first, pair.second)):
            measured.append((to_um(pair.distance()), pair.bbox()))
    measured.sort(key=lambda item: item[0])
    if not measured:
        print(f"No wide pair runs side by side for over {RUN_UM:g} um within {args.search:g} um")
        print("PASS: TopMetal2 wide-line spacing")
        return 0

    def place(box):
        return (f"({to_um(box.left):.3f}, {to_um(box.bottom):.3f}) to "
                f"({to_um(box.right):.3f}, {to_um(box.top):.3f}) um")

    smallest, box = measured[0]
    print(f"Pairs with a run over {RUN_UM:g} um within {args.search:g} um: {len(measured)}")
    print(f"Smallest spacing: {smallest:.3f} um at {place(box)}")

    # Report each pair closer than the rule's spacing
    violations = [(distance, box) for distance, box in measured if distance < SPACE_UM - 1e-6]
    for distance, box in violations:
        print(f"Violation: {distance:.3f} um < {SPACE_UM:g} um at {place(box)}")
    if violations:
        print(f"FAIL: {len(violations)} TopMetal2 wide-line spacing violations")
        return 1
    print("PASS: TopMetal2 wide-line spacing")
    return 0


if __name__ == "__main__":
    sys.exit(main())
