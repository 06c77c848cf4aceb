#!/usr/bin/env python3
# Self-test of the hand-off check on views spoiled on purpose
#
# Usage: spoil_views.py HANDOFF OUT FLOW_SPEF -- COMPARE_ARGS...
# Makes one copy of the hand-off for each fault below in OUT/<fault>/handoff, spoils one file of
# it (and brings the manifest's checksum of that file up to date, so that only the fault is new),
# FLOW_SPEF being the flow's own extraction of the engine at the slow corner, which one fault puts in
# place of sign-off's,
# runs scripts/compare_views.py on the copy with COMPARE_ARGS and the comparisons that the fault
# belongs to, and expects the run to fail, with the named comparison failing on a line that names
# the spoiled item. Exits 1 where any fault is not caught.

import csv
import hashlib
import os
import re
import shutil
import subprocess
import sys

PIN = "trk_valid"


def move_pin_box(text):
    """Move the first shape of the pin 0.5 um north in the abstract."""
    pattern = re.compile(rf"(  PIN {PIN}\n.*?RECT  )(\S+) (\S+) (\S+) (\S+)( ;)", re.S)
    match = pattern.search(text)
    x1, y1, x2, y2 = (float(value) for value in match.group(2, 3, 4, 5))
    moved = f"{x1:g} {y1 + 0.5:g} {x2:g} {y2 + 0.5:g}"
    return text[:match.start(2)] + moved + text[match.end(5):]


def rename_pin(text):
    """Rename the pin in the timing view."""
    old = f'pin("{PIN}")'
    if text.count(old) != 1:
        raise ValueError(f"{old} is not in the view once")
    return text.replace(old, f'pin("{PIN}_renamed")')


def scale_delay(text):
    """Scale the pin's rising clock-to-output delay, early and late, by 0.9 in the timing view."""
    start = text.index(f'pin("{PIN}")')
    end = text.index("\n    }\n", start)
    body = text[start:end]
    tables = list(re.finditer(r'(cell_rise\(\S+\) \{\n values\()(.*?)(\);)', body, re.S))
    if not tables:
        raise ValueError(f"no cell_rise table of {PIN}")
    for table in reversed(tables):
        values = re.sub(r"-?\d+\.\d+", lambda number: f"{float(number.group()) * 0.9:.5f}", table.group(2))
        body = body[:table.start(2)] + values + body[table.end(2):]
    return text[:start] + body + text[end:]


def flow_parasitics(text):
    """Put the flow's own extraction in place of sign-off's."""
    with open(FLOW_SPEF) as stream:
        return stream.read()


def drop_driven_net(text):
    """Take out the wires of the first net that has a driver and a load."""
    for match in re.finditer(r"^\*D_NET \S+ \S+\n(.*?)^\*END\n", text, re.M | re.S):
        connections = re.search(r"\*CONN\n(.*?)\n\*CAP", match.group(1), re.S)
        if connections:
            directions = [line.split()[2] for line in connections.group(1).splitlines() if line.startswith("*I ")]
            if "O" in directions and "I" in directions:
                return text[:match.start()] + text[match.end():]
    raise ValueError("no net with a driver and a load")


def add_unread_line(text):
    """Add a statement that no abstract holds."""
    anchor = f"  PIN {PIN}\n"
    return text.replace(anchor, anchor + "    SPOILED STATEMENT ;\n", 1)


# Fault: file, change (None removes the file), comparisons to run, and the comparison and text
# that its failure must show
FAULTS = [
    ("moved-pin-box", "bracken_trk.lef", move_pin_box, "pins",
     [("pins bracken_trk abstract against stream", f"pin {PIN}:")]),
    ("renamed-timing-pin", "bracken_trk_slow.lib", rename_pin, "pins,timing",
     [("pins bracken_trk slow timing view against netlist", f"port {PIN} is in the netlist"),
      ("timing bracken_trk slow", PIN)]),
    ("scaled-delay", "bracken_trk_slow.lib", scale_delay, "timing",
     [("timing bracken_trk slow", f"clock_to_output_late {PIN} (rise)")]),
    ("missing-file", "trk_engine.lef", None, "pins",
     [("pins trk_engine abstract", "trk_engine.lef is missing")]),
    ("unread-line", "bracken_trk.lef", add_unread_line, "pins",
     [("pins bracken_trk abstract", "unread line: SPOILED STATEMENT ;")]),
    ("flow-parasitics", "trk_engine_slow.spef", flow_parasitics, "parasitics",
     [("parasitics trk_engine", "trk_engine_slow.spef: differs from sign-off's file")]),
    ("unannotated-net", "bracken_trk_fast.spef", drop_driven_net, "timing",
     [("timing bracken_trk fast", "and no extracted wires")]),
]
FLOW_SPEF = None


def replace_file(path, text):
    """Write a new file in place of a hard link, leaving the linked original as it is."""
    os.unlink(path)
    with open(path, "w") as stream:
        stream.write(text)


def update_manifest(folder, name):
    path = os.path.join(folder, "MANIFEST.csv")
    with open(path, newline="") as stream:
        rows = list(csv.reader(stream))
    target = os.path.join(folder, name)
    for row in rows[1:]:
        if row[0] == name and os.path.exists(target):
            with open(target, "rb") as stream:
                row[2] = hashlib.sha256(stream.read()).hexdigest()
            row[3] = str(os.path.getsize(target))
    os.unlink(path)
    with open(path, "w", newline="") as stream:
        csv.writer(stream, lineterminator="\n").writerows(rows)


def failures(output):
    """{comparison: [lines]} of every FAIL in a check's output."""
    found = {}
    current = None
    for line in output.splitlines():
        match = re.match(r"^FAIL (.+?): (.*)$", line)
        if match:
            current = match.group(1)
            found.setdefault(current, []).append(match.group(2))
        elif line.startswith("  ") and current:
            found[current].append(line.strip())
        else:
            current = None
    return found


def main():
    global FLOW_SPEF
    if "--" not in sys.argv or sys.argv.index("--") != 4:
        print("usage: spoil_views.py HANDOFF OUT FLOW_SPEF -- COMPARE_ARGS...")
        return 1
    handoff, out, FLOW_SPEF = sys.argv[1:4]
    compare_args = sys.argv[5:]
    missed = 0
    for fault, name, change, only, expected in FAULTS:
        folder = os.path.join(out, fault, "handoff")
        shutil.rmtree(os.path.join(out, fault), ignore_errors=True)
        shutil.copytree(handoff, folder, copy_function=os.link)
        path = os.path.join(folder, name)
        if change is None:
            os.unlink(path)
        else:
            with open(path) as stream:
                replace_file(path, change(stream.read()))
        update_manifest(folder, name)
        run = subprocess.run([sys.executable, "scripts/compare_views.py", folder, "--work",
                              os.path.join(out, fault, "work"), "--only", only] + compare_args,
                             capture_output=True, text=True)
        with open(os.path.join(out, fault, "compare.log"), "w") as stream:
            stream.write(run.stdout + run.stderr)
        found = failures(run.stdout)
        caught = run.returncode == 1
        notes = []
        for comparison, text in expected:
            lines = found.get(comparison, [])
            hit = next((line for line in lines if text in line), None)
            caught &= hit is not None
            notes.append(f"{comparison}: {hit if hit else 'no failure naming ' + repr(text)}")
        print(f"{'CAUGHT' if caught else 'MISSED'} {fault} ({name}, exit {run.returncode})")
        for note in notes:
            print(f"  {note}")
        missed += not caught
    if missed:
        print(f"FAIL: {missed} of {len(FAULTS)} spoiled views were not caught")
        return 1
    print(f"PASS: all {len(FAULTS)} spoiled views were caught")
    return 0


if __name__ == "__main__":
    sys.exit(main())
