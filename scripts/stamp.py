#!/usr/bin/env python3
"""Writes a stamp holding the hash of a step's inputs, and touches it only when that hash changes.

    stamp.py STAMP [--text WORDS]... PATH...

PATH may be a file or a folder (all files below it, by name). Each --text adds a
string to the hash, such as a command line or a tool's version. Make rebuilds a
result that depends on the stamp only when the stamp's date moves, so a step is
redone when the content of its inputs changes and never for a date alone.
"""

import hashlib
import sys
from pathlib import Path


def files_of(path):
    if path.is_dir():
        return sorted(item for item in path.rglob("*") if item.is_file())
    if path.is_file():
        return [path]
    sys.exit(f"stamp: {path} does not exist")


def main(arguments):
    if not arguments:
        sys.exit(__doc__)
    stamp, arguments = Path(arguments[0]), arguments[1:]
    digest = hashlib.sha256()
    paths = []
    while arguments:
        word = arguments.pop(0)
        if word == "--text":
            digest.update(b"text\0" + arguments.pop(0).encode() + b"\0")
        else:
            paths.append(Path(word))
    for path in paths:
        for item in files_of(path):
            digest.update(b"file\0" + str(item).encode() + b"\0")
            digest.update(hashlib.sha256(item.read_bytes()).digest())
    line = digest.hexdigest() + "\n"
    if stamp.is_file() and stamp.read_text() == line:
        return
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(line)


if __name__ == "__main__":
    main(sys.argv[1:])
