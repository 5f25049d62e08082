#!/usr/bin/env python3
"""Content stamp of a stage's inputs"""

import argparse
import hashlib
import pathlib


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("stamp", help="file that holds the digest; rewritten only when it changes")
    parser.add_argument("inputs", nargs="*", help="files whose content the stage reads")
    parser.add_argument("--value", action="append", default=[], help="a setting that the stage reads")
    args = parser.parse_args()

    digest = hashlib.sha256()
    for name in args.inputs:
        path = pathlib.Path(name)
        # Hash a name inside the checkout relative to it, so that another checkout's path is no change
        resolved = path.resolve()
        if resolved.is_relative_to(pathlib.Path.cwd().resolve()):
            name = str(resolved.relative_to(pathlib.Path.cwd().resolve()))
        digest.update(name.encode() + b"\0")
        with path.open("rb") as data:
            for block in iter(lambda: data.read(1 << 20), b""):
                digest.update(block)
    for value in args.value:
        digest.update(b"value\0" + value.encode() + b"\0")
    text = digest.hexdigest() + "\n"

    stamp = pathlib.Path(args.stamp)
    if stamp.exists() and stamp.read_text() == text:
        return
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(text)
    print(f"stamp: {stamp} changed")


if __name__ == "__main__":
    main()
