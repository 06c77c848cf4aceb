#!/usr/bin/env python3
"""Spoil a copy of a level's grid, one fault at a time, for the grid model to stop on.

    spoil_grid.py FAULT SOURCE_FOLDER SPOILED_FOLDER

The spoiled folder links every file of the source folder but the VDD grid, which it writes with one
fault: 'via' takes out the TopVia2 array under the TopMetal2 strap that feeds the first tap, 'line'
adds a line that names no layer of the kit, 'cell' moves the supply pin of the first inverter half a
row off its rail, and 'tap' takes out the last tap. It prints what it changed, and fails if the fault
cannot be made.
"""

import math
import os
import sys

ROW_UM = 3.78


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in ("via", "line", "cell", "tap"):
        print(__doc__)
        return 2
    fault, source, spoiled = sys.argv[1:]
    os.makedirs(spoiled, exist_ok=True)
    for name in os.listdir(source):
        if name != "VDD.grid.csv" and not os.path.exists(os.path.join(spoiled, name)):
            os.symlink(os.path.abspath(os.path.join(source, name)), os.path.join(spoiled, name))
    with open(os.path.join(source, "VDD.grid.csv")) as stream:
        lines = stream.read().splitlines()
    taps = [index for index, line in enumerate(lines) if line.startswith("tap,")]
    if not taps:
        print("FAIL: the grid has no tap")
        return 1
    if fault == "via":
        fields = lines[taps[0]].split(",")
        x = (float(fields[2]) + float(fields[4])) / 2
        y = (float(fields[3]) + float(fields[5])) / 2
        best = None
        for index, line in enumerate(lines):
            if line.startswith("via,TopVia2,"):
                values = line.split(",")
                distance = math.hypot((float(values[2]) + float(values[4])) / 2 - x,
                                      (float(values[3]) + float(values[5])) / 2 - y)
                if best is None or distance < best[0]:
                    best = (distance, index)
        if best is None:
            print("FAIL: the grid has no TopVia2 array")
            return 1
        print(f"took out the array nearest the first tap: {lines[best[1]]}")
        del lines[best[1]]
    elif fault == "line":
        lines.append("wire,Metal9,0.0000,0.0000,1.0000,1.0000,STRIPE")
        print("added a wire on Metal9, which the kit does not have")
    elif fault == "cell":
        for index, line in enumerate(lines):
            fields = line.split(",")
            if fields[0] == "pin" and fields[1].startswith("_") and fields[2] == "Metal1":
                name = fields[1]
                break
        else:
            print("FAIL: no cell to move")
            return 1
        count = 0
        for index, line in enumerate(lines):
            fields = line.split(",")
            if fields[0] == "pin" and fields[1] == name:
                for column in (4, 6):
                    fields[column] = f"{float(fields[column]) + ROW_UM / 2:.4f}"
                lines[index] = ",".join(fields)
                count += 1
        print(f"moved the {count} VDD pin shapes of {name} up by half a row")
    else:
        print(f"took out the last tap: {lines[taps[-1]]}")
        del lines[taps[-1]]
    with open(os.path.join(spoiled, "VDD.grid.csv"), "w") as stream:
        stream.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
