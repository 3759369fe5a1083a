#!/usr/bin/env python3
# Content stamp of a stage's inputs

import hashlib
import os
import sys


def main():
    stamp, inputs = sys.argv[1], sys.argv[2:]
    digest = hashlib.sha256()
    for path in inputs:
        digest.update(path.encode() + b"\0")
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
    text = digest.hexdigest() + "\n"

    # Rewrite the stamp only when the inputs changed, so that make keeps
    # its date and skips the stage otherwise
    current = open(stamp).read() if os.path.exists(stamp) else ""
    if text != current:
        os.makedirs(os.path.dirname(stamp) or ".", exist_ok=True)
        with open(stamp, "w") as handle:
            handle.write(text)
        print(f"stamp: {os.path.basename(stamp)} changed")


if __name__ == "__main__":
    main()
