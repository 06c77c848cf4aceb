#!/usr/bin/env python3
# Manifest of the hand-off
#
# Usage: handoff_manifest.py HANDOFF [--run LEVEL=RUN=STREAM]... NAME=VIEW=WRITER=SOURCE...
#        handoff_manifest.py --judged LEVEL RUN STREAM
# Writes HANDOFF/MANIFEST.csv with one line for each file: its name in the hand-off, its view, its
# sha256 and size, the script that wrote it (or sign-off, for its parasitics), the stage folder or
# files that it is copied or made from (joined by +), the sign-off runs among those sources, and the
# commit whose sources the build took. A stage folder is named by a key over the content of its
# inputs, so the folder names the stage's run and the commit names the sources. Each --run names a
# level's sign-off folder and the stream that it must have judged: a source under that folder counts
# as that run's only where the run's report lists the same stream by checksum and passed. Exits 1
# where a file is missing, where the folder holds a file that no entry names, or where a run judged
# another stream or did not pass. With --judged, only that last test is made, for one level.

import csv
import hashlib
import json
import os
import subprocess
import sys


def fail(message):
    print(f"Error: {message}")
    sys.exit(1)


def sha256(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def commit():
    """The commit checked out, marked where tracked files differ from it."""
    try:
        head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True,
                              check=True).stdout.strip()
        changed = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True,
                                 text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError) as error:
        fail(f"cannot read the commit: {error}")
    return f"{head} with uncommitted changes" if changed else head


def judged(level, run, stream):
    """The run's verdict, once its report shows that it judged this stream; stops otherwise."""
    path = os.path.join(run, "report.json")
    if not os.path.isfile(path):
        fail(f"{path} is missing: {level} has no sign-off run (make signoff first)")
    try:
        with open(path) as handle:
            report = json.load(handle)
        inputs = report["inputs"]
        verdict = report["verdict"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"{path} cannot be read: {error}")
    if not os.path.isfile(stream):
        fail(f"stream {stream} is missing")
    listed = [name for name in inputs if name.endswith(f"/{level}.gds")]
    if len(listed) != 1:
        fail(f"{path} lists {len(listed)} streams of {level}, not one")
    if inputs[listed[0]] != sha256(stream):
        fail(f"sign-off run {run} judged another stream of {level} than {stream}")
    if verdict != "PASS":
        fail(f"sign-off run {run} of {level} ended {verdict}, not PASS")
    return f"{run} ({verdict}, stream {inputs[listed[0]][:12]})"


def main():
    arguments = sys.argv[1:]
    if arguments[:1] == ["--judged"]:
        if len(arguments) != 4:
            fail("usage: handoff_manifest.py --judged LEVEL RUN STREAM")
        print(f"Sign-off run {judged(*arguments[1:])} judged {arguments[3]}")
        return
    if len(arguments) < 2:
        fail("usage: handoff_manifest.py HANDOFF [--run LEVEL=RUN=STREAM]... NAME=VIEW=WRITER=SOURCE...")
    folder = arguments.pop(0)
    runs = {}
    while arguments[:1] == ["--run"]:
        fields = arguments[1].split("=") if len(arguments) > 1 else []
        if len(fields) != 3 or not all(fields):
            fail("--run takes LEVEL=RUN=STREAM")
        level, run, stream = fields
        runs[os.path.normpath(run)] = judged(level, run, stream)
        del arguments[:2]
    sources = commit()
    rows = []
    named = set()
    for entry in arguments:
        fields = entry.split("=")
        if len(fields) != 4 or not all(fields):
            fail(f"entry {entry} is not NAME=VIEW=WRITER=SOURCE")
        name, view, writer, source = fields
        path = os.path.join(folder, name)
        if not os.path.isfile(path):
            fail(f"{path} is missing")
        for part in source.split("+"):
            if not os.path.exists(part):
                fail(f"source {part} of {name} is missing")
        if writer not in ("committed", "sign-off") and not os.path.isfile(writer):
            fail(f"writer {writer} of {name} is no file of the repository")
        if name in named:
            fail(f"{name} is named twice")
        named.add(name)
        taken = sorted({text for run, text in runs.items() for part in source.split("+")
                        if os.path.normpath(part).startswith(run + os.sep)})
        if writer == "sign-off" and len(taken) != 1:
            fail(f"{name} is written by sign-off, but its source {source} lies in no run named by --run")
        rows.append([name, view, sha256(path), os.path.getsize(path), writer, source, " ".join(taken), sources])

    # Every file of the folder must be named
    for root, _, files in os.walk(folder):
        for file in files:
            relative = os.path.relpath(os.path.join(root, file), folder)
            if relative not in named and relative != "MANIFEST.csv":
                fail(f"{relative} is in {folder} but in no entry")

    with open(os.path.join(folder, "MANIFEST.csv"), "w", newline="") as stream:
        writer = csv.writer(stream, lineterminator="\n")
        writer.writerow(["file", "view", "sha256", "bytes", "writer", "source", "run", "commit"])
        writer.writerows(rows)
    print(f"Wrote {os.path.join(folder, 'MANIFEST.csv')}: {len(rows)} files, sources of commit {sources}")


if __name__ == "__main__":
    main()
