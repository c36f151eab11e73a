#!/usr/bin/env python3
# ============================================================================
# stamp.py   Content-hash stamp of a build stage's inputs
# ============================================================================
"""Usage: stamp.py STAMP [--setting TEXT]... FILE...
"""

import hashlib
import os
import sys


def main(argv):
    if len(argv) < 2 or argv[1].startswith("-"):
        sys.stderr.write(__doc__)
        return 2
    stamp = argv[1]
    settings = []
    files = []
    words = iter(argv[2:])
    for word in words:
        if word == "--setting":
            settings.append(next(words, ""))
        else:
            files.append(word)

    digest = hashlib.sha256()
    for text in settings:
        digest.update(b"setting\0" + text.encode() + b"\0")
    missing = [name for name in files if not os.path.isfile(name)]
    if missing:
        sys.stderr.write("stamp.py: missing input: %s\n" % " ".join(missing))
        return 1
    for name in sorted(set(files)):
        digest.update(b"file\0" + name.encode() + b"\0")
        with open(name, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
        digest.update(b"\0")
    value = digest.hexdigest() + "\n"

    # An unchanged hash leaves the stamp's time alone, so make reruns a stage
    # only when the content of its inputs changes
    try:
        with open(stamp) as handle:
            if handle.read() == value:
                return 0
    except FileNotFoundError:
        pass
    os.makedirs(os.path.dirname(stamp) or ".", exist_ok=True)
    with open(stamp + ".tmp", "w") as handle:
        handle.write(value)
    os.replace(stamp + ".tmp", stamp)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
