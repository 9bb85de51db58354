#!/usr/bin/env python3
"""Writes a stage's content stamp: a hash of its input files' names and bytes.

The stamp is rewritten only when the hash changes, so make redoes a stage
when its inputs' content changes and not when only their dates do.
"""

import hashlib
import os
import sys
from pathlib import Path


def main():
    if len(sys.argv) < 3:
        print("usage: stamp.py STAMP INPUT...", file=sys.stderr)
        return 2
    stamp = Path(sys.argv[1])
    digest = hashlib.sha256()
    for name in sorted({os.path.relpath(name) for name in sys.argv[2:]}):
        path = Path(name)
        if not path.is_file():
            print(f"stamp.py: input {name} of {stamp.name} is missing", file=sys.stderr)
            return 1
        digest.update(name.encode() + b"\0")
        digest.update(hashlib.sha256(path.read_bytes()).digest())
    text = digest.hexdigest() + "\n"
    if stamp.exists() and stamp.read_text() == text:
        return 0
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
