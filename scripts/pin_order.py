# Pin order of a placed block
#
# Usage: python3 scripts/pin_order.py DEF > PINS.csv
# Lists every pin of the DEF with its edge, layer and centre, ordered along each edge from its
# start (west edge south to north, north edge west to east, east edge north to south, south edge
# east to west).

import re
import sys


def fail(message):
    print(f"Error: {message}", file=sys.stderr)
    sys.exit(1)


if len(sys.argv) != 2:
    fail("usage: pin_order.py DEF")

# Read the die and the pins
with open(sys.argv[1]) as handle:
    text = handle.read()
units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
pins = re.search(r"^PINS (\d+) ;(.*?)^END PINS", text, re.M | re.S)
if not units or not die or not pins:
    fail("the DEF has no UNITS, DIEAREA or PINS section")
scale = int(units.group(1))
x_low, y_low, x_high, y_high = (int(value) for value in die.groups())

rows = []
for entry in re.split(r"^\s*- ", pins.group(2), flags=re.M)[1:]:
    name = entry.split()[0]
    layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
    place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
    if not layer or not place:
        fail(f"pin {name} has no layer shape or placement")
    x = int(place.group(1)) + (int(layer.group(2)) + int(layer.group(4))) // 2
    y = int(place.group(2)) + (int(layer.group(3)) + int(layer.group(5))) // 2
    distances = {"west": x - x_low, "east": x_high - x, "south": y - y_low, "north": y_high - y}
    edge = min(distances, key=distances.get)
    along = {"west": y, "north": x, "east": -y, "south": -x}[edge]
    rows.append((["west", "north", "east", "south"].index(edge), along, name, edge, layer.group(1), x, y))

if len(rows) != int(pins.group(1)):
    fail(f"read {len(rows)} pins of the {pins.group(1)} that the DEF declares")

# Write the list
print("pin,edge,layer,x_um,y_um")
for _, _, name, edge, layer, x, y in sorted(rows):
    print(f"{name},{edge},{layer},{x / scale:.3f},{y / scale:.3f}")
