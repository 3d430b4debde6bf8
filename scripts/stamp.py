#!/usr/bin/env python3
"""Write a content stamp for a build stage.

usage: stamp.py STAMP [--text WORDS] FILE...

The stamp holds the SHA-256 of every input file's name and bytes, and of the
given words (tool options, variables). It is rewritten only when that digest
changes, so make sees a new time on it only when the content of an input has
changed, whatever the dates of the inputs say.
"""

import hashlib
import sys
from pathlib import Path


def digest(words, files):
    total = hashlib.sha256()
    for word in words:
        total.update(b"text\0" + word.encode() + b"\0")
    for name in files:
        path = Path(name)
        if not path.is_file():
            sys.exit(f"stamp.py: {name} is not a file")
        total.update(b"file\0" + name.encode() + b"\0")
        total.update(hashlib.sha256(path.read_bytes()).digest())
    return total.hexdigest()


def main(arguments):
    if not arguments:
        sys.exit(__doc__.strip())
    stamp, rest = Path(arguments[0]), arguments[1:]
    words = []
    while len(rest) >= 2 and rest[0] == "--text":
        words.append(rest[1])
        rest = rest[2:]
    files = sorted(dict.fromkeys(rest))
    line = digest(words, files) + "\n"
    if stamp.is_file() and stamp.read_text() == line:
        return
    stamp.parent.mkdir(parents=True, exist_ok=True)
    temporary = stamp.with_name(stamp.name + ".new")
    temporary.write_text(line)
    temporary.replace(stamp)


if __name__ == "__main__":
    main(sys.argv[1:])
