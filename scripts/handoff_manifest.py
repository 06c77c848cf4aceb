#!/usr/bin/env python3
# Manifest of the hand-off
#
# Usage: handoff_manifest.py HANDOFF NAME=VIEW=WRITER=SOURCE...
# Writes HANDOFF/MANIFEST.csv with one line for each file: its name in the hand-off, its view, its
# sha256 and size, the script that wrote it, the stage folder or files that it is copied or made
# from (joined by +), and the commit whose sources the build took. A stage folder is named by a key
# over the content of its inputs, so the folder names the run and the commit names the sources.
# Exits 1 where a file is missing, or where the folder holds a file that no entry names.

import csv
import hashlib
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


def main():
    if len(sys.argv) < 3:
        fail("usage: handoff_manifest.py HANDOFF NAME=VIEW=WRITER=SOURCE...")
    folder = sys.argv[1]
    sources = commit()
    rows = []
    named = set()
    for entry in sys.argv[2:]:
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
        if writer != "committed" and not os.path.isfile(writer):
            fail(f"writer {writer} of {name} is no file of the repository")
        if name in named:
            fail(f"{name} is named twice")
        named.add(name)
        rows.append([name, view, sha256(path), os.path.getsize(path), writer, source, sources])

    # Every file of the folder must be named
    for root, _, files in os.walk(folder):
        for file in files:
            relative = os.path.relpath(os.path.join(root, file), folder)
            if relative not in named and relative != "MANIFEST.csv":
                fail(f"{relative} is in {folder} but in no entry")

    with open(os.path.join(folder, "MANIFEST.csv"), "w", newline="") as stream:
        writer = csv.writer(stream, lineterminator="\n")
        writer.writerow(["file", "view", "sha256", "bytes", "writer", "source", "commit"])
        writer.writerows(rows)
    print(f"Wrote {os.path.join(folder, 'MANIFEST.csv')}: {len(rows)} files, sources of commit {sources}")


if __name__ == "__main__":
    main()
