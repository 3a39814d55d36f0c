#!/usr/bin/env python3
# ============================================================================
# stamp.py : content hash of a stage's inputs
# ============================================================================

import argparse
import hashlib
import os
import sys


def digest(paths, words):
    total = hashlib.sha256()
    for path in paths:
        total.update(path.encode() + b"\0")
        if os.path.isdir(path):
            for folder, subfolders, files in os.walk(path):
                subfolders.sort()
                for name in sorted(files):
                    member = os.path.join(folder, name)
                    total.update(member.encode() + b"\0")
                    with open(member, "rb") as handle:
                        total.update(hashlib.sha256(handle.read()).digest())
        else:
            with open(path, "rb") as handle:
                total.update(hashlib.sha256(handle.read()).digest())
    for word in words:
        total.update(b"word\0" + word.encode() + b"\0")
    return total.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stamp")
    parser.add_argument("files", nargs="*")
    parser.add_argument("--word", action="append", default=[])
    arguments = parser.parse_args()

    missing = [path for path in arguments.files if not os.path.exists(path)]
    if missing:
        sys.exit("stamp.py: missing input " + " ".join(missing))

    # An unchanged hash leaves the file and its date alone, so make redoes a
    # stage only when the content of an input changes.
    value = digest(arguments.files, arguments.word) + "\n"
    try:
        with open(arguments.stamp) as handle:
            if handle.read() == value:
                return
    except FileNotFoundError:
        pass

    os.makedirs(os.path.dirname(arguments.stamp) or ".", exist_ok=True)
    with open(arguments.stamp, "w") as handle:
        handle.write(value)


if __name__ == "__main__":
    main()
