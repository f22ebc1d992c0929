#!/usr/bin/env python3
# ====================================================================
# stamp.py    Content stamp of a stage's inputs
# ====================================================================

import argparse
import hashlib
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stamp")
    parser.add_argument("--values", default="")
    parser.add_argument("files", nargs="*")
    args = parser.parse_intermixed_args()

    digest = hashlib.sha256()
    digest.update(args.values.encode())
    for name in args.files:
        path = Path(name)
        if not path.is_file():
            sys.exit(f"stamp: no input {name}")
        digest.update(b"\0" + name.encode() + b"\0")
        digest.update(path.read_bytes())
    text = digest.hexdigest() + "\n"

    # The stamp is written only when the content changed, so that make
    # reruns a stage only then, whatever the dates of its inputs
    stamp = Path(args.stamp)
    if not stamp.is_file() or stamp.read_text() != text:
        stamp.parent.mkdir(parents=True, exist_ok=True)
        stamp.write_text(text)


if __name__ == "__main__":
    main()
