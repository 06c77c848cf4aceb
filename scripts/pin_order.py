# Pin order of a placed block
#
# Usage: python3 scripts/pin_order.py DEF > PINS.csv
# Lists every signal and supply pin of the DEF's PINS section, one line for each of its shapes, with
# its net, direction, use, edge, place along the edge, layer and box in um. A shape that touches the
# die's edge is on that edge; its place counts from the edge's start (west edge south to north,
# north edge west to east, east edge north to south, south edge east to west), so that the places
# run clockwise round the block from its south-west corner. A shape that touches no edge, such as a
# supply strap that the parent reaches from above, is listed as inside, placed west to east and
# then south to north.

import re
import sys

EDGES = ("west", "north", "east", "south", "inside")


def fail(message):
    print(f"Error: {message}", file=sys.stderr)
    sys.exit(1)


# Placement orientations as (x, y) -> (x', y') about the placement point
ORIENTS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "E": lambda x, y: (y, -x), "W": lambda x, y: (-y, x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FE": lambda x, y: (y, x), "FW": lambda x, y: (-y, -x),
}


def place_box(box, origin, orient):
    """A pin shape's box moved to the pin's placement."""
    if orient not in ORIENTS:
        fail(f"unknown orientation {orient}")
    (x1, y1), (x2, y2) = (ORIENTS[orient](box[0], box[1]), ORIENTS[orient](box[2], box[3]))
    return (min(x1, x2) + origin[0], min(y1, y2) + origin[1], max(x1, x2) + origin[0], max(y1, y2) + origin[1])


def read_pins(text):
    """Return the DEF's units, die and pins: [(name, net, direction, use, [(layer, box)])]."""
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^PINS (\d+) ;(.*?)^END PINS", text, re.M | re.S)
    if not units or not die or not section:
        fail("the DEF has no UNITS, DIEAREA or PINS section")
    pins = []
    for statement in section.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 2:
            fail(f"unread pin statement: {' '.join(words[:8])}")
        name = words[1]
        net = direction = None
        use = "SIGNAL"
        ports = []
        shapes = []
        index = 2
        while index < len(words):
            word = words[index]
            if word != "+":
                fail(f"pin {name}: unread word {word}")
            key = words[index + 1]
            if key == "NET":
                net = words[index + 2]
                index += 3
            elif key == "SPECIAL":
                index += 2
            elif key == "DIRECTION":
                direction = words[index + 2]
                index += 3
            elif key == "USE":
                use = words[index + 2]
                index += 3
            elif key == "PORT":
                if shapes:
                    fail(f"pin {name}: shapes without a placement")
                index += 2
            elif key == "LAYER":
                layer = words[index + 2]
                rest = words[index + 3:index + 11]
                if len(rest) != 8 or rest[0] != "(" or rest[3] != ")" or rest[4] != "(" or rest[7] != ")":
                    fail(f"pin {name}: unread layer shape")
                shapes.append((layer, tuple(int(value) for value in (rest[1], rest[2], rest[5], rest[6]))))
                index += 11
            elif key in ("PLACED", "FIXED", "COVER"):
                rest = words[index + 2:index + 7]
                if len(rest) != 5 or rest[0] != "(" or rest[3] != ")":
                    fail(f"pin {name}: unread placement")
                origin = (int(rest[1]), int(rest[2]))
                if not shapes:
                    fail(f"pin {name}: placement without shapes")
                ports.extend((layer, place_box(box, origin, rest[4])) for layer, box in shapes)
                shapes = []
                index += 7
            else:
                fail(f"pin {name}: unread field {key}")
        if shapes or not ports or net is None:
            fail(f"pin {name} has no net or an unplaced shape")
        pins.append((name, net, direction or "INOUT", use, ports))
    if len(pins) != int(section.group(1)):
        fail(f"read {len(pins)} pins of the {section.group(1)} that the DEF declares")
    return int(units.group(1)), tuple(int(value) for value in die.groups()), pins


def edge_of(box, die):
    """The edge that a shape touches, with its position along the edge's order, or inside."""
    x1, y1, x2, y2 = box
    x_low, y_low, x_high, y_high = die
    x, y = (x1 + x2) / 2, (y1 + y2) / 2
    touching = {"west": x1 <= x_low, "east": x2 >= x_high, "south": y1 <= y_low, "north": y2 >= y_high}
    found = [edge for edge in ("west", "north", "east", "south") if touching[edge]]
    if not found:
        return "inside", (x, y)
    if len(found) > 1:
        # A corner shape goes to the edge that its longer side lies on
        found = ["west" if touching["west"] and y2 - y1 >= x2 - x1 else
                 "east" if touching["east"] and y2 - y1 >= x2 - x1 else
                 "south" if touching["south"] else "north"]
    edge = found[0]
    return edge, {"west": (y,), "north": (x,), "east": (-y,), "south": (-x,)}[edge]


def main():
    if len(sys.argv) != 2:
        fail("usage: pin_order.py DEF")
    with open(sys.argv[1]) as handle:
        text = handle.read()
    scale, die, pins = read_pins(text)

    # Place every shape on its edge
    rows = []
    for name, net, direction, use, ports in pins:
        for layer, box in ports:
            edge, along = edge_of(box, die)
            rows.append((EDGES.index(edge), along, name, net, direction, use, edge, layer, box))
    rows.sort(key=lambda row: row[:3])

    # Write the list
    print("pin,net,direction,use,edge,place,layer,x1_um,y1_um,x2_um,y2_um")
    places = {}
    for _, _, name, net, direction, use, edge, layer, box in rows:
        places[edge] = places.get(edge, 0) + 1
        corners = ",".join(f"{value / scale:.3f}" for value in box)
        print(f"{name},{net},{direction},{use},{edge},{places[edge]},{layer},{corners}")


if __name__ == "__main__":
    main()
